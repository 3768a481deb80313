Seventh pass: the lane's ECO stage in passes, and the top on the rebuilt partitions
===================================================================================

This pass took the sixth pass's routed lane through a reworked ECO stage, in
the clean run's clone (``make gds-parser_lane THREADS=8``; the later passes of
the stage were started by hand on the saved result of the one before, with the
committed script, as noted in each section), and rebuilt the top from its
floorplan on the sixth pass's queue and lane, in a clone of its own
(``make gds-record_parser THREADS=8``, with the partitions' views and GDS held
by ``-o``). The lane's views for the top were first written from the sixth
pass's final lane, whose pins and abstract the ECO stage does not change; the
ECO passes' final views replaced them before the top's own ECO stage.

The lane's ECO stage
--------------------

The sixth pass's lane read -60.9 ps of setup and 89 slew misses at SS after
routing, and -25.5 ps after the SLVT swaps. Its ECO repair made 3 new cells and
3 resized ones, and 73 cells changed nets. Routing those 163 nets again stopped
at 614 violations, with no progress after the fourth iteration, and the final
extraction read -10.7 ps. Three causes were found in that run and fixed in the
stage; a fourth run showed where routing the changed nets alone fails on this
lane.

Hold buffers on setup paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final worst path ran from ``pay_ready`` to the enable of
``u_capture.u_gate_header.u_icg`` through ``hold13817`` (HB4xp67, 106.9 ps at
SS), which the tree stage's hold repair had put on the port's net on placement
estimates. On the final extraction every path through that buffer kept
53.3 ps of hold at FF, against its 35.3 ps there. The stage now looks at the
ten worst setup paths of each endpoint within the hold margin plus 5 ps, and
takes out each hold buffer whose hold slack covers its delay and that margin:

::

   eco: hold buffer hold13817 removed, hold slack 17.8 ps after it
   eco: hold buffer hold12940 removed, hold slack 21.2 ps after it

The first version called ``remove_buffers`` with a list of instances. It read
the list as one name, found no cell, and removed every buffer of the lane
(``RSZ-0026 Removed 12660 buffers``); the stage then stopped on a missing pin
before saving. By name, one at a time, it left the buffer in place after the
threshold swaps, which the stage's own check caught. The stage now moves the
buffer's loads onto its input net in the database, and was run once in a
session like the stage's on the routed lane, where it removed exactly the two
buffers.

Slew misses on extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed lane's misses sat on a BUFx10 (``place5203``) with 79 loads in
14 x 15 um, at up to 349 ps, and on nets of four loads over 40 to 60 um, which
``repair_design`` reads from their Steiner estimates as under the limit, so it
left them. Sizing their drivers up, four steps on the routed lane (a trial in a
session like the stage's), left 50 of 77 misses, since the 79-load net is
limited by its wire. The stage now repairs the nets that miss on extracted
wires alone: every other net is held (``dont_touch``), with a 40% slew margin
and a fanout limit of 16, so that their estimates count:

::

   eco: 5 nets over the slew limit on extracted wires
   [INFO RSZ-0038] Inserted 17 buffers in 5 nets.
   repaired: worst setup slack 10.9 ps, worst hold slack 9.3 ps, 0 slew misses

Routing the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~

The sixth pass's violations sat in the lane's densest region, 211 of them on
the three new buffers' nets, routed along rows up to 10 um outside their pins.
The global route that the stage started incrementally had no route of the
other nets in that session, so the stage was changed to route the whole design
globally. With that, on the same repair plus the slew buffers (353 nets),
detailed routing stopped at 1,356 violations, without progress after its sixth
iteration, in x 100 to 140 um and y 40 to 80 um, between new nets, untouched
ones, VDD and VSS. The final read -11.6 ps on the same ICG enable. Routing the
changed nets alone does not converge on this lane where its changes fall in
that region.

The lane's routing stage, from the same placement and guides without wires,
had ended with none. The stage's first pass now keeps the clock tree's wires
only and routes every other net again from a fresh global route
(``ECO_ROUTE_ALL``, on for the lane). Its later passes repair that route on
its own extracted wires and route only the nets that they change, each pass
stopping at once where nothing is left to repair. The first pass's repair
works to a margin of 12 ps, the later ones to 25 ps.

.. list-table:: The lane's ECO passes (8 threads)
   :header-rows: 1

   * - Pass
     - Start
     - After swaps
     - Repair (estimate)
     - Cells
     - Routing
     - Final extraction
     - Time
   * - 1, every net but the clock's
     - -60.9 ps, 89 slew
     - -25.5 ps
     - +10.9 ps, 0 slew
     - 26 new, 29 resized, 207 reconnected, 2 removed
     - 51,533 nets: 22,771, 3,100, 1,925, 183, 19, 6, 5, 5, 0 violations
     - -68.5 ps, 59 endpoints, 59 slew
     - 56 min
   * - 2, changed nets
     - -68.5 ps, 59 slew
     - -21.9 ps, 39 slew
     - +11.7 ps, 0 slew
     - 12 new, 21 resized, 28 reconnected
     - 168 nets: 1,891, 213, 180, 9, 1, 1, 0 violations
     - -12.9 ps, 1 endpoint
     - 24 min
   * - 3, changed nets, first try (not kept)
     - -12.9 ps, 3 slew
     - -9.2 ps, 0 slew
     - +8.4 ps, 0 slew
     - 27 new, 124 resized, 85 reconnected
     - 444 nets: 2,431, 269, 177, 20, 4, 4, 0 violations
     - -25.7 ps, 1 endpoint
     - 25 min
   * - 3, with the clock gate swap
     - -12.9 ps, 3 slew
     - -4.0 ps, 0 slew
     - +9.4 ps, 0 slew
     - 21 new, 113 resized, 52 reconnected, 1 clock gate to SLVT
     - 350 nets: 2,429, 247, 190, 36, 17, 3, 2, 2, 0 violations
     - -2.8 ps, 1 endpoint
     - 24 min
   * - 4, swaps only
     - -2.8 ps, 0 slew
     - +7.5 ps, 0 slew
     - none
     - threshold swaps only
     - none
     - +7.5 ps setup, +10.2 ps hold
     - 1.4 min

After the first pass, ``g_stage[5].u_stage.bytes[5]_reg`` drove 24.0 fF at
314.6 ps of slew (170.4 ps of delay), and the net from ``place3727`` took
102.2 ps: the fresh route had sent both round. The second pass sized the flop
to SDFHx2 and the buffer to BUFx10, and the worst path left is the same ICG
enable: 100.2 ps still on the net from ``place3727`` to ``place3719``, and
``_74599_`` (OAI21x1, the largest of its kind) driving 11.9 fF into the enable
at 139.5 ps, where the enable's setup time is 84.8 ps.

The constraints in the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the register at the clock's mean arrival, which
the SDC's ``at_mean_arrival`` picks when the SDC is read. The ECO stage read
the SDC before the SPEF, so it picked that register on estimated wires, while
the final stage and sign-off read the SPEF first. On the top, the stage saw
11.2 ps of hold at ``apb_pready`` against a requirement of 153.1 ps, and the
final stage read -9.0 ps against 173.3 ps at another register (the same
database read both ways in one session). The stage now reads the constraints
again after the SPEF.

The top's clock tree
--------------------

On the sixth pass's partitions, the tree stage's step that gives the
registers behind kept leaf wire buffers chains of their own fitted them to
``core_clk``'s register median, ``apb_clk``'s registers too: 17 of ``u_apb``'s
registers went from about 310 ps to 495 ps at SS, which would have put
``apb_clk``'s skew near 190 ps. That run was stopped in its tree stage. The
top's own clock file now fits them to ``apb_clk``'s median first:

::

   clock tree: u_apb.prdata\[8\]_reg/CLK from clknet_leaf_2_apb_clk, 3 delay buffers, 317.2 ps (was 305.4) against apb_clk's 306.0
   clock tree: 48 apb_clk registers behind leaf wire buffers fitted to apb_clk's median

Those registers already sat at the median, and a chain is at least three
buffers long, so each now arrives about 11 ps after it.

The partitions' pins reach their registers close to the top's own:

::

   clock tree: register arrival median 503.6 ps, range 483.1 to 552.5 ps
   clock tree: u_lane0/core_clk with 6 delay buffers at 272.5 ps, its registers at 502.1 ps
   clock tree: u_queue/core_clk with 4 delay buffers at 236.3 ps, its registers at 507.0 ps
   clock tree: u_lane1/core_clk with 8 delay buffers at 280.6 ps, its registers at 510.3 ps
   clock tree: u_lane2/core_clk with 7 delay buffers at 281.8 ps, its registers at 511.5 ps
   clock tree: u_lane3/core_clk with 5 delay buffers at 272.5 ps, its registers at 502.2 ps

The top's layout
----------------

.. list-table:: The top on the sixth pass's partitions (8 threads)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Placement
     - 3.8 min
     - 
   * - Clock tree
     - 46.8 min
     - 1,601 hold buffers; setup -1.8 ps, hold +8.3 ps on estimates
   * - Global route
     - 7.3 min
     - no overflow (M2 33.9%, M4 27.9%, M6 26.8% of their tracks), 9 hold buffers
   * - Detailed route
     - 34.2 min
     - 8,947, 903, 441, 11, 0 violations
   * - ECO, first pass
     - 28.2 min
     - routed +21.4 ps setup, -16.2 ps hold, 20 slew misses; 134 new cells, 429 nets routed again, 0 violations; final +26.9 ps setup, -9.0 ps hold at FF (``apb_pready``)

The first try at the third pass repaired the same enable's cone again and
read -25.7 ps after routing, through another branch of it (a BUFx6f with 24
loads into an OR3x1, 86.3 ps). Its database was set aside and the third pass
ran again on the second pass's result with the clock gate swap: the header
ICG's enable needs 84.8 ps of setup in RVT at SS and about 60 ps in SLVT at the
same slew. The fourth pass's threshold swaps took up the LVT cells that the
third pass's repair had put on the path, and needed no routing.

The passes were run as follows: the first at commit ``5b582c4`` through
``make gds-parser_lane THREADS=8``; the second at ``6983003``, the third at
``1722c39`` and the fourth at ``30a2474``, each by hand
(``ECO_PASS=N openroad ... flow/pnr/eco.tcl``) on the saved result of the pass
before, after the stage's content stamp had been renewed, and the final stage,
GDS and views through make. The script changed between the passes (the
second pass, the clock gate swap, the constraints read again on extracted
wires, the number of passes), so a rebuild with the final script from the
routing stage would not give this database exactly: its first two passes would
read the constraints after the SPEF.
