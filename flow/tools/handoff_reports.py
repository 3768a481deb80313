#!/usr/bin/env python3
# Hand-off report of one level

import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
REVISION_TITLES = {"base": "base revision", "revision_b": "revision B"}


class ReportError(Exception):
    pass


def progress(text):
    print(f"reports: {text}", flush=True)


def read_text(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    return path.read_text()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None


def picoseconds(value):
    return f"{value * 1000:.1f}"


# Read the run's report.json, which must hold the slack, clocks and ir checks
def load_run(run, level):
    report = json.loads(read_text(run / "report.json"))
    if report.get("top") != level:
        raise ReportError(f"{run}/report.json is a run of {report.get('top')}, not of {level}")
    for name in ("slack", "clocks", "ir"):
        if name in report.get("not_run", []) or name not in report.get("checks", {}):
            raise ReportError(f"{run}/report.json has no {name} check; run the whole sign-off, not --only or --early")
        if report["checks"][name]["status"] in ("n/a", "error"):
            raise ReportError(f"the {name} check of {run} ended as {report['checks'][name]['status']}")
    return report


def status(item):
    return f"{item['status']}, listed open" if item.get("pending") else item["status"]


def check_items(report, name):
    return {item["name"]: item for item in report["checks"][name]["items"]}


# Find the modes that the run timed, from its slack items
def timed_views(report, run):
    modes = []
    for name in check_items(report, "slack"):
        parts = name.split("/")
        if len(parts) != 3:
            raise ReportError(f"slack item '{name}' of {run} is not KIND/MODE/CORNER")
        if parts[1] not in modes:
            modes.append(parts[1])
    for mode in modes:
        for corner in CORNERS:
            if not (run / "timing" / mode / corner).is_dir():
                raise ReportError(f"{run}/timing/{mode}/{corner} is missing; the run must time SS, TT and FF")
    return modes


# Read the endpoint slacks and register clock arrivals of one mode and corner
def read_timing(path):
    slacks = defaultdict(dict)
    arrivals = defaultdict(list)
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if fields[0] == "slack":
            if len(fields) < 6 or fields[1] not in ("max", "min"):
                raise ReportError(f"{where}: unexpected slack line")
            kind = fields[2].replace(" ", "_")
            value = number(fields[4], where)
            endpoint = fields[5]
            slacks[kind][endpoint] = min(value, slacks[kind].get(endpoint, value))
        elif fields[0] == "sink":
            if len(fields) != 4:
                raise ReportError(f"{where}: unexpected sink line")
            arrivals[fields[1]].append(number(fields[3], where))
    if not slacks:
        raise ReportError(f"{path} lists no endpoint slack")
    if not arrivals:
        raise ReportError(f"{path} lists no register clock arrival")
    return slacks, arrivals


# Take the leading figure of a sign-off item, in ns or %
def item_figure(item, check):
    match = re.match(r"(-?[0-9.]+(?:e-?[0-9]+)?) (ns|ps|%)", item["text"])
    if not match:
        raise ReportError(f"{check} item {item['name']} does not start with a figure: {item['text']}")
    return float(match.group(1))


def slack_rows(report, run, modes):
    items = check_items(report, "slack")
    rows = []
    clocks = []
    for mode in modes:
        for corner in CORNERS:
            progress(f"timing {mode} {corner}")
            slacks, arrivals = read_timing(run / "timing" / mode / corner / "sta.tsv")
            order = ["setup", "hold", "output_setup", "output_hold"]
            for kind in sorted(slacks, key=lambda kind: (order.index(kind) if kind in order else len(order), kind)):
                values = list(slacks[kind].values())
                failing = [value for value in values if value < 0]
                worst = min(values)

                # Hold the list to the run's own worst slack, so a misread list cannot pass
                name = f"{kind}/{mode}/{corner}"
                if name not in items:
                    raise ReportError(f"{run}/report.json has no item {name}, but the endpoint list has {kind}")
                stated = item_figure(items[name], "slack")
                if abs(stated - worst) > max(2e-6, 1e-4 * abs(worst)):
                    raise ReportError(f"worst {name} slack is {worst} ns in the endpoint list, {stated} ns in report.json")
                rows.append([mode, corner, kind.replace("_", " "), picoseconds(worst),
                             picoseconds(sum(failing)), str(len(failing)), str(len(values)),
                             status(items[name])])
            for clock, values in sorted(arrivals.items()):
                mean = sum(values) / len(values)
                figure = report.get("figures", {}).get(f"clock_arrival_{clock}_{mode}_{corner}_ns")
                if figure is not None and abs(figure - mean) > 1e-5:
                    raise ReportError(f"mean arrival of {clock} in {mode} {corner} is {mean} ns, {figure} ns in report.json")
                clocks.append([mode, corner, clock, str(len(values)), picoseconds(min(values)),
                               picoseconds(max(values)), picoseconds(mean), picoseconds(max(values) - min(values))])
    return rows, clocks


def ir_rows(report):
    rows = []
    for name, item in check_items(report, "ir").items():
        match = re.match(r"(-?[0-9.]+) % \(at most ([0-9.]+)\), (-?[0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)",
                         item["text"])
        if not name.startswith("drop/") or not match:
            raise ReportError(f"ir item {name} does not read as a drop: {item['text']}")
        drop, limit, millivolts, instance, x, y = match.groups()
        rows.append([name.split("/", 1)[1], drop, millivolts, limit, instance, f"{x}, {y}", status(item)])
    if not rows:
        raise ReportError("the ir check lists no rail")
    return rows


# Read the port delays of one mode as the run read them
def read_constraints(path):
    text = read_text(path).replace("\\\n", " ")
    periods = {}
    uncertainty = {}
    delays = defaultdict(dict)
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            match = re.search(r"-name (\S+) -period ([0-9.]+)", line)
            if not match:
                raise ReportError(f"{path}: unread clock: {line}")
            periods[match.group(1)] = float(match.group(2))
        elif words[0] == "set_clock_uncertainty" and "-setup" in words:
            match = re.search(r"-setup ([0-9.]+) (?:\[get_clocks \{)?([^\s}\]]+)", line)
            if not match:
                raise ReportError(f"{path}: unread uncertainty: {line}")
            uncertainty[match.group(2)] = float(match.group(1))
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line)
            ports = [braced or bare for braced, bare in re.findall(r"\[get_ports (?:\{([^}]+)\}|([^\s\[\]]+))\]", line)]
            if not clock or not ports:
                raise ReportError(f"{path}: unread port delay: {line}")
            direction = "input" if words[0] == "set_input_delay" else "output"
            sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
            for name in " ".join(ports).split():
                for side in sides:
                    delays[(name, direction)][(clock.group(1), side)] = number(words[1], path)
    if not delays:
        raise ReportError(f"{path} sets no port delay")
    return periods, uncertainty, delays


# Group the ports with equal delays, with lane numbers and bits folded
def port_groups(periods, uncertainty, delays):
    def parts(name):
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        bus, index = (match.group(1), int(match.group(2))) if match else (name, None)
        return re.sub(r"^([a-z]+)\d+_", r"\1*_", bus), bus, index

    every_bit = defaultdict(set)
    groups = defaultdict(lambda: defaultdict(set))
    for (name, direction), sides in delays.items():
        folded, bus, index = parts(name)
        every_bit[(folded, direction)].add((bus, index))
        key = (direction, tuple(sorted(sides.items())))
        groups[key][folded].add((bus, index))

    rows = []
    for (direction, sides), members in groups.items():
        names = []
        for folded, bits in sorted(members.items()):
            if bits == every_bit[(folded, direction)] or len({bus for bus, _ in bits}) > 1:
                names.append(folded)
            else:
                indices = sorted(index for _, index in bits)
                spans = []
                for index in indices:
                    if spans and index == spans[-1][1] + 1:
                        spans[-1][1] = index
                    else:
                        spans.append([index, index])
                ranges = ",".join(f"{high}:{low}" if high != low else str(low) for low, high in reversed(spans))
                names.append(f"{folded}[{ranges}]")
        by_clock = defaultdict(dict)
        for (clock, side), value in sides:
            by_clock[clock][side] = value
        for clock, values in sorted(by_clock.items()):
            if clock not in periods or clock not in uncertainty:
                raise ReportError(f"clock {clock} of a port delay has no period or setup uncertainty")
            if set(values) != {"min", "max"}:
                raise ReportError(f"{', '.join(names)} on {clock} lack a minimum or a maximum delay")
            inside = periods[clock] - uncertainty[clock] - values["max"]
            rows.append([", ".join(names), direction, clock, picoseconds(values["min"]),
                         picoseconds(values["max"]), picoseconds(inside)])
    return sorted(rows, key=lambda row: (row[1], row[2], row[0]))


def budget_rows(run, modes):
    rows = []
    for mode in modes:
        progress(f"port budgets {mode}")
        found = None
        for corner in CORNERS:
            read = read_constraints(run / "timing" / mode / corner / "effective.sdc")
            if found is not None and read[2] != found[2]:
                raise ReportError(f"port delays of {mode} differ between corners in {run}")
            found = read
        rows += [[mode] + row for row in port_groups(*found)]
    return rows


def table(headers, rows):
    def line(cells):
        return ", ".join('"' + str(cell).replace('"', '""') + '"' for cell in cells)

    lines = [".. csv-table::", f"   :header: {line(headers)}", ""]
    lines += [f"   {line(row)}" for row in rows]
    return "\n".join(lines + [""])


def commit():
    try:
        result = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return None
    return result.stdout.strip()


def notes(report, names):
    kept = []
    for name in names:
        for note in report["checks"][name].get("notes", []):
            # Leave out notes that point into the run's own folder
            if not re.search(r"(^|\s)/\S", note):
                kept.append(note[0].upper() + note[1:].rstrip(".") + ".")
    return kept


def write_report(arguments):
    run = Path(arguments.run)
    level = arguments.level
    progress(f"{level}, {REVISION_TITLES[arguments.revision]}, from {run}")
    report = load_run(run, level)
    modes = timed_views(report, run)
    slacks, clocks = slack_rows(report, run, modes)
    progress("static IR drop")
    drops = ir_rows(report)
    budgets = budget_rows(run, modes)

    # Name the layout that the run judged. An ECO run also reads the database
    # that it started from, so take the one beside the run's GDS.
    inputs = report.get("inputs", {})
    layouts = {str(Path(name).parent) for name in inputs if name.endswith(".gds")}
    databases = [name for name in inputs if name.endswith("6_final.odb")]
    database = next((name for name in databases if str(Path(name).parent) in layouts),
                    databases[0] if databases else None)
    source = f"``{database}`` (SHA-256 {report['inputs'][database][:16]})" if database else "its database"
    revision = commit()
    written = f" The report was written at commit ``{revision}``." if revision else ""
    title = f"{level}, {REVISION_TITLES[arguments.revision]}"

    text = [title, "=" * len(title), "",
            f"The figures come from the sign-off run in ``{run}`` (signoff {report.get('version')}, "
            f"verdict {report.get('verdict')}), which read {source}.{written} It is generated by "
            f"``flow/tools/handoff_reports.py`` (``make reports``), so change that script, not this file. "
            f"Timing that touches the SRAMs rests on their typical-only model and is an estimate.", ""]
    text += ["Setup and hold", "--------------", "",
             "Slack is taken over every endpoint of each check. TNS sums the negative slacks, and "
             "failing counts the endpoints with negative slack. The status is that of the sign-off item, "
             "and a miss that stands in the pending list is marked as listed open.", "",
             table(["Mode", "Corner", "Check", "WNS (ps)", "TNS (ps)", "Failing", "Endpoints", "Status"], slacks)]
    text += ["Clock insertion delay", "---------------------", "",
             "The insertion delay runs from the clock port to the clock pin of each register, midway between "
             "the early and the late arrival. Skew is the spread over the registers of one clock. Only "
             "this level's own registers are listed, so the SRAM clock pins and, at the top, the registers "
             "inside the partitions are left out. ``make clock-skew`` measures every sink of the hierarchy.", "",
             table(["Mode", "Corner", "Clock", "Registers", "Min (ps)", "Max (ps)", "Mean (ps)", "Skew (ps)"],
                   clocks)]
    text += ["Static IR drop", "--------------", "",
             table(["Rail", "Drop (%)", "Drop (mV)", "Limit (%)", "Worst instance", "At (um)", "Status"], drops)]
    text += ["Port budgets", "------------", "",
             "Delays count from the mean clock arrival at the registers, as the run read them from the "
             "constraints of each mode. A digit after a lane prefix is folded into ``*``. The time left "
             "inside is the period less the setup uncertainty and the maximum delay, the share of the path "
             "that this level keeps. The top's delays are the specification's, and the partitions' are "
             "derived from them in *Partition port budgets*.", "",
             table(["Mode", "Ports", "Direction", "Clock", "Min (ps)", "Max (ps)", "Left inside (ps)"], budgets)]
    remarks = notes(report, ["slack", "clocks", "ir"])
    if remarks:
        text += ["Notes of the run", "----------------", ""] + [f"- {note}" for note in remarks] + [""]

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".part")
    partial.write_text("\n".join(text))
    partial.replace(out)
    progress(f"wrote {out}: {len(slacks)} timing rows, {len(clocks)} clock rows, "
             f"{len(drops)} rails, {len(budgets)} port groups")


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off report of one level from a sign-off run")
    parser.add_argument("--revision", required=True, choices=sorted(REVISION_TITLES))
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="output folder of the level's sign-off run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        write_report(arguments)
    except (ReportError, json.JSONDecodeError, KeyError) as error:
        print(f"reports: FAIL {arguments.level} {arguments.revision}: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
