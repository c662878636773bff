Placed trial at 869 ps
======================

Run trial-1150 took the flow of release 1.1, unchanged but for its
constraints, through synthesis, the floorplan, placement, the clock tree and
global route at the 1.15 GHz grade's ``clk`` period of 869 ps
(``constraints/grades.sdc``; commit 3e152e1, the class report as in the
commit that adds this record). Scan flops, the clock gates, the 5% OCV
derates, the 10% on the memories and 30 ps of setup and 8 ps of hold
uncertainty are in, as in every run. Nothing else was changed first, so
that each failing class could be read at its cause before any fix.

Synthesis at 869 ps gave 69,895 cells and 16,529 registers, against 68,866
at 952 ps. The placed block has 84,993 cells (61.53%, 12.1% SLVT); at global
route it has 88,010 (62.42%, LVT 20.7%, RVT 58.8%, SLVT 20.5%), against
84,691 (61.88%, 16.3% SLVT) for release 1.1 at the same stage.

Failing endpoints by class
--------------------------

``make path-classes`` sorts every endpoint that misses, with its worst path,
into the classes of the grade's closure, by the names of the path's ends
(``flow/report_classes.tcl``). The functional mode at SS; the BIST mode
differs only by its BIST class.

.. list-table:: Setup at SS, func, on the placement (ideal clocks)
   :header-rows: 1

   * - class
     - endpoints
     - worst (ps)
     - total (ps)
   * - input port: memory
     - 11
     - -5.6
     - -11.6
   * - input port: request and response
     - 4
     - -3.9
     - -10.3
   * - directory read
     - 9
     - -3.7
     - -17.7

Hold at FF on the placement: 275 endpoints of the line intake's data (the
memory response data pins into the line-buffer pair) miss by up to
-12.7 ps, before its delay cells are placed at the clock tree stage.

.. list-table:: Setup at SS, func, at global route (propagated clocks): 1,468 endpoints miss, worst -75.1 ps
   :header-rows: 1

   * - class
     - endpoints
     - worst (ps)
     - total (ps)
     - worst path
   * - memory port stage (slot pick into the request stage)
     - 97
     - -75.1
     - -3,469.8
     - ``u_slots.g_slot[12].need_read_q`` to ``u_mem_port.stage_vpn_q[22]``
   * - clock gate enables in the request copy
     - 33
     - -70.1
     - -718.5
     - ``u_slots.g_slot[34].valid_q`` to ``u_request_copy.g_slot[22]`` gate
   * - directory write and address
     - 50
     - -67.8
     - -746.5
     - ``g_req[1].u_req_port.ctx_q[4]`` to a directory macro's ``addr_in[4]``
   * - invalidation compare and poison
     - 32
     - -65.6
     - -407.4
     - ``g_req[1].u_req_port.taken_q`` to ``u_mem_port.stage_poison_q``
   * - input port: memory (response tag into the walk queue)
     - 441
     - -55.0
     - -10,748.2
     - ``mem_rsp_tag[6]`` to ``u_walk.queued_q[36]``
   * - walk engine
     - 40
     - -53.7
     - -709.0
     - ``u_walk.read_slot_q[3]`` to ``u_walk.commit_tag_q[24]``
   * - slot state
     - 26
     - -51.9
     - -699.1
     - ``u_slots.g_slot[40].need_read_q`` to a slot-state macro's ``addr_in[3]``
   * - output port: memory
     - 1
     - -47.5
     - -47.5
     - ``u_reset_sync.stage2_q`` to ``mem_req_valid``
   * - clock gate enables in the slot table
     - 11
     - -47.3
     - -236.7
     - ``u_slots.g_slot[33].valid_q`` to ``u_slots.g_slot[29]`` gate
   * - clock gate enables in the slot state
     - 4
     - -46.7
     - -99.5
     - ``u_inval.data_q[5]`` to a pending-word gate
   * - line intake: data
     - 178
     - -44.9
     - -2,802.1
     - ``mem_rsp_data[372]`` to ``wd_in[116]`` of line buffer 1
   * - slot table, other
     - 410
     - -42.8
     - -5,174.4
     - ``u_slots.g_slot[43].parked_q`` to ``u_slots.g_slot[5].parked_q``
   * - line intake: write enable
     - 4
     - -36.8
     - -117.9
     - ``u_walk.head_q[0]`` to ``ce_in`` of line buffer 1
   * - response ports' registers
     - 14
     - -33.8
     - -281.2
     - ``u_slots.g_message[0].base_q[15]`` to ``g_rsp[2].u_rsp_port.entry_stale_q[3]``
   * - directory read
     - 83
     - -31.2
     - -964.2
     - a directory macro's ``rd_out[36]`` to ``g_bank[2].u_bank.frame_q[30]``
   * - line intake: row select
     - 12
     - -30.6
     - -324.7
     - ``mem_rsp_tag[6]`` to ``addr_in[0]`` of line buffer 1
   * - output port: request and response
     - 7
     - -27.1
     - -117.7
     - ``g_rsp[3].u_rsp_port.out_q[114]`` to ``rsp3_entry[50]``
   * - input port: request and response
     - 12
     - -22.8
     - -164.5
     - ``rsp1_ready`` to ``u_lookup.last_grant_q[1]``
   * - clock gate enable in a response port
     - 1
     - -11.6
     - -11.6
     - ``rsp2_ready`` to a gate of ``g_rsp[2]``
   * - BIST (BIST mode)
     - 6
     - -8.5
     - -37.6
     - ``u_mbist.expect_q`` to a line-buffer fail flag
   * - input port: invalidation
     - 6
     - -6.8
     - -19.4
     - ``inv_data[50]`` to ``u_slots.g_message[0].compare_mask_q[16]``

Hold at FF at global route: 186 endpoints miss, 158 of them line intake data
(worst -10.2 ps), 21 request port inputs (-9.7 ps), 4 invalidation inputs
(-9.5 ps), one memory input and two scan inputs; the ECO's hold repair on
extracted wires mends these on the 952 ps layout.

Where the time goes
-------------------

The layout tool's report of failing paths splits each path at global route
into logic, buffers, wire and clock skew. Averages over the failing ends:

.. list-table::
   :header-rows: 1

   * - ends
     - count
     - slack
     - clock skew
     - logic
     - buffers
     - wire
     - wire at best
   * - register to register
     - 758
     - -16.5
     - -76.6
     - 365.3
     - 124.9
     - 163.0
     - 32.3
   * - clock gate enables
     - 49
     - -21.8
     - -210.7
     - 263.0
     - 57.5
     - 124.1
     - 43.3
   * - input ports
     - 662
     - -22.1
     - -71.0
     - 141.1
     - 116.8
     - 58.3
     - 39.7

Three causes stand out:

- Clock gates clocked early. The 48 slot request gates drive 98 registers
  each, whose clock arrives at 403 to 428 ps at SS, but the gates themselves
  are clocked at 118 to 199 ps: the tree balances the gated branches with
  delay below the gate, so each enable loses the whole of it, and the gate's
  own setup is 78 to 95 ps at SS.
- Skew and OCV on the tree. The mean clock arrival is 418.7 ps at SS on
  global routes (371.0 ps at the clock tree stage). The 5% derates, early and
  late, take about 40 ps from every port path, whose reference is the mean
  and not a shared branch, and the uncommon part of each register path. The
  failing register paths lose 76.6 ps on average to skew and derate.
- Wire. The failing register paths carry 163 ps of wire where the best
  placement of their ends would give 32 ps: wires run 3 to 7.6 times the
  distance between their ends, for instance the taken flag of request port 1,
  whose 411 um net to the request stage's poison bit spans 55 um.

Drop at 869 ps on the placement
-------------------------------

``make power GRADE=1150`` on the placed netlist (wires estimated from the
placement, the virus run at 0.869 ns) gave 80.28 mW over the instances;
``make ir GRADE=1150`` adds the grade's SRAM power (3.29, 1.65 and 2.74 mW)
and analyses 1.25 times the whole, 179.18 mW, with M8 and M9 15% above the
extraction rules:

::

  PASS VDD worst drop 15.13 mV (2.16 %, limit 3 %) at u_slot_state.g_sram[0].u_sram.u_macro (348.2, 99.4)
  PASS VSS worst drop 18.66 mV (2.67 %, limit 3 %) at g_bank[0].u_bank.g_way[1].u_sram.u_macro (35.2, 44.1)

The placement has no clock tree yet, whose buffers took the worst VDD point
of release 1.1's final layout (2.35%), so this is an early figure.
