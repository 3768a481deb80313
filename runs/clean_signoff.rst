make signoff on a new machine
=============================

This run is the first ``make signoff THREADS=8`` from a fresh clone into an
empty build folder (a link to a folder outside the checkout), on a machine
that held no earlier build. It was started at commit ``f89b8ec`` and stopped
twice, as set out below. The partitions' results come from commit
``6d7b169``, whose flow differs from ``f89b8ec`` in the ECO stage's pass
sequence and in ``make signoff``'s order of work. The lane ran at 8 threads,
the queue at 4 and the top at 8, and sign-off at 3 cores a level.

The run could not end within the session. The top's layout was still in its
stages when the session ended, so the top's sign-off, revision B's top and
the checks over the hierarchy did not run here.

Stops and restarts
------------------

The first start ran synthesis, floorplan, power grid and placement of both
partitions and the queue's tree stage. After 9 minutes it was stopped to take
a new order of work in ``make signoff``: revision B's lane is now built beside
the partitions' sign-off, and the two tops' sign-off runs go side by side with
the database checks. Started again at ``236c31f``, the stages already made
were kept by their content stamps.

At the lane's second ECO pass the kernel killed OpenROAD:

::

   == parser_lane: pass 2 (3283 s)
   Error: eco.tcl, 615 child killed: kill signal
   Out of memory: Killed process 19885 (openroad.bin) total-vm:20481564kB, anon-rss:19636708kB

The ECO stage started each later pass from inside the pass before it, so the
first pass's session kept its own database (16.8 GB) while the second loaded
another, beside a revision B trial of 17.4 GB on the same machine. make then
took the first pass's ``5_3_eco.odb`` as current, because the stage had
already written it, and went on to the final stage and the views. The run was
stopped there. Two changes followed (``6d7b169``):

- ``eco.tcl`` names the next pass in ``5_3_eco.next`` and ends, and the
  stage's recipe starts the passes one after another. One database is in
  memory at a time (20.2 GB for the lane at the largest reading).
- ``.DELETE_ON_ERROR`` removes what a failed recipe wrote, so that a stage
  that stopped half way runs again when ``make signoff`` is started again.

The change to ``eco.tcl`` renewed the ECO stage's stamp, so both partitions'
ECO stages and everything after them ran again from their routed databases.

Partitions
----------

.. list-table:: Stage wall times
   :header-rows: 1

   * - Stage
     - ``parser_lane`` (8 threads)
     - ``record_queue`` (4 threads)
   * - Synthesis
     - 36 s, 43,024 cells
     - 7 s, 15,745 cells
   * - Floorplan, grid and placement
     - 4 min
     - 2 min
   * - Clock tree
     - 6 min
     - 5 min
   * - Global route and repair
     - 8 min, no overflow
     - 4 min, no overflow
   * - Detailed routing
     - 43 min, 21,734, 4,698, 4,345, 181, 38 and 0 violations
     - 40 min, 8,618, 1,771, 1,410, 128, 3 and 0 violations
   * - ECO
     - 62, 20, 19 and 27 min in four passes
     - 1 min, nothing to repair
   * - Final stage and GDS
     - 2 min
     - 2 min
   * - Views at SS, TT and FF
     - 3 min for both
     -

The lane's detailed routing went through the same violation counts as on
the sixth pass, and the queue's synthesis gave the same cell count as the
clean run. The lane's ECO passes read, on extracted wires:

.. list-table::
   :header-rows: 1

   * - Pass
     - Routed
     - After swaps and repair
     - Cells changed, nets routed again
   * - 1
     - setup -48.9 ps, hold +9.3 ps, 89 slew misses
     - setup +12.2 ps on estimates
     - 18 new and 11 resized, every net routed again
   * - 2
     - setup -29.2 ps, 43 slew and 2 capacitance misses
     - setup +23.5 ps
     - 14 new and 30 resized, 401 nets
   * - 3
     - setup +7.4 ps, 1 capacitance miss
     - setup +13.2 ps
     - 11 new and 44 resized, 162 nets
   * - 4
     - setup +10.2 ps, 1 capacitance miss
     - setup +14.4 ps
     - 2 new and 6 resized, 21 nets

The final stage read setup +10.6 ps and hold +9.3 ps on the lane, and
setup +28.1 ps and hold +12.2 ps on the queue.

Sign-off of the partitions
--------------------------

``make signoff`` signed off both partitions at 3 cores each. The queue was
also signed off once by hand on the same database, with the same verdict.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``parser_lane``
     - ``record_queue``
   * - Verdict
     - ``SIGNOFF FAIL``, 26 checks passed, ``electrical`` failed
     - ``SIGNOFF PASS``, 28 checks
   * - Setup slack at SS
     - +10.0 ps
     - +28.6 ps
   * - Hold slack at FF
     - +9.3 ps
     - +12.2 ps
   * - Cell area, wire length
     - 6,676.6 um2, 437,882 um
     - 4,224.4 um2, 417,450 um
   * - Power at TT on the workload
     - 21.68 mW
     - 35.24 mW
   * - Sign-off time
     - 25 min
     - 24 min

::

   fail capacitance/func/SS: 1 pins over; worst _51399_/Y 23.53 fF (at most 23.04)
   fail capacitance/func/FF: 1 pins over; worst _51399_/Y 24.13 fF (at most 23.04)

The lane's fourth ECO pass read this one miss on extracted wires (``routed:
worst setup slack 10.2 ps, worst hold slack 9.4 ps, 0 slew and 1 capacitance
misses``). Its ``repair_design`` runs on placement estimates, where the net
is under the limit, and reported the net repaired with no cell changed. The
margin repair that the stage gives nets over the slew limit was tried on the
final database with this net listed, and changed nothing either. A repair of
load misses on extracted wires, such as sizing the driver up, is not written
yet. The seventh pass's lane, built through the same stages partly by hand,
passed.

Not run, and other open items
-----------------------------

- The top's layout started at 19:04 on the new partitions' views and was in
  its clock tree stage when the session ended. Its sign-off, revision B's
  top, ``make -k checks``, ``make flat-timing``, ``make clock-skew`` and
  ``make ir-split`` did not run.
- Revision B's lane stage ran with the patch of commit ``6d7b169`` (mapped
  for area) and had not ended.
- The full run, measured here up to the partitions' sign-off, needs about
  2 h 15 min for the partitions and their views. With the top's layout at
  about 2 h and the sign-off runs and checks after it, it fits one session
  only if started at its beginning. ``make signoff`` started again in the
  same checkout and build folder keeps every stage whose stamp still
  matches, and a stage that a failed or stopped recipe left half written is
  removed and runs again. A stage cut by the machine itself stopping can
  still leave an output that looks current.
