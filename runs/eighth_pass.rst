Eighth pass: the top's clock fitted on routed wires, and limits on the partitions' pins
======================================================================================

This pass rebuilt the top from its clock tree stage on the seventh pass's lane
and the sixth pass's queue, in the top's clone, with the stages started one
after another by hand at ``THREADS=8`` (``flow/pnr/cts.tcl``, ``grt.tcl``,
``route.tcl``, ``eco.tcl``, ``final.tcl``), then streamed with
``make gds-record_parser`` with the partitions' files held by ``-o``. Its
placement is the one that the place stage wrote on the seventh pass's final
lane views. The partitions' views were written again from their final
databases (``flow/pnr/abstract.tcl``, one session a corner) after the tree
stage, with the pin limits below; their LEF files came out byte for byte the
same.

What the seventh pass's routed top showed
------------------------------------------

The seventh pass read the four lanes' sinks 54 ps apart over the hierarchy
(``make clock-skew``, SS), where its tree stage had fitted them within 9.4 ps
on placement estimates. Its routed database was read again with the SS
Liberty, once with placement estimates (``set_wire_rc -clock -layer M5``)
and once with the final SPEF (scripts in the pass's scratch folder, not
committed):

.. list-table:: Arrival at each partition's clock pin, SS, rise
   :header-rows: 1

   * - Pin
     - Estimated
     - Extracted
     - Difference
   * - ``u_lane0/core_clk``
     - 277.0 ps
     - 260.0 ps
     - -17.0 ps
   * - ``u_lane1/core_clk``
     - 281.1 ps
     - 283.0 ps
     - +1.8 ps
   * - ``u_lane2/core_clk``
     - 299.1 ps
     - 311.2 ps
     - +12.2 ps
   * - ``u_lane3/core_clk``
     - 296.3 ps
     - 313.8 ps
     - +17.5 ps
   * - ``u_queue/core_clk``
     - 236.1 ps
     - 240.1 ps
     - +4.0 ps

The largest share was on the root net ``clk_root_net``: its wire delay to
the chains' first buffers read 14.1 to 17.8 ps estimated and 16.5 (lane 0) to
41.0 ps (lane 3) extracted. That net carried 28 loads, two of them resizer
buffers (``wire8013``, ``load_slew8022``) at the head of a tree of 11 SL
buffers, 190 um of wire, that drove nothing: ``repair_clock_nets`` had
buffered the port net toward the trunk taps, and the trunk's chains then took
the taps off those buffers. Four of ``apb_clk``'s tree buffers were left
without loads in the same way by the chains of its registers behind leaf wire
buffers. The lane and the queue had none.

The rest came from the chains' long wires. Scaling the estimate's clock wire
resistance and capacitance did not close the gap: over the five partition pins
and the 21 trunk taps, a scale of 1.3 on resistance left a mean error of
+0.2 ps but a spread of 13.5 ps (one standard deviation), and the tap feeding
``u_desc_slice.u_gate_head.u_icg_clone_11`` read 41 ps later extracted than
estimated. That group, 36 registers, reached 603 ps, 80 ps after the top's
median, behind a balance chain of four buffers fitted on the estimate.

The other late registers of the top were 14 of the descriptor slice's output
registers at x 271 um, joined to a gate run 75 um west (the small-run join
measured the distance to a run's first register), behind leaf wire buffers
and chains, at 580 to 609 ps.

Fixes
-----

- The tree stage takes out every clock buffer left without loads, right after
  the trunk's chains take their taps (before the chains are fitted) and again
  at its end. This pass: 13 taken out after the trunk, 11 after the apb_clk
  chains.
- A gate run of fewer than 16 registers joins another only where that run
  holds a register within 20 um of its middle. This pass: 218 gate copies
  (215 before), and no register behind a leaf wire buffer (14 before).
- The ECO stage's first two passes at the top fit the clock again on the
  extracted wires (``flow/pnr/clock_refit.tcl``; specification, section
  Clocking). On the seventh pass's routed top its plan, run alone with the
  view offsets below, read the lanes at -18.0 to +35.8 ps against the top's
  median (523.6 ps) and 86 of the top's 244 gate and leaf groups more than
  15 ps off, and listed 253 edits in 119 s.
- The partitions' views carry the kit's 320 ps transition limit on each input
  and, on each output, the load at which the view's own transition table
  reaches 320 ps. On the seventh pass's top 107 partition inputs were driven at
  320 to 548 ps, which neither the top's repair nor its sign-off read: the
  scan inputs, such as ``u_lane0/scan_in[10]`` behind a BUFx3 on 64.8 fF. Flat
  timing's worst setup path at SS (-64.9 ps) ran through it into a hold buffer
  of the lane that took 306 ps at that slew.

A trial of the re-fit on the seventh pass's routed top
-------------------------------------------------------

A first version of the re-fit (no leaf units, no view offset, no rise of the
target) ran as the ECO stage's single pass on a copy of the seventh pass's
routed top (``ECO_PASSES=1``, ``THREADS=4``): 200 edits, 34 buffers inserted,
231 new, 116 resized and 50 removed cells, 2,509 nets routed again to
0 violations in 54 minutes. Extracted again, the top's gate groups read 519
to 538 ps against their median of 524.6 ps, where they had read 494.6 to
601.9 ps. Lane 0's inserted buffer had been placed at the lane's origin
instead of its clock pin, and its pin read 71 ps later; the stage now places
each buffer at its pin. The trial's database was not used further.

The top's layout
----------------

Stage times at ``THREADS=8`` (wall, from each stage's log): clock tree 2,311 s,
global route 881 s, detailed route 1,859 s, ECO 3,596 s in three passes (1,891,
1,703 and 46 s; each pass's routing included), final 43 s.

- Tree stage: 218 clock gate copies, 22 taps, 13 clock buffers left without
  loads by the trunk and 11 by apb_clk's chains taken out, no register left
  behind a leaf wire buffer (14 in the seventh pass). On its estimates the
  partitions reached their registers at 494.0 to 504.3 ps against the top's
  median of 502.7 ps. Setup +0.3 ps at SS, hold +10.0 ps at FF, 87%
  utilization.
- Global route: no overflow; M2 33.4%, M4 27.9%, M6 26.4%, M7 11.6%. Its
  repair found 225 slew and 4 capacitance misses, now with the partitions'
  pins among them, and inserted 366 buffers on 201 nets; hold repair
  inserted 1,030 buffers.
- Detailed route: 8,538, 731, 427, 16, 1, 1, 0 violations.

The top's ECO passes and the clock re-fit
------------------------------------------

::

   pass 1  routed: worst setup slack -40.5 ps, worst hold slack -43.6 ps, 12 slew and 0 capacitance misses
           clock re-fit: core_clk target 518.8 ps, the median of 6311 top registers (515.5 ps) raised 3.4 ps, 254 units
           clock re-fit: core_clk partition u_lane0 at 511.3 ps, -7.6 ps against the target: clk_part_0_buf to BUFx8_ASAP7_75t_R, 0.2 ps left
           clock re-fit: core_clk partition u_lane1 at 523.4 ps, +4.5 ps against the target: clk_part_1_buf to BUFx8_ASAP7_75t_SL, 0.3 ps left
           clock re-fit: core_clk partition u_lane2 at 553.6 ps, +34.8 ps against the target: 2 chain buffers off, -9.2 ps left
           clock re-fit: core_clk partition u_lane3 at 529.7 ps, +10.9 ps against the target: clk_part_3_buf to BUFx6f_ASAP7_75t_SL, 1.3 ps left
           clock re-fit: core_clk partition u_queue at 532.7 ps, +13.9 ps against the target: clk_part_4_buf to BUFx6f_ASAP7_75t_SL, 3.0 ps left
           clock re-fit: 212 edits, 52 buffers inserted
           repaired: worst setup slack 14.6 ps, worst hold slack 8.1 ps, 0 slew misses
           eco: 356 new, 131 resized, 0 moved, 358 reconnected, 29 removed cells
           eco: 4084 nets routed again (0 violations)
   pass 2  routed: worst setup slack 9.5 ps, worst hold slack 3.2 ps, 6 slew and 0 capacitance misses
           clock re-fit: core_clk partition u_lane0 at 518.9 ps, -1.1 ps against the target
           clock re-fit: core_clk partition u_lane1 at 519.5 ps, -0.4 ps against the target
           clock re-fit: core_clk partition u_lane2 at 515.5 ps, -4.5 ps against the target: clk_part_2_buf to BUFx12_ASAP7_75t_R, 1.7 ps left
           clock re-fit: core_clk partition u_lane3 at 519.0 ps, -1.0 ps against the target
           clock re-fit: core_clk partition u_queue at 522.9 ps, +3.0 ps against the target
           clock re-fit: 98 edits, 22 buffers inserted
           repaired: worst setup slack 25.1 ps, worst hold slack 8.0 ps, 0 slew misses
           eco: 34 new, 77 resized, 0 moved, 33 reconnected, 0 removed cells
           eco: 1510 nets routed again (0 violations)
   pass 3  routed: worst setup slack 10.4 ps, worst hold slack 4.7 ps, 0 slew and 0 capacitance misses
           nothing to repair

Routed, before the re-fit, the tree stage's fixes had brought the partitions'
centres to 511.3 to 553.6 ps (lane 2 late), against 505.6 to 559.4 ps on the
seventh pass read the same way. After the first pass they read 515.5 to
522.9 ps. Two gate copies of the descriptor slice (``u_icg_clone_26`` and
``_27``) stayed 28 ps late after losing the one short buffer of their chains.

On the final database (SS, final SPEF), the top's 6,311 registers of
``core_clk`` read 504.6 to 548.8 ps (median 519.1 ps), against 493.9 to
609.3 ps on the seventh pass, and the partitions' clock pins 273.4 to 276.1 ps
for the lanes and 232.7 ps for the queue.

Sign-off
--------

``signoff run signoff/record_parser.toml -j 4 --record`` (signoff 1.6d) on the
final top. A first run was stopped after 16 minutes: its ``clocks`` check had
failed only because the pending row for the top's port skew had nothing left
under it. The row was removed and the run started again:

::

   SIGNOFF PASS record_parser: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +10.5 ps at SS, hold +4.7 ps at FF (func and shift), clock skew 61.1 ps,
port skew 45.2 ps against 53.3 ps (78.1 ps on the seventh pass), clock slew
27.7 ps, static drop 1.333%, 31,442 placed cells. ``reports/base/record_parser.rst``
is written from this run by ``make report-base-record_parser``.

Checks over the hierarchy
-------------------------

``make clock-skew`` and ``make flat-timing`` at ``THREADS=4`` on the seventh
pass's lane and sixth pass's queue sign-off runs and this pass's first top run
(the same database; its parasitics and netlist were complete when it was
stopped), and ``make ir-split`` on the passing run:

::

   clock_skew SS: core_clk: 37789 sinks, latency 473.6 to 566.0 ps, skew 92.4 ps
   clock_skew SS: apb_clk: 397 sinks, latency 286.3 to 344.3 ps, skew 58.0 ps
   clock_skew SS:   u_lane0    6318 sinks, 475.6 to 564.2 ps
   clock_skew SS:   u_lane1    6318 sinks, 474.5 to 563.5 ps
   clock_skew SS:   u_lane2    6318 sinks, 477.2 to 566.0 ps
   clock_skew SS:   u_lane3    6318 sinks, 473.6 to 562.6 ps
   clock_skew SS:   u_queue    6206 sinks, 484.4 to 560.2 ps
   clock_skew SS:   top        6311 sinks, 504.6 to 548.8 ps
   clock_skew TT: core_clk skew 85.9 ps (352.1 to 438.0 ps), apb_clk 54.8 ps
   clock_skew FF: core_clk skew 85.2 ps (284.3 to 369.5 ps), apb_clk 50.8 ps
   clock_skew: PASS at SS TT FF
   flat_timing SS: setup WNS 3.1 ps, worst path desc_ready to u_desc_slice.out_data[426]_reg
   flat_timing FF: hold WNS 1.0 ps, worst path u_rx_slice3.u_skid.out_data[105]_reg to u_lane3/u_input.skid_data[105]_reg
   flat_timing: PASS at SS TT FF
   ir_split: bump to cell 1.623 % at worst
   ir_split: PASS

The seventh pass read core_clk skew 148.2 ps at SS and apb_clk 165.9 ps, and
flat timing -64.9 ps of setup at SS and -3.1 ps of hold at FF. The flat hold
margin at FF is 1.0 ps; nothing is left for another lane's views.

Project checks
--------------

``make -k checks THREADS=4`` in the top's clone: reset PASS (0 of 23 control
outputs unknown), channels PASS (16, none wider than 12 um), scan shift PASS
through 23, 24 and 141 chains, SLVT 9.4%, 7.1% and 8.4%, queue utilization
PASS. The lane's utilization check needs its power grid stage's database,
which the top's clone does not hold; it passed in the clean run's clone on the
same lane (52.2% at the start, 58.9% final).

What this pass leaves open
--------------------------

- No single ``make signoff`` from a clean checkout made these results: the
  top's stages were started by hand, and the partitions are the seventh
  pass's lane and sixth pass's queue, whose views were written again by hand
  with the new pin limits. The scripts that built each stage are those of the
  commits named in the repository's history for this pass.
- Revision B was not rebuilt; its rows in ``signoff/pending`` stand.
- ``clock_refit.tcl`` repeats the tree stage's partition latency reader, and
  the ECO stage's buffer removal repeats the re-fit's (``duplicates``).
- The views' offset from flat timing (17.3 and 19.6 ps) is a measured
  constant of the seventh pass, not derived in the run.
