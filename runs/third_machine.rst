Rebuild on a third machine, and the queue signed off again
==========================================================

The build folder of run *Lane timing ECO resumed, and revision B across the
strap pairs* was not kept. ``make signoff THREADS=8`` started again at
commit ``b7e7095`` from an empty build folder on another machine of the same
kind, which ran each stage at about the speed of the machine of run
*Rebuild on a new machine, and revision B judged at global route*. The
queue's sign-off ran by hand beside it, and revision B's stage ran through
its detailed route on the lane's routed database from before the timing
ECO, in a build folder of its own. This record was written while these ran.

The rebuild
-----------

Every stage that finished gave the figures of run *Mended RTL to sign-off*
to the last digit:

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
     - Wall time here
   * - Lane synthesis
     - 44,133 cells
     - 2 min
   * - Lane floorplan, grid and placement
     - setup +0.3 ps on estimates
     - 10 min
   * - Lane clock tree
     - setup -6.2 ps, hold +9.5 ps on estimates
     - 11 min
   * - Lane global route and repair
     - no overflow
     - 35 min
   * - Lane detailed routing
     - 24,383, 5,491, 5,291, 313, 19, 16, 16 and 0 violations
     - 141 min
   * - Queue, to its detailed route
     - 15,745 cells; 8,618, 1,771, 1,410, 128, 3 and 0 violations
     - 2 h 18 min
   * - Queue, ECO to GDS (after the lane was routed)
     - setup +28.1 ps and hold +12.2 ps in the flow's final report,
       16,782 um2 of cells
     - 4 min
   * - Partitions routed (``route-partitions``)
     - passed
     - 3 h 18 min (11,908 s)
   * - Lane timing ECO, pass 1
     - routed -115.9 ps with 90 slew misses, -61.4 ps after SLVT swaps,
       +12.1 ps after repair on estimates; 44 new, 34 resized and 2
       removed cells, 54,238 nets routed again
     - running when recorded

The top's floorplan and placement on the partitions' early views finished,
and its clock tree was running when this record was written.

The queue's sign-off
--------------------

``signoff run signoff/record_queue.toml -j 2 --record`` (signoff 1.6d) ran on
the rebuilt queue in 85 minutes, beside the lane's ECO, the top's clock
tree and revision B's stage:

::

   SIGNOFF PASS record_queue: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

It reads setup +28.6 ps at SS, hold +12.2 ps at FF, an IR drop of 0.27%
(1.9 mV) and 35.2 mW, which rests on the SRAMs' typical-only model and is an
estimate. The figures it wrote to ``runs/signoff.csv`` equal those of run
*Mended RTL to sign-off* in every column, so the file is unchanged.

.. figure:: third_machine/record_queue_routed.png

   The routed queue of this run, SRAMs in grey

Revision B's stage on the lane before its timing ECO
----------------------------------------------------

The stage of commit ``9882a95`` ran without a stop on a base made from the
lane's routed database (``5_2_route``, the extraction written for its early
views, and a netlist and DEF written from it), at 4 threads in
``build/revision_b`` of another clone. Its synthesis, tapped synthesis and
splice gave the patch of the earlier runs: 817 logic cells and 23 flops,
7,496 endpoints proven equal to revision B. The stage read, at SS on
estimates:

::

   placed: 233 slew and 1 capacitance misses, SS setup -469.4 ps, SS hold 8.7 ps, FF setup 6.0 ps, FF hold -10.5 ps
   design repaired: 91 slew and 0 capacitance misses, SS setup -353.8 ps, SS hold 8.6 ps, FF setup 6.0 ps, FF hold -8.0 ps
   setup repaired: 50 slew and 0 capacitance misses, SS setup -56.2 ps, SS hold 14.0 ps, FF setup 91.1 ps, FF hold -8.0 ps
   timing repaired: 50 slew and 0 capacitance misses, SS setup -44.7 ps, SS hold 22.0 ps, FF setup 91.1 ps, FF hold 8.1 ps
   eco: 3300 nets to route again (crossing, signal)
   eco: above the limit, 1254 cells added or moved against 300, 954 over
   eco: 5185 nets to route again
   eco: 0 gcells over capacity after global routing

It added 1,254 cells (840 of the patch and 414 repair buffers) and moved
none. Its detailed route started on 5,185 nets and stood at 13,727
violations 60% through its first pass, 26 minutes in, when this record was
written. Its result, the repair and the views are not in this record.

Not run
-------

- The lane's timing ECO passes 2 to 4, load and final stages, views and
  sign-off; the top's stages from its clock tree on and its sign-off;
  ``make flat-timing``, ``make clock-skew``, ``make ir-split``, ``make
  checks`` and ``make check-faults``. They run on in ``make signoff``.
- Revision B's stage on the final lane, its repair, views and sign-off,
  and revision B's top, so the 'tool:' rows of its frozen check were not
  tried again.
