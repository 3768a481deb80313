Mended RTL to sign-off
======================

This run takes the mended RTL of run *RTL mends after freeze* through layout
and sign-off at every level. The lane is that run's lane of ``bc787c4``,
routed in detail to 0 violations, whose timing ECO was started again from its
routed database. The queue is that run's queue. The RTL and the flow of both
partitions up to the timing ECO are the same at ``bc787c4`` and at the
commits of this run, so their stamps held and no earlier stage ran again.
The lane ran at 8 threads, the queue at 4 and the top at 8.

The lane's timing ECO
---------------------

On its routed database the lane read -115.9 ps at SS. The worst path ran
from ``l6_capture_position[0]_reg`` through three placement buffers of 20,
77 and 41 loads and a carry chain into ``u_capture.header[0][99]_reg``. Of
its 1,089 ps, 226 ps lay on one wire: ``place5283`` (BUFx2 in LVT) drove
39.0 fF to a single AO21 at a slew of 188.8 ps, a net that global routing
had read as short.

::

   2   39.0  188.8   56.4 1113.6 v place5283/Y (BUFx2_ASAP7_75t_L)
   1    1.0   26.6  225.7 1339.3 v _75038_/Y (AO21x1_ASAP7_75t_L)
                            -115.9   slack (VIOLATED)

The stage's four passes read, on extracted wires:

.. list-table::
   :header-rows: 1

   * - Pass
     - Routed
     - After SLVT swaps
     - After repair, on estimates
     - Cells changed, nets routed again
     - Time
   * - 1
     - -115.9 ps, 90 slew misses
     - -61.4 ps
     - +12.1 ps
     - 44 new, 34 resized, 2 removed; every net but the clock's
     - 72 min
   * - 2
     - -29.4 ps, 18 slew misses
     - +3.1 ps
     - +20.3 ps
     - 10 new, 74 resized; 325 nets
     - 33 min
   * - 3
     - -1.7 ps, 6 slew misses
     - +1.4 ps
     - +18.7 ps
     - 17 new, 44 resized; 232 nets
     - 23 min
   * - 4
     - -5.4 ps, 6 slew misses
     - +1.3 ps
     - +18.0 ps
     - 11 new, 16 resized; 115 nets
     - 22 min

Hold stayed between +11.2 and +13.5 ps. Each pass after the first ended
with setup met on the swaps alone, but the slew misses on one net started a
repair, and its route took the changed nets' paths from +18 ps on estimates
to between -1.7 and -5.4 ps. The final stage then read -7.2 ps at SS, at
``pay_mark[5]_reg`` behind ``u_locator.length_pending_reg``, with -25.0 ps
in all.

Where setup misses on the extracted wires of the timing ECO's routed
database, the load ECO stage now swaps the cells on paths under 3 ps of
setup slack to SLVT, round by round, until the worst path has 3 ps or no
cell left to swap.
Swaps change no wire, so nothing is routed again. On the lane 30 cells were
swapped, and the stage stopped when the worst paths held no cell left to
swap:

::

   threshold swap round 0: 5 cells to SLVT, worst setup slack -3.7 ps
   threshold swap round 4: 10 cells to SLVT, worst setup slack 0.5 ps
   threshold swap round 5: 0 cells to SLVT, worst setup slack 0.5 ps
   eco: 30 cells to SLVT, worst setup slack 0.5 ps, worst hold slack 12.0 ps

The stage's first form took the margin in seconds for the path search, which
reads the SDC's unit (ps), and it stopped at +0.1 ps. The queue has no path
under the margin, and its stage copied the database as before.

.. figure:: mended_signoff/parser_lane_routed.png

   The routed lane of this run

The top on early views
----------------------

The top's floorplan, grid, placement, clock tree, global route and detailed
route now run on the partitions' early views. These are written by the
views' own script from each partition's routed database before its timing
ECO, in ``build/early``. The top's stages from the timing ECO on read the
final views. The top's clock re-fit in its first ECO passes measures each
partition's clock pin against the final views, and its ECO stage first
requires each early abstract to equal the final one. In this run both
abstracts were equal, and the queue's early Liberty at SS, TT and FF was
also equal to its final Liberty. The check fails when a LEF differs, and
when a file is missing.

The top's early stages took 94 minutes beside the lane's timing ECO, which
they would otherwise have waited for.

.. list-table:: Stage wall times of the top
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 8 s
     - 21,038 cells
   * - Floorplan, grid and placement
     - 6 min
     - 85.7% starting utilization, setup +11.3 ps on estimates
   * - Clock tree
     - 46 min
     - setup +0.7 ps, hold +9.2 ps on estimates
   * - Global route and repair
     - 8 min
     - no overflow; setup -133.0 ps before repair, +13.5 ps after
   * - Detailed routing
     - 35 min
     - 9,057, 848, 487, 21, 4, 4 and 0 violations
   * - ECO, pass 1 (clock re-fit and repair), on the final views
     - 61 min
     - routed: setup -33.4 ps, hold -14.3 ps; 258 new, 110 resized and 26 removed cells, 2,530 nets routed again
   * - ECO, pass 2 (clock re-fit and repair)
     - 29 min
     - routed: setup +14.4 ps, hold +0.3 ps; 30 new and 54 resized cells, 214 nets
   * - ECO, pass 3
     - 1 min
     - setup +24.2 ps, hold +6.1 ps, nothing to repair
   * - Load ECO
     - 1 min
     - setup met, so no swap; no net over its capacitance limit
   * - Flat-timing ECO
     - 38 min
     - flat hold -3.7 ps at FF on 55 paths into the top's payload slices before, +4.5 ps after; 55 delay cells
   * - Final stage and GDS
     - 3 min
     - setup +24.2 ps, hold +6.1 ps

The first ECO pass measured the partitions' clock pins against the final
views. Lane 0 arrived 18.9 ps before the target of 518.6 ps and lane 2 17.1
ps after it, and the pass put a buffer ahead of lane 0 and took one off lane
2's chain. After the second pass's re-fit the lanes and the queue lay within
3 ps of the target, except lane 0 at +12.3 ps, whose last chain buffer the
pass resized.

The flat-timing ECO left 12 setup paths under its margin of 5 ps, all inside
the lanes with no net of the top on them. The worst is the lane's own +0.5 ps
at ``pay_mark[5]_reg``, four times over.

.. figure:: mended_signoff/record_parser_routed.png

   The routed top of this run, partitions in grey

Sign-off
--------

``signoff`` signed off the lane and the queue at 3 and 2 cores while the top
was built, and the top at 8 cores in 26 minutes, most of them in ``drc``.
The checks over the hierarchy and the database checks then ran on these
databases.

::

   SIGNOFF PASS parser_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS record_queue: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS record_parser: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``parser_lane``
     - ``record_queue``
     - ``record_parser``
   * - Setup slack at SS
     - +0.5 ps
     - +28.6 ps
     - +24.1 ps
   * - Hold slack at FF
     - +12.0 ps
     - +12.2 ps
     - +6.1 ps
   * - Clock latency, clock skew, port skew
     - 261.2, 48.3, 20.2 ps
     - 295.9, 63.5, 33.7 ps
     - 481.9, 59.1, 34.0 ps
   * - Static drop
     - 0.275%
     - 0.271%
     - 1.276%
   * - Power at TT on the workload
     - 22.05 mW
     - 35.24 mW
     - 138.17 mW
   * - Cell area
     - 6,948.6 um2
     - 4,224.4 um2
     - 4,811.1 um2

.. list-table:: Checks over the hierarchy and of the databases
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - PASS; setup +0.5 ps at SS (the lane's own ``pay_mark[5]``), hold +4.5
       ps at FF (lane 1's ``pay_mark[26]`` into ``u_pay_slice1``)
   * - ``make clock-skew``, ``core_clk``
     - PASS; SS 483.0 to 558.7 ps (skew 75.8 ps), TT 73.6 ps, FF 76.1 ps
   * - ``make clock-skew``, ``apb_clk``
     - PASS; skew 62.4, 61.3 and 59.1 ps at SS, TT and FF
   * - ``make ir-split``
     - PASS; top 1.276% against its share of 1.5%, bump to cell 1.551%
   * - Scan shift, reset, SLVT share, utilization, channels
     - PASS; 23, 24 and 141 chains; 0 of 23 control outputs unknown after
       reset; SLVT 11.8%, 7.1% and 6.9%; the lane 52.9% at its grid and
       60.6% final, the queue 54.4% and 58.2%; 16 channels, none over 12 um

The top's setup fell from +25.5 ps in run clean_signoff to +24.1 ps, and its
hold rose from +5.0 to +6.1 ps. The hierarchy's clock skew fell from 98.7 to
75.8 ps at SS, with the partitions' pins within 3 ps of the top's target
after the re-fit. ``make check-faults`` was not run on these databases.

Revision B
----------

Revision B's gate patch was written for the lane before the mends. On the
mended lane's netlist the splice first stopped before its proof, because
three nets that the patch reads are now synthesized differently:

- The verdict ``ahead[31] && behind >= length`` has no net of its own. The
  taps now expose ``behind >= length`` alone, and the patch forms the rest.
- Bit 0 of ``behind`` has no net. The splice rebuilds it from
  ``expected[0]`` and ``segment_seq[0]`` with one XOR.
- The advance is a NOR2 of the two inverted stall terms, no longer an AND2.
  The splice accepts a NOR2, and the stall logic drives the terms in that
  polarity.

The proof then failed on 34 endpoints (the 32 data pins of ``g_stage[4]``
and ``last_fields`` bits 18 and 28), because the mended fault patch leaves a
setup or resync uncancelled. The patch's two cancel terms now read
``u_seq_check.last_replace_reg``. On the final lane of this run:

::

   splice: proof: 7496 endpoints compared with revision B, 0 not proven equal
   splice: patch: 817 logic cells and 23 flops to add, 194 pins to reconnect, 67 cells to remove

The stage's global route overflowed about 90 gcells by one or two tracks
around the patch's cells (x 115 to 121 um, y 0 to 25 um) and stopped on
GRT-0116. It now leaves that overflow to the detailed router, which ended
with 0 violations. The stage added 1,278 cells (840 of the patch and 438
repair buffers) and moved none, and its netlist proves equal to revision B.

::

   eco: 93 gcells over capacity after global routing
   eco: 0 routing violations
   routed: 86 slew and 4 capacitance misses, SS setup -486.6 ps, SS hold 15.6 ps, FF setup 69.1 ps, FF hold 6.4 ps

The worst path runs from ``g_stage[3].u_stage.conn[0]_reg`` into
``g_stage[4].u_stage.data[24]_reg``. A base AOI21x1 (``_40794_``) now
drives 39.6 fF at a slew of 418.5 ps, and the patch's AND4 behind it waits
178.9 ps on its wire. The repair on extracted wires read -228.9 ps on
estimates and was routing its 373 changed nets when this record was
written. Its result, revision B's views and its sign-off did not run in this
run, and revision B's top was not built.

Not run
-------

- Revision B's repair, views and sign-off, and revision B's top with its
  sign-off, so the frozen check's 'tool:' rows were not tried again.
- ``make check-faults`` on this run's databases.
- The timing ECO stage with the swap procedure read from ``swaps.tcl``
  (commit ``68ea862``, after this run's layout). The procedure is the one the
  stage held before, with a margin of 0, but the move renews the stamps of
  every level's ECO stage, so a build started at or after that commit runs
  them again.
- One ``make signoff`` from an empty build folder at one commit. The
  partitions' stages up to the timing ECO come from run *RTL mends after
  freeze* at ``bc787c4``, whose flow for those stages is unchanged.
