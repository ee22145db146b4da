Runs
====

One row per layout or synthesis run that decided something. Slack figures are
at the slow corner (SS, 0.63 V, 100 C) with 27 ps setup uncertainty and 5%
derate, ideal clocks before the clock tree. Overflow and DRC counts appear
once the flow reaches global and detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Core um2 / util.
     - Record
   * - P1
     - 5daf723
     - placement
     - -120.9
     - -43,939
     - not timed
     - not routed
     - not routed
     - 24,818 / 54.4%
     - :doc:`p1_trial_placement`
   * - P2
     - e9eeee1
     - placement
     - -21.4
     - -66
     - not timed
     - not routed
     - not routed
     - 25,799 / 54.3%
     - :doc:`p2_repipelined_placement`
   * - R1
     - e9eeee1
     - detailed route, GDS, views
     - +21.3
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 25,799 / 56.1%
     - :doc:`r1_partition_routed`
   * - S1
     - 40b7bb4
     - whole sign-off of R1's layout
     - +26.5
     - 0
     - +8.1 (FF)
     - 0
     - 26
     - 25,799 / 56.1%
     - :doc:`s1_partition_signoff`
   * - R2
     - 40b7bb4
     - partition rebuilt to GDS and views
     - +20.1
     - 0
     - +8.8 (FF)
     - 0
     - 0 (router)
     - 25,799 / 56.1%
     - :doc:`r2_partition_edges`
   * - T1
     - e9eeee1 (top netlist)
     - top detailed route
     - -732.7
     - -206,969
     - +11.9 (FF)
     - 0
     - 0 (router)
     - 263,245 (die)
     - :doc:`r2_partition_edges`
   * - T2
     - b967846 (top netlist)
     - top global route, stopped
     - -101.4
     - -4,668
     - +7.9 (FF)
     - 6 edges
     - not routed
     - 263,245 (die)
     - :doc:`t2_top_tree`
   * - S2
     - 0a20181
     - whole sign-off of R2's layout
     - +29.8
     - 0
     - +8.8 (FF)
     - 0
     - 34
     - 25,799 / 55.9%
     - :doc:`s2_partition_signoff`
   * - R3
     - 0a20181
     - partition rebuilt, router from M2
     - +30.7
     - 0
     - +9.0 (FF)
     - 0
     - 32 (sampled)
     - 25,799 / 55.9%
     - :doc:`r3_partition_drc`
   * - R4
     - 40b7bb4
     - partition rebuilt from synthesis to GDS and views
     - +26.4
     - 0
     - +9.2 (FF)
     - 0
     - 0 (router)
     - 25,630 / 54.2%
     - :doc:`r4_partition_rebuilt`
   * - S3
     - b7b4dc4
     - whole sign-off of R4's layout
     - +30.8
     - 0
     - +9.1 (FF)
     - 0
     - 0 (sampled)
     - 25,630 / 54.2%
     - :doc:`r4_partition_rebuilt`
   * - T3
     - b967846 (top netlist)
     - top to GDS, hold in an ECO stage
     - -152.6
     - -15,279
     - +11.9 (FF)
     - 1 edge, free tracks
     - 0 (router)
     - 259,900 (die)
     - :doc:`t3_top_routed`
   * - F1
     - b967846 and 40b7bb4
     - flat timing of T3 with R4
     - -150.8
     - -28,040
     - +3.7 (FF)
     - routed
     - routed
     - as T3
     - :doc:`f1_flat_routed`
   * - T4
     - b967846 (top netlist)
     - top taps balanced on global routes, to GDS
     - -95.6
     - -2,275
     - +11.4 (FF)
     - 5 edges, free tracks
     - 0 (router)
     - 259,900 (die)
     - :doc:`t4_top_taps`
   * - T5
     - trial RTL, not committed
     - ingress copies, trial to GDS
     - -71.4
     - -3,180
     - +11.6 (FF)
     - 3 edges, free tracks
     - 0 (router)
     - 259,900 (die)
     - :doc:`t5_ingress_copies`
   * - S4
     - b149689
     - whole sign-off of R4's layout, SIGNOFF PASS
     - +30.8
     - 0
     - +9.1 (FF)
     - 0
     - 0 (sampled)
     - 25,630 / 54.2%
     - :doc:`s4_partition_signoff`
   * - F2
     - b967846 and b149689
     - flat timing of T4 with R4
     - -95.5
     - -12,758
     - +9.3 (FF)
     - routed
     - routed
     - as T4
     - :doc:`f2_flat_taps`
   * - T6
     - b149689
     - whole sign-off of T4's layout, SIGNOFF FAIL
     - -91.3
     - -3,394
     - +11.1 (FF)
     - 5 edges, free tracks
     - 82 (sampled), 7,554 router
     - 259,900 (die)
     - :doc:`t6_top_signoff`
   * - T7
     - b3c20be
     - whole sign-off of the top on its frozen RTL, SIGNOFF FAIL (timing)
     - -40.2
     - -602
     - -21.0 (FF)
     - 6 edges, free tracks
     - 0 (sampled), 0 router
     - 259,900 (die)
     - :doc:`t7_top_frozen`
   * - F3
     - b3c20be and b149689
     - flat timing of T7 with R4
     - -139.2
     - -10,857
     - -18.8 (SS)
     - routed
     - routed
     - as T7
     - :doc:`f3_flat_frozen`
   * - S5
     - 40b2ce6
     - whole sign-off of the two-column partition, SIGNOFF FAIL (record only)
     - +22.7
     - 0
     - +7.0 (FF)
     - 0
     - 0 (sampled)
     - 23,964 / 56.6%
     - :doc:`s5_partition_two_columns`
   * - S6
     - 40b2ce6
     - the partition rebuilt at two columns, whole sign-off with --record, SIGNOFF PASS
     - +22.7
     - 0
     - +7.0 (FF)
     - 0
     - 0 (sampled)
     - 23,964 / 56.6%
     - :doc:`s5_partition_two_columns`
   * - T8 trials
     - b3c20be (trial scripts)
     - seven ingress and egress areas beside the pins, placement to global route
     - -717 to -177
     - 
     - not timed
     - up to 57,407
     - not routed
     - 244,839 (die)
     - :doc:`t8_spine_areas`
   * - T8
     - b3c20be (flow c896468)
     - top clock with a tap per instance, zones balanced on global routes, to GDS
     - -7.1
     - -39.2
     - +3.5 (FF)
     - 3 edges, free tracks
     - 0 (router)
     - 244,839 (die)
     - :doc:`t8_top_clock`
   * - T9
     - b3c20be (flow 2a8294e)
     - zones padded once more at SS on extracted wires, to GDS
     - -24.9
     - -89.4
     - +3.8 (FF)
     - 3 edges, free tracks
     - 0 (router)
     - 244,839 (die)
     - :doc:`t8_top_clock`
   * - T10
     - b3c20be (flow 7e77477)
     - ECO repairs keep 25 ps of setup, to GDS
     - +10.5
     - 0
     - +2.4 (FF)
     - 3 edges, free tracks
     - 0 (router)
     - 244,839 (die)
     - :doc:`t8_top_clock`
   * - F4
     - b3c20be and 40b2ce6 (flow 7e77477)
     - flat timing of T10 with S6
     - -41.8
     - -83.3
     - +2.4 (FF)
     - routed
     - routed
     - as T10
     - :doc:`t8_top_clock`
   * - T11
     - b3c20be (flow 356654a)
     - zones padded against SS and FF, to GDS, sign-off stopped after 28 checks
     - +10.3
     - 0
     - +5.0 (FF)
     - 3 edges, free tracks
     - 0 (router)
     - 244,839 (die)
     - :doc:`t13_top_signoff`
   * - F5
     - b3c20be and 40b2ce6 (flow 356654a)
     - flat timing of T11 with S6
     - -27.7
     - -55.2
     - +1.6 (SS)
     - routed
     - routed
     - as T11
     - :doc:`t8_top_clock`
   * - T12
     - trial SDC, not committed
     - reset wire bounded into the instances, to GDS
     - -6.0
     - -10.2
     - +5.1 (FF)
     - 3 edges, free tracks
     - 0 (router)
     - 244,839 (die)
     - :doc:`t8_top_clock`
   * - T13
     - b3c20be (flow 0d76e26)
     - column crossings on their own buffers at the channels, wide wires, to GDS
     - +23.8
     - 0
     - +5.1 (FF)
     - 1 edge, free tracks
     - 0 (router)
     - 244,839 (die)
     - :doc:`t8_top_clock`
   * - F6
     - b3c20be and 40b2ce6 (flow 0d76e26)
     - flat timing of T13 with S6
     - -33.9
     - -67.6
     - +5.1 (FF)
     - routed
     - routed
     - as T13
     - :doc:`t8_top_clock`
   * - T14
     - b3c20be (flow acb2268)
     - reset paths into the instances bounded, to GDS, whole sign-off
     - +17.0
     - 0
     - +5.1 (FF)
     - 3 edges, free tracks
     - 0 (router)
     - 244,839 (die)
     - :doc:`t13_top_signoff`
   * - F7
     - b3c20be and 40b2ce6 (flow acb2268)
     - flat timing of T14 with S6, met at SS and FF in both modes
     - +12.2
     - 0
     - +5.1 (FF)
     - routed
     - routed
     - as T14
     - :doc:`t8_top_clock`
   * - T15
     - trial ECO margin, not committed
     - hold repaired to 20 ps in the ECO, to GDS
     - -25.8
     - -129.4
     - +20.1 (FF)
     - 3 edges, free tracks
     - 0 (router)
     - 244,839 (die)
     - :doc:`t8_top_clock`
   * - S7
     - 40b2ce6 (flow 2acd5bf)
     - the partition of S6 with the open extractor's parasitics and new timing views; sign-off timing checks alone passed
     - +18.6
     - 0
     - +7.0 (FF)
     - 0
     - 0 (router)
     - 23,964 / 56.6%
     - :doc:`t16_extraction`
   * - T16
     - b3c20be (flow 2acd5bf)
     - the top rebuilt with the open extractor's parasitics in every stage, to GDS; sign-off timing checks alone +12.3 ps setup, +5.1 ps hold
     - +8.3
     - 0
     - +5.1 (FF)
     - 1 edge, free tracks
     - 0 (router)
     - 244,839 (die)
     - :doc:`t16_extraction`
   * - F8
     - b3c20be and 40b2ce6 (flow 2acd5bf)
     - flat timing of T16 with S7, met at SS and FF in both modes
     - +8.3
     - 0
     - +5.1 (FF)
     - routed
     - routed
     - as T16
     - :doc:`t16_extraction`
   * - REL1
     - 40b2ce6 and b3c20be (flow 3b1c65f)
     - release run from a clean checkout: make signoff, make handoff, the sign-off with --release; partition SIGNOFF PASS, top SIGNOFF FAIL on the static drop alone (2.52%)
     - +12.3 (top, sign-off)
     - 0
     - +5.1 (FF)
     - 1 edge, free tracks
     - 0 (router and sampled DRC)
     - 244,839 (die)
     - :doc:`rel1_release`
   * - T17
     - b3c20be (flow b9e5934, reverted)
     - zone roots moved within the straps' span right after the tree, to GDS
     - -9.7
     - -28.9
     - +4.1 (FF)
     - routed
     - 0 (router)
     - 244,839 (die)
     - :doc:`rel1_release`
   * - T18
     - b3c20be (flow c6fcecc)
     - zone roots east of the last strap moved inside it in the ECO's first round, to GDS; sign-off ir and slack checks alone: drop 1.60%, setup +9.4 ps, hold +5.2 ps; whole sign-off in the project's build: 29 checks passed, ir failed only on its pending row, which was removed
     - +6.4 (flow), +9.4 (sign-off)
     - 0
     - +5.2 (FF)
     - 1 edge, free tracks
     - 0 (router and sampled DRC)
     - 244,839 (die)
     - :doc:`rel1_release`, :doc:`t18_rebudget`
   * - F9
     - b3c20be (flow c6fcecc)
     - flat timing of T18 with S7, final top with extracted parasitics; the run the rebudget was taken from
     - +6.4
     - 0
     - +5.2 (FF), +8.0 (SS)
     - routed
     - routed
     - as T18
     - :doc:`t18_rebudget`
   * - S8a to S8n
     - 40b2ce6 (trial SDC and partition ECO, not committed)
     - the partition against the rebudget of F9, from synthesis to GDS, fourteen layouts; S8n closed (sign-off: every check but record)
     - -88.7 to +12.1
     - 0 (S8n)
     - +9.3 (FF, S8n)
     - 0
     - 0 (router)
     - 23,964 (die, frozen outline from S8h)
     - :doc:`t18_rebudget`
   * - T19, T19b, T19c
     - b3c20be (flow c6fcecc) on S8j, S8m and S8n
     - the top on the rebudget's partitions, to GDS; flat timing of T19 met (F10p)
     - +5.5, -16.1, -20.2
     - 0, -45.3, -247.1
     - +5.0 (FF)
     - routed
     - 0 (router)
     - 244,839 (die)
     - :doc:`t18_rebudget`
   * - F10p
     - b3c20be on S8j (trial SDC)
     - flat timing of T19 with S8j, the rebudget's before-and-after table against F9
     - +2.0
     - 0
     - +5.0 (FF), +9.1 (SS)
     - routed
     - routed
     - as T19
     - :doc:`t18_rebudget`, :doc:`f10p_budgets`
   * - CS1
     - 40b2ce6 and b3c20be (flow 42d2fc5)
     - whole sign-off from a clean checkout (make signoff): partition S7 and top T18 both SIGNOFF PASS, every own check passed, flat timing met; hand-off CS1
     - +9.4 (top, sign-off), +22.7 (partition)
     - 0
     - +5.2 (FF)
     - 1 edge, free tracks
     - 0 (router and sampled DRC)
     - 244,839 (die)
     - :doc:`t18_rebudget`
   * - S9
     - c3b9a3e
     - the partition of the mended RTL, frozen outline, to GDS and views
     - +21.7 (flow), +22.7 (sign-off)
     - 0
     - +9.1 (FF)
     - routed
     - 0 (router)
     - 23,759 (core)
     - :doc:`cs2_flow_faults`
   * - T20a, T20p, T20q
     - c3b9a3e (flow 1ce1598 and trials)
     - the top of the mended RTL: as laid out before, then with the pin registers at their ports, then with the stages pressed beside their pairs
     - -47.0, -73.0, stopped
     - -217.1, -99.6, not routed
     - +5.2, +5.2 (FF), not routed
     - routed, routed, 552 edges with free tracks
     - 0, 0, 2,989 after the first ECO round
     - 244,839 (die)
     - :doc:`cs2_flow_faults`
   * - T20
     - c3b9a3e (flow 709ef45) on S9
     - the top with the pin registers at their ports and each ingress stage spread beside its pair, to GDS
     - +21.9 (flow)
     - 0
     - +5.1 (FF)
     - 39 edges, free tracks
     - 0 (router)
     - 244,839 (die)
     - :doc:`cs2_flow_faults`
   * - CS2
     - c3b9a3e (flow 709ef45)
     - whole sign-off of S9 and T20 (make signoff with --record) beside every own check, flat timing met; hand-off CS2
     - +21.8 (top, sign-off; ir failed), +22.7 (partition)
     - 0
     - +5.1 (FF)
     - 39 edges, free tracks
     - 0 (router and sampled DRC)
     - 244,839 (die)
     - :doc:`cs2_flow_faults`
   * - T21g
     - c3b9a3e (trial on 6ebed94) on S9
     - the top of T20 with a pair of M7 straps at each rail end of the bands, to global route
     - not timed
     - not timed
     - not timed
     - 1,167 edges (GRT-0116)
     - not routed
     - 244,839 (die)
     - :doc:`t21_trunk_gaps`
   * - T21
     - c3b9a3e (flow 706a442) on S9
     - the top of T20 with the clock trunk's buffers in the gaps of the M7 strap pairs, to GDS
     - +23.4 (flow)
     - 0
     - +5.2 (FF)
     - 7 edges, free tracks
     - 0 (router)
     - 244,839 (die)
     - :doc:`t21_trunk_gaps`
   * - CS3
     - c3b9a3e (flow 3cec22d)
     - whole sign-off of S9 and T21 (make signoff with --record, and the top's whole run once more) beside every own check, flat timing met; hand-off CS3
     - +23.7 (top, sign-off), +22.7 (partition)
     - 0
     - +5.2 (FF)
     - 7 edges, free tracks
     - 0 (router and sampled DRC)
     - 244,839 (die)
     - :doc:`t21_trunk_gaps`
   * - S10
     - 0cdd4b8, marker taken at the pins unregistered (not committed)
     - the partition of the late-beat mend, to GDS and views
     - +26.6 (flow)
     - 0
     - +8.1 (FF)
     - routed
     - 0 (router)
     - 23,759 (core)
     - :doc:`t22_late_beats`
   * - T22
     - as S10, on S10
     - the top to GDS; re_slot into the instances and det_ready missed
     - -50.1 (flow)
     - -158
     - +5.1 (FF)
     - routed
     - 0 (router)
     - 244,839 (die)
     - :doc:`t22_late_beats`
   * - S10b
     - 0cdd4b8
     - the partition with the marker registered at its pins, to GDS and views
     - +25.1 (flow), +25.5 (sign-off)
     - 0
     - +9.7 (FF)
     - routed
     - 0 (router)
     - 23,759 (core)
     - :doc:`t22_late_beats`
   * - T22b
     - 0cdd4b8 with each instance's last marker count kept (not committed), on S10b
     - the top to global route, stopped
     - not timed
     - not timed
     - not timed
     - 1,156 edges
     - not routed
     - 244,839 (die)
     - :doc:`t22_late_beats`
   * - T22c
     - 0cdd4b8 (flow 0cdd4b8) on S10b
     - the top to GDS; the core reset into the egress missed
     - -23.4 (flow)
     - -83
     - +5.1 (FF)
     - passed
     - 0 (router)
     - 244,839 (die)
     - :doc:`t22_late_beats`
   * - T22d
     - 0cdd4b8 (flow d850cf6) on S10b
     - the top with the core reset synchronizer at its pin, to GDS
     - +22.2 (flow)
     - 0
     - +5.2 (FF)
     - 81 edges, free tracks
     - 0 (router)
     - 244,839 (die)
     - :doc:`t22_late_beats`
   * - CS4
     - 0cdd4b8 (flow d850cf6)
     - whole sign-off of S10b and T22d (make signoff with --record) beside every own check, flat timing met; hand-off CS4
     - +22.4 (top, sign-off), +25.5 (partition)
     - 0
     - +5.3 (FF)
     - 81 edges, free tracks
     - 0 (router and sampled DRC)
     - 244,839 (die)
     - :doc:`t22_late_beats`
   * - S11
     - 379fca1
     - the partition reading each Gram beat against the pins' count at its transfer, to GDS and views
     - +36.7 (flow), +37.6 (sign-off)
     - 0
     - +8.5 (FF)
     - routed
     - 0 (router)
     - 23,759 (core)
     - :doc:`t23_slot_window`
   * - T23
     - 379fca1 with each pair's taken counts sent back (not committed), on S11
     - the top to global route, stopped
     - -224.9 (after repair on global routes)
     - not timed
     - not timed
     - 49 edges beyond the reserved tracks
     - not routed
     - 244,839 (die)
     - :doc:`t23_slot_window`
   * - T23b
     - 379fca1 on S11
     - the top with the marker wait for beats on their way, to GDS
     - +7.8 (flow)
     - 0
     - +5.2 (FF)
     - 69 edges, free tracks
     - 0 (router)
     - 244,839 (die)
     - :doc:`t23_slot_window`
   * - CS5
     - 379fca1
     - whole sign-off of S11 and T23b (make signoff with --record) beside every own check, flat timing met; hand-off CS5
     - +7.9 (top, sign-off), +37.6 (partition)
     - 0
     - +5.2 (FF)
     - 69 edges, free tracks
     - 0 (router and sampled DRC)
     - 244,839 (die)
     - :doc:`t23_slot_window`
   * - CS6
     - 917d48f, 5dd5f27
     - whole sign-off of S11 and T23b by make signoff with no run name (partition and own checks at 917d48f; the top again at 5dd5f27 after a bench-run count fault); layouts rebuilt from the same inputs
     - +7.9 (top, sign-off), +37.6 (partition)
     - 0
     - +5.2 (FF)
     - not read again (layouts rebuilt from T23b's inputs, same slack)
     - 0 (router and sampled DRC)
     - 244,839 (die)
     - :doc:`cs6_plain_signoff`
