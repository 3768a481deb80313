Rebuild on a new machine, and revision B judged at global route
===============================================================

This run started ``make signoff THREADS=8`` at commit ``a1d9eee`` in an empty
build folder on a new machine, and beside it tried revision B's stage on the
lane's routed database from before its timing ECO. The session ended while
the lane's timing ECO and the top's early clock tree were running, so no
level reached sign-off in this run. The figures of run *Mended RTL to
sign-off* stand as the signed-off ones.

The rebuild
-----------

Every stage that finished gave the figures of the layout of run *RTL mends
after freeze* and run *Mended RTL to sign-off*, to the last digit:

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
     - Wall time here
   * - Lane synthesis
     - 44,133 cells
     - 2 min
   * - Lane placement
     - setup +0.3 ps on estimates
     - 13 min
   * - Lane clock tree
     - setup -6.2 ps, hold +9.5 ps on estimates
     - 16 min
   * - Lane global route and repair
     - no overflow; setup -97.8 ps before repair, +1.4 ps after at
       ``desc_data[33]``, hold +19.4 ps
     - 46 min
   * - Lane detailed routing
     - 24,383, 5,491, 5,291, 313, 19, 16, 16 and 0 violations
     - 117 min
   * - Queue, to its final stage and GDS
     - setup +28.1 ps and hold +12.2 ps in the flow's final report, as before
     - routed after 2 h 18 min, GDS after 3 h 19 min, beside the lane
   * - Partitions routed (``route-partitions``)
     - passed
     - 3 h 15 min

The lane's detailed routing took 117 minutes here against 66 in run *RTL
mends after freeze*, and the other stages took about twice as long, so the
whole of ``make signoff`` would take about 14 hours on this machine. The
lane's timing ECO, the top from its clock tree on, the views, the sign-off
runs and the checks over the hierarchy did not finish.

Revision B at global route
--------------------------

Revision B's synthesis, the tapped synthesis and the splice ran on the lane's
routed database (``5_2_route``) and its extraction, from before the timing
ECO, in a build folder of their own. The splice gave the same patch as on
the final lane: 817 logic cells and 23 flops, 7,496 endpoints proven equal
to revision B. The stage then ran at 4 threads with
``ECO_STOP_AT_PLACEMENT=route``, which stops it after its global route and
times the changed nets on their global routes and every other net on the
base lane's extraction:

.. list-table:: Revision B's stage on the routed lane before its timing ECO, SS
   :header-rows: 1

   * - Step
     - Setup
     - Hold
     - Slew misses
   * - New cells placed
     - -469.4 ps
     - +8.7 ps
     - 233
   * - Design repair of the patch's nets
     - -353.8 ps
     - +8.6 ps
     - 91
   * - Setup repair, base cells back to their size, SLVT swaps, hold repair
     - -44.7 ps
     - +22.0 ps
     - 50
   * - Global route (63 gcells over capacity)
     - -455.6 ps
     - -7.6 ps
     - 56

The stage added 1,254 cells (840 of the patch and 414 repair buffers) and
moved none. At placement the worst path was logic: a late base signal
(``_63386_``, 1,127 ps) passes four patch gates into the select of
``g_stage[4]``'s 32 data muxes, whose select and its inverse each fan out to
32 loads. Repair took that to -44.7 ps on estimates. At global route the
worst path is wire:

::

     2    5.5  252.5   63.7  925.7 ^ rebuffer16320/Y (BUFx2_ASAP7_75t_L)
     1    5.0  596.7  178.6 1104.3 ^ eco_b_cell_290/Y (AND5x1_ASAP7_75t_L)
     1    2.6  212.5  364.1 1468.4 v eco_b_cell_293/Y (AOI21x1_ASAP7_75t_L)
     2    8.5  124.0   75.1 1543.5 v eco_b_cell_294/Y (OA21x2_ASAP7_75t_L)
     1    0.7   52.4   95.8 1639.4 ^ eco_b_cell_296/Y (NOR2x1_ASAP7_75t_L)
                            -455.6   slack (VIOLATED)

Slews of 250 to 600 ps on 2.6 to 5.5 fF show long resistive routes. The
cells lie at x 129, 123, 104, 97 and 65 um, y 5 to 16 um, so the path runs
west along the south edge. The 63 overflowing gcells, almost all of them
horizontal, lie in three columns at x 109.4 to 110.1, 115.0 to 115.5 and
120.3 to 121.4 um, y 0.6 to 53 um. These are the places of the VDD and VSS
strap pairs on M5 at x 109.8, 115.2 and 120.6 um, which repeat every 5.4 um
across the lane. Why the demand crosses at those three pairs and not at the
others was not traced. The route of the previous stage on the final lane
(-486.6 ps after detailed routing, run *Mended RTL to sign-off*) fits the
same cause.

.. figure:: new_machine_rebuild/revision_b_congestion.png

   Overflowing gcells of revision B's global route in this run, over the
   lane's outline with its two SRAMs

What follows from it: the patch's horizontal nets across the strap columns
in the lower half of the lane need room, or fewer of them must cross there.
Neither was tried in this run.

Not run
-------

- The lane's timing ECO, the top's stages from its clock tree on, every
  sign-off run, ``make flat-timing``, ``make clock-skew``, ``make ir-split``,
  the checks and ``make check-faults``.
- Revision B's detailed route, repair, views and sign-off, and revision B's
  top, so the 'tool:' rows of its frozen check were not tried again.
