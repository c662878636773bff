Tinian-PTW integration notes
============================

Tinian-PTW is one flat hard block, ``tinian_ptw``, in ASAP7. Its die is
365.58 x 182.79 um (66,824 um2) with the long edges north and south. It
holds 21 fakeram macros and about 85,000 cells in the final layout (84,848), runs its
core clock at 952 ps (1.05 GHz) at the SS corner, and uses M1 to M7 for
signals and M8 and M9 for power alone. The GPU places four copies, one in
each memory-management partition. The functions and the port protocol are
in the interface specification (Tinian-PTW interface), and the floorplan,
clocking and power grid in the design specification (Tinian-PTW design
specification). This page gives what you need to place, time, power and
test the block at the chip level.

Unless a run is named, the figures below come from the route-14 layout of
commit 3657742 (48 walk slots) and its whole sign-off run, signoff-6, which
ends in SIGNOFF PASS. The hand-off views and their checks come from the
release build of the same layout.

Views
-----

You build every view with one command from a checkout of the repository:

::

    make handoff

This runs the flow as far as needed (synthesis, layout, GDS, timing views,
the virus power run and the drop analysis), checks the SS timing model
against the block's own timing, and copies the views into
``build/handoff/``. Only steps whose inputs changed are run again. Give make
``THREADS=N`` to set the threads of synthesis and simulation. The SS port
timing of the check takes about 12 minutes.

The release build made every view from a clean checkout with ``make
signoff``, which builds the hand-off on the way (``runs/release.rst``).

.. list-table:: Contents of ``build/handoff``
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``tinian_ptw.gds``
     - layout with the cells' and macros' layouts merged
     - ``make gds``
   * - ``tinian_ptw.lef``
     - abstract with the signal pins, the blockages and the M9 straps as VDD and VSS pins
     - ``make final``
   * - ``tinian_ptw_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Liberty timing model of each corner
     - ``make views``
   * - ``tinian_ptw.v``
     - final netlist without fill, tap cells or supplies
     - ``make final``
   * - ``tinian_ptw_physical.v``
     - final netlist with fill, tap cells and supply connections, for LVS
     - ``make final``
   * - ``tinian_ptw_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted wires of each corner
     - ``make final``
   * - ``constraints/func.sdc``, ``shift.sdc``, ``mbist.sdc``
     - constraints of each mode, with ``clocks.sdc`` and ``interfaces.sdc``,
       which they source
     - committed
   * - ``tinian_ptw_func_routed.sdc``
     - functional constraints as the timer reads them on the routed layout,
       with every port delay tied to its reference register
     - ``make final``
   * - ``pin_order.txt``
     - the frozen pin order of both edges
     - committed
   * - ``virus.saif``
     - activity of every net in the power-virus run of the testbench
     - ``make power``
   * - ``ir.rpt``
     - static drop at 1.25 times the virus power
     - ``make ir``
   * - ``straps.txt``
     - local straps added to clear hot spots
     - committed
   * - ``model_SS.txt``
     - the SS model against the block's own timing, port by port
     - ``make model-check``
   * - ``manifest.json``
     - the commit, whether the tree was clean, and for each file the make
       target that built it and its SHA-256
     - ``make handoff``

Check ``commit.clean`` in the manifest before you take a set of views. A
set built from a tree with uncommitted changes lists those files under
``commit.changes``.

The SDC files of the modes are in ps and fF and source their parts by
relative path, so read them from the hand-off folder.
``interfaces.sdc`` also sources the port-budget procedure of the sign-off
installation (``/opt/signoff/sdc.tcl``), which ties each budget to the mean
clock arrival once the tree is built. Where that procedure is not installed,
use ``tinian_ptw_func_routed.sdc``, which holds the same budgets already tied
to their reference registers.

Timing model
^^^^^^^^^^^^

Each model is written in a session of its own, with only that corner's
Liberty and SPEF loaded, because a session with several corners would give
every model the slow clock-to-output. The constraints are the routed
functional ones without their driving cells, so that no arc holds a driver
from outside the block. The SRAM macros have a typical view alone, so every model times
them at typical with a 10% derate, as sign-off does.

The setup arcs of the model include the block's own 5% OCV derates. Its
clock-to-output arcs leave them out, so your level applies its own late
derate to them as to any cell arc (at every output the derated arrival is
1.051 to 1.053 times the underated one). The hold arcs, the TT and FF
models and the clock-tree delays of the model are not checked against the
block. The model also leaves out path exceptions with ``-through`` or
``-to`` inside the block (the bounds on the crossings between ``clk`` and
``tck``), which can only make it tighter.

``make model-check`` times every port of the final netlist at SS with the
SS SPEF and the functional constraints, as sign-off times them. For an
input the figure is the worst data path from the pin to a register or
macro, plus that endpoint's setup, less the clock's arrival there from the
``clk`` pin. For an output it is the latest arrival at the pin from the
``clk`` pin. The driving cells of the constraints are left out of both
sides. The check then reads ``tinian_ptw_SS.lib`` at the same pin and clock
slews and at a load of 5 fF plus the output pin's own capacitance, which
stands for the wire inside the block and which the timer adds to the load
outside. It fails when a port or its arc is missing from the model, when
the model cannot be parsed, or when the model lies more than 5 ps below or
15 ps above the block. An optimistic model hides a miss at your level, so
it may err by no more than the interpolation between its table points. A
pessimistic one costs margin alone. On the release layout ``tdo`` reads
14.0 ps and ``scan_in[14]`` 10.1 ps above the block, so the bound of 10 ps
that the first hand-off set was widened to 15 ps. ``make handoff-cases`` runs the check on damaged
copies of the model (an arc shifted by 50 ps either way, a pin left out and
a file cut short), which it must refuse.

.. list-table:: SS model against the block (route-14)
   :header-rows: 1

   * - arcs
     - ports
     - model less block
   * - setup of inputs
     - 1,009
     - -3.7 to +10.1 ps
   * - clock to output
     - 588
     - -0.5 to +14.0 ps

The other 47 ports have no timed path in the functional mode, and the model
gives them no arc either: ``scan_en``, which the mode holds at 0, the 24
invalidation payload bits that are not read, and the 22 memory address bits
that are always 0. ``clk`` and ``tck`` carry the clock arcs.

Pins and edges
--------------

Every functional port is on the north edge, and the test pins, resets and
clocks are on the south edge. Pins alternate between M5 and M7 at a pitch of
0.192 um and reach 0.2 um into the die. The 1,606 north pins span 308.2 um
centred on the edge. ``pin_order.txt`` lists each edge west to east, one pin
a line, and is generated from the port list by
``flow/tinian_ptw/make_pin_order.tcl``. It is frozen with the outline, so
route your channels to it. Each bus runs in bit order with bit 0 to the
west.

.. list-table:: North edge, west to east
   :header-rows: 1

   * - group
     - pins
     - position from the first pin (um)
   * - slice 0, request then response
     - 98 + 130
     - 0 to 43.6
   * - slice 1
     - 228
     - 43.8 to 87.4
   * - memory request
     - 73
     - 87.6 to 101.4
   * - memory response
     - 521
     - 101.6 to 201.4
   * - invalidation
     - 100
     - 201.6 to 220.6
   * - slice 2
     - 228
     - 220.8 to 264.4
   * - slice 3
     - 228
     - 264.6 to 308.2

The 40 south pins run west to east as ``scan_in[0]`` to ``scan_in[15]``,
``rst_n``, ``trst_n``, ``tck``, ``tms``, ``clk``, ``tdi``, ``tdo``,
``scan_en`` and ``scan_out[0]`` to ``scan_out[15]``, with ``clk`` on the
centre line. Memory address bits 63 to 48 and 5 to 0 are always 0, and
invalidation payload bits 95 to 72 are not read.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (setup, hold)
     - use
   * - ``clk``
     - 952 ps in the func and mbist modes, 10 ns in scan shift
     - 30 ps, 8 ps
     - every core register and the 21 macros
   * - ``tck``
     - 20 ns, asynchronous to ``clk``
     - 30 ps, 8 ps
     - TAP and BIST control

Each budget is the share of the ``clk`` period that the block leaves
outside, at both the input and the output of an interface. It counts from
the mean clock arrival at the block's registers, so your clock must reach
the ``clk`` pin with the latency that your side of each path assumes. The
block holds every register on a port path within 47.6 ps (5% of the period)
of that mean. The SS model gives the insertion delay from the ``clk`` pin as
269 to 468 ps for a rising clock at zero slew.

.. list-table:: Port budgets
   :header-rows: 1

   * - interface
     - ports
     - budget outside the block
   * - L2 TLB request and response
     - ``req<i>_*``, ``rsp<i>_*``
     - 380 ps
   * - fabric hub memory port
     - ``mem_req_*``, ``mem_rsp_*``
     - 475 ps
   * - invalidation and configuration
     - ``inv_*``
     - 430 ps
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 25% of the ``clk`` period (238 ps in func, 2.5 ns in shift)
   * - TAP
     - ``tms``, ``tdi``, ``tdo``
     - 25% of the ``tck`` period (5 ns)

In scan shift every functional port also has 25% of the 10 ns period. The
minimum input and output delay is 0 ps, so hold at the pins is met by the
block for any arrival after the clock edge. The block's constraints drive
every input with ``BUFx2_ASAP7_75t_R`` and load every output with 5 fF.
Every ``ready`` and ``valid`` output comes from a register.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - how it acts
   * - ``rst_n``
     - ``clk``
     - 16 rising edges of a running ``clk``
     - sampled on ``clk`` by a two-register synchronizer, for both its fall
       and its rise
   * - ``trst_n``
     - ``tck``
     - one ``tck`` period
     - resets the TAP at once, and its release is synchronized to ``tck``

Both resets are active low. ``rst_n`` must see a running ``clk``, and the
core is in reset from the second rising edge at which ``rst_n`` is sampled
low until the second at which it is sampled high. During that time every
``ready`` and ``valid`` output is low, so no port takes or offers a transfer.
The minimum of 16 edges covers a reset that interrupts BIST.

Each core reset toggles the epoch bit of the memory tag (``mem_req_tag[6]``),
and the block drops any line whose tag carries the other epoch. The epoch
bit itself has no reset. Two core resets must therefore be at least the
fabric's longest round trip apart, or a line read before the first reset
could return after the second with a matching epoch and be taken as the
answer to a new read.

``trst_n`` resets the TAP alone. It clears the BIST run bit but does not
stop a test that has started. The TAP stays in Test-Logic-Reset through the
second rising edge of ``tck`` after ``trst_n`` rises, whatever ``tms`` is,
so start every scan after those two edges. A core reset does not reset the
TAP. The two resets may be asserted together and released in either order.

Power grid and bumps
--------------------

.. list-table::
   :header-rows: 1

   * - layers
     - use
   * - M1, M2
     - rails on each cell row
   * - M5, M6
     - straps over the core at a 5.4 um pitch, joined to the macros' M4
       supply pins
   * - M7
     - sparse straps from M6 to M8, on tracks that signals also use
   * - M8
     - 2.0 um straps, VDD and VSS alternating, each net at a 6.0 um pitch
   * - M9
     - 2.0 um straps, each net at a 6.25 um pitch, under the bumps

The block expects bumps on a 50 um pitch in a VDD and VSS checkerboard,
centred on the die: 7 columns by 3 rows, 11 VDD and 10 VSS. Each bump's pad
(about 16 um) lands between a VSS strap 1.5625 um to its west and a VDD
strap 1.5625 um to its east, and joins every M9 strap of its net that lies
wholly under it. ``signoff/tinian_ptw.bumps.toml`` gives the feed points on
M9 under each bump. Keep your bumps on this pitch and phase, because the
M9 straps are placed from it.

The block's own drop is measured with its bumps as ideal sources, so the
drop of your grid and package adds to it. M8 and M9 are only 2.0 um wide,
well under the width at which wide copper dishes in polishing ("Chemical
mechanical planarization overview", the paragraph on dishing), and the
analysis still raises their resistance by 15%.

.. list-table:: Static drop at 1.25 times the virus power (route-14)
   :header-rows: 1

   * - rail
     - worst drop
     - limit
     - where
   * - VDD
     - 14.2 mV (2.03%)
     - 3% (21 mV)
     - slot-state memory 0 at (347.2, 99.4) um
   * - VSS
     - 17.1 mV (2.44%)
     - 3% (21 mV)
     - directory bank 0, way 1

The load of that analysis is 169.7 mW, which includes the stated SRAM powers
(3.0 mW for each 256x128, 1.5 mW for each 128x64 and 2.5 mW for each 64x256
macro). The sign-off run measured 135.0 mW at 1.0 times the virus power and
a drop of 1.53% on VDD and 1.64% on VSS (signoff-6). ``straps.txt`` adds
three pairs of M7 straps over the slot-state memories, whose current
otherwise reached M8 through one pair of the core's straps, and the drop
analysis raises their resistance for the copper that polishing removes
(see the design specification, Power grid).

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The
instruction register and the ``BIST_CTRL`` register take their new value on
the falling edge of ``tck`` in Update-IR and Update-DR, and ``tdo`` changes
on falling edges of ``tck`` alone.

.. list-table:: TAP instructions
   :header-rows: 1

   * - code
     - name
     - data register
   * - 0001
     - IDCODE
     - 32 bits, the ``IDCODE`` parameter; selected after a TAP reset
   * - 1000
     - BIST_CTRL
     - 1 bit, ``run``; a rise of ``run`` starts BIST
   * - 1001
     - BIST_STATUS
     - 23 bits, read only: bit 0 done, bit 1 pass, bits 22 to 2 one fail flag
       for each memory
   * - 1111 and all others
     - BYPASS
     - 1 bit

The identification code is the parameter ``IDCODE`` of the top module
``tinian_ptw``. Its default, 0x0000_0001, carries no manufacturer code, so
set it when you instantiate the block. The fields are given in the
interface specification (Test access port and BIST).

Running BIST
------------

BIST runs March C- over every address of all 21 memories at the core clock.
To run it:

1. Reset the TAP, or move it to Run-Test/Idle, with ``clk`` running and the
   core out of reset.
2. Load BIST_CTRL and shift in ``run`` = 0, then load it again and shift in
   ``run`` = 1. Only a rise of ``run`` starts a test.
3. Keep taking responses. The block stops taking requests and invalidations
   at once, waits until every walk in flight has been answered, holds every
   port not ready and then tests the memories.
4. Load BIST_STATUS and shift out its 23 bits until bit 0 (done) reads 1.
5. Read bit 1 (pass) and the fail flags. The flags follow this order:

.. list-table:: BIST_STATUS fail flags
   :header-rows: 1

   * - bits
     - memory
   * - 2 to 17
     - directory, bank 0 ways 0 to 3, then banks 1, 2 and 3
   * - 18 to 20
     - the three slot-state memories
   * - 21, 22
     - the two line-buffer memories

After the test the block sweeps the directory and takes requests again. A
core reset clears the status to 0.
With no walk in flight, a test takes about 3,740 ``clk`` cycles (3.6 us)
on the final netlist (route-14).

``make bist-sim`` runs the testbench's two BIST runs on the final netlist:
``test=bist``, in which every memory must pass, also through a TAP reset and
with walks in flight, and ``test=bist_fault``, in which one directory memory
is stuck and only its flag may be set. ``make bist-sim-cases`` runs a fault
that the first run does not expect, which must fail.

Scan
----

Every ``clk`` register is on one of 16 scan chains, except the two registers
of the core reset synchronizer. TAP registers run on ``tck`` and are not
scanned. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The chains hold
1,029 or 1,030 registers each, 16,477 in all, and are balanced within one
register. Hold ``scan_en`` high for the whole shift, and shift at 100 MHz
(10 ns). Every clock gate takes ``scan_en`` as its test enable, so gated
registers shift too. The ASAP7 scan register has only an inverting output,
so a chain with an odd number of registers returns its input inverted. The
chain list of the build is ``build/tinian_ptw/reports/scan_chains.txt``.
``make scan-sim`` shifts a pattern through every chain of the final netlist,
and CI runs it. No test patterns are delivered with the block.

Power workload
--------------

The power figures come from the virus run of the testbench (``+test=virus``)
on the final netlist, which ``make power`` runs. Every request port issues
a request every cycle, the directory hits in all four banks, memory returns
a 512-bit line every other cycle with alternating data, and an invalidation
every cycle matches half of the walks. The activity in ``virus.saif`` covers
the virus phase alone, from the time that the run prints as
``FIGURE virus_start_ns``. ``make power`` times it with the TT cells and
wires, and ``make ir`` adds the stated SRAM powers and scales the sum by
1.25. Use the same file for your own analysis of the block at its full
load.

Known limits
------------

- The SRAM macros have a typical Liberty view alone. Every corner times them
  at typical with a 10% derate, so every figure that rests on them, the SS
  and FF models among them, is an estimate.
- Only the setup and clock-to-output arcs of the SS model are checked
  against the block. Its hold arcs and the TT and FF models are not.
- The timing models have no noise or crosstalk data, and the extraction
  rules of the kit are the same at every corner, so the SPEF files of the
  three corners hold the same values.
- The equivalence proof takes its reference from the synthesis front end,
  so it proves the netlist equal to synthesis's reading of the RTL. The gate
  simulation of the testbench on both netlists covers the difference
  (Tinian-PTW testbench, BIST on the netlists).
- The testbench does not check ``tdo`` outside TAP scans, the idle cycles
  around a change of the BIST select, or the arbitration of the slot-state
  memories, which are not visible at the ports.
- The two line-buffer memories are never written in this build, because
  every returned line reaches the walk engine by a bypass. The change that
  routes every line through the buffer is open, and it will change the
  netlist and the timing of the memory response pins.
- The only DRC deck for ASAP7 is the flow's own, and the GDS has no metal
  fill.
- No ATPG patterns or fault coverage come with the scan chains.
