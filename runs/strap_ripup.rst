Lane timing ECO resumed, and revision B across the strap pairs
==============================================================

This run went on with the build folder of run *Rebuild on a new machine,
and revision B judged at global route* on the same machine. It finished the
lane's timing ECO, its final stage and views, and the top's detailed route.
It then found why revision B's patch misses setup on its global routes, and
changed the revision B stage to fix it. The rebuilt lane reads ``SIGNOFF
PASS``. ``make signoff`` was still running when this record was written (the
queue's sign-off, the top's ECO, and revision B's stage on the final lane).
For the queue and the top, the signed-off figures of run *Mended RTL to
sign-off* stand.

The lane's sign-off
-------------------

``make signoff`` then signed the rebuilt lane off with signoff 1.6d in 63
minutes (3 jobs, beside the top's ECO and revision B's stage):

::

   SIGNOFF PASS parser_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

It reads setup +0.5 ps at SS, hold +12.0 ps at FF, and an IR drop of 0.28%
(1.9 mV). Power is 22.1 mW, of which 9.3 mW in the SRAMs; it rests on the
SRAMs' typical-only model and is an estimate. These are the lane's figures of
run *Mended RTL to sign-off*, now from an empty folder on another machine.

The lane's timing ECO
---------------------

The previous session ended in the second of the stage's four passes. Pass 1
had written its database, and ``make`` would have taken that database for the
stage's result (see *What the stop showed* below). The passes from 2 on were
therefore run by hand, with the command that the make rule runs
(``ECO_PASS=2`` to ``4``, 8 threads), and ``make signoff THREADS=8`` then
went on from the load stage. Every pass gave the figures of run *Mended RTL
to sign-off* to the last digit:

.. list-table:: The lane's timing ECO, SS, on extracted wires
   :header-rows: 1

   * - Pass
     - Routed
     - After SLVT swaps
     - After repair, on estimates
     - Wall time here
   * - 1 (previous session)
     - -115.9 ps, 90 slew misses
     - -61.4 ps
     - +12.1 ps
     - 154 min
   * - 2
     - -29.4 ps, 18 slew misses
     - +3.1 ps
     - +20.3 ps
     - 90 min
   * - 3
     - -1.7 ps, 6 slew misses
     - +1.4 ps
     - +18.7 ps
     - 50 min
   * - 4
     - -5.4 ps, 6 slew misses
     - +1.3 ps
     - +18.0 ps
     - 57 min

The load stage then swapped 30 cells to SLVT and read +0.5 ps of setup and
+12.0 ps of hold, as in run *Mended RTL to sign-off*. The final stage reads:

::

   worst slack max 0.5
   worst slack min 12.0
   tns max 0.0
   Design area 9803 um^2 61% utilization.

The worst path is the same, ``u_locator.length_pending_reg`` into
``pay_mark[5]_reg``. The load stage, the final stage and GDS took 6.5
minutes, and the views of both partitions 6.4 minutes. Pass 2 ran beside the
top's detailed route (8 threads) and a revision B trial (4 threads), on 15
cores, so its time is longer than it would be alone.

The top's detailed route
------------------------

The top's route ran on the partitions' early views beside the lane's ECO, in
87 minutes of detailed routing. Its global route read -133.0 ps before repair,
and the router's violation counts were 9,057, 848, 487, 21, 4, 4 and 0, as in
run *Mended RTL to sign-off*. The top's ECO on the final views started at the
end of this run.

Revision B across the strap pairs
---------------------------------

The previous record found revision B's stage at -455.6 ps on its global
routes, with 63 gcells over capacity in three columns on the M5 strap pairs
at x 109.8, 115.2 and 120.6 um. A probe (``runs/strap_ripup/probe.tcl``)
loaded the stage's placed patch from that run, routed the changed nets
globally as the stage does, and read their guides. It gave the same -455.6
ps. The worst path's net ``eco_b_net_253`` runs from ``eco_b_cell_290``
(x 124, y 6 um) to ``eco_b_cell_293`` (x 105, y 10 um). Its guide went
north to the lane's top edge and back, about 270 um of route for a
connection of 23 um. The wire delay on it was 269.8 ps, and the slew
reached 939 ps at ``eco_b_cell_293/A1``:

::

     1    5.0  596.7  177.0 1104.3 ^ eco_b_cell_290/Y (AND5x1_ASAP7_75t_L)
               939.4  269.8 1374.1 ^ eco_b_cell_293/A1 (AOI21x1_ASAP7_75t_L)

The lane routes signals on M2 to M5, so M2 and M4 are its only horizontal
layers. At each pair of M5 supply straps, every 5.4 um, the via stacks down
to the rails leave only a few horizontal tracks, and the congestion report
showed capacities of 0 to 5 there. In the patch's region the base lane's
wires already use those tracks. A net of the patch that must cross a strap
pair finds no track there and goes round, up to the top of the lane. The
other strap pairs have the same few tracks. Why only these three overflowed
was not measured. The middle 80% of the patch's logic cells lie between
x 90.3 and 134.7 um, across them.

.. figure:: strap_ripup/eco_b_net_253_guides.png

   Global-route guides of ``eco_b_net_253`` over the lane, with the M5 strap
   pairs in grey and the two SRAMs outlined: red with the stage's settings,
   blue with the base nets across the patch's region routed again.
   Drawn by ``flow/pnr/guide_picture.py`` from the probe's guide files.

The probe then tried the two levers that the diagnosis points at: the
routing margin, and the base wires in the patch's region. All rows use the
same placed patch, and all times are at SS on global routes for the routed
nets and the base lane's extraction for every other net:

.. list-table:: Revision B's global route on the lane before its timing ECO
   :header-rows: 1

   * - Global route
     - Setup
     - Gcells over capacity
     - Slew misses
     - Guides of the patch's nets
   * - Stage's settings: margins of 15%, 30% on M2 and 20% on M3, base
       wires kept
     - -455.6 ps
     - 63
     - 56
     - 41,914 um
   * - No margin, base wires kept
     - -320.4 ps
     - 0
     - 22
     - 25,496 um
   * - No margin, 3,571 base nets in x 95 to 135 um, y 0 to 60 um routed
       again
     - -8.2 ps
     - 0
     - 0
     - 17,859 um
   * - No margin, 3,280 base nets in the box that the stage now uses
       (x 80.3 to 144.7 um, y -6.5 to 37.5 um) routed again
     - -21.4 ps
     - 0
     - 0
     - 17,801 um
   * - Stage's margins, 3,571 base nets routed again
     - stopped after 16 minutes, still working on congestion
     -
     -
     -

The guide lengths are those of the stage's 1,885 changed nets, read by
``runs/strap_ripup/guide_length.py``, which adds the lengths of each net's
guide boxes, so they are rough. Slew misses are the pins over the slew
limit. A setting of ``-critical_nets_percentage 10`` gave the same figures as
without it, in both the probe that kept the base wires and the probe that
routed the base nets again.

The stage now does what the fourth row does (commit ``9882a95``). After
placing and repairing the patch it marks for routing, with the patch's nets,
every base signal net whose pins span 3 um or more and whose pin box meets
the box of the middle 80% of the patch's logic cells, grown by 10 um on each
side (``ECO_RIP_MARGIN``, ``ECO_RIP_SPAN``). Its global route takes no
margin off the layers. The stage's cell count does not change, since a net
routed again adds and moves no cell. Its detailed route now has about 5,200
nets to route instead of 1,885.

The stage with this change started on the final lane inside ``make
signoff``. Its result was not in when this record was written, and neither
was revision B's repair, views or sign-off.

What the stop showed
--------------------

Each pass of the timing ECO writes ``5_3_eco.odb`` again. A run stopped in
pass 2 therefore left pass 1's database newer than the stage's stamp, and
``make`` took it for the stage's result. The rule now keeps the running pass
in ``5_3_eco.pass`` and removes it after the last pass (commit ``061e386``).
With that file present ``make`` runs the stage again: from the stopped pass
when the database is newer than the stage's stamp and its routed input,
and from pass 1 when either of them changed. It was tried with a stand-in
for ``openroad`` in a scratch build folder:

- a run killed as a whole in pass 3 went on from pass 3;
- the call after it found the stage up to date;
- with the stamp made newer, the stage started again at pass 1.

The top's ECO in this run started under the old rule.

Not run
-------

- The queue's sign-off was running at the end of this record. The top's ECO, its final stage, its sign-off, ``make
  flat-timing``, ``make clock-skew``, ``make ir-split`` and ``make
  check-faults`` did not run.
- Revision B's stage on the final lane with the change, its repair, views
  and sign-off, and revision B's top, so the 'tool:' rows of its frozen check
  were not tried again.
- The detailed route of the changed stage. Its figures so far come from
  global routes only.
