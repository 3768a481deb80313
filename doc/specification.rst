Record parser specification
===========================

The record parser (``record_parser``) sits on the receive path of a
storage-offload NIC, between the four 200GbE receive ports and the placement
engine. Each port feeds one lane with in-order TCP payload. A lane checks the
sequence number of each segment against the state of its connection, finds the
record boundaries of iSCSI, NVMe-TCP and TLS in the byte stream and extracts
the record headers. It passes each payload word on unchanged, with a mark on
the first byte of each record, and makes a descriptor for each record that
starts in a parsed segment. The record queue merges the descriptors of the four
lanes onto one port. You set up and resync connections over an APB slave on a
separate clock.

A segment is parsed only when its checksum is good and it starts at the
expected sequence of its connection. This is the in-order rule of
*TCP-Splitter: A TCP/IP Flow Monitor in Reconfigurable Hardware*, section 5.3.
Unlike that design, the parser drops nothing. Retransmissions and segments
after a gap pass on unparsed, and a gap marks the connection out of sync until
software resyncs it. The NIC offloads 1,024 connections, 256 in each lane, and
the steering block gives each segment its connection index, so two connections
never share an entry.

The ports, the register map, the layouts of the connection entry and the
descriptor, the sequence check, the record rules and the reset rules are given
in the *Interface* specification and are not repeated here.

Levels and names
----------------

The block is built in ASAP7 as two hardened partitions and a top level.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - partition
     - ``parser_lane``
     - ``u_lane0`` to ``u_lane3``
     - 22,000 each
     - 2 x ``fakeram_256x128``
   * - partition
     - ``record_queue``
     - ``u_queue``
     - 20,000
     - 8 x ``fakeram7_64x256``
   * - top
     - ``record_parser``
     -
     - 12,000 in the top itself
     -

This comes to about 120,000 placed cells and 16 macros. The cell counts are
estimates, and the synthesized counts are in the run records. Lane ``i`` serves
receive port ``i``. The lane is hardened once and placed four times.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Note
   * - ``core_clk``
     - 937.5 MHz
     - 1.0666 ns
     - Lanes, queue and the top's data path
   * - ``apb_clk``
     - 100 MHz
     - 10 ns
     - APB slave and its side of the command crossing, asynchronous to
       ``core_clk``

Each level has two modes. In ``func``, ``scan_enable`` and ``test_mode`` are 0
and the clocks run as above. In ``shift``, both are 1 and both clocks run at
100 MHz.

The lane has one sizing parameter, ``RECORD_STARTS_PER_WORD`` (K), the number
of record starts that the locator resolves in one cycle. You can build it at 1,
as planned, or at 2 if the locator still closes timing. It sets the locator's
rate only, and no port width depends on it. The lane is built at K = 1. The value
built is the default in the RTL, and the trial synthesis that chose it is in
the run records.

Rates and sizes
---------------

Word rate
~~~~~~~~~

A 200GbE MAC delivers 256-bit words at 200 Gb/s / 256 bits = 781.25 MHz. The
core clock adds 20 % overspeed, 781.25 MHz x 1.2 = 937.5 MHz, so each lane
takes 256 bits x 937.5 MHz = 240 Gb/s.

A segment costs its words plus one idle cycle. A segment of ``n`` full words
keeps pace with its port when (n + 1) / 937.5 MHz is no more than n / 781.25
MHz, which holds for n of 5 or more. Shorter segments are paced by the wire,
because each segment also carries at least 78 bytes of preamble, inter-frame
gap, Ethernet, IP and TCP headers that the parser never sees. A one-byte
segment takes at least 3.2 ns at the port and 2.1 ns in the lane. An APB
command costs its lane at most two cycles.

Record starts
~~~~~~~~~~~~~

The shortest legal record is a 21-byte TLS record. Three starts in one 32-byte
word would need two whole records, at least 42 bytes, within the 31 bytes that
lie between its first and last byte, so a word holds at most two starts. At K =
2 the locator resolves every legal word in one cycle. At K = 1 a word holds the
lane for one cycle when two starts in it both have their length fields in it,
which takes a record shorter than 28 bytes. A record below the minimum length
of its protocol is a framing error and marks the connection out of sync.

Descriptor rate
~~~~~~~~~~~~~~~

A lane passes at most one descriptor to the queue every other cycle, which is
468.75 million a second. At the full 240 Gb/s this serves records of 64 bytes
and more. At the port's 200 Gb/s it serves records of 54 bytes and more (200
Gb/s / 468.75 M/s = 427 bits). Shorter records fill the lane's descriptor
buffer, and the lane then holds its input.

Because a lane never sends faster than every other cycle, the link to the
queue carries a descriptor in two beats of 256 bits at the same rate. This
halves the descriptor wires that each lane runs east on M4 and M6 through the
12 um channels between the lanes, where the top's global route overflows.

The queue sends one descriptor per cycle, which is the peak of two lanes. Four
lanes at full word rate bring in 4 x 32 = 128 bytes a cycle, so the queue keeps
up when records average 128 bytes or more. Its 64 entries per lane absorb
bursts of shorter records.

Payload latency
~~~~~~~~~~~~~~~

A word takes exactly 9 cycles (9.6 ns) from the receive port to the payload
port when the payload port is ready. The receive slice takes 1 cycle, the lane
7 (L0 to L6) and the payload slice 1. The placement engine aligns record marks
to this latency, and the bound is 10 cycles. The spare cycle is kept for a
repeater stage across the queue, which is added only if placement needs it. The
latency then becomes exactly 10 cycles, and the *Interface* specification will
say so.

SRAM access
~~~~~~~~~~~

The hardest cycle of the lane is L2. A segment of the same connection can start
one idle cycle after the previous one ends, so L2 must take the macro's read
data and pick the 256-bit state from the macro or the write buffer in one
cycle. The ``fakeram_256x128`` has a read access of 218 ps in its only timing
view, which is typical. With the 5 % OCV derate this is about 230 ps, and
sign-off derates a typical-only view by 10 %, which gives about 240 ps. Either
way the access is about a fifth of the 1,066.6 ps period. After 240 ps and the
32 ps setup uncertainty, about 795 ps remain for the select and the setup of
the capture flop. These figures rest on the typical-only view of the macro and
are estimates.

Connection entry
~~~~~~~~~~~~~~~~

Each connection has a 256-bit entry that spans the two macros of its lane at
one address. The west macro holds the sequence fields and the east macro the
record fields, and both hold saved header bytes in their spare bits.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Macro
   * - Expected sequence
     - 32
     - west
   * - Sync state, protocol and digest options
     - 8
     - west
   * - Bytes left in the current record
     - 32
     - east
   * - Header bytes seen
     - 6
     - east
   * - Saved partial-header bytes, up to 22
     - 176
     - both

The fields take 32 + 8 + 32 + 6 + 176 = 254 of the 256 bits. The number of
saved bytes follows from the spare bits. The west macro has 128 - 32 - 8 = 88
bits free, which is 11 bytes, and the east macro has 128 - 32 - 6 = 90 bits,
which is 11 bytes and 2 reserved bits. The bit positions are given in the
*Interface* specification, section Connection state.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Setup
     - SS, 0.63 V, 100 C
   * - Hold
     - SS and FF
   * - Clock uncertainty
     - 32 ps setup, 8 ps hold
   * - On-chip variation
     - 5 % early and late, 10 % on a macro with a typical-only view
   * - Clock insertion delay
     - At most 600 ps from the block's clock pin to every flop and macro
   * - Clock skew
     - Within 100 ps
   * - SLVT cells
     - At most 35 % of cells, LVT unrestricted
   * - Starting utilization
     - 52 % in the lane, 54 % in the queue
   * - Channels between partitions
     - At most 12 um
   * - Static IR drop
     - At most 2 % per rail, shared as given in `Power grid and IR drop`_
   * - Scan chain length
     - At most 300 flops
   * - Port budgets
     - As given in the *Integration notes*, section Port budgets

Lane
----

Pipeline
~~~~~~~~

A lane is a pipeline of seven stages that takes one word per cycle. The state
of a connection is read at the first word of a segment, and the verdict taken
from it travels with all words of the segment.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - L0
     - Input register from the receive slice, with the sideband captured at
       ``sop``
   * - L1
     - Address of both macros. The connection is compared against the write
       buffers and the segments in flight, and the result is registered as a
       select.
   * - L2
     - Macro read data and the registered select pick the 256-bit state
   * - L3
     - Sequence check and verdict, with forwarding from the previous segment of
       the same connection
   * - L4
     - Verdict applied to the word stream
   * - L5
     - Record locator, one record start per cycle (two at K = 2), and the new
       bytes left, with forwarding
   * - L6
     - Header extractor and descriptor build. The payload word and its marks go
       into the output register.

The verdicts are those of the *Interface* specification, section Sequence
check. All words are forwarded whatever the verdict, and only a parsed segment
carries marks and makes descriptors.

The locator keeps a loop that must close in one cycle. It takes the offset of
the next record start, selects the length field, computes the record length and
subtracts the bytes consumed to give the new bytes left. This is the longest
logic in the lane. It is kept in a separate module so that it can be
synthesized and timed alone. When the step that resolves a pending length
from the previous word finds a start in the word, a second length unit
resolves that start in the same cycle. L4 flags, for each pending start at
bytes -7 to -1, whether its record ends in the word with the next length field
in the word too, so the unit adds only a select to the loop and such a word is
not held.

A header that the end of a segment cuts is continued in the next in-order
segment of the connection from the saved bytes and the header count in the
entry. Descriptors leave the lane through a four-entry buffer, at most one
every other cycle, each in two beats. An entry is freed when the queue takes
its second beat. When the buffer is full the lane holds its input.

State access
~~~~~~~~~~~~

The macros are single-ported. The entry is read once per segment, from both
macros, when the first word is in L1. It is written whole, to both macros,
after the last word has passed the locator in L5. A segment that a core reset
cuts writes nothing, so the stored entry stays as the segment before it left
it.

Each macro has a one-entry write buffer. A write-back fills the buffer, and the
buffer writes the macro in the next cycle without a read. Because a segment
takes at least two cycles at L0, reads are at least two cycles apart. A
buffered write therefore waits at most one cycle, and write-backs never pile up
in the buffer.

The L1 compare covers the write buffers and all segments in flight in L2 to L6.
When the latest earlier segment of the connection sits in the write buffer, L2
takes the state from the buffer. When it is still in flight, its sequence
fields are forwarded into the check at L3 and its record fields into the
locator at L5. Only the latest earlier segment is forwarded, since it already
carries the state that the ones before it left.

The closest case is segment B following segment A of the same connection after
one idle cycle. The table shows a one-word A.

.. list-table::
   :header-rows: 1

   * - Cycle
     - A
     - B
     - Event
   * - t
     - L0
     -
     -
   * - t + 1
     - L1
     - idle
     - A reads the macros
   * - t + 2
     - L2
     - L0
     -
   * - t + 3
     - L3
     - L1
     - B reads the macros and finds A in flight
   * - t + 4
     - L4
     - L2
     -
   * - t + 5
     - L5
     - L3
     - A's sequence fields are forwarded to B's check
   * - t + 6
     - L6
     - L4
     - A's record fields are final, and a framing error of A reaches B
   * - t + 7
     -
     - L5
     - A's record fields are forwarded to B's locator

Commands
~~~~~~~~

A command (setup, resync or entry read) enters L0 at a segment boundary, after
the idle cycle of the segment before it, as a one-word pseudo-segment followed
by its own idle cycle. It reads, forwards and writes the entry through the same
path as a segment, so it is ordered with the segments around it. When it
completes, the lane pulses ``rsp_valid`` with the entry that it read or wrote.
A command that gets no slot within 1,024 core cycles, for example while the
descriptor port stalls the lane, is withdrawn by the top and reported as a
timeout.

Stalls, errors and resets
~~~~~~~~~~~~~~~~~~~~~~~~~

The following rules keep the state correct when the lane stalls, a segment ends
badly or the core is reset. The first three are checked by the pipeline model
that ``make model`` runs.

Idle cycle under a stall
   The receive slice makes the idle cycle after an ``eop`` at the port. When
   the payload port or the descriptor buffer stalls the lane, the slice fills
   up, and the idle cycle can vanish between the slice and L0. L0 therefore
   accepts nothing in the next advancing cycle after an ``eop`` enters it.
   Without a stall this bubble falls on the idle cycle of the slice and costs
   nothing. A ``sop`` that closes an open segment is taken into L0 one
   advancing cycle late in the same way.

Framing error of the previous segment
   A framing error is found in L5, when the next segment of the same
   connection may already be in L3. The error is forwarded to that segment,
   which cancels its parse and forces out of sync into its write-back, so the
   connection stays out of sync until software resyncs it. A length
   disagreement and a gap or overlap verdict are forwarded in the same way.

Read data during a stall
   The macro's read data is valid only in the cycle after the read. A stall can
   let a buffered write use the macro before L2 advances, and the output then
   shows another address. The read data is therefore captured in the cycle
   after the read even when the lane is stalled, and held until L2 advances.

Words after a core reset
   A core reset can cut a segment. After the reset each lane discards words
   until the first ``sop``, so the rest of the cut segment makes no payload
   word, no descriptor and no state write.

Record queue
------------

Each lane has a 64-entry descriptor FIFO made of two ``fakeram7_64x256`` side
by side in width, for 512 bits. The macros are single-ported, so each FIFO
alternates write and read slots and keeps a two-entry prefetch in flops. The
macro's read data is captured in the cycle after the read, as in the lane.

A descriptor arrives from its lane in two beats. The FIFO takes the first beat
in any slot into a holding register, which keeps the 216 bits that are not
constant (bits 9:8 and 127:90 are written to the macro as 0). It takes the
second beat only in a write slot, and that slot writes the holding register to
the low macro and the beat to the high macro. A lane that sends without a gap
therefore settles with its first beats in read slots and its second beats in
write slots, one descriptor every other cycle. A first beat is taken even when
the FIFO is full, and the second waits for a free entry.

A 4-way round-robin arbiter chooses among the lanes that have a descriptor at
the head. A waiting lane is served within three grants to other lanes. The
512-bit data path is a two-level mux tree into the output register, with lanes
0 and 1 in the north half and lanes 2 and 3 in the south, registered between
the levels. The queue fills in the lane bits of the descriptor. With the output
ready, two busy lanes give one descriptor every cycle.

Top
---

The top holds the register slices of the receive, payload and descriptor ports,
the APB slave, the command crossing and the reset synchronizers. Each slice is
a two-entry skid buffer, so ``ready`` and ``valid`` come from flops at all
ports. After the receive slice accepts an ``eop``, its ``ready`` is low for the
next cycle, which gives each segment its idle cycle.

Command crossing
~~~~~~~~~~~~~~~~

APB writes are posted with no wait state, and software polls ``STATUS`` for the
result. A write to ``CMD`` stages the command in ``apb_clk`` registers and
starts a four-phase handshake through two-flop synchronizers. The handshake is
idle with request and acknowledge both low. The APB side raises the request
only after it has seen the acknowledge low. The core side copies the command
words in the cycle in which it sees the request. That is at most four core
cycles after the request edge. The staged words are outside the APB reset and
change only at an accepted ``CMD`` write, so an APB reset can't change words
that have not been copied. The words cross as qualified data with a bounded
delay of one core period. The result, a status and the 256-bit entry, comes
back the same way and is held while the acknowledge is high. The core reset
does not clear the result, because the APB side can still hold an acknowledge
from before the reset when it reads the status at finish. The APB side takes
the 2-bit status into one register at finish and decodes its flags from that
register, and it loads the entry a cycle later. After a reset of two or three
cycles the status can change from done or timeout to dropped while it is read.
Only one bit changes, so either value gives exactly one flag.

A reset of either side must never run a command twice or run it with the words
of another.

* After its own reset, the core side answers a request that is already high
  with an acknowledge and the dropped flag, without running the command.
* When the request falls before its acknowledge, because of an APB reset, the
  core side cancels the command if no lane has taken it yet. If a lane has
  taken it, the command finishes without an acknowledge and its result is
  discarded. The core side then returns to idle, so the next request is seen
  as a new command.

While the core domain is in reset, ``rxi_ready`` and all ``valid`` outputs are
low and a write to ``CMD`` is refused. The core reset state reaches the APB
side through a two-flop synchronizer.

Resets
~~~~~~

Each reset input is synchronized in the clock domain it resets. Functional
flops reset synchronously because the ASAP7 scan flops have no asynchronous
reset, so the clock must run while a reset is asserted. ``test_mode`` bypasses
the synchronizers. The synchronized core reset drives the ``core_rst_n`` inputs
of the partitions. The connection entries and the FIFO contents are not reset.

Floorplan
---------

The die is a 3:2 rectangle with its long edges west and east, 277.776 x
416.88 um. The outline was fixed at RTL freeze from the synthesized areas, the
starting utilization (cell and macro area over the core area) and channels of
12 um. The figures below come from the floorplan runs of the freeze.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Size
   * - Receive slices
     - Strip along the west edge, beside their lanes
     - 7 um wide
   * - Lanes 0 to 3
     - West column, lane 0 to the north
     - 178.254 x 92.34 um each
   * - Record queue
     - East column, beside the lanes
     - 72.198 x 405.36 um
   * - Payload and descriptor slices
     - Strip along the east edge
     - 7.38 um wide
   * - APB, crossing, clock and reset roots
     - Strip along the south edge
     - 10 um tall

Sizes
~~~~~

Every partition has a ring of 0.432 um west and east and 0.54 um north and
south between its core and its edge, which holds its supply ring. The same
margins surround the top's core.

A lane holds two macros of 16.72 x 84 um, 2,809.0 um² in all, and 5,608.7 um²
of synthesized standard cells with its scan flops. At 52 % its core is
16,188 um². The queue holds eight macros of 33.25 x 46.8 um, 12,448.8 um² in
all, and 2,745.3 um² of standard cells, so at 54 % its core is 28,137 um². The
queue spans the lane column.

With a lane core of height h, the lane column is 4 (h + 1.08) + 3 x 12 um tall
and the die is that plus the 10 um south strip and 1.08 um of margins. Across,
the die is the receive strip, a lane, a channel, the queue and the payload
strip plus 0.864 um of margins:

    W = 7 + (16,188 / h + 0.864) + 12 + (28,137 / (4 h + 39.24) + 0.864) + 9 + 0.864

    H = 4 (h + 1.08) + 36 + 10 + 1.08

The outline is 3:2 where H = 1.5 W, which holds at h = 91.26 um (338 rows).
The state macros take 84 um of that height, centred with 3.6 um of rows above
and below. The lane is then 178.254 x 92.34 um and the queue, 405.36 um tall,
is 70.578 um wide. Its eight macros stacked are 374.4 um tall and fit.

Across, the content is 7 + 178.254 + 12 + 70.578 + 9 = 276.832 um. With the
margins and the placement grid of 0.432 um the die is 277.776 um wide, so 1.5
times that on the row grid gives 416.88 um, against 416.44 um of content.

The two-beat descriptor transfer added 3,107.8 - 2,745.3 = 362.5 um² of
holding registers and their scan to the queue. The outline stays as frozen:
the queue widens to 72.198 um, which keeps it at 54 %, and the payload strip
narrows to 7.38 um. The lane keeps its outline of 178.254 um, at 51.9 % with
its synthesized area of the two-beat revision.

Macros and pins
~~~~~~~~~~~~~~~

A ``fakeram_256x128`` spans the height of a lane, blocks M1 to M4 and has its
pins on one long edge, so nothing crosses it inside the lane. The west macro
(bits 127:0) is placed flush with the west edge of the lane and mirrored so
that its pins face east. The east macro (bits 255:128) is placed flush with the
east edge with its pins facing west. The logic fills the 144 um strip between
them.

The eight macros of the queue stand in one column flush with its east edge,
pins facing west, each lane's pair beside its lane.

Pin plan
~~~~~~~~

One pin plan, shared by the floorplans of the lane, the queue and the top,
puts every bus bit in the same order at each end, so that the buses between
the lanes and the queue run side by side and never cross.

.. list-table::
   :header-rows: 1

   * - Level and edge
     - Pins, in order
     - Place
   * - Lane, north edge
     - ``desc_data[255:128]``, then ``pay_mark``, ``pay_data[255:128]``,
       west to east
     - M5, one pin every third track, ending 2.5 um west of the east macro
   * - Lane, south edge
     - ``desc_data[0:127]``, the rest of the payload port, ``desc_valid``,
       ``desc_last``, ``desc_ready``, west to east
     - M5, the same band
   * - Lane, both edges
     - Receive inputs over the western part, then command, response, scan
       and reset
     - M5, placed by the pin placer
   * - Lane, south edge
     - ``core_clk``
     - Middle of the edge
   * - Queue, west edge
     - For lane N, within that lane's span at the top: ``laneN_data[255:128]``,
       ``laneN_valid``, ``laneN_last``, ``laneN_ready``, a quarter of
       ``merge_data`` (bits 128N + 127 down to 128N), ``laneN_data[127:0]``,
       top to bottom
     - M4, spread evenly over the span
   * - Queue, west edge
     - Clock, handshake of the merged output, reset and scan
     - In the channel between lanes 1 and 2
   * - Top, east edge
     - Beside lane N: its north payload half, its quarter of ``desc_data``,
       its south payload half, in the lane's order
     - M4, spread evenly over the lane's span
   * - Top, west edge
     - ``rxN_*`` beside lane N, ``core_clk`` in the channel between lanes 1
       and 2
     - Placed by the pin placer
   * - Top, south edge
     - APB, resets and test
     - West of the vertical channel

Each FIFO's ready register (``u_fifoN.in_ready_reg``) is fixed on the first
free site 2 um inside the queue's core, on the row of its ``laneN_ready`` pin.
The output budget leaves about 120 ps from the clock to the pin, which a
register placed by its fan-in alone missed, and its data input and its loads
inside the queue have a whole cycle.

No pin of any level lies within 0.25 um of an M5 strap pair, at its own level
or at the top. Every level puts its M5 straps on one phase at the top: the
queue's straps start 0.3 um inside its core, the lanes' 1.38 um inside
theirs, and the top's 3.756 um inside its core, so that a strap of the top
that ends at a partition's edge meets the partition's own strap there. The
phase is the queue's because its cells reach its west edge, while a lane's
west edge is a macro. The lanes stand at x = 7.776 um, the queue at x = 197.856 um and
the column's foot at y = 10.56 um, and the top's floorplan fails if its
arithmetic gives other places.

Track budget
~~~~~~~~~~~~

Each lane sends 259 descriptor wires (two 256-bit beats) and 312 payload wires
east, half from each edge, so a channel between two lanes carries about 571
east-bound wires. A channel of 12 um holds 249 M4 and 186 M6 tracks, and its
M2 belongs to the channel's cells, so the payload must leave the channel on M6
over the lane that owns its pins and cross the queue on M6. Over a partition M6
is the top's only horizontal layer, with 1,442 tracks over a lane's height and
about 1,300 after the top's straps. The global router counts half of them, because
the partitions' obstruction covers M5.

The table gives the use of each layer at the cuts that bind, from the top's
global route on placed partition views (run routability_judge, two beats,
no overflow). The aim is 70 % or less on any layer of any channel.

.. list-table::
   :header-rows: 1

   * - Cut
     - M2
     - M4
     - M6
   * - Channel between two lanes at x = 150 um, worst of three
     - 17 %
     - 70 %
     - 86 %
   * - South strip at x = 150 um
     - 11 %
     - 48 %
     - 58 %
   * - Lane span to the queue at x = 192 um, worst of four
     - 14 %
     - 18 %
     - 11 %
   * - Over a lane's east macro at x = 177 um, worst of four
     - blocked
     - blocked
     - 24 % of the tracks, 49 % of what the router counts

.. list-table::
   :header-rows: 1

   * - Cut
     - M3
     - M5
     - M7
   * - Vertical channel beside a lane, worst of four
     - 27 %
     - 26 %
     - 8 %
   * - Over lane 0's output band
     - blocked
     - blocked
     - 15 %

M6 in the channels' east ends stays above the aim at 80 to 86 %, where the
descriptor and payload wires leave the pin bands. The detailed router sees
twice the M6 tracks over the partitions that the global router counts, which
is where the rest of each bus goes.

The receive ports are on the west edge of the die beside their lanes, the
payload and descriptor ports on the east edge, ``core_clk`` on the west edge
between lanes 1 and 2, and APB, ``apb_clk``, resets and test on the south edge.
Every partition pin on a north or south edge is on M5, so that the top reaches
it from M6 through one via. Lane 0's north edge lies 0.96 um from the die edge,
where the top has only about 20 M4 tracks, so a pin there must be left upward.

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply
   * - Partitions
     - M1 to M5
     - M1 and M2 rails, M5 straps as the supply pins
   * - Top
     - M1 to M7
     - M8 and M9 mesh, stacked down to the M5 straps of the partitions

M6 over the partitions carries the top's buses, which is why the partitions
stop at M5. The global router models only half of M6's tracks over any block
whose obstruction covers M5 (1,371 usable tracks over a lane's height count as
685), so the top's demand on M6 over the partitions is judged against half the
tracks.

Clocking
--------

``core_clk`` enters the west edge in the channel between lanes 1 and 2. Each
partition clock pin is fed by a chain of buffers on the straight route from
the port: along the receive strip and then east along the channel below the
lane, for lane 3 about 300 um of wire, against 416 um from the middle of the
south edge. The clock pin of each lane is at the middle of its south edge. The clock pin of the queue is at the middle of its
west edge. ``apb_clk`` stays in the south strip.

The limits of 600 ps insertion and 100 ps skew hold over the whole hierarchy,
for both clocks, at SS, TT and FF. They are split as follows, at SS.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
   * - Block clock pin to partition clock pin
     - At most 220 ps
   * - Partition clock pin to its sinks, mean
     - At most 300 ps
   * - Spread over one partition's sinks, SRAM clock pins included
     - At most 60 ps
   * - Pin arrival plus internal mean, between partitions
     - Equal within 10 ps
   * - Top's own registers against the partitions' mean
     - Within 20 ps
   * - Total insertion, against the limit of 600 ps
     - At most 550 ps

The skew is then the partitions' spread and the mismatch of their means, about
70 ps, and the top's registers stay inside it. A path between two partitions
also sees the 5 % derate on the clock paths that they do not share, about
25 ps on each side for lane 3 and the queue, which the 50 ps margin of the
partition port budgets carries.

The flops of the top are balanced to the leaves of the partitions, and the
clock pins of the macros are balanced with the flops. The clock gates are part
of the tree. The measured insertion delay and skew are in the run records.

The flow builds the trees in this order. In each partition the tree builder
clocks the registers while the SRAM clock pins are held back. Clock nets longer
than 150 um then get buffers, and so do leaf nets longer than 60 um, while the
nets between tree levels keep the balance that the builder gave them. Each clock gate
whose registers arrive more than 15 ps before the latest group then gets a
chain of buffers ahead of its clock pin, and each SRAM is clocked through a
chain of its own from the nearest ungated tree net, 30 ps ahead of the
registers' median. At the top each clock gate is copied, as an ICGx4, for
every run of at most 32 of its registers within a tile of 60 um, and each copy
is placed at the middle of its registers, so that no gated tree is more than two
buffer levels deep. A run of fewer than 16 registers joins the run that holds
the nearest register where that lies within 20 um, and otherwise keeps a copy
of its own. The core clock's loads, the copies included, are gathered in
the same tiles, each behind a tap buffer, and the tree builder builds only below
the taps and the clock gates. One root buffer at the port drives BUFx16f chains
to the taps, a buffer every 130 um, fitted to one arrival. The partitions' clock
pins are fed by chains of the same kind, fitted so that each partition's
registers meet the top's median, given the partition's internal latency from
its timing view. Clock wires are estimated on M5 in the partitions and on M6
at the top, where the trunk crosses the partitions. Buffers that a chain leaves
without loads are taken out.

Those estimates missed the routed arrivals at the partitions' clock pins and
the trunk's taps by up to 41 ps on the seventh pass's top, so the first two
passes of the top's ECO stage fit the clock again on extracted wires. Each
clock gate's group, each ungated leaf buffer's registers and each partition is
measured against the median of the top's registers, a partition at its pin's
arrival plus the middle of its view's clock tree paths plus the offset at which
flat timing reads its sinks later than the view (17.3 ps for the lane and
19.6 ps for the queue on the seventh pass). Each unit is then moved by BUFx4
steps of about 25 ps ahead of its pin, by taking short delay buffers off its own
chain, or, within 15 ps, by swapping its chain's last buffer to the size and
flavour that lands it nearest on the same wires. Where a late partition cannot
lose delay, the target rises, by at most 40 ps, to meet it.

Power grid and IR drop
----------------------

The partitions have M1 and M2 rails and M5 straps, which are their supply pins.
The top has an M8 and M9 mesh stacked down to those straps. The drops of the
levels add along the path from bump to cell, so the limit of 2 % per rail is
shared between them.

The top's own cells sit in the west strip, the channels and the east strips,
where its M5 straps are fed from M6. M6 pairs are 10.8 um apart, half the
pitch of M7, and the 7.8 um west strip has a second M5 pair near the die edge.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of a pair (um)
   * - M5
     - 0.12
     - 5.4, on the partitions' phase
   * - M6
     - 0.288
     - 10.8
   * - M7
     - 0.544
     - 21.6
   * - M8
     - 1.6
     - 12.5
   * - M9
     - 1.6
     - 50, under the bump columns of its rail

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the supply
     - At 0.7 V
   * - Each partition, from its M5 pins
     - 0.5 %
     - 3.5 mV
   * - Top, from the bumps to the M5 pins
     - 1.5 %
     - 10.5 mV
   * - Whole path
     - 2.0 %
     - 14 mV

For analysis a ``fakeram_256x128`` counts 2.0 mW and a ``fakeram7_64x256`` 1.5
mW, which is 4 mW per lane and 12 mW in the queue. The top is fed at its M9
straps from modelled bumps, as the *Integration notes* describe in section
Power and IR drop. The split is checked against the first power estimate, and
the measured drops are in the run records.

Scan and clock gating
---------------------

Every flop is a scan flop except the first stage of each synchronizer. A chain
holds flops of one clock domain only. Chains are stitched by placement to at
most 280 flops, against a limit of 300, which leaves room for the flops of the
ECO. Each partition declares its scan ports in the RTL.

The number of chains of a level in a clock domain is its flop count over 280,
rounded up, from the first synthesis.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops (first synthesis)
     - Chains
     - Clock domain
   * - ``parser_lane``, each
     - 6,315
     - 23
     - ``core_clk``
   * - ``record_queue``
     - 5,330
     - 24
     - ``core_clk``
   * - ``record_parser``, top flops
     - about 6,310
     - 23
     - ``core_clk``
   * - ``record_parser``, top flops
     - about 395
     - 2
     - ``apb_clk``

This gives 141 chains at the top (``C``). The queue keeps the 24 ports that
the plan gave it, although 20 would hold its flops. The counts are fixed with
the pins at RTL freeze.

Clock gates and synchronizers are instantiated through wrappers. Each register
group with an enable is clock-gated, and the test enable of the clock gates is
``scan_enable``.

ECO readiness
-------------

At present a segment that starts below the expected sequence and ends beyond it
passes unparsed and marks its connection out of sync. The overlap ECO makes the
lane skip the overlapping bytes and parse the rest, and it drives
``payi_first_byte`` on the first parsed word. The base revision ships without
it until a customer completes interoperability qualification. The change is
about 100 to 150 gates and a few flops in the sequence check and the start
offset of the locator, beside the state macros, in all four lanes.

The sequence check and the locator's start offset are separate modules with
stable register names. The lane keeps whitespace near them, and its chains keep
room for new flops. The ECO freezes the clock tree, the macros and the pins. It
adds or moves at most 300 cells, and its new flops join existing clock leaves
and scan chains. The count is taken on the lane, which is one hardened block
placed four times, so the four lanes change together. Cells that the ECO needs
at the top, such as the payload slices' ``first_byte`` registers, which
synthesis removes from the base revision because the lane drives them with 0,
are counted at the top on their own. The rules of revision B are given in
*Revision B: overlapping segments*.

Verification
------------

The segment protocol and the lane's state pipeline are model-checked under
``make model``. The top-level testbench is written from this specification and
the *Interface* specification, and tests each lane and the queue where they
stand. Two of its runs measure the throughput figures below, and the measured
values are in the run records. Each run prints a figure as a line ``FIGURE
name value``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Definition
     - Bound
   * - ``max_idle_per_segment``
     - ``test=workload``
     - Largest number of cycles with ``valid`` high and ``ready`` low charged to
       one segment. All four ports are offered back-to-back segments of 1 to
       9,000 bytes with records of at least 128 bytes, the outputs are ready and
       no APB command runs.
     - At most 1
   * - ``payload_latency_cycles``
     - ``test=workload``
     - Largest number of cycles from the receive port to the payload port, with
       no back-pressure
     - At most 10 (9 by design)
   * - ``desc_per_kilocycle``
     - ``test=descriptor_rate``
     - Descriptors sent in the 1,000 cycles after ``desc_ready`` rises, with two
       lanes holding full FIFOs and two idle
     - At least 1,000
   * - ``lane_desc_per_kilocycle``
     - ``test=descriptor_rate``
     - Descriptors of lane 0 sent in the 1,000 cycles after its first one, from
       empty FIFOs with ``desc_ready`` high, while lane 0 is offered 32-byte
       records and the other lanes are idle. The queue adds no wait from empty
       FIFOs, so this is the rate of the lane's link into the queue.
     - At least 500
