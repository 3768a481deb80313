# Garua-ULP record parser

Garua-ULP is the receive-path record parser of a storage-offload NIC, built in
ASAP7 at 937.5 MHz. Four `parser_lane` partitions take in-order TCP payload from
the NIC's four 200GbE receive ports, check each segment's sequence number
against its connection's state, find the record boundaries of iSCSI, NVMe-TCP
and TLS, and pass the payload on with per-byte record marks. One
`record_queue` partition merges the lanes' record descriptors onto a single
512-bit port, and the `record_parser` top holds the port slices and an APB
slave for connection setup. The block has 16 SRAM macros.

![Routed top level of the eighth pass on the seventh pass's lane and the sixth pass's queue, run eighth_pass](runs/eighth_pass/record_parser_routed.png)

The design is **not signed off**: every level reads `SIGNOFF PASS` and the
project's checks pass over the hierarchy, but no single `make signoff` from a
clean checkout has produced these results, and revision B is open. The latest
runs are the eighth pass (`runs/eighth_pass.rst`), which rebuilt the top from
its clock tree stage and fitted its clock again on extracted wires, the
seventh pass (`runs/seventh_pass.rst`, the lane) and the sixth pass
(`runs/sixth_pass.rst`, the queue). The top's stages were started by hand, as
that record sets out.

| Level | Run | Verdict | Open |
|---|---|---|---|
| `parser_lane` | seventh_pass | `SIGNOFF PASS`, 27 checks | nothing |
| `record_queue` | sixth_pass | `SIGNOFF PASS`, 27 checks | nothing |
| `record_parser` | eighth_pass | `SIGNOFF PASS`, 29 checks | nothing |

A first `make signoff` from a fresh clone into an empty build folder, on a
new machine, rebuilt both partitions at commit `6d7b169` (run record *make
signoff on a new machine*, `runs/clean_signoff.rst`). The queue signs off
again (`SIGNOFF PASS`, 28 checks). The rebuilt lane reads `SIGNOFF FAIL` on
one capacitance item, 23.53 fF against 23.04 fF at one AOI21 output, which
its ECO stage's repair on placement estimates does not see. The session
ended while the top was in its clock tree stage, so that run's top, revision
B's top and the checks over the hierarchy are still to come. Started again in
the same checkout and build folder, `make signoff` keeps each stage whose
content stamp matches and reruns a stage that stopped half way. The partitions
and their views take about 2 h 15 min at 8 and 4 threads, and the top about
2 h more.

The top passes with setup +10.5 ps at SS, hold +4.7 ps at FF, port skew
45.2 ps against 53.3 ps, clock skew 61.1 ps and static drop 1.333%. Over the
hierarchy (eighth pass) `make clock-skew` passes at SS, TT and FF: `core_clk`
reaches its 37,789 sinks at 473.6 to 566.0 ps at SS (skew 92.4 ps; 85.9 ps at
TT, 85.2 ps at FF) and `apb_clk` spreads 58.0 ps. `make flat-timing` passes
(+3.1 ps setup at SS, +1.0 ps hold at FF), and `make ir-split` reads 1.623%
from bump to cell. The causes found on the seventh pass's routed top were
resizer buffers left without loads on the clock's root net, small gate runs
joined to far ones, and placement estimates of the clock chains that missed
the routed wires by up to 41 ps; the tree stage now removes the first two,
and the ECO stage fits the top's clock gates, leaf buffers and partition pins
again on extracted wires. The partitions' views now carry transition and load
limits on their pins, which the top's repair and sign-off read.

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
streamed in (`make revision-b-top`); its trial sign-off run stops on the
`frozen` check, which refuses a final layout equal to its start, and is listed
in `signoff/pending` as a fault of the command; run again with signoff 1.6d, it
stops the same way. Revision B has not been rebuilt on the sixth or seventh pass, since
its lane is built on the clean run's lane. `signoff/pending` lists what is
open with its figures.

## RTL freeze and outline

The RTL was frozen at commit `2787ce5`. From there on an RTL change needs a
reason from a report, a review or a failing test. One has been made since: the
two-beat descriptor transfer (commit `c90088e`), for the top's routability.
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
| Core clock at SS, 0.63 V, 100 C | 1.0666 ns, WNS >= 0 | sign-off runs: lane +7.5 ps (seventh_pass), +10.0 ps rebuilt (clean_signoff); queue +28.6 ps (sixth_pass and clean_signoff); top +10.5 ps; flat +3.1 ps at SS (eighth_pass) | seventh_pass, sixth_pass, eighth_pass, clean_signoff |
| Clock insertion delay, skew | <= 600 ps, <= 100 ps | top port skew 45.2 ps against 53.3 ps, clock skew 61.1 ps; hierarchy core_clk at SS 473.6 to 566.0 ps, skew 92.4 ps (TT 85.9, FF 85.2), apb_clk skew 58.0 ps (TT 54.8, FF 50.8) | eighth_pass |
| Hold at SS and FF | >= 0 | sign-off runs: lane +10.2 ps (seventh_pass), +9.3 ps rebuilt; queue +12.2 ps (clean_signoff); top +4.7 ps at FF; flat +1.0 ps at FF (eighth_pass) | seventh_pass, eighth_pass, clean_signoff |
| SLVT share of cells | <= 35% | final lane 9.4% of 52,034 cells, final queue 7.1% of 26,139 (sixth_pass), final top 8.2% of 31,447 | seventh_pass, sixth_pass, make check-slvt-LEVEL |
| Starting utilization | 52% lanes, 54% queue | 51.9%, 54.0% on the outlines of the two-beat revision | fourth pass, floorplan at `c90088e` |
| Channels between partitions | <= 12 um | 16 channels, none over 12 um, on the derived floorplan | first_full_pass |
| Scan chains | <= 300 flops (280 planned) | lane 23 chains, longest 275, queue 24, longest 259, top 141 in all; shift simulation (make check-scan-LEVEL) passes on the final lane (23 chains) and top (all 141 chains) of seventh_pass, and on the queue (sixth_pass) | seventh_pass, sixth_pass |
| Static IR drop | 0.5% per partition, 1.5% top | lane 0.29%, queue 0.27% (sixth_pass), top 1.333%; bump to cell 1.623% (make ir-split) | seventh_pass, sixth_pass, eighth_pass |
| Payload latency | <= 10 cycles | 9 | bench, test=workload |
| Idle cycles per segment | <= 1 | 1 | bench, test=workload |
| Descriptors per 1,000 cycles | >= 1,000 merged; >= 500 from each lane | 1,000; 500 on each lane, two-beat transfer | bench, test=descriptor_rate at `c90088e` |
| Cells (estimate) | about 120,000: lane 22,000, queue 20,000, top 12,000 | synthesized 208,918: lane 43,024, queue 15,745, top 21,077 | synthesis at `c90088e` |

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
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `eco-load-LEVEL`, `final-LEVEL`, `gds-LEVEL` | clock tree, global routing with repair, detailed routing, the timing ECO on extracted wires (SLVT swaps, then repair and routing of the changed nets, only on a miss; the lane first routes every net but the clock's again and repairs that route in up to three more passes, the top in up to two more), the load ECO (a buffer at each driver over its capacitance limit on extracted wires, and routing of its nets, only on a miss), fill and extraction, and the GDS of one level; the top first builds the partitions' views |
| `make abstract-PARTITION` | the partition's abstract LEF and its Liberty at SS, TT and FF, each corner in a session of its own |
| `make signoff` | every level from the sources to GDS, `signoff run` at every level and the project's own checks; it takes hours and runs outside CI |
| `make checks` | the project's own scan shift, four-state reset, SLVT, utilization and channel checks on the built levels |
| `make flat-timing`, `clock-skew`, `ir-split` | flat timing of the hierarchy, clock insertion delay and skew over every flop and macro, and the drop of each level against its share, from the sign-off runs' outputs |
| `make bumps` | the top's bump feed points for the drop analysis, written to `signoff/record_parser_power.toml` from the top's power grid |
| `make bench` | the testbench through `signoff` at every level |
| `make model` | the two Murphi models, the lane pipeline model in both revisions, outside CI |
| `make revision-b`, `revision-b-cases`, `synth-revision-b` | revision B's RTL (the frozen RTL with `eco/revision_b.patch` applied in a copy), its directed cases against the reference model in both revisions, and its lane synthesis against the base |
| `make synth-revision-b-taps`, `revision-b-splice`, `eco-revision-b` | the base lane with tap ports, the gate patch spliced into the routed lane's netlist and proved against revision B, held to the limit of 300 cells, and the stage that applies it to the routed lane (`REVISION_B_OVER_LIMIT=1` applies a patch above the limit) |
| `make revision-b-top` | revision B's top: the base top's routed database with revision B's lanes streamed in, and the queue's views beside it |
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
