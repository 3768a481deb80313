Interface
=========

The record parser takes in-order TCP payload from four 200GbE receive ports, one
lane per port, and returns the same payload with per-byte record marks. For every
record that starts in a parsed segment it sends one descriptor on a single merged
port. Software sets up connections over an APB slave on its own clock.

This page gives what you can see at the ports and registers of ``record_parser``
and of its two partitions, ``parser_lane`` and ``record_queue``. Every rule that a
testbench needs is stated here once.

Conventions
-----------

Every transfer on a valid/ready port happens at a rising edge of ``core_clk``
where both ``valid`` and ``ready`` are high. A source never drops ``valid`` or
changes its data before the transfer happens. A sink may raise or drop ``ready``
at any time. Bytes are little-endian within a word: byte ``b`` of a 256-bit word
is bits ``8b+7:8b``. Sequence arithmetic is modulo 2\ :sup:`32`. Multi-byte
protocol fields are big-endian unless a row says otherwise.

Ports of the top
----------------

``i`` is the lane number, 0 to 3. The port ``C`` is the scan chain count.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 937.5 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``rxi_valid``
     - in
     - 1
     - core
     - Receive word valid
   * - ``rxi_ready``
     - out
     - 1
     - core
     - Receive word accepted
   * - ``rxi_data``
     - in
     - 256
     - core
     - Payload word, byte 0 in bits 7:0
   * - ``rxi_sop``
     - in
     - 1
     - core
     - First word of a segment; the sideband below is valid with it
   * - ``rxi_eop``
     - in
     - 1
     - core
     - Last word of a segment
   * - ``rxi_conn``
     - in
     - 8
     - core
     - Connection index within the lane, from the steering block
   * - ``rxi_seq``
     - in
     - 32
     - core
     - TCP sequence number of the segment's first payload byte
   * - ``rxi_len``
     - in
     - 16
     - core
     - Payload bytes in the segment, 1 to 65,535
   * - ``rxi_csum_ok``
     - in
     - 1
     - core
     - Checksum verdict of the segment
   * - ``payi_valid``
     - out
     - 1
     - core
     - Payload word valid
   * - ``payi_ready``
     - in
     - 1
     - core
     - Payload word accepted
   * - ``payi_data``
     - out
     - 256
     - core
     - The received word, unchanged
   * - ``payi_sop``, ``payi_eop``
     - out
     - 1
     - core
     - As received
   * - ``payi_bytes``
     - out
     - 6
     - core
     - Valid bytes in the word, 1 to 32
   * - ``payi_conn``
     - out
     - 8
     - core
     - Connection index of the segment, on every word
   * - ``payi_parsed``
     - out
     - 1
     - core
     - The segment was parsed, on every word
   * - ``payi_first_byte``
     - out
     - 5
     - core
     - First parsed byte of a parsed word; 0 in this revision
   * - ``payi_mark``
     - out
     - 32
     - core
     - Bit ``b`` set where a record starts at byte ``b``
   * - ``desc_valid``
     - out
     - 1
     - core
     - Descriptor valid
   * - ``desc_ready``
     - in
     - 1
     - core
     - Descriptor accepted
   * - ``desc_data``
     - out
     - 512
     - core
     - Descriptor, see `Descriptor`_
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - apb
     - Completes an access; see `Registers`_
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - Access refused, see `Registers`_
   * - ``scan_enable``
     - in
     - 1
     -
     - Scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode; bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - C
     -
     - Scan chains; ``scan_out`` is driven low until scan is stitched

Receive port
------------

A segment is one or more words. The first word has ``rxi_sop`` high and the last
has ``rxi_eop`` high; a one-word segment has both. ``rxi_conn``, ``rxi_seq``,
``rxi_len`` and ``rxi_csum_ok`` are sampled only with ``rxi_sop``. A segment of
``len`` bytes should have ``ceil(len / 32)`` words, and its last word carries
``((len - 1) mod 32) + 1`` bytes from bit 0 up. The bytes above them are ignored.

``rxi_ready`` is a register output. After every transfer with ``rxi_eop`` high,
``rxi_ready`` is low for exactly the next cycle, so a segment costs its words plus
one idle cycle. ``rxi_ready`` also falls when the payload port or the descriptor
port backs up. A segment of ``n`` words offered back to back with the payload and
descriptor ports ready sees ``rxi_ready`` low in at most one cycle while
``rxi_valid`` is high, and that cycle is the one after its last word, unless the
lane holds its input (see `Payload port`_).

A word with ``rxi_sop`` low that arrives while no segment is open (after a reset,
or after an ``rxi_eop``) is accepted and discarded. It makes no payload word, no
state change and no descriptor. A word with ``rxi_sop`` high while a segment is
open ends the open segment as if its previous word had carried ``rxi_eop``, with
a length disagreement even when its word count matches its length (see
`Sequence check`_), and starts a new one. The lane
then takes that word one cycle late, to keep the idle cycle between segments.

Payload port
------------

Every accepted word of every segment leaves on ``payi`` in order, whatever the
verdict: retransmissions, bad checksums and out-of-sync segments pass unparsed.
``payi_data``, ``payi_sop`` and ``payi_eop`` are the received values.
``payi_bytes`` is ``((len - 1) mod 32) + 1`` on the word with ``payi_eop`` (32
where ``len`` is 0) and 32 on every other word, also on the last word of a
segment closed by a sop.

With ``payi_ready`` held high the latency is exactly 9 cycles: a word accepted
on ``rxi`` at rising edge ``n`` is accepted on ``payi`` at edge ``n + 9``. A
lane that finds two record starts with both length fields in one word at
``RECORD_STARTS_PER_WORD`` = 1, or whose descriptor buffer is full, holds its
input for a cycle, which delays that word and the words behind it. With both
output ports ready, the buffer fills only when record starts come faster than
one every other cycle, which takes records shorter than 64 bytes on average.
Back-pressure on ``payi_ready`` stops the lane once a word waits on ``payi``,
and so ``rxi_ready`` falls within two cycles. A command for an empty lane
therefore runs while ``payi_ready`` is low. No word is lost or repeated.

``payi_mark`` bit ``b`` is high where byte ``b`` of a parsed word is the first byte
of a record. Marks appear only on parsed segments and only on valid bytes.
``payi_first_byte`` is 0 on every word in this revision; it is reserved for the
first parsed byte of a segment that overlaps the expected sequence.

Connection state
----------------

Each lane holds one 256-bit entry per connection, in two 256x128 SRAMs at the
connection's address. Entries are not initialised by any reset. Software must set
up every connection before traffic for it arrives, and a segment for a connection
that was never set up has an undefined verdict.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``expected_seq``
     - Sequence number of the next in-order byte
   * - 33:32
     - ``sync``
     - 0 disabled, 1 in sync, 2 out of sync, 3 reserved (treated as disabled)
   * - 35:34
     - ``protocol``
     - 0 none, 1 iSCSI, 2 NVMe-TCP, 3 TLS
   * - 36
     - ``header_digest``
     - iSCSI header digest present (4 bytes after the header)
   * - 37
     - ``data_digest``
     - iSCSI data digest present (4 bytes after padded data, when data is present)
   * - 39:38
     - reserved
     - Written 0
   * - 127:40
     - ``saved[10:0]``
     - Saved header bytes 0 to 10, byte 0 in bits 47:40
   * - 159:128
     - ``bytes_left``
     - Bytes to the end of the current record; 0 when the next byte starts a
       record and while a cut header's length field is incomplete
   * - 165:160
     - ``header_seen``
     - Header bytes seen of a header that a segment end cut, 1 to 22; 0 when
       none is pending, also after a descriptor sent at a cut of more than 22
       bytes
   * - 167:166
     - reserved
     - Written 0
   * - 255:168
     - ``saved[21:11]``
     - Saved header bytes 11 to 21, byte 11 in bits 175:168

Bits 127:0 are the west SRAM and bits 255:128 the east SRAM. A segment's verdict
is taken from the entry as the segment before it on the same connection left it,
whether or not that segment's write has reached the SRAM yet.

Sequence check
--------------

Let ``E`` be the entry's ``expected_seq``, ``S`` the segment's ``rxi_seq``, ``L``
its ``rxi_len`` and ``d = (S - E) mod 2^32``. The first matching row decides.

.. list-table::
   :header-rows: 1

   * - Condition
     - Verdict
     - Entry after the segment
   * - ``rxi_csum_ok`` low
     - unparsed
     - unchanged
   * - ``sync`` is not 1
     - unparsed
     - unchanged
   * - ``d`` = 0
     - parsed
     - ``expected_seq`` = ``E + L``; record fields as the locator leaves them
   * - ``d`` >= 2\ :sup:`31` and ``(E - S) mod 2^32`` >= ``L`` (entirely below)
     - unparsed (retransmission)
     - unchanged
   * - ``d`` >= 2\ :sup:`31` (starts below, ends beyond)
     - unparsed
     - ``sync`` = 2
   * - otherwise (above, a gap)
     - unparsed
     - ``sync`` = 2

A parsed segment whose word count disagrees with its length (its ``rxi_eop``
comes before or after word ``ceil(L / 32)``, or ``L`` is 0) keeps the marks and
descriptors already sent, sends no truncated descriptor, and leaves
``sync`` = 2. The word in which the disagreement shows carries no marks and
completes no descriptor. That word is the word with an early ``rxi_eop``, or
word ``ceil(L / 32)`` when it has no ``rxi_eop``, and every word when ``L``
is 0. A segment closed by a sop before word ``ceil(L / 32)`` keeps the marks
of all its words.
A framing error (`Record rules`_) also keeps the marks and descriptors already
sent: the record at fault gets no descriptor, and no mark unless its length
field ends after the word of its first byte, the rest of the segment passes
unmarked, and ``sync`` = 2. In both cases ``expected_seq`` still advances to
``E + L``, and the record fields of the entry are undefined until the next
resync.

A segment of the same connection that follows a segment which ends out of sync
(by gap, overlap, length disagreement or framing error) sees ``sync`` = 2 and
passes unparsed, however close behind it arrives.

Record rules
------------

In a parsed segment the lane walks the byte stream from ``E``. When
``bytes_left`` is 0 the next byte starts a record. The record's length comes from
its header:

.. list-table::
   :header-rows: 1

   * - Protocol
     - Length field
     - Record length
     - Smallest legal
     - Header bytes captured ``H``
   * - TLS
     - bytes 3 and 4
     - 5 + field
     - 21 (field >= 16)
     - 5
   * - NVMe-TCP
     - bytes 4 to 7, little-endian (PLEN)
     - PLEN
     - 24
     - min(48, PLEN)
   * - iSCSI
     - byte 4 (TotalAHSLength), bytes 5 to 7 (DataSegmentLength)
     - 48 + 4 x byte 4 + DataSegmentLength rounded up to 4, + 4 with ``header_digest``, + 4 with ``data_digest`` and a non-zero DataSegmentLength
     - 48
     - 48

A length below the smallest legal one is a framing error. A word holds at most
two record starts, because every legal record is at least 21 bytes long.

Each record start gets its mark. Its descriptor is sent once its first ``H``
header bytes have been seen. A header that a segment's end cuts is continued in
the next in-order segment of the connection: the entry keeps ``header_seen`` and
up to 22 saved bytes. Where more than 22 header bytes were seen before the cut,
the descriptor is sent at the end of the cutting segment with those bytes and
``header_count`` equal to them, and no descriptor follows for that record.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``conn``
     - Connection index
   * - 9:8
     - ``lane``
     - Lane number
   * - 41:10
     - ``start_seq``
     - Sequence number of the record's first byte
   * - 43:42
     - ``protocol``
     - As in the entry
   * - 51:44
     - ``type``
     - Header byte 0 (TLS content type, NVMe-TCP PDU type, iSCSI opcode byte)
   * - 83:52
     - ``length``
     - Record length in bytes
   * - 89:84
     - ``header_count``
     - Valid header bytes, 1 to 48
   * - 127:90
     - reserved
     - 0
   * - 511:128
     - ``header``
     - Header bytes 0 to 47, byte 0 in bits 135:128; bytes past ``header_count`` are 0

Descriptors of one lane leave in the order of their records. Between lanes the
order is free. A lane passes at most one descriptor to the queue every other
cycle, and holds its input while its descriptor buffer is full. The queue keeps
64 descriptors per lane and picks among lanes with a waiting descriptor by
round robin, so a waiting lane is served within three grants to other lanes. With
``desc_ready`` high and two or more lanes holding descriptors, one descriptor
leaves every cycle.

Registers
---------

The APB slave completes every access in two cycles, with ``apb_pready`` high in
the access phase. The one exception is an access whose access phase meets the
synchronized APB reset, which asserts two cycles after ``apb_rst_n`` falls and
releases two cycles after it rises. Its access phase waits with ``apb_pready``
low until the domain is out of reset, and then completes as usual. An access
that completes in the two cycles before the synchronized reset asserts
completes normally, and the reset then clears its effect. Writes are posted. A command is started by a write to ``CMD``; you poll
``STATUS`` until ``busy`` is 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CMD``
     - RW
     - [1:0] ``op``: 1 setup, 2 resync, 3 entry read (0 does nothing and is
       refused); [3:2] ``lane``; [11:4] ``conn``; [13:12] ``protocol``; [14]
       ``header_digest``; [15] ``data_digest``. A write starts the command.
   * - 0x004
     - ``CMD_SEQ``
     - RW
     - Expected sequence for setup and resync
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``busy``; [1] ``done``; [2] ``timeout``; [3] ``dropped``; [4]
       ``core_reset``, the core domain is in reset
   * - 0x020 to 0x03C
     - ``ENTRY0`` to ``ENTRY7``
     - RO
     - Entry bits ``32k+31:32k`` from the last entry read, ``k`` = 0 to 7

Bits that the table does not list read 0 (``CMD`` bits 31:16, ``STATUS`` bits
31:5). A read of an unlisted offset returns 0 with ``apb_pslverr``. A write to a RO or
unlisted offset is ignored with ``apb_pslverr``. A write to ``CMD`` is refused
with ``apb_pslverr``, and changes nothing, while ``busy`` is 1, while
``core_reset`` is 1, or when ``op`` is 0.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Effect on the entry
   * - setup
     - ``expected_seq`` = ``CMD_SEQ``, ``sync`` = 1 (0 when ``protocol`` is 0),
       ``protocol`` and both digest bits from ``CMD``, ``bytes_left`` = 0,
       ``header_seen`` = 0, saved bytes and reserved bits 0
   * - resync
     - as setup, but ``protocol`` and the digest bits are kept; ``sync`` = 1
       unless ``protocol`` is 0
   * - entry read
     - none; ``ENTRY0`` to ``ENTRY7`` take the entry

A write to ``CMD`` sets ``busy`` and clears ``done``, ``timeout`` and
``dropped``. When the command ends, ``busy`` falls and exactly one of them is set:

- ``done``: the command ran.
- ``timeout``: the lane gave the command no slot within 1,024 core cycles, for
  example while its descriptor port was stalled. It did not run.
- ``dropped``: a core reset came after the core side had taken the command. It may or
  may not have taken effect, and you should repeat it.

A command enters its lane between two segments, after the idle cycle of the
segment before it, as a one-word pseudo-segment with its own idle cycle, so it
costs the receive port at most two cycles. The receive port holds
``rxi_ready`` low between segments while a command waits for its lane, so the
command never delays a word that the port has already taken. It is ordered with the segments of
the same lane: a segment accepted on ``rxi`` before the command enters sees the
entry as it was before the command, and one accepted after sees the command's
result. Which segment is first is free, and you learn it only from the entry.

Resets
------

Each reset input is asynchronous and is synchronized in its own domain. A
reset pulse must last at least two cycles of its own clock, which must run, and
the reset takes effect and releases within two cycles of that clock. With
``test_mode`` high the synchronizers are bypassed.

``core_clk`` must run at least three times as fast as ``apb_clk``. You may stop
``apb_clk`` between accesses, and a command then ends after it restarts.

While the core domain is in reset, ``rxi_ready``, ``payi_valid`` and
``desc_valid`` are low, and ``STATUS.core_reset`` reads 1. A core reset drops
every word, descriptor and command in the core domain, so records whose marks
already left on ``payi`` can lose their descriptors. Connection entries keep
their contents, except for the updates that the reset cancels (below). After the
reset each lane discards words until the next ``rxi_sop``. The placement engine
should discard a segment that it saw open (``payi_sop`` without ``payi_eop``).
A command that the core side had taken ends with ``dropped``. One written so
shortly before the reset that its request arrives after it runs then and ends
as usual.

A segment updates its entry a cycle or two after its last word leaves the
lane. A core reset cancels every update not yet written when the reset takes
effect, at the second rising edge of ``core_clk`` after the first one that
samples ``core_rst_n`` low. The entry then keeps the value that the segments
before it left, and it is never partly updated. With ``payi_ready`` high, a
segment whose last word is not accepted on ``payi`` before the reset writes
nothing. Let ``p`` be the edge at which that word is accepted. A reset that
takes effect at edge ``p`` cancels the update, and one at edge ``p + 2`` or
later does not. One at edge ``p + 1`` cancels it only when the first word of the
lane's next segment or command was accepted on ``rxi`` at edge ``p - 2``,
because that segment's entry read delays the write by a cycle. Under
back-pressure, on ``payi`` or from a full descriptor buffer, the update can be
written before edge ``p`` or well after it, and after such a reset an entry
read shows which value the entry holds.

An APB reset alone clears ``STATUS`` and the ``CMD`` and ``CMD_SEQ`` registers,
and leaves traffic undisturbed. A command whose request the core side had not yet
taken into a lane is cancelled; one already in a lane completes, and its result
is discarded. No command runs twice, and none runs with another's words.

Partition ports
---------------

``parser_lane`` and ``record_queue`` are hardened partitions; their ports are
fixed with the pins.

``parser_lane``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - Clock, and the top's synchronized reset (synchronous, active low)
   * - ``rx_*``
     - in, ``rx_ready`` out
     - as ``rxi_*``
     - From the receive slice; the lane also enforces the idle cycle after each ``rx_eop``
   * - ``pay_*``
     - out, ``pay_ready`` in
     - as ``payi_*``
     - To the payload slice
   * - ``desc_valid``, ``desc_ready``, ``desc_last``, ``desc_data``
     - out, in, out, out
     - 1, 1, 1, 256
     - To the queue in two beats, descriptor bits 255:0 with ``desc_last`` low, then bits 511:256 with ``desc_last`` high, and ``lane`` bits 0. ``desc_valid`` stays high from the first beat until the second is taken.
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - Command request; ``cmd_valid`` may fall without a transfer (withdrawal)
   * - ``cmd_op``, ``cmd_conn``, ``cmd_seq``, ``cmd_protocol``, ``cmd_options``
     - in
     - 2, 8, 32, 2, 2
     - Command words, stable while ``cmd_valid`` is high; ``cmd_options`` bit 0 is ``header_digest`` and bit 1 ``data_digest``
   * - ``rsp_valid``, ``rsp_entry``
     - out
     - 1, 256
     - One-cycle pulse when a command completes, with the entry it read or wrote
   * - ``scan_enable``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 23, 23
     - Scan

``record_queue``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - As for the lane
   * - ``laneI_valid``, ``laneI_ready``, ``laneI_last``, ``laneI_data``
     - in, out, in, in
     - 1, 1, 1, 256
     - From lane ``I``, 0 to 3, in its two beats. ``laneI_ready`` is high for a second beat only in a write slot, every other cycle.
   * - ``merge_valid``, ``merge_ready``, ``merge_data``
     - out, in, out
     - 1, 1, 512
     - To the descriptor slice, with ``lane`` filled in
   * - ``scan_enable``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 24, 24
     - Scan

A lane's FIFO takes a first beat (``laneI_last`` low) whenever its holding
register is empty, in any slot, and a second beat (``laneI_last`` high) only
in a write slot with a free entry, which writes both halves. ``laneI_ready``
is registered and low while ``core_rst_n`` is asserted. The lane must send the
beats of a descriptor in order: a second beat with the holding register
empty, or a first beat with it full, is a protocol error that an assertion of
the queue reports and that the design does not handle. Both partitions take
``core_rst_n`` from the top's one synchronizer, so they leave reset on the
same edge.
