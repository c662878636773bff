Cells added after placement
===========================

In route-4 (commit 34c460f) the block grew from 76,960 placed cells to 95,473
at the clock tree and 102,289 in the final layout, a third more, while its
logic stayed the same. These runs count what each stage adds, find the causes
and remove them at the stage where they arise. Every run here is on the RTL of
34c460f, so the figures before and after compare. Figures on paths through the
memories rest on their typical-only models and are estimates.

Counting the cells
------------------

``flow/count_cells.tcl`` reads one stage's database in the layout tool
(``STAGE=place``, ``cts``, ``groute``, ``route``, ``eco`` or ``final``, in that
order, with ``BUILD_DIR`` set as for the stages) and writes every cell with its
kind to ``reports/cells_STAGE.tsv``. Each run then compares the stages written
so far and writes ``reports/cell_growth.txt``. The kind follows from the name
that the step which made the cell gives it:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - clock
     - the tree builder's buffers, the macro clock feeds, the port register delays
   * - hold
     - hold repair's buffers and delay cells
   * - setup
     - setup repair's buffers and rebuilt logic
   * - drive
     - buffers of the slew and load repair
   * - port, scan
     - the buffers on the ports and on the scan ports
   * - logic
     - the synthesized cells

Ties, taps and fill cells are left out, so the totals lie 47 under the stage
reports. For each hold cell the script follows its output through further hold
cells to the pins that it delays and classes it by them: scan input (SI),
register data (D, and D of a register that an input port feeds), the memories'
write data, address and enables, output ports, or logic where it delays a gate
that feeds several ends.

What route-4 added
------------------

::

  stage     total   logic   port   scan  clock  drive  setup   hold
  place     76913   64620   1507     16      0      0  10770      0
  cts       95426   64076   1507     16   2288      0  11597  15942
  groute   102082   63725   1503     16   2288      0  12838  21712
  final    102242   63703   1503     16   2288      0  12868  21864

Hold cells were 21,864 of the final 102,242, more than the clock tree (2,288)
and the setup repair (2,098 after placement) together. 14,179 of them delayed
9,332 scan inputs, and 5,275 the data inputs of about 800 registers behind the
input ports. The counts of the hold ends before repair, at the clock tree
stage with the tree built and setup repaired, gave the causes:

.. list-table:: Hold ends of route-4 before the hold repair of the clock tree stage, at FF
   :header-rows: 1

   * - class
     - under 0 ps
     - under 15 ps
   * - scan input
     - 2,284
     - 8,630
   * - register data (nearly all behind input ports)
     - 805
     - 889
   * - memory write data (271 on the line buffer)
     - 285
     - 550
   * - memory address and enables
     - 8
     - 27

Causes and fixes
----------------

**Hold margin.** Repair aimed every hold end at 15 ps beyond the 8 ps
uncertainty that the constraints already carry, at the clock tree, at global
route and in the ECO. The margin alone took the ends to repair from about 3,400
to 10,100. Sign-off needs only 0 ps after the uncertainty, and the ECO repairs
hold again on the extracted layout, so the margin is now 2 ps. The layout
tool's repair also pads ends that meet the margin narrowly. On the restitched
database of the clock tree stage that took 4,420 cells where 3,056 met the same
margin, so the tool's hook now asks for the missed ends alone.

**Scan chains against the clock leaves.** The chains are stitched by location
after the first placement, before the tree exists. 13,410 of the 16,556 SI
pins were then fed from a flop on another leaf net, and every SI end under
15 ps was one of these. No SI end between two flops of one leaf was under
15 ps. The clock tree stage now stitches the chains again once the tree
stands, in the same 16 strips (1,034 to 1,035 flops, and no chain ends on a
synchronizer's first stage), leaf by leaf: the leaves follow the serpentine of
their centres, latest clock first within each band of rows, so that a step to
another leaf mostly steps to an earlier one. This leaves 2,880 steps between
leaves, 327 of them to a later leaf, and 431 SI ends under 2 ps before repair.
The chains take 64 mm of wire from flop to flop.

**Memory clocks.** The macro clock feeds looked for a tree net only within
30 um of the pin when one was there, and counted 48 ps for each buffer. The
memories then came from -103.5 to +83.2 ps of the mean arrival at SS instead
of the aim of -10 ps, the slot-state memories at +56 to +83 ps and the first
line buffer memory at +57 ps, which needed hold cells on their write data. The
feeds are now chosen among the tree nets with a pin within 120 um, start at
that pin, and count 47 ps for the buffer at the memory, 12 ps for each buffer
before it and 0.4 ps/um of wire, fitted to the feeds of route-4 and of a
trial run of this change. In route-5 the memories came from -22.3 to +4.5 ps
of the mean at SS, within 15 ps of their aim.

When the memory response pins write the two line buffer memories directly,
hold at FF with the 0 ps minimum input delay must be met by the wire, not by
delay cells on 512 data bits, and the memories must stay inside the 47.6 ps
that sign-off allows registers on port paths. They therefore have an aim of
their own (``macro_clock_aims`` in the settings) and a window of -30 to 0 ps
of the mean, which the stage checks at SS when it hangs them and at SS and FF
in its clock report. With an aim of -15 ps (route-5) they came at -15.3 and
-11.9 ps at SS but at -3.7 and +5.3 ps at FF, because the delay of their feeds
falls less from SS to FF than that of the register tree. The aim is therefore
-22 ps at SS (route-6), which gave -27.4 and -18.7 ps at SS and -12.0 and
-6.3 ps at FF. On today's RTL the memories are written from
``u_mem_port.rsp_data_q``.

**Delay cells.** Hold repair used ``BUFx2`` and ``BUFx4``, since the flow's
list of cells not to use bars every cell with ``xp`` in its name, the ``HB``
delay cells among them. These cells are now freed for hold repair alone (``hold_cells``). An
``HB1xp67`` is smaller than a ``BUFx2`` (0.058 against 0.073 um2) and slower.
On the same database they halved the hold cells, from 3,056 to 1,468.

**Two corners.** Hold repair works at SS and FF together, and both are needed.
The registers behind the input ports miss hold at both corners by nearly the
same amount, because their input delay counts from a reference register's
early arrival and the capture clock arrives late, and the 5% OCV on the
400 ps of insertion delay opens 40 ps between the two at SS:

::

  Endpoint: u_mem_port.rsp_data_q[28]$_DFF_P_ (corner SS, before repair)
     0.7  386.0 ^ u_slot_state.g_pending[0].word_q[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.0  386.0 v input external delay
    25.7  414.2 v input287/Y (BUFx2_ASAP7_75t_R)
     1.0  440.7 ^ u_mem_port.rsp_data_q[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     8.0  448.7   clock uncertainty
    10.6  459.3   library hold time
         -45.1   slack (VIOLATED)

The same end misses by 40.2 ps at FF.

These ends remain the largest class of hold cells (see below).

**The ECO.** The ECO of route-4 repaired a routed layout that its timer saw
without wires, which `report_agreement.rst <report_agreement.rst>`_
describes, and added 174 hold cells on that view.

Results
-------

Run route-5 is the tree of this change with a line buffer aim of -15 ps, and
route-6 the same with -22 ps. Both are uncommitted trees on cf96ef3 with the
RTL of 34c460f, the floorplan and placement of route-4 (both reproduce it
exactly) and 16 chains of 1,034 to 1,035 flops. Both routed with no router
marker before and after the ECO. Cell counts are those of the stage reports,
with the ties and without taps and fill.

.. list-table:: Cells by stage
   :header-rows: 1

   * - stage
     - route-4
     - route-5
     - route-6
   * - placement
     - 76,960
     - 76,960
     - 76,960
   * - clock tree
     - 95,473
     - 81,485
     - 81,523
   * - global route
     - 102,129
     - 83,298
     - 83,894
   * - detailed route
     - 102,129
     - 83,298
     - 83,894
   * - ECO
     - 102,289
     - 83,364
     - 84,209
   * - final
     - 102,289
     - 83,364
     - 84,209

.. list-table:: Hold cells of the final layout by the pins that they delay (pins in brackets)
   :header-rows: 1

   * - class
     - route-4
     - route-5
     - route-6
   * - scan input
     - 14,179 (9,332)
     - 913 (828)
     - 995 (835)
   * - data of registers behind input ports
     - 5,275
     - 1,494
     - 1,826
   * - other register data
     - 202
     - 31
     - 47
   * - memory write data
     - 188 (165)
     - 278 (301)
     - 433 (343)
   * - memory address and enables
     - 53 (39)
     - 22 (22)
     - 17 (17)
   * - gates in front of several ends
     - 1,967 (911)
     - 176 (101)
     - 309 (194)
   * - all, and added by the clock tree, global route and ECO
     - 21,864: 15,942, 5,770, 152
     - 2,914: 1,969, 879, 66
     - 3,627: 1,959, 1,626, 42

The data pins of registers, those behind the input ports among them, were
1,120 in route-4, 847 in route-5 and 880 in route-6.

.. list-table:: Timing and area of the final layout (ps)
   :header-rows: 1

   * - figure
     - route-4
     - route-5
     - route-6
   * - setup at SS, flow / sign-off
     - +119.6 / +27.4
     - +21.2 / +21.4
     - +13.5 / +13.5
   * - hold at SS, flow / sign-off
     - -56.3 / +20.6
     - +6.8 / +5.2
     - +12.5 / +11.4
   * - hold at FF, flow / sign-off
     - -29.6 / +6.3
     - +1.4 / +1.4
     - +2.1 / +2.1
   * - utilization of the 64,474 um2 core
     - 63.98%
     - 61.70%
     - 61.87%
   * - SLVT share
     - 8.0%
     - 15.0%
     - 12.9%

The flow's figures of route-4 are those of its old mode report, which timed
the layout without wires. Sign-off ran ``--only slack,electrical`` on each
final DEF, and both checks passed on all three layouts. The shift and mbist
modes give the same hold figures as ``func``. The floorplan and scan check
passes on the final DEF of route-6 (16 chains of 1,034 to 1,035 flops, 61.87%
inside the routed band of 60 to 66%), and ``make scan-sim`` shifts every
chain of its netlist.

Route-6 differs from route-5 only in the line buffer aim, yet it ended 8 ps
lower in setup (its ECO started at +4.0 ps and added 273 cells of setup
repair) and with 713 more hold cells. Neither comes from the line buffer: its
inputs keep at least 111 ps of setup, the worst path of route-6 ends at
``u_slots.g_slot[35].parked_q``, and most of the extra hold cells were added
at global route on the write data of directory banks 1 and 2. A change of one
clock feed thus moves the later repairs by that much from run to run (see the
global route item below).

What is still open
------------------

- The registers behind the input ports hold the largest class of hold cells
  (1,826 on 880 pins in route-6). The OCV split of the 400 ps insertion delay
  alone needs about 40 ps on each of them at both corners. Clocking the
  registers that only input ports feed 20 to 30 ps ahead of the mean, inside
  the 47.6 ps that sign-off allows, would meet most of them by wire, but the
  plan aims every port register at the mean, so this needs a decision there.
- Global route prices the clock tree about 15% heavier than the extracted
  layout (a mean arrival of 475.9 ps at SS against 411.9 ps) and puts the port
  registers 11 to 37 ps after the mean. Its hold repair therefore adds cells
  that the routed layout does not need, 879 in route-5 and 1,626 in route-6.
  Reading the constraints again on those estimates, so that the reference
  register follows them, made it worse (3,116 hold cells at global route in a
  trial run) and was left out.
- The hold slack that sign-off finds is now small at FF (+1.4 ps in route-5),
  as intended, so the flow's agreement with sign-off carries the hold result.
- Utilization fell from 63.98% to 61.87% on the frozen outline. It stays in
  the routed band, but it is under the 63% that the outline was sized for.
- SLVT rose from 8.0% to 12.9% of the cells, under the 25% limit, because the
  ECO no longer sizes cells on a view without wires.
- The equivalence proof and the other bench runs on the final netlist were
  not run on route-5 or route-6.
