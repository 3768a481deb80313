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
   * - ECO, third pass
     - about 25 min
     - on the lane's final views: -16.4 ps hold at FF repaired with 14 hold buffers, 42 nets routed again (6, then 0 violations); final +26.9 ps setup at SS, +8.0 ps hold at FF
   * - ECO, second pass
     - 28.7 min
     - constraints read after the SPEF: -9.0 ps hold at ``apb_pready`` seen and repaired, 85 hold buffers, 260 nets routed again, 0 violations; final on the lane's final views +26.9 ps setup, -16.4 ps hold at FF into ``u_lane2/rx_data[35]``

The first try at the third pass repaired the same enable's cone again and
read -25.7 ps after routing, through another branch of it (a BUFx6f with 24
loads into an OR3x1, 86.3 ps). Its database was set aside and the third pass
ran again on the second pass's result with the clock gate swap: the header
ICG's enable needs 84.8 ps of setup in RVT at SS and about 60 ps in SLVT at the
same slew. The fourth pass's threshold swaps took up the LVT cells that the
third pass's repair had put on the path, and needed no routing.

The passes were run as follows: the first at commit ``12d3352`` through
``make gds-parser_lane THREADS=8``; the second at ``6983003``, the third at
``1722c39`` and the fourth at ``30a2474``, each by hand
(``ECO_PASS=N openroad ... flow/pnr/eco.tcl``) on the saved result of the pass
before, after the stage's content stamp had been renewed, and the final stage,
GDS and views through make. The script changed between the passes (the
second pass, the clock gate swap, the constraints read again on extracted
wires, the number of passes), so a rebuild with the final script from the
routing stage would not give this database exactly: its first two passes would
read the constraints after the SPEF.

The top's ECO passes
~~~~~~~~~~~~~~~~~~~~

The top's first ECO pass ran on the lane views written from the sixth pass's
final lane. Its second pass, with the constraints read after the SPEF, saw and
repaired the hold miss at ``apb_pready``. The lane's final views then replaced
the first ones, and the final stage on them read -16.4 ps of hold at FF into
``u_lane2/rx_data[35]``, with four more lane inputs down to -2.3 ps: the
lane's ECO passes had taken a hold buffer out and changed its input paths,
which raised the hold times of its model at those pins (133.6 ps at
``rx_data[35]``). A third pass repairs them on the final views.

Replacing the lane's views changed the content stamp of the top's floorplan
stage, and the next ``make gds-record_parser`` rebuilt the top's floorplan,
grid and placement before it was stopped in the tree stage; the tree, routing
and ECO databases were not touched. The top's passes and its final stage were
then run by hand, and through make with ``-o`` on every stage before the
final one. The top's placement database in the build folder is therefore not
the one that its tree stage read. The top's floorplan, placement, tree,
global and detailed routing ran at ``234d8b2`` (the scripts of those stages
did not change after it), its ECO passes at ``70b1958``, ``045a675`` and
``e282af2``.

Sign-off
--------

.. image:: seventh_pass/record_parser_routed.png

The routed top, drawn by ``make picture-routed-record_parser`` (here run as
its two commands on the top's build folder).

The lane (``signoff run signoff/parser_lane.toml -j 4 --record``, in the clean
run's clone at ``56aca5f``) reads ``SIGNOFF PASS``, 27 checks passed: setup
+7.5 ps at SS, hold +10.2 ps at FF, clock skew 69.4 ps, port skew 35.3 ps,
clock slew 41.2 ps, drop 0.29%, 52,034 placed cells. Its first run, at
``bcaf140``, failed only on the pending rows for the lane's slack and slew,
which had nothing left under them; they were removed and the run made again.

The top (``signoff run signoff/record_parser.toml -j 4 --record``, in its own
clone at ``bcaf140``, with the lane's run above and the sixth pass's queue run
in its build folder) reads ``SIGNOFF FAIL``, 26 checks passed: setup +27.0 ps
at SS and hold +8.0 ps at FF (slack passes), no slew or capacitance miss,
drop 1.419%, routing, DRC and LVS pass. It failed on the pending rows for the
top's slew misses and for the levels below it, under which nothing failed any
more (the lane and queue runs both read PASS), and these rows are removed. The
run was not made again, since its DRC alone took 35 minutes. It is open on
port skew:

::

   fail port_skew/func/SS/core_clk: 0.078108 ns (at most 0.05333), u_desc_slice.out_data[65]_reg/CLK at 0.5686, mean 0.4905; 46 of 4284 port registers over
   fail port_skew/func/TT/core_clk: 0.071541 ns (at most 0.05333), u_desc_slice.out_data[365]_reg/CLK at 0.4447, mean 0.3731; 37 of 4284 port registers over
   fail port_skew/func/FF/core_clk: 0.068545 ns (at most 0.05333), u_desc_slice.out_data[365]_reg/CLK at 0.3768, mean 0.3082; 36 of 4284 port registers over

The late registers are the descriptor slice's output registers that the tree
stage fitted to 517 to 527 ps on placement estimates (from 553 to 570 ps);
routed, they arrive up to 78 ps after the port registers' mean.

Checks over the hierarchy
-------------------------

``make clock-skew`` and ``make flat-timing`` on the three sign-off runs
(``THREADS=4``):

::

   clock_skew SS: core_clk: 37789 sinks, latency 461.0 to 609.3 ps, skew 148.2 ps
   clock_skew SS: apb_clk: 397 sinks, latency 212.1 to 378.0 ps, skew 165.9 ps
   clock_skew SS:   u_lane0    6318 sinks, 461.0 to 549.9 ps
   clock_skew SS:   u_lane1    6318 sinks, 484.0 to 572.8 ps
   clock_skew SS:   u_lane2    6318 sinks, 512.3 to 601.1 ps
   clock_skew SS:   u_lane3    6318 sinks, 514.8 to 603.7 ps
   clock_skew SS:   u_queue    6206 sinks, 492.4 to 568.2 ps
   clock_skew SS:   top        6311 sinks, 493.9 to 609.3 ps
   clock_skew TT: core_clk: 37789 sinks, latency 344.8 to 476.4 ps, skew 131.6 ps
   clock_skew FF: core_clk: 37789 sinks, latency 279.8 to 406.8 ps, skew 127.1 ps
   flat_timing SS: setup WNS -64.9 ps, TNS -103.9 ps, worst path scan_in[10] to u_lane0/u_input.skid_data[16]_reg
   flat_timing FF: hold WNS -3.1 ps, TNS -12.2 ps, worst path u_rx_slice2.u_skid.out_data[312]_reg to u_lane2/u_input.skid_len[14]_reg

Each lane now spreads 89 ps inside at SS, but the four lanes reach their
registers up to 54 ps apart, where the tree stage had put them within 9.4 ps
on its estimates (502.1 to 511.5 ps). The partitions' clock chains cross the
top with BUFx16f 130 um apart, and their routed arrival is what the stage's
estimate missed; the hold report shows 66.9 ps on the first net of
``clk_part_2``. ``apb_clk`` spreads 165.9 ps at SS, against 75.6 ps in the
sixth pass. Neither has been traced further in this pass. The flat setup miss
at SS starts at a scan input through ``u_lane0``'s first flops, whose arrival
is the earliest lane's.

.. list-table:: Figures of this pass
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Clock and port skew
     - Drop
     - SLVT
   * - ``parser_lane``
     - PASS, 27 checks
     - +7.5 ps
     - +10.2 ps
     - 69.4 ps, 35.3 ps
     - 0.29%
     - 9.4% of 52,034
   * - ``record_queue`` (sixth pass)
     - PASS, 27 checks
     - +28.6 ps
     - +12.0 ps
     - 63.5 ps, 33.7 ps
     - 0.27%
     - 7.1% of 26,139
   * - ``record_parser``
     - FAIL on two rows now removed; open on port skew
     - +27.0 ps
     - +8.0 ps
     - port skew 78.1 ps at SS
     - 1.419%
     - 8.2% of 31,447

``make check-scan-parser_lane`` on the final lane and
``make check-scan-record_parser`` on the final top (``THREADS=4``):

::

   scan: 23 of 23 chains shift through
   PASS check-scan-parser_lane
   scan: 141 of 141 chains shift through
   PASS check-scan-record_parser

``make check-slvt-LEVEL``: 9.4% SLVT of the lane's 52,034 cells and 8.2% of
the top's 31,447. ``make ir-split``: the top drops 1.419% against its share of
1.5%, and 1.708% at worst from bump to cell (PASS).
