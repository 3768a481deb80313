Protocol models
===============

Two Murphi models check the ordering rules that the lane and the command
crossing depend on. The segment protocol model follows one connection at the
level of messages: segments on the receive port, APB commands, the four-phase
crossing and a reset of either clock domain. The lane pipeline model follows
the lane's state pipeline cycle by cycle, with both state macros, their write
buffers, the compare in L1, forwarding, command slots and stalls from the
payload port. The rules that the models forced are listed under
`Decisions for the specification`_.

Running the models
------------------

The models run under ``rumur`` (Debian package ``rumur``). The make fragment
installs nothing, and a run fails with a message when ``rumur`` is missing.

.. list-table::
   :header-rows: 1

   * - Target
     - Passes when
   * - ``make model``
     - both models report no error within five minutes each
   * - ``make model-faults``
     - every fault variant fails on the check named for it in `Fault variants`_

Neither target runs in CI. ``model/murphi/check.sh`` sets the model's
``FAULT`` constant, generates the verifier, compiles it with ``-O2 -mcx16`` and
runs it under a 300 s time-out. A run that times out, crashes or prints no
state count is a failure. Logs are written to ``build/model/NAME-faultN.log``,
where ``N`` is 0 for the design. The design runs use ``THREADS`` threads, at
most 4. The variants run on one thread, so that the search order, and with it
the first check to fail, is the same on every run.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time, 4 threads
     - Result
   * - ``segment_protocol``
     - 5,259,658
     - 18,248,110
     - 33 to 49 s
     - no error
   * - ``lane_pipeline``
     - 18,411,659
     - 61,364,304
     - 94 to 117 s
     - no error

The time range covers the runs made while the models were written, on a
machine shared with other work.

Segment protocol model
----------------------

``model/murphi/segment_protocol.m`` contains software with its APB slave, the
core side of the command crossing, one lane with one connection entry, and a
sender on the receive port. Software issues two commands. Each command writes
its own expected sequence and sets the connection in sync, so a command that
runs with the wrong words leaves a visible trace in the entry. The sender
offers three segments. Each segment starts two below, one below, at or one
above the expected sequence as the reference sees it when the segment is
chosen, is one or two words long, and is clean or carries one defect: a bad
checksum, a framing error on its last word, or a word count that disagrees
with its length. Together these give in-order segments, retransmissions,
overlaps, gaps, bad checksums, framing errors and length disagreements.
Sequence numbers are taken modulo 8.

Each domain can be reset once in a run, at any point. A core reset clears the
lane, the receive slice and the core side of the crossing, and cuts an open
segment without a write. An APB reset clears ``STATUS``, ``CMD``, the staged
words and the request, and resets the acknowledge synchronizer. The
``command finds no slot`` rule stands for the 1,024-cycle withdrawal and may
fire at any time while a command waits for the lane.

The crossing rests on one assumption about the clocks. Every level
that the APB side drives lasts at least one ``apb_clk`` cycle, about nine
``core_clk`` cycles, and the two-flop synchronizer shows it to the core within
three. So the core sees every change of the request before the APB side can
change it again. The acknowledge is sampled by the APB side at arbitrary
points, so a pulse shorter than one ``apb_clk`` cycle, such as the drop caused
by a short core reset, may be missed.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - ownership: a command runs twice
     - the lane runs a command that has already run
   * - ownership: a command completes that the core does not hold
     - the lane finishes a command that the core side has forgotten
   * - data: entry holds what the last command and in-order segments imply
     - the entry differs from a reference that applies each command's own
       words and each segment's intended verdict in lane order
   * - data: software reads done (timeout) for a command that did not run (ran)
     - ``STATUS`` contradicts what the lane did
   * - order: software reads another command's result
     - the result taken by the APB side belongs to an earlier request
   * - message: request rose (fell) while ...
     - the core side sees a request change that its state does not expect
   * - deadlock: every command is answered
     - a state is reached from which ``busy`` can never fall

The model leaves out the entry read command, the protocol and digest bits,
and the record fields, so setup and resync differ only in the words they
carry. It never sends a new ``rxi_sop`` into an open segment. It allows one
reset of each domain per run, so repeated resets of one domain are not
covered, and it has one connection in one lane.

Lane pipeline model
-------------------

``model/murphi/lane_pipeline.m`` steps the lane one ``core_clk`` cycle per
``clock`` rule. Each cycle chooses whether the payload port stalls the lane
and whether the sender offers a word to the two-entry receive slice. Stalls
have any length, and gaps between segments have any length from the enforced
idle cycle up. There are two connections, three segments of one or two words
and one setup command. The entry is abstracted to the expected sequence
(modulo 4) and the sync bit in the west macro, and to a record progress value
in the east macro that advances by one, modulo 2, on every parsed word. A
segment starts at or one above the expected sequence that the reference holds
when the segment is chosen, and may carry a framing error on any one of its
words. The connections are a scalarset, so the checker folds the two
symmetric halves of the state space together.

.. list-table::
   :header-rows: 1

   * - Stage
     - Modelled work
   * - L0
     - takes a word from the slice, or the command at a segment boundary, or
       a bubble in the first advancing cycle after an ``eop`` or a command
   * - L1
     - compare against pending entries and the write buffer, registered as a
       select, and the read of both macros in an advancing cycle
   * - L2
     - the read data or the write buffer captured in the first cycle at L2
   * - L3
     - sequence check and verdict on the sequence fields
   * - L4
     - the verdict applied, and checked against the reference
   * - L5
     - record locator on the record fields, framing errors, and the load of
       both write buffers when the last word leaves
   * - L6
     - payload out

The macro output is known only in the cycle after a read. A write buffer
writes its macro in the first cycle without a read after it is loaded. A
segment that follows a pending segment of its connection takes that
segment's entry as it stands, the sequence fields when its first word is in
L3 and the record fields when its first word is in L5. When the pending
segment's last word leaves L5, its final entry is copied to the follower.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - order: a verdict does not use the state that earlier segments left
     - a segment's verdict, as it leaves L4, differs from the reference, which
       applies the operations of each connection in the order they entered L0
   * - data: entry written differs from the reference
     - the entry loaded into the write buffers at a segment's end differs from
       the reference entry after that segment
   * - data: read data used while the macro output is unknown
     - L2 captures the macro output in a cycle that does not follow a read
   * - write lost: a write buffer is loaded before it has written
     - a segment's end overwrites an entry that has not reached its macro
   * - port: a macro is read and written in one cycle
     - the write buffer writes in a cycle with a read
   * - deadlock
     - a state is reached in which every step leaves the state unchanged

When every operation has passed, the model starts again from its initial
state, so only a state that is truly stuck counts as a deadlock.

The model leaves out the core reset, the APB side, bad checksums (they act on
the state like a retransmission) and segments longer than two words, which
only lengthen the distances that forwarding must cover. Of the lane's own
stalls it models only the payload port. The hold of L0 to L5 for a word with
two record starts at ``RECORD_STARTS_PER_WORD`` = 1 and the stall on a full
descriptor buffer are not modelled, and you should cover them in the
testbench.

Forwarding is modelled as the registered state of the pending segment, read
through a chain of pending segments of one connection in a single step. The
RTL must deliver the same value through its forwarding registers, and the
testbench should check it with three one-word segments of one connection,
each one idle cycle after the last.

Decisions for the specification
-------------------------------

The models pass only with the following rules. Each one must be stated in the
specification, and the RTL must follow it.

Command crossing:

#. The core side copies the command words into ``core_clk`` registers in the
   cycle it first sees the request high, and the lane takes them from there.
   An APB reset may clear the staged words while the core still sees the
   request high.
#. The crossing relies on ``core_clk`` being at least three times faster than
   ``apb_clk``, so that the core sees every level of the request. The
   acknowledge path assumes nothing about pulse widths.
#. The APB side raises a request only after it has seen the acknowledge low
   following the previous command, and it reads the result only with an
   acknowledge that it has seen rise after its own request.
#. After a core reset, a request that is already high is answered with the
   acknowledge and ``dropped`` without running it. The core never waits for
   the request to fall first, and never answers ``done``.
#. A request that falls before its command has entered the lane cancels the
   command. A request that falls while its command is in the lane lets the
   command complete without an acknowledge, and the core takes no new request
   until it has completed.
#. The 1,024-cycle withdrawal applies only while the command waits for a slot.
   Once the command has entered L0 it completes.
#. A core reset before a command's write leaves the entry unchanged, and the
   command ends with ``dropped``.
#. A parsed segment with a length disagreement or a framing error advances
   ``expected_seq`` by its length and leaves ``sync`` = 2.

Lane state pipeline:

#. A macro read is issued only in an advancing cycle, as a segment's first
   word or a command moves from L1 to L2. No read is issued in a stall cycle.
#. The read data is captured into an L2 register in the cycle after the read,
   whether or not the lane stalls in that cycle.
#. The idle cycle after an ``eop`` or a command is counted in advancing
   cycles at L0. The receive slice's own idle cycle does not provide it,
   because a stall lets the slice hold the ``eop`` and the next ``sop``
   together.
#. The idle cycle must not wait for an empty receive port.
#. Both write buffers are loaded as the last word leaves L5 and keep their
   data after writing. A buffer writes in the first cycle without a read and
   never in a cycle with one. With one idle cycle per segment, reads and loads
   are each at least two advancing cycles apart, so the buffer always writes
   before its next load.
#. The compare in L1 selects, in order of priority: forwarding from the
   latest same-connection segment whose last word is in L2 to L4, the write
   buffer when that segment's last word is in L5 or the buffer holds an
   unwritten entry of the connection, and the macro otherwise. A buffer entry
   that has already been written is never selected, because a later load may
   replace it before L2.
#. Forwarded sequence fields are taken when the follower's first word is in
   L3, and record fields when it is in L5.
#. A framing error found in L5 forces every same-connection segment whose
   first word is in L3 or L4 to be unparsed and out of sync. This covers a
   follower that is a retransmission, which would otherwise write back the
   in-sync state it read.
#. A command enters L0 at a segment boundary ahead of a waiting segment,
   takes its own idle cycle, reads both macros in L1 and writes through the
   write buffers like a segment.
#. After a framing error the record fields keep the value they had before the
   faulty word. Resync clears them.

Fault variants
--------------

Each variant sets ``FAULT`` to remove one fix. The counterexamples below are
the one-thread traces that ``make model-faults`` prints, in short. In the lane
traces, "one idle cycle apart" means the enforced bubble only.

.. list-table:: Segment protocol variants
   :header-rows: 1

   * - FAULT
     - Fix removed
     - Check that fails
     - Counterexample
     - Bench case
   * - 1
     - dropped answer after a core reset (the core replays instead)
     - ownership: a command runs twice
     - Command 1 runs and the core raises the acknowledge. A core reset comes
       before software has seen it. After the reset the core sees the request
       still high and runs command 1 again.
     - core reset shorter than one ``apb_clk`` cycle between completion and
       the status poll, and the entry checked unchanged by the replay
   * - 2
     - dropped answer after a core reset (the core waits for the request to
       fall)
     - deadlock: every command is answered
     - After an APB reset, command 2 completes with the acknowledge high. A
       core reset follows. The core waits for the request to fall, and the
       APB side waits for the acknowledge, for ever.
     - core reset while a command's acknowledge is in flight, after an APB
       reset, with ``busy`` required to fall
   * - 3
     - APB side waits for the acknowledge low
     - order: software reads another command's result
     - Command 1 times out. The APB side takes the result and drops the
       request, then raises the request for command 2 at once and reads the
       stale acknowledge of command 1 as the answer to command 2.
     - two commands back to back, the first withdrawn while the lane is
       stalled through the descriptor port
   * - 4
     - cancel on an early fall of the request
     - message: request rose while the core holds a command
     - Command 1 is taken by the core. An APB reset drops the request before
       the command has a slot. The core keeps the command, and then sees the
       request of command 2 rise.
     - APB reset while a command waits for a slot, then a new command in the
       first APB cycle after the reset
   * - 5
     - finish without acknowledge when the request falls in the lane
     - ownership: a command completes that the core does not hold
     - An APB reset drops the request just as command 1 enters the lane. The
       core sees the fall with the command in the lane and forgets it. The
       lane then completes the command.
     - APB reset while a command is in the lane, then a new command
   * - 6
     - command words copied in the core domain
     - data: entry holds what the last command and in-order segments imply
     - The core takes command 1. An APB reset clears the staged words before
       the command enters the lane, and the lane runs with empty words, so
       the entry keeps its old sequence.
     - APB reset while a setup waits for a slot, and the entry read back
   * - 7
     - dropped flag after a core reset (the core answers done)
     - data: software reads done for a command that did not run
     - A core reset comes while command 1 is raised and has not run. The core
       answers with ``done``.
     - core reset in mid-command, ``STATUS.dropped`` checked

.. list-table:: Lane pipeline variants
   :header-rows: 1

   * - FAULT
     - Fix removed
     - Check that fails
     - Counterexample
     - Bench case
   * - 1
     - idle cycle counted in advancing cycles
     - write lost: a write buffer is loaded before it has written
     - A setup enters L0 and the next cycle is a stall, so a one-word segment
       of the same connection enters right behind it. The setup's entry is
       loaded into the write buffer. In the next cycle a second segment's
       read blocks the write, and the first segment's end loads the buffer
       again.
     - ``payi_ready`` low in the cycle after an ``eop`` or a command, with
       one-word segments queued in the receive slice
   * - 2
     - framing-error forward to L3 and L4
     - order: a verdict does not use the state that earlier segments left
     - Two in-order one-word segments of one connection, one idle cycle
       apart. The first has a framing error, found in L5 while the second
       takes its verdict in L3 from the forwarded in-sync state. The second
       is parsed.
     - a framing error on the last word of a segment followed one idle cycle
       later by an in-order segment, and by a retransmission
   * - 3
     - capture of the read data during a stall
     - data: read data used while the macro output is unknown
     - A setup is read in L1. The lane stalls in its first cycle at L2, and
       the macro output is taken in the next cycle.
     - ``payi_ready`` low for one and for several cycles just after a
       segment's first word or a command enters the lane
   * - 4
     - no write in a read cycle
     - port: a macro is read and written in one cycle
     - A setup's entry is loaded into the write buffer. In the next cycle a
       segment's first word is read in L1, and the buffer writes in the same
       cycle.
     - a command followed one idle cycle later by a segment, checked on the
       macro model for a read and a write in one cycle
   * - 5
     - idle cycle independent of the receive port
     - deadlock
     - The idle cycle waits for an empty slice. The sender keeps the next
       segment's words in the slice, so L0 never takes a word.
     - back-to-back segments with ``rxi_valid`` held high
   * - 6
     - record fields forwarded to L5
     - data: entry written differs from the reference
     - Two one-word segments of one connection, one idle cycle apart. The
       second takes its record fields when its first word is in L3, while the
       first segment's last word is still in L5, and writes back a stale
       record progress.
     - a record that spans two segments one idle cycle apart, with the next
       record start checked
   * - 7
     - write buffer in the L1 compare
     - order: a verdict does not use the state that earlier segments left
     - A setup's entry waits in the write buffer when a segment of the same
       connection is read. The read returns the old entry, and the segment's
       verdict uses it.
     - a setup followed one idle cycle later by an in-order segment at the new
       sequence
