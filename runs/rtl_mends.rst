RTL mends after freeze
======================

Tests at the ports of ``record_parser`` found five faults in the frozen RTL of
both revisions. Each was mended in the RTL, in ``eco/revision_b.patch`` for
revision B, and by a bench test that fails on the RTL before the mend. The
partitions were then laid out again from an empty build folder. This record
covers the mends, the bench, the rebuilt queue and the lane's layout as far
as it went. The top has not been laid out on the mended RTL, so no level of
this RTL but the queue is signed off.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Test
     - Seen before the mend
     - Mend
   * - ``command_order``
     - A resync written as the port took the first word of segment X entered
       the lane ahead of that word, which waited in the lane's skid register,
       and X passed unparsed (3 of 12 tries). A sop that closes an open
       segment left with latency 12 when a setup waited (every try), and a
       segment behind a discarded word with latency 11.
     - ``lane_input`` offers the command slot only with no word in its skid
       register or on ``rx``. The receive slice opens a segment only on a word
       with ``rxi_sop``, as the lane does, so it holds the port for the offer
       behind a discarded word too (``7f7c1ce``).
   * - ``result_reset``
     - ``command 000005b6 ended with no result bit``, 13 times, for core
       resets of 8, 2 and 3 cycles that start 37 to 44 core cycles after the
       ``CMD`` write.
     - ``result_code`` is out of the core reset, and the APB side takes it
       into one 2-bit register at finish and loads the entry a cycle later
       (``79e4fd0``, ``42cdd78``). The segment protocol model reads the result
       at finish (``cbb74f2``).
   * - ``resync_fault``
     - ``entry mismatch`` with ``sync`` = 2 after 23 of 24 resyncs behind a
       faulty segment of their connection.
     - The fault patch in ``lane_seq_check`` and ``parser_lane`` leaves a
       setup or resync alone, with a one-flop ``last_replace`` for its end
       slot (``957a081``). An entry read still sees ``sync`` = 2.
   * - ``long_tls``
     - ``Assertion failed in ... u_locator.g_one_start`` one word after a
       record whose TLS length field is 65,531.
     - The short-record prediction no longer sums the field in 16 bits
       (``0eda9fb``).
   * - ``start_latency``
     - ``rx_ready low with no eop before it and no back-pressure`` and words
       at latency 10 on every lane, for records that start at bytes 28 to 31
       (TLS) or 25 to 31 (NVMe-TCP) with the next start in the next word.
     - A start left pending whose length field reaches the next word is no
       longer held (``1662b39``), and a start found behind a pending length is
       resolved in the same step by a second length unit fed from L4 flags
       (``112a738``), trimmed to its present form in ``bc787c4``.

In CI at ``bc787c4`` every level's ``bench`` and ``coverage`` pass, and ``mutants`` passes with the survivors
that the *Design review*, section Bench runs, explains. ``make
revision-b-bench`` passes on both revisions with the new patch, and every
bench run passes on revision B's RTL with revision B's model.

Lane size
---------

The second length unit first grew the lane beyond its starting utilization.
The floorplan targets check in CI failed on it (``FAIL starting utilization
53.3%, target 52.0%``). The trim keeps the behaviour and removes the 35 flops
of next-start positions from the L4 prep, which the locator now forms from the
same window bytes, and narrows the compares to the bits that a record ending
in one word can use. No formal equivalence was run between the two forms.
Both pass every bench run and the new assertions.

.. list-table::
   :header-rows: 1

   * - Commit
     - Synthesized cells
     - Cell area with scan flops
     - Starting utilization
   * - ``0f78687`` (before the mends)
     - 43,024
     - 5,604.4 um2 (at ``1662b39``)
     - 52.0%
   * - ``467f9ab``
     - 44,686
     - 5,818.3 um2
     - 53.3%, check fails
   * - ``bc787c4``
     - 44,133
     - 5,709.0 um2
     - 52.6%

The queue's synthesis is unchanged at 15,745 cells. The top's is 21,043 (it
was 21,077).

The queue
---------

The queue's RTL did not change. Its layout from an empty build folder at 4
threads (``make gds-record_queue abstract-record_queue``) took about 55
minutes and gave the same figures as run clean_signoff. Its sign-off at 3
jobs took 25 minutes, with the bench of ``467f9ab``:

::

   SIGNOFF PASS record_queue: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

``lock`` reads not applicable because the run was made in a clone outside the
project's work folder, where the locked limits are not found. The figures
written to ``runs/signoff.csv`` equal the committed ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``record_queue``
   * - Setup slack at SS, hold slack at FF
     - +28.6 ps, +12.2 ps
   * - Clock latency, clock skew, port skew
     - 295.9 ps, 63.5 ps, 33.7 ps
   * - Static drop
     - 0.271%
   * - Power at TT on the workload
     - 35.24 mW
   * - Cell area, wire length, router violations
     - 4,224.4 um2, 417,455 um, 0

.. figure:: rtl_mends/record_queue_routed.png

   The routed queue of this run

The lane
--------

A first layout at ``112a738`` (53.3% at the floorplan) read setup -20.0 ps
on 235 endpoints after repair at global route, at ``pay_mark[2]_reg``, and
was stopped during detailed routing once the trim was made. The lane of
``bc787c4`` was then laid out at 8 threads from an empty lane folder:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Floorplan and placement
     - 52.6%, setup +0.3 ps on estimates
   * - Clock tree
     - setup -6.2 ps, hold +9.5 ps on estimates
   * - Global route and repair
     - no overflow; setup -97.8 ps before repair, +1.4 ps after, hold +19.4
       ps (``desc_data[33]`` the worst endpoint)
   * - Detailed routing
     - 66 min, 24,383, 5,491, 5,291, 313, 19, 16, 16 and 0 violations
   * - ECO, pass 1, on extracted wires
     - routed: setup -115.9 ps at ``u_capture.header[0][99]_reg``, hold
       +13.5 ps, 90 slew misses; after 523 SLVT swaps -61.4 ps at
       ``desc_data[170]``; repaired to +12.1 ps on estimates
   * - Later stages
     - pass 1 was routing every net but the clock's again when this record
       was written, 45 minutes into it; the later passes, the final stage,
       the views and the sign-off did not run

::

   routed: worst setup slack -115.9 ps, worst hold slack 13.5 ps, 90 slew and 0 capacitance misses
   after swaps: worst setup slack -61.4 ps, worst hold slack 13.5 ps, 78 slew misses
   repaired: worst setup slack 12.1 ps, worst hold slack 11.2 ps, 4 slew misses

The clean run's lane read -48.9 ps on its first routed pass. The worst
endpoint is now a register of the header capture, and after the swaps the
``desc_data`` output, which the *Design review* lists under the open finding
LQ-2. The paths behind them were not traced in this run. Whether the later passes close the lane is not known.

.. figure:: rtl_mends/parser_lane.png

   The placed lane of ``bc787c4``

Not run
-------

- The lane's timing ECO, final stage, views and sign-off on the mended RTL.
- The top's layout and sign-off on the mended RTL, and the checks over the
  hierarchy (flat timing, clock skew, drop split). They need the lane's views.
- Revision B's gate patch on the mended lane. The patch was written for the
  lane of run clean_signoff. The mends change revision B's RTL in
  ``lane_seq_check`` and ``parser_lane``, so the splice must be proved again
  against revision B's new synthesis, and ``make signoff`` runs it.
- The crossings check of the top with the new ``result_code`` entry and the
  four named bits of ``rsp_entry``. It reads the top's final database.
