Runs
====

Each row is one run of the flow. Timing is at SS, 0.63 V, 100 C, with 5%
derate and 32 ps setup uncertainty. Before the clock tree the figures use
ideal clocks and estimated parasitics, and every figure rests on the SRAMs'
typical-only model, so all of them are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - first_placement
     - ``b40a98a``
     - ``parser_lane``
     - placement
     - +1.1
     - 0
     - not timed
     - 0
     - not run
     - 7,822
   * - first_placement
     - ``b40a98a``
     - ``record_queue``
     - placement
     - +39.6
     - 0
     - not timed
     - 0
     - not run
     - 15,376 with macros
   * - first_placement
     - ``b40a98a``
     - ``record_parser``
     - placement
     - -5.2
     - -9.7
     - not timed
     - 19,950
     - not run
     - 93,072 with partitions
   * - lane_fixes_placement
     - ``878d36e``
     - ``parser_lane``
     - placement
     - +4.1
     - 0
     - not timed
     - 0
     - not run
     - 8,544

   * - merge_spread_placement
     - ``878d36e``
     - ``record_queue``
     - placement
     - +7.7
     - 0
     - not timed
     - 0
     - not run
     - 15,374 with macros
   * - merge_spread_placement
     - ``878d36e``
     - ``record_parser``
     - placement
     - +36.5
     - 0
     - not timed
     - 0
     - not run
     - 98,591 with partitions

Records
-------

.. toctree::

   first_placement
   lane_fixes_placement
   merge_spread_placement
