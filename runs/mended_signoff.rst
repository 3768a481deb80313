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

The load ECO stage now also swaps the drivers of paths under 3 ps of setup
slack to SLVT, on the extracted wires of the timing ECO's routed database.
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
