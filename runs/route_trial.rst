Clock tree and first global route
=================================

These runs took the placed block at 52 walk slots (run place-5) through the
clock tree stage and into global routing. cts-1 ran on the placement at 64
slots (run place-3). Timing is at SS for setup and at SS
and FF for hold, with propagated clocks, the port budgets counted from the
mean clock arrival and wires estimated from placement or from the global
routes. Figures on paths through the SRAMs rest on their typical-only models
and are estimates.

cts-1 to cts-3: macro clocks
----------------------------

The tree is built on the registers alone, with the 21 macro clock pins taken
off first. In cts-1 each macro was hung straight on the leaf net of the
register tree nearest its pin. Several macros then shared one leaf up to 60 um
away, and one macro clock pin saw a slew of 918 ps and a latency of 848 ps,
which gave a setup slack of -435 ps from ``g_bank[2]`` way 2 into its
``perm_q``.

In cts-2, at 52 slots, each macro got a buffer of its own, fed from the net
one level above the nearest leaf. The macros then came 6 to 57 ps after the mean arrival,
because the buffer and its wire add about 48 ps and the wire to the buffer
loaded the upper net. In cts-3 the buffer stands beside the driver of its feed
net, and the feed is chosen by arrival, so that the macro comes about 10 ps
ahead of the registers around it. This eases hold at the macro inputs.

.. list-table:: Clock figures of cts-3 (placement estimates)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - mean clk arrival
     - 414.9 ps
     - 248.6 ps
   * - port registers (1,862) from the mean
     - -11.1 to +12.4 ps
     - -12.9 to +14.2 ps
   * - macros from the mean, 17 of 21
     - -22.2 to -4.2 ps
     - -16.8 to +3.5 ps
   * - macros from the mean, the other 4
     - -50.0, -46.8, +24.4, +50.2 ps
     - -28.1, -24.0, +17.1, +28.9 ps

The clk tree has 1,776 LVT buffers, a latency of 413 to 437 ps, a skew of
23 ps in the tree's own figure and a largest register clock slew of 50 ps at
SS. Hold repair at SS
and FF added 7,562 buffers for 2,600 endpoints, most of them scan inputs,
register inputs and the macros' write data.

.. list-table:: Timing by mode at cts-3
   :header-rows: 1

   * - mode
     - setup WNS at SS (ps)
     - setup TNS (ps)
     - hold WNS at SS (ps)
     - hold WNS at FF (ps)
   * - func
     - 4.6
     - 0.0
     - 21.8
     - 7.6
   * - shift
     - 4772.4
     - 0.0
     - 21.8
     - 7.6
   * - mbist
     - 4.6
     - 0.0
     - 21.8
     - 7.6

The cells grow from 81,070 to 90,882 and the utilization from 58.2 to 59.7%.
SLVT is 13.4% of the cells.

groute-1 and groute-2: congestion in the middle strip
-----------------------------------------------------

Global routing does not close. groute-1 routed the layout of cts-2 with the
platform's adjustment of 0.25 on every layer. groute-2 routed that of cts-3,
keeping 0.25 on M2 and on the vertical layers and lowering M4 and M6 to 0.1,
because the horizontal layers carry all the overflow and M2 alone has cell
pins. The flow stops there, as it must.

::

  Layer   Resource   Demand   Usage (%)   Total congestion
  M2      1035105    323835   31.29%      20268
  M4      1205349    483023   40.07%      12965
  M6      1387705    560867   40.42%      14166
  Total   7939822   2762164   34.79%      57348
  21% of the die asks for more than detailed routing can fill, up to 293% near (218.9, 152.8) um

Almost all of the overflow is horizontal and lies between x = 200 and 240 um,
from the directory's top edge to the north band. The line buffer's east macro
ends at x = 222.3 um, and the slot fence begins 4.2 um east of it. The macros
block M1 to M4, so over the line buffer only M6 runs east and west. The nets
in the hot gcells are mainly the slot fields on their way from the fence to
the 52-way selects of the walk engine and the memory port, which the placer
puts west of the fence, under and beside the line buffer, and the port nets of
slices 2 and 3, whose registers the placer pulls 70 to 160 um west of their
pins.

A trial outside the flow, with the fence moved to start 18 um east of the
line buffer instead of 2 um, lowered the overflow from 72,878 to 31,794 at the
same adjustments, the peak from 314% to 155%, and left the placed slack at
-26.0 ps and the tree stage at +17.3 ps. A gap of 30 um gave 39,196. The
gap is a floorplan setting, so neither trial is in the flow.

.. list-table:: Before and after the floorplan trial (global route of the cts-2 layout, 52 slots)
   :header-rows: 1

   * - floorplan
     - total overflow
     - peak
     - share of the die over 100%
   * - fence 2 um from the line buffer, stock 0.25
     - 108,675
     - 290%
     - 19%
   * - fence 2 um from the line buffer, M4 and M6 at 0.1
     - 72,878
     - 314%
     - 20%
   * - fence 18 um from the line buffer, M4 and M6 at 0.1
     - 31,794
     - 155%
     - 19%
   * - fence 30 um from the line buffer, M4 and M6 at 0.1
     - 39,196
     - 154%
     - 24%

What is not measured
--------------------

No run has a routed layout without overflow, so router DRC, extracted timing,
the clock slew at TT and the port register offsets after routing, the grid,
IR drop, DRC and LVS are not known. To try the later stages, the cts-2 layout was
routed globally with the overflow accepted and then in detail, once. The router stopped
at 159,729 violations and the ECO left 112,182. Those figures, and the timing
that sign-off read on that layout (-167 ps of setup at SS into the enable of
``u_mem_port.u_stage_gate``, -10 ps of hold at FF on scan inputs), describe a
layout with shorts and are no result.
