First placement of every level
==============================

The first pass took each level through synthesis, floorplan, power grid, scan
swap and stitch, and timing-driven placement with repair, on the RTL of commit
``b40a98a``, which holds the lane before its fixes.
Timing is at SS (0.63 V, 100 C) with the platform's estimated parasitics, 5%
derate and 32 ps setup uncertainty, and rests on the SRAMs' typical-only
model, so it is an estimate. Clocks are ideal.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Start util.
     - WNS before repair (ps)
     - WNS / TNS after (ps)
     - Cells
     - SLVT
     - Global route overflow
   * - ``parser_lane``
     - 174.7 x 86.4
     - 52.0%
     - -49.2
     - +1.1 / 0
     - 41,267
     - 6.0%
     - 0
   * - ``record_queue``
     - 74.9 x 381.6
     - 54.0%
     - +39.6
     - +39.6 / 0
     - 17,608
     - 5.7%
     - 0
   * - ``record_parser``
     - 278.6 x 418.0
     - 79.9% (partitions as blocks)
     - -49.0
     - -5.2 / -9.7
     - 33,114 own
     - 3.8%
     - 19,950

Every level is within the 53 ps (5% of the period) that this stage allows.
The lane's worst path before repair was the locator's bytes-left loop; repair
closed it by sizing and a few SLVT swaps.

Top congestion
--------------

The top's estimate overflows on M4 (12,364) and M6 (6,630), with small counts
on M2 and M5::

   M4              955763        244216           25.55%             9 /  0 / 12364
   M6             1750090        427891           24.45%             8 /  0 / 6630

M4 is the horizontal layer in the 12 um channels between lanes, where each
lane's 256-bit payload and 512-bit descriptor buses turn east, and M6 carries
the payload buses over the lanes and the queue to the east strip. This is the
congestion that the plan names as the schedule risk. It is not fixed yet:
the pins of the lanes' eastern third should feed the channels on both sides
and more of the payload buses should move to M7.

Pictures
--------

.. image:: first_placement/parser_lane.png
.. image:: first_placement/record_queue.png
.. image:: first_placement/record_parser.png

Not checked in this run: clock trees, hold, routing, IR drop and the
sign-off checks that need them.
