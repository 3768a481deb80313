Integration notes
=================

You receive ``record_parser`` as one hardened block of 277.776 x 416.88 um in
ASAP7, with its long edges west and east. The receive ports are on the west
edge beside their lanes, with ``core_clk`` between lanes 1 and 2, the payload
and descriptor ports on the east edge beside the lanes in their bit order, and
APB, ``apb_clk``, resets and test on the south edge. The ports and registers are given in the *Interface* specification,
and the design in the *Record parser specification*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Drives
   * - ``core_clk``
     - 937.5 MHz (1.0666 ns)
     - 100 MHz
     - Receive, payload and descriptor ports, lanes and queue
   * - ``apb_clk``
     - 100 MHz, asynchronous to ``core_clk``
     - 100 MHz
     - APB port

The insertion delay of ``core_clk`` is at most 600 ps from the block's clock
pin to every flop and macro, with skew within 100 ps. The packet buffer and the
placement engine must be balanced to this insertion delay, because the port
budgets below count from the mean clock arrival at the block's registers. The
measured insertion delay of each level is in its clock-latency report and in
the run records.

Resets and synchronizers
------------------------

Both resets are asynchronous, active-low inputs. Each is synchronized in the
domain it resets and asserts and releases within two cycles of its clock. The
functional flops reset synchronously, so the clock must run while a reset is
asserted. A pulse shorter than one period of its clock can be missed, so hold
each reset for at least two cycles of its clock. ``test_mode`` bypasses the
synchronizers.

A core reset alone stops the traffic and drops all words, descriptors and
commands in the core domain. An APB reset alone leaves the traffic undisturbed.
The *Interface* specification, section Resets, gives the rules in full.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Scheme
   * - ``core_rst_n``
     - pin
     - ``core_clk``
     - Reset synchronizer
   * - ``apb_rst_n``
     - pin
     - ``apb_clk``
     - Reset synchronizer
   * - Command request
     - ``apb_clk``
     - ``core_clk``
     - Two-flop synchronizer, four-phase handshake
   * - Command words
     - ``apb_clk``
     - ``core_clk``
     - Qualified by the request, held stable until copied
   * - Command acknowledge
     - ``core_clk``
     - ``apb_clk``
     - Two-flop synchronizer, four-phase handshake
   * - Result and entry
     - ``core_clk``
     - ``apb_clk``
     - Qualified by the acknowledge, held stable while it is high
   * - Core reset status
     - ``core_clk``
     - ``apb_clk``
     - Two-flop synchronizer

Every crossing path is bounded to one core period (1.0666 ns) with its clock
latency ignored, and none is a false path for setup.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers. An
input budget is the time your logic may take after that edge to present data at
the pin. An output budget is the time your logic needs after the pin before its
capture edge. The minimum delay is 0 on all ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
     - Driver, load
   * - Receive (``rxi_*`` in, ``rxi_ready`` out)
     - West
     - ``core_clk``
     - 430 ps
     - 430 ps
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - Payload (``payi_*`` out, ``payi_ready`` in)
     - East
     - ``core_clk``
     - 430 ps
     - 430 ps
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - Descriptor (``desc_*``)
     - East
     - ``core_clk``
     - 530 ps
     - 530 ps
     - ``BUFx4_ASAP7_75t_R``, 15 fF
   * - APB (``apb_p*``)
     - South
     - ``apb_clk``
     - 5 ns
     - 5 ns
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - All ports in ``shift``
     - All
     - Both
     - 3 ns
     - 3 ns
     - ``BUFx4_ASAP7_75t_R``, 5 fF

The receive and payload budgets assume that the packet buffer is adjacent. The
descriptor budget is 100 ps larger because the placement engine sits across a
channel. Each port of the block is registered in a two-entry skid buffer, so
``ready`` and ``valid`` are flop outputs and no path runs through the block
from one port to another.

Layers and routing
------------------

The partitions use M1 to M5 for signals. The top uses M1 to M7, and M6 over the
partitions carries its descriptor bus. M8 and M9 carry the power mesh. Route
none of your signals over the block.

Power and IR drop
-----------------

The block is fed at its M9 straps. Its static drop limit of 2 % per rail is
shared between the levels as the *Record parser specification* gives in section
Power grid and IR drop. For the analysis the bumps are on a 50 um grid for each
rail, and each bump is taken as its pad, about 16 um across, on the M9 straps.
Bumps taken as points would give a larger drop at the via stacks. The result
holds only if your bumps are on that grid or closer, so repeat the analysis
with your own bump plan if it is sparser. The measured drop of each level is in
its IR report and in the run records.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_enable``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - As in `Clocks`_
   * - ``shift``
     - 1
     - 1
     - Both at 100 MHz

Tie ``scan_enable`` and ``test_mode`` low in functional use. The block has
``C`` = 141 scan chains on ``scan_in[C-1:0]`` and ``scan_out[C-1:0]``,
fixed with the pins at RTL freeze. Each chain holds at most 300 flops of one
clock domain, and the last two chains belong to ``apb_clk``. ``test_mode`` bypasses
the reset synchronizers so that the tester drives the resets directly, and
``scan_enable`` is the test enable of the clock gates. The first stages of the
synchronizers are not scanned.

Placement engine
----------------

Payload words arrive exactly 9 cycles after the receive port took them, with
``payi_ready`` held high. The marks on ``payi_mark`` are aligned to that
latency. Descriptors of one lane arrive in the order of their records, and the
order between lanes is free.

After a core reset, discard any segment that you saw open, that is a
``payi_sop`` without its ``payi_eop``. Descriptors still queued at the reset
are lost, so a record marked before the reset can come without a descriptor.
The cut segment did not advance the expected sequence of its connection. Unless
that segment is received again, the next segment of the connection is seen as a
gap and marks it out of sync, and software resyncs it as after any gap.

``payi_first_byte[4:0]`` is the pin for the overlap ECO. It is 0 in the base
revision. In the ECO revision it gives the first parsed byte of the first
parsed word of a segment that overlaps the expected sequence. Connect it now,
because the pins are frozen before the ECO.

Revision B
----------

Revision B changes how a lane treats a segment that starts below its
connection's expected sequence and ends beyond it. The base revision passes
such a segment unparsed and marks the connection out of sync. Revision B skips
the overlapping bytes and parses the rest. The ports, pins, outline, clock
tree, port budgets, scan chains and registers are the same in both revisions,
so a floorplan, clock balance and test program made for the base revision
serve revision B as well.

What your logic sees on the payload port differs as follows.

.. list-table::
   :header-rows: 1

   * - Signal
     - Base revision
     - Revision B
   * - ``payi_parsed``
     - High on every word of a parsed segment
     - High on each word that holds a parsed byte, so low on the words wholly
       below the expected sequence
   * - ``payi_first_byte``
     - Always 0
     - The first parsed byte of the first parsed word, 0 on every other word
   * - ``payi_mark``
     - Record starts of parsed segments
     - The same, with no mark below the first parsed byte

A segment that overlaps the expected sequence keeps its connection in sync in
revision B, and its descriptors come as for an in-order segment that starts at
the expected sequence. The lane assumes that the overlapping bytes repeat those
it has already parsed, as a TCP retransmission with a good checksum does, and
never compares them. The *Revision B: overlapping segments* document gives the
rules and every case.

Hand-off views
--------------

``make`` builds the following views for ``parser_lane``, ``record_queue`` and
``record_parser``, in the base and the ECO revision. The ECO revision changes
``parser_lane`` only, and the top of that revision contains the changed lanes.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Final layout. The top's layout contains the partitions.
   * - LEF
     - Abstract with pins, obstructions and the M5 (partitions) or M9 (top)
       supply straps
   * - Liberty
     - Timing model at SS, TT and FF
   * - Netlist
     - Final gate-level Verilog. The top's netlist instantiates the partitions.
   * - SPEF
     - Parasitics extracted from the final layout, one extraction under the name of each corner
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes

The Liberty arcs start at the clock pin and leave out a driving cell on it, so
add the delay of your own clock driver. A partition's view reads its sinks
about 17 ps (the lane) and 20 ps (the queue) earlier than flat timing does with
a real edge at its pin (seventh pass). Each input of a partition's view carries
the kit's 320 ps transition limit, and each output the load at which its own
transition table reaches 320 ps. Each level also comes with its timing,
clock-latency and IR reports.

The Verilog model of ``fakeram_256x128`` in the ASAP7 platform ORs the write
data into the stored word. Simulate the netlists with a model that writes the
data as given.

Building the hand-off
---------------------

``make handoff`` collects the views of both revisions into
``$(BUILD)/handoff/REVISION/LEVEL``, where ``REVISION`` is ``base`` or
``revision_b``. ``make handoff-base`` and ``make handoff-revision-b`` collect
one revision, and ``make handoff-base-LEVEL`` or ``make
handoff-revision-b-LEVEL`` one level. Each target depends on the flow's stages,
so make first builds any view that is missing or older than its sources, and it
stops on a view that it can neither build nor find. Set ``HANDOFF_DIR`` to
collect them elsewhere.

.. list-table::
   :header-rows: 1

   * - File
     - Source
   * - ``LEVEL.gds``
     - GDS of the final stage, ``6_final.gds``
   * - ``LEVEL.lef``, ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - ``flow/pnr/abstract.tcl`` on the final database, in one session for
       each corner
   * - ``LEVEL.v``
     - Netlist of the final stage, ``6_final.v``
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - Extraction of the final stage, ``6_final.spef``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode from ``flow/constraints``

The top's abstract and timing model are written by the same script as the
partitions'. Its model times the paths through the partitions with their own
models of the same corner. ASAP7 has one set of extraction rules, so the three
SPEF files hold the same extraction. The SDC files source ``sdc.tcl`` of the
installed sign-off tool, which places each port delay at the mean clock arrival
of the layout, so read them where that tool is installed.

Revision B's lane and top are read from ``$(BUILD)/revision_b/LEVEL``, where
its ECO flow writes them under the base revision's file names. Its queue is the
base queue. The top's timing model reads the queue's models from
``$(BUILD)/revision_b/record_queue``, so the ECO flow must put them there too.
The hand-off targets do not run the ECO flow, so ``make handoff-revision-b``
stops with the name of the first file that the flow has not written yet.

The hand-off reports are committed in ``reports/REVISION/LEVEL.rst``, while the
views are not. ``make reports`` writes them from the output folder of each
level's sign-off run, ``build/signoff/LEVEL`` for the base revision and
``build/signoff/revision_b/LEVEL`` for revision B's lane and top. Revision B's
queue report comes from the base queue's run. Set ``SIGNOFF_RUNS`` and
``REVISION_B_SIGNOFF_RUNS`` to read other folders, and ``REPORTS_DIR`` to write
elsewhere. Each report names its run and the database that the run read, and
contains:

- setup and hold slack in every mode at SS, TT and FF, with TNS and the
  number of failing endpoints
- the insertion delay and skew of each clock at the level's own registers
- the static IR drop of each rail
- the port delays of each mode by group of ports, with the share of the path
  that the level keeps

Run the whole sign-off of a level before its report. The report fails, and
nothing is written, when the run folder is missing, when it comes from a run
with ``--only`` or ``--early``, or when a file of the run cannot be read. Use
``make -k reports`` to write the reports whose runs exist.

Project checks
--------------

Sign-off measures most targets. The checks below cover the rest. The reset
check runs the RTL, and the others read the final database of a level,
``$(BUILD)/LEVEL/6_final.odb``. Each prints its progress, ends with a PASS or
FAIL line, and exits non-zero on a failure, a missing file or a tool error. Run them all with ``make checks``. Set ``DATABASE`` to
read another stage (``DATABASE=4_place`` for the placed database), and
``CHECK_DIR`` to write the outputs somewhere other than ``$(BUILD)/checks``.
Add ``-k`` to run past a failing check. The limits are the targets of the
*Record parser specification*, section Targets.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
   * - ``check-scan-LEVEL``
     - Every scan chain of the level shifts in its gate-level netlist
   * - ``check-reset``
     - No control output of the RTL top is x or z during and after reset
   * - ``check-slvt-LEVEL``
     - SLVT share of the standard cells of the level
   * - ``check-utilization-LEVEL``
     - Core utilization of ``parser_lane`` and ``record_queue``
   * - ``check-channels``
     - Gaps between the partitions at the top, and to the core edge

Scan shift
~~~~~~~~~~

The netlist is written from the database, and every chain is traced from its
``scan_in`` port through SI and QN to its ``scan_out`` port. The trace passes
through buffers and inverters that repair added, and at the top through the
chains of the partitions, which are traced first in their own databases. It
fails on a chain that branches, loops, ends on another port or holds no flop,
and on a scan flop outside every chain.

Verilator then simulates the netlist with cell models that yosys builds from the
SS Liberty of every threshold flavour. The ICG cells have no function in
Liberty and use ``checks/icg_model.v``, and the SRAMs hold their outputs low.
At the top the partitions' netlists are linked in, so every chain is shifted
from the top's ports. With ``scan_enable`` and ``test_mode`` high and both
clocks at 100 MHz, a pseudo-random bit enters every chain in each cycle. Each
``scan_out`` must return the bit that entered as many cycles before as its
chain has flops, inverted once for every flop and inverter on the way, because
``SDFHx*_ASAP7_75t_*`` has only a QN output. 100 bits past the longest chain are
checked. The simulation has two states, so it finds a broken or misrouted chain
and a clock gate that is closed in shift, but not an unknown value.

Reset
~~~~~

Icarus runs the RTL top from the files that ``designs/record_parser.json``
lists, with the kit's ``fakeram_256x128`` model and
``tb/models/fakeram7_64x256.sv``. Icarus cannot parse the kit model's specify
block, so a copy without it is made in the build folder. The inputs are idle
(valid and APB select low, every ready high), ``scan_enable`` and ``test_mode``
are low, and both resets are asserted together for 8 APB cycles and released.

The control outputs are sampled at each falling edge of their clock from the
third cycle after the reset asserts until 64 core and 8 APB cycles after it is
released.

.. list-table::
   :header-rows: 1

   * - Clock
     - Control outputs
   * - ``core_clk``
     - ``rxi_ready``, ``payi_valid``, ``payi_sop``, ``payi_eop``,
       ``payi_parsed``, ``desc_valid``
   * - ``apb_clk``
     - ``apb_pready``, ``apb_pslverr``

The data outputs (``payi_data``, ``payi_bytes``, ``payi_conn``,
``payi_first_byte``, ``payi_mark``, ``desc_data`` and ``apb_prdata``) are not
judged.

SLVT, utilization and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SLVT share counts the standard cells of one level by the flavour suffix of
their names, and leaves out taps, fillers and decaps. A partition is counted in
its own level, so the design as a whole is within the limit when every level is.

Utilization is the area of the standard cells, taps and macros over the core
area, with fillers and decaps left out. The start of placement is read from
``3_pdn.odb`` and must be within 1 point of the target. The final figure is
reported with its distance from the target and is not judged, because the clock
tree and repair add cells after placement starts.

At the top, each partition's gap on each side is measured to the nearest
partition that overlaps it along that side, or else to the core edge. Every gap
is held to the channel limit.

Flat timing, clock tree and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three checks read the output folders of the sign-off runs instead of the
databases, so run ``signoff run`` at every level first. They read
``build/signoff/LEVEL`` unless you set ``LANE_SIGNOFF``, ``QUEUE_SIGNOFF`` and
``TOP_SIGNOFF``, and write their reports to ``$(BUILD)/sta/CHECK/CORNER``. They
are not part of ``make checks``.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Limit
   * - ``flat-timing``
     - Setup and hold of the whole hierarchy in ``func`` at SS, TT and FF
     - No negative slack and no unconstrained endpoint
   * - ``clock-skew``
     - Insertion delay and skew of ``core_clk`` and ``apb_clk`` at every flop
       and SRAM of all levels
     - As given in `Clocks`_, for both clocks
   * - ``ir-split``
     - Static IR drop of each level
     - Its share in the *Record parser specification*, section Power grid and
       IR drop

``flat-timing`` links the top in OpenSTA over the final netlists of the
partitions, not over their Liberty views, and reads each level's SPEF of the
corner, a partition's under its instance name (``u_lane0`` to ``u_lane3`` and
``u_queue``). The top's functional SDC is then read with the clocks
propagated. This is the only run in which the paths inside the partitions see
the top's clock tree and port budgets, so a partition can pass its own
sign-off and still fail here. The SRAMs have a typical view only, and get the
10 % derate of the partitions' own constraints. The check also fails on a cell
that does not link, on a loaded net without parasitics and on a report that it
cannot read. The ``shift`` mode is not timed flat.

The top's load stage ends with a flat-timing ECO on the routed top, which
reads the routed partitions in the same way. Two things differ from the top's
own timing against the partitions' views. The port budgets count from the mean
clock arrival over every register of the block, the partitions' included,
which lies later than the mean over the top's own registers, so the top's port
paths lose setup. Hold into a partition's input also reads a few ps worse than
against its view. The stage puts a BUFx4 halfway along the longest wire of each
setup path under 5 ps, and an HB1xp67 before the top's last net of each hold
path under 5 ps where the setup slack through it is at least 60 ps. It then
routes those nets again and times the hierarchy flat once more. You set the
margins with ``FLAT_SETUP_MARGIN_PS`` and ``FLAT_HOLD_MARGIN_PS``.

``clock-skew`` loads the design in the same way. At every flop and SRAM clock
pin it takes the late arrival of the rising edge, less the arrival at the clock
port, so the latency includes the delay of the SDC's driving cell at the port.
The skew is the spread of these latencies over all sinks of one clock,
partitions and top together. Clock gates are not sinks. The check also fails
when a sink is reached by no clock or an SRAM is not on ``core_clk``. Set
``LATENCY_LIMIT_PS`` and ``SKEW_LIMIT_PS`` to try other limits.

``ir-split`` reads ``ir_drop_pct``, the worst rail of the ir check, from each
level's ``report.json`` and fails when it is missing. It also prints the sum of
the top's drop and the worst partition's drop.

These three checks have run on the placed netlists only, with estimated SPEF
for development, and were seen to fail on bad inputs: a lane netlist with one
cell renamed (the top does not link), a queue folder without SPEF,
``SKEW_LIMIT_PS=1000`` below the measured skew, a top share below the top's
drop, and the report of an early sign-off run, which has no IR figure.

Seeing the checks fail
~~~~~~~~~~~~~~~~~~~~~~

``make check-faults`` writes damaged copies of the databases to
``$(CHECK_DIR)/faults`` and requires every check to fail on its bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Damage
   * - ``check-scan-parser_lane``
     - SE of one scan flop tied low
   * - ``check-slvt-parser_lane``
     - Every cell that has an SLVT twin swapped to it
   * - ``check-utilization-parser_lane``
     - One state macro removed from ``3_pdn.odb``
   * - ``check-channels``
     - The queue moved 5 um east at the top
   * - ``check-reset``
     - The core reset left released (``RESET_ARGS=+no_core_reset``)
