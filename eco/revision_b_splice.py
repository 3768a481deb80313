#!/usr/bin/env python3
# Revision B splice

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import revision_b_cones as cones

MASK = cones.MASK


def log(text):
    print(f"splice: {text}", flush=True)


# Nets of the base logic that the patch reads, by the tap port that gives
# their function in the tapped netlist, and the bits read
TAPS = {
    "advance": ("tap_advance", 1),
    "fault_now": ("tap_fault_now", 1),
    "load": ("tap_load", 1),
    "load_clear": ("tap_l4_clear", 1),
    "d0": ("tap_d0", 1),
    "ahead31": ("tap_ahead31", 1),
    "covered": ("tap_covered", 1),
    "sync": ("tap_sync", 2),
    "segment_seq": ("tap_segment_seq", 32),
    "segment_length": ("tap_segment_length", 16),
    "behind": ("tap_behind", 16),
    "expected": ("tap_expected", 16),
    "push0": ("tap_push0", 1),
    "push1": ("tap_push1", 1),
    "descriptor_count": ("tap_descriptor_count", 3),
    "pay_valid": ("tap_pay_valid", 1),
    "hold": ("tap_hold", 1),
}

# Input ports that the patch reads, behind their input buffers
PORT_INPUTS = {"pay_ready": "pay_ready"}

# Registers that the patch reads, by their QN nets
REGISTERS = {
    "valid3_n": ["g_stage[3].u_stage.valid_reg"],
    "kind3_n": ["g_stage[3].u_stage.kind[1]_reg", "g_stage[3].u_stage.kind[0]_reg"],
    "sop3_n": ["g_stage[3].u_stage.sop_reg"],
    "tag3_n": ["g_stage[3].u_stage.tag_reg"],
    "conn3_n": [f"g_stage[3].u_stage.conn[{i}]_reg" for i in range(7, -1, -1)],
    "csum0_n": ["g_tag[0].csum_ok_reg"],
    "csum1_n": ["g_tag[1].csum_ok_reg"],
    "sop4_n": ["g_stage[4].u_stage.sop_reg"],
    "l4_parsed_n": ["l4_parsed_reg"],
    "valid5_n": ["g_stage[5].u_stage.valid_reg"],
    "kind5_n": ["g_stage[5].u_stage.kind[1]_reg", "g_stage[5].u_stage.kind[0]_reg"],
    "tag5_n": ["g_stage[5].u_stage.tag_reg"],
    "conn5_n": [f"g_stage[5].u_stage.conn[{i}]_reg" for i in range(7, -1, -1)],
    "bytes5_n": [f"g_stage[5].u_stage.bytes[{i}]_reg" for i in range(5, -1, -1)],
    "l5_parsed_n": ["l5_parsed_reg"],
    "next_start_n": [f"u_locator.next_start[{i}]_reg" for i in range(30, -1, -1)],
    "capture_start_n": [f"u_locator.capture_start[{i}]_reg" for i in range(6, -1, -1)],
    "segment_valid_n": ["u_locator.segment_valid_reg"],
    "segment_conn_n": [f"u_locator.segment_conn[{i}]_reg" for i in range(7, -1, -1)],
    "tag4_n": ["g_stage[4].u_stage.tag_reg"],
    "conn4_n": [f"g_stage[4].u_stage.conn[{i}]_reg" for i in range(7, -1, -1)],
    "bytes_left0_n": [f"u_state.g_entry[0].entry[{i}]_reg" for i in range(158, 127, -1)],
    "bytes_left1_n": [f"u_state.g_entry[1].entry[{i}]_reg" for i in range(158, 127, -1)],
    "header_seen0_n": [f"u_state.g_entry[0].entry[{i}]_reg" for i in range(165, 159, -1)],
    "header_seen1_n": [f"u_state.g_entry[1].entry[{i}]_reg" for i in range(165, 159, -1)],
    "last_parsed_n": ["u_seq_check.last_parsed_reg"],
    "last_tag_n": ["u_seq_check.last_tag_reg"],
    "last_replace_n": ["u_seq_check.last_replace_reg"],
    "last_conn_n": [f"u_seq_check.last_conn[{i}]_reg" for i in range(7, -1, -1)],
}

# Registers that the patch reads in their own polarity, from a net of the
# lane's logic that carries it
TRUE_REGISTERS = {
    "data5": [f"g_stage[5].u_stage.data[{i}]_reg" for i in range(31, -1, -1)],
}

# New flops, by the patch outputs that feed them and the inputs that read them
NEW_FLOPS = {
    "skip_left": ([f"u_seq_check.skip_left[{i}]_reg" for i in range(15, -1, -1)], "skip_left_next", "skip_left_n"),
    "l4_skip": (["l4_skip_reg"], "l4_skip_next", "l4_skip_n"),
    "l5_skip": (["l5_skip_reg"], "l5_skip_next", "l5_skip_n"),
    "pay_first_byte": ([f"pay_first_byte[{i}]_reg" for i in range(4, -1, -1)], "pay_first_byte_next", "pay_first_byte_n"),
}
FLOP_MASTER = "SDFHx1_ASAP7_75t_L"

# Data pins that the patch replaces, with the old net as input and the new one as output
ENDPOINTS = {
    "l4_parsed": ["l4_parsed_reg"],
    "last_parsed": ["u_seq_check.last_parsed_reg"],
    "last_fields": [f"u_seq_check.last_fields[{i}]_reg" for i in range(33, -1, -1)],
    "data4": [f"g_stage[4].u_stage.data[{i}]_reg" for i in range(31, -1, -1)],
    "bytes4": ["g_stage[4].u_stage.bytes[5]_reg"],
    "pay_bytes": ["pay_bytes[5]_reg"],
    "pay_parsed": ["pay_parsed_reg"],
    "next_start": [f"u_locator.next_start[{i}]_reg" for i in range(31, -1, -1)],
    "short_record": [f"u_prep.short_record[{i}]_reg" for i in range(17, 7, -1)],
    "capture_start": [f"u_locator.capture_start[{i}]_reg" for i in range(6, -1, -1)],
}

# Nets of the lane's logic whose loads move to a patch output, each with
# every other net of its function or of the inverse: the two terms of the
# advance, and the bytes before the word ahead of the window register and
# the short-record flags
SPLICES = {"stop_term": "stop_term_new", "ready_term": "ready_term_new"}
TAIL_BITS = [f"u_prep.window_tail[{i}]_reg" for i in range(55, 31, -1)]
TAIL_SPLICED = 16

# Data pins of the end slot entering L4 whose cancel takes the end slot's
# sequence fields in L5 in place of the sideband's sequence number, by a pin
# of their own logic moved over
SLOT_CANCEL = [(f"g_stage[4].u_stage.data[{i}]_reg", i, f"g_stage[5].u_stage.data[{i}]_reg") for i in range(32)]

# Nets that only the cancel of the last segment reads, the sideband's
# sequence number of its tag, whose loads move to the end slot's sequence
# fields in L5
LAST_CANCEL = [(f"g_tag[0].seq[{i}]_reg", f"g_tag[1].seq[{i}]_reg", f"g_stage[5].u_stage.data[{i}]_reg")
               for i in range(32)]

# Most pins that a lane net may drive once it takes over a patch net's
# loads. Reused without a bound, inverters of the lane's registers took up
# to 13 loads and slowed the lane's own paths through them by up to 100 ps.
REUSE_FANOUT = 6

# Output ports that the patch drives through their existing buffers
PORTS = {"pay_first_byte": ("pay_first_byte_port", [f"pay_first_byte[{i}]" for i in range(4, -1, -1)])}


# Register values forced in a quarter of the patterns, as QN levels, so that
# the locator holds words there: a parsed word in L5 whose header length is
# still pending
HOLD_BIAS = {
    "g_stage[5].u_stage.valid_reg": 0,
    "g_stage[5].u_stage.kind[1]_reg": 1,
    "g_stage[5].u_stage.kind[0]_reg": 1,
    "g_stage[5].u_stage.length_fault_reg": 1,
    "l5_parsed_reg": 0,
    "u_locator.fault_reg": 1,
    "u_locator.g_one_start.second_step_reg": 1,
    "u_locator.length_pending_reg": 0,
}


def simulate_pair(first, second, seed=2024, zero=()):
    generator = random.Random(seed)
    quarter = cones.WIDTH // 4
    sparse_ones = ((1 << quarter) - 1) << (2 * quarter)
    sparse_zeros = ((1 << quarter) - 1) << (3 * quarter)
    shared = {}

    def sparse():
        value = MASK
        for _ in range(4):
            value &= generator.getrandbits(cones.WIDTH)
        return value

    biased = (1 << quarter) - 1

    def source_values(key):
        if key not in shared:
            value = generator.getrandbits(cones.WIDTH) & (MASK ^ sparse_ones ^ sparse_zeros)
            value |= sparse() & sparse_ones
            value |= (MASK ^ sparse()) & sparse_zeros
            if key[0] == "pin" and key[1] in HOLD_BIAS and key[2] == "QN":
                value = (value & ~biased) | (biased if HOLD_BIAS[key[1]] else 0)
            if key[0] == "pin" and key[1] in zero:
                value = 0
            shared[key] = value
        return shared[key]

    return first.simulate(source_values), second.simulate(source_values), source_values


def port_bits(netlist, name):
    bits = [bit for bit in netlist.ports if bit == name or bit.startswith(name + "[")]
    return sorted(bits, key=lambda bit: -int(bit[len(name) + 1:-1]) if "[" in bit else 0)


def rank(netlist, library, net):
    driver = netlist.driver.get(net)
    if driver is None:
        return 9
    if driver[0] == "port":
        return 0
    master = netlist.cells[driver[1]][0]
    if library.is_sequential(master):
        return 0
    return 2 if library.is_buffer(master) else 1


def trace_root(netlist, library, net):
    # Back through buffers to the net that the logic drives
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] != "pin":
            return net
        master, connections = netlist.cells[driver[1]]
        if not library.is_buffer(master):
            return net
        net = connections["A"]


def trace_logic_root(netlist, library, net):
    # Back through buffers and inverters, with the parity of the inverters
    inverted = False
    while True:
        net = trace_root(netlist, library, net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] != "pin":
            return net, inverted
        master, pins = netlist.cells[driver[1]]
        if not master.startswith("INV"):
            return net, inverted
        net = pins["A"]
        inverted = not inverted


class Rewirer:
    """Trial rewiring of one input pin, judged on the endpoints behind it"""

    def __init__(self, netlist, library, values, endpoints):
        self.netlist = netlist
        self.library = library
        self.values = values
        self.position = {name: index for index, name in enumerate(netlist.order())}
        self.endpoint_of = {}
        for key, net in endpoints.items():
            self.endpoint_of.setdefault(net, []).append(key)

    def outputs(self, cell):
        master, pins = self.netlist.cells[cell]
        return [pins[pin] for pin in self.library.outputs(master) if pins.get(pin)]

    def trial(self, cell, pin, net):
        # Values of the endpoints behind the cell with its pin moved to the net
        cells = {cell}
        pending = list(self.outputs(cell))
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for load in self.netlist.loads.get(current, []):
                if load[0] == "pin" and load[1] in self.position and load[1] not in cells:
                    cells.add(load[1])
                    pending.extend(self.outputs(load[1]))
        overlay = {}
        for name in sorted(cells, key=lambda name: self.position[name]):
            master, pins = self.netlist.cells[name]
            outputs = self.library.outputs(master)
            inputs = {}
            for input_pin, input_net in pins.items():
                if input_pin in outputs:
                    continue
                if name == cell and input_pin == pin:
                    input_net = net
                if input_net is None:
                    inputs[input_pin] = 0
                elif input_net.startswith("1'b"):
                    inputs[input_pin] = MASK if input_net.endswith("1") else 0
                else:
                    inputs[input_pin] = overlay.get(input_net, self.values.get(input_net, 0))
            for output in outputs:
                if pins.get(output):
                    overlay[pins[output]] = self.library.evaluator(master, output)(inputs)
        return {key: value for net, value in overlay.items() for key in self.endpoint_of.get(net, [])}, set(overlay)


def fan_in(netlist, library, net):
    # Nets of the combinational cone behind a net
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None or driver[0] != "pin" or not netlist.combinational(driver[1]):
            continue
        master, pins = netlist.cells[driver[1]]
        outputs = library.outputs(master)
        pending.extend(net for pin, net in pins.items() if pin not in outputs and net and not net.startswith("1'b"))
    return seen


def prove(patched, revision, library, work, abc):
    """Prove a netlist equal to revision B's synthesis, register by register"""
    patched_values, revision_values, _ = simulate_pair(patched, revision)
    patched_endpoints = patched.endpoints()
    revision_endpoints = revision.endpoints()
    missing = sorted(set(revision_endpoints) - set(patched_endpoints))
    extra = sorted(set(patched_endpoints) - set(revision_endpoints))

    # Synthesis can split a memory's words otherwise, so the registers of any
    # array that has names in one netlist only are paired afresh, all of
    # them, by their data pins' values with their own outputs held at 0, and
    # revision B's take the database's names
    if missing and len(missing) == len(extra):
        arrays = {key[1].split("[")[0] for key in missing + extra}
        pool = sorted(key for key in patched_endpoints if key[1].split("[")[0] in arrays)
        others = sorted(key for key in revision_endpoints if key[1].split("[")[0] in arrays)
        unnamed = {key[1] for key in pool + others}
        first_values, second_values, _ = simulate_pair(patched, revision, zero=unnamed)
        by_signature = {}
        for key in pool:
            by_signature.setdefault(first_values.get(patched_endpoints[key]), []).append(key)
        renames = {}
        for key in others:
            found = by_signature.get(second_values.get(revision_endpoints[key]), [])
            if len(found) == 1 and key[2] == found[0][2]:
                renames[key[1]] = found[0][1]
        log(f"pairing: {len(renames)} of {len(others)} registers of {' '.join(sorted(arrays))} paired, "
            f"{sum(1 for found in by_signature.values() if len(found) > 1)} shared signatures")
        if len(renames) == len(others) and len(set(renames.values())) == len(renames):
            revision.cells = {renames.get(name, name): cell for name, cell in revision.cells.items()}
            revision.index()
            patched_values, revision_values, _ = simulate_pair(patched, revision)
            revision_endpoints = revision.endpoints()
            missing = sorted(set(revision_endpoints) - set(patched_endpoints))
            extra = sorted(set(patched_endpoints) - set(revision_endpoints))
            moved = {name: other for name, other in renames.items() if name != other}
            log(f"{len(moved)} registers of revision B named after their equals in the database"
                + (f", for example {next(iter(moved))} as {moved[next(iter(moved))]}" if moved else ""))
    if missing or extra:
        raise RuntimeError(f"endpoints differ by name: {len(missing)} only in revision B {missing[:6]}, "
                           f"{len(extra)} only in the patched netlist {extra[:6]}")
    differ = [key for key, net in revision_endpoints.items()
              if patched_values.get(patched_endpoints[key]) != revision_values.get(net)]
    log(f"{len(revision_endpoints)} endpoints, {len(differ)} differ in simulation")
    for key in differ[:12]:
        log(f"  differs: {'/'.join(key[1:])}")
    if differ:
        raise RuntimeError("the patched netlist differs from revision B in simulation")
    proof = cones.Miter()
    for key, net in revision_endpoints.items():
        first = proof.cone(patched, library, [patched_endpoints[key]])[0]
        second = proof.cone(revision, library, [net])[0]
        proof.compare(("endpoint", key), first, second)
    failed = proof.prove(work, abc)
    log(f"proof: {len(proof.outputs)} endpoints compared with revision B, {len(failed)} not proven equal")
    for label in failed[:12]:
        log(f"  not proven: {label}")
    if failed:
        raise RuntimeError("the patched netlist is not proven equal to revision B")

    return revision


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", help="netlist of the routed lane")
    parser.add_argument("--taps", help="base lane synthesized with its tap ports")
    parser.add_argument("--revision", required=True, help="revision B lane synthesized by the flow")
    parser.add_argument("--logic", nargs="+", help="patch logic in SystemVerilog, its top module first")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--synth-libs", help="folder of the unpacked Liberty files that synthesis maps to")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--check", help="prove this netlist against revision B and write nothing")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    os.makedirs(arguments.work, exist_ok=True)

    library = cones.CellLibrary(arguments.liberty)
    if arguments.check:
        netlist = cones.Netlist(arguments.check, library)
        prove(netlist, cones.Netlist(arguments.revision, library), library, arguments.work, arguments.abc)
        log(f"check: {arguments.check} equals revision B")
        return
    base = cones.Netlist(arguments.base, library)
    taps = cones.Netlist(arguments.taps, library)
    log(f"database netlist {len(base.cells)} cells, tapped netlist {len(taps.cells)} cells")
    base_values, tap_values, source_values = simulate_pair(base, taps)

    # Find each tap's net in the database, and prove it
    by_value = {}
    for net, value in base_values.items():
        if value in (0, MASK) or "clk" in net or net.startswith("clknet"):
            continue
        driver = base.driver.get(net)
        if driver and driver[0] == "pin" and base.cells[driver[1]][0].startswith(("ICG", "TIE")):
            continue
        by_value.setdefault(value, []).append(net)
    candidates = {}
    for name, (port, width) in TAPS.items():
        bits = port_bits(taps, port)[-width:]
        if len(bits) != width:
            raise ValueError(f"tapped netlist has no port {port} of {width} bits")
        for bit in bits:
            value = tap_values[bit]
            found = []
            for invert, nets in ((False, by_value.get(value, [])), (True, by_value.get(MASK ^ value, []))):
                for net in sorted(nets, key=lambda net: (rank(base, library, net), net)):
                    root = trace_root(base, library, net)
                    if (root, invert) not in found:
                        found.append((root, invert))
            candidates[(name, bit)] = found

    # Prove the first candidate of each bit, and try the next one where that fails
    chosen = {key: 0 for key in candidates}
    for attempt in range(6):
        miter = cones.Miter()
        for key, index in chosen.items():
            if index >= len(candidates[key]):
                continue
            net, invert = candidates[key][index]
            first = miter.cone(base, library, [net])[0]
            second = miter.cone(taps, library, [key[1]])[0]
            miter.compare(key, first, second, invert)
        failed = miter.prove(arguments.work, arguments.abc)
        log(f"taps, round {attempt}: {len(miter.outputs)} nets proved against the tapped netlist, {len(failed)} not proven")
        if not failed:
            break
        for key in failed:
            chosen[key] += 1
    else:
        raise RuntimeError(f"taps not proven: {failed[:10]}")
    bindings = {}
    for name, (port, width) in TAPS.items():
        bits = port_bits(taps, port)[-width:]
        found = [candidates[(name, bit)][chosen[(name, bit)]] if chosen[(name, bit)] < len(candidates[(name, bit)])
                 else (None, False) for bit in bits]
        bindings[name] = found
        missing = [bit for bit, (net, _) in zip(bits, found) if net is None]
        inverted = sum(1 for net, invert in found if net is not None and invert)
        log(f"tap {name}: {len(bits) - len(missing)} of {len(bits)} bits found, {inverted} inverted"
            + (f", none for {' '.join(missing)}" if missing else ""))

    # The two terms of the advance's gate: the one whose cone reaches the
    # output port's ready, and the one that holds the descriptor bound. A
    # NOR2 takes both terms inverted, and the patch reads and drives them in
    # that polarity, so that no inverter stands on the advance.
    advance_net, advance_inverted = bindings["advance"][0]
    advance_cell = base.driver[advance_net][1]
    master, pins = base.cells[advance_cell]
    terms = [net for pin, net in pins.items() if pin not in library.outputs(master)]
    ready = [net for net in terms if "pay_ready" in fan_in(base, library, net)]
    if advance_inverted or not master.startswith(("AND2", "NOR2")) or len(ready) != 1:
        raise RuntimeError(f"advance gate {advance_cell} ({master}) has no single term for the output's ready")
    terms_inverted = master.startswith("NOR2")
    other = [net for net in terms if net != ready[0]][0]
    bindings["ready_term"] = [(trace_root(base, library, ready[0]), False)]
    bindings["stop_term"] = [(trace_root(base, library, other), False)]
    log(f"advance gate {advance_cell} ({master}): bound term {bindings['stop_term'][0][0]}, "
        f"ready term {bindings['ready_term'][0][0]}" + (", both inverted" if terms_inverted else ""))

    # Registers in their own polarity, and the nets that only the last
    # segment's cancel reads
    def register(flop):
        return MASK ^ base_values[base.cells[flop][1]["QN"]]

    proof = cones.Miter()
    true_nets = {}
    trials = []
    for name, flops in TRUE_REGISTERS.items():
        for flop in flops:
            qn = base.cells[flop][1]["QN"]
            for net in sorted(by_value.get(register(flop), []), key=lambda net: (rank(base, library, net), net))[:4]:
                first = proof.cone(base, library, [net])[0]
                second = proof.cone(base, library, [qn])[0]
                proof.compare(("true", flop, net), first, second, True)
                trials.append(("true", flop, net))
    last_cancel = {}
    for seq0, seq1, data in LAST_CANCEL:
        tag = register("u_seq_check.last_tag_reg")
        value = (tag & register(seq1)) | ((MASK ^ tag) & register(seq0))
        for invert, nets in ((False, by_value.get(value, [])), (True, by_value.get(MASK ^ value, []))):
            for net in nets[:4]:
                tag_signal = proof.gate("not", [proof.source(("pin", "u_seq_check.last_tag_reg", "QN"))])
                high = proof.gate("and", [tag_signal, proof.gate("not", [proof.source(("pin", seq1, "QN"))])])
                low = proof.gate("and", [proof.gate("not", [tag_signal]), proof.gate("not", [proof.source(("pin", seq0, "QN"))])])
                reference = proof.gate("or", [high, low])
                proof.compare(("cancel", data, (net, invert)), proof.cone(base, library, [net])[0], reference, invert)
                trials.append(("cancel", data, (net, invert)))
    failed = set(proof.prove(arguments.work, arguments.abc))
    for kind, flop, net in trials:
        if (kind, flop, net) in failed:
            continue
        if kind == "true" and flop not in true_nets:
            true_nets[flop] = net
        if kind == "cancel" and flop not in last_cancel:
            last_cancel[flop] = net
    for name, flops in TRUE_REGISTERS.items():
        missing = [flop for flop in flops if flop not in true_nets]
        if missing:
            raise RuntimeError(f"no net carries {missing[:4]} in its own polarity")
    cancel_bits = 0
    for index, (_, _, data) in enumerate(LAST_CANCEL):
        if data not in last_cancel:
            cancel_bits |= 1 << index
    net_moves = {}
    for data, (net, invert) in last_cancel.items():
        net_moves[net] = base.cells[data][1]["QN"] if invert else true_nets[data]
    log(f"last segment's cancel: {len(net_moves)} nets move to the end slot's fields, "
        f"{len(trials)} candidates tried, {len(failed)} refused, bits rebuilt in the patch: {cancel_bits:#010x}")

    # Bytes before the word, at the logic ahead of the window register
    tail_nets = []
    for flop in TAIL_BITS:
        pin = cones.endpoint_pin(base, library, ("pin", flop, "D"))
        tail_nets.append(trace_logic_root(base, library, base.cells[pin[1]][1][pin[2]]))

    # Move one pin of each end slot's cancel onto the L5 end slot's fields,
    # where a trial shows that the pin serves that cancel alone
    revision = cones.Netlist(arguments.revision, library)
    revision_values = revision.simulate(source_values)
    base_endpoints = base.endpoints()
    revision_endpoints = revision.endpoints()
    rewirer = Rewirer(base, library, base_values, base_endpoints)
    sequence_bits = port_bits(taps, TAPS["segment_seq"][0])
    read_nets = {net for found in bindings.values() for net, _ in found if net is not None}
    read_nets |= set(true_nets.values()) | {net for net, _ in tail_nets}
    slot_cancel = {}
    tried = 0
    for flop, index, data in SLOT_CANCEL:
        key = ("pin", flop, "D")
        wanted = revision_values[revision_endpoints[key]]
        cone = fan_in(base, library, base_endpoints[key])
        value = tap_values[sequence_bits[-1 - index]]
        for invert, nets in ((False, by_value.get(value, [])), (True, by_value.get(MASK ^ value, []))):
            for net in nets:
                for load in base.loads.get(net, []):
                    if load[0] != "pin" or not base.combinational(load[1]):
                        continue
                    master, pins = base.cells[load[1]]
                    if not any(pins.get(pin) in cone for pin in library.outputs(master)):
                        continue
                    target = base.cells[data][1]["QN"] if invert else true_nets[data]
                    tried += 1
                    changed, touched = rewirer.trial(load[1], load[2], target)
                    if touched & read_nets or changed.get(key) != wanted:
                        continue
                    if any(other != key and changed[other] != base_values[base_endpoints[other]] for other in changed):
                        continue
                    slot_cancel[flop] = ((load[0], load[1], load[2]), target, set(changed))
                    break
                if flop in slot_cancel:
                    break
            if flop in slot_cancel:
                break
    # Prove the moved pins: each end slot's data pin against revision B, and
    # every other endpoint behind a moved pin against the database
    trial = cones.Netlist.__new__(cones.Netlist)
    trial.library = library
    trial.ports = dict(base.ports)
    trial.ranges = dict(base.ranges)
    trial.cells = {name: [master, dict(pins)] for name, (master, pins) in base.cells.items()}
    for (_, cell, pin), target, _ in slot_cancel.values():
        trial.cells[cell][1][pin] = target
    trial.index()
    check = cones.Miter()
    behind_pins = set()
    for flop, (_, _, changed) in slot_cancel.items():
        behind_pins |= changed
    for key in sorted(behind_pins):
        first = check.cone(trial, library, [base_endpoints[key]])[0]
        if key[1] in slot_cancel:
            second = check.cone(revision, library, [revision_endpoints[key]])[0]
        else:
            second = check.cone(base, library, [base_endpoints[key]])[0]
        check.compare(key, first, second)
    refused = set(check.prove(arguments.work, arguments.abc))
    for flop in list(slot_cancel):
        if slot_cancel[flop][2] & refused:
            del slot_cancel[flop]
    log(f"end slot's cancel: {len(behind_pins)} endpoints behind the moved pins proved, {len(refused)} refused")

    data4_bits = 0
    for flop, index, data in SLOT_CANCEL:
        if flop not in slot_cancel:
            data4_bits |= 1 << index
    log(f"end slot's cancel: {len(slot_cancel)} of {len(SLOT_CANCEL)} bits by a moved pin, {tried} trials, "
        f"bits left to the patch: {data4_bits:#010x}")

    # Every net of each spliced function or of its inverse, at its logic
    # root. The patch reads the root that no other root of its function
    # feeds, so that no loop closes through the patch.
    references = {name: bindings[name][0] for name in SPLICES}
    references.update({index: tail_nets[index] for index in range(TAIL_SPLICED)})
    miter = cones.Miter()
    trials = []
    for key, (reference, reference_inverted) in references.items():
        value = base_values[reference] ^ (MASK if reference_inverted else 0)
        roots = {}
        for invert, nets in ((False, by_value.get(value, [])), (True, by_value.get(MASK ^ value, []))):
            for net in nets:
                root, parity = trace_logic_root(base, library, net)
                roots.setdefault(root, invert != parity)
        for root, inverted in sorted(roots.items()):
            first = miter.cone(base, library, [root])[0]
            second = miter.cone(base, library, [reference])[0]
            miter.compare((key, root, inverted), first, second, inverted != reference_inverted)
            trials.append((key, root, inverted))
    refused = set(miter.prove(arguments.work, arguments.abc))
    group_roots = {key: [] for key in references}
    owner = {}
    for key, root, inverted in trials:
        if (key, root, inverted) in refused:
            continue
        if root in owner:
            raise RuntimeError(f"net {root} carries two spliced functions")
        owner[root] = key
        group_roots[key].append((root, inverted))
    for key, roots in group_roots.items():
        names = {root for root, _ in roots}
        first = [(root, inverted) for root, inverted in roots if not (names - {root}) & fan_in(base, library, root)]
        if not first:
            raise RuntimeError(f"every net of spliced function {key} is fed by another one")
        if key in SPLICES:
            bindings[key] = [first[0]]
        else:
            tail_nets[key] = first[0]
    log(f"splices: {len(owner)} nets of {len(references)} functions, {len(refused)} candidates refused")

    # Data pins to replace, ahead of hold buffers
    endpoints = {}
    for group, flops in ENDPOINTS.items():
        pins = []
        for flop in flops:
            if flop not in base.cells:
                raise ValueError(f"no register {flop} in the database")
            pins.append(cones.endpoint_pin(base, library, ("pin", flop, "D")))
        endpoints[group] = pins

    # Write the wrapper that binds the patch logic to the database's nets
    wrapper_ports = []
    net_of_port = {}
    lines = []

    def bind(net, inverted=False):
        port = f"n{len(net_of_port)}"
        net_of_port[port] = net
        wrapper_ports.append(f"  input  logic {port}")
        return f"~{port}" if inverted else port

    connections = []
    for name, found in bindings.items():
        expressions = []
        for index, (net, inverted) in enumerate(found):
            if net is None:
                expressions.append(f"missing_{name}_{len(found) - 1 - index}")
            else:
                expressions.append(bind(net, inverted))
        connections.append((name, expressions))

    # Rebuild a bit of the difference that the database lacks from the bit
    # below it, or bit 0 from its operands alone, since no borrow enters it
    rebuilt = []
    behind = dict(connections)["behind"]
    expected = dict(connections)["expected"][-16:]
    sequence = dict(connections)["segment_seq"][-16:]
    width = len(behind)
    for position in range(width):
        index = width - 1 - position
        if not behind[index].startswith("missing_"):
            continue
        if position == 0:
            lines.append("  logic missing_behind_0;")
            lines.append(f"  assign missing_behind_0 = ({expected[index]}) ^ ({sequence[index]});")
            rebuilt.append(position)
            continue
        below = index + 1
        if behind[below].startswith("missing_") and position - 1 not in rebuilt:
            raise ValueError(f"bit {position} of the difference has no net and no known bit below it")
        lines.append(f"  logic borrow_{position};")
        lines.append(f"  assign borrow_{position} = (!({expected[below]}) && ({sequence[below]})) || "
                     f"(!(({expected[below]}) ^ ({sequence[below]})) && (({behind[below]}) ^ ({expected[below]}) ^ ({sequence[below]})));")
        lines.append(f"  logic missing_behind_{position};")
        lines.append(f"  assign missing_behind_{position} = ({expected[index]}) ^ ({sequence[index]}) ^ borrow_{position};")
        rebuilt.append(position)
    for name, expressions in connections:
        if any(expression.startswith("missing_") and not expression.startswith("missing_behind_") for expression in expressions):
            raise ValueError(f"tap {name} has bits without a net")

    instance = []
    for name, expressions in connections:
        if name == "expected":
            continue
        instance.append(f"    .{name} ({{{', '.join(expressions)}}})")
    for name, port in PORT_INPUTS.items():
        net = port
        loads = base.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] == "pin" and library.is_buffer(base.cells[loads[0][1]][0]):
            master, pins = base.cells[loads[0][1]]
            net = pins[library.outputs(master)[0]]
        instance.append(f"    .{name} ({bind(net)})")
    for name, flops in REGISTERS.items():
        bits = []
        for flop in flops:
            if flop not in base.cells:
                raise ValueError(f"no register {flop} in the database")
            bits.append(bind(base.cells[flop][1]["QN"]))
        instance.append(f"    .{name} ({{{', '.join(bits)}}})")
    for name, flops in TRUE_REGISTERS.items():
        instance.append(f"    .{name} ({{{', '.join(bind(true_nets[flop]) for flop in flops)}}})")
    instance.append(f"    .tail_now ({{{', '.join(bind(net, inverted) for net, inverted in tail_nets)}}})")
    for name, (flops, _, read) in NEW_FLOPS.items():
        bits = []
        for flop in flops:
            port = f"n{len(net_of_port)}"
            net_of_port[port] = ("new", f"{flop}_q")
            wrapper_ports.append(f"  input  logic {port}")
            bits.append(port)
        instance.append(f"    .{read} ({{{', '.join(bits)}}})")
    for group, pins in endpoints.items():
        bits = [bind(base.cells[pin[1]][1][pin[2]]) for pin in pins]
        instance.append(f"    .{group}_d ({{{', '.join(bits)}}})")

    outputs = {}

    def drive(width):
        names = []
        for _ in range(width):
            port = f"y{len(outputs)}"
            outputs[port] = None
            wrapper_ports.append(f"  output logic {port}")
            names.append(port)
        return names

    output_targets = {}
    splice_groups = []
    for group, pins in endpoints.items():
        names = drive(len(pins))
        instance.append(f"    .{group}_new ({{{', '.join(names)}}})")
        for port, pin in zip(names, pins):
            output_targets[port] = [("rewire", pin)]
    for name, output in SPLICES.items():
        inner_name = f"splice_{name}"
        lines.append(f"  logic {inner_name};")
        instance.append(f"    .{output} ({inner_name})")
        splice_groups.append((inner_name, name))
    inner_names = [f"splice_tail_{index}" for index in range(TAIL_SPLICED)]
    lines.extend(f"  logic {name};" for name in inner_names)
    instance.append(f"    .tail_now_new ({{{', '.join(inner_names)}}})")
    splice_groups.extend(zip(inner_names, range(TAIL_SPLICED)))

    for inner_name, key in splice_groups:
        ports = {}
        for root, inverted in group_roots[key]:
            if inverted not in ports:
                ports[inverted] = drive(1)[0]
                lines.append(f"  assign {ports[inverted]} = {'~' if inverted else ''}{inner_name};")
            output_targets.setdefault(ports[inverted], [])
            output_targets[ports[inverted]].append(("splice", root))
    for name, (flops, next_name, _) in NEW_FLOPS.items():
        names = drive(len(flops))
        instance.append(f"    .{next_name} ({{{', '.join(names)}}})")
        for port, flop in zip(names, flops):
            output_targets[port] = [("flop", flop)]
    for name, (output, ports) in PORTS.items():
        names = drive(len(ports))
        instance.append(f"    .{output} ({{{', '.join(names)}}})")
        for port, bit in zip(names, ports):
            output_targets[port] = [("port", bit)]

    wrapper = os.path.join(arguments.work, "revision_b_wrapper.sv")
    with open(wrapper, "w") as handle:
        handle.write("module revision_b_wrapper (\n" + ",\n".join(wrapper_ports) + "\n);\n\n")
        handle.write("\n".join(lines) + "\n\n")
        handle.write(f"  revision_b_logic #(.CANCEL_BITS(32'h{cancel_bits:08x}), .SLOT_CANCEL_BITS(32'h{data4_bits:08x}), "
                     f".INVERTED_TERMS(1'b{int(terms_inverted)})) u_logic (\n"
                     + ",\n".join(instance) + "\n  );\n\nendmodule\n")
    log(f"wrapper: {len(net_of_port)} inputs, {len(outputs)} outputs, bits rebuilt: {rebuilt or 'none'}")

    # Map the patch logic alone with the flow's logic cells
    netlist_path = os.path.join(arguments.work, "revision_b_wrapper.v")
    libs = sorted(os.path.join(arguments.synth_libs, name) for name in os.listdir(arguments.synth_libs)
                  if re.search(r"_(AO|INVBUF|OA|SIMPLE)_LVT_SS_.*\.lib$", name))
    fast_libs = libs + sorted(os.path.join(arguments.synth_libs, name) for name in os.listdir(arguments.synth_libs)
                              if re.search(r"_(AO|INVBUF|OA|SIMPLE)_SLVT_SS_.*\.lib$", name))
    script = [f"read_liberty -lib -overwrite {lib}" for lib in fast_libs]

    # Map for delay, with SLVT as in the flow's synthesis. The patch's inputs
    # include late nets of the lane (the advance, the verdict's compares, the
    # sequence fields behind the tag's select and the locator's data nets).
    # Mapped for area, the start offset's carry took 1.1 ns at SS behind
    # next_start, and the segment end 0.9 ns. The start offset's sums come
    # from registers alone, so they are mapped for area and then sized, which
    # halves their cells against the delay script. Each of these modules is
    # mapped against its own longest path and not slowed to the rest's.
    delay_script = os.path.join(arguments.work, "delay.abc")
    with open(delay_script, "w") as handle:
        handle.write("strash\nbalance\nrewrite\nrefactor\nbalance\ndch\nmap\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c\n")
    sized_script = os.path.join(arguments.work, "sized.abc")
    with open(sized_script, "w") as handle:
        handle.write("strash\nmap -a\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c\n")
    kept = "revision_b_start_offset* revision_b_segment_end* revision_b_stall*"
    dont_use = "-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*"
    liberty = " ".join(f"-liberty {lib}" for lib in fast_libs) + f" {dont_use}"
    script += [f"read_slang --keep-hierarchy --top revision_b_wrapper {' '.join(arguments.logic)} {wrapper}",
               f"setattr -mod -set keep_hierarchy 1 {kept}",
               "synth -top revision_b_wrapper -flatten -noabc",
               f"abc {kept} %u %u %n",
               f"abc {liberty} -script {sized_script} revision_b_start_offset*",
               f"abc {liberty} -script {delay_script}",
               f"setattr -mod -unset keep_hierarchy {kept}",
               "flatten",
               "opt_clean -purge",
               "insbuf -buf BUFx2_ASAP7_75t_L A Y",
               f"write_verilog -noattr -noexpr -nohex -nodec {netlist_path}",
               "stat"]
    with open(os.path.join(arguments.work, "synth.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", os.path.join(arguments.work, "synth.log"), "-s",
                          os.path.join(arguments.work, "synth.ys")], capture_output=True, text=True,
                         env=dict(os.environ, TMPDIR="/tmp", TERM="xterm"))
    if run.returncode != 0:
        raise RuntimeError(f"patch synthesis failed: {run.stderr[-2000:]}")
    logic = cones.Netlist(netlist_path, library)
    log(f"patch logic mapped to {len(logic.cells)} cells")

    # Splice the cells into a copy of the database netlist
    patched = cones.Netlist.__new__(cones.Netlist)
    patched.library = library
    patched.ports = dict(base.ports)
    patched.ranges = dict(base.ranges)
    patched.cells = {name: [master, dict(pins)] for name, (master, pins) in base.cells.items()}
    inner = {}

    def outer(net):
        if net in net_of_port:
            bound = net_of_port[net]
            return bound[1] if isinstance(bound, tuple) else bound
        if net in outputs:
            return f"eco_b_{net}"
        if net not in inner:
            inner[net] = f"eco_b_net_{len(inner)}"
        return inner[net]

    # Buffers that synthesis puts behind the patch's inputs join their nets
    alias = {}
    for name, (master, pins) in logic.cells.items():
        if library.is_buffer(master) and pins["A"] in net_of_port and pins["Y"] not in outputs:
            alias[pins["Y"]] = pins["A"]
    added = {}
    for name, (master, pins) in sorted(logic.cells.items()):
        if library.is_buffer(master) and pins["Y"] in alias:
            continue
        cell = f"eco_b_cell_{len(added)}"
        added[cell] = [master, {pin: (None if net is None else net if net.startswith("1'b") else outer(alias.get(net, net)))
                                for pin, net in pins.items()}]
    for bit in logic.ports:
        if logic.ports[bit] == "output" and logic.driver.get(bit) and logic.driver[bit][0] == "port":
            raise ValueError(f"output {bit} of the patch is a feedthrough")
    patched.cells.update(added)
    rewires = {}
    new_flops = {}
    for port, target_list in output_targets.items():
        for kind, target in target_list:
            net = f"eco_b_{port}"
            if kind == "rewire":
                rewires[target] = net
            elif kind == "flop":
                new_flops[target] = net
                patched.cells[target] = [FLOP_MASTER, {"D": net, "QN": f"{target}_q"}]
            elif kind == "splice":
                for load in list(base.loads[target]):
                    if load[0] == "pin":
                        rewires[(load[0], load[1], load[2])] = net
            elif kind == "port":
                driver = base.driver.get(target)
                if driver is None or driver[0] != "pin" or not library.is_buffer(base.cells[driver[1]][0]):
                    raise ValueError(f"port {target} has no buffer to take the patch")
                rewires[("pin", driver[1], "A")] = net
    for old_net, new_net in net_moves.items():
        for load in base.loads[old_net]:
            if load[0] == "pin":
                rewires[load] = new_net
    for pin, net, _ in slot_cancel.values():
        rewires[pin] = net
    for (kind, cell, pin), net in rewires.items():
        patched.cells[cell][1][pin] = net
    patched.index()
    removed = cones.sweep(patched, library, [base.cells[cell][1][pin] for (_, cell, pin) in rewires])
    log(f"spliced: {len(added)} cells and {len(new_flops)} flops added, {len(rewires)} pins reconnected, "
        f"{len(removed)} cells left without load and removed")

    # Use the lane's own nets where the patch logic repeats one, outside the
    # patch's fan-out so that no loop closes
    values, _, _ = simulate_pair(patched, patched)
    fan_out = set()
    pending = [pins[pin] for cell, (master, pins) in added.items() for pin in library.outputs(master)
               if pins.get(pin)]
    pending += [f"{flop}_q" for flop in new_flops]
    while pending:
        net = pending.pop()
        if net in fan_out:
            continue
        fan_out.add(net)
        for load in patched.loads.get(net, []):
            if load[0] != "pin" or not patched.combinational(load[1]):
                continue
            master, pins = patched.cells[load[1]]
            pending.extend(pins[pin] for pin in library.outputs(master) if pins.get(pin))
    lane_nets = {}
    for net, value in values.items():
        if net in fan_out or value in (0, MASK) or "clk" in net or net.startswith("clknet"):
            continue
        driver = patched.driver.get(net)
        if driver is None or (driver[0] == "pin" and patched.cells[driver[1]][0].startswith(("ICG", "TIE"))):
            continue
        lane_nets.setdefault(value, []).append(net)
    reused = {}
    for cell, (master, pins) in sorted(added.items()):
        if cell in removed:
            continue
        for pin in library.outputs(master):
            net = pins.get(pin)
            if net is None or net not in values or not any(load[0] == "pin" for load in patched.loads.get(net, [])):
                continue
            loads = sum(1 for load in patched.loads.get(net, []) if load[0] == "pin")
            matches = sorted((other for other in lane_nets.get(values[net], [])
                              if loads + len(patched.loads.get(other, [])) <= REUSE_FANOUT),
                             key=lambda other: (rank(patched, library, other), other))
            if matches:
                reused[net] = matches[0]
    check = cones.Miter()
    for net, other in reused.items():
        check.compare(net, check.cone(patched, library, [net])[0], check.cone(patched, library, [other])[0])
    refused = set(check.prove(arguments.work, arguments.abc))
    for net in refused:
        del reused[net]
    for net, other in reused.items():
        for load in list(patched.loads.get(net, [])):
            if load[0] == "pin":
                patched.cells[load[1]][1][load[2]] = other
                if load[1] in added:
                    added[load[1]][1][load[2]] = other
                else:
                    for key in [key for key in rewires if key[1] == load[1] and key[2] == load[2]]:
                        rewires[key] = other
    patched.index()
    dropped = cones.sweep(patched, library, list(reused))
    removed += [cell for cell in dropped if cell not in added]
    for cell in dropped:
        if cell in added:
            del added[cell]
    log(f"reuse: {len(reused)} patch nets replaced by nets of the lane, {len(refused)} matches refused, "
        f"{len(dropped)} cells dropped")

    revision = prove(patched, revision, library, arguments.work, arguments.abc)

    # Write the patch for the database
    def reference(net):
        if net is None:
            return None
        if net.startswith("eco_b_") or net.endswith("_q") and net[:-2] in new_flops:
            return ("new", net)
        driver = base.driver.get(net)
        if driver is None:
            raise ValueError(f"net {net} has no driver in the database")
        if driver[0] == "port":
            return ("port", driver[1])
        return ("pin", driver[1], driver[2])

    siblings = {}
    for flop in new_flops:
        clock = revision.cells[flop][1]["CLK"]
        siblings[flop] = sorted(load[1] for load in revision.loads[clock]
                                if load[0] == "pin" and load[2] == "CLK" and load[1] in base.cells
                                and revision.cells[load[1]][0].startswith("DFF"))
        if not siblings[flop]:
            raise ValueError(f"no existing flop shares the clock of {flop}")
    with open(arguments.patch, "w") as handle:
        for cell, (master, pins) in sorted(added.items()):
            if cell in removed:
                continue
            handle.write(f"cell\t{cell}\t{master}\n")
            for pin, net in sorted(pins.items()):
                if net is None or net.startswith("1'b"):
                    raise ValueError(f"patch cell {cell} has a constant on {pin}")
                handle.write(f"pin\t{cell}\t{pin}\t" + "\t".join(reference(net)) + "\n")
        for flop, net in sorted(new_flops.items()):
            handle.write(f"cell\t{flop}\t{FLOP_MASTER}\n")
            handle.write(f"pin\t{flop}\tD\tnew\t{net}\n")
            handle.write(f"pin\t{flop}\tQN\tnew\t{flop}_q\n")
        for (kind, cell, pin), net in sorted(rewires.items()):
            handle.write(f"rewire\t{cell}\t{pin}\t" + "\t".join(reference(net)) + "\n")
        for cell in sorted(removed):
            handle.write(f"remove\t{cell}\n")
        for flop in sorted(new_flops):
            handle.write(f"flop\t{flop}\t" + "\t".join(siblings[flop]) + "\n")
    counts = {}
    for cell, (master, _) in added.items():
        if cell not in removed:
            counts[master] = counts.get(master, 0) + 1
    log(f"patch: {sum(counts.values())} logic cells and {len(new_flops)} flops to add, "
        f"{len(rewires)} pins to reconnect, {len(removed)} cells to remove")
    log("cells: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items(), key=lambda item: -item[1])))
    log(f"wrote {arguments.patch}")


if __name__ == "__main__":
    main()
