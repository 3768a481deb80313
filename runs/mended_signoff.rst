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
