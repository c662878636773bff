Runs
====

Each row is one run of the flow on the full-size block (all 21 memories, with
the walk slots that the row gives). Timing is the functional mode at the SS
corner with scan flops, clock gates, OCV derates and uncertainty: with ideal
clocks from the placement report up to place-11, with propagated clocks at
the clock tree and global route, and from the sign-off command on extracted
wires from route-1 on, whose hold is at FF. Cell counts leave out the
tap cells.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - utilization
     - record
   * - place-1
     - 008cb13
     - placement
     - -137.1
     - -37.9
     - 17.4
     - not routed
     - not routed
     - 89,037
     - 64.9 % of 61,978 um2
     - `place-1 and place-2 <place_trial.rst>`_
   * - place-2
     - uncommitted tree between 008cb13 and 85ee5d7
     - placement
     - -130.7
     - -10.9
     - 19.2
     - not routed
     - not routed
     - 83,239
     - 60.3 % of 65,839 um2
     - `place-1 and place-2 <place_trial.rst>`_
   * - place-3
     - 85ee5d7
     - placement
     - -144.8
     - -16.6
     - 19.3
     - not routed
     - not routed
     - 85,684
     - 60.6 % of 65,839 um2
     - `place-3 <place_trial.rst>`_
   * - place-4
     - ef40352 (48 slots)
     - placement
     - -121.7
     - -2.4
     - 19.8
     - not routed
     - not routed
     - 74,788
     - 57.1 % of 65,839 um2
     - `walk slots <walk_slots.rst>`_
   * - place-5
     - slot count commit (52 slots)
     - placement
     - -27.5
     - -0.1
     - 20.7
     - not routed
     - not routed
     - 81,070
     - 58.2 % of 65,839 um2
     - `walk slots <walk_slots.rst>`_
   * - place-6
     - slot count commit with 56 slots
     - placement
     - -20.5
     - -0.1
     - 17.5
     - not routed
     - not routed
     - 84,060
     - 58.7 % of 65,839 um2
     - `walk slots <walk_slots.rst>`_
   * - place-7
     - uncommitted tree on ef40352, 48 slots (request copy, read records)
     - placement
     - -51.8
     - -0.7
     - 17.5
     - not routed
     - not routed
     - 64,190 synthesized
     - not kept
     - `slot fields <place_slot_fields.rst>`_
   * - place-8
     - uncommitted tree on ef40352 (and message copies)
     - placement
     - -62.1
     - -1.5
     - 17.9
     - not routed
     - not routed
     - 65,863 synthesized
     - not kept
     - `slot fields <place_slot_fields.rst>`_
   * - place-9
     - uncommitted tree on ef40352 (and head poison last); the slot-field commit at 48 slots
     - placement
     - +14.2
     - 0
     - 16.4
     - not routed
     - not routed
     - 78,202
     - 59.2 % of 65,839 um2
     - `slot fields <place_slot_fields.rst>`_
   * - place-10
     - WALK_SLOTS commit (50 slots, slot-field copies)
     - placement
     - -18.2
     - -0.1
     - 16.9
     - not routed
     - not routed
     - 79,015
     - 59.5 % of 65,839 um2
     - `walk slots <walk_slots.rst>`_
   * - place-11
     - that commit with 52 slots
     - placement
     - +11.0
     - 0
     - 18.3
     - not routed
     - not routed
     - 81,403
     - 60.0 % of 65,839 um2
     - `walk slots <walk_slots.rst>`_

   * - ir-3
     - uncommitted tree on ef40352 (48 walk slots, denser M8 and M9)
     - placement
     - -117.5
     - -8.0
     - 18.3
     - not routed
     - not routed
     - 78,021
     - 57.5 % of 65,839 um2
     - `static drop at placement <ir_place.rst>`_

   * - cts-3
     - slot count commit (52 slots)
     - clock tree
     - 4.6
     - 0.0
     - 7.6 (FF)
     - not routed
     - not routed
     - 90,882
     - 59.7 % of 65,839 um2
     - `clock tree and global route <route_trial.rst>`_
   * - groute-2
     - slot count commit (52 slots)
     - global route, stopped on overflow
     - not reached
     - not reached
     - not reached
     - 57,348
     - not routed
     - 90,882
     - 59.7 % of 65,839 um2
     - `clock tree and global route <route_trial.rst>`_
   * - groute-3
     - 2a81f76 (50 slots)
     - global route
     - -134.9
     - -4.35
     - 7.6 (SS), -37.9 (FF)
     - not read
     - not routed
     - not read
     - not read
     - `poison at global route <groute_poison.rst>`_
   * - groute-8
     - uncommitted tree on 2a81f76 (50 slots, late clears)
     - global route
     - -65.5
     - -0.58
     - -28.4 (SS), -15.8 (FF)
     - not read
     - not routed
     - 92,990
     - 61.6 % of 65,839 um2
     - `poison at global route <groute_poison.rst>`_
   * - route-1
     - 5c6e6b8 (668 rows)
     - ECO, finish, GDS; whole sign-off (signoff-1)
     - -65.1 (sign-off)
     - -0.81
     - -9.0 at FF
     - 9,646 tracks over adjusted capacity, none short
     - 738 after the ECO, 873 in sign-off
     - 93,545
     - 61.65 % of 65,839 um2
     - `first sign-off <signoff_first.rst>`_
   * - outline-1
     - 5c6e6b8 with 661 rows (uncommitted)
     - ECO
     - -121.1 (ECO's own extraction)
     - not read
     - +8.8
     - not read
     - 28 after the ECO
     - not read
     - 62.97 % of 64,474 um2
     - `first sign-off <signoff_first.rst>`_
   * - route-2
     - f7670c9 (661 rows)
     - ECO, finish, GDS; sign-off checks (signoff-2)
     - -22.3 (sign-off)
     - -0.03
     - -2.6 at FF
     - 10,191 tracks over adjusted capacity, none short
     - 804 after the ECO
     - 98,687
     - 63.51 % of 64,474 um2
     - `first sign-off <signoff_first.rst>`_
   * - route-3
     - uncommitted tree on addd772 (slot readers fenced, RTL of route-2)
     - ECO, finish; sign-off slack, electrical and clocks
     - -4.3 (sign-off)
     - -0.005
     - met at FF
     - 33 tracks over adjusted capacity, none short
     - 0 after the ECO
     - 101,532
     - 64.07 % of 64,474 um2
     - `slot readers <signoff_second.rst>`_
   * - route-4
     - 34c460f
     - ECO, finish, GDS; whole sign-off (signoff-3, signoff-4)
     - +27.4 (sign-off)
     - 0
     - +6.3 at FF
     - 27 tracks over adjusted capacity, none short
     - 0 after the ECO, 0 in sign-off
     - 102,289
     - 63.98 % of 64,474 um2
     - `slot readers <signoff_second.rst>`_
   * - density-1
     - uncommitted tree on cf96ef3 (placement aimed at 45 %)
     - global route
     - +18.8 (global route)
     - 0
     - +15.0 at FF (global route)
     - 31 edges over adjusted capacity, all with free tracks
     - not routed
     - 99,796
     - 63.91 % of 64,474 um2
     - `north-west <place_northwest.rst>`_
   * - route-straps
     - uncommitted tree on cf96ef3 (M7 straps over the slot-state memories)
     - ECO, finish
     - +23.8 (the layout tool's own, before the report fixes)
     - 0
     - +15.0 (the layout tool's own)
     - 23 tracks over adjusted capacity
     - 3 after the ECO
     - 100,718
     - 63.77 % of 64,474 um2
     - `straps <ir_straps.rst>`_
   * - route-5
     - uncommitted tree on cf96ef3 (cell growth and report fixes, line buffer aim -15 ps)
     - ECO, finish; sign-off slack and electrical
     - +21.4 (sign-off)
     - 0
     - +1.4 at FF
     - not recorded
     - 0 after the ECO
     - 83,364
     - 61.70 % of 64,474 um2
     - `cell growth <cell_growth.rst>`_
   * - route-6
     - as route-5, line buffer aim -22 ps
     - ECO, finish; sign-off slack and electrical
     - +13.5 (sign-off)
     - 0
     - +2.1 at FF
     - not recorded
     - 0 after the ECO
     - 84,209
     - 61.87 % of 64,474 um2
     - `cell growth <cell_growth.rst>`_
   * - route-7
     - f59b405 (line intake and response order, flow of route-4)
     - ECO, finish; sign-off slack and electrical
     - -74.7 (sign-off)
     - -2.529
     - +2.0 at FF
     - not recorded
     - 0 after the ECO
     - not counted
     - not measured
     - `closure <closure.rst>`_
   * - route-8
     - b6758de
     - clock tree, stopped in the scan restitch
     - none
     - none
     - none
     - not routed
     - not routed
     - not counted
     - not measured
     - `closure <closure.rst>`_
   * - route-9
     - 0c30f0d
     - ECO, finish
     - +6.3 (flow, agrees with sign-off)
     - 0
     - +1.9 at FF
     - 508 tracks on 506 edges over adjusted capacity, all with free tracks
     - 5 after routing, 0 after the ECO
     - 89,077
     - 62.79 % of 64,474 um2
     - `closure <closure.rst>`_
   * - route-10
     - uncommitted tree on 0c30f0d (line buffer aim -50 ps)
     - ECO, finish
     - +11.1 (flow)
     - 0
     - +1.8 at FF
     - not recorded
     - 16 after the ECO
     - not counted
     - not measured
     - `closure <closure.rst>`_
   * - route-11
     - 353dcba (frozen RTL 5e227c1)
     - ECO, finish, GDS, views; whole sign-off stopped after slack; scan shift failed on chain 10
     - +6.3 (flow, agrees with sign-off)
     - 0
     - +1.9 at FF
     - 508 tracks on 506 edges over adjusted capacity, all with free tracks
     - 0 after the ECO
     - 89,077
     - 62.79 % of 64,474 um2
     - `closure <closure.rst>`_
   * - route-12
     - fa96dfb (scan polarity fix, frozen RTL)
     - ECO, finish, GDS, views; whole sign-off signoff-5, SIGNOFF PASS
     - +5.8 (sign-off)
     - 0
     - +2.0 at FF
     - not recorded
     - 0 after the ECO, 0 in sign-off
     - 87,433
     - 62.59 % of 64,474 um2
     - `closure <closure.rst>`_
   * - place-12
     - 912ed50 with 46 slots
     - placement
     - -361.5 (TAP reset recovery)
     - -11.6
     - 18.1
     - not routed
     - not routed
     - 78,497
     - 60.58 % of 64,474 um2
     - `walk slots <walk_slots.rst>`_
   * - place-13
     - 912ed50 with 48 slots
     - placement
     - -47.2
     - -0.1
     - 18.6
     - not routed
     - not routed
     - 80,061
     - 60.99 % of 64,474 um2
     - `walk slots <walk_slots.rst>`_
   * - route-13
     - 912ed50 with 48 slots
     - ECO, finish
     - +10.3 (flow)
     - 0
     - +2.1 at FF (flow)
     - not recorded
     - 0 after the ECO
     - 84,848
     - 61.93 % of 64,474 um2
     - `walk slots <walk_slots.rst>`_
   * - route-14
     - 3657742 from a clean checkout (48 slots, frozen RTL)
     - ECO, finish, GDS, views, hand-off; whole sign-off signoff-6, SIGNOFF PASS; release-1
     - +10.6 (sign-off)
     - 0
     - +2.1 at FF
     - not recorded
     - 0 after the ECO, 0 in sign-off
     - 84,848
     - 61.93 % of 64,474 um2
     - `release 1.0 <release_1.0.rst>`_
   * - place-14
     - uncommitted tree on fe1ee1a (spares, ties)
     - placement
     - -569.4
     - -4.7
     - 18.0
     - not routed
     - not routed
     - 82,003
     - 61.25 % of 64,474 um2
     - `spares <spares.rst>`_
   * - place-15
     - uncommitted tree on fe1ee1a (short rows skipped)
     - placement
     - -163.2
     - -3.3
     - 19.5
     - not routed
     - not routed
     - not recorded
     - not recorded
     - `spares <spares.rst>`_
   * - place-16
     - uncommitted tree on fe1ee1a (repair after legalizing)
     - placement
     - +28.5
     - 0
     - 19.5
     - not routed
     - not routed
     - not recorded
     - not recorded
     - `spares <spares.rst>`_
   * - route-15
     - uncommitted tree on fe1ee1a (intake cells, scan inputs at their pins)
     - ECO, finish
     - +15.0 (flow)
     - 0
     - +2.0 at FF (flow)
     - 0
     - 6 after the ECO
     - 84,748
     - 61.89 % of 64,474 um2
     - `spares <spares.rst>`_
   * - route-16
     - 22e172e
     - ECO with marker reroute, finish
     - +15.0 (flow)
     - 0
     - +2.0 at FF (flow)
     - 0
     - 0 after the ECO
     - 84,748
     - 61.89 % of 64,474 um2
     - `spares <spares.rst>`_
   * - route-17
     - 18ebea4 from a clean checkout
     - ECO, finish, GDS, views; whole sign-off signoff-7, stopped after its slack check failed
     - not recorded (run stopped)
     - 0
     - -1.3 at FF, mem_rsp_data[35] into line-buffer macro 0
     - 0
     - 0 after the ECO
     - 84,748
     - 61.89 % of 64,474 um2
     - `release 1.1 <release_1.1.rst>`_
   * - route-18
     - 6336d85 in the same checkout (ECO with a 4 ps hold floor)
     - ECO, finish, GDS, views, hand-off; whole sign-off signoff-8
     - +20.1 (sign-off)
     - 0
     - +2.7 at FF (sign-off)
     - 0
     - 0 after the ECO, 0 in sign-off
     - 84,818
     - 61.90 % of 64,474 um2
     - `release 1.1 <release_1.1.rst>`_
   * - change-1
     - 6336d85, test change on route-18
     - metal-only change routed on M1 to M3; its own whole sign-off, SIGNOFF FAIL on power, ir and record (configuration)
     - +20.1 (sign-off)
     - 0
     - +3.3 at FF (sign-off)
     - not applicable
     - 0 router violations
     - 84,748
     - 61.89 % of 64,474 um2
     - `release 1.1 <release_1.1.rst>`_
   * - rel17
     - a5b2d73 from a fresh clone, one ``make signoff``
     - the whole flow, project checks, whole sign-off signoff-9 (--record); layout byte for byte route-18's
     - +20.1 (sign-off)
     - 0
     - +2.7 at FF (sign-off)
     - 0
     - 0 after the ECO, 0 in sign-off
     - 84,818
     - 61.90 % of 64,474 um2
     - `release 1.1 <release_1.1.rst>`_
   * - change-2
     - a5b2d73, test change on rel17's build
     - metal-only change routed on M1 to M3; its own whole sign-off, SIGNOFF PASS (--record)
     - +20.1 (sign-off)
     - 0
     - +3.3 at FF (sign-off)
     - not applicable
     - 0 router violations
     - 84,818
     - 61.90 % of 64,474 um2
     - `release 1.1 <release_1.1.rst>`_
   * - trial-1150
     - 3e152e1 at 869 ps
     - global route, the 1.1 flow at the 1.15 GHz grade's period
     - -75.1 (869 ps)
     - -27.9
     - -3.8 (SS), -10.2 (FF)
     - 192 congested cells
     - not routed
     - 88,010
     - 62.42 % of 64,474 um2
     - `placed trial at 869 ps <trial_1150.rst>`_
   * - a1
     - 5ed01eb on 3e152e1 (high repair effort)
     - ECO, stopped as its reroutes diverged
     - -30.0 at global route, -38.1 routed (869 ps)
     - -3.6 at global route
     - -4.3 (SS), -8.7 (FF) at global route
     - 192 congested cells
     - 101 after detailed route, 78 after three ECO reroutes
     - not read
     - 62.55 % at global route
     - `closure at 869 ps <closure_1150.rst>`_
   * - a3
     - uncommitted tree, 41de16e but the SLVT step
     - finish
     - +10.2 (869 ps), +0.2 before the ECO
     - 0
     - +4.0 at FF
     - 106 congested cells
     - 2 after detailed route, 0 after the ECO
     - 83,703
     - 62.05 % of 64,474 um2 (SLVT 26.3 %)
     - `closure at 869 ps <closure_1150.rst>`_
   * - a4
     - 41de16e
     - ECO, stopped on 91 router markers
     - -18.2 at global route, +9.6 in the ECO (869 ps)
     - -1.2 at global route
     - +2.2 in the ECO
     - 118 congested cells
     - 164 after detailed route
     - not read
     - not read
     - `closure at 869 ps <closure_1150.rst>`_
   * - a5
     - c9bff78 (18 um line-buffer channel)
     - finish
     - +11.4 (869 ps, layout tool)
     - 0
     - +4.1 at FF
     - 54 congested cells
     - 0 after detailed route and the ECO
     - 85,584
     - 62.18 % of 64,474 um2 (SLVT 21.2 %)
     - `closure at 869 ps <closure_1150.rst>`_
   * - a6
     - 240e4b0 (no full adder)
     - finish; sign-off slack and electrical at 869 ps
     - +3.1 (layout tool), +2.2 (sign-off, 869 ps)
     - 0
     - +4.0 at FF (sign-off)
     - 14 congested cells
     - 0
     - 84,157
     - 61.88 % of 64,474 um2
     - `closure at 869 ps <closure_1150.rst>`_
   * - a7
     - a6 with 20 ps of setup in hand
     - finish
     - +9.3 (layout tool, 869 ps)
     - 0
     - +4.2 at FF
     - not read
     - 0
     - 84,473
     - 61.88 % of 64,474 um2
     - `closure at 869 ps <closure_1150.rst>`_
   * - a8
     - a7 with spare groups on a 35 um grid
     - finish; sign-off slack at 869 ps
     - +0.2 (layout tool), +1.9 (sign-off, 869 ps)
     - 0
     - +3.9 at FF (sign-off)
     - not read
     - 0
     - 85,031
     - 62.04 % of 64,474 um2
     - `closure at 869 ps <closure_1150.rst>`_
   * - a10
     - 37e615b (line-buffer clock 10 ps ahead), checksum c082554
     - finish, project checks, whole sign-off at both grades (so-1150, so-1050)
     - +3.5 (layout tool, 869 ps)
     - 0
     - +4.1 at FF (layout tool)
     - not read
     - 0
     - 84,361
     - 62.13 % of 64,474 um2
     - `release 1.2 <release_1.2.rst>`_
   * - so-1150, so-1050
     - 37e615b (run a10), checksum c082554
     - whole sign-off at 869 ps and at 952 ps, both SIGNOFF PASS with 28 passed (--record)
     - +4.9 (869 ps), +47.4 (952 ps), sign-off
     - 0
     - +4.1 at FF (sign-off)
     - not applicable
     - 0 in sign-off's routing check
     - 84,361
     - 62.13 % of 64,474 um2
     - `release 1.2 <release_1.2.rst>`_
   * - rel19
     - e5301a0 from a fresh clone, one ``make signoff SIGNOFF_ARGS=--release``
     - the whole flow, project checks, whole sign-off of both configurations with the release bars, SIGNOFF PASS with 29 passed each; every recorded figure equal to so-1050's and so-1150's
     - +47.4 (952 ps), +4.9 (869 ps), sign-off
     - 0
     - +4.1 at FF (sign-off)
     - not applicable
     - 0 in sign-off's routing check
     - 84,361
     - 62.13 % of 64,474 um2
     - `release 1.2 <release_1.2.rst>`_
   * - change-1050
     - c082554, test change on a10's build
     - metal-only change routed on M1 to M3; whole sign-off under the specification's limits, SIGNOFF PASS with 29 passed (--record)
     - +47.4 (sign-off, 952 ps)
     - 0
     - +4.1 at FF (sign-off)
     - not applicable
     - 0 router violations
     - 84,361
     - 62.13 % of 64,474 um2
     - `release 1.2 <release_1.2.rst>`_
   * - change-1150
     - c082554, test change on a10's build
     - the same change's whole sign-off under the 1.15 GHz grade's limits, SIGNOFF PASS with 29 passed (--record)
     - +4.9 (sign-off, 869 ps)
     - 0
     - +4.1 at FF (sign-off)
     - not applicable
     - 0 router violations
     - 84,361
     - 62.13 % of 64,474 um2
     - `release 1.2 <release_1.2.rst>`_
   * - b1
     - 6295694 (the ``ROOT_BASE`` and core reset repairs)
     - finish, project checks of ``make signoff``
     - +15.0 (layout tool, 869 ps); -14.1 routed before the ECO
     - 0
     - +4.0 at FF (layout tool)
     - not read
     - 0
     - 86,764
     - 62.33 % of 64,474 um2
     - `b1 <b1.rst>`_
   * - b1-1050
     - 6295694 (run b1)
     - whole sign-off at 952 ps, SIGNOFF PASS with 28 passed (--record)
     - +57.0 (sign-off)
     - 0
     - +3.9 at FF (sign-off)
     - not applicable
     - 0 in sign-off's routing check
     - 86,764
     - 62.33 % of 64,474 um2
     - `b1 <b1.rst>`_
   * - b1-1150
     - 6295694 (run b1)
     - whole sign-off at 869 ps, SIGNOFF PASS with 28 passed (--record)
     - +14.5 (sign-off)
     - 0
     - +3.9 at FF (sign-off)
     - not applicable
     - 0 in sign-off's routing check
     - 86,764
     - 62.33 % of 64,474 um2
     - `b1 <b1.rst>`_
   * - b2
     - 47cd556 (RTL of 7564c19, the ECO's capture delays)
     - flow from synthesis to the finish, project checks of ``make signoff``
     - +8.0 (layout tool, 869 ps); -41.3 routed before the ECO
     - 0
     - +4.1 at FF (layout tool)
     - not read
     - 0
     - 85,020
     - 62.16 % of 64,474 um2
     - `b2 <b2.rst>`_
   * - b2-1050
     - 47cd556 (run b2)
     - whole sign-off at 952 ps, SIGNOFF PASS with 28 passed (--record)
     - +49.1 (sign-off)
     - 0
     - +4.1 at FF (sign-off)
     - not applicable
     - 0 in sign-off's routing check
     - 85,020
     - 62.16 % of 64,474 um2
     - `b2 <b2.rst>`_
   * - b2-1150
     - 47cd556 (run b2)
     - whole sign-off at 869 ps, SIGNOFF PASS with 28 passed (--record)
     - +6.6 (sign-off)
     - 0
     - +4.1 at FF (sign-off)
     - not applicable
     - 0 in sign-off's routing check
     - 85,020
     - 62.16 % of 64,474 um2
     - `b2 <b2.rst>`_

The first run of the sign-off mutant check, on commit 85ee5d7, is recorded in
`mutants.rst <mutants.rst>`_ (23 of 30 and 13 of 20 caught, both under their
bars). The same file records the run on the RTL of ef40352 at 48 walk slots,
where the new tests and the slots run bring it to 28 of 30 and 17 of 20, over
both bars, and the run of signoff-4, with 29 of 30 and 17 of 20.

``signoff.csv`` holds the main figures of the last passing whole sign-off
runs: b2-1050 for ``tinian_ptw`` and b2-1150 for ``tinian_ptw_1150``, both of
run b2 at commit 47cd556, and change-1050 for ``tinian_ptw_id_change`` and
change-1150 for ``tinian_ptw_id_change_1150``, the change routed on release
1.2's layout a10 in the worktree of c082554. The sign-off command writes it
with ``--record``, and every later whole run compares its figures with it.
Release 1.2's rows for the block, from so-1050 and so-1150, are in the file at
commit e5301a0, where rel19's ``--release`` runs found every figure of both
block configurations equal, and b1's at commit d3abe0a. b2-1150 and b2-1050
were run with ``--record`` because the layout is new, with its wire length
3.4% over b1's and its setup slack at 869 ps 6.6 ps against 14.5 ps, outside
the comparison's 2%. The file is not edited by hand.
