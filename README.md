# Garua-ULP record parser

Garua-ULP is the receive-path record parser of a storage-offload NIC, built in
ASAP7 at 937.5 MHz. Four `parser_lane` partitions take in-order TCP payload from
the NIC's four 200GbE receive ports, check each segment's sequence number
against its connection's state, find the record boundaries of iSCSI, NVMe-TCP
and TLS, and pass the payload on with per-byte record marks. One
`record_queue` partition merges the lanes' record descriptors onto a single
512-bit port, and the `record_parser` top holds the port slices and an APB
slave for connection setup. The block has 16 SRAM macros.

![Routed top level of the mended RTL, partitions in grey, run mended_signoff at commit b229f16](runs/mended_signoff/record_parser_routed.png)

## Status

The base revision is **signed off** on the mended RTL: every level reads
`SIGNOFF PASS`, and flat timing, clock skew and the drop split over the
hierarchy pass (run mended_signoff, layout made with the flow of commit
`b229f16`). Revision B is not signed off, so release 1.0 is not signed off
either.

| Level | Run | Verdict | Open |
|---|---|---|---|
| `parser_lane` | mended_signoff (`b229f16`); rebuilt from empty with the same figures in run strap_ripup (`061e386`) | `SIGNOFF PASS`, 27 checks | nothing |
| `record_queue` | mended_signoff (`6d82def`, RTL unchanged); rebuilt from empty and signed off again with the same figures in run third_machine (`b7e7095`) | `SIGNOFF PASS`, 27 checks | nothing |
| `record_parser` | mended_signoff (`b229f16` layout, `6d82def` sign-off) | `SIGNOFF PASS`, 29 checks | nothing |
| `parser_lane`, revision B | revision_b_eco, on the lane before the mends | `SIGNOFF OPEN`, 25 checks passed | setup, slew, equivalence names, cells changed (`signoff/pending`) |
| `record_parser`, revision B | revision_b_eco, on the top before the mends | `SIGNOFF FAIL`, 27 checks passed | `frozen` stops (a fault of the command, with an own check in its place), `levels` |

What a build at this commit does differently from the signed-off layout:

- The timing ECO stage reads its swap procedure from the file that the load
  stage shares (commit `68ea862`). The procedure is unchanged, but its stamp
  is new, so every level's ECO stage runs again.
- The ECO stage's make rule goes on from a pass that a stop ended (commit
  `061e386`).
- Revision B's stage routes again, with the patch, the base signal nets
  across the patch's region, and takes no layer margin off the routing
  layers (commit `9882a95`).

In `make signoff`'s run from a fresh clone on the RTL before the mends (run
record *make signoff on a new machine*), the partitions and their views took
about 2 h 40 min from empty at 8 and 4 threads, and the top about 3 h 50 min
more. The top now starts on the partitions' early views as soon as both are
routed, so its first 94 minutes run beside the lane's timing ECO. On a
machine that runs each stage about twice as slowly, the whole takes an
estimated 14 hours (run record *Rebuild on a new machine, and revision B
judged at global route*). Run mended_signoff is not one `make signoff` from
empty: its partitions up to the timing ECO come from run *RTL mends after
freeze*, and each level went on by its make targets in the order that `make
signoff` uses. On such a slower machine, `make signoff` from empty at
`a1d9eee`, resumed at `061e386`, gave the figures of run mended_signoff at
every stage that it reached, through the lane's sign-off and the top's
detailed route (runs new_machine_rebuild and strap_ripup), and so did `make
signoff` from empty at `b7e7095` on a third machine, through the lane's
routing and the queue's final stage; the queue's sign-off, run beside it,
gave the same figures (run third_machine). On a fourth machine, at
`972424e` and `02f6b13`, the same held through the lane's second timing ECO
pass (run fourth_machine).

Revision B (the overlap ECO) has its rules, models, RTL patch, 16 directed
cases run by the testbench on the RTL of both revisions, mutants and sign-off
configurations. `eco/revision_b.patch` carries the mends and passes revision
B's bench and directed cases. Its gate patch, spliced into the routed lane's
netlist and proved equal to revision B's synthesis at all 7,496 endpoints,
adds 840 cells (817 logic cells and 23 flops) on the mended lane, against
the specification's limit of 300 cells added or moved: a listed miss
(run record *Mended RTL to sign-off*, section Revision B). On the mended
lane, revision B's stage first read setup -486.6 ps at SS after detailed
routing; the patch's nets detoured round the M5 strap pairs, where the
lane's few horizontal tracks were full (run record *Lane timing ECO
resumed, and revision B across the strap pairs*). With the base nets across
the patch's region routed again, the same placed patch reads -21.4 ps at
global route, with no gcell over capacity. On the lane before its timing
ECO, the detailed route of that stage did not converge: after a stop on a
base pin without access point and a new start, it stayed between 4,373 and
5,243 violations from its fourth to its eighteenth iteration (run record
*Rebuild on a fourth machine, and revision B's detailed route stalls*).
Its detailed route, repair, views and sign-off on the mended lane have not
run to their end, and
revision B's top was not built on the mended RTL. The revision B figures in
the tables below and in `signoff/pending` are those of the lane and top
before the mends (run record *Revision B ECO on the routed lane*).

The clock over the hierarchy is held within its limits by the tree stage,
which removes resizer buffers left without loads on the clock's root net
and small gate runs joined to far ones, and by the ECO stage, which fits
the top's clock gates, leaf buffers and partition pins again on extracted
wires (run record *Eighth pass: the top's clock fitted on routed wires, and limits
on the partitions' pins*). The partitions' views carry transition and
load limits on their pins, which the top's repair and sign-off read.

The RTL of both revisions carries five mends made after the clean run's
sign-off (run record *RTL mends after freeze*): commands no longer enter a
lane ahead of words that the port has taken, the command result survives a
core reset, a setup or resync behind a faulty segment is left unpatched, TLS
length fields of 65,531 and more are read right, and a word with one record
start is no longer held.

## RTL freeze and outline

The RTL was frozen at commit `2787ce5`. From there on an RTL change needs a
reason from a report, a review or a failing test. Two sets have been made
since: the two-beat descriptor transfer (commit `c90088e`), for the top's
routability, and five mends for faults that bench tests at the top's ports
show (commits `957a081` to `bc787c4`, *Design review*, section Findings fixed
after RTL freeze).
Coverage runs in CI at every level.

The die is 277.776 x 416.88 um, 3:2 with its long edges west and east. It
follows from the starting utilization (52% in the lanes, 54% in the queue)
and channels of at most 12 um, as derived in the *Record parser
specification*, section Floorplan. Each lane is 178.254 x 92.34 um. The queue
was 70.578 x 405.36 um at freeze and is 72.198 um wide since the two-beat
transfer added its holding registers, with the payload strip 1.62 um
narrower, so the die is unchanged.

## Targets and results

Figures come from the runs named; `runs/index.rst` lists them with their
commits. Timing figures rest on the SRAMs' typical-only model and are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0666 ns, WNS >= 0 | sign-off runs: lane +0.5 ps, queue +28.6 ps, top +24.1 ps; flat +0.5 ps (inside the lanes) | mended_signoff |
| Clock insertion delay, skew | <= 600 ps, <= 100 ps | hierarchy core_clk at SS 483.0 to 558.7 ps, skew 75.8 ps (TT 73.6, FF 76.1), apb_clk skew 62.4 ps (TT 61.3, FF 59.1); top alone: latency 481.9 ps, clock skew 59.1 ps, port skew 34.0 ps, clocks check passed | mended_signoff |
| Hold at SS and FF | >= 0 | sign-off runs at FF: lane +12.0 ps, queue +12.2 ps, top +6.1 ps; flat +4.5 ps at FF | mended_signoff |
| SLVT share of cells | <= 35% | final lane 11.8% of 54,721 cells, queue 7.1% of 26,139, top 6.9% of 31,432 (make check-slvt-LEVEL) | mended_signoff |
| Starting utilization | 52% lanes, 54% queue | 52.6%, 54.0% on the mended RTL | rtl_mends, floorplan at `bc787c4` and `0f78687` |
| Channels between partitions | <= 12 um | 16 channels, none over 12 um (make check-channels on the final top) | mended_signoff |
| Scan chains | <= 300 flops (280 planned) | lane 23 chains, longest 275, queue 24, top 141 in all; shift simulation (make check-scan-LEVEL) passes through every chain of the final lane, queue and top | mended_signoff |
| Static IR drop | 0.5% per partition, 1.5% top | lane 0.275%, queue 0.271%, top 1.276%; bump to cell 1.551% (make ir-split) | mended_signoff |
| Payload latency | <= 10 cycles | 9 | bench, test=workload |
| Idle cycles per segment | <= 1 | 1 | bench, test=workload |
| Descriptors per 1,000 cycles | >= 1,000 merged; >= 500 from each lane | 1,000; 500 on each lane, two-beat transfer | bench, test=descriptor_rate at `c90088e` |
| Cells (estimate) | about 120,000: lane 22,000, queue 20,000, top 12,000 | synthesized 213,315: lane 44,133, queue 15,745, top 21,038 | synthesis at `bc787c4` (top at `b229f16`) |

Revision B's figures come from the lane's ECO stage routed in detail on the
clean run's lane (run revision_b_eco, section Detailed route of the changed
stage, commit `274771a`) and from sign-off runs and checks over the hierarchy
at commit `07c1b92` on those databases.

| Target | Specification | Revision B measured | Run |
|---|---|---|---|
| Core clock at SS | 1.0666 ns, WNS >= 0 | lane -38.3 ps (82 of 12,976 endpoints), missed; top +25.5 ps; flat -38.3 ps on the lane's own path | revision_b_eco |
| Hold at SS and FF | >= 0 | lane +9.0 ps at FF; top +5.0 ps at FF; flat +3.9 ps at FF | revision_b_eco |
| Clock insertion delay, skew | <= 600 ps, <= 100 ps | hierarchy core_clk at SS 473.1 to 572.7 ps, skew 99.7 ps (TT 86.8, FF 85.9), apb_clk skew 99.8 ps (TT 81.0, FF 71.5); lane alone: latency 255.6 ps, clock skew 71.4 ps, port skew 35.4 ps | revision_b_eco |
| Static IR drop | 0.5% per partition, 1.5% top | lane 0.294%, top 1.315%; bump to cell 1.610% (make ir-split) | revision_b_eco |
| Cells added or moved by the ECO | <= 300 | 1,108 added, 0 moved, missed | revision_b_eco |
| Frozen clock tree, macros and pins | unchanged | lane: frozen check passes; top: the check stops on a final layout equal to its start, and make check-revision-b-frozen finds the top's files equal to the base top's | revision_b_eco |

## Using the repository

You need the tools that this machine carries: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), and the `signoff` command, which is the
project's sign-off. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: what CI runs (sign-off of sources and bench at every level, lane placement, early sign-off of every level, floorplan targets) |
| `make synth-LEVEL` | synthesis of `parser_lane`, `record_queue` or `record_parser` |
| `make place-LEVEL` | floorplan, power grid, scan and placement of one level |
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `eco-load-LEVEL`, `final-LEVEL`, `gds-LEVEL` | clock tree, global routing with repair, detailed routing, the timing ECO on extracted wires (SLVT swaps, then repair and routing of the changed nets, only on a miss; the lane first routes every net but the clock's again and repairs that route in up to three more passes, the top in up to two more), the load ECO (on extracted wires, where setup misses, SLVT swaps on paths under 3 ps of setup slack, which need no routing, then a buffer at each driver over its capacitance limit and routing of its nets, each only on a miss; at the top, then the flat-timing ECO, a buffer or delay cell on each path of the flat hierarchy under 5 ps), fill and extraction, and the GDS of one level; the top runs floorplan to detailed route on the partitions' early views, and its ECO stage and all after it on their final views |
| `make abstract-PARTITION` | the partition's abstract LEF and its Liberty at SS, TT and FF, each corner in a session of its own |
| `make early-PARTITION` | the same views from the partition's routed database before its ECO, in `build/early/PARTITION`; the top's ECO stage stops unless the early and final abstracts are equal |
| `make signoff` | every level from the sources to GDS, `signoff run` at every level and the project's own checks; it takes hours and runs outside CI |
| `make checks` | the project's own scan shift, four-state reset, SLVT, utilization and channel checks on the built levels |
| `make flat-timing`, `clock-skew`, `ir-split` | flat timing of the hierarchy, clock insertion delay and skew over every flop and macro, and the drop of each level against its share, from the sign-off runs' outputs |
| `make bumps` | the top's bump feed points for the drop analysis, written to `signoff/record_parser_power.toml` from the top's power grid |
| `make bench` | the testbench through `signoff` at every level |
| `make model` | the two Murphi models, the lane pipeline model in both revisions, outside CI |
| `make revision-b`, `revision-b-cases`, `synth-revision-b` | revision B's RTL (the frozen RTL with `eco/revision_b.patch` applied in a copy), its directed cases against the reference model in both revisions, and its lane synthesis against the base |
| `make synth-revision-b-taps`, `revision-b-splice`, `eco-revision-b` | the base lane with tap ports, the gate patch spliced into the routed lane's netlist and proved against revision B, held to the limit of 300 cells, and the stage that applies it to the routed lane (`REVISION_B_OVER_LIMIT=1` applies a patch above the limit) |
| `make revision-b-top`, `check-revision-b-frozen` | revision B's top: the base top's routed database with revision B's lanes streamed in, and the queue's views beside it; the check compares its routed files with the base top's |
| `make handoff`, `handoff-base-LEVEL`, `handoff-revision-b-LEVEL` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode) in `build/handoff`, not committed |
| `make reports`, `report-base-LEVEL`, `report-revision-b-LEVEL` | the short hand-off reports in `reports/`, written from the sign-off runs and committed |

`build/` holds every result and is not committed; point it at a cache folder
with a link if you like. `.ci/run` installs what it needs and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers for SRAMs, clock gates and synchronizers, `lane/`, `queue/`, `top/` |
| `tb/`, `model/` | the top-level testbench, its reference model and the Murphi models |
| `flow/` | synthesis, constraints by mode, floorplan, power grid, scan, placement, clock tree, routing, final and GDS scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `checks/` | the project's own checks and the CI script |
| `doc/` | specification, interface, design review, models and integration notes |
| `runs/` | the run table, run records and layout pictures |
| `eco/`, `tests/cases/` | revision B's RTL patch, its case reader and checker, and its directed cases |
| `reports/` | hand-off reports by revision and level, generated by `make reports` |
