Global route: the poison leaves the far units
==============================================

These runs took the block at 50 walk slots through synthesis, floorplan,
placement, clock tree and global route. Timing is the functional mode at SS
with propagated clocks and wires estimated from the global routes. groute-3
ran on commit 2a81f76, and the later runs are uncommitted trees on it.

groute-3: the compare reaches the ports
---------------------------------------

groute-3 failed setup on 77 endpoints. Nearly every failing path started at
a slot's page number or at a message register copy and ran through the
compare and ``poison_now`` into logic at the north edge:

::

  u_slots.g_message[2].base_q[6]  ->  u_mem_port.u_stage_gate.u_icg (ENA)    -134.9 ps
  u_slots.g_slot[38].vpn_q[13]    ->  g_rsp[0].u_rsp_port.entry_valid_q[0]   -94.8 ps
  u_slots.g_message[2].level_q[0] ->  g_rsp[1].u_rsp_port.out_valid_q        -89.0 ps
  u_slot_state.g_pending[0].slot_q[0] ->  u_slot_state.g_sram[0] wd_in[38]   -54.8 ps

The compare ended about 1,040 ps into the launch cycle. From there the poison
went through a 50-way select and 130 ps of valid-bit logic into the queue
flops, whose clock arrives about 100 ps before that of the slot flops. The
slow-path stage gate sees its clock 280 ps before the flops, and its enable
carried the pick's poison. The slot-state macro inputs waited for the
registered poison select of the pending words and then for about 180 ps of
hold buffers.

Fix
---

The far units now take the poison into flags and act on it a cycle later, as
the plan describes under Late clears:

#. Each queue entry has a stale flag, set from the poison of its slot, and
   the entry counts as empty while the flag is set. The output register loads
   a poisoned head and is masked by the flag of the entry it came from.
#. The slow-path stage loads a poisoned pick and is cancelled by a flag in
   the next cycle. Its gate opens at each pick attempt, and the holding
   register's gate at each live stage.
#. A pending resolve word is written whether or not its slot was poisoned,
   and only its held bit and its drop take the registered poison.
#. The response ports select the finished-walk match of the slot table
   instead of ``poison_now``. It has no level, state or allocation terms.
#. The walk engine's take and the queue selects read their bit through a
   decoded select.

groute-4 had the first three changes and failed by 61.5 ps on 34 endpoints,
most of them the new stale flags and the slot flops. Two other changes were
tried and taken back. groute-5 loaded the message
copies through an enable instead of a clock gate. The gated page numbers of
the slots then arrived 500 to 560 ps into the cycle, and the run failed by
79.3 ps on 293 endpoints. groute-6 also loaded each slot's page number and
context through an enable, which added about 4,000 cells to the slot fence.
Global routing stopped on congestion (GRT-0116). groute-7, with the copies
gated again, failed by 170.3 ps on wires that the global routes detoured
around congestion (one BUFx3 stage of 394 ps), and the finished-walk match
followed.

Results
-------

.. list-table:: Failing endpoints by group at global route (func, SS)
   :header-rows: 1

   * - group
     - groute-3
     - groute-8
   * - ``u_mem_port.u_stage_gate.u_icg``
     - 1, -134.9 ps
     - passes
   * - ``g_rsp[*].u_rsp_port.entry_valid_q[*]``
     - 16, -94.8 ps
     - passes
   * - ``g_rsp[*].u_rsp_port.out_valid_q``
     - 4, -89.0 ps
     - passes
   * - ``u_mem_port.stage_valid_q``
     - 1, -86.3 ps
     - passes
   * - slot-state macro ``wd_in``, ``addr_in``, ``ce_in``
     - 16, -54.8 ps
     - 2, -22.9 ps (``addr_in``)
   * - ``u_walk.commit_squash_q``
     - 1, -50.6 ps
     - 1, -28.4 ps
   * - ``u_walk.commit_tag_q[*]``
     - 6, -50.1 ps
     - 4, -20.0 ps
   * - ``g_rsp[*].u_rsp_port.entry_stale_q[*]`` (new)
     - none
     - 12, -65.5 ps
   * - ``g_rsp[*].u_rsp_port.entry_reserved_q[*]``
     - passes
     - 2, -9.5 ps
   * - slot table flops (``poison_any``, ``need_read_q``, ``level_q`` and others)
     - 14, -16.4 ps
     - 1, -5.2 ps
   * - ``u_mem_port.stage_poison_q`` (new)
     - none
     - 1, -0.6 ps
   * - other groups (``u_inval.compare_mask_q``, the walk's take, bank scrub,
       the holding and output gates from the ready pins)
     - 18, -51.7 ps
     - passes

.. list-table::
   :header-rows: 1

   * - figure
     - groute-3
     - groute-8
   * - func setup WNS, TNS
     - -134.9 ps, -4.35 ns
     - -65.5 ps, -0.58 ns
   * - failing endpoints
     - 77
     - 23
   * - hold WNS at SS, FF (before the route stage's repair)
     - +7.6 ps, -37.9 ps
     - -28.4 ps, -15.8 ps
   * - synthesized cells
     - 65,605
     - 64,427
   * - cells at global route, utilization
     - not read
     - 92,990, 61.57%
   * - Vt mix at global route
     - not read
     - LVT 13.9%, RVT 70.5%, SLVT 15.6%

The worst path of groute-8 still starts at a slot's page number. It launches
at 571 ps, because the slot's request fields sit behind their clock gate,
while the stale flag at port 0 captures at 435 ps. The finished-walk match
ends at 1,129 ps, and about 100 ps of wire and 200 ps of select and flag logic
follow:

::

  u_slots.g_slot[34].vpn_q[9]  ->  g_rsp[0].u_rsp_port.entry_stale_q[1]   -65.5 ps

The paths that start at the queue's valid bits and stale flags pass by only
13 to 20 ps into the slot-state write data, so the select cannot move into
the next cycle.

Not checked
-----------

Detailed routing, extraction and every later stage were not run, and
equivalence was not checked. The timing from global routes moved by up to
100 ps between runs of similar RTL, so single-path figures are uncertain.
The memory timing rests on the typical-only macro models. The static drop
was not analysed again. The 16 unit tests, the testbench (12 runs), the
mutant check (28 of 30 and 17 of 20 caught), the four-state simulation of
the RTL and the floorplan check were run on the tree of groute-8. A new
survivor sits in the decoded select of the walk engine's take.

Clock-gate enables no longer depend on ``poison_now``. The request register,
install and pending-word gates of the memory port, walk engine and
slot-state unit still take the local compares with the message register in
``u_inval``.
