Revision B: overlapping segments
================================

Revision B changes how a lane treats a segment that starts below the expected
sequence of its connection and ends beyond it. In the base revision such a
segment passes unparsed and marks the connection out of sync. In revision B
the lane skips the bytes below the expected sequence and parses the rest, as if
the segment had started at the expected sequence. The change is confined to the
sequence check and the locator's start offset in ``parser_lane``, so it reaches
all four lanes. Ports, registers, the connection entry and the descriptor keep
their layout. Only ``payi_parsed`` and ``payi_first_byte`` change meaning.

Its rules stand beside the base rules of the *Record parser specification*
(sections Lane and ECO readiness) and the *Interface* specification (sections
Payload port and Sequence check), and replace them in revision B. It uses the names of
the *Interface* specification: ``E`` is the entry's ``expected_seq``, ``S`` the
segment's ``rxi_seq``, ``L`` its ``rxi_len`` and ``d = (S - E) mod 2^32``.

Sequence check
--------------

The first matching row decides. Only the fifth row differs from the base
revision.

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
     - parsed from its first byte
     - ``expected_seq`` = ``S + L``, record fields as the locator leaves them
   * - ``d`` >= 2\ :sup:`31` and ``(E - S) mod 2^32`` >= ``L`` (entirely below)
     - unparsed (retransmission)
     - unchanged
   * - ``d`` >= 2\ :sup:`31` and ``(E - S) mod 2^32`` < ``L`` (starts below, ends beyond)
     - parsed from byte ``E - S``
     - ``expected_seq`` = ``S + L``, record fields as the locator leaves them
   * - otherwise (above, a gap)
     - unparsed
     - ``sync`` = 2

The skip ``k = (E - S) mod 2^32`` of a parsed segment is less than ``L``, so it
is at most 65,534 and the segment has at least one parsed byte. In the third
row ``S + L`` equals ``E + L``, so one rule gives the new expected sequence for
both parsed rows. The rules for a length disagreement and a framing error are
those of the base revision, applied to the parsed part of the segment. A
segment whose parse is cancelled by a fault of the segment ahead of it, as the
*Interface* specification describes in section Sequence check, leaves the
entry as the faulty segment left it, with ``expected_seq`` at the faulty
segment's ``S + L``.

Parsed bytes and the payload port
---------------------------------

Every word still leaves on ``payi`` with its data, ``payi_sop``, ``payi_eop``,
``payi_bytes`` and ``payi_conn`` as received. For a segment parsed with skip
``k`` the per-word signals are as follows.

.. list-table::
   :header-rows: 1

   * - Word of the segment
     - ``payi_parsed``
     - ``payi_first_byte``
     - ``payi_mark``
   * - below ``floor(k / 32)``, wholly below ``E``
     - 0
     - 0
     - 0
   * - ``floor(k / 32)``, the first parsed word
     - 1
     - ``k mod 32``
     - record starts at byte ``k mod 32`` and above
   * - above ``floor(k / 32)``
     - 1
     - 0
     - record starts
   * - every word of an unparsed segment
     - 0
     - 0
     - 0

A segment parsed with ``k`` = 0 gives the base revision's outcome on every
port. ``payi_parsed`` therefore no longer holds for a whole segment. It is high
on each word that holds a parsed byte, and you find the first parsed byte of a
segment as ``payi_first_byte`` of its first word with ``payi_parsed`` high.

The walk through the records starts at ``E`` with the entry's ``bytes_left``,
``header_seen`` and saved header bytes, exactly as for an in-order segment
that starts at ``E``. A record that starts at ``E`` is marked at byte
``k mod 32`` of the first parsed word. A record whose header the previous
segment cut continues from the saved bytes and gets no second mark, and its
descriptor is sent once its first ``H`` header bytes have been seen, as in the
base revision. Descriptors give ``start_seq`` as a sequence number, so they do
not depend on ``k``.

The overlapping bytes
~~~~~~~~~~~~~~~~~~~~~

The lane assumes that the overlapping bytes repeat the bytes that it has
already parsed, as the bytes of a TCP retransmission with a good checksum do.
It never compares them. Where the header of a cut record lies partly below
``E``, the lane may take those header bytes, including the bytes of the length
field, from the saved bytes of the entry or from the overlapping bytes of the
segment, depending on where they fall in its window. If the overlapping bytes
differ from the original ones, the header bytes of that record's descriptor,
the record's length and every mark after it are undefined, and the connection
may later go out of sync by a framing error. The testbench must send
overlapping bytes equal to the original ones in revision B.

Cases and outcomes
------------------

The rows give each case with the entry before the segment in sync at ``E``.
Word and byte numbers count from the segment's first word. Each case has a
directed test of the same name in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Case
     - Segment
     - Base revision
     - Revision B
   * - Overlap that ends exactly at ``E`` (``overlap_to_expected``)
     - ``S = E - 40``, ``L = 40``
     - unparsed as a retransmission, entry unchanged
     - the same
   * - Overlap that ends 1 byte beyond ``E`` (``overlap_one_byte``)
     - ``S = E - 40``, ``L = 41``
     - unparsed, ``sync`` = 2, ``expected_seq`` stays ``E``
     - word 0 unparsed, word 1 parsed from byte 8, one parsed byte,
       ``expected_seq`` = ``E + 1``
   * - Overlap that ends a whole word beyond ``E`` (``overlap_one_word``)
     - ``S = E - 64``, ``L = 96``
     - unparsed, ``sync`` = 2
     - words 0 and 1 unparsed, word 2 parsed from byte 0,
       ``expected_seq`` = ``E + 32``
   * - Overlap of 10 bytes (``overlap_e_minus_10``)
     - ``S = E - 10``, ``L = 100``
     - unparsed, ``sync`` = 2
     - word 0 parsed from byte 10, ``expected_seq`` = ``E + 90``
   * - Skip point inside a header cut after ``h`` bytes
       (``overlap_cut_header_tls``, ``overlap_cut_header_nvme``)
     - TLS with ``h`` = 2 and 4, NVMe-TCP and iSCSI with ``h`` = 3, 6, 7 and
       10, skips of 1 to 5, 32 to 34 and 40 bytes
     - unparsed, ``sync`` = 2
     - the header continues from the saved bytes and the skip point, no new
       mark for it, its descriptor once ``H`` header bytes are seen
   * - Skip point in a record whose descriptor was sent at the cut
       (``overlap_cut_header_nvme``)
     - 28 header bytes seen before the cut, ``S = E - 10``
     - unparsed, ``sync`` = 2
     - parsed from byte 10, the record's body skipped by ``bytes_left``, no
       further descriptor for it
   * - Bad checksum (``overlap_bad_checksum``)
     - ``S = E - 40``, ``L = 60``, ``rxi_csum_ok`` low
     - unparsed, entry unchanged
     - the same
   * - Connection out of sync (``overlap_out_of_sync``)
     - a gap first, then ``S = E - 40``, ``L = 60``
     - unparsed, entry unchanged
     - the same
   * - Zero payload below ``E`` (``overlap_zero_payload``)
     - ``S = E - 5``, ``L = 0``
     - unparsed as a retransmission, entry unchanged
     - the same
   * - Zero payload at ``E`` (``overlap_zero_payload``)
     - ``S = E``, ``L = 0``
     - parsed with a length disagreement, ``sync`` = 2, ``expected_seq`` stays
       ``E``
     - the same
   * - In-order segment one idle cycle behind an overlapping one
       (``overlap_forwarding``)
     - ``S = E - 40``, ``L = 80``, then ``S = E + 40`` one idle cycle later
     - first unparsed with ``sync`` = 2, second unparsed
     - both parsed, the second checked against the forwarded ``E + 40`` and
       located from the forwarded record fields
   * - Overlapping segment one idle cycle behind an in-order one
       (``overlap_forwarding``)
     - in order to ``E``, then ``S = E - 10``, ``L = 30`` one idle cycle later
     - second unparsed, ``sync`` = 2
     - second parsed from byte 10, checked against the forwarded ``E``
   * - Skip point at every byte of a word and across word boundaries
       (``skip_offsets_record_start``, ``skip_offsets_mid_record``)
     - ``k`` = 1 to 33, 63 to 65 and 95 to 97, with ``E`` at a record start
       and 10 bytes before one
     - unparsed, ``sync`` = 2
     - word ``floor(k / 32)`` parsed from byte ``k mod 32``, the record start
       marked where it falls
   * - Overlaps of thousands of bytes (``overlap_long_skip``)
     - ``k`` = 4,096, 10,922, 21,845, 32,801 and 65,534, the last with
       ``L`` = 65,535 and one parsed byte, ``E`` at a record start or inside
       a long record, and one connection across the sequence wrap
     - unparsed, ``sync`` = 2
     - word ``floor(k / 32)`` parsed from byte ``k mod 32``, the record
       fields carried over the skipped words
   * - Skipped word that holds a short record's header, ahead of a cut
       header (``overlap_skipped_header``)
     - TLS header cut after 4 and 3 bytes, ``k`` = 33 and 34, a 32-byte
       record starting 3 and 1 bytes before ``S``
     - unparsed, ``sync`` = 2
     - the skipped word holds nothing up, and word 1 is parsed from byte 1
       and 2
   * - Overlap of two whole words with idle cycles between the words
       (``overlap_idle_inside``)
     - ``S = E - 70``, ``L = 110``, two idle cycles between the words, then
       the in-order segment behind it
     - unparsed, ``sync`` = 2
     - words 0 and 1 unparsed, word 2 parsed from byte 6, ``expected_seq`` =
       ``E + 40``, and the segment behind it parsed
   * - Short records at every byte of a word (``short_records``)
     - in-order TLS records of 21 to 45 bytes and NVMe-TCP records of 24 to
       47 bytes, each length starting at every byte of a word, the segments
       ending at record ends
     - every record marked and described
     - the same

Lane pipeline
-------------

Revision B adds one register to the sequence check, a skip flag that rides
with each word through L4 and L5, and changes the start of the locator. The
stages keep their work and their latency.

.. list-table::
   :header-rows: 1

   * - Stage
     - Added work
   * - L3
     - The verdict of the fifth row. As the first word of a segment leaves
       L3, ``E - S`` is written into the lane's skip register. The register's
       upper bits count the segment's later words down as they leave L3,
       and a word that lies wholly below ``E`` leaves with its skip flag set
       and its byte count cleared.
   * - L4
     - A parsed segment starts the locator ``(E - S) mod 32`` bytes into its
       first parsed word. The offset is added to the loaded or the kept
       ``bytes_left`` and record start, and the bytes before the word are moved
       back by the same offset. A skipped word's short-record flags are
       cleared.
   * - L5
     - A skipped word passes the locator as a word of no bytes. It moves the
       word's sequence number, leaves the record state as it is and adds no
       descriptor bound.
   * - L6
     - ``payi_parsed`` is low on a skipped word, whose ``payi_bytes`` is 32
       again, and ``payi_first_byte`` takes the offset from the skip
       register's lower bits on the first parsed word, which then clears them.

One skip register serves the whole lane. Segments are separated by an end
slot, so the first word of a segment leaves L3 only in the cycle in which the
last word of the segment before it leaves L5, and that word reads the offset
before the new segment overwrites it. The skip register needs no reset,
because each segment loads it as its first word leaves L3, before any of its
words is counted. A skipped word other than the end word holds 32 bytes, so
its byte count is cleared by one bit and restored from a byte count of 0. An
end word that lies wholly below ``E`` has a length fault, which stops the
parse as in the base revision.

Forwarding is unchanged. The new ``expected_seq`` of an overlapping segment
reaches a segment one idle cycle behind it through the same path as that of an
in-order segment, and its record fields through the locator's kept state. A
segment cancelled behind a fault takes its ``expected_seq`` from the faulty
segment's end slot. Its first word, cancelled in L3, keeps the expected
sequence of its own check, which is the faulty segment's. Its end slot in L3
and its kept state, cancelled while the faulty end slot stands in L5, take
that end slot's sequence fields. In the base revision these values equal the
cancelled segment's own sequence number.

Implementation
--------------

The base revision's RTL stays as it is, so that make rebuilds the frozen
database. Revision B is a patch in ``eco/revision_b.patch`` that make applies
to a copy.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make revision-b``
     - ``rtl`` copied to ``$(BUILD)/revision_b/rtl`` and patched, failing on
       any rejected or fuzzy hunk, and the design files of revision B's
       sign-off written beside it
   * - ``make revision-b-elaborate``
     - the patched ``record_parser`` elaborated with the kit's cells as black
       boxes
   * - ``make synth-revision-b``
     - the patched lane synthesized with the flow's script, and its cell and
       flop counts compared with the base lane's
   * - ``make revision-b-cases``
     - the directed cases run through the reference model in both revisions
   * - ``make revision-b-bench``
     - the testbench built on the RTL of each revision and run with the
       directed cases, which each revision must pass with its own outcomes
       and fail with the other's
   * - ``make revision-b-bench-all``
     - every other test of the testbench on revision B's RTL, with revision
       B's reference model
   * - ``make synth-revision-b-taps``
     - the base lane synthesized with tap ports (``eco/revision_b_taps.patch``),
       which give the functions of the base logic that the ECO's gate patch
       reads
   * - ``make revision-b-splice``
     - the gate patch spliced into the routed lane's netlist, proved against
       revision B's synthesis and held to the limit of cells added
   * - ``make eco-revision-b``
     - the patch applied to a copy of the routed lane, with the new flops on
       existing clock leaves and scan chains, timing repaired on the
       placement with every base cell kept at its size and place (only its
       threshold flavour may change), and only the nets whose pins changed
       routed again, held to the same limit, followed by ``make
       eco-revision-b-repair``
   * - ``make eco-revision-b-repair``
     - setup, hold, slew and capacitance repaired on the routed lane's
       extracted wires, the changes routed again, and the final views and
       GDS written

Both ``make revision-b-splice`` and ``make eco-revision-b`` refuse a patch
above the limit of 300 cells. With ``REVISION_B_OVER_LIMIT=1`` they apply it
and print how far it is above the limit, so that a patch that misses the
limit can still be routed and judged by sign-off, where the goal
``eco_cells_changed`` then fails.

The patch changes four modules of the lane.

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``lane_seq_check``
     - Verdict of the fifth row with ``expected_seq`` from ``S + L``, the skip
       register (16 flops) and the skip flag of the word in L3, and the value
       kept by a cancelled end slot or last segment
   * - ``lane_locator_prep``
     - Bytes before the first word moved back by an overlap of 1 or 2 bytes,
       which is the only overlap that leaves length-field bytes of a cut
       NVMe-TCP or iSCSI header before the segment, and a skipped word's
       short-record flags cleared
   * - ``lane_locator``
     - Start offset added on load, to the entry's or the kept state, and no
       descriptor bound for a skipped word
   * - ``parser_lane``
     - Skip flags in L4 and L5 (2 flops), a skipped word's byte count cleared
       on entering L4 and restored in L6, per-word ``pay_parsed`` and the
       ``pay_first_byte`` register (5 flops)

The patch is written so that the change enters the lane at few registers.
The skipped word's cleared byte count makes the locator's own logic treat it
as a word of no bytes, so that none of the locator's state or event registers
changes its function except for the start offset. The synthesized lane gains
exactly 23 flops and no clock gate. The new flops sit on the lane's existing
clock leaves, ungated or under the verdict's and the output stage's gates,
and join its existing scan chains, which the chain plan leaves room for.

The logic added cannot be read from the flow's synthesis, because ABC maps the
whole lane anew and its result moves by several hundred cells for a small
change. The ECO's gate patch is therefore written by hand in
``eco/revision_b_logic.sv``, at the data pins of the registers whose function
changes, and counted there. The start offset, the segment end ``S + L`` and
the stall terms have modules of their own beside it
(``eco/revision_b_start_offset.sv``, ``eco/revision_b_segment_end.sv`` and
``eco/revision_b_stall.sv``), because most of the patch's inputs are late nets
of the routed lane: the advance, the verdict's compares, the sequence fields
behind the tag's select and the locator's data nets. The splice maps the
patch for delay, and each of those modules against its own longest path.
The start offset is added to the loaded value, which the patch rebuilds from
the entry and locator registers, so that only a select or a flip stands
behind the locator's late data nets. The segment end is a Sklansky adder on
the low 16 bits with a parallel increment above.

The patch needs 817 logic cells and the 23 flops, most of them in the two
adders, the rebuilt loaded value and the selects at 100 data pins. Its first
form, mapped for area with ripple adders, needed 419 logic cells and missed
setup by 1.2 ns at SS. Either count is well above the requirement's
estimate of 100 to 150 gates and above the ECO's limit of 300 cells added or
moved in a lane.

.. list-table:: Synthesis of ``parser_lane`` at SS with the flow's script
   :header-rows: 1

   * - Count
     - Base revision
     - Revision B
   * - Cells, macros included
     - 44,133
     - 44,466
   * - Cells without buffers and ties
     - 40,244
     - 40,570
   * - Flip-flops
     - 6,317
     - 6,340
   * - Clock gates
     - 26
     - 26

Directed cases
--------------

Each case is one text file in ``tests/cases``, and ``tests/cases/index`` lists
them in the order they run. A line starting with ``#`` is a comment, and the
first line is the case's title. Offsets count bytes from the connection's
start sequence, and segments are numbered from 1 in file order.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``connection CONN PROTOCOL START_SEQ``
     - Set up ``CONN`` with ``tls``, ``nvme`` or ``iscsi``, without digests,
       at ``START_SEQ``
   * - ``record CONN TYPE LENGTH``
     - Append a record of ``LENGTH`` bytes to the connection's byte stream,
       with ``TYPE`` as its header byte 0
   * - ``idle CYCLES``
     - Idle cycles before the next segment, on top of the one that the lane
       enforces
   * - ``idle_inside CYCLES``
     - Idle cycles between the words of the next segment
   * - ``stalls``
     - The case holds the lane with two record starts in a word or with
       descriptors faster than its link to the queue, so the testbench does
       not hold it to the exact payload latency
   * - ``segment CONN OFFSET LENGTH [bad_checksum]``
     - Send the stream's bytes from ``OFFSET`` as one segment, sequence
       ``START_SEQ + OFFSET``, one idle cycle behind the segment before it
   * - ``expect REV SEGMENT verdict unparsed``
     - In revision ``A`` (base), ``B`` or ``both``, every word of the segment
       has ``payi_parsed`` and ``payi_first_byte`` at 0
   * - ``expect REV SEGMENT verdict parsed WORD BYTE``
     - The words below ``WORD`` are unparsed, word ``WORD`` is parsed with
       ``payi_first_byte`` = ``BYTE``, and the words above are parsed from
       byte 0
   * - ``expect REV SEGMENT marks WORD:BYTE ... | none``
     - The record marks of the segment, exactly
   * - ``expect REV SEGMENT descriptor START LENGTH COUNT``
     - The next descriptor made while the segment passes, with ``start_seq``
       at offset ``START``, ``length`` and ``header_count``. ``descriptors
       none`` expects none.
   * - ``expect REV SEGMENT entry OFFSET in|out``
     - The entry after the segment, ``expected_seq`` at ``OFFSET`` and
       ``sync`` 1 or 2

Records are built as the interface gives them: a TLS header with version
0x0303, an NVMe-TCP common header with ``hlen`` 24 and a little-endian
``PLEN``, and an iSCSI header without additional header segments whose
``DataSegmentLength`` is ``LENGTH - 48``. Every other byte at stream offset
``n`` is ``(13 n + 90) mod 256``, so a segment that overlaps another repeats
its bytes. A descriptor that a case does not expect fails it.

Verification
------------

``make revision-b-cases`` reads the case files and runs each through the
reference model, whose ``+revision=B`` plusarg (or its ``revision_b`` field)
selects revision B. The base revision is the default, so the base testbench
keeps its behaviour. All 16 cases pass in both revisions, 32 runs in all.

The lane pipeline model has a ``REVISION`` constant. In revision B the sender
may also start a segment one below the expected sequence, which overlaps it
when the segment is two words long, the model's verdict and reference parse
such a segment from its second word, each word takes its skip flag from the
skip register as it leaves L3, and the register must still hold the segment's
own offset where the segment's first word leaves L4 and where its first
parsed word is in L5. ``make model`` runs the model in both
revisions. The segment protocol model needs no second revision, because it
applies one verdict function to the lane and to its reference and revision B
changes no message.


.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time, 3 threads
     - Result
   * - ``lane_pipeline``, base revision
     - 18,411,659
     - 61,364,304
     - 97 to 99 s
     - no error
   * - ``lane_pipeline``, revision B
     - 41,691,686
     - 142,332,614
     - 249 s
     - no error

The base revision's figures are those of the model before revision B was
added, so the switch leaves the base model as it was. Revision B stays within
the limit of five minutes, with little margin on three threads. With the skip
flag carried by each word it explores the same states and fires the same
rules, in 149 s on four threads.

The revision B fault variant ``SKIP_LOADED_EARLY`` loads the skip register as
the first word enters L3. The first parsed word of the segment ahead, then in
L5, sees the new segment's offset, and the check "order: a segment's first
parsed word sees another segment's offset" fails (1,074,021 states, 5 s on one
thread).

Testbench on both revisions
---------------------------

The testbench runs the directed cases on the RTL with ``+test=cases``, and the
sequence test runs them after its own phases when you give it
``+cases=tests/cases``. Case ``n`` of the index runs on lane ``n mod 4``. For
each case the testbench sets up the connections, sends the segments and
compares every payload word, descriptor and entry read with the reference
model of the revision that ``+revision`` selects. ``payi_first_byte`` is
compared with the model on every word. The testbench then judges each expect
line of its revision against the words and descriptors that the lane gave.
Entry lines are judged on the model's entry after the segment, and the entry
read of every connection at the end of the case checks the last of them
against the RTL. Unless a case has a ``stalls`` line, the lane is also held to
the exact latency of 9 cycles and to ``rxi_ready`` low only after an ``eop``.

In revision B the random tests send their overlapping segments with the
stream's own bytes, as the rules above require. In the base revision they keep
the random bytes that they always sent, so the base runs see the same stimulus
as before.

Run the cases on both revisions with ``make revision-b-bench``. It builds the
testbench on the frozen RTL and on the patched copy with Verilator, taking
models of the kit's SRAM and clock gate from ``tb/models``, and runs the cases
four times. The two
crossed runs, in which a revision's RTL is judged by the other revision's
model and outcomes, must fail, so the target shows that the check can fail.

.. list-table:: ``make revision-b-bench BUILD=... THREADS=3``
   :header-rows: 1

   * - RTL
     - Model and outcomes
     - Result
   * - base
     - base
     - 16 of 16 cases as expected, BENCH PASS, 63,394 cycles
   * - revision B
     - revision B
     - 16 of 16 cases as expected, BENCH PASS, 63,441 cycles
   * - base
     - revision B
     - BENCH FAIL, first at ``overlap_one_byte`` segment 2 (``payi_parsed``
       low where the model parses from byte 8)
   * - revision B
     - base
     - BENCH FAIL, first at ``overlap_one_byte`` segment 2 (parsed from
       byte 8 where the model leaves it unparsed, and two descriptors that no
       record explains)

``make revision-b-bench-all`` runs the other tests on revision B. All eleven
pass, and so do the same tests on the base RTL with the changed testbench.

Sign-off of revision B
----------------------

Revision B has its own sign-off configurations in ``signoff/revision_b``, one
for the lane and one for the top. The queue's revision B is its base. Each
includes the same locked limits file as its base and runs as the variant
``revision_b`` of its level (``parser_lane-revision_b``,
``record_parser-revision_b``). Its RTL is the patched copy, and its design
file is written by ``make revision-b`` from the template of the same name,
because it names that copy. A run in a build folder other than ``build``
names it with ``-D build=FOLDER``. Every bench run adds ``+revision=B``, and
the sequence run adds the directed cases, so the configuration keeps twelve
runs.

The layout files are the ECO stage's outputs under
``build/revision_b/parser_lane`` and ``build/revision_b/record_parser``, with
the base level's file names. The ``[frozen]`` table starts from the base
level's ``6_final.odb`` and keeps the ports, pin shapes, pin order, outline
and clock tree. The goal ``eco_cells_changed``, the cells added and moved,
must stay at or below 300. The ``[frozen]`` table has no item for macros
alone, so the macros' places are not checked on their own. Because the new
flops join existing clock leaves, the clock tree gains their 23 sinks, which
the ``[frozen]`` table names in its ``except`` entry. No register of the base
lane has those names.

The lane's mutants are drawn from the four modules that the patch changes. The
other modules are kept as written, because the base configuration draws its
mutants from them with the same testbench.

.. list-table:: ``signoff run signoff/revision_b/parser_lane.toml -D build=... -j 3``
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench
     - PASS, 12 runs in 7.1 s, 15 of 15 cases as expected
   * - coverage
     - PASS, 100% of lines and branches, 2 of 301 points excluded as in the
       base configuration
   * - mutants, default draw
     - PASS, 96.7% of all (29 of 30) and 90.0% in control logic (18 of 20)
   * - mutants, ``--seed 1``
     - PASS, 96.7% of all and 100% in control logic, five mutants proved
       equivalent and replaced
   * - mutants, ``--seed 2``
     - PASS, 90.0% of all and 95.0% in control logic, one mutant proved
       equivalent and replaced

The top's configuration passes lock, design and bench with the same twelve
runs (``signoff run signoff/revision_b/record_parser.toml --only
lock,design,bench``).

The first draws left survivors that led to new tests. Each of these mutants is
now caught.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test that catches it
   * - ``segment_valid`` of the locator stuck at 1, or its reset lost
     - ``test=core_reset``, the first segment after a core reset, of
       connection 0 inside a record, behind another connection's segment
   * - ``slot_valid`` stuck at 1 in the locator's ``word_slot``
     - ``test=dense_records``, idle cycles between the words of a segment
   * - ``l6_event0_length[25]`` stuck at 0
     - ``test=split_headers``, NVMe-TCP lengths with every bit set
   * - ``active && !slot_skip`` stuck at 1 in the locator's ``hold``
     - the case ``overlap_skipped_header``, held to the exact latency
   * - ``next_start[31:6] == 0`` stuck at 1 in ``may_start``
     - the directed cases, held to the exact latency

These mutants survive every test, and each is listed with what is known of it.
None of them was proved equivalent by the check within its time.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Finding
   * - ``slot_sop`` stuck at 1, or ``slot_valid`` stuck at 0, in the clear
       of the locator's ``saved_pending``
     - Every sop slot loads the locator in L4, and the first advance after
       that load moves the same slot out of L5, where the header capture
       reads ``saved_pending``. The register therefore holds the loaded value
       at its only read, whether it is cleared earlier or not at all. No test
       can tell these apart.
   * - ``stage_valid[4]`` stuck at 1 in the clear of ``owner``
     - As for the inverted form in the *Design review* (section Bench runs),
       a slot that is not valid carries ``sop`` low except in the cycles after
       a core reset.
   * - ``tail[27]`` of the locator stuck at 0, ``previous_tail[18]`` of the
       prep stuck at 1
     - These are bytes 4 and 5 before the word. A length field is read from
       bytes 3 to 7 of a record that starts 7 bytes before the word at the
       earliest, so byte 5 is never read and byte 4 only as the TLS length's
       high byte, whose header would then lie wholly in the bytes before the
       word with its length already known. No input found reaches either.
   * - bit 2 of ``tls_field + 5`` stuck at 1 in the short-record flag for
       byte 3
     - ``short_records`` places TLS records of 21 to 45 bytes at every byte
       of a word, those of 25 to 27 bytes at byte 3 among them. The lane gives
       the same words, descriptors and cycle count with or without the
       mutant, and holds its input for each second start in both. The reason
       was not found.
   * - bit 3 of ``event1_start`` stuck at 0 where ``candidate1`` is not
       valid
     - The event is a header cut at a segment's end behind a third
       candidate. ``test=split_headers`` cuts headers at every offset without
       reaching it with bit 3 set. Not analysed further.
   * - ``!final_fault`` stuck at 1 in ``capture_continues``
     - After a framing error the lane parses no further bytes of the
       segment, and the entry's record fields are undefined. In the framing
       tests of ``test=dense_records`` and ``test=short_segments`` the capture
       that continues made no descriptor and changed no entry bit that the
       testbench checks.

The lane's sign-off run on the routed ECO database, with gate-level
simulation, equivalence and the layout checks, is given in the run record
*Revision B ECO on the routed lane*, section Gate patch on the rebuilt lane.
The top's sign-off of revision B has not been run.
