Line buffer clock: the port register aim undid the macro aim
==============================================================

The two line buffer macros (``u_line_buffer.g_sram[0/1].u_sram.u_macro``)
are written straight from the 512 ``mem_rsp_data`` pins, so they are
endpoints of input port paths with a 0 ps minimum input delay. The clock tree
stage hangs their clocks on the register tree with an aim of -22 ps from the
mean arrival, so that hold at FF on the data bits is met by the wire. On the
layout of route-9 (commit 0c30f0d, identical to route-11) the aim was reached when the feeds were hung
(-29.8 and -30.0 ps at SS), but at the end of the same stage the macros sat
at -1.7 and -1.9 ps, and on the final layout at -7.5 and -0.9 ps. Hold
repair then put 1,096 hold cells on 511 of the 512 data bits.

All figures are offsets of the macro's clock from the mean arrival over the
``clk`` registers, from ``clock_arrival`` and ``mean_clock_arrival`` of
``flow/clocks.tcl``, in ps. Stage figures use placement estimates and routed
figures the open extractor's SPEF, before the ECO.

Cause
-----

The clock tree stage was run step by step from ``place.odb`` with the offsets
measured after each step. The whole drift came at the port register aim,
before any repair ran:

.. list-table:: Line buffer clock offsets at SS through the clock tree stage
   :header-rows: 1

   * - step
     - macro 0 before
     - macro 1 before
     - macro 0 after
     - macro 1 after
   * - feeds hung on the tree
     - -29.8
     - -30.0
     - -29.8
     - -30.0
   * - port registers aimed
     - -4.7
     - -5.0
     - -29.8
     - -30.0
   * - scan restitched
     - -4.7
     - -5.0
     - -29.8
     - -30.0
   * - ``repair_design``
     - not measured
     - not measured
     - -28.7
     - -29.1
   * - ``repair_timing -setup``
     - not measured
     - not measured
     - -28.7
     - -29.2
   * - corner scenes, SS
     - -1.7
     - -1.9
     - -28.7
     - -29.2
   * - corner scenes, FF
     - -5.0
     - -5.0
     - -17.9
     - -18.1
   * - ``repair_hold``, ``detailed_placement``
     - unchanged
     - unchanged
     - unchanged
     - unchanged

``port_register_pins`` collects the clock pin of every cell at the end of an
input port path and passes by macros through the ``is_macro`` property. The
timer reads the fakeram models as memories, not macros (``is_macro`` 0,
``is_memory`` 1), so once the data pins became port path endpoints the two
macro clock pins joined the port registers. ``aim_port_registers`` found them
30 ps early and put a buffer of its own in front of each, chosen to bring it
nearest the mean. A BUFx6f_ASAP7_75t_R (``port_clock_delay_1031653`` and
``port_clock_delay_531648``) then drove each macro's clock pin, and they are
the two delayed groups of the stage log::

  cts: clk mean arrival 369.6 ps, 2479 port registers, 2 of 14 early leaf groups delayed

With the fix the same step reports ``0 of 12 early leaf groups delayed``. This
also explains the trial at -50 ps, which ended at -0.3 and +17.3 ps, because
the aim takes the buffer nearest the mean and can overshoot. The old RTL had
no port path into the macros, so they were never aimed. The remaining 3 ps
came from the repairs moving those buffers. The other suspects were ruled out.
The feed nets carry the clock signal type, the feeds kept their cells and
moved by about 1 um, the single scene and the SS scene give the same offsets,
and the corner scenes do not change the SS clock wires.

Fix
---

The fix is not in the flow that built route-11 and signoff-5, whose figures
stand as measured. It was tried on an uncommitted tree on 353dcba and goes
into the flow with the next closure run, together with a decision on the
aim after routing and on the hold cells of the data bits (below). The change
is one line in ``aim_port_registers``::

  if {[get_property [get_cells -of_objects [get_pins $pin]] is_memory]} continue

``aim_port_registers`` in ``flow/clocks.tcl`` then passes by the clock pins of
memories, whose feeds set their aims. ``port_register_pins`` still lists
them, so the clock report and the routed clock check keep holding them to
the port register bar. With the fix the stage ends inside the -30 to 0 ps
window at both corners::

  SS    macro u_line_buffer.g_sram[0].u_sram.u_macro clock at -28.7 ps of the mean
  SS    macro u_line_buffer.g_sram[1].u_sram.u_macro clock at -29.2 ps of the mean
  FF    macro u_line_buffer.g_sram[0].u_sram.u_macro clock at -17.9 ps of the mean
  FF    macro u_line_buffer.g_sram[1].u_sram.u_macro clock at -18.1 ps of the mean

Results
-------

The clock tree stage was run by hand from the layout's ``place.odb``, then
global and detailed routing and the open extraction, each under a scratch
stage name. A second trial took the aim to -18 ps.

.. list-table:: Line buffer intake before and after the fix, routed before the ECO
   :header-rows: 1

   * - figure
     - before
     - fix, aim -22
     - fix, aim -18
   * - offset at the end of the clock tree stage, SS
     - -1.7, -1.9
     - -28.7, -29.2
     - -23.2, -24.6
   * - offset routed, SS
     - -7.4, -0.8
     - -35.0, -29.2
     - -24.3, -33.3
   * - offset routed, FF
     - -9.0, -5.0
     - -22.4, -18.8
     - -14.6, -21.1
   * - hold cells of the clock tree stage, whole block
     - 1,810
     - 1,514
     - 1,640
   * - hold cells after the data pins, routed
     - 1,096 on 511 pins
     - 764 on 504 pins
     - 774 on 512 pins
   * - data setup at SS, macro 0 and 1
     - -5.5, -0.6
     - -14.3, +2.4
     - -8.3, -14.8
   * - data hold at FF, macro 0 and 1
     - +28.3, +17.0
     - +29.9, +21.9
     - +26.4, +28.9
   * - worst setup at the clock tree stage (layout constraints)
     - -9.5
     - -30.6
     - -28.7

Routing moves a feed by up to 9 ps further ahead than its estimate at the
clock tree stage, and by how much depends on the feed. The other macros of
the same layout moved by +2 to -14 ps at SS (3-buffer feeds of about 100 um
the most). At either aim one line buffer macro ends routed outside the
-30 ps window, although inside the 47.6 ps that sign-off allows.

Hold by wire
------------

The hold check at FF needs the macro's 55 ps hold time (50 ps with the 10%
derate), the 8 ps uncertainty and about 30 ps between the early arrival at
the reference register and the late arrival at the macro, so about 93 ps,
which the clock advance and the path from the pins must give together. The
path is the input buffer, the BIST multiplexer and a wire of 20 to 30 um,
35 to 50 ps at FF. The hold cells' delay was taken off each
data bit's worst hold path at FF to give the slack of the bare path:

.. list-table:: Hold at FF of the 256 data bits of each macro without the hold cells
   :header-rows: 1

   * - layout
     - FF offset
     - bits short
     - median short
     - worst short
   * - before, final layout, macro 0
     - -9.1
     - 255
     - 33.9
     - 51.5
   * - before, final layout, macro 1
     - -5.0
     - 256
     - 35.8
     - 47.2
   * - fix, routed, macro 0
     - -22.4
     - 237
     - 17.7
     - 33.7
   * - fix, routed, macro 1
     - -18.8
     - 246
     - 21.2
     - 35.8
   * - fix, macro 0 moved to -30 at FF
     - -30.0
     - 221
     - 10.1
     - 26.1
   * - fix, macro 1 moved to -30 at FF
     - -30.0
     - 207
     - 10.0
     - 24.6

Hold by wire is therefore out of reach within 30 ps. The window is held at
SS, and an SS advance of 30 ps gives only 18 to 22 ps at FF. Even a full
30 ps at FF leaves over 200 bits of each macro short, by about 10 ps at the
median and 26 ps at the worst. At the advance that the fix reaches, each bit
needs about 20 ps more at FF, and the worst 36 ps. A delay cell costs about
2.6 times its FF delay at SS (two cells gave 70 ps at FF and 190 ps at SS).
On the routed layout of the fix every bit that falls short has at least
112 ps of setup at SS on its bare path, so one HB4xp67 (about 41 ps at FF and
112 ps at SS) would serve each of the 483 short bits, where the repair now
puts 764 cells. Wire alone would need roughly 60 to 100 um more on each of
the 512 bits, under the densest band of the block, which is a rough figure
from the kit's wire values and was not tried.

Not checked
-----------

The ECO, the finish stage, the mode report and sign-off were not run on these
layouts, so the figures above are before the ECO's repairs. Setup at the clock
tree and global route stages came out worse with the fix (-30.6 against -9.5
ps, and -11.3 against +5.8 ps at global route) on paths from ``mem_req_ready``
to the slots' ``need_read_q`` and into the request gates, which do not pass
the line buffer. Nothing found links them to the fix, and the cause is open.
Neither aim kept both macros inside the window after routing, and the setting
stays at -22 ps. The hold shortfall is a linear estimate that takes the cells'
delay off each path and ignores the load that they add.
