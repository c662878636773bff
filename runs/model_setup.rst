Setup of the SS model on the memory response data inputs
=========================================================

Release 1.1's SS model read the setup of ``mem_rsp_data[21]``, ``[6]`` and
``[31]`` 6.1, 5.7 and 5.1 ps below the block, so the model check allowed
7 ps there. This record traces ``mem_rsp_data[21]`` on route-18 (the release
layout, built clean at 18ebea4 with the ECO and finish of 6336d85), finds the
cause, and gives the check after the mend. The block's figures come from the
sign-off timer (OpenSTA, as ``flow/handoff/port_timing.tcl`` runs it); the
model is written by the layout tool's timer in ``flow/views.tcl``. All
figures are at SS, in ps.

What the check read
-------------------

``make model-check`` on route-18 before the mend::

  mem_rsp_data[21]  setup  clk  -7.4  -13.4  -6.1  ok

The port timing row: worst path to ``u_line_buffer.g_sram[0].u_sram.u_macro``
(``wd_in[21]``), clock edge rise, data slews 13.54 and 12.61 ps, clock slew
34.65 ps (the BUFx2 driving cell of the constraints). The model's
``setup_rising`` table of the pin has indices ``related_pin_transition``
(0, 5, 10, 20, 40, 80, 160, 317.74) and ``constrained_pin_transition``
(0, 5, 10, 20, 40, 80, 160, 319.77). The check interpolates the rising
table at (34.65, 13.54): rows 20 and 40 give -9.48 and -14.87, and the
point -13.43. The falling table lies far below (-38.65 at row 20), so the
rising one is the arc that counts. The model carries no uncertainty (the
block's figure leaves the 30 ps out as well) and no driving cell.

The block's path against the model's
------------------------------------

To compare at the same point, the block was timed with the view's
constraints (no driving cells) and ideal input ramps, in the sign-off
timer, over the model's grid. Its values, against the model's table:

=======================  ===========  ===========  ==========
related, constrained     block        model        model less
=======================  ===========  ===========  ==========
0, 0                     -1.80        -7.00        -5.20
0, 20                    +2.76        -2.46        -5.22
20, 0                    -7.39        -12.59       -5.20
20, 20                   -2.83        -8.05        -5.22
40, 20                   -8.21        -13.44       -5.23
=======================  ===========  ===========  ==========

The slopes on both axes agree to 0.02 ps; the model sits a constant 5.2 ps
low. ``mem_rsp_data[6]`` sits 4.9 ps low the same way. The path at (0, 0)
in both timers, with the view's constraints (sign-off timer first)::

  sign-off timer                                  layout tool's timer
  30.698  890.877 ^ input210/Y (BUFx2_..._SL)     30.714  890.846 ^ input210/Y
  30.225  921.102 v remap32934/Y (AOI21x1_..._R)  30.229  921.075 v remap32934/Y
  64.227  985.329 ^ rebuffer12197/Y (INVx1_..._L) 59.181  980.256 ^ rebuffer12197/Y
 110.792 1096.122 ^ intake_delay_2134892/Y (HB1)  110.597 1090.853 ^ intake_delay_2134892/Y
   0.595 1096.717 ^ .../u_macro/wd_in[21]           0.595 1091.448 ^ .../u_macro/wd_in[21]
  capture clock at the macro 1245.337             capture clock at the macro 1245.322
  library setup time -55.000 (50 ps, derate 1.1)  library setup time -55.000

Driver, wire, delay cell, the macro's setup with its 10% derate, and the
capture clock agree within 0.2 ps. The one difference is the inverter
``rebuffer12197``, 5.05 ps slower in the sign-off timer. Its delay
calculation (``report_dcalc``, A falling to Y rising) shows why::

  sign-off timer:      input_net_transition = 40.188  Ceff=9.039  Delay = 61.095
  layout tool's timer: input_net_transition = 24.675  Ceff=9.028  Delay = 56.288

The inverter's input is the output of ``remap32934``, the AOI21 of the BIST
multiplexer on the line intake. The path passes through its A1 pin, and both
timers give that arc the same slew (25.2 ps). The side inputs differ:

=========================  =================  =====================
pin                        sign-off timer     layout tool's timer
=========================  =================  =====================
remap32934/B (rise, fall)  149.4, 117.5 ps    23.2, 23.2 ps
remap32934/A2              99.9, 78.9 ps      10.4, 10.4 ps
=========================  =================  =====================

``B`` is driven by ``rebuffer10246`` from the BIST select register, which
the functional mode holds by case analysis, and ``report_checks -through``
the pin finds no path. The sign-off timer still propagates the slews of the
held nets and takes the worst slew of all inputs at the AOI21's output:
``B v -> Y ^`` gives 40.188 ps (its driver waveform slew), which is the
slew that it then puts on ``rebuffer12197/A``. The layout tool's timer gives
the held nets far smaller slews and takes 24.7 ps there. The model therefore
holds the layout tool's delays, 5 ps faster than the block as sign-off
times it, on every intake bit whose worst path runs through such an AOI21.
Why the three inputs stood out and most of the 512 bits did not was not
traced port by port; the likely reason is that on most of them the worst
path runs elsewhere or through a gate whose side slews are smaller.

A first guess, that the model writer leaves out the 10% check derate of the
memories, was tested and refuted: with the derate folded into a copy of the
memory's Liberty and left out of the constraints, the layout tool's timer
read the same 55 ps setup and wrote the same table.

The mend
--------

``flow/views.tcl`` now leaves the case analysis on the BIST select register
out of the view's constraints (it stops with an error unless it finds
exactly one such line; run on a copy of ``final.sdc`` without it, it
stopped: ``views: 0 case analysis lines on the BIST select register, one
expected``). With the select free, the layout tool's timer propagates the
same slews into the intake's AOI21s as the sign-off timer. The models keep
the same 1,648 pins and the same 3,200 arcs (related pin, timing type,
latest or earliest) at each corner as before. ``MODEL_OPTIMISM_setup`` is
gone from ``handoff.mk``: every check is held to 5 ps on the optimistic side
and 15 ps on the pessimistic side. ``make model-check`` on route-18 with the
new views:

=====  ========================  =====  =================
model  arcs                      ports  model less block
=====  ========================  =====  =================
SS     setup of inputs           1,009  -1.1 to +4.4 ps
SS     latest clock to output    588    +1.2 to +3.1 ps
TT     latest clock to output    588    +0.8 to +2.6 ps
TT     earliest clock to output  588    -0.5 to +0.8 ps
FF     hold of inputs            1,007  +0.7 to +3.9 ps
FF     latest clock to output    588    +1.0 to +2.4 ps
FF     earliest clock to output  588    -0.1 to +0.9 ps
=====  ========================  =====  =================

``mem_rsp_data[21]``, ``[6]`` and ``[31]`` now read -0.8 ps each, and the
most optimistic setup arc is ``req0_ctx[13]`` at -1.1 ps. ``make
handoff-cases`` refused all eight damaged models as before. The clean
release run rebuilds these figures from scratch (``release_1.1.rst``).

What this leaves
----------------

The same difference between the timers stands in the layout flow, which
repairs timing with the layout tool's timer and the functional constraints:
it is the likely reason why the ECO read +0.6 ps of hold on
``mem_rsp_data[35]`` where sign-off read -1.3 ps on route-17. The ECO's
4 ps hold floor covers it on this layout; the flow itself was not changed,
since release 1.1 keeps route-18 cell for cell.
