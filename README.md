# Garua-ULP record parser

Garua-ULP is the receive-path record parser of a storage-offload NIC, built in
ASAP7 at 937.5 MHz. Four `parser_lane` partitions take in-order TCP payload from
the NIC's four 200GbE receive ports, check each segment's sequence number
against its connection's state, find the record boundaries of iSCSI, NVMe-TCP
and TLS, and pass the payload on with per-byte record marks. One
`record_queue` partition merges the lanes' record descriptors onto a single
512-bit port, and the `record_parser` top holds the port slices and an APB
slave for connection setup. The block has 16 SRAM macros.

![Placed top level, run merge_spread_placement, before the outline was derived](runs/merge_spread_placement/record_parser.png)

The design is **not signed off**. In the third full pass both partitions were
routed, filled, extracted, streamed to GDS and given their views, and each has
a recorded full `signoff run`. The queue passes every check (`SIGNOFF PASS`).
The lane is open on 17 router violations where port pins on its north and
south edges meet the power grid (also seen by DRC and LVS), setup at SS (-24.6
ps from `desc_ready`), port skew (57.7 ps against 53.3) and signal slew at 8
pins. The top was built on the routed partitions' views: its global route kept
14,396 overflows east of the lane column, where the lanes' buses cross to the
queue, and its detailed routing ended at 642 violations, with setup -63.2 ps
and hold -52.4 ps from the flow's final extraction. It was filled and streamed
to GDS. Its full sign-off run is recorded and open on crossings (none listed
yet), slack, port skew, slew, routing, DRC, LVS and IR drop (18.8% at the
queue). Flat timing of the whole hierarchy on the runs' outputs reads setup
-154.3 ps and hold -69.9 ps at SS, and the core clock reaches its 36,917 sinks
at 566.3 to 794.9 ps (skew 228.6 ps). The items still open are in
`signoff/pending`, and the run record `runs/third_full_pass.rst` gives the
figures.

## RTL freeze and outline

The RTL is frozen at commit `2787ce5`. From there on an RTL change needs a
reason from a report, a review or a failing test. Coverage is 100% of lines
and branches at every level and runs in CI.

The die is 277.776 x 416.88 um, 3:2 with its long edges west and east. It
follows from the starting utilization (52% in the lanes, 54% in the queue)
and channels of at most 12 um, as derived in the *Record parser
specification*, section Floorplan. Each lane is 178.254 x 92.34 um and the
queue 70.578 x 405.36 um.

## Targets and results

Figures come from the runs named; `runs/index.rst` lists them with their
commits. Timing figures rest on the SRAMs' typical-only model and are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0666 ns, WNS >= 0 | sign-off runs: queue +1.7 ps, lane -24.6 ps; top routed, flow's final extraction: -59.9 ps (-63.2 ps at FF) | third_full_pass |
| Clock insertion delay, skew | <= 600 ps, <= 100 ps | sign-off runs at SS: queue 334.8 ps and 80.6 ps, lane 352.6 ps and 96.6 ps; whole hierarchy at SS (`make clock-skew`): 566.3 to 794.9 ps, skew 228.6 ps | third_full_pass |
| Hold at SS and FF | >= 0 | sign-off runs: queue +5.1 ps, lane +8.9 ps; top routed, flow's final extraction: -52.4 ps | third_full_pass |
| SLVT share of cells | <= 35% | final lane 7.3%, final queue 4.1% | third_full_pass |
| Starting utilization | 52% lanes, 54% queue | 52.0%, 54.0% | first_full_pass |
| Channels between partitions | <= 12 um | 16 channels, none over 12 um, on the derived floorplan | first_full_pass |
| Scan chains | <= 300 flops (280 planned) | lane 23 chains, queue 24, top 141 in all; longest lane chain 275; shift simulation passes on the final lane and queue | third_full_pass |
| Static IR drop | 0.5% per partition, 1.5% top | lane 0.39%, queue 0.17% (sign-off runs, over their M5 pins); top 18.8% at the queue from its bumps | third_full_pass |
| Payload latency | <= 10 cycles | 9 | bench, test=workload |
| Idle cycles per segment | <= 1 | 1 | bench, test=workload |
| Descriptors per 1,000 cycles | >= 1,000 | 1,000 | bench, test=descriptor_rate |
| Cells (estimate) | about 120,000: lane 22,000, queue 20,000, top 12,000 | synthesized 210,428: lane 43,883, queue 13,814, top 21,082 | synthesis at `2787ce5` |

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
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL`, `gds-LEVEL` | clock tree, global routing with repair, detailed routing, the timing ECO on extracted wires (SLVT swaps, only on a miss), fill and extraction, and the GDS of one level; the top first builds the partitions' views |
| `make abstract-PARTITION` | the partition's abstract LEF and its Liberty at SS, TT and FF, each corner in a session of its own |
| `make signoff` | every level from the sources to GDS, `signoff run` at every level and the project's own checks; it takes hours and runs outside CI |
| `make checks` | the project's own scan shift, four-state reset, SLVT, utilization and channel checks on the built levels |
| `make flat-timing`, `clock-skew`, `ir-split` | flat timing of the hierarchy, clock insertion delay and skew over every flop and macro, and the drop of each level against its share, from the sign-off runs' outputs |
| `make bumps` | the top's bump feed points for the drop analysis, written to `signoff/record_parser_power.toml` from the top's power grid |
| `make bench` | the testbench through `signoff` at every level |
| `make model` | the two Murphi models, outside CI |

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
