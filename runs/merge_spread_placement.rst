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
     - 0 (23,444 with five rip-up rounds)

Every level now meets setup at placement with the fixed lane. The wider lane
widened the top to 294.6 um, and the 3:2 outline then made it 442.3 um tall
against 391.6 um of partitions and strips, so about 50 um of the die's north
end is empty.

The congestion estimate after placement first stopped at five rip-up
rounds and reported 23,444 overflow on M4 in the channels and M6 over the
lanes::

   M4             1251799        263735           21.07%             9 /  0 / 15249
   M6             2034300        435741           21.42%             7 /  0 / 7794

That figure was the cap, not the placement. The same placement routed
globally with the router's full rip-up ends with no overflow after ten
rounds (560 s), and the estimate now runs without the cap::

   M4             1251799        238454           19.05%             0 /  0 /  0
   M6             2034300        419378           20.62%             0 /  0 /  0
   Total         10812319       1542346           14.26%             0 /  0 /  0

M4 and M6 remain the busiest layers of the top, because every lane's payload
and descriptor buses turn east in the 12 um channels and cross the queue on
M6, so they are the layers to watch at detailed routing.

.. image:: merge_spread_placement/record_parser.png
.. image:: merge_spread_placement/record_queue.png

Not checked in this run: clock trees, hold, routing, IR drop.
