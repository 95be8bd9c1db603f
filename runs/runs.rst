=================
Leda-SLC runs
=================

Each row is one run of the flow or the bench that decided something. Slack is in ps at the SS
corner with the func constraints, 5% OCV and 30 ps setup uncertainty. Slack on paths that start or
end at an SRAM macro is an estimate, because the macros have only a typical view, timed with a
chosen 10% derate (Leda-SLC plan, Clocks, modes and reset). Area is the standard-cell area after
the stage. A dash marks a figure that the stage does not produce.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - synth-1
     - b8b65cb
     - all
     - synthesis
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 12,506 / 22,421 / 62,687
     - 1,839 / 3,208 / 8,211
     - first_synthesis.rst
   * - place-1
     - b8b65cb
     - slc_bank
     - placement
     - -0.9
     - -0.9
     - ``-``
     - ``-``
     - ``-``
     - 12,506
     - 2,467
     - first_placement.rst
   * - place-1
     - b8b65cb
     - slc_tag
     - placement
     - +20.3
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 22,421
     - 3,699
     - first_placement.rst
   * - bench-1
     - b8b65cb
     - slc
     - RTL bench
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - write_interval.rst
   * - bench-2
     - 85c03ff
     - slc
     - RTL bench
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - tracker_entries.rst
   * - place-top-1
     - 6c26b40
     - slc
     - placement
     - -631.8
     - -2,172,600
     - ``-``
     - not reached
     - ``-``
     - 46,949
     - 10,270
     - top_placement.rst
   * - backend-1
     - bb077d7
     - slc_bank
     - detailed route, first pass (stopped)
     - -165.5
     - -38,388
     - -34.5 (FF)
     - 6,359
     - 29,792
     - 13,040
     - 14,051 with macros
     - partition_backend.rst
   * - backend-1
     - bb077d7
     - slc_tag
     - clock tree
     - -162.5
     - -14,602
     - +6.3 (FF)
     - 6,992 (global route, unrepaired)
     - ``-``
     - 23,427
     - 8,553 with macros
     - partition_backend.rst
   * - place-top-2
     - b1ee6a4
     - slc
     - placement
     - -321.2
     - -602,682
     - ``-``
     - not run
     - ``-``
     - 48,266
     - ``-``
     - top_placement.rst
   * - backend-2
     - 54adb1a + budget
     - slc_bank
     - clock tree
     - -2.1
     - -2.6
     - +6.2 (FF)
     - not run
     - ``-``
     - ``-``
     - ``-``
     - partition_backend.rst
   * - place-top-3
     - 6cd0840
     - slc
     - placement
     - -350.3
     - -205,941
     - ``-``
     - not run
     - ``-``
     - 48,478
     - ``-``
     - top_placement.rst
   * - fp-1
     - 55f8efb, trial
     - slc_bank
     - global route
     - -53.5 (before repair)
     - -373
     - -123.0 (FF)
     - 7,127
     - ``-``
     - ``-``
     - ``-``
     - partition_floorplans.rst
   * - fp-2
     - 55f8efb, trial
     - slc_bank
     - global route
     - +1.8
     - 0
     - -15.7 (FF)
     - 1,100
     - ``-``
     - ``-``
     - ``-``
     - partition_floorplans.rst
   * - fp-3
     - 55f8efb, trial
     - slc_bank
     - global route, crashed in balancing
     - -327.6 (before repair)
     - -211,592
     - -190.4
     - 724
     - ``-``
     - ``-``
     - ``-``
     - partition_floorplans.rst
   * - fp-4
     - 55f8efb, trial
     - slc_bank
     - global route
     - -113.3
     - -15,283
     - -96.9
     - 286
     - ``-``
     - ``-``
     - ``-``
     - partition_floorplans.rst
   * - fp-5
     - 55f8efb, trial
     - slc_bank
     - global route
     - -64.6
     - -1,861
     - -62.3 (FF)
     - 74
     - ``-``
     - ``-``
     - ``-``
     - partition_floorplans.rst
   * - fp-6
     - 55f8efb, trial
     - slc_tag
     - global route, stopped
     - -445.4 (before repair)
     - -226,857
     - -140.8 (FF)
     - 5,654
     - ``-``
     - ``-``
     - ``-``
     - partition_floorplans.rst
   * - fp-7
     - 55f8efb, trial
     - slc_tag
     - global route
     - -3.4
     - -13
     - +3.4 (FF)
     - 0
     - ``-``
     - ``-``
     - ``-``
     - partition_floorplans.rst
   * - grt-1
     - 55f8efb
     - slc_bank
     - global route
     - -33.4
     - -703
     - +0.5 (SS)
     - 97
     - ``-``
     - ``-``
     - ``-``
     - partition_floorplans.rst
   * - grt-1
     - 55f8efb
     - slc_tag
     - global route
     - -10.5
     - -37
     - -2.4 (FF)
     - 0
     - ``-``
     - ``-``
     - ``-``
     - partition_floorplans.rst
   * - place-top-4
     - e12d98c
     - slc
     - placement
     - -265.4
     - -20,954
     - ``-``
     - not run
     - ``-``
     - 49,087
     - ``-``
     - top_placement.rst
   * - place-top-5
     - e12d98c, trial
     - slc
     - placement failed (DPL-0036)
     - ``-``
     - ``-``
     - ``-``
     - not run
     - ``-``
     - ``-``
     - ``-``
     - top_placement.rst
   * - route-1
     - 0bd7f4c
     - slc_tag
     - routed, final, ECO
     - -21.4 (+9.0 after ECO)
     - -263 (0)
     - -4.9 FF (-2.9)
     - 0
     - 0
     - ``-``
     - 4,487
     - partition_routing.rst
   * - route-1
     - 0bd7f4c
     - slc_bank
     - detailed route stopped
     - ``-``
     - ``-``
     - ``-``
     - 97
     - 46 (pass 20)
     - ``-``
     - ``-``
     - partition_routing.rst
   * - place-top-6
     - f1f977a flow, 0bd7f4c RTL
     - slc
     - placement, interim views
     - -162.2
     - -19,893
     - ``-``
     - not run
     - ``-``
     - ``-``
     - ``-``
     - top_placement.rst
   * - grt-2
     - 31e4e96
     - slc_bank
     - global route
     - -59.8
     - -662
     - +7.1
     - 667
     - ``-``
     - ``-``
     - ``-``
     - partition_routing.rst
   * - grt-3
     - 2457dce
     - slc_bank
     - global route
     - -23.6
     - -237
     - -2.0 / -3.7 (FF)
     - 3
     - ``-``
     - ``-``
     - ``-``
     - partition_routing.rst
   * - grt-2
     - 31e4e96
     - slc_tag
     - global route
     - -9.8
     - -29
     - +6.0 / -11.8 (FF)
     - 0
     - ``-``
     - ``-``
     - ``-``
     - partition_routing.rst
   * - place-top-7
     - 31e4e96
     - slc
     - placement failed (DPL-0033)
     - ``-``
     - ``-``
     - ``-``
     - not run
     - ``-``
     - ``-``
     - ``-``
     - top_placement.rst
   * - place-top-8
     - ce62e83
     - slc
     - placement, interim views
     - -247.2
     - -8,877
     - ``-``
     - not run
     - ``-``
     - ``-``
     - ``-``
     - top_placement.rst
   * - route-2
     - 31e4e96
     - slc_tag
     - routed, ECO, final, GDS, abstracts
     - +11.2
     - 0
     - +3.2 / -11.1 (FF)
     - 0
     - 0
     - ``-``
     - ``-``
     - partition_routing.rst
   * - route-2
     - 2457dce
     - slc_bank
     - routed, ECO, final, GDS, abstracts
     - -41.1
     - -304
     - +0.8 / -6.4 (FF)
     - 3
     - 0
     - ``-``
     - ``-``
     - partition_routing.rst
   * - place-top-9
     - aace591 flow, ce62e83 RTL
     - slc
     - placement, interim views
     - -78.4
     - -1,178
     - ``-``
     - not run
     - ``-``
     - ``-``
     - ``-``
     - top_placement.rst
   * - tag-mut-2
     - 1518e65
     - slc_tag
     - RTL mutants
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - mutants_tag.rst
   * - route-3
     - 1518e65
     - slc_tag
     - routed, ECO, final, GDS, abstracts
     - +8.1
     - 0
     - +16.1 / -16.0 (FF)
     - 0
     - 0
     - ``-``
     - 9,046 with macros
     - partition_route3.rst
   * - route-3
     - 1518e65
     - slc_bank
     - routed, ECO, final, GDS, abstracts
     - -29.2
     - -283
     - +16.4 / +3.9 (FF)
     - 0
     - 0
     - ``-``
     - 14,094 with macros
     - partition_route3.rst
   * - place-top-10
     - 1518e65 flow, ce62e83 RTL
     - slc
     - placement, route-2 views
     - -40.7
     - -460
     - ``-``
     - not run
     - ``-``
     - ``-``
     - ``-``
     - top_backend.rst
   * - cts-top-x3
     - 1518e65 flow
     - slc
     - clock tree trial, stopped in hold repair
     - -106.7
     - -32,100
     - -62.7
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_backend.rst
   * - place-top-11
     - 1518e65 flow, ce62e83 RTL
     - slc
     - placement, route-3 views
     - -126.2
     - -1,644
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_backend.rst
   * - hold-eco-1
     - 1518e65 flow and the hold stage
     - slc_tag
     - hold ECO, final, GDS, abstracts
     - +8.0
     - 0
     - +24.0 / +7.6 (FF)
     - 0
     - 0
     - ``-``
     - ``-``
     - hold_eco.rst
   * - hold-top-11
     - e11f947
     - slc
     - hold stage on grt-top-11's database: 1,860 delay cells in three rounds (14 threads)
     - -306.2
     - -74,323
     - -17.4 / -12.2 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route11.rst
   * - place-top-12
     - cf4b6bc flow and the second repair, ce62e83 RTL
     - slc
     - placement, route-3 views
     - -90.8
     - -171
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_backend.rst
   * - hold-eco-1
     - 1518e65 flow and the hold stage
     - slc_bank
     - hold ECO, final, GDS
     - -28.1
     - -264
     - +16.1 / +8.8 (FF)
     - 0
     - 0
     - ``-``
     - ``-``
     - hold_eco.rst
   * - top route-1
     - cf4b6bc flow, ce62e83 RTL
     - slc
     - clock tree; global route before repair
     - -271.9 (tree), -404.9 (global route)
     - -118,744 (tree)
     - -61.4 / -48.8 (FF) (tree)
     - 525
     - ``-``
     - ``-``
     - 99,413 with partitions
     - top_backend.rst
   * - cts-top-x4
     - top route-1 inputs, clock cells held
     - slc
     - clock tree trial
     - -272.4
     - -109,796
     - -61.4 / -48.6 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_backend.rst
   * - route-4
     - e7e9bb7 flow, route settings on
     - slc_tag
     - routed, ECO, hold stage, final (trial build)
     - +9.0
     - 0
     - +23.9 / +8.3 (FF)
     - 0
     - 0
     - ``-``
     - ``-``
     - partition_route3.rst
   * - route-4
     - e7e9bb7 flow, route settings on
     - slc_bank
     - global route (stopped)
     - -99.2
     - -1,283
     - -4.6 / -4.0 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - partition_route3.rst
   * - cts-top-x5
     - top route-1 inputs, clock tree protected
     - slc
     - clock tree trial
     - -287.4
     - -88,010
     - -29.0 / -46.2 (FF)
     - ``-``
     - ``-``
     - ``-``
     - 99,409 with partitions
     - top_backend.rst
   * - route-5
     - 8c6be04 (swap stage 66348a5)
     - slc_tag
     - whole sign-off run, SIGNOFF PASS
     - +1.1
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - ``-``
     - 4,868
     - partition_route5.rst
   * - route-5
     - 8c6be04
     - slc_bank
     - detailed route (stopped, not converging)
     - -41.1 (global route)
     - -560
     - +1.0 / +4.7 (FF)
     - 74
     - 875 after 24 passes (stopped)
     - ``-``
     - ``-``
     - partition_route5.rst
   * - exp-pdn
     - top route-1 database
     - slc
     - global route trial, 6 rows of stacked vias
     - ``-``
     - ``-``
     - ``-``
     - 21 (525 with 20 rows)
     - ``-``
     - ``-``
     - ``-``
     - top_route2.rst
   * - place-top-s1
     - 3d7db8f
     - slc
     - placement (separate build)
     - -107.9
     - -7,893
     - ``-``
     - ``-``
     - ``-``
     - 50,927 synthesized
     - ``-``
     - top_route2.rst
   * - place-top-s2
     - 8c6be04
     - slc
     - placement (separate build)
     - -100.7
     - -1,623
     - ``-``
     - ``-``
     - ``-``
     - 53,217 synthesized
     - ``-``
     - top_route2.rst
   * - place-top-s3
     - 9efe870
     - slc
     - placement (separate build)
     - -31.0
     - -60
     - ``-``
     - ``-``
     - ``-``
     - 54,062 synthesized
     - ``-``
     - top_route2.rst
   * - cts-top-s2
     - 8c6be04
     - slc
     - clock tree (separate build), before repair
     - -152.6
     - -106,344
     - -78.3 / -54.5 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route2.rst
   * - cts-top-s3
     - 9efe870
     - slc
     - clock tree (separate build), repaired
     - -89.2
     - -4,784
     - -24.5 / -27.2 (FF)
     - ``-``
     - ``-``
     - ``-``
     - 99,741 with partitions
     - top_route2.rst
   * - slc_bank route-6
     - 9a252cd
     - slc_bank
     - sign-off
     - +12.5 (final)
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - ``-``
     - ``-``
     - partition_route6.rst
   * - slc_bank strip-13.5
     - 9a252cd
     - slc_bank
     - detailed route, stopped (separate build)
     - -12.3 (global route)
     - -30
     - ``-``
     - 21
     - 73 after 20 passes
     - ``-``
     - ``-``
     - partition_route6.rst
   * - slc_bank route-7
     - f91668c
     - slc_bank
     - sign-off (recorded)
     - +12.9
     - 0
     - +6.8 / +8.3 (FF)
     - 0
     - 0
     - 19,036
     - 2,916
     - partition_route6.rst
   * - slc_tag route-7
     - 7f0cec9
     - slc_tag
     - sign-off (recorded)
     - +8.0
     - 0
     - +10.3 / +8.2 (FF)
     - 0
     - 0
     - 31,438
     - 4,862
     - partition_route6.rst
   * - place-top-s4
     - 13e25f5
     - slc
     - placement (separate build)
     - -41.2
     - -1,044
     - ``-``
     - ``-``
     - ``-``
     - 54,750 synthesized
     - ``-``
     - top_route3.rst
   * - cts-top-s4
     - 13e25f5
     - slc
     - clock tree (separate build), repaired
     - -105.4
     - -8,618
     - +7.2 / +7.4 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route3.rst
   * - grt-top-s4
     - 13e25f5
     - slc
     - global route (separate build), repaired
     - -210.9
     - -29,795
     - +9.4 / -50.2 (FF)
     - 58
     - ``-``
     - ``-``
     - ``-``
     - top_route3.rst
   * - slc_bank route-8
     - b025eee
     - slc_bank
     - final report, 304 router violations left
     - -11.0
     - -56
     - +6.1 / +7.4 (FF)
     - 0 (global route)
     - 304
     - ``-``
     - ``-``
     - partition_route6.rst
   * - slc_tag route-8
     - b025eee
     - slc_tag
     - final report, 53 router violations left
     - +8.1
     - 0
     - +8.9 / +9.5 (FF)
     - ``-``
     - 53
     - ``-``
     - ``-``
     - partition_route6.rst
   * - slc_bank route-12
     - dfd83fc
     - slc_bank
     - whole sign-off run (recorded), OPEN on slews
     - +8.5
     - 0
     - +3.3
     - 0 (global route)
     - 0
     - ``-``
     - 2,945
     - partition_route12.rst
   * - slc_tag route-12
     - dfd83fc
     - slc_tag
     - whole sign-off run (recorded), SIGNOFF PASS
     - +11.1
     - 0
     - +8.2
     - 0 (global route)
     - 0
     - ``-``
     - 4,877
     - partition_route12.rst
   * - slc_bank route-13
     - b587d1b
     - slc_bank
     - whole sign-off run (recorded), SIGNOFF PASS
     - +14.8
     - 0
     - +8.8
     - 0 (global route)
     - 0
     - ``-``
     - 2,948
     - partition_route12.rst
   * - slc_tag route-13
     - b587d1b
     - slc_tag
     - whole sign-off run (recorded), SIGNOFF PASS
     - +11.1
     - 0
     - +8.2
     - 0 (global route)
     - 0
     - ``-``
     - 4,877
     - partition_route12.rst
   * - place-top-m5
     - 447568a
     - slc
     - placement (main build, route-12 views)
     - -10.0
     - -10
     - ``-``
     - ``-``
     - ``-``
     - 59,078
     - ``-``
     - top_route4.rst
   * - cts-top-m5
     - 447568a
     - slc
     - clock tree, repaired (main build, route-12 views)
     - -93.4
     - -14,557
     - +12.9 / +7.9 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route4.rst
   * - slc_bank route-13b
     - 363e7b0
     - slc_bank
     - whole sign-off run (not recorded), SIGNOFF PASS; clean build on a new machine
     - +14.8
     - 0
     - +8.8
     - 0 (global route)
     - 0
     - ``-``
     - 2,948
     - top_route4.rst
   * - place-top-m6
     - 363e7b0
     - slc
     - placement (main build, clean, route-13 views)
     - -2.2
     - -5
     - ``-``
     - ``-``
     - ``-``
     - 59,296
     - 9,813
     - top_route4.rst
   * - cts-top-m6
     - 363e7b0
     - slc
     - clock tree, repaired (main build, route-13 views)
     - -82.8
     - -15,020
     - +14.1 / +5.7 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route4.rst
   * - place-top-m6b
     - 557715f
     - slc
     - placement (second clean rebuild, route-13 views)
     - -2.2
     - -5
     - ``-``
     - ``-``
     - ``-``
     - 59,296
     - 9,813
     - top_route4.rst
   * - cts-top-m6b
     - 557715f
     - slc
     - clock tree, repaired (second clean rebuild)
     - -82.8
     - -15,019
     - +14.1 / +5.7 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route4.rst
   * - place-top-m7
     - 6c74046
     - slc
     - placement, link port buffers beside their registers
     - -0.1
     - -0.1
     - ``-``
     - ``-``
     - ``-``
     - 59,297
     - 9,813
     - top_route5.rst
   * - cts-top-m7
     - 6c74046
     - slc
     - clock tree, repaired
     - -56.2
     - -5,823
     - +14.1 / +5.8 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route5.rst
   * - grt-top-m7b
     - 08359aa
     - slc
     - global route, clock repeated and balanced; stopped in its slew repair
     - -285.0
     - -115,135
     - -14.3 / -35.3 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route5.rst
   * - grt-top-m7d
     - 647fb62
     - slc
     - global route; stopped by a segmentation fault after its slew repair
     - -276.2
     - -145,633
     - -14.3 / -40.3 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route6.rst
   * - grt-top-m7e
     - 2abba03 (hold bound 600)
     - slc
     - global route, setup repaired; stopped by hand in its hold repair
     - -279.9
     - -14,643
     - -40.3 (both corners)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route6.rst
   * - grt-top-m7f
     - 2abba03
     - slc
     - global route, setup repaired; ended with the session in its hold repair (past iteration 1,100)
     - -279.9
     - -14,643
     - -26.7 (FF, during the repair)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route6.rst
   * - grt-top-m7g
     - d42ab2d
     - slc
     - global route, setup repaired, routed afresh (hold moved to its own stage)
     - -277.6 repaired / -337.7 afresh
     - -18,226 / -65,889
     - -18.1 / -43.9 (FF) repaired; -32.0 / -71.8 afresh
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route7.rst
   * - hold-top-m7g
     - 4843a28
     - slc
     - hold stage on grt-top-m7g's repaired database: 1,789 delay cells in three rounds
     - -277.6
     - -18,230
     - +3.7 / -17.0 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route7.rst
   * - route-top-m7g
     - 4843a28
     - slc
     - detailed route of hold-top-m7g's database, unbounded; ended with the session after its seventh pass, without a database
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 4,247 (router, after pass 6)
     - ``-``
     - ``-``
     - top_route7.rst
   * - route-top-m7h
     - f95082a
     - slc
     - detailed route bounded to passes 0 to 3, fill (148 minutes)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 6,612 (router)
     - ``-``
     - ``-``
     - top_route8.rst
   * - eco-top-m7h
     - f95082a
     - slc
     - threshold-swap ECO (2,943 swaps) and final stage, GDS
     - -311.9
     - -110,882
     - -7.3 / -11.0 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route8.rst
   * - signoff-top-1
     - f95082a
     - slc
     - first whole sign-off run of the top: SIGNOFF FAIL (13 checks open)
     - -313.4
     - -106,700
     - -8.7 / -11.0 (FF)
     - ``-``
     - 6,612 (router); 168 LVS shorts
     - ``-``
     - 12,105
     - top_route8.rst, runs/signoff.csv
   * - slc_bank route-13c
     - f4ccec0
     - slc_bank
     - whole sign-off run (not recorded), SIGNOFF PASS; clean build on a new machine
     - +14.8
     - 0
     - +8.8
     - ``-``
     - 0
     - ``-``
     - 2,948
     - top_route9.rst
   * - slc_tag route-13c
     - f4ccec0
     - slc_tag
     - whole sign-off run (not recorded), SIGNOFF PASS; clean build on a new machine
     - +11.1
     - 0
     - +8.2
     - ``-``
     - 0
     - ``-``
     - 4,877
     - top_route9.rst
   * - place-top-9
     - 89962fc
     - slc
     - placement (main build, clean, route-13c views)
     - -1.3
     - -3
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route9.rst
   * - cts-top-9
     - 89962fc
     - slc
     - clock tree, repaired
     - -29.3
     - -2,219
     - +18.4 / +7.6 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route9.rst
   * - grt-top-9
     - 89962fc
     - slc
     - global route with the corridor share 0.5 / 0.3 / 0.4, stopped after its slew repair
     - -354.2
     - -277,269
     - -22.2 / -58.6 (FF)
     - 451 (first route)
     - ``-``
     - ``-``
     - ``-``
     - top_route9.rst
   * - grt-ab-none
     - 89962fc
     - slc
     - first global route of cts-top-9's tree, no corridor share (trial)
     - ``-``
     - ``-``
     - ``-``
     - 104
     - ``-``
     - ``-``
     - ``-``
     - top_route9.rst
   * - grt-ab-mild
     - 89962fc
     - slc
     - first global route of cts-top-9's tree, corridor share 0.25 / 0.15 / 0.2 (trial)
     - ``-``
     - ``-``
     - ``-``
     - 308
     - ``-``
     - ``-``
     - ``-``
     - top_route9.rst
   * - slc_bank route-13d
     - 125c2ea
     - slc_bank
     - whole sign-off run (not recorded), SIGNOFF PASS; clean build on a new machine
     - +14.8
     - 0
     - +8.8
     - ``-``
     - 0
     - ``-``
     - 2,948
     - top_route10.rst
   * - slc_tag route-13d
     - 125c2ea
     - slc_tag
     - whole sign-off run (not recorded), SIGNOFF PASS; clean build on a new machine
     - +11.1
     - 0
     - +8.2
     - ``-``
     - 0
     - ``-``
     - 4,877
     - top_route10.rst
   * - place-top-10
     - f166fb5
     - slc
     - placement of the repaired RTL (55,457 cells synthesized)
     - -197.4
     - -338
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route10.rst
   * - place-top-10b
     - 9ce1945
     - slc
     - placement, snoop ready selected by the last flag at the end
     - -112.7
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route10.rst
   * - cts-top-10b
     - 9ce1945
     - slc
     - clock tree, stopped in its hold repair; setup repaired
     - -106.9
     - -11,254
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route10.rst
   * - place-top-10c
     - 905e87c
     - slc
     - placement, snp_ready_q with the snoop port registers (worktree, 3 threads)
     - -10.2
     - -56
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route10.rst
   * - cts-top-10c
     - 905e87c
     - slc
     - clock tree, repaired (main build, from place-top-10c)
     - -79.1
     - -10,627
     - +16.5 / +0.9 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route10.rst
   * - grt-top-10c
     - 905e87c
     - slc
     - global route with setup repair on the routed wires
     - -333.4
     - -35,300
     - -14.8 / -47.6 (FF)
     - 110 (first route)
     - ``-``
     - ``-``
     - ``-``
     - top_route10.rst
   * - place-top-11
     - e11f947
     - slc
     - placement (14 threads)
     - -33.9
     - -184
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route11.rst
   * - cts-top-11
     - e11f947
     - slc
     - clock tree, repaired (14 threads)
     - -71.1
     - -26,257
     - +11.4 / +5.6 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route11.rst
   * - grt-top-11
     - e11f947
     - slc
     - global route with setup repair on the routed wires (10 threads)
     - -304.2
     - -76,516
     - -18.2 / -60.1 (FF)
     - 139 (first route)
     - ``-``
     - ``-``
     - ``-``
     - top_route11.rst
   * - place-top-12
     - dad65ac, island settings
     - slc
     - placement with one link island (8 threads)
     - -58.9
     - -225
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route11.rst
   * - grt-check-12
     - dad65ac, island settings
     - slc
     - global route of place-top-12 without a clock tree, ideal clocks; fab_s_in[103] -473.8, 208 first-stage registers over 320 ps of slew
     - -473.8
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route11.rst
   * - bench-3
     - ab8a1d3 RTL, 8a40363 bench
     - slc
     - RTL bench with the write-back stream cases: FAIL, 2 I/O writes open at cycle 700
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route13.rst
   * - bench-4
     - 8a40363
     - slc
     - RTL bench, 12 of 12 items pass
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route13.rst
   * - top-mut-1
     - 8a40363
     - slc
     - mutants: 30 of 30 overall, 18 of 20 in control logic
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route13.rst
   * - place-top-13
     - 4ebd5b8
     - slc
     - placement (8 threads), fab_s_in over the fence, its first registers in the fence's top rows
     - -50.5
     - -245
     - ``-``
     - ``-``
     - ``-``
     - 61,857
     - 10,644 (with taps)
     - top_route13.rst
   * - grt-check-13
     - 4ebd5b8
     - slc
     - global route of place-top-13 without a clock tree, ideal clocks; fab_s_in +272.7, fab_n_out -56.8, rst_n -70.0
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route13.rst
   * - cts-top-13
     - 4ebd5b8
     - slc
     - clock tree, repaired (8 threads, 30 minutes)
     - -116.4
     - -18,384
     - +17.3 / -12.7 (FF)
     - ``-``
     - ``-``
     - ``-``
     - 12,594 (with taps)
     - top_route13.rst
   * - grt-top-13
     - 4ebd5b8
     - slc
     - global route with setup repair on the routed wires (14 threads, 90 minutes)
     - -267.5
     - -114,784
     - -18.5 / -55.1 (FF)
     - 0 after repair (12 congested edges in the first route)
     - ``-``
     - ``-``
     - ``-``
     - top_route13.rst
   * - hold-top-13
     - 4ebd5b8
     - slc
     - hold stage on grt-top-13's database: 1,701 delay cells in four rounds (14 threads)
     - -267.5
     - -114,373
     - -8.6 / -16.7 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route13.rst
   * - place-top-14
     - ab24883
     - slc
     - placement (7 threads), fab_n_out's second stages in the fence's north-east rows
     - -45.7
     - -109
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route13.rst
   * - cts-top-14
     - ab24883
     - slc
     - clock tree, repaired (7 threads, 35 minutes)
     - -100.4
     - -19,022
     - +11.4 / -10.6 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route13.rst
   * - grt-top-14
     - ab24883
     - slc
     - global route with setup repair (7 threads, 72 minutes)
     - -150.9
     - -73,305
     - -36.4 / -28.8 (FF)
     - 0 after repair (82 congested edges in the first route)
     - ``-``
     - ``-``
     - ``-``
     - top_route13.rst
   * - hold-top-14
     - ab24883
     - slc
     - hold stage on grt-top-14's database: 2,512 delay cells (7 threads)
     - -139.3
     - -62,429
     - -8.2 / -11.5 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route13.rst
   * - route-top-13
     - 4ebd5b8
     - slc
     - detailed route of hold-top-13's database, passes 0 to 3, fill (8 threads, 149 minutes)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 11,199 (router)
     - ``-``
     - ``-``
     - top_route14.rst
   * - route-top-14
     - ab24883
     - slc
     - detailed route of hold-top-14's database, passes 0 to 3, fill (8 threads, 122 minutes)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 9,388 (router)
     - ``-``
     - ``-``
     - top_route14.rst
   * - final-top-14
     - ab24883
     - slc
     - threshold-swap ECO (2,430 swaps, 5,978 supply pins tied), final stage and GDS of route-top-14's database
     - -183.8
     - -183,796
     - -15.2 (SS) / -10.2 (FF)
     - ``-``
     - 9,388 (router)
     - ``-``
     - ``-``
     - top_route14.rst
   * - signoff-top-2
     - 0913123
     - slc
     - sign-off run of final-top-14 with drc left out: SIGNOFF FAIL, no sign-off (15 passed; rtl, structure, crossings, grid, levels, record failed; 8 open; drc not run)
     - -183.5
     - -177,000
     - -14.8 (SS) / -10.2 (FF)
     - ``-``
     - 341 LVS shorts; drc not run
     - 58,869 (synthesis)
     - 12,949
     - top_route14.rst
   * - place-top-15
     - e950411
     - slc
     - placement with the port registers' rows half filled; stopped in its tree stage
     - -37.0
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route14.rst
   * - place-top-16
     - 724c30b
     - slc
     - placement at a density of 0.45, port registers' rows half filled (7 threads)
     - -84.6
     - -1,117
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route14.rst
   * - cts-top-16
     - 724c30b
     - slc
     - clock tree, repaired (7 threads, 25 minutes)
     - -115.1
     - -51,636
     - +19.5 / +5.1 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route14.rst
   * - grt-top-16
     - 724c30b
     - slc
     - global route with setup repair (7 threads, 62 minutes)
     - -207.6
     - -114,090
     - -37.6 / -30.3 (FF)
     - 0 after repair (102 congested edges in the first route)
     - ``-``
     - ``-``
     - ``-``
     - top_route14.rst
   * - hold-top-16
     - 724c30b
     - slc
     - hold stage on grt-top-16's database: 3,128 delay cells (7 threads)
     - -207.6
     - -115,508
     - -4.5 / -18.8 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route14.rst
   * - signoff-bank-14
     - bfc114b
     - slc_bank
     - whole sign-off run of route-13d's layout after the top's RTL changed: SIGNOFF PASS (7 threads)
     - +14.8
     - ``-``
     - +8.8
     - ``-``
     - 0
     - ``-``
     - ``-``
     - top_route14.rst
   * - signoff-tag-14
     - bfc114b
     - slc_tag
     - whole sign-off run of route-13d's layout after the top's RTL changed: SIGNOFF PASS (7 threads)
     - +11.1
     - ``-``
     - +8.2
     - ``-``
     - 0
     - ``-``
     - ``-``
     - top_route14.rst
   * - place-top-17
     - not landed
     - slc
     - placement with the clamp mended, targets shifted inside the fence, fills of a third (CPU port) and a quarter (fab_n_out); stopped in its placement stage
     - -3,863.7 (repair's start)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route14.rst
   * - route-top-16
     - 724c30b
     - slc
     - detailed route of hold-top-16's database, passes 0 to 3, fill (6 threads, 127 minutes)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 5,671 (router)
     - ``-``
     - ``-``
     - top_route14.rst
   * - final-top-16
     - 724c30b
     - slc
     - threshold-swap ECO (2,331 swaps, 5,932 supply pins tied), final stage of route-top-16's database
     - -241.1
     - -189,953
     - -19.2 (SS) / -19.5 (FF)
     - ``-``
     - 5,671 (router)
     - ``-``
     - ``-``
     - top_route14.rst
   * - signoff-top-3
     - 99fa786
     - slc
     - whole sign-off run of final-top-16 (flow of 724c30b), drc included, with --record: SIGNOFF FAIL, no sign-off (20 passed; record failed on its stale pending row; size, routing, ir, drc, lvs, slack, clocks, electrical, constrained open)
     - -241.1
     - -185,900
     - -20.8 (SS) / -19.5 (FF)
     - ``-``
     - 5,588 (router); 955 DRC; 253 LVS shorts
     - 58,869 (synthesis)
     - 13,171
     - top_signoff3.rst
   * - place-top-18
     - 5a86fcd
     - slc
     - placement with three M9 straps a bump column, 2 um M8 straps and the port registers' clamp mended; global placement reverted at an overflow of 0.217 (8 threads)
     - -154.7
     - -78,667
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route19.rst
   * - cts-top-18
     - 5a86fcd
     - slc
     - clock tree of place-top-18
     - -126.5
     - -95,048
     - -18.0 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route19.rst
   * - grt-top-18
     - 5a86fcd
     - slc
     - global route of cts-top-18, stopped during its setup repair (place-top-19b had reached the same point with a fifth of its total negative slack)
     - -283.5 (before repair)
     - -582,831 (before repair)
     - -39.9 (FF, before repair)
     - 47 congested gcells
     - ``-``
     - ``-``
     - ``-``
     - top_route19.rst
   * - place-top-19
     - e59fbac
     - slc
     - placement with a link fence of 40 um: the global placement stopped on GPL-0307 at iteration 305, overflow 0.334 (6 threads)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route19.rst
   * - place-top-19b
     - 0eb95dd
     - slc
     - placement with the 40 um link fence and a placer step of 1.03; global placement reverted at an overflow of 0.202 after 620 iterations (6 threads)
     - -128.8
     - -1,995
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route19.rst
   * - cts-top-19b
     - 0eb95dd
     - slc
     - clock tree of place-top-19b
     - -140.0
     - -9,236
     - -11.9 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route19.rst
   * - grt-top-19b
     - 0eb95dd
     - slc
     - global route and repair of cts-top-19b
     - -194.6
     - -10,993
     - -23.1 (SS) / -23.6 (FF)
     - 24 congested gcells
     - ``-``
     - ``-``
     - ``-``
     - top_route19.rst
   * - hold-top-19b
     - 0eb95dd
     - slc
     - hold repair of grt-top-19b
     - -202.4
     - -10,142
     - -13.1 (SS) / -19.3 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route19.rst
   * - route-top-19b
     - 0eb95dd
     - slc
     - detailed route of hold-top-19b's database, passes 0 to 3, fill (8 threads, 94 minutes)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 3,260 (router)
     - ``-``
     - ``-``
     - top_route19.rst
   * - final-top-19b
     - 0eb95dd
     - slc
     - threshold-swap ECO and final stage of route-top-19b's database; no sign-off run
     - -202.9
     - -74,423
     - -7.2 (SS) / -8.4 (FF)
     - ``-``
     - 3,260 (router)
     - ``-``
     - ``-``
     - top_route19.rst
   * - place-top-20
     - 5a27403 (not landed)
     - slc
     - placement with the link registers' rows filled to a third; the global placement converged (overflow 0.0998, iteration 724)
     - -143.5
     - -2,313
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route19.rst
   * - cts-top-20
     - 5a27403 (not landed)
     - slc
     - clock tree of place-top-20
     - -157.1
     - -23,303
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route19.rst
   * - grt-top-20
     - 5a27403 (not landed)
     - slc
     - global route of cts-top-20 (figures before its repair)
     - -360.2
     - -340,524
     - -93.6 (FF)
     - 33 congested gcells
     - ``-``
     - ``-``
     - ``-``
     - top_route19.rst
   * - signoff-top-4
     - 407de5f
     - slc
     - sign-off run of final-top-19b with --only parasitics, slack, electrical, constrained and clocks (partial: parasitics passed, slack and electrical open; clocks and constrained not finished when recorded)
     - -201.8 (outputs) / -122.6 (registers)
     - -74,650
     - -8.4 (SS) / -8.4 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - top_route19.rst
   * - route-14
     - d55de24
     - slc_bank
     - GDS and abstracts from an empty build folder (7 threads)
     - +14.8
     - 0
     - +8.8 (FF)
     - ``-``
     - 0
     - ``-``
     - ``-``
     - partition_rebuild14.rst
   * - signoff-bank-15
     - d55de24
     - slc_bank
     - whole sign-off run of route-14: SIGNOFF PASS, route-13's figures (7 threads)
     - +14.8
     - ``-``
     - +8.8
     - ``-``
     - 0
     - ``-``
     - 2,948.1
     - partition_rebuild14.rst
   * - route-14
     - d55de24
     - slc_tag
     - hold stage: stopped, DRT-1231 at two tracker pins, 39 router violations after routing every signal net again (7 threads)
     - +8.2 (before the stage)
     - 0
     - ``-``
     - ``-``
     - 39
     - ``-``
     - ``-``
     - partition_rebuild14.rst
   * - hold-tag-14b
     - a0059a4
     - slc_tag
     - hold stage on route-14's database with the retry on the named pins' nets: stopped, the same 39 violations (7 threads)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 39
     - ``-``
     - ``-``
     - partition_rebuild14.rst
   * - route-14t4
     - d55de24
     - slc_tag
     - GDS and abstracts in a folder of its own (4 threads, the make default); hold stage run twice, the same figures
     - +11.9
     - 0
     - +8.2 (FF)
     - ``-``
     - 0
     - ``-``
     - ``-``
     - partition_rebuild14.rst
   * - signoff-tag-15
     - d55de24
     - slc_tag
     - whole sign-off run of route-14t4: SIGNOFF PASS, route-13's figures (6 threads)
     - +11.1
     - ``-``
     - +8.2
     - ``-``
     - 0
     - ``-``
     - 4,877
     - partition_rebuild14.rst
   * - grt-tag-14r
     - d55de24
     - slc_tag
     - global route stage again from route-14's clock tree (7 threads): a different database (-21.2 ps in route-14)
     - -22.9
     - -370
     - +13.9 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - partition_rebuild14.rst
   * - grt-tag-s1a
     - d55de24
     - slc_tag
     - global route stage from route-14's clock tree on one thread (48 minutes)
     - -6.3
     - -7
     - +8.6 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - partition_rebuild14.rst
   * - grt-tag-s1b
     - d55de24
     - slc_tag
     - the same again: the same log, timing report, DEF and guides as grt-tag-s1a
     - -6.3
     - -7
     - +8.6 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - partition_rebuild14.rst
   * - grt-tag-s1c
     - 6ae5833
     - slc_tag
     - global route stage with one thread set after the libraries were read on seven: parted from grt-tag-s1a at the slow-load buffering; stopped after the route afresh
     - -21.9 (afresh)
     - -490
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - partition_rebuild14.rst
   * - route-15
     - 0f96917
     - slc_tag
     - hold stage: stopped, DRT-1231 at two tracker pins, 17 router violations after the second round in the same session (7 threads)
     - +9.3 (before the stage)
     - 0
     - +4.1 (FF, before the stage)
     - ``-``
     - 17
     - ``-``
     - ``-``
     - partition_rebuild14.rst
   * - route-15
     - 0f96917
     - slc_bank
     - stopped by hand in its detailed route
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - partition_rebuild14.rst
   * - hold-tag-16a
     - 27bcb5b
     - slc_tag
     - probe: route-15's hold edits written out, routed in a new session with the two named nets' wires removed: clean (6 threads)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 0
     - ``-``
     - ``-``
     - partition_rebuild16.rst
   * - hold-tag-16b
     - 27bcb5b
     - slc_tag
     - probe: the same with every wire removed: stopped after the second pass at 1,945 violations
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 1,945
     - ``-``
     - ``-``
     - partition_rebuild16.rst
   * - hold-tag-16c
     - aea8a68
     - slc_tag
     - hold stage with a session for each routing round, on route-15's database: round 2 clean (7 threads)
     - +8.1
     - 0
     - +7.9 (FF)
     - ``-``
     - 0
     - ``-``
     - ``-``
     - partition_rebuild16.rst
   * - grt-tag-16a
     - aea8a68
     - slc_tag
     - global route stage on one thread with address-space randomization off
     - -0.8
     - -0.8
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - partition_rebuild16.rst
   * - grt-tag-16b
     - aea8a68
     - slc_tag
     - the same again: the same log as grt-tag-16a; both part from route-16 at the first repair iteration
     - -0.8
     - -0.8
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - partition_rebuild16.rst
   * - route-16
     - aea8a68
     - slc_tag
     - GDS and abstracts: global route on one thread (-1.2 ps, parted from route-15's), hold stage routed in round 2 after DRT-1231 (7 threads)
     - +8.0
     - 0
     - +9.1 (FF)
     - ``-``
     - 0
     - ``-``
     - 4,873.1
     - partition_rebuild16.rst
   * - signoff-tag-16
     - aea8a68
     - slc_tag
     - whole sign-off run of route-16: SIGNOFF PASS (6 threads)
     - +8.0
     - ``-``
     - +9.1
     - ``-``
     - 0
     - ``-``
     - 4,873.1
     - partition_rebuild16.rst
   * - route-16b
     - 36ea7d3
     - slc_tag
     - hold stage and after again on the committed hold stage: the same rounds and figures as route-16
     - +8.0
     - 0
     - +9.1 (FF)
     - ``-``
     - 0
     - ``-``
     - 4,873.1
     - partition_rebuild16.rst
   * - signoff-tag-16b
     - 36ea7d3
     - slc_tag
     - whole sign-off run of route-16b: SIGNOFF PASS, route-16's figures (6 threads)
     - +8.0
     - ``-``
     - +9.1
     - ``-``
     - 0
     - ``-``
     - 4,873.1
     - partition_rebuild16.rst
   * - route-16
     - aea8a68
     - slc_bank
     - global route on one thread with one gcell over capacity (-123.2 ps); routed clean; threshold ECO to +1.8 ps; hold stage round 1: 5 violations at u_sram_g0_k2 and u_sram_g1_k0, stopped by hand
     - +1.8 (before the stage)
     - 0
     - -1.0 (FF, before the stage)
     - 1 gcell
     - 5
     - ``-``
     - ``-``
     - partition_rebuild16.rst
   * - hold-bank-16a
     - aea8a68
     - slc_bank
     - probe: round 1 again in a new session with the three named nets' wires removed: the same 5, stopped in the sixteenth pass
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 5
     - ``-``
     - ``-``
     - partition_rebuild16.rst
   * - hold-bank-16b
     - aea8a68
     - slc_bank
     - probe: the same with the wires of 180 nets within 1.5 um removed: 5 from the eighth pass, 1 from the fourteenth; stopped in the sixteenth
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 1
     - ``-``
     - ``-``
     - partition_rebuild16.rst
   * - route-16b
     - 36ea7d3
     - slc_bank
     - hold stage on the committed hold stage: round 1 repeated route-16's and held 5 violations to its 53rd pass (90 minutes); stopped by hand
     - +1.8 (before the stage)
     - 0
     - -1.0 (FF, before the stage)
     - 1 gcell
     - 5
     - ``-``
     - ``-``
     - partition_rebuild16.rst
   * - grt-bank-16a
     - 36ea7d3
     - slc_bank
     - probe: global route stage on one thread with an 18% layer adjustment in place of 25%: no congestion
     - -7.4
     - -7.4
     - +7.6 (FF)
     - 0
     - ``-``
     - ``-``
     - ``-``
     - partition_rebuild16.rst
   * - hold-bank-16c
     - 36ea7d3
     - slc_bank
     - probe: hold-bank-16b ended after 30 passes: 1 violation at the same corner
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 1
     - ``-``
     - ``-``
     - partition_rebuild16.rst
