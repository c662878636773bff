Walk slots
==========

The specification plans about 80,000 placed cells and lets ``WALK_SLOTS`` take
any value from 16 to 64. The first synthesis at 64 slots gave 72,346 cells,
and placement at 64 slots (run place-3) held 85,684 cells, 7% over the
estimate. These runs placed the block at 48, 52 and 56 slots on the same
floorplan and flow, with the memory-port change of commit c221c12 in all three.

.. list-table:: Cell count and placed timing by slot count (func, SS, ideal clocks)
   :header-rows: 1

   * - run
     - commit
     - slots
     - synthesized cells
     - registers
     - placed cells
     - utilization
     - setup WNS (ps)
     - setup TNS (ns)
   * - place-3
     - 85ee5d7
     - 64
     - 71,935
     - 14,539
     - 85,684
     - 60.63 %
     - -144.8
     - -16.6
   * - place-4
     - ef40352
     - 48
     - 60,835
     - 12,523
     - 74,788
     - 57.13 %
     - -121.7
     - -2.4
   * - place-5
     - this record's commit
     - 52
     - 65,756
     - 13,027
     - 81,070
     - 58.15 %
     - -27.5
     - -0.1
   * - place-6
     - this record's commit with 56 slots
     - 56
     - 67,651
     - 13,531
     - 84,060
     - 58.73 %
     - -20.5
     - -0.1

Placed cells leave out the 9,652 tap cells. The count does not follow the
slots in a straight line, because repair buffers the compare and the selects
differently at each size. At this point 52 slots came nearest the estimate
(81,070 cells, 1.3% over), so ``WALK_SLOTS`` was set to 52.

The worst path at 48 slots ran from a slot's page number through the
invalidation compare and the poison into the queue valid bits of response
port 0 (-121.7 ps). At 52 and 56 slots the same path closed within 28 ps, so
the slack of this path at placement moves by about 100 ps with the placement
alone. The RTL changes of `slot fields <place_slot_fields.rst>`_ (runs place-7
to place-9) then removed the cause.

Count again with the slot-field copies
--------------------------------------

The request copy, the read records and the message copies add about 3,600
flops, so the count was taken again on the merged RTL.

.. list-table:: Cell count with the slot-field copies (func, SS, ideal clocks)
   :header-rows: 1

   * - run
     - slots
     - synthesized cells
     - registers
     - placed cells
     - utilization
     - setup WNS (ps)
     - setup TNS (ns)
   * - place-9
     - 48
     - 65,440
     - 16,185
     - 78,202
     - 59.17 %
     - +14.2
     - 0
   * - place-10
     - 50
     - 65,605
     - 16,571
     - 79,015
     - 59.51 %
     - -18.2
     - -0.1
   * - place-11
     - 52
     - 67,312
     - 16,957
     - 81,403
     - 59.98 %
     - +11.0
     - 0

50 slots come nearest the estimate (79,015 placed cells, 1.2% under), so
``WALK_SLOTS`` is 50. The sustained run gives 10.18 cycles a walk, and
10.18 x 50 = 509 cycles against the limit of 512. All 16 unit tests and all
11 testbench runs pass at 50 slots. The -18.2 ps of place-10 is within the
-48 ps aimed at before the clock tree, and its worst path is again the
request compare into the response queue valid bits, whose slack moves by
about 30 ps from one placement to the next.

Count again on the RTL of the line intake
-----------------------------------------

The line intake (commits 95f41b0 to f59b405) added the take queue, the park
numbers and the hold cells of the 512 data bits, and at 50 slots the
placement grew to 83,170 cells, 4% over the estimate. The count was taken
again on the frozen RTL with the released flow and floorplan, changing only
``WALK_SLOTS``. Setup slack here is the placement report's, with ideal
clocks and the layout constraints, whose worst path at 46 and 50 slots is a
recovery check of the TAP reset that the clock tree stage closes.

.. list-table:: Cell count on the RTL of the line intake (placement)
   :header-rows: 1

   * - slots
     - synthesized cells
     - placed cells
     - flops
     - utilization
     - setup WNS (ps)
   * - 46
     - 66,221
     - 78,497
     - 16,113
     - 60.58 %
     - -361.5
   * - 48
     - 67,086
     - 80,061
     - 16,529
     - 60.99 %
     - -47.2
   * - 50
     - 68,937
     - 83,170
     - 16,945
     - 61.58 %
     - -324.8

48 slots come nearest the estimate (80,061 placed cells, 0.1% over), so
``WALK_SLOTS`` is 48 from commit 3657742. The slot turn stays at 510 cycles,
and the sustained run gives 10.625 cycles a walk (10.625 x 48 = 510). The
48-slot flow run to the finish stage reached +10.3 ps of setup and +2.1 ps
of hold after its ECO in the layout tool's own timing, against +2.0 and
+2.1 ps at 50 slots. The resets run then failed on a bench check that
expected the memory tag's epoch to differ from that of the last read after
any number of core resets. Twelve resets passed without a read, so the epoch
was rightly unchanged. The check now expects one toggle for each reset since
the last read. The whole sign-off of 48 slots is the release run
(``release_1.0.rst``).
