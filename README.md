# Garua-ULP record parser

Garua-ULP is the receive-path record parser of a storage-offload NIC, built in
ASAP7 at 937.5 MHz. Four `parser_lane` partitions take in-order TCP payload from
the NIC's four 200GbE receive ports, check each segment's sequence number
against its connection's state, find the record boundaries of iSCSI, NVMe-TCP
and TLS, and pass the payload on with per-byte record marks. One
`record_queue` partition merges the lanes' record descriptors onto a single
512-bit port, and the `record_parser` top holds the port slices and an APB
slave for connection setup. The block has 16 SRAM macros.

![Routed top level of make signoff's clean run, partitions in grey, run clean_signoff at commit cd6ab9c](runs/clean_signoff/record_parser_routed.png)

At this commit the base revision's partitions are signed off on the mended
RTL, and the top's sign-off is TOP_STATUS. The RTL of both revisions carries
five mends made after the clean run's sign-off (run record *RTL mends after
freeze*, `runs/rtl_mends.rst`): commands no longer enter a lane ahead of words
that the port has taken, the command result survives a core reset, a setup or
resync behind a faulty segment is left unpatched, TLS length fields of 65,531
and more are read right, and a word with one record start is no longer held.
Run mended_signoff (`runs/mended_signoff.rst`) took the mended lane through
its timing ECO, whose last route left it at -7.2 ps, and through a load ECO
stage that now swaps the drivers of such paths to SLVT without routing. The
lane reads `SIGNOFF PASS` with 27 checks at +0.5 ps of setup, and the queue
`SIGNOFF PASS` with 27. The top was placed and routed on the partitions'
early views beside the lane's ECO, and TOP_RESULT. Revision B is not signed
off, so release 1.0 is not signed off either.

| Level | Run | Verdict | Open |
|---|---|---|---|
| `parser_lane` | mended_signoff (`b229f16`) | `SIGNOFF PASS`, 27 checks | nothing |
| `record_queue` | mended_signoff (`6d82def`, RTL unchanged) | `SIGNOFF PASS`, 27 checks | nothing |
| `record_parser` | mended_signoff (`TOP_COMMIT`) | TOP_VERDICT | TOP_OPEN |

The same levels before the mends:

| Level | Run | Verdict | Open |
|---|---|---|---|
| `parser_lane` | clean_signoff (`make signoff`, `8718693`) | `SIGNOFF PASS`, 27 checks | nothing |
| `record_queue` | clean_signoff (`make signoff`, `8718693`) | `SIGNOFF PASS`, 28 checks | nothing |
| `record_parser` | clean_signoff (`make signoff`, `cd6ab9c`) | `SIGNOFF PASS`, 29 checks | nothing |

A `make signoff` from a fresh clone into an empty build folder rebuilt both
partitions on this machine (run record *make signoff on a new machine*,
`runs/clean_signoff.rst`). Its first start ended with the lane one
capacitance item short, which the timing ECO's repair on placement estimates
does not see. A load ECO stage after the timing ECO now buffers such a net on
extracted wires (commit `8718693`). Resumed in the same checkout and build
folder, which keeps every stage whose content stamp matches, the run signs
off both partitions: `parser_lane` reads `SIGNOFF PASS` with 27 checks
(setup +11.3 ps at SS, hold +9.3 ps at FF) and `record_queue` `SIGNOFF PASS`
with 28 checks (+28.6 ps, +12.2 ps). The top's layout followed on those
views and read `SIGNOFF PASS`, but flat timing missed by 1.4 ps of setup at
SS (from `desc_ready` into the top's descriptor slice) and 0.4 ps of hold at
FF (from the top's receive slice into lane 1's input skid). The port budgets
count from the mean clock arrival over every register of the block, which
lies later in flat timing than over the top's own registers, and hold into a
partition's pin reads a few ps worse flat than against its view. The top's
load stage therefore now ends with a flat-timing ECO (commit `cd6ab9c`), which
times the routed hierarchy flat and adds a buffer or delay cell on each path
under 5 ps. It added 10 cells. Resumed a second time, the top reads `SIGNOFF
PASS` with 29 checks (setup +25.5 ps at SS, hold +5.0 ps at FF, clock skew
95.2 ps, drop 1.313%). Over the hierarchy `make flat-timing` passes (setup
+15.6 ps at SS, hold +5.0 ps at FF), `make clock-skew` passes at SS, TT and
FF (`core_clk` 472.0 to 570.7 ps at SS, skew 98.7 ps; `apb_clk` skew 99.8 ps)
and `make ir-split` reads 1.602% from bump to cell. The partitions and their
views take about 2 h 40 min from empty at 8 and 4 threads, and the top about
3 h 50 min more, so the whole run does not fit one session.

The clock over the hierarchy was brought within its limits on the eighth
pass (`runs/eighth_pass.rst`). The causes found on the seventh pass's routed
top were resizer buffers left without loads on the clock's root net, small
gate runs joined to far ones, and placement estimates of the clock chains
that missed the routed wires by up to 41 ps. The tree stage now removes the
first two, and the ECO stage fits the top's clock gates, leaf buffers and
partition pins again on extracted wires. The partitions' views carry
transition and load limits on their pins, which the top's repair and
sign-off read.

Revision B (the overlap ECO) has its rules, models, RTL patch, 16 directed
cases run by the testbench on the RTL of both revisions, mutants and sign-off
configurations. Its hand-written gate patch, spliced into the routed lane's
netlist and proved equal to revision B's synthesis at every register, needs
442 cells (419 logic cells and 23 flops) against the limit of 300 cells added
or moved, where copying revision B's cones needed 6,993 (run record *Revision
B ECO on the routed lane*, section Gate patch at the registers). Applied with
`REVISION_B_OVER_LIMIT=1` to the clean run's lane, it adds 442 cells, moves
none and routes with no violation, and the final netlist is proved equal to
revision B's RTL at every register. Its sign-off run reads `SIGNOFF FAIL`, with
24 checks passed, on setup -1,212.5 ps at SS through the start offset's carry
chain, hold -80.0 ps at FF, port skew and clock slew at one new flop, 206 pins
over the slew limit, and register names in the equivalence check. The cell
goal is open at 442 against 300 (same record, section Gate patch on the
rebuilt lane). Revision B's top is the base top's routed database with revision B's lanes
streamed in (`make revision-b-top`). Its sign-off run on the base top after
the flat-timing ECO reads `SIGNOFF FAIL` with 27 checks passed (setup +25.5
ps at SS, hold +5.0 ps at FF, drop 1.315%). The `frozen` check stops on a
final layout equal to its start, the cell goal then has no figure to judge,
and both are listed in `signoff/pending` as faults of the command; `levels`
is open because revision B's lane is open. `make check-revision-b-frozen`
stands in for it: it compares revision B's top database, DEF, netlist and
SPEF with the base top's byte for byte, and passes. Revision B has not been rebuilt on the sixth or seventh pass, since
its lane is built on the clean run's lane. In `make signoff`'s clean run, revision B's lane
(the patch mapped for delay, with its repair on extracted wires) read
`SIGNOFF FAIL` with setup -298.4 ps at SS and 1,453 cells added or moved,
most of it from nets routed again only because the repair had resized a cell
on them (run record *Revision B ECO on the routed lane*, section Diagnosis of
the routed patch). The stage and its repair now keep base cells at their
footprint and route again only the nets whose pins changed. Routed in detail
on the clean run's lane (same record, section Detailed route of the changed
stage), the lane adds 1,108 cells, moves none and routes with 0 violations,
and its sign-off reads `SIGNOFF OPEN` with 25 checks passed: setup -38.3 ps at
SS (82 endpoints), hold +9.0 ps at FF, 4 scan enable pins over the slew limit,
register names in the equivalence check, and 1,108 cells against 300. Its
clock items pass. `signoff/pending` lists what is
open with its figures.

Those revision B figures are of the lane before the mends. `eco/revision_b.patch`
now carries the mends and passes revision B's bench and directed cases, but the
gate patch (`eco/revision_b_logic.sv` and its splice) and its stage were last
run at commit `274771a`, on the lane of run clean_signoff. They have not been
run on the mended lane, where the splice must be proved again against revision
B's new synthesis.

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
commits. Those of run clean_signoff are of the RTL before the mends, and the
mended lane has not been measured past its first extraction, nor the
mended top at all. Timing
figures rest on the SRAMs' typical-only model and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0666 ns, WNS >= 0 | sign-off runs: lane +11.3 ps, queue +28.6 ps, top +25.5 ps; flat +15.6 ps | clean_signoff |
| Clock insertion delay, skew | <= 600 ps, <= 100 ps | hierarchy core_clk at SS 472.0 to 570.7 ps, skew 98.7 ps (TT 85.9, FF 85.7), apb_clk skew 99.8 ps (TT 81.0, FF 71.5); top alone: latency 483.4 ps, clock skew 95.2 ps, port skew 70.2 ps, clocks check passed | clean_signoff |
| Hold at SS and FF | >= 0 | sign-off runs at FF: lane +9.3 ps, queue +12.2 ps, top +5.0 ps; flat +5.0 ps at FF | clean_signoff |
| SLVT share of cells | <= 35% | final lane 9.2% of 52,021 cells, queue 7.1% of 26,139, top 8.6% of 31,552 (make check-slvt-LEVEL) | clean_signoff |
| Starting utilization | 52% lanes, 54% queue | 52.6%, 54.0% on the mended RTL | rtl_mends, floorplan at `bc787c4` and `0f78687` |
| Channels between partitions | <= 12 um | 16 channels, none over 12 um, on the derived floorplan | first_full_pass |
| Scan chains | <= 300 flops (280 planned) | lane 23 chains, longest 275, queue 24, longest 259, top 141 in all; shift simulation (make check-scan-LEVEL) passes through every chain of the final lane, queue and top | clean_signoff |
| Static IR drop | 0.5% per partition, 1.5% top | lane 0.289%, queue 0.271%, top 1.313%; bump to cell 1.602% (make ir-split) | clean_signoff |
| Payload latency | <= 10 cycles | 9 | bench, test=workload |
| Idle cycles per segment | <= 1 | 1 | bench, test=workload |
| Descriptors per 1,000 cycles | >= 1,000 merged; >= 500 from each lane | 1,000; 500 on each lane, two-beat transfer | bench, test=descriptor_rate at `c90088e` |
| Cells (estimate) | about 120,000: lane 22,000, queue 20,000, top 12,000 | synthesized 213,320: lane 44,133, queue 15,745, top 21,043 | synthesis at `bc787c4` |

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
