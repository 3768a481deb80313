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

   * - first_full_pass
     - ``78748da``
     - ``parser_lane``
     - placement
     - +0.7
     - 0
     - not timed
     - 0
     - not run
     - 8,558
   * - first_full_pass
     - ``78748da``
     - ``parser_lane``
     - clock tree
     - +0.1
     - 0
     - +8.2
     - not run
     - not run
     - 9,158
   * - first_full_pass
     - ``78748da``
     - ``record_queue``
     - placement
     - +79.6
     - 0
     - not timed
     - 0
     - not run
     - 15,381 with macros
   * - first_full_pass
     - ``78748da``
     - ``record_queue``
     - clock tree
     - -0.2
     - -0.2
     - +10.0
     - not run
     - not run
     - 16,223 with macros
   * - first_full_pass
     - ``430a056``
     - ``record_queue``
     - routed, extracted
     - -38.7
     - -300.4
     - -11.2
     - 0
     - 4 router violations
     - 16,258 with macros
   * - first_full_pass, early views
     - ``2787ce5``
     - ``record_parser``
     - placement
     - +47.5
     - 0
     - not timed
     - 26,543 after 5 rounds
     - not run
     - 98,574 with partitions

   * - second_full_pass
     - ``70065bc``
     - ``parser_lane``
     - placement
     - +0.1
     - 0
     - not timed
     - 0
     - not run
     - 8,704
   * - second_full_pass
     - ``70065bc``
     - ``record_queue``
     - placement
     - +63.7
     - 0
     - not timed
     - 0
     - not run
     - 15,512 with macros
   * - second_full_pass
     - ``6da7476``
     - ``parser_lane``
     - clock tree
     - +0.3
     - 0
     - +10.0
     - not run
     - not run
     - 9,278
   * - second_full_pass
     - ``6da7476``
     - ``record_queue``
     - clock tree
     - +14.5
     - 0
     - +9.6
     - not run
     - not run
     - 16,326 with macros
   * - second_full_pass
     - ``856cc83``
     - ``parser_lane``
     - global route, repaired
     - -26.6
     - not read
     - +12.1
     - 0
     - not run
     - not read
   * - second_full_pass
     - ``2fa51ca``
     - ``record_queue``
     - routed, extracted, sign-off run
     - +4.9
     - 0
     - +5.9
     - 0
     - 5 router violations
     - 16,451 with macros
   * - third_full_pass
     - ``36924e0``
     - ``parser_lane``
     - routed, extracted, sign-off run
     - -24.6
     - -397
     - +8.9
     - 0
     - 17 router violations
     - 9,422 with macros
   * - third_full_pass
     - ``36924e0``
     - ``record_queue``
     - routed, extracted, sign-off run (PASS)
     - +1.7
     - 0
     - +5.1
     - 0
     - 0 router violations, DRC passes
     - 16,334 with macros
   * - third_full_pass
     - ``8e44dfc``
     - ``record_parser``
     - routed, final, GDS, sign-off run
     - -59.9
     - not read
     - -52.4
     - 14,396 (kept)
     - 642 router violations
     - not read

   * - routability_judge
     - ``d224470``
     - ``record_parser``
     - global route on placed partition views, pin plan
     - not read
     - not read
     - not timed
     - 15,239 (kept)
     - not run
     - not read
   * - routability_judge
     - ``c90088e``
     - ``record_parser``
     - global route on placed partition views, two beats, M2 at 0.8
     - not read
     - not read
     - not timed
     - 1,070 (kept)
     - not run
     - not read
   * - routability_judge
     - ``811d0f4``
     - ``record_parser``
     - global route on placed partition views, M6 and M7 whole
     - not read
     - not read
     - not timed
     - 0
     - not run
     - not read
   * - fourth_pass
     - ``b0443cd``
     - ``parser_lane``
     - routed, final, GDS
     - -9.7
     - not read
     - +8.7
     - 0
     - 0 router violations
     - not read
   * - fourth_pass
     - ``b0443cd``
     - ``record_queue``
     - routed, final, GDS, sign-off run
     - +0.3
     - not read
     - -2.0
     - 0
     - 0 router violations, DRC passes
     - 4,049 standard cells
   * - fourth_pass
     - ``2676af3``
     - ``record_parser``
     - global route with repair, routed partition views
     - -38.2
     - not read
     - -7.2
     - 0
     - not run
     - not read

   * - fifth_pass
     - ``c835a9c``
     - ``parser_lane``
     - routed, final, GDS, sign-off run (PASS)
     - +0.9
     - 0
     - +14.2
     - 0
     - 0 router violations, DRC passes
     - 6,669.8
   * - fifth_pass
     - ``c835a9c``
     - ``record_queue``
     - routed, final, GDS, sign-off run (OPEN)
     - -4.6
     - -4.6
     - +10.8
     - 0
     - 0 router violations, DRC passes
     - 4,229.0
   * - revision_b_eco
     - ``3ac157b``
     - ``parser_lane``, revision B
     - ECO placed and repaired, global route stopped
     - -874.2 (placement estimate)
     - not read
     - -142.2 (placement estimate)
     - not read
     - not run
     - not read
   * - revision_b_eco, gate patch
     - ``cceab02``
     - ``parser_lane``, revision B
     - gate patch proved at every register, 442 cells against 300, not
       applied
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - top_clock_judge
     - ``f25ac7e``
     - ``record_parser``
     - clock tree before balancing, fourth-pass views
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - clean_run
     - ``a16f10c``
     - ``parser_lane``
     - routed, final, GDS, sign-off run (PASS)
     - +0.9
     - 0
     - +14.2
     - 0
     - 0 router violations, DRC passes
     - 6,669.8
   * - clean_run
     - ``a514d8f``
     - ``record_queue``
     - routed, final, GDS, sign-off run (OPEN, port skew)
     - +29.0
     - 0
     - +3.8
     - 0
     - 0 router violations, DRC passes
     - 4,253.3
   * - clean_run
     - ``6f03df5``
     - ``record_parser``
     - routed (0 violations after 7 iterations), final, GDS
     - +9.1
     - 0
     - -4.1
     - 0
     - 0 router violations
     - not read
   * - revision_b_eco, gate patch applied
     - ``990b694``
     - ``parser_lane``, revision B
     - ECO routed, final, GDS, sign-off run (FAIL)
     - -1,212.5
     - -255,900
     - -80.0
     - 0
     - 0 router violations, DRC passes
     - 6,719.3
   * - sixth_pass
     - ``43214e3``
     - ``record_queue``
     - from the tree stage: routed, final, GDS, sign-off run (PASS)
     - +28.6
     - 0
     - +12.0
     - 0
     - 0 router violations, DRC passes
     - 4,224.4
   * - sixth_pass
     - ``66da409``
     - ``parser_lane``
     - from the tree stage: routed, ECO, final, GDS (not taken)
     - -10.7
     - -10.7
     - +9.3
     - 0
     - 614 violations after the ECO's routing
     - not read
   * - sixth_pass, on the clean run's partitions
     - ``29dd8b9``
     - ``record_parser``
     - from the grid stage: routed, ECO, final, GDS, sign-off run (FAIL)
     - +15.9
     - 0
     - +1.6
     - 0
     - 0 router violations, DRC passes
     - 4,729.5
   * - seventh_pass
     - ``30a2474``
     - ``parser_lane``
     - ECO in four passes on the sixth pass's routed lane, final, GDS, sign-off run (PASS)
     - +7.5
     - 0
     - +10.2
     - 0
     - 0 router violations, DRC passes
     - 6,682.5
   * - seventh_pass
     - ``e282af2``
     - ``record_parser``
     - from the floorplan on the seventh pass's lane and the sixth pass's queue: routed, ECO in three passes, final, GDS, sign-off run (FAIL, open on port skew)
     - +27.0
     - 0
     - +8.0
     - 0
     - 0 router violations, DRC passes
     - 4,816.9

   * - eighth_pass
     - ``96b870b``
     - ``record_parser``
     - final, SIGNOFF PASS
     - +10.5
     - 0
     - +4.7
     - 0
     - 0 router violations, DRC passes
     - 4,862.8
   * - revision_b_eco, timing repair
     - ``18a1325``
     - ``parser_lane``, revision B
     - ECO placed and repaired, routed (0 violations), repair on extracted
       wires not finished
     - -537.5 (routed, before repair)
     - not read
     - -48.8 (routed, before repair)
     - 0
     - 0 router violations, DRC not run
     - not read
   * - revision_b_eco, diagnosis of the routed patch
     - ``f41d012``
     - ``parser_lane``, revision B
     - ECO placed and repaired, changed nets global routed only
     - -138.1 (global route)
     - -14,333.4 (global route)
     - +8.0 (FF, global route)
     - 0
     - not run
     - not read
   * - clean_signoff
     - ``6d7b169``
     - ``parser_lane``
     - sign-off (``make signoff``), FAIL on one capacitance item
     - +10.0
     - 0
     - +9.3
     - 0
     - 0 router violations, DRC passes
     - 6,676.6
   * - clean_signoff
     - ``6d7b169``
     - ``record_queue``
     - sign-off (``make signoff``), PASS
     - +28.6
     - 0
     - +12.2
     - 0
     - 0 router violations, DRC passes
     - 4,224.4
   * - clean_signoff
     - ``8718693``
     - ``parser_lane``
     - sign-off (``make signoff`` resumed with the load ECO), PASS
     - +11.3
     - 0
     - +9.3
     - 0
     - 0 router violations, DRC passes
     - 6,676.7
   * - clean_signoff
     - ``8718693``
     - ``record_parser``
     - sign-off (``make signoff`` resumed), PASS; flat timing -1.4 ps at SS, -0.4 ps hold at FF
     - +7.8
     - 0
     - +1.9
     - 0
     - 17 router violations left, DRC and LVS pass
     - 4,838.1
   * - clean_signoff
     - ``cd6ab9c``
     - ``record_parser``
     - sign-off (``make signoff`` resumed with the flat-timing ECO), PASS; flat timing +15.6 ps at SS, +5.0 ps hold at FF
     - +25.5
     - 0
     - +5.0
     - 0
     - 0 router violations, DRC and LVS pass
     - 4,838.7
   * - revision_b_eco, detailed route of the changed stage
     - ``274771a``
     - ``parser_lane``, revision B
     - ECO and its repair on extracted wires routed (0 violations each), final, GDS, views, sign-off run (OPEN, after one FAIL on stale records)
     - -38.3
     - -1,553
     - +9.0 (FF)
     - not read
     - 0 router violations, DRC passes
     - 6,790.0
   * - revision_b_eco, revision B's top on the routed lane
     - ``07c1b92``
     - ``record_parser``, revision B
     - sign-off, FAIL on the frozen check's tool fault and the goal that depends on it, levels open; flat timing -38.3 ps at SS in the lane
     - +25.5
     - 0
     - +5.0
     - 0
     - 0 router violations, DRC and LVS pass
     - 4,838.7
   * - rtl_mends
     - ``bc787c4``
     - ``parser_lane``
     - detailed routing, 0 violations; timing ECO pass 1 running when recorded (routed -115.9 ps, +13.5 ps hold)
     - +1.4 (global route)
     - 0
     - +19.4 (global route)
     - 0
     - 0 router violations, DRC not run
     - 5,709.0 (synthesis with scan flops)
   * - rtl_mends
     - ``467f9ab``
     - ``record_queue``
     - sign-off, PASS (RTL unchanged since the last sign-off)
     - +28.6
     - 0
     - +12.2
     - 0
     - 0 router violations, DRC passes
     - 4,224.4
   * - mended_signoff
     - ``b229f16``
     - ``parser_lane``
     - sign-off, PASS (timing ECO in four passes, then SLVT swaps in the load stage)
     - +0.5
     - 0
     - +12.0
     - 0
     - 0 router violations, DRC passes
     - 6,948.6
   * - mended_signoff
     - ``b229f16`` (final stage), ``6d82def`` (sign-off)
     - ``record_queue``
     - sign-off, PASS (database of run rtl_mends, final stage written again)
     - +28.6
     - 0
     - +12.2
     - 0
     - 0 router violations, DRC passes
     - 4,224.4
   * - mended_signoff
     - ``b229f16`` (layout), ``6d82def`` (sign-off)
     - ``record_parser``
     - sign-off, PASS on early views to detailed route and final views after; flat timing, clock skew and drop split pass
     - +24.1
     - 0
     - +6.1
     - 0
     - 0 router violations, DRC and LVS pass
     - 4,811.1
   * - mended_signoff
     - ``6d82def``
     - ``parser_lane``, revision B
     - ECO stage routed (0 violations); repair routing when recorded
     - -486.6 (routed)
     - not read
     - +6.4 (FF, routed)
     - 93 gcells before detailed routing
     - 0 router violations, DRC not run
     - not read

   * - new_machine_rebuild
     - ``a1d9eee``
     - ``parser_lane``
     - detailed route; the timing ECO did not finish
     - +1.4 (global route, after repair)
     - 0
     - +19.4 (global route)
     - 0
     - 0 router violations, DRC not run
     - not read
   * - new_machine_rebuild
     - ``a1d9eee``
     - ``record_queue``
     - final stage and GDS, not signed off
     - +28.1 (flow's final report)
     - 0
     - +12.2 (flow's final report)
     - 0
     - 0 router violations, DRC not run
     - not read
   * - new_machine_rebuild
     - ``a1d9eee``
     - ``parser_lane``, revision B on the lane before its timing ECO
     - global route of the stage (``ECO_STOP_AT_PLACEMENT=route``)
     - -455.6 (global route), -44.7 (placement, after repair)
     - not read
     - -7.6 (SS, global route)
     - 63 gcells
     - not run
     - not read
   * - strap_ripup
     - ``a1d9eee``
     - ``parser_lane``
     - sign-off, ``SIGNOFF PASS`` (27 checks); timing ECO passes 2 to 4
       by hand
     - +0.5 (sign-off, SS)
     - 0
     - +12.0 (sign-off, FF)
     - 0
     - passed in sign-off
     - 9,803
   * - strap_ripup
     - ``a1d9eee``
     - ``record_parser``
     - detailed route on the partitions' early views; ECO running when
       recorded
     - -133.0 (global route, before repair)
     - not read
     - not read
     - 0
     - 0 router violations, DRC not run
     - not read
   * - strap_ripup
     - ``9882a95`` (probe on the placed patch of new_machine_rebuild)
     - ``parser_lane``, revision B on the lane before its timing ECO
     - global route of the patch's nets with 3,280 base nets routed again
     - -21.4 (global route)
     - not read
     - not read
     - 0
     - not run
     - not read
   * - third_machine
     - ``b7e7095``
     - ``record_queue``
     - sign-off, ``SIGNOFF PASS`` (27 checks), rebuilt from empty
     - +28.6 (sign-off, SS)
     - 0
     - +12.2 (sign-off, FF)
     - 0
     - passed in sign-off
     - 16,782 in the flow's final report
   * - third_machine
     - ``b7e7095``
     - ``parser_lane``
     - detailed route; timing ECO pass 1 running when recorded
     - +12.1 (ECO pass 1, after repair, on estimates)
     - not read
     - not read
     - 0
     - 0 router violations, DRC not run
     - not read
   * - third_machine
     - ``b7e7095`` (stage of ``9882a95``)
     - ``parser_lane``, revision B on the lane before its timing ECO
     - detailed route of the stage running when recorded
     - -44.7 (placement, after repair)
     - not read
     - +22.0 (SS, placement)
     - 0
     - not finished
     - not read
   * - fourth_machine
     - ``02f6b13``
     - ``parser_lane``
     - timing ECO pass 2 finished, pass 3 killed for memory; ECO running
       again from pass 1 when recorded
     - +20.3 (ECO pass 2, after repair, on estimates)
     - not read
     - +12.5 (ECO pass 2, after repair, on estimates)
     - 0
     - 0 router violations after detailed routing, DRC not run
     - not read
   * - fourth_machine
     - ``02f6b13`` (stage of ``9882a95``)
     - ``parser_lane``, revision B on the lane before its timing ECO
     - detailed route, killed for memory in its 19th iteration at 4,680
       violations
     - -44.7 (placement, after repair)
     - not read
     - +22.0 (SS, placement)
     - 0
     - not finished
     - not read

Records
-------

.. toctree::

   first_placement
   lane_fixes_placement
   merge_spread_placement
   first_full_pass
   second_full_pass
   third_full_pass
   routability_judge
   fourth_pass
   top_clock_judge
   fifth_pass
   revision_b_eco
   clean_run
   sixth_pass
   seventh_pass
   eighth_pass
   clean_signoff
   rtl_mends
   mended_signoff
   new_machine_rebuild
   strap_ripup
   third_machine
   fourth_machine
