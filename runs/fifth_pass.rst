Fifth pass: partitions on one phase of straps, with repair margins
==================================================================

Both partitions were rebuilt from their floorplans with every level's M5
straps on the queue's phase (commit ``245927c``) and with 20 ps of setup and
hold margin in the repair after global routing (commit ``b692757``). The lane
ran at 6 threads and the queue at 4, side by side. Synthesis was kept, since
its inputs had not changed. The clock tree script was split while the
partitions were being placed (commit ``7fab4a6``, the top's steps moved to a
script of their own); both partitions' clock tree stages ran on the split
script, whose partition steps are unchanged, and their content stamps from
the clock tree stage on were renewed to match it. The slew swaps of the ECO
stage (commit ``c835a9c``) came after the lane's first sign-off run, so the
ECO, final, GDS and view stages of both partitions were run again with them. A later change of the ECO stage's default, to repair and reroute after the swaps, was tried on the queue and taken back, which left the script as it was, and the stamps were renewed after it.

The margins are the fix for the step from the global route's estimate to the
extracted wires, which in the fourth pass cost the lane 16.9 ps of setup and
the queue 16.7 ps of hold after repair.

Lane
----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Placement (7 min)
     - 178.254 x 92.34 um, 51.9 % at the start
   * - Clock tree (9 min, estimate on placement parasitics)
     - registers at 244.5 to 335.1 ps (median 278.3 ps), 20 gate groups
       delayed; setup +0.4 ps, hold +9.7 ps after repair
   * - Global route, then repair (19 min)
     - no overflow; setup -84.4 ps before the repair and -53.0 ps after it,
       at ``desc_data[156]`` (estimate), hold +15.1 ps
   * - Detailed routing (101 min, 6 threads)
     - 22,208, 4,750, 4,295, 204, 12, 2, 2 and 0 violations
   * - Extraction and ECO
     - setup -43.5 ps at SS, hold +12.3 ps, 11 slew misses; 157 cells to
       SLVT for setup, then 4 slew drivers to SLVT: setup +0.9 ps, no slew
       miss
   * - Final stage's extraction
     - setup +0.9 ps at SS, hold +14.2 ps at FF

The sign-off run reads ``SIGNOFF PASS`` with 27 checks passed, the lane's
first. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass
     - Fifth pass
   * - Setup slack at SS (func)
     - -9.2 ps
     - +0.9 ps
   * - Hold slack at FF
     - +8.7 ps
     - +14.2 ps
   * - Signal slew over 320 ps
     - 5 pins, up to 334.5 ps
     - none
   * - Clock arrival mean at SS, skew, port skew
     - 224.3 to 301.9 ps, skew 77.7 ps
     - mean 257.2 ps, skew 94.4 ps, port skew 43.3 ps
   * - Static IR drop
     - 0.33 %
     - 0.28 %
   * - Cell area
     - 6,488.2 um2
     - 6,669.8 um2
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The first run of this pass, before the slew swaps, had 10 pins over the slew
limit at SS, up to 346.9 ps (``_59645_/A1``), on nets where the global route's
estimate had left them 25 % under it. Their 4 drivers went to SLVT, which
needs no new wires, and the second run passes. The lane's skew of 94.4 ps
passes its own limit of 100 ps but is over the specification's budget of 60 ps
for a partition's spread, which the hierarchy's skew will show.

.. image:: fifth_pass/parser_lane_routed.png

Queue
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Placement (3 min)
     - 72.198 x 405.36 um, 54.0 % at the start
   * - Clock tree (8 min, estimate)
     - registers at 310.9 to 390.2 ps (median 336.6 ps); setup -2.8 ps,
       hold +9.9 ps after repair
   * - Global route, then repair (8 min)
     - no overflow; setup -0.4 ps at SS, hold +17.7 ps at FF (estimate)
   * - Detailed routing (79 min, 4 threads)
     - 8,882, 1,852, 1,527, 138, 4, 4 and 0 violations
   * - Extraction and ECO
     - setup -10.6 ps at SS, hold +4.3 ps; 20 cells to SLVT, no gain
   * - Final stage's extraction
     - setup -4.4 ps at SS, hold +10.8 ps at FF

The sign-off run reads ``SIGNOFF OPEN`` with 26 checks passed. The drop on
VSS at the west edge, 0.606 % in the fourth pass, now passes, since the first
strap pair is 0.3 um inside the core again. One output endpoint misses:

::

   OPEN  slack        35 of 36 items passed
           fail output_setup/func/SS: -0.004561 ns (at least 0), u_fifo3.in_ready_reg/QN to lane3_ready; 1 of 503 endpoints miss

The register sits at y = 169 um, 108 um from its pin at y = 61 um in lane 3's
span, and its inverter drives 80 um of wire to the port buffer (77.4 ps in that
buffer's arc at SS). The path keeps 152 ps inside the queue, by the ready
budget. The global route read +3.4 ps after its repair, inside the 20 ps
margin, and the resizer found no move there. The ECO stage with sizing
(``ECO_SWAPS_ONLY=0``, on a copy) upsized the port buffer and estimated
+5.7 ps, but its detailed routing rerouted the whole block (4 violations after
its third iteration, 0 at the end, 43 minutes) and the final stage's
extraction read -5.4 ps, so that result is not used. The cause is the
register's place: the next fix puts each lane's ready register beside its pin.

.. image:: fifth_pass/record_queue_routed.png

Top on the fourth pass's partitions
-----------------------------------

The fourth pass had left the top at 29 router violations after its 3rd
iteration, where the flow stopped it. Its detailed routing was continued on
that database to the 30th iteration (4 threads, outside make), then the ECO
and final stages of the committed flow ran on it, the GDS was streamed with
the fourth pass's partition layouts, and ``signoff run`` was made on it from a
worktree whose build folder held the fourth pass (so the lock was not
compared and the run was not recorded). Its partitions are the fourth pass's,
with the lanes' M5 straps on their old phase, and its clock tree is the fourth
pass's.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Detailed routing
     - 8,108, 850, 367 and 29 violations in the first four iterations
       (97 minutes); 19 after the first continued iteration and 15 from the
       5th on
   * - Extraction and ECO
     - setup -51.8 ps at SS, hold -20.9 ps at FF, 27 slew misses; 128 cells
       to SLVT, setup -9.4 ps, 12 slew misses left
   * - Final stage's extraction
     - setup -17.9 ps at SS, hold -20.9 ps at FF

Every one of the 15 router violations lies between a port on M6 (west edge)
or M7 (south edge) and one of the top's M6 or M7 straps, which run to the die
edge. The pin plan kept ports off the M5 straps only. The top's pin script now
keeps every port 0.25 um clear of the M6 and M7 straps that reach the edge.

The sign-off run reads ``SIGNOFF FAIL`` (19 passed; the record fails because
the run was not recorded) and is open on:

.. list-table::
   :header-rows: 1

   * - Check
     - Third full pass
     - This run
   * - routing
     - 642 router violations
     - 15, all at edge pins against straps
   * - lvs
     - 37 shorts
     - 2, at the same edge pins
   * - drc
     - not run
     - 8 markers, at the same edge pins
   * - ir
     - 18.8 % on VDD
     - 2.01 % on VDD, 1.57 % on VSS, beside the clock port
   * - slack
     - setup -58.6 ps, hold -52.4 ps
     - setup -17.4 ps, hold -20.9 ps at FF; shift hold -357.9 ps
   * - clocks
     - port skew 66.5 ps
     - port skew 88.6 ps
   * - electrical
     - 260 pins over the slew limit
     - 12 pins, up to 600 ps
   * - crossings
     - 216 unlisted
     - 56 unlisted, the lanes' constant pins

The drop sits at the first buffers of the clock chains, which the tree stage
stacks beside the clock port on the west edge, west of the top's first M5
strap pair. The shift-mode hold misses are functional paths from the APB
command registers into the dispatch, which the shift constraints timed
between the two clocks with hold checks; since no scan chain crosses the
clocks and a scan flop's data pin captures nothing in shift, those crossings
now keep the functional mode's one-period bound without hold checks, the APB
chains' scan ends are timed on ``apb_clk`` as in the functional mode, and both
resets are held off while shifting. Two intermediate versions were tried on
the way: hold exceptions on the resets alone left their paths unbounded, which
the early sign-off run rejected, and a one-period bound on the resets failed
their bypass paths in test mode by up to 2.78 ns. The port skew and the hold misses come from the tree that
waits for the slowest top gate group, which the new top tree removes.

Flat timing of this hierarchy (``make flat-timing`` on these runs' netlists and
parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
   * - SS
     - -44.6 ps, ``scan_in[6]`` to ``u_lane0/u_input.skid_data[12]_reg``
     - -20.5 ps, ``u_lane2`` to ``u_dispatch.result_entry[28]_reg``
   * - TT
     - +98.2 ps
     - -22.9 ps, ``u_queue`` to ``u_desc_slice.out_data[421]_reg``
   * - FF
     - +139.7 ps
     - -30.0 ps, the same path

The lane-to-queue path, -154.3 ps flat at SS in the third full pass, no
longer appears among the worst.

The clock check over the hierarchy (``make clock-skew``) fails at every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` over 37,789 sinks
     - Skew
     - ``apb_clk`` skew
   * - SS
     - 521.5 to 705.0 ps
     - 183.6 ps
     - 182.1 ps
   * - TT
     - 386.6 to 526.6 ps
     - 140.0 ps
     - 142.1 ps
   * - FF
     - 310.6 to 431.2 ps
     - 120.6 ps
     - 119.4 ps

At SS the lanes' registers reach 521.5 to 668.8 ps, the queue's 523.4 to
619.6 ps and the top's own 551.7 to 705.0 ps (latest
``u_dispatch.result_entry[88]_reg``). The IR split (``make ir-split``) reads
2.616 % from bump to cell at worst, the top's 2.010 % over its share, with the
fourth pass's queue at 0.606 %.

After the shift constraints were changed, a slack-only run on the same layout
(``--only slack``) left in shift mode only the functional mode's hold misses
(-20.9 ps at FF into ``u_desc_slice``).

.. image:: fifth_pass/record_parser_routed_fourth_views.png

Top of this pass
----------------

The top was started on this pass's partition views with the new clock tree at
the end of the session. At its tree stage (estimate on placement parasitics)
the latest top gate group sat at 507.4 ps, 201 gate copies were delayed toward
it, the group medians ended at 476.0 to 518.3 ps and the top's registers at
462.4 to 547.0 ps (median 495.2 ps), against 538.9 to 638.5 ps (median 575.1 ps)
in the fourth pass. The partitions' registers are reached at 489.8 ps at the
earliest (the queue), so no delay was added at the root. After the tree's own
repair it read setup +1.8 ps and hold +9.1 ps (estimate).

Its global route ended with no overflow. Before the repair there, on the
global route's wires, it read setup -77.1 ps at SS
(``u_pay_slice3.out_data[230]_reg/D``) and hold -54.3 ps at FF
(``u_desc_slice.out_data[392]_reg/D``, fed by the queue); the resizer could not
reach the 20 ps setup margin and found 5,161 endpoints under the 20 ps hold
margin. That repair was still running when this record was written, so the
rest of the run is not recorded here. The hold misses into the descriptor
slice are the boundary between the queue, whose registers the tree fits to
the top's median from the queue's view, and the slice's gate copies, whose
medians were left within 42 ps of one another; they are the first thing to
read on the routed top.

Not run
-------

The top of this pass has no routed database, so its sign-off run, flat timing,
the clock check over the hierarchy and the IR split on this pass's partitions
wait for it.
