Tinian-PTW integration notes
============================

Tinian-PTW is one flat hard block, ``tinian_ptw``, in ASAP7. Its die is
365.58 x 182.79 um (66,824 um2) with the long edges north and south. It
holds 21 fakeram macros and about 85,000 cells in the final layout (84,361 in
release 1.2), runs its core clock at 952 ps (1.05 GHz) or, at the faster
grade, 869 ps (1.15 GHz) at the SS corner, and uses M1 to M7 for
signals and M8 and M9 for power alone. The GPU places four copies, one in
each memory-management partition. The functions and the port protocol are
in the interface specification (Tinian-PTW interface), and the floorplan,
clocking and power grid in the design specification (Tinian-PTW design
specification). This page gives what you need to place, time, power and
test the block at the chip level.

Unless a run is named, the figures below come from the route-14 layout of
commit 3657742 (48 walk slots) and its whole sign-off run, signoff-6, which
ends in SIGNOFF PASS. Figures of release 1.2 name run a10 (commit 37e615b),
the layout signed off at both grades, whose hand-off views and checks come
from its own build. Run b2 (commit 47cd556) is the layout of the RTL that
repairs the ``ROOT_BASE`` write and close core resets (commits 6295694 and
7564c19), signed off at both grades but not released, and its figures name
it. The release build of 1.2 is run rel19, a fresh clone of
commit e5301a0 that rebuilt a10's layout exactly (the release checksum, and
every sign-off figure equal); the files that it handed off, with their
sha256 and grade, are listed in ``runs/releases/1.2_manifest.json``.

Views
-----

You build every view with one command from a checkout of the repository:

::

    make handoff

This runs the flow as far as needed (synthesis, layout, GDS, timing views,
the virus power run and the drop analysis), checks the timing models of the
three corners against the block's own timing, and copies the views into
``build/handoff/``. Only steps whose inputs changed are run again. Give make
``THREADS=N`` to set the threads of synthesis and simulation. The port timing
of the check took about 17 minutes at SS, 6 at FF and 2 at TT on release
1.0's layout.

The release build made every view from a clean checkout with ``make
signoff``, which builds the hand-off on the way (``runs/release_1.1.rst``).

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
     - constraints of each mode at the 1.05 GHz grade, with ``clocks.sdc``,
       ``interfaces.sdc`` and ``grades.sdc``, which they source
     - committed
   * - ``constraints/func_1150.sdc``, ``mbist_1150.sdc``
     - the func and mbist constraints at the 1.15 GHz grade; shift is the
       same at both grades
     - committed
   * - ``tinian_ptw_func_routed.sdc``, ``tinian_ptw_func_routed_1150.sdc``
     - functional constraints of each grade as the timer reads them on the
       routed layout, with every port delay tied to its reference register
     - ``make final``
   * - ``pin_order.txt``
     - the frozen pin order of both edges
     - committed
   * - ``virus.saif``, ``virus_1150.saif``
     - activity of every net in the power-virus run of the testbench at
       952 ps and at 869 ps
     - ``make power``, ``make power GRADE=1150``
   * - ``ir.rpt``, ``ir_1150.rpt``
     - static drop at 1.25 times each grade's virus power, with its SRAM
       power
     - ``make ir``, ``make ir GRADE=1150``
   * - ``straps.txt``
     - local straps added to clear hot spots
     - committed
   * - ``model_SS.txt``, ``_TT.txt``, ``_FF.txt``
     - each model against the block's own timing, port by port
     - ``make model-check``
   * - ``manifest.json``
     - the commit, whether the tree was clean, and for each file the make
       target that built it and its SHA-256
     - ``make handoff``

The manifest names the grade that each file serves: the 1.05 GHz grade
(952 ps), the 1.15 GHz grade (869 ps) or both. The layout, the netlists, the
LEF, the SPEF and the timing models serve both; the constraints, the
activity and the drop report are per grade.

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

The setup and hold arcs of the model include the block's own 5% OCV
derates and leave out the clock uncertainty, so your level applies its own.
Its clock-to-output arcs leave the derates out, so your level applies its
own late and early derates to them as to any cell arc. The earliest arcs are
the timing groups with an ``sdf_cond``. The clock-tree delays of the model
are not checked against the block. The model also leaves out path exceptions
with ``-through`` or ``-to`` inside the block (the bounds on the crossings
between ``clk`` and ``tck``), which can only make it tighter.

``make model-check`` times every port of the final netlist at each corner
with that corner's SPEF and the functional constraints, as sign-off times
them, and holds the model of that corner to it.

.. list-table:: Checks of each model
   :header-rows: 1

   * - model
     - arcs checked
   * - SS
     - setup of inputs, latest clock to output
   * - TT
     - latest and earliest clock to output
   * - FF
     - hold of inputs, latest and earliest clock to output

For an input the setup figure is the worst data path from the pin to a
register or macro, plus that endpoint's setup, less the clock's arrival
there from the clock pin. The hold figure is the clock's arrival at the
endpoint of the worst hold path, plus its hold, less the shortest data path
from the pin. For an output the figures are the latest and the earliest
arrival at the pin from the clock pin of the launching edge. The driving
cells of the constraints are left out of both sides. The check then reads
the model at the same pin and clock slews and at a load of 5 fF plus the
output pin's own capacitance, which stands for the wire inside the block and
which the timer adds to the load outside.

The check fails when a port or its arc is missing from the model, when the
model or the port timing cannot be parsed, when a port that a check needs
was not timed, or when the model lies more than 5 ps on the unsafe side of
the block or more than 15 ps on the safe side. The unsafe side is a smaller
setup or hold, an earlier latest output or a later earliest output. Each of
these hides a miss at your level, so the model may err there by no more than
the interpolation between its table points. A pessimistic model costs margin
alone. A port is skipped only where the block has no timed path and the
model no arc, and the report names every skipped port with the reason.
``make handoff-cases`` runs the check on damaged copies of the models, which
it must refuse: a setup or hold arc shifted to the unsafe side, a latest
output made early, an earliest output made late, a hold arc or a pin left
out, and a file cut short.

.. list-table:: Models against the block (run b2; release 1.2's, run a10, in brackets)
   :header-rows: 1

   * - model
     - arcs
     - ports
     - model less block
   * - SS
     - setup of inputs
     - 1,009
     - -0.5 to +3.7 ps (-0.6 to +9.6)
   * - SS
     - latest clock to output
     - 588
     - -0.2 to +2.0 ps (+0.3 to +1.9)
   * - TT
     - latest clock to output
     - 588
     - -0.1 to +1.6 ps (+0.2 to +1.5)
   * - TT
     - earliest clock to output
     - 588
     - -1.1 to +0.2 ps (-1.1 to +0.2)
   * - FF
     - hold of inputs
     - 1,007
     - +0.1 to +0.9 ps (+0.0 to +3.7)
   * - FF
     - latest clock to output
     - 588
     - -0.2 to +1.3 ps (+0.2 to +1.2)
   * - FF
     - earliest clock to output
     - 588
     - -1.1 to +0.2 ps (-0.8 to +0.2)

For the earliest outputs a positive figure is the safe side. Every arc lies
within 5 ps of the block on the unsafe side, so no margin beyond your own is
needed on any input. The views are written with the BIST select register
left free rather than held by case analysis: the sign-off timer propagates
the slews of held nets into the gates that they feed, and on the line
intake's AOI21s that slowed the inverters behind them by 5 ps, which the
layout tool's timer did not see while the select was held. Release 1.1's
first models read three memory response data inputs up to 6.1 ps below the
block for that reason (``runs/model_setup.rst``). The ports and arc kinds of
the models are the same either way. On release 1.0 the FF hold arcs of four
scan inputs lay up to 7.3 ps below the block, because each input drove the
wire to its chain's head. Their buffers now stand beside the pins. On
release 1.2 and on b2 the FF hold arcs of every input lie on the safe side.

The other ports have no timed path in the functional mode, and the model
gives them no arc either: ``scan_en``, which the mode holds at 0, the 24
invalidation payload bits that are not read, the 22 memory address bits that
are always 0, and for hold ``rst_n`` and ``trst_n``, whose hold is dropped.
``clk`` and ``tck`` carry the clock arcs.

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

The block is signed off on one layout at two grades: the 1.05 GHz grade,
``clk`` at 952 ps with the specification's budgets in ps, and the 1.15 GHz
grade, ``clk`` at 869 ps with each budget as its share of the period. Time
the block with the constraints of the grade that your chip runs: the
``_1150`` files and ``tinian_ptw_func_routed_1150.sdc`` for 1.15 GHz, the
others for 1.05 GHz.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (setup, hold)
     - use
   * - ``clk``
     - 952 ps in the func and mbist modes (869 ps at the 1.15 GHz grade),
       10 ns in scan shift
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
block holds every register on a port path within 5% of the period of that
mean (47.6 ps at 952 ps, 43.45 ps at 869 ps). On run b2 the mean
insertion delay from the ``clk`` pin is 312.2 ps at SS, 233.2 ps at TT and
189.1 ps at FF, and the port registers lie -19.2 to +29.4 ps from it at SS
(``make check-routed``). On release 1.2 (run a10) they are 309.7, 232.4 and
189.2 ps, with the port registers -23.1 to +20.6 ps from the mean at SS.

.. list-table:: Port budgets
   :header-rows: 1

   * - interface
     - ports
     - budget outside the block, 1.05 GHz grade
     - 1.15 GHz grade
   * - L2 TLB request and response
     - ``req<i>_*``, ``rsp<i>_*``
     - 380 ps
     - 40% of the period, 347.6 ps
   * - fabric hub memory port
     - ``mem_req_*``, ``mem_rsp_*``
     - 475 ps
     - 50%, 434.5 ps
   * - invalidation and configuration
     - ``inv_*``
     - 430 ps
     - 45.2%, 392.8 ps
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 25% of the ``clk`` period (238 ps in func, 2.5 ns in shift)
     - 25% (217.25 ps in func, 2.5 ns in shift)
   * - TAP
     - ``tms``, ``tdi``, ``tdo``
     - 25% of the ``tck`` period (5 ns)
     - the same

The shares of the 1.15 GHz grade are the requirement that this grade sets on
the top level. They are a choice, not a property of the neighbours: each
keeps the share of 952 ps that the specification gives the outside, rounded
up so that the block never gets more than its share. The fabric hub's extra
time is mostly flight time, which does not shrink with the clock, so at
1.15 GHz your side of the memory port gives up about 40 ps of the 83 ps that
the period loses. Budgets held at 380, 475 and 430 ps at 869 ps would leave
the line intake, which has no register at the pins, without a window
(the design specification, section "The 1.15 GHz grade"), and the block is
not offered so.

The throughput bar (the walk interval times the walk slots, at most 512
cycles) is stated for a memory round trip of 500 cycles, and the block meets
it at both grades. With memory latency fixed in time, as a real fabric
gives it, the round trip is more cycles at 869 ps (476 ns is 548 cycles), and
the 48 slots then complete the same walks per ns at 1.15 GHz as at 1.05 GHz:
the faster grade raises the walk rate only where memory answers in fewer ns,
and the rate of lookups that hit the directory.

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

Your memory fabric must return every line within 4,096 ``clk`` cycles of
its read's handshake. After each core reset the block makes no memory read
for 4,096 cycles, so the lines of reads from before the reset have all
returned, and are dropped, before any new walk reads. Core resets of the
minimum length may then follow each other at any spacing. Each core reset
also toggles the epoch bit of the memory tag (``mem_req_tag[6]``), and the
block drops any line whose tag carries the other epoch.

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

.. list-table:: Static drop at 1.25 times the virus power (run b2; release 1.2's, run a10, in brackets)
   :header-rows: 1

   * - rail
     - 952 ps
     - 869 ps
     - limit
     - where
   * - VDD
     - 16.2 mV, 2.31% (15.9 mV, 2.27%)
     - 17.7 mV, 2.53% (17.4 mV, 2.49%)
     - 3% (21 mV)
     - slot-state memory 0 at (350.5, 99.4) um
   * - VSS
     - 17.1 mV, 2.45% (17.1 mV, 2.44%)
     - 18.7 mV, 2.68% (18.7 mV, 2.67%)
     - 3% (21 mV)
     - directory bank 0, way 1

The load of that analysis on b2 is 170.7 mW at 952 ps and 186.7 mW at 869 ps
(169.5 and 185.6 mW on a10), which include the stated SRAM powers of each
grade (3.0, 1.5 and 2.5 mW for each 256x128, 128x64 and 64x256 macro at 952
ps; 3.29, 1.65 and 2.74 mW at 869 ps). On route-14, the layout of release 1.0,
the figures were 2.03% and 2.44% at 169.7 mW. The sign-off run measured 135.0
mW at 1.0 times the virus power and a drop of 1.53% on VDD and 1.64% on VSS
(signoff-6). ``straps.txt`` adds three pairs of M7 straps over the slot-state
memories, whose current otherwise reached M8 through one pair of the core's
straps, and the drop analysis raises their resistance for the copper that
polishing removes (see the design specification, Power grid).

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The
instruction register and the ``BIST_CTRL`` register take their new value on
the falling edge of ``tck`` in Update-IR and Update-DR. ``tdo`` changes on
falling edges of ``tck`` alone, and goes low at once when ``trst_n`` falls.

.. list-table:: TAP instructions
   :header-rows: 1

   * - code
     - name
     - data register
   * - 0001
     - IDCODE
     - 32 bits, the identification code (below); selected after a TAP reset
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

The identification code of the release is 0x0000_0001, which carries no
part number or manufacturer identity. It is held in the layout by 31 pairs of
tie cells, and you cannot set it when you instantiate the hardened block. To
give the block your own code, have it changed in metal (next section). The
fields are given in the interface specification (Test access port and BIST).

Changes in metal
----------------

After hand-off the block changes only by a change of metal and vias, so that
its four placements keep their base layers. Each change is a Tcl file under
``eco/``, named ``NN_name.tcl`` and committed. ``make metal-change`` rebuilds
the release database from the commit, holds it to the checksum of the
release's cells and placement in ``eco/release_cells.sha256`` and stops on a
difference, then applies every file of ``eco/`` in name order, so that a later
change carries the earlier ones. It routes only the nets that the changes
touched, on M1 to M3, holds the wiring of every other net as it was, and
writes the changed layout into ``build/tinian_ptw_change/`` with a report
(``change.txt``) of the nets touched and their wires, the nets that differ
from the release (only those of the change may) and the router's markers.

To set your own identification code, commit a file such as
``eco/01_id_code.tcl`` holding one line, ``set_id_code 0x3A6CF5E3`` for
example. Bit 0 must be 1. Each bit that differs from the release moves its net
from one tie cell of its pair to the other, which changes wires and vias and
no cell. ``tests/cases/eco/id_code_change.tcl`` is such a change, and
``make change-signoff`` applies it as the example below.

A changed layout ships in both bins, so each change is signed off twice,
under each grade's limits, in configurations of its own with a ``[frozen]``
table, as ``signoff/tinian_ptw_id_change.toml`` (the specification's limits
at 952 ps) and ``signoff/tinian_ptw_id_change_1150.toml`` (the 1.15 GHz
grade's limits) do for the example; ``make change-signoff`` routes the
example on the release build and runs both, one after the other. Each
sign-off compares the changed layout with the release (the same cells in the
same places, the same pins, pin order and outline, and the clock
tree, while the flow's net comparison holds the wiring of every other net),
proves the changed netlist equal to the
RTL as the change leaves it (``make change-rtl`` writes that RTL and its
design file, with the bench told the new code), and times every mode at SS,
TT and FF on the changed layout, since the new wires load their neighbours.
``make idcode-sim NETLIST=build/tinian_ptw_change/final.v
IDCODE_EXPECT=3A6CF5E3`` reads the code through the TAP on the changed
netlist. In CI, ``make change-check`` applies the example without routing and
runs the equivalence proof and the TAP read on that netlist.

A change in metal on a block of an earlier release is made from that
release's commit (``runs/releases.rst`` lists them), whose
``eco/release_cells.sha256``, ``eco/`` files and sign-off configurations
belong to its layout: check out that commit, commit the change there on a
branch, and build it as above. Release 1.1's checksum and change files stay
with its commit, and a change made from the 1.2 commit cannot apply to a 1.1
block, whose cells and places differ, since the rebuild stops on the
checksum.

.. list-table:: Files and commands of a change
   :header-rows: 1

   * - file or command
     - use
   * - ``eco/NN_name.tcl``
     - the change, with ``set_id_code``, ``nearest_spare``, ``connect_spare_pin``
       and ``disconnect_pin`` (``eco/README.rst``)
   * - ``eco/NN_name.patch``
     - the RTL change of a logic fix, applied to a copy of the RTL for the proof
   * - ``eco/release_cells.sha256``
     - the release's cells and placement, written by ``make release-checksum``
   * - ``make metal-change``, ``make metal-change-netlist``
     - the changed layout, routed, or its netlist without routing
   * - ``make metal-change-cases``
     - a rebuild with one cell moved, a held wire moved and a stray shape,
       each of which must be refused

A logic fix can use the spare groups: 41 groups of 20 cells (NAND2, NOR2,
AOI22, OAI22 and XOR2 gates, inverters, buffers, two scan flops and a tie
cell) stand on a 35 um grid over the standard-cell area and in each 35 um
square of the slot fence and the north band. A group holds a few bits of a
2:1 select, a 4-bit compare or a counter bit with its flop. A spare flop is
already clocked by the tree and on a scan chain, so a fix rewires its data
input and output alone. A fix needs its cells within one group's reach of the
logic that it changes, and it must meet timing on M1 to M3 wires alone. No
spare stands in the memories' pin channels or in the clock channel at the
south centre, and a fix that needs more cells than the groups near it hold
needs a new layout.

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

With no walk in flight, a test takes about 2,620 ``clk`` cycles (2.5 us at
952 ps) from the update of the run bit to the release of the ports. The
figure is derived from the schedule of the BIST engine (``ptw_mbist``), not
measured. March C- makes 10 operations on each of 256 addresses with every
memory side by side, and the quiesce, select, drain and release windows add 4, 16,
17 and 16 cycles. The testbench's ``test=bist`` run prints about 3,740
cycles for the same test, because it counts up to the ``BIST_STATUS`` scan
through the TAP that reads done.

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
  at typical with a 10% derate, and the drop analysis adds the stated power
  of each macro to its typical Liberty power, so every figure that rests on
  them (the timing models, the power and the drop among them) is an
  estimate.
- The hold arcs of the SS and TT models, the setup arcs of the TT and FF
  models and the clock-tree delays of every model are not checked against
  the block.
- The timing models have no noise or crosstalk data, and the extraction
  rules of the kit are the same at every corner, so the SPEF files of the
  three corners hold the same values.
- The equivalence proofs compare the netlist with two readings of the RTL,
  one by the synthesis front end and one by the slang reader. Both readings
  give an unknown value where the RTL reads past the end of an array, and
  the proof may match it with any value. A netlist that resolves such a read
  otherwise than the RTL simulator therefore passes both, and only the gate
  simulation of the testbench on the synthesized and final netlists can
  show it (Tinian-PTW testbench, Equivalence).
- The top-level testbench cannot see the idle cycles around a change of the
  BIST select or the arbitration of the slot-state memories, because neither
  shows at the ports. The unit tests of the BIST engine and the slot-state
  memories check both, on the RTL alone. A ``STATUS`` answer with bit 1 set
  is checked only when a read happens to be taken in the cycle in which the
  BIST hold starts.
- Every simulation of a netlist, sign-off's included, uses the project's own
  memory models in ``tests/models``, because the kit gives the memories as
  empty modules. The project's netlist simulations also read the kit's
  cell models without their specify blocks, so they show function, and the
  netlist's timing rests on static timing alone.
- The kit has no sign-off decks. DRC runs the flow's own deck on 141 of the
  die's 703 windows of 10 um, and markers of rules that stock blocks also
  break do not fail it. LVS holds each cell's layout to the library's and
  traces the metal and vias to every pin, with the memories as black boxes,
  and extracts no device. The GDS has no metal fill.
- The technology LEF of the kit states no antenna rules, so neither the
  router nor sign-off checks antennas.
- No ATPG patterns or fault coverage come with the scan chains, and the scan
  simulation checks shift alone, not capture.
- A logic fix in metal needs spare cells within reach of the logic that it
  changes, and wires on M1 to M3 alone. The 41 spare groups leave out the
  memories' pin channels and the clock channel, and each holds 20 cells.
- The release identification code, 0x0000_0001, carries no part number and
  no manufacturer identity. Another value needs a metal-only change of the
  hardened block (Tinian-PTW interface, Test access port and BIST).
