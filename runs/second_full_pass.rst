Second full pass
================

This pass rebuilt every level from the frozen RTL on an empty build folder,
with the fixes that the first full pass called for. Every timing figure rests
on the SRAMs' typical-only model and is an estimate. Commits are given in the
run table.

Changes from the first full pass
--------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Why
   * - Placer target density 0.5 in the lane and 0.4 in the queue (0.6 before)
     - the lane's logic formed one dense block whose detailed routing still had
       5,570 violations after three iterations
   * - A buffer at every input and output port (``buffer_ports``), with the
       scan enable and test mode freed from their constants while it runs
     - sign-off's electrical check found five queue ``scan_out`` ports driven
       straight from a flop
   * - A 1.008 um gap inside each queue SRAM pair
     - abutted, the router left one M4 spacing violation at the lowest read pin
       of each upper macro
   * - Each SRAM clocked through a delay chain of its own, from the ungated
       tree net whose driver is nearest, to 30 ps ahead of the registers'
       median arrival
     - a register's leaf net stretched to an SRAM buffer gave a register a clock
       slew of 90 ps at TT and a late arrival that broke skew and port skew
   * - Hold margins of 10 ps at the clock tree and 15 ps at global routing, and
       a timing ECO stage on the routed database with extracted wires and an
       8 ps hold margin
     - hold lost 21 ps from estimated to extracted wires; flat timing reads a
       block's hold 4 to 6 ps worse than the block alone
   * - Global-route margins on M2 and M3: 0.3 and 0.2 in the lane, 0.4 and
       0.25 in the queue and the top (0.15 on the other layers)
     - the lane's global route put 55% of M2 in use; with 0.4 and 0.25 it was
       still removing overflow after 24 extra rounds

Placement
---------

At 0.5 the lane's logic fills the space between its macros; at 0.4 the queue's
still gathers on the middle of its west side and leaves the northern SRAM
pair without logic beside it. Placement gave +0.1 ps in the lane and +63.7 ps
in the queue at SS with ideal clocks.

.. image:: second_full_pass/parser_lane_placed.png

.. image:: second_full_pass/record_queue_placed.png

Clock tree
----------

The clock stage had read each register's worst arrival, which is the falling
edge's, and printed a median of 889 ps; the rising edge's is about 340 ps. It
now reads the rising edge. Two intermediate versions failed on the placed
databases: a single buffer fed from the root port gave SRAM clock wires of up
to about 200 um that arrived 35 to 40 ps late, and one that kept buffer and
tap within 40 um of the SRAM tapped register leaves that were already late
(up to 522 ps against a target of 352 ps in the lane). The tap is now the
nearest ungated net that leaves time for a buffer every 40 um at about 50 ps
each.

.. list-table::
   :header-rows: 1

   * - Level
     - Register arrival at SS, median (ps)
     - SRAM clock arrival after legalization (ps)
     - Hold buffers at the tree
     - Setup / hold after the tree (ps)
   * - ``parser_lane``
     - 382.1
     - 367.5 and 347.9 (target 352.1)
     - 47
     - +0.3 / +10.0
   * - ``record_queue``
     - 337.3
     - 296.6 to 329.4 (target 307.3)
     - 6,679
     - +14.5 / +9.6

The queue's hold buffers stand in front of the SRAM inputs, which need 50 ps
of hold at every corner. With a 20 ps hold margin at the tree, and some SRAM
clocks late, the queue took 9,900 and 10,655 of them in two runs, so the tree
keeps 10 ps and the later stages close the rest.

Routing
-------

Global routing converged without overflow at both partitions. The lane with
0.4 and 0.25 on M2 and M3 was still removing overflow after 24 extra rounds
and was stopped; 0.3 and 0.2 converged after 11 rounds. Repair after global
routing left the lane at -26.6 ps of setup (from -144.1 ps at
``g_stage[5].u_stage.data[6]_reg``) and the queue at +14.2 ps setup and
+0.4 ps hold.

A second lane placement, at a density of 0.58 with one site of padding on
each side of every cell and margins of 0.2 and 0.15, routed globally in 5
extra rounds and reached 23,227 violations after the router's first
iteration, against 23,532 for the committed settings. It was stopped to free
memory (each lane routing took 13 to 17 GB) and is not a sign-off input.

The lane's first detailed-routing iteration left these violations, 13,122 of
them on M2; the lower density did not change the count (24,299 in the first
full pass):

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      0    350      0    228      0
   EOL                  0      0   1400      0    405      0    232      0     40
   Metal Spacing       69      0    616      0   1402      0    913      0     75
   Recheck              6      0   2261      0   1669      0    570      0    100
   Short                0      1   2451     92    590     19    999     23     52
   eolKeepOut           0      0   6393      0   1285      0   1186      0    104

The lane's detailed routing was restarted from its saved global route with
10 threads in place of 4, which took the first iteration from 30 to 17
minutes with the same result.

The router's violations after each iteration (the lane's from the restart at
10 threads):

.. list-table::
   :header-rows: 1

   * - Iteration
     - ``parser_lane``
     - ``record_queue``
   * - 0
     - 23,532
     - 8,123
   * - 1
     - 5,700
     - 1,955
   * - 2
     - 5,065
     - 1,678
   * - 3
     - 478
     - 200
   * - 4
     - 252
     - 35
   * - 5 to the end
     - 133, 75, 51, 51, 26, 24, 24, then between 18 and 36 from the 12th on
     - 19, then between 5 and 13; 5 at the 64th

The queue's routing took 84 minutes at 4 threads. Its 5 violations lie at one
SRAM pin column, ``u_fifo1.u_ram_low``, where ``read_data[41]`` and
``read_data[92]`` meet on M4; the gap inside the SRAM pairs removed the 4
violations at the abutted pairs of the first full pass. The SRAM's pins lie on
every M4 track of its west edge, so a wire that turns there meets its
neighbour's pin.

Timing ECO
----------

The ECO stage's first run on the routed queue repaired hold to its 8 ps margin
with 10 buffers and removed the wires of the 33 nets they touched; the
detailed router then reported 3,640 nets whose pins its guides did not reach
and stopped with a segmentation fault. Those nets (``net1268`` on) carry the resizer's
names; that their guides were not saved with the routing stage's database is
the likely cause, not yet shown. The ECO now repairs only a real miss, which the queue does not have. The
same run saved its database after extraction, which drops the router's
patches, and the first sign-off run of the queue then counted 15,780 M2
min-area faults; extraction now runs in a session of its own.

Record queue sign-off
---------------------

The routed queue (setup +4.9 ps at SS and hold +5.9 ps at FF in the flow's
own final report) went through a full ``signoff run`` in 22 minutes with 5
cores:

::

   SIGNOFF FAIL record_queue (not signed off): 14 passed; failed: equiv, rtl, structure, crossings,
   power, ir, drc, slack; open: gatesim, routing, lvs, clocks, electrical, record

Every check under failed passed its items and failed only because a pending
row from the first full pass still stood over it; those rows are gone and the
run was repeated with ``--record`` (23 minutes):

::

   SIGNOFF OPEN record_queue (not signed off): 22 passed; open: gatesim, routing, lvs, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its main figures, from ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``record_queue``
   * - Setup slack, func, SS / TT / FF
     - +4.8 / +74.9 / +106.9 ps
   * - Hold slack, func, SS / TT / FF
     - +11.0 / +7.9 / +5.9 ps
   * - Clock insertion delay at SS, skew, port skew
     - 316 ps, 74.6 ps, 49.8 ps
   * - Static IR drop
     - 0.17% (1.2 mV), against a share of 0.5%
   * - Power at TT, workload
     - 34.9 mW, 33.4 mW of it in the SRAMs' typical-only views (estimate)
   * - Placed cells, utilization
     - 24,796, 58.4%
   * - Mutants caught, all and control
     - 96.7%, 95.0%

What stays open:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - gatesim
     - the synthesized queue in the top bench fails all 24 items, each in its
       runs with random flop start values from seeds 1 and 3, at 1000 ps (the
       runs with ones and seed 2 pass): the
       lane's descriptor-buffer assertion (count within depth) samples the
       lane's count before the reset has passed the top's reset synchronizer,
       which starts released in those runs. From the logs, the assertion's
       missing guard for the first cycles is the likely fault; not yet changed.
   * - routing, lvs
     - the router's short of ``u_fifo1.read_data[41]`` to ``read_data[92]``
       at the SRAM's pin column, with 3 end-of-line faults around it
   * - clocks
     - clock slew 144.2 ps at TT against 60 at ``u_fifo3.in_ready_reg/CLK``
       (2 of 5,330 pins). The register sits at y = 75 um on a leaf net whose
       driver and other 11 sinks lie near y = 200 um, read from the final
       database. Insertion delay, skew and port skew pass.
   * - electrical
     - 53 pins over the 320 ps slew limit at SS, worst 418 ps at
       ``_20552_/A2``; the flow repairs slew on global-route estimates only.
       Every port now has a buffer.

Of the first full pass's clock findings, the skew of 116 ps and the port skew
of 70.4 ps are gone with the SRAM chains. DRC ran on 66 of the die's 328
windows, as the check draws them, and passed. Two mutants survived the bench:
``stage_valid`` stuck at 1 in ``!stage_valid`` (``record_queue.sv`` line 117)
and ``u_fifo1.ram_enable`` stuck at 1 (``descriptor_fifo.sv`` line 47); the
bench needs tests that catch them.

.. image:: second_full_pass/record_queue_routed.png

Top on early views
------------------

The top was floorplanned, given its power grid and placed in a scratch build
on views written from the partitions' clock tree stage (an earlier version of
the SRAM clocking), which is not a sign-off input. Placement gave +55.8 ps at
SS with estimated parasitics. The bump feed points of
``signoff/record_parser_power.toml`` were generated from that power grid,
whose straps depend only on the outline.

Its clock tree showed the next problem. The tree builder put the five
partitions' clock pins on the macro tree with the clock gates and balanced
the partitions' internal latency (about 300 to 400 ps in their views) with
chains of delay buffers: the top's registers arrived at up to 930 ps, against
the 600 ps insertion target, and the worst setup path read -329.3 ps. A first
version of the partition clocking holds the partitions' clock pins back like
the SRAMs', feeds each through a chain of strong buffers from the port, and
delays the top's own tree at the root until it meets the partitions'
registers. With buffers every 100 um and estimated M5 wires, lane 0's clock
pin, at the far end of the die from the clock port, arrived at 278 ps, and the
top's registers at 645 ps, still over the target. The chain's wire estimate
and buffers, and the place of the clock port, are what the next pass
changes.

Not run
-------

- The lane's detailed routing was still in its last iterations when this
  record was written, so the lane has no routed database, extraction, ECO,
  GDS, views or sign-off run from this pass.
- The top was not built on routed views; its clock tree, routing, GDS and
  sign-off run wait for the lane.
- Of the project's own scripts, only three ran, on the routed queue, and
  passed: scan shift (24 of 24 chains), SLVT share (4.1% of 24,796 cells) and
  utilization (54.3% at the start, 58.4% in the final database). Four-state
  reset, channels, flat timing, clock skew and IR split were not run on this
  pass's outputs; flat timing of the hierarchy needs the top.
