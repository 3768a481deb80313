Design review
=============

The plan was reviewed before design work by working concrete cases through it.
Findings DR-1 to DR-10 come from the review of the first plan, and SR-1 to SR-5
from a second review of the corrected plan. A finding is high when the block
would lose state, send wrong data or hang, and medium when it would miss a
target or a budget. Every fix is part of the *Record parser specification* or
the *Interface* specification. Bench runs are named by their ``test`` plusarg.
A change to the architecture later gets the same review, and its findings are
added here. LQ-1, and LQ-2 under open findings, were found by working cases
through the two-beat descriptor link between the lanes and the queue.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One-word segments of a connection one idle cycle apart. The write-back
       of the first lands in the cycle of the second's read on the
       single-ported macro, and a write at any fixed stage meets some legal gap.
     - High
     - Every segment costs its words plus one idle cycle, made by the receive
       slice. Each macro has a one-entry write buffer that writes in the next
       cycle without a read and takes part in the L1 compare.
     - ``make model``, ``test=short_segments``
   * - DR-2
     - A TLS header starts 3 bytes before the end of a segment. With the entry
       written at the first word, the next segment finds no header bytes seen,
       takes the length from the wrong bytes and stays in sync with wrong marks.
       The 128-bit record macro also could not hold bytes left and 20 saved
       bytes.
     - High
     - The whole 256-bit entry is written at the end of the segment, and its
       fields are forwarded to the stage that uses them. The field budget is
       32 + 8 + 32 + 6 + 176 bits. A segment cut by a core reset writes
       nothing.
     - ``test=split_headers`` (cuts at every offset from 1 to 47 bytes),
       ``test=core_reset``, ``make model``
   * - DR-3
     - Back-to-back 24-byte NVMe-TCP responses put two record starts in one
       word, and a payload port with K mark fields loses the second start at
       K = 1.
     - High
     - ``payi_mark`` has one bit per byte whatever K is. A record below the
       minimum of its protocol is a framing error, so a word holds at most two
       starts.
     - ``test=dense_records`` (24-byte NVMe-TCP and 21- and 22-byte TLS
       records, framing errors)
   * - DR-4
     - A one-word segment is accepted while ``rxi_ready`` stays high. The lane
       makes its idle cycle at L0, and the next words leave after 11 cycles
       against a bound of 10.
     - Medium
     - The receive slice drops ``ready`` for the cycle after an ``eop``. The
       lane has 7 stages, for a latency of exactly 9 cycles.
     - ``test=short_segments`` (latency of every word), ``test=workload``
   * - DR-5
     - A toggle handshake that has completed sits at request = acknowledge = 1.
       A core reset shorter than one APB cycle clears the acknowledge, and the
       core replays the last setup on a live connection. A short APB reset does
       the same.
     - High
     - Four-phase handshake, idle at 0 and 0. After its own reset the core
       side answers a raised request with an acknowledge and the dropped flag
       without running it. The APB side raises a request only after seeing the
       acknowledge low.
     - ``make model``, ``test=core_reset``, ``test=apb_reset``
   * - DR-6
     - After the ECO a segment with sequence E - 10 and length 100 is parsed
       from byte 10 of its first word, and frozen payload pins can't say so.
     - High
     - ``payi_first_byte[4:0]`` exists in the base revision and is driven to 0
       there.
     - Constant output listed with its reason in the base sign-off, ECO bench
       case with sequence E - 10 and length 100
   * - DR-7
     - The placement engine holds ``desc_ready`` low, lane 0 stalls and
       software sets up a lane-0 connection. The command waits in the stalled
       lane and a wait state hangs the APB bus.
     - High
     - APB writes are posted and software polls ``STATUS``. A command enters
       L0 at a segment boundary, and one without a slot within 1,024 core
       cycles is withdrawn with a timeout.
     - ``test=descriptor_rate``
   * - DR-8
     - The slices of the top alone hold about 5,800 to 6,900 flops, more than
       20 chains of 280, and the queue is near its allowance too.
     - Medium
     - The chain count of each level and clock domain is its flop count over
       280, rounded up, from the first synthesis.
     - Floorplan target script (chains of at most 280). The scan shift
       simulation is not written yet.
   * - DR-9
     - A lane clock pin at the middle of the channel-side edge lands on the
       east macro, which blocks M1 to M4, so no horizontal pin layer is free.
     - Medium
     - The clock pin is on the south edge of the lane just west of the east
       macro, fed through the horizontal channel.
     - Floorplan target script (pin sides). Insertion delay and skew wait for
       the clock tree.
   * - DR-10
     - Bumps taken as points on a 50 um grid give 2.7 % drop at 1.6 W/mm² in
       ASAP7. The top's share of 1.5 % then allows only about 0.9 W/mm²,
       below a likely 1 to 1.3 W/mm².
     - Medium
     - Each bump is modelled as its pad, about 16 um, on the M9 straps. The
       model is stated in the *Integration notes*, and the split is checked
       against the first power estimate.
     - ``signoff`` ir at every level and an IR split script, both waiting for
       the routed levels
   * - SR-1
     - One-word segments at full rate with a one-cycle stall. The receive slice
       holds two segments, and when the lane resumes the ``eop`` and the next
       ``sop`` enter L0 back to back. Reads come one cycle apart and a state
       update is lost.
     - High
     - After an ``eop`` enters L0, L0 accepts nothing in the next advancing
       cycle.
     - ``make model``, ``test=short_segments``
   * - SR-2
     - The last word of segment A holds a framing error, found in L5 while
       segment B of the same connection is already in L3. B is parsed and its
       write-back erases the out-of-sync mark.
     - High
     - The error is forwarded to B, which cancels its parse and forces out of
       sync into its write-back. A length disagreement and a gap or overlap
       verdict are forwarded the same way.
     - ``make model``, ``test=dense_records``
   * - SR-3
     - The lane stalls in the cycle after a state read while another
       connection's write is buffered. The buffered write uses the macro during
       the stall, and L2 then picks up the data of the other address.
     - High
     - The read data is captured in the cycle after the read even during a
       stall, and held until L2 advances.
     - ``make model``, ``test=short_segments``
   * - SR-4
     - An APB reset while a command waits for its slot. The next command raises
       its request, the old command finishes and its acknowledge is taken for
       the new one, so software reads success for a command that never ran.
     - High
     - The core side copies the words when the request arrives. A request that
       falls before its acknowledge cancels the command, or lets it finish
       without an acknowledge if a lane already has it. The bench also showed
       an access completing in the cycle that the synchronized APB reset
       asserted, so ``apb_pready`` now waits while that reset is asserted.
     - ``make model``, ``test=apb_reset``
   * - SR-5
     - A core reset in mid-segment, followed by the rest of the segment's words
       without ``sop``. Their handling was not defined, and they could be parsed
       with stale sideband into a connection entry.
     - High
     - After a core reset each lane discards words until the first ``sop``.
       They make no payload word, no descriptor and no state write.
     - ``test=core_reset``
   * - LQ-1
     - A lane with several descriptors waiting, on the two-beat link. If the
       lane drops ``desc_valid`` for a cycle after each descriptor, as it did
       on the 512-bit link, the next first beat meets a write slot and its
       second beat waits for the write slot after that. The link then carries
       one descriptor every four cycles, 250 in the measured 1,000 cycles
       instead of 500.
     - Medium
     - The lane keeps ``desc_valid`` high after a pop. The queue takes a first
       beat in any slot into a holding register, and a second beat only in a
       write slot, which writes both halves. The beats then settle into read
       and write slots.
     - ``test=descriptor_rate`` on every lane

Review of the pin plan, clock budget and two-beat transfer
----------------------------------------------------------

The pin plan, the clock budget per level and the two-beat descriptor transfer
were reviewed from the requirements and the specifications alone, by working
track counts per channel, clock latency at SS across the levels and the
transfer cycle by cycle. The two-beat transfer held in every case (one
descriptor every other cycle per lane after one lost cycle, 1,000 merged per
1,000 cycles, nothing lost, duplicated or torn across a core reset, a stalled
merged output, a full FIFO or a first beat that lands in a write slot).

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 42

   * - ID
     - Failing case
     - Severity
     - Fix and status
   * - PR-1
     - Each channel between lanes carries about 571 east-bound wires (259
       descriptor, 312 payload) against 250 M4 and 178 M6 tracks, 133 %, even
       with two beats.
     - Medium
     - The payload climbs to M6 over the lane that owns its pins. Judged at
       the top's global route on placed views, see the run records.
   * - PR-2
     - Lane 0's north edge lies 0.96 um from the die edge. An M3 pin there
       can only be left through about 20 M4 tracks.
     - Medium
     - Every partition pin on a north or south edge is on M5, reached from M6
       through one via. Done in the pin plan.
   * - PR-3
     - Lane 3's south edge faces the 10 um south strip: 283 wires on 357 M4
       and M6 tracks, 79 %.
     - Medium
     - As PR-1, the payload on M6 over lane 3. Judged at the top's global
       route.
   * - PR-4
     - The receive inputs in the channels' west parts (about 317 wires on 428
       tracks, 74 %), and response, command and scan to the south strip
       (about 1,320 wires), are not assigned to layers.
     - Medium
     - Open. Response and command belong on M7 over the lanes.
   * - PR-5
     - The global router models half of M6 over every partition, so the
       payload and merged output over the queue use 57 to 64 % of the
       modelled tracks.
     - Low
     - Stated in the specification's floorplan section. The top's demand on
       M6 over the partitions is judged against half the tracks.
   * - PR-6
     - The specification's 300 um to the farthest lane clock pin left out the
       192 um from the port to the vertical channel: 500 um and 300 to 400 ps
       at SS on that route.
     - Medium
     - Each partition clock pin is fed on the straight route from the port,
       along the receive strip and the channel below the lane (lane 3 about
       300 um). Corrected in the specification. The measured latency is in
       the run records.
   * - PR-7
     - The 5 % derate on the unshared clock paths of lane 3 and the queue
       costs about 52 ps against the 50 ps margin of the port budgets, which
       also carry up to 70 ps of skew between partitions.
     - Medium
     - Open. Flat timing across the hierarchy judges these paths.
   * - PR-8
     - The feeds are balanced at SS only. A wire-heavy feed and a
       buffer-heavy one can differ by about 53 ps at FF (estimate).
     - Medium
     - Open. ``make clock-skew`` judges every corner.
   * - PR-9
     - The floorplan paragraph put the clocks on the south edge, the clocking
       section ``core_clk`` on the west edge.
     - Low
     - Corrected in the specification.
   * - PR-10
     - The Interface specification does not state the queue's ready during
       reset, the ready rule per slot, or a beat whose ``laneI_last`` does
       not match the holding state.
     - Low
     - Stated in the Interface specification, section Partition ports.
   * - PR-11
     - ``lane_desc_per_kilocycle`` of at least 500 is exactly the link's
       maximum, so the window's first and last edges decide the count.
     - Low
     - Open. The bench's window starts at the first descriptor.
   * - PR-12
     - The ECO's cell count is not defined per lane master or per instance:
       four instances of 100 to 150 gates exceed 300 cells.
     - Medium
     - The specification's ECO readiness section counts the ECO on the lane,
       one hardened block placed four times, and the top's cells on their
       own.
   * - PR-13
     - ``payi_first_byte`` is 0 in the base, so synthesis removes its flops
       in the lane and the payload slices, and the ECO must add about 60
       flops, 40 of them at the top.
     - Medium
     - Open.
   * - PR-14
     - No whitespace is reserved beside the sequence check for the ECO.
     - Low
     - Open.

Bench runs
----------

The testbench has twelve runs, named by their ``test`` plusarg. Every run
compares each payload word, descriptor and entry read with the reference model,
and the partitions are tested where they stand in the top. All runs together
reach every line and branch of the RTL at each level. Three arms are excluded
in the sign-off configuration of the level, each with its reason: the arm of
the locator that only ``RECORD_STARTS_PER_WORD`` = 2 reaches, the unused state
codes of the command dispatch, and, in the partitions, the reset of the
``sync_2ff`` instances of the top, which tie it off.

One mutant of the default draw at the top survives, and it changes no
output. It holds ``snooped`` of the state access at 0, but a read of the same
tag always clears it before the capture that uses it. It changed no output of
the top or of a lane in the lockstep run described below.

Three mutants of the queue's draw survive as well. The first holds
``ram_enable`` of a descriptor FIFO at 1. An extra write in a write slot lands
only in a free slot of the SRAM pair, because every write slot follows a read
slot that leaves at least one entry in the prefetch registers, and an extra
read is never captured. A lockstep simulation of the FIFO and its mutant, two
million cycles of random writes, pops, resets and stalls with the FIFO full
half of the time, gave no difference at its outputs.

The second holds ``holding`` of a FIFO at 1. While its link is idle, the FIFO
then takes a first beat only in a write slot, so a descriptor that starts on an
idle link can leave two cycles later. A busy link keeps its rate. The
*Interface* specification bounds the descriptor rate but not the descriptor
latency, so no test written from it can tell the mutant apart. The third
inverts bit 2 of ``write_address`` at its flop and changes nothing. The
register is loaded in every cycle, so the inversion cancels over the two
cycles between write slots, and every write sees the true address. The same
change made in the RTL of all four FIFOs passes every bench run.

Two older mutants of the lane's draw survive, and no test written from the
specifications can tell either of them apart from the design. Each was run in
lockstep with the unchanged top, both tops taking the same inputs, over the
twelve bench runs and 33 more seeds of the random runs (1,066,209 core cycles).
The comparison covered every top output in every cycle and the outputs of the
four lanes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no test catches it
   * - ``stage_valid[4]`` inverted in the clear of ``owner``
     - A slot that is not valid carries ``sop`` low, except for a few cycles
       after a core reset, before any segment owns an entry register. The
       owner therefore stays set after its segment leaves L4. The extra
       snoops that follow load an entry register that no segment uses, and the
       next read of that tag clears ``snooped``. The lanes' payload outputs
       differed in 10 cycles after core resets while ``pay_valid`` was low, and
       no top output differed.
   * - ``take_word`` held at 1 in the ``eop`` of L0
     - End slots and empty slots then carry the ``eop`` of the port. Every
       reader of ``eop`` and of the valid-byte count in the lane is qualified
       by a word slot, so only ``pay_eop`` and ``pay_bytes`` of the lane change,
       while ``pay_valid`` is low. ``payi_bytes`` takes them during a core
       reset, when the payload slice loads its head, and holds them with
       ``payi_valid`` low until the next word.

Two more survive in the locator, and each changes a signal only where no
legal or illegal input can use it. Each was applied by hand to a copy of the
RTL, the second before the follow logic of the locator was trimmed to its
present form, and passed every test of the twelve runs, also the smallest TLS
and NVMe-TCP records at bytes 0 to 10 of a word that ``start_latency`` sends
for them. No lockstep run was made for them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no test catches it
   * - ``plen[31:5] == 0`` inverted in the NVMe-TCP test of position 17 of
       the short-record prediction
     - Position 17 is a start at byte 10, where ``room`` is at most 22, so
       ``room - 7`` is at most 15. The test also needs ``plen[4:3]`` = 3, which
       puts the low five bits at 24 or more, above that bound, so it is false
       with the upper bits zero or not.
   * - ``candidate1_valid`` held at 0 in the event order, as it feeds
       ``event1_count``
     - ``candidate1_valid`` is high only in the second step of a held word
       whose first step had both a completed header from before the word and
       the header of the first start in it. A completed header ends at byte 1
       or later, and its record ends at least 16 bytes after it (TLS) or at
       the header's end (NVMe-TCP, where the header is the record up to 48
       bytes). The first start is then at byte 17 or later, or after byte 0,
       but a hold needs a TLS start at bytes 0 to 6 or an NVMe-TCP start at
       byte 0. The second step never sees ``candidate1_valid`` high.

A fourth mutant, ``buffer_valid`` held at 1 in the write enable of the state
SRAM, survived until the *Interface* specification stated which core resets
cancel a segment's state update. The mutant keeps a write-back that a reset at
the edge of the segment's last word on ``payi`` cancels, and ``test=core_reset``
now catches it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it covers
   * - ``workload``
     - Sustained traffic on all four ports with records of 128 bytes and more.
       It measures ``max_idle_per_segment`` and ``payload_latency_cycles`` and
       gives the activity for power.
   * - ``descriptor_rate``
     - Each lane in turn from empty FIFOs for ``lane_desc_per_kilocycle``
       (the lowest of the four), two lanes with full queues for
       ``desc_per_kilocycle``, and a command that times out on a stalled
       lane. The FIFOs of lanes 2 and 3 are then filled behind a held
       descriptor port while their lanes offer more.
   * - ``sequence``
     - Every row of the sequence check, the sequence wrap, lengths 1 and
       65,535, word counts that disagree with the length, and a ``sop`` that
       closes an open segment. On every lane the closing segment is in order,
       has a bad checksum or is a retransmission, and a framing error is
       followed one idle cycle later by a bad checksum.
   * - ``split_headers``
     - Headers cut by a segment end at every offset from 1 to 47 bytes, also
       across a retransmission and a bad checksum.
   * - ``dense_records``
     - Two record starts in a word, framing errors inside a word and across
       word and segment ends, and 33-byte TLS and NVMe-TCP records that start
       at every byte of a word on every lane. Records below the smallest
       length, placed at every byte from 7 before a word to 10 into it, must
       not hold the lane, which the run checks at exact latency.
   * - ``short_segments``
     - One-word segments at full rate and under back-pressure, payload and
       descriptor stalls at every phase, connections one address bit apart,
       commands accepted while the lane stalls, and framing errors found in a
       stall with another connection's segment behind them.
   * - ``backpressure``, seeds 1 and 2
     - Random traffic with retransmissions, bad checksums, gaps, resyncs and
       back-pressure on both outputs.
   * - ``commands``
     - Commands between segments of their connection, and a resync that races
       them.
   * - ``core_reset``
     - Core resets of several widths in mid-traffic, a command cut by a core
       reset, registers during a long core reset, a segment left open at the
       port by a reset (the port must still hold ``rxi_ready`` low for a
       command) and a core reset with ``test_mode`` high, which must act at
       the first edge. Resets land at each edge from one before to two after
       the edge of a segment's last word on ``payi``, also behind another
       segment's entry read, and the entry must follow the rule of the
       *Interface* specification.
   * - ``apb_reset``
     - APB resets under traffic, while a command waits for its slot and during
       commands on an idle lane. APB resets in the write of a setup, against a
       lane slot moved in steps of one cycle, leave the command cancelled,
       discarded after the lane took it, or answered.
   * - ``registers``
     - Register access, ``apb_pslverr``, refused writes and a command timeout.
   * - ``command_order``
     - Commands that reach a lane while words that the port has taken still
       wait in front of the lane. A resync is written as the port takes the
       first word of its segment behind a full descriptor buffer that lets
       the lane creep, a setup or resync waits behind a segment without
       ``rxi_eop`` that a ``sop`` closes, and entry reads meet a discarded
       word with a segment right behind it. Every such segment must be parsed
       against the entry as it was before the command, at exact latency. It
       runs after ``commands`` in that test's simulation.
   * - ``result_reset``
     - Core resets of 8, 2 and 3 cycles that start 27 to 48 core cycles after
       the ``CMD`` write of a resync, while its result crosses to the APB
       side. ``STATUS`` must end with ``done`` or ``dropped``. It runs after
       ``core_reset`` in that test's simulation.
   * - ``resync_fault``
     - A resync, a setup or an entry read that enters right behind a segment
       of about 3,000 bytes of its connection, which ends in a framing error
       or an early ``rxi_eop``. After the resync or setup the entry must hold
       ``sync`` = 1 at the command's sequence, and the entry read must see
       ``sync`` = 2. It runs after ``command_order``.
   * - ``long_tls``
     - TLS length fields of 65,531 and 65,535 behind a short record, with
       the descriptor's ``length``, the marks and ``bytes_left`` checked
       through the whole record. It runs after ``dense_records`` in that
       test's simulation.
   * - ``start_latency``
     - A record that starts at bytes 28 to 31 (TLS) or 25 to 31 (NVMe-TCP) of
       a word and ends in the next word, which holds one more start. Every
       word must leave at exact latency. Records of the smallest lengths then
       start at bytes 0 to 10 of a word, and their words, marks and
       descriptors are checked without their timing, because a second start
       holds the lane. It runs after ``long_tls``.

Findings fixed after RTL freeze
-------------------------------

The findings below came from reading the RTL and from tests at the ports of
``record_parser`` after RTL freeze. Each is fixed in the RTL of both
revisions, and each has a bench test that fails on the RTL before its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OF-1
     - A setup or resync that enters a lane right behind a faulty segment of
       the same connection (a framing error or a length disagreement) comes
       back with ``sync`` = 2. The fault patch in ``lane_seq_check``, on the
       slot in L3 and on ``last_fields``, and the L4 patch in ``parser_lane``
       also act on command slots.
     - High
     - A setup or resync is left unpatched, through a one-flop
       ``last_replace`` register for its end slot. An entry read is still
       patched, so it reads ``sync`` = 2 behind the fault.
     - ``test=resync_fault``
   * - OF-2
     - A core reset clears ``u_dispatch.result_code`` with the acknowledge.
       When the APB side still holds the acknowledge from before the reset,
       finish reads a cleared code, and ``busy`` falls with no flag set. After
       a reset of two or three cycles the code can also change while it is
       read.
     - Medium
     - ``result_code`` is out of the core reset. The APB side takes it into
       one 2-bit register at finish, decodes the flags from that register and
       loads the entry a cycle later, so a code that changes in one bit still
       gives exactly one flag. The segment protocol model reads the result at
       finish.
     - ``test=result_reset``, ``make model``
   * - OF-4
     - A command enters its lane ahead of a word that the receive port has
       already taken, when that word still waits in the lane's skid register
       or on its ``rx`` input, or when a discarded word made the receive slice
       treat the port as inside a segment. The segment behind the command is
       then checked against the command's result, or a closing sop leaves
       with latency 11 or 12.
     - High
     - The lane offers the command slot only with no word in its skid
       register or on ``rx``, and the receive slice opens a segment only on a
       word with ``rxi_sop``, as the lane does.
     - ``test=command_order``
   * - OF-5
     - A TLS length field of 65,531 or more wraps the 16-bit record end of the
       short-record prediction in ``lane_locator_prep``, so the locator holds
       for a second record start that is not there.
     - High
     - The comparison is made without the 16-bit sum.
     - ``test=long_tls``
   * - OF-6
     - A word whose one record start is found by the step that resolves the
       previous record's pending length is held for a second step. This
       happens for TLS records that start at bytes 28 to 31 of a word and
       NVMe-TCP records that start at bytes 25 to 31, when the next record
       starts in the following word, and the payload latency becomes 10.
     - Medium
     - The prep flags, for each pending start at bytes -7 to -1, whether its
       record ends in the word with the next length field in the word too, and
       gives that next start's position. A second length unit in the locator
       reads the field from bytes 20 to 31 and resolves that start in the same
       step, selected by the registered capture start. A word is still held
       when two record starts in it both have their length fields in it.
     - ``test=start_latency``

Open findings
-------------

The findings below came from reading the RTL and from scratch runs after RTL
freeze. LQ-2 has no fix in the RTL yet, and no bench run covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 42

   * - ID
     - Failing case
     - Severity
     - Status
   * - OF-3
     - The bench's fairness check fails on the design for
       ``test=backpressure`` with seed 17: after a 378-cycle port stall, the
       four descriptors already granted ahead of lane 0 leave before its own,
       and the check counts them as grants to other lanes.
     - Low (bench)
     - Fixed in the bench. The arbiter's order is correct. Up to four
       descriptors granted before a lane's request rose can still sit between
       the arbiter and the port, so the check does not count the first four
       descriptors of other lanes that leave after the lane starts to wait or
       after its own descriptor. Seeds 1 to
       60 of ``test=backpressure`` then pass, and an arbiter with fixed
       priority fails seeds 17 and 28.
   * - LQ-2
     - In the lane, ``desc_last`` selects between the two halves of the head
       entry for all 256 bits of ``desc_data``. After synthesis its path
       through four buffers and the mux reaches ``desc_data[250]`` at
       266.5 ps, against the lane's 249.6 ps share of the link (-16.9 ps at
       SS). With the 512-bit link the same ports had +139.8 ps. The second
       beat also goes straight to the write data of the high macro, as on the
       path from ``u_lane3`` to ``u_fifo3.u_ram_high`` that missed the flat
       timing of the third full pass by 154.3 ps at SS.
     - Medium
     - Open. Copies of ``desc_last`` for each 32 bits of the beat would cut
       the fan-out, but synthesis merges copies that the script does not
       keep. The queue's inputs from the lanes have 290 ps or more of slack
       after synthesis, so part of its share can move to the lane, in both
       SDCs together. The flat timing after the next full pass shows whether
       the narrower bus also shortens the channel routes.
