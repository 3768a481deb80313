Rebuild on a fourth machine, and revision B's detailed route stalls
===================================================================

The build folder of run *Rebuild on a third machine, and the queue signed off
again* was not kept. ``make signoff THREADS=8`` started again from an empty
build folder at commit ``972424e`` on another machine of the same kind, and
went on at ``02f6b13`` once the partitions were routed (the restart cost the
first minute of the lane's timing ECO and of the top's floorplan). Revision
B's stage ran beside it, in a build folder of its own, on
the lane's routed database from before the timing ECO. At 21:57, 22:18 and
22:28 the kernel killed three OpenROAD sessions of 18 to 20 GB each for
memory: the lane's third ECO pass, revision B's stage and a probe of it. Four
sessions of that size had run at once on the machine's 48 GB. The lane's
timing ECO started again from its first pass (commit ``cca3503`` keeps a
finished pass's database from now on), and this record was written while it
ran.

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
     - 1 min
   * - Lane floorplan, grid and placement
     - as before
     - 9 min
   * - Lane clock tree
     - setup -6.2 ps, hold +9.5 ps on estimates
     - 8 min
   * - Lane global route and repair
     - no overflow
     - 21 min
   * - Lane detailed routing
     - 24,383, 5,491, 5,291, 313, 19, 16, 16 and 0 violations
     - 63 min
   * - Partitions routed (``route-partitions``)
     - passed; the queue's final stage read +28.1 ps and +12.2 ps
     - 1 h 44 min
   * - Lane timing ECO, pass 1
     - routed -115.9 ps, -61.4 ps after SLVT swaps, +12.1 ps after repair
       on estimates; 54,238 nets routed again
     - 2 h 3 min with pass 2, beside revision B's stage and the top's
       early stages
   * - Lane timing ECO, pass 2
     - routed -29.4 ps, +3.1 ps after swaps, +20.3 ps after repair; 10 new
       and 74 resized cells, 325 nets routed again
     - see pass 1
   * - Lane timing ECO, pass 3
     - routed -1.7 ps, +1.4 ps after swaps, +18.7 ps after repair; 17 new
       and 44 resized cells; killed for memory in its route
     - not finished

This machine ran the lane's detailed route in 63 minutes, about the 66 of
run *RTL mends after freeze*, so it is of the faster kind.

A failed pass deleted the last database
---------------------------------------

When the third pass was killed, make deleted ``5_3_eco.odb``, the database
of the second pass, since the Makefile deletes the target of a failed
recipe. The next make found no database and ran the stage from its first
pass, at the 4 threads of the views step, which would not repeat the
signed-off layout, and that run was stopped. Commit ``cca3503`` marks each
level's ``5_3_eco.odb`` precious, so a failed or stopped pass leaves the last
finished pass's database, and the rule of commit ``061e386`` goes on from
the stopped pass. A make file that writes a target and fails was seen to
lose its target without the mark and keep it with it.

Revision B's stage on the lane before its timing ECO
----------------------------------------------------

The stage (unchanged since ``9882a95``) ran at 8 threads, at lower priority than the lane,
on a base made from the lane's routed database (``5_2_route``), the
extraction of its early views and a netlist written from it. The splice
gave the patch of the earlier runs, 817 logic cells and 23 flops, 7,496
endpoints proven equal to revision B, and the stage read as in run
*Rebuild on a third machine*: -44.7 ps at SS after its repair on
estimates, hold +22.0 ps, 1,254 cells added and none moved, 3,300 base
nets across the patch's region (x 80.3 to 144.7 um, y -6.5 to 37.5 um)
and 5,185 nets in all routed again, no gcell over capacity after global
routing.

Its detailed route did not converge:

- The first attempt went from 22,323 violations to 4,165 in its first
  iteration (12 and 14 minutes). In the second, the router stopped with
  DRT-1231: the base flop pin ``u_input.l0_data[30]_reg/SI`` had no access
  point.
- The stage's retry removed that net's wires and routed again from the
  start: 26,495, 8,329, 7,103 and 5,384, and from its fourth iteration to
  its eighteenth between 4,373 and 5,243, the later iterations about 2
  minutes each. It was killed for memory in its nineteenth iteration, so no router
  report was written and the markers' places are not known.
- The first iteration's 4,165 were mostly on M2 to M4: shorts (1,026 on
  M2, 393 on M4, 170 on M3), end-of-line keep-outs (786 on M2) and metal
  spacing (288 on M3, 237 on M2, 205 on M4). The retry's tenth iteration had
  the same mix.

In run *Revision B ECO on the routed lane* the stage of the patch before the
mends, with no base net across its region routed again, went from 7,291 violations to 0 in 13
iterations. What keeps this one from converging was not found. The cell
density of the placed patch (``eco/revision_b_density.tcl``, 5.4 um bins,
the M5 strap pitch) does not explain it by itself: the bins that took most
new cells hold cells on 89% (x 118.8, y 0 um, 79 new cells, 776 signal
pins) and 96% (x 91.8, y 10.8 um, 42 new cells) of their area, but bins
of the base with no new cell reach 96% too (x 37.8, y 10.8 um). The mean
is 55% over the 120 bins with new cells and 51% over the other 346.

.. figure:: fourth_machine/revision_b_placed.png

   Revision B's stage of this run on the lane before its timing ECO, placed
   and repaired: its 1,254 new cells in orange, the lane's cells shaded by
   density, SRAMs in grey (``eco/revision_b_density.tcl`` with ``BOXES``,
   drawn by ``flow/pnr/picture.py``)

A probe that kept two free sites on each side of every cell that the stage
legalized, a change not kept in the tree, took those two bins to 87% and
94%, read -26.4 ps after its repair on estimates with 1,398 cells added,
and was killed for memory in its first routing iteration.

Not run
-------

- The lane's timing ECO past pass 3, its load and final stages, views and
  sign-off; the top from its clock tree on and its sign-off; ``make
  flat-timing``, ``make clock-skew``, ``make ir-split``, ``make checks``
  and ``make check-faults``. They run on in ``make signoff``.
- Revision B's stage on the final lane, its repair, views and sign-off,
  and revision B's top, so the 'tool:' rows of its frozen check were not
  tried again.
