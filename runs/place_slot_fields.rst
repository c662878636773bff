Placement at 48 slots: slot fields and the compare
==================================================

These runs placed the block at 48 walk slots, with the same flow and outline
as place-3. Timing is the functional mode at SS with ideal clocks, estimated
from placement, as in the other trial runs. All four runs are uncommitted
trees on ef40352.

place-4: the compare leaves the fence
-------------------------------------

At 48 slots the take stage no longer failed (+21.6 ps to
``u_walk.commit_entry_q``), but 40 endpoints still did, and every one of them
started at one slot's page number:

::

  u_slots.g_slot[37].vpn_q[33]  ->  g_rsp[0].u_rsp_port.entry_valid_q[1]   -121.7 ps
  u_slots.g_slot[37].vpn_q[33]  ->  u_walk.commit_squash_q                 -87.5 ps
  u_slots.g_slot[37].vpn_q[33]  ->  u_slots.g_slot[37].phase_q[1]          -35.5 ps

The flop's output went through two inverters with slews of 156 and 149 ps
and reached the compare 280 ps after the clock. It also fed the walk
engine's field select and the memory port's slow-path select, about 40 um
west of the fence. Synthesis optimizes across the module borders, and it
left the compare of that slot in cells that belong to no module, so the
fence did not hold them and placement put them beside the selects. The
compare then ended 150 ps late, and the poison went on to the response
queues, the take stage and the slot's own next state.

Three changes were made in the RTL, and each run added one:

#. place-7: ``u_request_copy`` keeps a second page number and context of
   every slot, written at allocation. The walk engine and the memory port
   select from it, so the slot flops drive only their compare. The walk
   engine keeps the level and the entry index of each slot's read, written
   when the read loads, and registers them with the slot number of the take.
   The entry select and ``commit_level_q`` then start from registers.
#. place-8: ``u_slots`` keeps four copies of the message register, each for
   a quarter of the slots, loaded with the register in ``u_inval``. Every
   input of a compare is then a flop of the slot table.
#. place-9: each response port looks up the poison of its queue head by the
   head's registered slot and applies it last, to the output register's valid
   bit alone. An offered head leaves the queue whether it loads or is
   poisoned, which is what the queue did before.

place-7 failed by 51.8 ps on the path from a slot's page number to the
response queues (20 endpoints). place-8 brought those paths to -11.9 ps, but
a full adder cell of the bank 2 syndrome tree was left driving a long wire
(slew 270 ps), and 48 bank endpoints failed by up to 62.1 ps. That path did
not change in the RTL, and it passes with +35.8 ps in place-9, so it is
placement noise on a path with little margin.

Results
-------

.. list-table:: Worst slack by stage (func, SS, ps)
   :header-rows: 1

   * - stage
     - place-4
     - place-9
   * - lookup cycle 1 (port register to macro address)
     - +90.2
     - +98.2
   * - lookup cycle 2 (macro read, compare, check bits)
     - +24.6
     - +35.8
   * - lookup cycle 3 (to the centre, resolve)
     - +291.6
     - +307.6
   * - invalidation register to the slots
     - +85.4
     - +57.1
   * - slot state update
     - -35.5
     - +33.0
   * - walk take
     - -87.5
     - +43.9
   * - walk commit
     - +90.8
     - +102.5
   * - compare and poison to the response queues
     - -121.7
     - +14.2
   * - request port inputs
     - +93.7
     - +80.1
   * - response port outputs
     - +89.3
     - +122.8
   * - memory response inputs
     - +96.1
     - +21.9
   * - memory request outputs
     - +77.7
     - +181.3
   * - ``mem_req_ready`` to the slots
     - +17.6
     - +29.1
   * - invalidation port inputs
     - +85.3
     - +72.3

.. list-table::
   :header-rows: 1

   * - figure
     - place-4
     - place-9
   * - synthesized cells, registers
     - 60,835, 12,523
     - 65,440, 16,185
   * - placed cells (no taps)
     - 74,788
     - 78,202
   * - utilization
     - 57.13%
     - 59.17%
   * - Vt mix
     - LVT 23.1%, RVT 64.0%, SLVT 13.0%
     - LVT 16.6%, RVT 71.3%, SLVT 12.1%
   * - setup WNS, TNS
     - -121.7 ps, -2.44 ns
     - +14.2 ps, 0
   * - failing endpoints
     - 40
     - 0
   * - hold WNS (ideal clocks)
     - +19.8 ps
     - +16.4 ps
   * - shift WNS
     - +4,801.3 ps
     - +4,806.7 ps

The worst path of place-9 is the request being written into its slot. It
runs from a request port's ``taken_q`` through the port select, the compare
of the request and ``poison_now`` of the new slot to the valid bit of a queue
entry in response port 3 (+14.2 ps). The memory response tag now selects the read
record on its way into ``take_level_q`` and ``take_entry_q``, which costs
that input 74 ps of its margin (+21.9 ps).

The changes add 3,662 flops: 2,928 in ``u_request_copy``, 288 for the read
records, 6 beside the take slot and 440 for the message copies. The placed
block stays under the planned 80,000 cells.

Not checked
-----------

The clock tree, routing, extraction and every later stage were not run, so
the figures above are estimates with ideal clocks. The memory timing rests on
the typical-only macro models with a 10% derate. Equivalence of the new
netlist was not checked. The testbench (11 runs), the 16 unit tests, the
floorplan check and the sign-off command's early checks were run on this
tree.
