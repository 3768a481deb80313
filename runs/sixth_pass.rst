Sixth pass: balanced partition trees, the top's grid and repairs
================================================================

This pass rebuilt both partitions from their clock tree stage, on the clean
run's placements, and the top from its power grid stage. The partitions ran in
the clean run's clone (``make gds-parser_lane THREADS=8`` and ``make
gds-record_queue THREADS=4``). The top first ran in a clone of its own on the
clean run's partition views, so that its own fixes could be judged while the
partitions were rebuilt (section Top on the clean run's partitions).

Clock wire buffers between tree levels
--------------------------------------

The clean run's queue missed its port skew because two buffers that
``repair_clock_nets -max_wire_length 60`` put on a net between tree levels
delayed 31 registers by about 45 ps. Listing every clock buffer that the repair
adds, by the cells on its output net, showed the same on every level. Of the
queue's 14, 10 sit on nets that feed only other tree buffers or clock gates,
and so do all 19 of the lane's. The repair runs after the tree is balanced, so
each such buffer shifts a whole subtree. The resizer warns that below about
151 um a shorter wire length only adds delay (``RSZ-0065``), and the nets
between levels are 70 to 109 um long.

The tree stage now buffers every clock net longer than 150 um first, then
every net longer than 60 um, and takes the second pass's buffers out again
where they feed no register. Leaf nets keep them, since the 60 um length was
set for a leaf net that left one register 125 um from its driver.

::

   clock tree: 9 wire buffers between tree levels taken out, 4 kept on leaf nets     (record_queue)
   clock tree: 19 wire buffers between tree levels taken out, 0 kept on leaf nets    (parser_lane)

At the queue's tree stage, with the same placement, the output data registers
then spanned 331.8 to 365.6 ps against 353.7 to 423.9 ps, and the registers'
median moved from about 350 ps to 319.4 ps.

That exposed the registers that do hang behind leaf wire buffers. The queue's
two far ready registers, ``u_fifo0.in_ready_reg`` and
``u_fifo3.in_ready_reg``, sit beside their pins, away from their leaves, and
arrived at 373.6 and 371.9 ps, about 55 ps after the median. Since the port
budgets follow the registers' mean arrival, ``lane0_ready`` missed its output
budget by 28.6 ps at the tree stage. Each register behind a leaf wire buffer
now gets a chain of its own from the ungated nets of its clock gate or port,
fitted to the median, the way the SRAMs are clocked:

::

   clock tree: u_fifo3.in_ready_reg/CLK from clknet_leaf_3_core_clk, 3 delay buffers, 320.3 ps (was 371.9) against 319.4
   clock tree: u_fifo0.in_ready_reg/CLK from delaynet_6_core_clk, 6 delay buffers, 319.3 ps (was 373.6) against 319.4
   clock tree: 4 registers behind leaf wire buffers given chains, 4 wire buffers left without loads taken out

The worst output path at the tree stage then read -1.6 ps at ``lane1_ready``,
and +21.2 ps after the repair at global routing (estimates).

The top's grid
--------------

The clean run's top dropped 2.81 % on VDD and 2.24 % on VSS, against its
1.5 % share, and 10,941 of its cells were over 1.5 % on VDD. Binned by place,
nearly all of them lie in the 7.8 um strip west of the lanes and in the
channels between the lanes, where the top's own cells get their supply from
M5 straps fed by M6. With M6 pairs 21.6 um apart, an M5 strap there runs up to
21.6 um between feeds, and the west strip had one M5 pair for the whole height.
Cells right beside a bump column read 1.46 % at mid-height, so the drop is in
the lower layers and not in the distance to the bumps.

To judge fixes before a layout run, the clean run's routed top was re-gridded
in a scratch session (``pdngen -ripup``, then the changed grid script) and the
sign-off run's own drop analysis was run on it with the same powers and bump
points. The unchanged grid gave the sign-off figures exactly.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Cells over 1.5 % on VDD
   * - As in the clean run
     - 2.808 %
     - 2.237 %
     - 10,941
   * - An M6 pair at the middle of each channel
     - 2.209 %
     - 1.718 %
     - 6,951
   * - M6 at 10.8 um, and the channel pairs
     - 1.899 %
     - 1.395 %
     - 22
   * - A second M5 pair in the west strip, and the channel pairs
     - 1.829 %
     - 1.526 %
     - 1,149
   * - M6 at 10.8 um, the channel pairs and the west M5 pair
     - 1.373 %
     - 1.282 %
     - 0
   * - M6 at 10.8 um and the west M5 pair (taken)
     - 1.409 %
     - 1.283 %
     - 0

The channel pairs were left out, since the channels' M6 runs at 80 to 86 % in
the track budget, and without them the drop stays within the share. M6 at
10.8 um adds a pair to the channels between lanes 1 and 2 and between lanes 0
and 1, about 12 of their 186 M6 tracks.

Scan-enable nets
----------------

The clean run's 175 slew misses at the top all sit on the scan-enable net of
the clock gate copies (902 ps at ``u_desc_slice.u_gate_head.u_icg_clone_26/SE``).
That net has 98 pins over 330 um, driven by one BUFx24, and kept 708 ps of slew
on the placement estimate after the repair at global routing. The resizer's
``repair_design`` skips every net whose driver is constant, and the func
constraints hold ``scan_enable`` and ``test_mode`` at 0. The repair at global
routing and in the ECO stage now runs with that case analysis lifted and sets
it again afterwards.

Top on the clean run's partitions
---------------------------------

The top was rebuilt from its grid stage at commit ``29dd8b9`` in a clone of its
own, on the clean run's partition views and sign-off runs, at 8 threads
(``make gds-record_parser``, the partitions' views taken as they were). Its
tree stage ran before the registers behind leaf wire buffers got chains of
their own, and its ECO stage before the slew sizing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Clean run's top
     - This top
   * - Placement (estimate)
     - setup +26.4 ps
     - 6 min, setup -55.5 ps at ``u_desc_slice.out_data[423]_reg/D``
   * - Clock tree (estimate)
     - 47 min, registers 481.4 to 548.9 ps
     - 46 min, 212 gate copies, 24 wire buffers between levels taken out,
       registers 481.9 to 558.2 ps, partitions' registers at 504.3 ps
   * - Global route and repair (estimate)
     - 86 min, no overflow; setup -5.1 ps, hold +5.1 ps
     - 11 min, no overflow; setup +2.3 ps at SS, hold +2.4 ps at FF
   * - Detailed routing
     - 51 min, 8,599 to 0 violations in 7 iterations
     - 64 min, 8,919, 789, 439, 12 and 0 violations
   * - ECO on extracted wires
     - 2 min, 18 slew drivers to SLVT; setup +5.3 ps, hold -4.1 ps, 183
       slew misses
     - 39 min; routed setup -3.9 ps, hold -22.1 ps, 18 slew misses; 3 cells
       and 18 slew drivers to SLVT, 123 hold buffers, 409 nets routed again
       with no violation
   * - Final stage's extraction
     - setup +9.1 ps at SS, hold -4.1 ps at FF
     - setup +15.9 ps at SS, hold +1.4 ps at FF

With the top's hold margin at global routing down from 20 ps to 5 ps, its
repair there took 3 minutes in place of 78. The ECO stage's hold repair on
extracted wires then closed the 22.1 ps that the route left.

.. image:: sixth_pass/record_parser_routed.png

Its sign-off run (``signoff run signoff/record_parser.toml -j 8``, not
recorded) reads ``SIGNOFF FAIL`` with 24 checks passed. Drop, setup and hold
now pass, and their pending rows fail only because they have nothing left
under them.

.. list-table::
   :header-rows: 1

   * - Check
     - Clean run's top
     - This top
   * - ir
     - 2.81 % on VDD, 2.24 % on VSS
     - 1.434 % (10.0 mV) on VDD, 1.151 % on VSS
   * - slack
     - setup +9.1 ps at SS, hold -4.1 ps at FF
     - setup +15.9 ps at SS, hold +1.6 ps at FF
   * - electrical
     - 175 pins over the slew limit, worst 902 ps
     - 3 pins, worst ``input1388/Y`` at 357 ps
   * - clocks
     - pass, port skew within 53.3 ps
     - port skew 54.1 ps at TT, 28 of 4,284 port registers over
   * - levels
     - the queue's run open
     - the queue's run open (the clean run's queue)

::

   fail slew/func/SS: 3 pins over; worst input1388/Y 0.3569 ns (at most 0.32), input1386/Y 0.344 ns (at most 0.32)
   fail port_skew/func/TT/core_clk: 0.054146 ns (at most 0.05333), u_desc_slice.out_data[365]_reg/CLK at 0.4358, mean 0.3817; 28 of 4284 port registers over

Two of the three slew misses are the BUFx2 port buffers of ``scan_in[37]``
and ``scan_in[35]``, each driving the first flop of its chain about 218 um
away, a net that no repair buffered. The latest port register hangs from a clock gate
copy that the tree stage delayed with three buffers toward the latest group,
at 435.8 ps against a mean of 381.7 ps at TT. ``make ir-split`` on this top
and the clean run's partitions passes, with 1.754 % from bump to cell at
worst (was 3.128 %).

Checks over the hierarchy
-------------------------

``make clock-skew``, ``make flat-timing`` and ``make ir-split`` ran on this
top's sign-off run with the clean run's partition sign-off runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Clean run
     - This top on the clean run's partitions
   * - ``core_clk`` at SS
     - 464.0 to 618.3 ps, skew 154.3 ps
     - 480.7 to 622.5 ps, skew 141.8 ps
   * - ``core_clk`` skew at TT, FF
     - 130.7 ps, 117.8 ps
     - 123.7 ps, 114.8 ps
   * - ``apb_clk`` skew at SS, TT, FF
     - 164.7, 132.5, 114.9 ps
     - 75.6, 60.7, 52.3 ps (pass)
   * - Top's own registers at SS
     - 501.4 to 577.8 ps
     - 506.1 to 592.9 ps
   * - Lanes' earliest registers at SS
     - 47 ps apart
     - 480.7 to 503.5 ps, 22.8 ps apart
   * - Flat setup at SS
     - -61.7 ps
     - -14.8 ps (``scan_in[2]`` into ``u_lane0``)
   * - Flat hold at FF
     - -8.3 ps
     - -3.4 ps (``u_lane1`` into ``u_pay_slice1``)
   * - Bump to cell
     - 3.128 %
     - 1.754 % (pass)

Inside each of the clean run's lanes the registers still spread over 106.7 ps,
and inside its queue over 112.9 ps, with that queue's output data registers
the latest sinks of the hierarchy. Those are the trees that this pass rebuilt.

The queue on the balanced tree
------------------------------

The queue ran from its tree stage at commit ``43214e3``, at 4 threads: tree 9
minutes, global route and repair 8 minutes with no overflow, detailed routing
63 minutes (8,595, 1,832, 1,449, 163, 5, 1, 1 and 0 violations), and nothing
to repair on the extracted wires (setup +18.4 ps, hold +12.0 ps). Its sign-off
run (``signoff run signoff/record_queue.toml -j 4 --record``) first read
``SIGNOFF FAIL`` only because the pending row for its port skew had nothing
left under it. With the row removed it reads ``SIGNOFF PASS`` with 27 checks
passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean run's queue
     - This queue
   * - Verdict
     - ``SIGNOFF OPEN``, on the port skew
     - ``SIGNOFF PASS``
   * - Setup at SS, hold at FF
     - +29.0 ps, +3.8 ps
     - +28.6 ps, +12.0 ps
   * - Clock skew, port skew
     - 103.8 ps, 55.2 ps against 53.3 ps
     - 63.5 ps, 33.7 ps
   * - Static IR drop
     - 0.32 %
     - 0.27 %
   * - Placed cells, cell area
     - 26,414, 4,253.3 um2
     - 26,139, 4,224.4 um2

.. image:: sixth_pass/record_queue_routed.png

The lane on the balanced tree
-----------------------------

The lane ran from its tree stage at 8 threads: tree 10 minutes, with the 19
wire buffers between levels taken out and its registers at 236.7 to 305.0 ps
(estimate), global route and repair 15 minutes with no overflow (setup
-36.8 ps at ``desc_data[243]``, against -53.0 ps in the clean run), and
detailed routing 81 minutes (21,734, 4,698, 4,345, 181, 38 and 0 violations).
On the extracted wires it read setup -60.9 ps, hold +9.3 ps and 89 slew
misses, where the clean run's lane read -43.5 ps and 11. The SLVT swaps took
setup to -25.5 ps and the slew misses to 77. The stage's repair then reached
+0.7 ps on its own estimate, with 3 new cells and 3 resized, but left 50 slew
misses, since ``repair_design`` there judges each net from its Steiner
estimate.

A sizing step for the drivers of the remaining misses was tried in the ECO
stage and taken out again. It cleared the slew misses on the stage's own
figures, with three size-ups of one 80-load BUFx10 (``place5203``) and two new
buffers, but the incremental route then stopped at 967 violations, 281 of them
in one 20 um square around that buffer, and its iterations after the fourth
made no progress. Without the sizing the incremental route stopped the same
way at 614 violations, around the repair's new nets on the same 80-load net.
The lane's routing stage is held to 24 iterations, and the stage's routing
keeps every unchanged net's wires, so the router cannot move them off the
changed cells.

A partial sign-off run of this lane (``--only
clocks,slack,electrical,routing``, in a folder of its own) reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean run's lane
     - This lane
   * - Setup at SS
     - +0.9 ps
     - -11.3 ps, ``pay_ready`` to ``u_capture.u_gate_header.u_icg/ENA``
   * - Hold at FF
     - +14.2 ps
     - +9.3 ps
   * - Clock skew, port skew
     - 94.4 ps, 43.3 ps
     - 70.5 ps, 34.5 ps
   * - Slew misses at SS, FF
     - 0, 0
     - 16 (worst 325.5 ps), 46 (worst 349.0 ps)
   * - Routing check
     - pass
     - pass; DRC and LVS not run

The balanced tree cut the lane's skew by 24 ps, but this lane is not taken:
the clean run's lane stays the signed-off one, and the views that the tops of
this pass read are the clean run's. The 80-load net and the 5-load nets of
about 45 um are under the global routing stage's 25 ps slew margin on the
estimate and over the limit on the extracted wires. A margin that covers that
step, or a fanout limit, at the global routing stage is the next fix, ahead
of a new top on the rebuilt partitions.

Project checks
--------------

On this pass's queue ``make check-scan-record_queue`` shifts through all 24
chains and ``make check-slvt-record_queue`` reads 7.1 % SLVT of 26,139 cells.
On the top built on the clean run's partitions ``make check-scan-record_parser``
shifts through all 141 chains, the first scan shift run on a routed top, and
``make check-slvt-record_parser`` reads 8.5 % of 30,556 cells.

Revision B
----------

Revision B was not rebuilt in this pass. Its patch's setup miss was looked
into: mapping the patch logic for delay (the flow's script) in place of area
gave 448 logic cells against 419 and proved equal to revision B, but its
longest topological path fell only from 29 to 28 cells, so the miss comes from
the depth of the patch logic itself, and the mapping was not changed. The
``frozen`` check on revision B's top was run again with signoff 1.6d and stops
with the same error.

Hand-off of the top
-------------------

``make handoff-base-record_parser`` built the top's views from this top (the
partitions' views marked as built, so that make did not rebuild them): GDS,
LEF, Liberty at SS, TT and FF, the netlist, SPEF and the SDC of both modes.
``make report-base-record_parser`` refused this top's sign-off run, whose
slack check holds an item for the pending row with nothing left under it
(``slack item 'pending/*' ... is not KIND/MODE/CORNER``), so the top's report
was not written. The queue's report was written again from its passing run.
