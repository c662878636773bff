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
differently at each size. 52 slots come nearest the estimate (81,070 cells,
1.3% over), so ``WALK_SLOTS`` is 52. The sustained run then gives 9.788 cycles
a walk, and 9.788 x 52 = 509 cycles against the limit of 512.

The worst path at 48 slots ran from a slot's page number through the
invalidation compare and the poison into the queue valid bits of response
port 0 (-121.7 ps). At 52 and 56 slots the same path closed within 28 ps, so
the slack of this path at placement moves by about 100 ps with the placement
alone. The fan-out of the slot fields stays the cause to remove in the RTL,
and placed slack is judged again after the clock tree.
