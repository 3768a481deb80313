Revision B ECO on the routed lane
=================================

The revision B stage (``make eco-revision-b``) was run on a copy of the fourth
pass's routed lane: its ``6_final.odb`` and, for comparison, the netlist of its
synthesis. ``make revision-b`` and ``make synth-revision-b`` ran first with the
same build folder. OpenROAD ran at 4 threads and Yosys at 1.

Synthesis of the patched lane gave 43,546 cells against the base's 43,024 in
the same script (522 more), 21 more flops and no new clock gate.

Cones
-----

The stage writes the routed database's netlist and compares it with revision
B's synthesized netlist, register by register. Both netlists are simulated
from the same values on registers, ports and SRAM outputs, and an endpoint
(a register's data pin, a clock gate's enable, an SRAM input or an output
port) that differs is patched by copying its cone from revision B. The copy
stops at registers and ports, found by name, and at any database net that
carries the same function or its inverse. ABC then proves every endpoint of
the patched netlist and every reused net against revision B, and a round
that leaves one unproven copies more.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Endpoints compared (scan outputs left out)
     - 7,493
   * - Different in 2,048 simulated patterns
     - 573, the 21 new flops among them
   * - Found different only by the proof
     - 475, in six more rounds
   * - Revision B's logic nets found in the database
     - 25,026 as they are, 2,641 inverted, 9,514 not at all
   * - Proof of the final patch
     - 9,787 pairs, none unproven

The endpoints that the simulation missed differ in rare cases. In repeated
simulations the stage valid flags and their clock gate enables differed in
one or two patterns of 2,048, and the data of L4 only in the patterns with
few bits set, where sequence numbers lie close together.

Patch
-----

.. list-table::
   :header-rows: 1

   * - Count
     - Cells
   * - Added from the cones (21 flops and 283 inverters among them)
     - 6,993
   * - Added by slew and capacitance repair
     - 285
   * - Existing cells resized by that repair
     - 7
   * - Removed, left without a load
     - 7,116
   * - Existing cells reconnected
     - 1,027
   * - Existing cells moved, in the legalization after that repair
     - 4

The patch misses the limit of 300 cells added or moved by a factor of 24
(7,278 added and 4 moved). The cause is the second synthesis rather than the
change: ABC maps the whole lane anew, and 9,514 of revision B's logic nets
exist nowhere in the database, so every register behind the locator's new byte
count (``valid_bytes``), the hold term or the new verdict needs its whole cone
down to a net that exists. The header capture registers (384), the locator's
state and held records and the stage data of L4 make up most of the 1,048
changed endpoints. A trial that first moved 507 loads of database nets onto
revision B nets that agree with them whenever the new registers are zero
needed 1,526 cells before the proof. Each round of the proof then found rare
cases that the moves broke: with 2,048 patterns the trial passed 4,500 cells
within seven rounds, and with 16,384 it stopped unproven at 5,456 cells. It is
not part of the stage. A patch within the limit needs the change made where it
starts, with the loads of the slot's byte count that see the overlap rewired
by hand, and the rest of the locator left as it is.

New flops
---------

Each new flop takes the clock leaf nearest to it among the leaves of the
flops that share its clock in revision B. ``skip_left`` shares the ungated
register clock, whose leaves are the eight level-3 nets of that tree, and
``pay_first_byte`` the output stage's gated clock. Each flop is inserted in
the chain of its nearest flop, right behind it, and the stage checks that every
chain still ends at its own scan output. The longest chain has 283 flops.

.. list-table::
   :header-rows: 1

   * - Flop
     - Clock leaf
     - Distance to the leaf's buffer (um)
     - Chain
     - Position
   * - ``pay_first_byte[0]_reg``
     - ``clknet_leaf_47_output_clk``
     - 3.3
     - ``scan_in[22]``
     - 89 of 283
   * - ``pay_first_byte[1]_reg``
     - ``clknet_leaf_47_output_clk``
     - 1.8
     - ``scan_in[18]``
     - 77 of 282
   * - ``pay_first_byte[2]_reg``
     - ``clknet_leaf_46_output_clk``
     - 3.9
     - ``scan_in[18]``
     - 83 of 282
   * - ``pay_first_byte[3]_reg``
     - ``clknet_leaf_47_output_clk``
     - 4.2
     - ``scan_in[18]``
     - 85 of 282
   * - ``pay_first_byte[4]_reg``
     - ``clknet_leaf_46_output_clk``
     - 3.7
     - ``scan_in[18]``
     - 84 of 282
   * - ``u_seq_check.skip_left[0]_reg``
     - ``clknet_3_4_0_core_clk_regs``
     - 14.7
     - ``scan_in[22]``
     - 45 of 283
   * - ``u_seq_check.skip_left[1]_reg``
     - ``clknet_3_5_0_core_clk_regs``
     - 17.5
     - ``scan_in[22]``
     - 47 of 283
   * - ``u_seq_check.skip_left[2]_reg``
     - ``clknet_3_5_0_core_clk_regs``
     - 19.5
     - ``scan_in[18]``
     - 36 of 282
   * - ``u_seq_check.skip_left[3]_reg``
     - ``clknet_3_6_0_core_clk_regs``
     - 24.9
     - ``scan_in[22]``
     - 48 of 283
   * - ``u_seq_check.skip_left[4]_reg``
     - ``clknet_3_6_0_core_clk_regs``
     - 21.4
     - ``scan_in[22]``
     - 44 of 283
   * - ``u_seq_check.skip_left[5]_reg``
     - ``clknet_3_6_0_core_clk_regs``
     - 20.5
     - ``scan_in[18]``
     - 55 of 282
   * - ``u_seq_check.skip_left[6]_reg``
     - ``clknet_3_6_0_core_clk_regs``
     - 23.8
     - ``scan_in[18]``
     - 40 of 282
   * - ``u_seq_check.skip_left[7]_reg``
     - ``clknet_3_7_0_core_clk_regs``
     - 22.8
     - ``scan_in[12]``
     - 41 of 277
   * - ``u_seq_check.skip_left[8]_reg``
     - ``clknet_3_7_0_core_clk_regs``
     - 23.6
     - ``scan_in[12]``
     - 42 of 277
   * - ``u_seq_check.skip_left[9]_reg``
     - ``clknet_3_7_0_core_clk_regs``
     - 20.9
     - ``scan_in[4]``
     - 92 of 278
   * - ``u_seq_check.skip_left[10]_reg``
     - ``clknet_3_4_0_core_clk_regs``
     - 10.8
     - ``scan_in[22]``
     - 76 of 283
   * - ``u_seq_check.skip_left[11]_reg``
     - ``clknet_3_5_0_core_clk_regs``
     - 10.9
     - ``scan_in[22]``
     - 75 of 283
   * - ``u_seq_check.skip_left[12]_reg``
     - ``clknet_3_4_0_core_clk_regs``
     - 12.4
     - ``scan_in[4]``
     - 93 of 278
   * - ``u_seq_check.skip_left[13]_reg``
     - ``clknet_3_4_0_core_clk_regs``
     - 10.6
     - ``scan_in[22]``
     - 70 of 283
   * - ``u_seq_check.skip_left[14]_reg``
     - ``clknet_3_5_0_core_clk_regs``
     - 15.1
     - ``scan_in[4]``
     - 87 of 278
   * - ``u_seq_check.skip_left[15]_reg``
     - ``clknet_3_7_0_core_clk_regs``
     - 16.8
     - ``scan_in[21]``
     - 176 of 276

Timing
------

The base figures are those of the fourth pass's final stage, read again on
its extracted wires. The revision B estimates were taken on the placed patch
in a session of its own, before and after the stage's repair commands.

.. list-table::
   :header-rows: 1

   * - Check
     - Base, extracted
     - Revision B, estimate before repair
     - Revision B, estimate after repair
   * - Setup at SS (ps)
     - -9.7 (``desc_data[88]``)
     - -5,038.3 (``u_capture.header[0][118]_reg/D``)
     - -874.2 (``u_capture.header[1][46]_reg/D``)
   * - Hold at SS (ps)
     - +14.0
     - -237.1
     - -237.1
   * - Setup at FF (ps)
     - +55.5
     - -2,383.3 (``u_locator.tail[5]_reg/D``)
     - -65.6 (``desc_data[251]``)
   * - Hold at FF (ps)
     - +8.7
     - -142.2
     - -142.2
   * - Slew and capacitance misses
     - 0
     - 4,931 and 31
     - 0 and 0

The estimates take every net from placement, with the clock's wires at M5's
resistance as in the global routing stage, and they are not calibrated. The
base lane, estimated from placement with the platform's own clock wire
resistance, read -288.2 ps of setup and -244.8 ps of hold at SS against -9.7
and +14.0 ps extracted, and its worst paths lay away from the changed logic.
The hold figures of both revision B columns belong to an unchanged input
register (``u_input.skid_len[7]_reg``). What the estimates show is the size
of the step: the copied cones come from a synthesized netlist whose nets
carry their full fanout unbuffered, which the stage's repair mends for slew
and capacitance, and the header capture's cones still miss setup by far
more than the base's worst path. The stage repairs slew and capacitance
only, because a setup repair on these estimates would chase their error
through the whole lane.

Checks seen to fail
-------------------

The proof fails when the patch is short: with one round allowed, 1,442 of
9,458 pairs were unproven and the cone script stopped with an error. The same
script run on the unpatched database against revision B fails with 1,048
differing endpoints, which is how the stage proves its written netlist. The
first patch tied the scan outputs low, as synthesis does, which cut every
chain from its output. The chain-end check was added then, and it finds such a
cut (a copy of the base lane with one scan output moved to a tie cell gave one
chain off its output, and none without the cut).

Open items
----------

- The limit of 300 cells added or moved is missed: 6,993 cells come from
  the cones and 285 from the repair, 7 existing cells are resized and 4
  moved.
- Routing did not finish, so there is no routed revision B lane yet: no
  ``6_final`` views, SPEF or GDS, no routing violation count, no extracted
  timing and no picture of the routed region (the picture below shows the
  placed and repaired patch). The global router keeps the wires of the nets
  that the ECO leaves alone (on the base lane alone it routed no net, in 4 s),
  so it routes only the 10,827 changed nets, across the room that the kept
  wires leave. Run incrementally it was still in its maze routing after 25
  minutes, and run whole after 58 minutes, when it was stopped. Three earlier
  runs were stopped when free memory fell below 3 GB while the partitions'
  rebuild was routing beside them (its lane took 16.7 GB at 6 threads).
- Setup at SS misses by far on the estimates, and the stage repairs neither
  setup nor hold.
- ``signoff run`` of revision B's lane was not run, since there is no routed
  database or GDS for it to judge.
- The proof is combinational, with registers matched by name and the SRAMs'
  and clock gates' outputs as free inputs. It covers the patched netlist as
  the cone script builds it. The stage proves its written netlist once more after
  routing, and that step has not run.
- The scan shift simulation was not run on the patched chains, and the effect
  of the new clock loads on skew was not measured.

.. image:: revision_b_eco/parser_lane_placed.png

Gate patch at the registers
---------------------------

The third attempt writes the patch by hand where the change starts, on the
fifth pass's routed lane (its ``6_final.v``, which is the netlist of its
``6_final.odb``). It starts from a reworked revision B patch
(``eco/revision_b.patch``) whose change enters at few registers: a word that
lies wholly below ``E`` enters L4 with its byte count cleared and a skip flag
that rides with it to L6, so the locator's own logic takes it as a word of no
bytes, and the skip register counts as words leave L3. Only the start offset
reaches the locator's state registers. The same ports see the same values in
every directed case and bench test as with the first form of the patch.

The gate patch (``eco/revision_b_logic.sv``) reads the base logic through
nets that tap ports name. ``make synth-revision-b-taps`` synthesizes the base
lane with those ports, and the splice finds each tap's net in the routed
netlist by simulation and proves it. The patch's outputs replace the nets on
100 data pins and take over the loads of 18 nets of the base logic: the two
terms of the advance and the bytes before the word, which also feed the
short-record flags. The last segment's cancel needs no cell, because 31 of its
32 bits have a net of their own that moves onto the L5 end slot's fields.
``make revision-b-splice`` then proves the patched netlist against revision
B's synthesis by the flow, register by register.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Directed cases (``make revision-b-bench``)
     - 16 of 16 in each revision, both crossed runs fail
   * - Other bench tests on revision B
     - all 11 pass
   * - Reference model (``make revision-b-cases``)
     - 32 of 32
   * - Revision B's synthesis by the flow
     - 43,235 cells, 6,339 flops (23 new), 26 clock gates
   * - Tap nets
     - 95 proved, 2 first picks refused and replaced
   * - Nets of the base logic taken over
     - 18, every other net of the same function included
   * - Patch nets replaced by nets of the lane
     - 32, 33 candidates refused by the proof
   * - Proof of the patched netlist
     - 7,495 endpoints, none unproven

Synthesis split the header capture's memory into six words of 64 bits where
the base synthesis made three of 128, so 320 of its 384 registers have other
names in revision B. The splice pairs them by their data pins' values with
their own outputs held at 0, and all 384 pair uniquely.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells to add
     - Proof
   * - Cones copied from revision B's synthesis
     - 6,993, and 285 from repair
     - 9,787 pairs, none unproven
   * - Loads moved onto revision B's nets
     - 4,500 to 5,456
     - not finished
   * - Gate patch at the registers
     - 442 (419 logic cells and 23 flops), 69 removed, 194 pins
       reconnected
     - 7,495 endpoints, none unproven

The patch still misses the limit of 300 cells added or moved, by 142 before
any repair, so ``make revision-b-splice`` stops and the stage was not run on
the database. The count of each function, taken as the cells that the mapping
loses when that function alone is left out (before the lane's nets are
reused, out of 461), shows where the cells go.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
   * - ``S + L`` for the new ``expected_seq``
     - 83
   * - Start offset on ``bytes_left``
     - 79
   * - Start offset on the record start
     - 25
   * - Skip register's next state
     - 67
   * - End slot's cancel at the L4 data pins
     - 41
   * - Last segment's cancel for the bit without a net
     - 26
   * - Bytes before the first word
     - 15
   * - Short-record flags of a skipped word
     - 13

The two adders work on 32-bit values that the routed lane computes nowhere
else, and ABC merges its own ``E + L`` with the selects around it, so no net
of it can be reused. A trial that moved one pin per bit of the end slot's
cancel onto the L5 fields found a pin for every bit by simulation, and the
proof refused all 32 moves, because those pins also serve the last state's
cancel of a first word. Hand-built ripple adders of full-adder cells would
save an estimated 40 cells at the cost of a carry chain of 27 cells on the
locator's load path.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

- Proved against revision B's synthesis of the patch before the end slot's
  cancel changed, the same splice refuses 32 endpoints (the L4 data pins),
  which the 2,048 simulated patterns had not told apart.
- Before every net of the hold term was taken over, the simulation passed and
  the proof found a real difference (``iprove`` gave a counterexample) at the
  locator's ``next_start``, ``capture_start`` and ``tail`` pins, where ABC had
  copied the hold term into their own logic.
- The limit check refuses the patch: 442 cells to add against 300.

Mutants
~~~~~~~

The mutation runs drew from the four changed modules, as before
(``signoff run signoff/revision_b/parser_lane.toml --only mutants``, at 3
cores).

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control logic
     - Survivors
   * - default
     - 96.7%
     - 90.0%
     - 3
   * - ``--seed 1``
     - 96.7%
     - 100%
     - 1
   * - ``--seed 2``, before the new case
     - 86.7%
     - 100%
     - 4
   * - ``--seed 2``
     - 90.0%
     - 100%
     - 3

The first draws on the reworked patch left one new survivor, ``slot_valid``
stuck at 1 in the skip register's word count. The case
``overlap_idle_inside`` was added for it, with idle cycles between the words of
a segment that skips two words, and now catches it. The seven survivors left
are those that the *Revision B* specification lists (section Sign-off of
revision B): the two in the clear of the locator's ``saved_pending``,
``stage_valid[4]`` in the clear of ``owner``, bit 3 of ``event1_start``,
``tail[27]``, ``previous_tail[18]`` and bit 2 of ``tls_field + 5``.

Not run, and other open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The stage on the database: no placement, clock and scan of the new flops,
  routing, fill, views, extraction or timing, and no ``signoff run`` of
  revision B's lane. The stage now reads the splice's patch in place of the
  cone copy, and that path has not run.
- The patch's timing was not estimated. The start offset adds a 32-bit carry
  chain behind the locator's ``next_start`` logic, and the advance gains a
  select in front of every stage's clock gate.
- The lane pipeline model now carries the skip flag with each word and
  checks the offset's owner where the first word leaves L4 and the first
  parsed word is in L5. Revision B passes with the same 41,691,686 states
  (149 s on four threads), and the variant that loads the register early
  fails on the offset check.

Gate patch on the rebuilt lane
------------------------------

The gate patch was applied to a routed lane and signed off for the first
time. The base lane was rebuilt to GDS from commit ``a514d8f`` at 8 threads,
and a copy of its build folder served as the start. With the same build
folder, ``make revision-b synth-revision-b synth-revision-b-taps`` ran with
Yosys on one thread, then ``make revision-b-splice``, ``make eco-revision-b
REVISION_B_OVER_LIMIT=1 THREADS=4`` with OpenROAD on 4 threads, ``make
picture-revision-b`` and ``signoff run signoff/revision_b/parser_lane.toml -j
4``. The stage ran with its repair held to the patch's nets (commit
``990b694``), but it still read the constraints before it marked the tree as
built, which the same commit then changed.

The splice needed no change on this database, although its routing differs
from the fifth pass's. It bound the same tap nets, after refusing 2 first
picks, and wrote the same patch as on a netlist taken from the rebuilt lane's
global route beforehand. By default both targets refuse the patch.

.. code-block:: text

   splice: proof: 7495 endpoints compared with revision B, 0 not proven equal
   splice: patch: 419 logic cells and 23 flops to add, 194 pins to reconnect, 69 cells to remove
   revision-b-splice: 442 cells to add, 142 above the limit of 300 added or moved, refused (REVISION_B_OVER_LIMIT=1 applies it)
   eco-revision-b: above the limit, 442 cells to add against 300 added or moved, 142 over, applied because REVISION_B_OVER_LIMIT=1

Stage
~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Patch
     - 442 cells added (419 logic cells and 23 flops), 189 cells
       reconnected, 69 removed
   * - Placement of the new cells
     - legalized with every other cell locked, largest move 3.9 um, no
       existing cell moved
   * - Repair of slew and capacitance
     - no miss on placement estimates, no buffer added and no cell resized
   * - Global routing
     - the 849 nets whose wires the stage removed
   * - Detailed routing (94 min, peak 17.9 GB)
     - 8,058, 1,721, 1,384, 344, 184, 149, 108, 65, 46, 15, 2, 1, 1 and 0
       violations
   * - Proof of the written netlist
     - ``6_final.v`` equals revision B
   * - Whole stage
     - 105 min

The global router routes only nets without wires, so it took the 849 changed
nets and left the wires of every other net. The detailed router also routes
only such nets in its first three iterations, and then repairs its
violations, where it may rip up nets nearby. Most violations of the first
iteration were shorts (3,337) and end-of-line keep-outs (2,058) on M2 to M4.
Sign-off counts 2,139 nets with changed wires, so the repair iterations
rerouted about 1,290 neighbours of the patch. The clock tree's cells and
places are unchanged, but the eight clock leaves that took new flops were
routed again whole, because the router does not extend a routed net.

New flops
~~~~~~~~~

Each new flop joined the nearest leaf of its clock in revision B and the
chain of its nearest flop. Chain ``scan_in[10]`` took 11 of them and is the
longest, at 286 flops.

.. list-table::
   :header-rows: 1

   * - Flop
     - Clock leaf
     - Distance to the leaf's buffer (um)
     - Chain
     - Position
   * - ``pay_first_byte[0]_reg``
     - ``clknet_leaf_47_output_clk``
     - 8.0
     - ``scan_in[16]``
     - 92 of 279
   * - ``pay_first_byte[1]_reg``
     - ``clknet_leaf_48_output_clk``
     - 7.8
     - ``scan_in[16]``
     - 93 of 279
   * - ``pay_first_byte[2]_reg``
     - ``clknet_leaf_47_output_clk``
     - 4.6
     - ``scan_in[16]``
     - 87 of 279
   * - ``pay_first_byte[3]_reg``
     - ``clknet_leaf_47_output_clk``
     - 6.0
     - ``scan_in[16]``
     - 91 of 279
   * - ``pay_first_byte[4]_reg``
     - ``clknet_leaf_48_output_clk``
     - 5.3
     - ``scan_in[8]``
     - 92 of 276
   * - ``l4_skip_reg``
     - ``clknet_1_0__leaf_u_gate_verdict.gated_clk``
     - 41.8
     - ``scan_in[21]``
     - 192 of 276
   * - ``l5_skip_reg``
     - ``clknet_1_0__leaf_u_gate_verdict.gated_clk``
     - 4.6
     - ``scan_in[0]``
     - 182 of 276
   * - ``u_seq_check.skip_left[0]_reg``
     - ``clknet_3_5_0_core_clk_regs``
     - 14.9
     - ``scan_in[10]``
     - 34 of 286
   * - ``u_seq_check.skip_left[1]_reg``
     - ``clknet_3_0_0_core_clk_regs``
     - 23.6
     - ``scan_in[20]``
     - 46 of 278
   * - ``u_seq_check.skip_left[2]_reg``
     - ``clknet_3_4_0_core_clk_regs``
     - 20.1
     - ``scan_in[20]``
     - 42 of 278
   * - ``u_seq_check.skip_left[3]_reg``
     - ``clknet_3_6_0_core_clk_regs``
     - 27.2
     - ``scan_in[20]``
     - 41 of 278
   * - ``u_seq_check.skip_left[4]_reg``
     - ``clknet_3_6_0_core_clk_regs``
     - 24.5
     - ``scan_in[10]``
     - 57 of 286
   * - ``u_seq_check.skip_left[5]_reg``
     - ``clknet_3_6_0_core_clk_regs``
     - 21.2
     - ``scan_in[10]``
     - 41 of 286
   * - ``u_seq_check.skip_left[6]_reg``
     - ``clknet_3_6_0_core_clk_regs``
     - 22.6
     - ``scan_in[10]``
     - 54 of 286
   * - ``u_seq_check.skip_left[7]_reg``
     - ``clknet_3_7_0_core_clk_regs``
     - 24.2
     - ``scan_in[10]``
     - 55 of 286
   * - ``u_seq_check.skip_left[8]_reg``
     - ``clknet_3_7_0_core_clk_regs``
     - 25.1
     - ``scan_in[10]``
     - 59 of 286
   * - ``u_seq_check.skip_left[9]_reg``
     - ``clknet_3_7_0_core_clk_regs``
     - 22.2
     - ``scan_in[10]``
     - 39 of 286
   * - ``u_seq_check.skip_left[10]_reg``
     - ``clknet_3_5_0_core_clk_regs``
     - 17.4
     - ``scan_in[10]``
     - 58 of 286
   * - ``u_seq_check.skip_left[11]_reg``
     - ``clknet_3_5_0_core_clk_regs``
     - 12.2
     - ``scan_in[4]``
     - 67 of 277
   * - ``u_seq_check.skip_left[12]_reg``
     - ``clknet_3_5_0_core_clk_regs``
     - 12.2
     - ``scan_in[4]``
     - 70 of 277
   * - ``u_seq_check.skip_left[13]_reg``
     - ``clknet_3_4_0_core_clk_regs``
     - 15.8
     - ``scan_in[10]``
     - 53 of 286
   * - ``u_seq_check.skip_left[14]_reg``
     - ``clknet_3_4_0_core_clk_regs``
     - 16.3
     - ``scan_in[10]``
     - 56 of 286
   * - ``u_seq_check.skip_left[15]_reg``
     - ``clknet_3_4_0_core_clk_regs``
     - 21.0
     - ``scan_in[10]``
     - 60 of 286

Sign-off
~~~~~~~~

``signoff run signoff/revision_b/parser_lane.toml -j 4`` took 27 minutes and
reads ``SIGNOFF FAIL``, with 24 checks passed, ``equiv``, ``slack``,
``clocks``, ``electrical`` and ``record`` failed and ``goals`` open on its
pending row. A first run of the ``frozen`` check alone failed its
``clock_tree`` item on exactly the 23 new flops as added sinks, so the
configuration now excepts them (commit ``5a11d34``). The base figures are
those of the rebuilt base lane's own sign-off run, which reads ``SIGNOFF
PASS``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base lane
     - Revision B
   * - Cells added and moved (``eco_cells_changed``)
     - none
     - 442 and 0, against 300
   * - Setup slack at SS, TT and FF (func)
     - +0.9 ps, worst of all corners
     - -1,212.5, -558.5 and -192.3 ps
   * - Hold slack at SS, TT and FF
     - +14.2 ps, worst of all corners
     - -69.0, -77.0 and -80.0 ps
   * - Pins over the slew limit at SS
     - 0
     - 206
   * - Pins over the capacitance limit at SS
     - 0
     - 8
   * - Port skew at SS
     - within 53.3 ps
     - 94.2 ps
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Cell area
     - 6,669.8 um2
     - 6,719.3 um2
   * - Wire length
     - 441,400 um
     - 460,205 um
   * - Power at TT on the workload
     - 21.72 mW
     - 21.92 mW

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants
     - pass, mutants 96.7% of all and 90.0% in control logic
   * - gatesim, rtl
     - pass, the final netlist proved equal to revision B's RTL at all 6,339
       registers and 828 outputs
   * - equiv
     - fail, 1,376 of 6,339 registers' next states differ from revision B's
       synthesized netlist
   * - size, structure, crossings, frozen
     - pass
   * - placement, macros, grid, routing, power, ir, drc, lvs
     - pass, drop 0.28% on VSS, 0 router violations
   * - corners, parasitics, constrained, exceptions, sdc
     - pass
   * - slack
     - fail, 27 of 36 items
   * - clocks
     - fail, port skew and clock slew at ``l4_skip_reg``
   * - electrical
     - fail, slew and capacitance
   * - goals
     - open, ``eco_cells_changed`` 442 against 300
   * - record
     - error, ``runs/signoff.csv`` has no row for ``parser_lane-revision_b``

The worst setup path starts at the L5 byte count and reaches the advance's
gate at 1,168 ps, through the patch's new term. From the locator's load it
runs into the start offset's carry chain, whose four majority cells and 14
AND3 cells take about 1.1 ns up to ``u_locator.next_start[31]_reg``. The
splice maps the patch logic for area, on the assumption that its paths are
short, and the start offset's adder shows that they are not.

.. code-block:: text

   fail setup/func/SS: -1.2125 ns (at least 0), g_stage[5].u_stage.bytes[2]_reg/QN to u_locator.next_start[31]_reg/D; 1022 of 12976 endpoints miss, by 255.9 ns in all
   fail hold/func/FF: -0.079975 ns (at least 0), g_stage[5].u_stage.data[89]_reg/QN to l4_skip_reg/SI; 3 of 12976 endpoints miss, by 0.08357 ns in all
   fail port_skew/func/SS/core_clk: 0.094166 ns (at most 0.05333), l4_skip_reg/CLK at 0.3536, mean 0.2594; 1 of 3743 port registers over
   fail slew/func/SS: 206 pins over; worst _62922_/A 1.01 ns (at most 0.32), eco_b_cell_206/D 1.007 ns (at most 0.32)
   fail capacitance/func/SS: 8 pins over; worst g_stage[3].u_stage.kind[1]_reg/QN 65.02 fF (at most 46.08), g_stage[5].u_stage.data[19]_reg/QN 61.38 fF (at most 46.08)

``l4_skip_reg`` was placed 41.8 um from the buffer of the nearest leaf of the
verdict's gated clock, so its clock edge is slow (276.6 ps against 60 ps at
TT) and late (353.6 ps against a mean of 259.4 ps at SS). That late clock
also makes the hold misses on its scan input, and the stage repairs neither
setup nor hold. The stage's repair found no slew or capacitance miss on
placement estimates, while the extracted wires show 206 pins over the slew
limit at SS, the worst at a patch cell, and 8 over the capacitance limit at
registers whose outputs now also feed the patch. A
repair on extracted wires, as the base lane's ECO stage makes with its SLVT
swaps, is still missing from the revision B stage.

The ``equiv`` failure comes from the register names of revision B's
synthesis. It splits the header capture's memory into other words than the
base synthesis, so 320 header registers carry the names of other bits, and
the registers that read them differ with them. The splice pairs these
registers by simulation before its own proof, and ``rtl`` proves the final
netlist against revision B's RTL at every register.

Not run, and other open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The limit of 300 cells added or moved is missed by 142 cells, which
  ``signoff/pending`` lists with the three attempts.
- Setup misses by 1,212.5 ps at SS, and hold, port skew, clock slew, slew
  and capacitance miss as above. The stage was not run again with a repair.
- The stage's own report of this run read the port budgets from ideal
  clocks, because it read the constraints before marking the tree built, and
  showed hold -218.3 ps at SS at the input registers. Commit ``990b694``
  changes the order. A timing session with the new order on the stage's
  final database reads the same worst slacks as sign-off (setup -1,212.5 ps
  and hold -69.0 ps at SS, -192.3 and -80.0 ps at FF). The stage itself was
  not run again.
- The sign-off run was not recorded, so ``runs/signoff.csv`` has no row for
  revision B's lane.
- The scan shift simulation was not run on the patched chains, and revision
  B's top, flat timing and the clock skew over the hierarchy were not run.

.. image:: revision_b_eco/parser_lane_changed.png

Timing repair of the gate patch
-------------------------------

The sign-off of the gate patch on the rebuilt lane failed setup by
1,212.5 ps at SS, and this run went after the causes. The patch's
inputs are mostly late nets of the routed lane, and the splice had mapped
the patch for area, as if its paths were short. At the ECO stage's
placement estimate the worst paths showed three causes: the start offset's
32-bit ripple carry behind the locator's ``next_start`` data net, the
segment end ``S + L`` as a ripple carry behind the tag's select of the
sideband, and x1 gates driving the 32 data pins of each of the
``last_fields`` selects. ``l4_skip_reg`` hung on a clock leaf whose buffer
stood 41.8 um away, which caused the clock slew, port skew and hold misses.

Patch
~~~~~

The start offset, the segment end and the stall terms now have modules of
their own, and the splice maps every module for delay with LVT and SLVT.
The start offset adds the offset to the loaded value, which the patch
rebuilds from the entry and locator registers, so that only a select (low
bits) or a flip (upper bits) stands behind the late ``next_start`` and
``capture_start`` nets. Its sums come from registers alone and are mapped
for area and then sized. The segment end is a Sklansky adder on the low 16
bits with a parallel increment of the upper 16. A prefix written as a chain
or as separate reductions was folded back into a chain of 22 gates by ABC,
so it is written as a Sklansky tree. The splice reuses a lane net for a
patch net only where the lane net then drives at most 6 pins, because
inverters of the lane's registers had taken up to 13 loads and slowed the
lane's own paths by up to 100 ps. The proof still passes at all 7,495
endpoints.

.. list-table:: Worst setup slack at SS at the stage's placement estimate, before timing repair
   :header-rows: 1

   * - Patch
     - Logic cells
     - Worst setup (ps)
     - Worst path
   * - mapped for area (the signed-off patch)
     - 419
     - -1,212.5 (sign-off)
     - L5 byte count to ``next_start[31]``
   * - start offset as a low add and a parallel increment behind
       ``next_start``, mapped for delay
     - 511
     - -390.1
     - segment end into ``last_fields[31]``
   * - with the segment end as a prefix adder, all mapped for delay
     - 671
     - -312.9
     - advance into ``capture_start[6]``
   * - start offset summed from the loaded registers, lane nets reused up
       to 6 loads
     - 797
     - -300.1
     - verdict into the ``last_fields`` selects

These trials ran on a copy of the base lane's routing stage (``5_2_route``)
while the rebuilt base lane was still in its timing ECO, with the stage
stopped after the first estimate (``ECO_STOP_AT_PLACEMENT=estimate``). The
remaining misses at that point were high-fanout selects and lane gates
loaded by the patch, which the stage's repair handles.

Stage
~~~~~

Each new flop now joins the clock leaf, among those of its clock in
revision B, whose nearest flop lies closest to the flop's logic, and starts
beside that flop. ``l4_skip_reg`` sits 10.8 um from its leaf's buffer, and
the farthest new flops are ``skip_left[6]`` to ``[9]``, 34.6 to 38.3 um from
the buffer of ``clknet_3_7_0_core_clk_regs``, beside that leaf's own flops.

The stage then times the nets that the patch left alone on the base lane's
extracted wires and the changed ones on their placement, buffers the
changed nets to 100 ps of slew and a fanout of 12, repairs setup with a
margin of 10 ps and hold with 8 ps, and legalizes. The base lane of these
runs was a copy of the lane of the run *make signoff on a new machine* after
its first ECO pass only: that run's second pass had been killed for memory,
and its final stage had then been built from the first pass's database. The
patch was applied to that database:

.. code-block:: text

   placed: 117 slew and 3 capacitance misses, SS setup -340.0 ps, SS hold 11.8 ps, FF setup 67.7 ps, FF hold -12.2 ps
   design repaired: 44 slew and 2 capacitance misses, SS setup -262.4 ps, SS hold 11.8 ps, FF setup 67.7 ps, FF hold -4.9 ps
   timing repaired: 44 slew and 2 capacitance misses, SS setup 4.2 ps, SS hold 11.8 ps, FF setup 93.9 ps, FF hold 8.1 ps
   eco: 309 buffers added, 230 cells resized and 252 swapped to another threshold by repair
   eco: 95 existing cells moved
   eco: above the limit, 1224 cells added or moved against 300, 924 over
   eco: 2150 nets to route again

Most of the slew and capacitance misses that remain are the base
database's own. Read alone on its own extraction it shows 43 slew and 2
capacitance misses at SS and setup -29.2 ps at ``desc_data[155]``, the
figures that the later ECO passes of the full run then repaired (its final
lane reads setup +10.6 ps). The repair on extracted wires after routing
takes them up here.

Routing and repair on extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage routed 2,150 nets again. The detailed router went from 11,443
violations in its first iteration to 0 after 17 iterations, and the whole
stage took 98 minutes at 3 threads. The netlist it wrote proves equal to
revision B. On its own extraction the routed lane reads far worse than its
placement estimate:

.. code-block:: text

   routed: 201 slew and 4 capacitance misses, SS setup -537.5 ps, SS hold -33.5 ps, FF setup 27.3 ps, FF hold -48.8 ps
   swapped: 155 slew and 4 capacitance misses, SS setup -389.0 ps, SS hold -33.5 ps, FF setup 61.9 ps, FF hold -48.9 ps
   repaired on estimates: 8 slew and 2 capacitance misses, SS setup -101.2 ps, SS hold 11.2 ps, FF setup 81.1 ps, FF hold 8.1 ps
   eco: 118 new, 161 resized, 0 moved, 301 reconnected, 0 removed cells
   eco: 1191 nets to route again

The worst setup path runs from ``g_stage[3].u_stage.tag_reg`` to
``g_stage[4].u_stage.data[27]_reg``, and three of its nets took long routes:
a lane gate's output of 52.8 fF (352 ps of slew), another of 27.8 fF and
the patch's select into the data pin, 18.6 fF. The hold misses are at
``g_stage[5].u_stage.eop_reg/SI``, whose clock leaf
``clknet_leaf_21_g_stage[5].u_stage.stage_clk`` reads 210 ps of slew and
348 ps of arrival at SS against a mean of 275.8 ps, although none of its four
flops moved. The new flops' clocks are normal, ``l4_skip_reg`` at 282.5 ps
with 16.8 ps of slew. Why that leaf slowed was not found.

Not run, and other open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The repair's incremental route of 1,191 nets had not ended when this
  record was written, so the final views, the GDS and their timing do not
  exist yet.
- ``signoff run signoff/revision_b/parser_lane.toml`` was not run on this
  database. Port skew, clock slew and TT timing were not measured by
  sign-off. The figures above come from the stage's own sessions.
- The patch now adds 820 cells and the stage's repair 309 buffers, and 95
  existing cells moved, so 1,224 cells were added or moved against 300.
- The scan shift simulation was not run on the patched chains.

Diagnosis of the routed patch
-----------------------------

The stage of the timing repair read +4.2 ps of setup at SS on its legalized
placement and -537.5 ps once routed and extracted, and one clock leaf of
stage 5 came back slow although none of its flops moved. The stage's own
databases were read again in OpenSTA, loaded as the flow loads a stage, at
SS and FF with propagated clocks: the legalized placement
(``eco_placed.odb``) with the base lane's extraction on the nets that the
stage kept and placement estimates on the nets that it routed again, and
the routed lane (``6_route_only.odb``) with its own extraction. The base
was the stage's own input, the lane after its first ECO pass. Every net of
the three databases was compared by its pins, its wire length on each
layer, its vias and its non-default rule.

.. code-block:: text

   placed: 43 slew and 2 capacitance misses, SS setup -15.3 ps, SS hold 11.8 ps, FF setup 93.6 ps, FF hold 7.7 ps
   routed: 201 slew and 4 capacitance misses, SS setup -537.5 ps, SS hold -33.5 ps, FF setup 27.3 ps, FF hold -48.8 ps

The routed session reads the stage's figures exactly. The placement session
reads -15.3 ps where the stage printed +4.2 ps, at
``u_locator.next_start[15]_reg``, with 183.7 ps of TNS. That difference was
not traced.

Nets routed again
~~~~~~~~~~~~~~~~~

The stage removes the wires of every net on a new cell, on a reconnected
pin, or on a cell that the repair resized or legalization moved. The repair
resized 230 base cells to another footprint, and the 95 base cells that
legalization moved are all among them. A resized cell has other pin
shapes, so the stage routed every net on it again, and 409 of its 2,150
nets were chosen for that reason alone, with the same pins as in the base
lane. Among them are 26 clock leaves, each with a flop that the repair
had sized up.

.. list-table:: The stage's 2,150 nets, wire length and wire capacitance at SS
   :header-rows: 1

   * - Nets
     - Count (clock)
     - Base wire (um)
     - Routed wire (um)
     - Estimated (fF)
     - Extracted (fF)
   * - new, of the patch
     - 820 (0)
     - none
     - 8,701
     - 1,053
     - 1,715
   * - new, of the repair's buffers
     - 309 (0)
     - none
     - 4,120
     - 532
     - 812
   * - base nets with changed pins
     - 612 (7)
     - 5,945
     - 9,241
     - 1,147
     - 1,779
   * - base nets with their own pins, on a resized cell
     - 409 (26)
     - 7,504
     - 11,241
     - 1,237
     - 2,089
   * - all
     - 2,150 (33)
     - 13,449
     - 33,304
     - 3,969
     - 6,396

The pins of all 2,150 nets span 21,217 um (half perimeter), and their routes
are 1.57 times that. Nets of two or three pins among them came back at 1.50
times their span, where the base lane's own nets of two or three pins are
routed at 0.99 times theirs, and the nets that the stage routed again run
24% of their length on M5 against 2% before. The detailed router also
changed the wires of 1,185 nets outside the stage's choice (71 clock
nets), but their length only grew from 32,144 to 32,577 um.

The worst path, from ``g_stage[3].u_stage.tag_reg`` to
``g_stage[4].u_stage.data[27]_reg``, shows each kind. ``_09928_`` keeps
its pins but sits on a resized cell, and grew from 24.9 to 290.6 um (52.8 fF,
352.6 ps of slew). ``_27315_`` has a repair buffer in place of one of its
loads, and grew from 33.0 to 139.9 um (27.8 fF). The patch's select in front of the data pin,
``eco_b_cell_920``, had been placed between its two inputs, 22 um from the
flop, and its output came back at 97.3 um (18.6 fF). On the 300 worst paths,
the 29 nets of resized cells doubled their wire, from 1,259.5 to 2,528.5 um.

A global route of the same 2,150 nets on the legalized placement, with the
stage's layers and margins, timed on those routes with the base lane's
extraction elsewhere, reads nearly what the routed lane reads, so the
detours are made by the global router and not by the detailed router's
repair:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 43847 um
   before: 204 slew and 4 capacitance misses, SS setup -608.0 ps, SS hold -26.6 ps, FF setup -41.2 ps, FF hold -41.6 ps

The global router takes the kept wires of the other 51,500 nets as
blockages, which leave about 36% of the tracks on M2 to M4 and 85% on M5.
The nets it routes therefore go around the dense regions and up to M5. The
layer adjustments that the stage sets (0.3 on M2, 0.2 on M3, 0.15 above)
made no difference to these routes.

The slow clock leaf
~~~~~~~~~~~~~~~~~~~

``clknet_leaf_21_g_stage[5].u_stage.stage_clk`` has the same driver (a
BUFx8 at 86.6, 33.8 um), the same four flops and the same places in the
three databases. The repair sized ``g_stage[5].u_stage.bytes[5]_reg`` up
from SDFHx1 to SDFHx3 in place, so the stage removed the leaf's wires and
routed it again. The global route took 255.9 um, and the detailed route
229.0 um, against 47.3 um in the base lane. The leaf had no non-default
rule before or after (no leaf of the tree has one, only its 65 trunk and
gate nets), and it kept the clock's layers from M4 up. The other 25 leaves routed again in this way
came back within 4.1 um of their old length.

.. list-table:: ``clknet_leaf_21_g_stage[5].u_stage.stage_clk``
   :header-rows: 1

   * - Database
     - Wire (um)
     - M2, M3, M4, M5 (um)
     - Vias
     - Slew and arrival at ``eop_reg/CLK``, SS (ps)
   * - base lane
     - 47.3
     - 7.6, 8.2, 28.4, 3.0
     - 25
     - 26.3 and 283.1 (base wires in the routed lane)
   * - routed revision B
     - 229.0
     - 20.3, 23.4, 19.5, 165.6
     - 133
     - 210.3 and 348.1

To weigh each kind of net, the routed lane was timed again with the base
lane's extraction in place of its own on some of them. The base wires end
at the old pin shapes of the resized cells, so these rows estimate what
keeping the wires would give, and are no routed result.

.. list-table:: Routed lane with base wires on some nets, SS unless marked
   :header-rows: 1

   * - Nets on base wires
     - Setup (ps)
     - Failing endpoints
     - TNS (ps)
     - Hold, SS and FF (ps)
     - Slew misses
   * - none
     - -537.5
     - 761
     - -69,489.6
     - -33.5 and -48.8
     - 201
   * - the 26 clock leaves
     - -536.9
     - 675
     - -62,619.2
     - +11.2 and +8.4
     - 201
   * - all 409 nets of resized cells
     - -271.8
     - 366
     - -12,546.2
     - +11.2 and +8.4
     - 114
   * - and the 1,185 that the router changed
     - -269.5
     - 346
     - -11,057.6
     - +11.4 and +9.1
     - 114

The rerouted clock leaves alone cause every hold miss, and the nets of
resized cells half of the setup miss. The rest comes from the new and
reconnected nets, which detour for the same reason.

Fix
~~~

The stage now returns every base cell that the repair resized to its own
footprint, in the threshold flavour that the repair chose, and then swaps
the drivers on failing setup paths to SLVT in rounds, which keeps their
layout. Clock cells and hold buffers keep their flavour. Hold is repaired
after the swaps. No base cell then moves in legalization, so only the nets
of new cells, reconnected pins and the new flops' clock and scan pins are
routed again, and the only clock nets among them are the seven leaves
that take new flops. A new cell that drives one pin of a base cell now
starts beside that pin, which applies to 125 cells, the selects in front
of the L4 data pins among them. The stage writes the nets it routes again,
each with its reason, to ``eco_reroute.txt``.

Marking the base cells dont_touch during the repair was tried first and
failed, because the resizer then cannot buffer a net in front of them:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'place4068/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _11034_

The changed stage was run to its placement (``ECO_STOP_AT_PLACEMENT=1``) on
the same base and patch, and its nets were then routed by the global router
alone, as above. Commit ``6f42372`` still repaired hold before the swaps,
which left +1.4 ps of hold at FF on the placement, and ``f41d012`` repairs it
after them.

.. code-block:: text

   setup repaired: 44 slew and 2 capacitance misses, SS setup 10.2 ps, SS hold 10.2 ps, FF setup 95.8 ps, FF hold -5.0 ps
   eco: 212 base cells returned to their own size
   sizes returned: 44 slew and 2 capacitance misses, SS setup -37.7 ps, SS hold 6.2 ps, FF setup 99.7 ps, FF hold -5.5 ps
   eco: swap round 0, 97 drivers to SLVT, worst setup slack 6.5 ps
   timing repaired: 39 slew and 2 capacitance misses, SS setup 6.5 ps, SS hold 11.8 ps, FF setup 99.7 ps, FF hold 8.4 ps
   eco: 7 nets to route again (new flop, clock)
   eco: 1332 nets to route again (patch, signal)
   eco: 301 nets to route again (repair, signal)
   eco: 21 nets to route again (scan, signal)

.. list-table:: The stage before and after the fix, SS unless marked
   :header-rows: 1

   * - Figure
     - Stage as run
     - Base sizes kept (``6f42372``)
     - And cells beside their load (``f41d012``)
   * - Base cells resized and moved
     - 230 and 95
     - 0 and 0
     - 0 and 0
   * - Repair buffers, cells added or moved (limit 300)
     - 309, 1,224
     - 309, 1,129
     - 271, 1,091
   * - Legalized estimate, setup and hold, hold at FF (ps)
     - +4.2, +11.8, +8.1
     - +6.3, +11.8, +1.4
     - +6.5, +11.8, +8.4
   * - Nets routed again (clock nets)
     - 2,150 (33)
     - 1,741 (7)
     - 1,661 (7)
   * - Their global route (um)
     - 43,847
     - 30,031
     - 24,398
   * - Global route, setup (ps)
     - -608.0
     - -437.9
     - -138.1
   * - Global route, TNS (ps)
     - -71,229.4
     - -24,677.1
     - -14,333.4
   * - Global route, hold and hold at FF (ps)
     - -26.6 and -41.6
     - +11.8 and +4.7
     - +11.8 and +8.0
   * - Global route, slew misses
     - 204
     - 98
     - 47
   * - Routed and extracted, setup (ps)
     - -537.5
     - not run
     - not run

The global route reads 70 ps worse than the extracted lane for the stage as
run, so its figures serve to compare the columns with each other. The worst
path left after the fix runs from ``u_locator.next_start[0]_reg`` to
``g_stage[4].u_stage.data[29]_reg``, through a base inverter
(``_41590_``) that now drives 21.2 fF.

Not run, and open items
~~~~~~~~~~~~~~~~~~~~~~~

- The changed stage was not routed in detail, extracted or signed off, and
  ``make eco-revision-b`` was not run, so the figures after the fix are
  global route estimates.
- The repair on extracted wires (``eco/revision_b_repair.tcl``) still
  routes every net of a cell that it resizes, clock leaves included, and
  needs the same rule. It was not changed.
- The seven leaves that take new flops are still routed again whole. The
  global routes of six of them are within 2 um of the stage as run, and
  ``clknet_3_7_0_core_clk_regs`` took 110.6 um against 83.2 um (74.4 um
  in the base lane).
- The new and reconnected nets still detour around the kept wires. The
  limit of 300 cells added or moved is still missed, at 1,091.
- The TT corner was not timed.
