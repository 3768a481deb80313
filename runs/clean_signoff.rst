make signoff on a new machine
=============================

This run is the first ``make signoff THREADS=8`` from a fresh clone into an
empty build folder (a link to a folder outside the checkout), on a machine
that held no earlier build. It was started at commit ``f89b8ec`` and stopped
twice, as set out below. The partitions' results come from commit
``6d7b169``, whose flow differs from ``f89b8ec`` in the ECO stage's pass
sequence and in ``make signoff``'s order of work. The lane ran at 8 threads,
the queue at 4 and the top at 8, and sign-off at 3 cores a level.

The first start could not end within its session. Resumed in a second
session with the load ECO stage (commit ``8718693``), the run signed off all
three levels and passed the database checks, the clock checks and the drop
split over the hierarchy. Flat timing failed by 1.4 ps at SS and 0.4 ps at FF.
Resumed a second time with the top's flat-timing ECO (commit ``cd6ab9c``),
the top signed off again and flat timing passes at SS, TT and FF.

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

Resumed with the load ECO stage
-------------------------------

The lane's capacitance miss was fixed by a stage of its own after the timing
ECO (``5_4_load``, commit ``8718693``). It extracts the timing ECO's routed
database in a session of its own, reads the nets over their capacitance
limit from ``report_check_types``, puts a BUFx4 in SLVT at each such driver
so that the driver sees only the buffer's input, legalizes the buffer alone
and routes the changed nets again. A level with no such net gets the timing
ECO's database unchanged. The timing ECO's stamps did not change, so
``make signoff`` was started again in the same checkout and build folder and
kept every stage up to the timing ECO of both partitions and the top's
synthesis.

::

   eco: _51399_/Y drives 24.13 fF against 23.04 fF
   eco: load_buffer_014050 (BUFx4_ASAP7_75t_SL) after _51399_/Y, 5 pins left on _18622_
   == parser_lane: done (1424 s)
   == record_queue: no net over its capacitance limit (41 s)

The lane's stage took 24 minutes, most of it in the detailed router (100,
47, 47, 3 and 0 violations over its iterations), and the queue's under one.
The lane's final stage then read setup +11.4 ps and hold +9.3 ps.

The lane's first sign-off in this run failed only because the pending row
of its old miss had nothing left to fail (``nothing fails under the pending
row parser_lane:electrical: remove the row``). With the row removed
(``f97c722``, no flow file changed), the lane was signed off again on the
same database:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``parser_lane``
     - ``record_queue``
   * - Verdict
     - ``SIGNOFF PASS``, 27 checks
     - ``SIGNOFF PASS``, 28 checks
   * - Setup slack at SS
     - +11.3 ps
     - +28.6 ps
   * - Hold slack at FF
     - +9.3 ps
     - +12.2 ps
   * - Electrical
     - 13 of 13 items
     - passed
   * - Power at TT on the workload
     - 21.68 mW
     - 35.24 mW
   * - Sign-off time
     - 26 min
     - 23 min

The top
-------

The top's layout started at 21:14 on the new partitions' views and ran at 8
threads beside the partitions' sign-off and revision B's lane stage.

.. list-table:: Stage wall times of the top
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Floorplan, grid and placement
     - 4 min
     - 85.7% starting utilization, setup +14.7 ps on estimates
   * - Clock tree
     - 36 min
     - setup -9.1 ps, hold +10.0 ps on estimates
   * - Global route and repair
     - 16 min
     - no overflow
   * - Detailed routing
     - 34 min
     - 8,914, 885, 469, 4 and 0 violations
   * - ECO, pass 1 (clock re-fit and repair)
     - 33 min
     - routed: setup -16.1 ps, hold -32.4 ps, 75 slew misses; 452 new, 92 resized and 40 removed cells, 3,822 nets routed again
   * - ECO, pass 2
     - 74 min
     - routed: setup +7.1 ps, hold +1.0 ps; 50 new and 69 resized cells, 401 nets, 17 violations left
   * - ECO, pass 3
     - 1 min
     - setup +7.2 ps, hold +1.9 ps, nothing to repair
   * - Load ECO, final stage and GDS
     - 4 min
     - no net over its capacitance limit

The second ECO pass's router stopped on a pin without an access point
(DRT-1231), removed that net's wires and routed again. That route stayed at
17 violations from its 41st to its 64th iteration: 8 M3 spacings and 3
end-of-line keep-outs to VSS, and 6 rechecks, all on six scan enable nets of
``u_pay_slice0`` that the first pass's slew repair had built
(``load_slew8217`` and its siblings, 43 to 72 flops each). ``signoff``'s own
``routing`` and ``lvs`` checks passed on this database.

The database checks (``make -k checks``) passed on this run's levels: the
scan shift through 23, 24 and 141 chains, four-state reset (0 of 23 control
outputs unknown), SLVT share (lane 9.2%, queue 7.1%, top 8.6%), utilization
and channels.

.. figure:: clean_signoff/record_parser_routed.png

   The routed top of this run, after the flat-timing ECO (picture made at commit ``cd6ab9c``)

``signoff`` then signed the top off at 4 cores in 44 minutes, 36 of them in
``drc``:

::

   SIGNOFF PASS record_parser: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: The top and the checks over the hierarchy
   :header-rows: 1

   * - Figure
     - Result
   * - Setup slack at SS, hold slack at FF
     - +7.8 ps, +1.9 ps
   * - Clock latency, clock skew, port skew (``signoff``)
     - 483.4 ps, 95.2 ps, 70.2 ps
   * - Static drop
     - VDD 1.313%, VSS 1.127% against 1.5%
   * - Power at TT on the workload
     - 136.8 mW
   * - ``make clock-skew``, ``core_clk``
     - SS 472.0 to 570.7 ps (skew 98.6 ps), TT 86.0 ps, FF 85.7 ps, PASS
   * - ``make clock-skew``, ``apb_clk``
     - SS skew 99.8 ps, TT 81.0 ps, FF 71.5 ps, PASS
   * - ``make ir-split``
     - top 1.313% against its share of 1.5%, bump to cell 1.602%, PASS
   * - ``make flat-timing``
     - FAIL: setup -1.4 ps at SS, hold -0.4 ps at FF, TT passes

::

   flat_timing SS: setup WNS -1.4 ps, TNS -1.4 ps, worst path desc_ready to u_desc_slice.out_data[364]_reg (151 s)
   flat_timing FF: hold WNS -0.4 ps, TNS -0.4 ps, worst path u_rx_slice1.u_skid.out_data[59]_reg to u_lane1/u_input.skid_data[59]_reg (121 s)

The paths were read in the flat reports. The setup miss starts at the top's
input port ``desc_ready``, whose external delay (530.0 ps) counts from the
register that the SDC picks at the clock's mean arrival. In the flat netlist
that register is one of lane 3's (``u_state.g_entry[0].entry[163]_reg``,
528.7 ps), which the top alone does not see through the lane's view. On the
path itself, ``_18408_`` (AO21x2) drives 32.0 fF to ``out_data[364]_reg``
with 186.8 ps of slew and 64.1 ps of wire. The hold miss runs from the top's
``u_rx_slice1.u_skid.out_data[59]_reg`` (clock at 271.1 ps at FF) into lane
1's ``u_input.skid_data[59]_reg`` (330.6 ps), through an inverter and the
lane's input buffer (65 ps), against 8.0 ps of uncertainty. The eighth pass
read +3.1 ps and +1.0 ps on the same kinds of paths. The top's ECO repairs
hold to 8 ps on its own budgets and ended at +1.9 ps, where no pass had a miss
left to repair. No fix was tried in this run.

The top's ``clock-skew`` figures are within their limits by 1.4 ps
(``core_clk``) and 0.2 ps (``apb_clk``) at SS.

Resumed with the flat-timing ECO
--------------------------------

Both flat misses sit on nets that the top owns, so the fix is a stage of the
top alone (commits ``a0b308c`` and ``cd6ab9c``). The top's load stage now ends
with a flat-timing ECO. It extracts the load ECO's routed top, writes the
logical netlists of the top and of the routed partitions, and times the
hierarchy flat in OpenSTA as ``make flat-timing`` does. On each setup path
under 5 ps it puts a BUFx4 halfway along the top's longest wire. On each hold
path under 5 ps it puts an HB1xp67 at the driver of the top's last net, into
the partition's pin or the top's register, where the setup slack through that
pin is at least 60 ps. Only the new cells are legalized, and only their nets
are routed again. The stage then times the hierarchy flat once more. Its
stamp reads the partitions' final stamps, so only the top's load and final
stages ran again. The partitions, their views and their sign-off runs are
those above.

::

   flat_eco: before FF, 9 paths under 5 ps, worst hold slack -0.4 ps
   flat_eco: before SS, 1 paths under 5 ps, worst setup slack -1.4 ps
   flat_eco: setup -1.4 ps, flat_setup_013087 (BUFx4_ASAP7_75t_SL) halfway from _18408_/Y to u_desc_slice.out_data[364]_reg/D, wire 64.1 ps
   flat_eco: hold -0.4 ps, flat_hold_013088 (HB1xp67_ASAP7_75t_R) before u_lane1/rx_data[59], setup slack through it 775.0 ps
   flat_eco: after FF, 0 paths under 5 ps, worst hold slack 5.0 ps
   flat_eco: after SS, 0 paths under 5 ps, worst setup slack 15.6 ps
   flat_eco: 10 cells added, 0 paths left without a fix

Eight of the hold paths run from a receive slice into a lane's input skid,
and one is a top-internal scan input path (``u_desc_slice.out_data[40]_reg/SI``).
The stage took 26 minutes at 8 threads, 14 of them in detailed routing, which
ended with 0 violations. The final stage and the GDS followed in 4 minutes.
``signoff`` then signed the top off again at 4 cores in 46 minutes:

::

   SIGNOFF PASS record_parser: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: The top and the checks over the hierarchy, before and after the flat-timing ECO
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Top's setup slack at SS, hold slack at FF
     - +7.8 ps, +1.9 ps
     - +25.5 ps, +5.0 ps
   * - Clock latency, clock skew, port skew (``signoff``)
     - 483.4, 95.2, 70.2 ps
     - 483.4, 95.2, 70.2 ps
   * - ``make flat-timing`` setup at SS, TT, FF
     - -1.4, 111.1, 154.2 ps
     - +15.6, +111.1, +154.0 ps
   * - ``make flat-timing`` hold at SS, TT, FF
     - +24.7, +13.5, -0.4 ps
     - +24.7, +13.5, +5.0 ps
   * - ``make clock-skew``, ``core_clk`` skew at SS, TT, FF
     - 98.6, 86.0, 85.7 ps
     - 98.7, 85.9, 85.7 ps
   * - ``make clock-skew``, ``apb_clk`` skew at SS, TT, FF
     - 99.8, 81.0, 71.5 ps
     - 99.8, 81.0, 71.5 ps
   * - ``make ir-split``
     - 1.313%, bump to cell 1.602%
     - 1.313%, bump to cell 1.602%
   * - Database checks (``make -k checks``)
     - PASS
     - PASS, the top's 141 scan chains shift through

The top's own setup rose from +7.8 ps to +25.5 ps because its worst path was
the same ``desc_ready`` path, against the top's own mean arrival. With flat
timing passing, every level reads ``SIGNOFF PASS`` and every check of the
project passes on this run. The hand-off reports of the base revision
(``make reports-base``) were written again from these sign-off runs.

Revision B's lane in this run
-----------------------------

Revision B's lane stage ran with the scripts of ``8718693`` on the clean
run's final lane, beside the top, at 4 threads (3 h 27 min with its repair).
Its patch adds 1,124 cells (304 of them repair buffers), resizes 216 and moves
95, 1,219 cells against the limit of 300. It routed 2,122 nets again and ended
with 1,676 violations, which the repair's route took to 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the stage's route
     - After the repair on extracted wires
   * - Setup at SS
     - -490.7 ps
     - -298.4 ps
   * - Hold at SS, FF
     - -5.5, -27.0 ps
     - -6.3, -28.3 ps
   * - Slew and capacitance misses
     -
     - 32 and 1

The stage's fix from the diagnosis in the record *Revision B ECO on the
routed lane* (base cells kept at their size, new cells started beside their
only load) came after this run started, so it is not in these figures.

Not run, and other open items
-----------------------------

- The run was resumed twice, on changes of flow (the load ECO stage, then
  the top's flat-timing ECO), and its partitions' stages before the first
  change come from the first start, as set out above. The pending row of the lane's old miss was removed while the
  run went on, and the lane was signed off again by hand on the same
  database.
- Revision B's top sign-off stopped on its ``frozen`` check as before
  (``error run: frozen.start is the final layout itself``), under its
  'tool:' pending row. ``checks/frozen_copy.sh`` was run by hand on this
  run's databases and found revision B's top database, DEF, netlist and SPEF
  equal to the base top's; with one netlist line added it fails, and a
  missing SPEF fails it too. ``make signoff`` now runs it after
  ``make revision-b-top``.
- A stage cut by the machine itself stopping can still leave an output that
  looks current.
