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
ECO, final, GDS and view stages of both partitions were run again with them.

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

Top
---

The top was started from the partitions of this pass with the new clock tree
script; its run is recorded separately when it ends.

Not run
-------

Flat timing, the clock check over the hierarchy and the IR split need the top
of this pass.
