First routed layouts and sign-off runs
======================================

These runs took the full-size block (50 walk slots, all 21 memories) through
the clock tree, global and detailed routing, the ECO and the finish stage,
and ran the sign-off command on the result. Timing figures are sign-off's,
with extracted wires and 5% OCV. Paths that touch the memories rest on their
typical-only views and are estimates.

route-1 and signoff-1: the trial outline
----------------------------------------

route-1 (commit 5c6e6b8, core of 668 rows) routed with 554 router markers,
and the ECO's hold repair and incremental route left 738. The whole sign-off
run (signoff-1, 56 minutes, about 20 GB at its peak) gave SIGNOFF FAIL with
19 checks passed. Lines from its report:

::

  FAIL  slack  setup/func/SS: -0.065135 ns, u_slots.g_slot[7].vpn_q[3]$_DFF_P_/QN to
               u_mem_port.u_stage_gate.u_icg/ENA; 51 of 36146 endpoints miss
  FAIL  slack  hold/func/FF: -0.008979 ns, ... to u_slots.g_message[2].level_q[0]$_DFF_P_/SI
  FAIL  clocks port_skew/func/SS/clk: 0.055294 ns (at most 0.0476), 11 of 2600 port registers over
  FAIL  electrical slew/func/SS: 121 pins over; worst u_walk._05746_/C2 0.597 ns (at most 0.32)
  FAIL  routing 873 markers at the north edge of the slot fence
  FAIL  gatesim every run fails in cycle 1: a response valid before the first reset has acted
  PASS  ir     ir_drop_pct 1.90 (13.3 mV) at 136.1 mW

The setup misses ran from the invalidation compare into clock-gate enables
and far valid bits, which led to the late clears of commit 05afaf8. The slew
misses led to the 320 ps limit in the layout constraints, and the hold
misses at FF to a repair margin of 15 ps. The bench judged outputs in the
first cycle, before the reset synchronizer had taken the reset, and now
starts its monitors once the reset has acted. Structure and crossings failed
on configuration (unlisted constant and unread ports, a stale register name,
the TAP reset's scheme), which was mended.

The routed layout read 61.65% of the 65,839 um2 core, so the outline was
derived again for 63% (doc/plan.rst). A trial at 661 rows on the same RTL
(outline-1, uncommitted settings) read 62.97% with 28 router markers after
the ECO.

route-2 and signoff-2: the proposed outline
-------------------------------------------

route-2 (commit f7670c9, core of 661 rows) is the layout that CI rebuilds:
a clean clone gave the same ECO figures to the marker. Global routing left
10,191 tracks over the adjusted capacity on 7,484 gcell edges with none
short of free tracks, 11.7% of the die above 100%, tightest at (264.5,
158.5) um at the north edge of the slot fence. Detailed routing left 1,233
markers and the ECO 804.

signoff-2 ran the checks that the changes touched (lock, design, bench,
gatesim, structure, crossings, slack, electrical, clocks) on route-2:

::

  PASS  structure, crossings, clocks (port skew 30.2 ps, at most 47.6)
  FAIL  slack  setup/func/SS: -0.022264 ns, inv_data[71] to u_inval.message_valid_q; 3 endpoints
  FAIL  slack  hold/func/FF: -0.002637 ns, ... to u_slots.g_slot[40].tag_q[7]$_DFF_P_/SI; 3 endpoints
  FAIL  electrical slew/func/SS: 157 pins over; worst u_walk._07534_/B3 0.5851 ns
  FAIL  electrical port_buffers: rsp1_valid meets logic with no buffer
  FAIL  gatesim slots, bist, random seed 2 hang on both netlists; 18 of 24 pass

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - signoff-1 (668 rows)
     - signoff-2 (661 rows, late clears)
   * - setup WNS at SS
     - -65.1 ps, 51 endpoints
     - -22.3 ps, 3 endpoints
   * - hold WNS at FF
     - -9.0 ps, 12 endpoints
     - -2.6 ps, 3 endpoints
   * - port skew
     - 55.3 ps
     - 30.2 ps
   * - pins over the slew limit at SS
     - 121
     - 157
   * - routed utilization
     - 61.65 %
     - 63.51 %
   * - cells (no taps or fill), SLVT
     - 93,545, 14.9 %
     - 98,687, 13.8 %
   * - router markers after the ECO
     - 738
     - 804

The three gate-level hangs are the same on the netlists of signoff-1 when
they run with the mended bench, at the same cycles and from every start, so
they do not come from the late clears. Every run passes on the RTL, and the
equivalence checks pass. A read of a slot-indexed array past the 50 slots,
which the RTL simulator gives as 0 and synthesis leaves free, is suspected
and has not been found.

Not run on route-2: sign-off's routing, DRC, LVS, grid, power and drop
checks and the rest of the whole run, which take about an hour here.
