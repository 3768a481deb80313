Clean run from an empty build folder
====================================

This run rebuilt every level from a fresh clone of the repository into an
empty build folder, on a new machine. The partitions were started by
``make gds-parser_lane THREADS=8`` and ``make gds-record_queue THREADS=4``
side by side, the lane at commit ``a16f10c`` and the queue at ``a514d8f``,
which differ only in the queue's pin script, and ``make signoff THREADS=8``
was then started at commit ``6f03df5`` on the same build folder. It found the
partitions' stages current by their content stamps, built the partitions'
views and started the top. The partitions' sign-off runs were made from that
checkout, the queue's again at commit ``3158430`` after its pending list was
corrected. Synthesis ran on one thread, the lane's layout on 8 threads, the
queue's on 4 and the top's on 8.

The lane's figures repeat the fifth pass exactly. Its router went through the
same violation counts at 8 threads as at 6, so the thread count only changed
the wall time.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``parser_lane``
     - ``record_queue``
   * - Synthesis
     - 43,022 cells
     - 15,737 cells
   * - Floorplan, grid and placement
     - 6 min, 51.9 % at the start
     - 3 min, 54.0 % at the start
   * - Clock tree (estimate)
     - 8 min, registers at 244.5 to 335.1 ps
     - 7 min, registers at 309.5 to 405.5 ps
   * - Global route and repair (estimate)
     - 19 min, no overflow, setup -53.0 ps at ``desc_data[156]``
     - 9 min, no overflow
   * - Detailed routing
     - 66 min, 22,208, 4,750, 4,295, 204, 12, 2, 2 and 0 violations
     - 62 min, 8,331, 1,878, 1,398, 142, 12 and 0 violations
   * - ECO
     - 2 min, 157 cells to SLVT for setup, 4 slew drivers to SLVT
     - 1 min, nothing to repair
   * - Final stage's extraction
     - setup +0.9 ps at SS, hold +14.2 ps at FF
     - setup +28.9 ps at SS, hold +3.6 ps at FF

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``parser_lane``
     - ``record_queue``
   * - Verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF OPEN``, on the port skew
   * - Setup slack at SS
     - +0.9 ps
     - +29.0 ps
   * - Hold slack at FF
     - +14.2 ps
     - +3.8 ps
   * - Clock mean at SS, skew, port skew
     - 257.2 ps, 94.4 ps, 43.3 ps
     - 329.5 ps, 103.8 ps, 55.2 ps against 53.3 ps
   * - Static IR drop
     - 0.28 %
     - 0.32 %
   * - Placed cells, cell area
     - 51,950, 6,669.8 um2
     - 26,414, 4,253.3 um2
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Mutants killed
     - 96.7 %
     - 100 %

The queue's ready registers now sit beside their pins, and the output path
that missed by 4.6 ps in the fifth pass passes with +29.0 ps. The lane's first
run and the queue's first run here read ``N/A`` on the lock, because the clone
had no locked limits beside it. The folder of locked limits was linked beside
the clone after that, and the queue's second run and the lane's second run
compared it.

The queue's first run failed on its pending list, whose row for the ready
path no longer had a miss under it, and on the port skew:

::

   fail port_skew/func/SS/core_clk: 0.055172 ns (at most 0.05333), out_data[331]_reg/CLK at 0.3847, mean 0.3295; 3 of 2448 port registers over

Every port register over 365 ps (31 of them) hangs from one of the leaves 31
to 34 of the ``out_clk`` gate. Those leaves are fed through two buffers,
``wire4532`` and ``max_length4531``, that ``repair_clock_nets`` inserted on
the level-2 net ``clknet_2_1__leaf_out_clk`` after the tree had been built, so
the tree's balance does not see them. The tree stage's database already has
them, with 12 more such buffers on other clock nets. In the fifth pass the
placement differed and the queue's registers reached 310.9 to 390.2 ps at the
tree stage, against 309.5 to 405.5 ps here.

A cap of 25 um on the leaf clusters (``-sink_clustering_max_diameter``) was
tried at the tree stage, in a copy. The tool then stopped searching cluster
sizes and made 16 leaves of 30 registers for 474 sinks, with leaf nets up to
97.6 um in half-perimeter against 82.3 um before, so the try was stopped there
and not taken. The tree stage was then run again on the same placement up to the
repair, listing the clock nets by half-perimeter first. The repair found 7
long wires and inserted 14 buffers, and warned
``RSZ-0065 max wire length less than 151u increases wire delays``. The nets
above the leaves reach 70 to 109 um (``clknet_2_1__leaf_out_clk`` 108.7 um
with 13 sinks), and one leaf net of the SRAM clocks 308 um. The 60 um length
was set when a leaf net kept one register 125 um from its driver, at 144 ps
of clock slew. The fix has to keep the repair off the balanced nets above the
leaves, or balance the tree again after it, without losing that slew repair.
It is not made yet.

.. image:: clean_run/parser_lane_routed.png

.. image:: clean_run/record_queue_routed.png

Top
---

The top was started by ``make signoff`` on these partitions' views, at 8
threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Floorplan, grid and placement
     - 85.7 % at the start, with the partitions; setup +26.4 ps after placement
       (estimate)
   * - Clock tree (estimate)
     - top registers at 481.4 to 548.9 ps (median 512.5 ps); partition clock
       pins fitted so that the partitions' registers arrive at 504.4 ps
       (``u_lane0``), 506.8 ps (``u_lane3``), 508.9 ps (``u_queue``),
       511.6 ps (``u_lane1``) and 513.5 ps (``u_lane2``); setup -3.8 ps, hold
       +9.5 ps after the stage's repair
   * - Global route
     - no overflow, 751,697 um of wire
   * - Repair after global routing (estimate)
     - before it, setup -59.5 ps at SS (``u_desc_slice.out_data[412]_reg/D``)
       and hold -22.9 ps at SS and -6.2 ps at FF (scan inputs of
       ``u_dispatch`` and ``u_apb``); the setup repair reached +22.2 ps with
       87 cells resized and 2 cloned; the hold repair found 6,390 endpoints
       under its 20 ps margin, the worst at -25.4 ps, and after 80 minutes
       had inserted 16 buffers, with ``RSZ-0064`` (unable to repair all hold
       checks within margin); the stage took 86 minutes
   * - After the repair (estimate)
     - setup -5.1 ps at SS (``u_desc_slice.out_data[414]_reg/D``), hold
       +5.1 ps at FF (``u_pay_slice1.spare_data[307]_reg/D``)

The hold repair's margin comes from the partitions, where the step from the
global route's estimate to the extracted wires cost up to 16.9 ps. At the top
it spent 80 minutes for 16 buffers, which leaves most of the 6,390 endpoints
under the margin; why it finds so few moves has not been looked into.

The top's detailed routing (8 threads, 51 minutes) read 8,599, 660, 346, 5,
1, 1 and 0 violations, against 8,108, 850, 367 and 29 in the first four
iterations of the fourth pass's top, which ended at 15, all between edge ports
and the top's M6 and M7 straps. With the ports kept 0.25 um off those straps,
the top routes clean for the first time. After the first iteration the shorts lay mostly on
M4 (342), M6 (261) and M2 (221):

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing        3      0     71      0    425      0    184      0     37      0     30      0     13
   Short                0      1    221      6    114      1    342     10     77     18    261      1     19

On the extracted wires the ECO stage read setup +5.3 ps at SS, hold -4.1 ps
and 204 pins over the slew limit. It moved 18 slew drivers to SLVT, which left
183 misses, since the stage has no buffering for slew yet. The final stage's
extraction reads setup +9.1 ps at SS and hold -4.1 ps at FF, on the scan input
of ``u_desc_slice.spare_data[420]_reg``, with 5.2 % of the top's cells in
SLVT. The GDS was streamed with the partitions' layouts.

.. image:: clean_run/record_parser_routed.png

The top's sign-off run (``signoff run signoff/record_parser.toml -j 12
--record``, from the clean clone at commit ``6f9584c``) reads ``SIGNOFF FAIL``
with 21 checks passed. Routing, DRC, LVS and the clock checks, port skew
included, fail only on pending rows that had no miss under them any more, and
those rows are removed. The crossings check passes with its 10 items.

.. list-table::
   :header-rows: 1

   * - Check
     - Fifth pass's top, on the fourth pass's partitions
     - Clean run's top
   * - routing
     - 15 router violations
     - 0
   * - lvs
     - 2 shorts at edge pins
     - pass
   * - drc
     - 8 markers at edge pins
     - pass
   * - clocks
     - port skew 88.6 ps
     - pass
   * - slack
     - setup -17.4 ps at SS, hold -20.9 ps at FF
     - setup passes, hold -4.1 ps at FF (5 endpoints on one scan chain)
   * - electrical
     - 12 pins over the slew limit
     - 175 pins, worst 902 ps at clock gate copies' SE pins
   * - ir
     - 2.01 % on VDD
     - 2.81 % on VDD, 2.24 % on VSS, at ``clk_root``
   * - levels
     - both partition runs open
     - the queue's run open

::

   fail drop/VDD: 2.8079 % (at most 1.5), 19.7 mV at clk_root (1.134, 213.57)
   fail hold/func/FF: -0.004147 ns (at least 0), u_desc_slice.spare_data[419]_reg/QN to u_desc_slice.spare_data[420]_reg/SI; 5 of 15934 endpoints miss
   fail slew/func/SS: 175 pins over; worst u_desc_slice.u_gate_head.u_icg_clone_26/SE 0.9024 ns (at most 0.32)

The drop now sits at the clock root buffer itself, beside the clock port and
west of the top's first M5 strap pair, after the chains' first buffers moved
12 um out. The slew misses sit at the scan-enable pins of the tree stage's
clock gate copies. The likely cause, not yet traced, is that the copies join
the original gate's scan-enable net, which the later repairs leave alone
because ``scan_enable`` is held constant by case analysis.

Checks over the hierarchy
-------------------------

``make clock-skew flat-timing ir-split`` ran on these sign-off runs. All three
fail.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - ``core_clk`` latency and skew
     - 464.0 to 618.3 ps, 154.3 ps
     - 346.9 to 477.6 ps, 130.7 ps
     - 281.5 to 399.3 ps, 117.8 ps
   * - ``apb_clk`` skew
     - 164.7 ps
     - 132.5 ps
     - 114.9 ps
   * - Flat setup WNS
     - -61.7 ps
     - +117.9 ps
     - +174.5 ps
   * - Flat hold WNS
     - +12.0 ps
     - +1.4 ps
     - -8.3 ps

At SS each lane spreads 106.6 ps inside (``u_lane0`` from 464.0 ps,
``u_lane3`` from 511.6 ps), the queue 112.9 ps, and the top's own registers
reach 501.4 to 577.8 ps. The tree stage had put the lanes' registers within
9 ps of one another from the lanes' views, and they land 47 ps apart. The
worst flat setup path runs from ``scan_in[24]`` into a lane's descriptor
entry, and the worst hold path at FF from the receive slice into lane 3's
input register. The IR split reads 3.128 % from bump to cell, with the top at
2.808 % against its share of 1.5 % and both partitions within 0.5 %.

Flow faults seen
----------------

When the ECO stage has nothing to repair, it copies the routed database with
``file copy``, which keeps the whole second of the source's time stamp. The
copy can then look older than its source to make, and the queue's ECO stage
ran again, with the same outcome, each time make was called, at the thread
count of the make that called it (8 when the top's make called it). Its result
was the same copy each time. The stage now stamps the copy with the current
time (commit ``1ae5c5c``), which changes every level's ECO stamp, so the next
run repeats each level's ECO stage and those after it.
