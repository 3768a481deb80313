Every level placed on the fixed lane
====================================

This run placed the queue and the top again on the lane of run
lane_fixes_placement (RTL at commit ``878d36e``), with two changes to the pin
plan. In the first placement the top's global route overflowed on M6 where
the 512-bit merged descriptor bus left the middle of the queue's west edge and
crossed the macro column to the east strip. Here the queue's merged output is
split into four quarters of 128 bits, each beside its own lane's input pins,
and the top's ``desc_data`` pins are spread the same way beside the payload
pins of each lane, so the bus crosses the queue in four bands, not one.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Start util.
     - WNS before / after repair (ps)
     - TNS (ps)
     - SLVT
     - Global route overflow
   * - ``parser_lane``
     - 190.6 x 86.4
     - 52.0%
     - -103.4 / +4.1
     - 0
     - 6.4%
     - 0
   * - ``record_queue``
     - 74.9 x 381.6
     - 54.0%
     - +7.7 / +7.7
     - 0
     - 5.7%
     - 0
   * - ``record_parser``
     - 294.6 x 442.3
     - 75.6% (partitions as blocks)
     - -2.4 / +36.5
     - 0
     - 12.1%
     - 23,444

Every level now meets setup at placement with the fixed lane. The wider lane
widened the top to 294.6 um, and the 3:2 outline then made it 442.3 um tall
against 391.6 um of partitions and strips, so about 50 um of the die's north
end is empty.

The top still overflows, and more than before::

   M4             1251799        263735           21.07%             9 /  0 / 15249
   M6             2034300        435741           21.42%             7 /  0 / 7794

Spreading the descriptor bus moved its M6 demand into the lane bands, where
the payload buses already run, so M6 overflow rose from 6,630 to 7,794. M4
overflow in the channels rose with the wider lanes. Both point at the same
cause: every lane's 256-bit payload and 512-bit descriptor pins sit over the
lane's eastern third on its north and south edges, and all of them turn east
in the 12 um channels. The next change is to put the lanes' payload pins on
M5 over the lane itself and route them east on M6 and M7 above the lanes,
leaving the channels to the descriptor bus.

.. image:: merge_spread_placement/record_parser.png

Not checked in this run: clock trees, hold, routing, IR drop.
