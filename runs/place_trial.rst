Trial synthesis and placement
=============================

These runs took the full-size block (64 walk slots, 16 directory memories,
3 slot-state memories, 2 line-buffer memories, the TAP and the BIST engine)
from RTL through synthesis at 952 ps, the floorplan, the scan swap, global
placement with the chains stitched, and placement repair. Timing is the
functional mode at SS with ideal clocks, OCV derates and 30 ps of setup
uncertainty, estimated from placement.

Cell count and walk slots
-------------------------

The first synthesis (commit 008cb13) gave 72,346 cells and 14,506 registers
at 64 walk slots. Placement with scan flops and repair buffers brought that
to 89,037 cells, leaving out 9,457 tap cells. The slot table alone is about
19,700 cells, so one slot costs about 310 cells with its share of the
compare, the allocation and the 64-way selects.

The specification allows 16 to 64 slots, and 64 is the most, so the count cannot move
up. At place-3 the block has 85,684 placed cells, 7% over the estimate of
about 80,000. Fewer slots would come nearer: by the cost above, about 48
slots would give about 80,700 placed cells, at one walk every 10.6 cycles,
which the goal (interval times slots at most 512) allows. This landing keeps
64 slots, because 48 has not been through the testbench; the choice stays
open in ``signoff/pending``.

place-1: outline too small
--------------------------

The trial outline, a core of 354.24 x 174.96 um (61,978 um2), held 64.9% at
placement, above the 63% that the routed layout must reach. The tree, hold
buffers and routing repair add more, so the core grew to 365.04 x 180.36 um
(65,839 um2), a die of 369.36 x 184.68 um at 2:1. place-3 then reads 60.6%,
which leaves about 2.4 points for the tree and repair before the routed
figure reaches 63%. A routed run fixes the outline before it is frozen.

place-1 and place-2: the compare on the output paths
----------------------------------------------------

The worst paths of place-1 (-137.1 ps) and place-2 (-130.7 ps) started at a
slot's page number, went through the invalidation compare to that slot's
poison bit, and then through a 64-way select by a registered slot number
into registers of other units:

::

  u_slots.g_slot[21].vpn_q[39]  ->  g_rsp[0].u_rsp_port.out_slot_q[0]     -136.0 ps
  u_slots.g_slot[21].vpn_q[39]  ->  u_slots.g_slot[53].at_port_q         -137.1 ps
  u_slots.g_slot[63].vpn_q[27]  ->  u_slot_state.pend_valid_q[1]         -130.7 ps

The response output register now loads its data and slot number whenever a
source is offered, and only its valid bit waits for the poison. The slot
table takes the at-port bit from the registered output. The pending resolve
writes take the poison a cycle late, which is safe because the slot table
masks the held bits set in the poison cycle itself. These endpoints left the
list of failing paths.

place-3: what is left
---------------------

With those fixes the failing endpoints fall into two groups:

.. list-table:: Worst slack by stage at place-3 (func, SS)
   :header-rows: 1

   * - stage
     - worst slack (ps)
     - worst path
   * - lookup cycle 1 (port register to macro address)
     - +116.6
     - ``g_req[1].u_req_port.vpn_q`` to bank 3 way 3 ``addr_in``
   * - lookup cycle 2 (macro read, compare, check bits)
     - +18.6
     - bank 0 way 2 ``rd_out`` to ``frame_q``
   * - lookup cycle 3 (to the centre, resolve)
     - +498.5
     - bank 3 ``frame_q`` to ``u_lookup.resolve_frame_q``
   * - invalidation register to the slots
     - +37.8
     - ``u_inval.data_q`` to a slot's ``level_q``
   * - slot state update
     - -77.7
     - a slot's ``vpn_q`` to its own ``level_q``
   * - walk take and commit
     - -144.8
     - a slot's ``level_q`` to ``u_walk.commit_entry_q``
   * - request port inputs
     - +102.6
     - ``req3_valid`` to the lookup arbiter
   * - response port outputs
     - +101.1
     - ``out_q`` to ``rsp3_entry``
   * - memory response inputs
     - +122.9
     - ``mem_rsp_valid`` to the intake register
   * - invalidation port inputs
     - +35.9
     - ``inv_data[70]`` to the decoded compare mask

Of 359 failing endpoints, 290 are slot-state registers (``level_q``,
``perm_q``, ``restart_level_q``, ``phase_q``, ``held_q``) and 64 are
``u_walk.commit_entry_q``. Both come from the same cause: each slot's
``vpn_q`` and ``level_q`` feed both the slot's own compare and the 64-way
selects of the walk engine and the memory port, so the placer drives them
through chains of small inverters (slews of 130 to 140 ps in the reports).
The take path adds the level select of the arriving slot, an 8-way select of
the 512-bit line, and the entry decode.

The next changes are in the RTL: keep the entry index of each outstanding
read beside the slot (3 bits, written at read issue) so that the take stage
selects with one registered value, and give the walk engine and the memory
port their own copies of the slot fields that they select, so that the
compare keeps its loads local. The target is a placed WNS no worse than
-48 ps; place-3 misses it by 97 ps, and the miss stands in
``signoff/pending``.

Other figures of place-3
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells, registers
     - 71,935, 14,539
   * - placed cells (no taps), flops
     - 85,684, 14,539 (14,489 scan flops)
   * - cell area, tap area, macro area
     - 12,970.9 um2, 281.5 um2, 26,667.3 um2
   * - utilization
     - 60.63%
   * - Vt mix
     - LVT 24.0%, RVT 59.1%, SLVT 16.9%
   * - scan chains
     - 16 chains of 905 to 906 flops
   * - shift and mbist WNS
     - +4,806.5 ps and -144.8 ps (the same paths as func)
   * - hold WNS (ideal clocks)
     - +19.3 ps

Not run: clock tree, routing, extraction and every later stage, so hold,
overflow and DRC are not known. The Liberty views of the memories are typical
only, so memory timing is an estimate with a 10% derate.
