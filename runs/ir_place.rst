Static drop at placement
========================

These runs analyse the static IR drop of the placed block (48 walk slots,
78,021 placed cells, 21 memories) with ``make power`` and ``make ir``. The
load is 1.25 times the power of the testbench's virus run on the placed
netlist, with the SRAM figures added to each memory, and M8 and M9 are 15%
above the extraction rules. Every figure here is an estimate, because the
layout has no clock tree and no extracted wires. The limit is 3% of 0.7 V
(21 mV) on each rail. All runs are on an uncommitted tree on commit ef40352,
and ir-1 to ir-3 differ only in the grid.

The virus run passed on the placed netlist and annotated 82,266 nets. The
timer gave 72.2 mW over the instances, 62.3 mW of it in the memories' own
Liberty power, and the SRAM figures add 57.5 mW. At 1.25 times the load is
162.2 mW.

ir-1: the mesh was too thin
---------------------------

With the first grid (1.6 um straps at 10.8 um on M8 and 12.5 um on M9), both
rails missed, worst on the directory memories at the south edge.

::

  FAIL VDD worst drop 27.83 mV (3.98 %, limit 3 %) at g_bank[2].u_bank.g_way[3].u_sram.u_macro (272.7, 44.1)
  FAIL VSS worst drop 42.04 mV (6.01 %, limit 3 %) at g_bank[3].u_bank.g_way[3].u_sram.u_macro (358.8, 44.1)

The grid script also wrote the feed points wrongly. The M9 offset names the
centre of the pair's first strap, which is the ground strap, while the script
took it as the left edge of a VDD strap. The pairs sat 0.8 um off the bump
columns, and each VDD feed point fell on the edge of a VSS strap. The offset
now centres each pair on its bump column, and the feed points are taken from
the straps in the database.

ir-2 and ir-3: a denser mesh
----------------------------

M8 and M9 carry no signals, so their straps were widened to 2.0 um and their
pitch brought down to what the 1.0 um spacing rule allows. No local straps
were added, so no M6 or M7 track was spent. A 16 um pad now covers two
straps of its net, and both are fed.

=========  ===================  ===================  ===========  ===========
run        M8 (width, pitch)    M9 (width, pitch)    VDD          VSS
=========  ===================  ===================  ===========  ===========
ir-1       1.6, 10.8            1.6, 12.5            3.98 %       6.01 %
ir-2       1.6, 10.8            2.0, 6.25            2.72 %       3.73 %
ir-3       2.0, 6.0             2.0, 6.25            2.21 %       2.75 %
=========  ===================  ===================  ===========  ===========

::

  PASS VDD worst drop 15.46 mV (2.21 %, limit 3 %) at u_slot_state.g_sram[0].u_sram.u_macro (316.3, 101.5)
  PASS VSS worst drop 19.28 mV (2.75 %, limit 3 %) at g_bank[3].u_bank.g_way[3].u_sram.u_macro (358.8, 44.1)

The worst tiles are the slot-state memories for VDD (300 to 325 um, 100 to
150 um) and the ends of the directory for VSS (350 to 375 um and 0 to 50 um,
25 to 50 um). The VSS margin is 1.7 mV, which the clock tree will use part
of. M8 at 1.7 um and 5.4 um read 2.22% and 2.82%. With the M8 and M9
resistance of ir-3 set near zero, the drop falls to 10.3 mV (VDD) and
11.1 mV (VSS), so M8 and M9 still carry a third to a half of it.

Placement moved with the M8 pitch. The functional setup slack at placement
went from -121.7 to -117.5 ps and the total from -2.4 to -8.0 ns, while the
M9 change alone left both unchanged. The cause was not found, and routing
has not been run on this grid.

=====================================================  ===========  ===========
ir-3 with other inputs                                 VDD          VSS
=====================================================  ===========  ===========
one feed point a bump, at the bump                     3.03 %       4.03 %
1.0 times the load, M8 and M9 at 0.401 ohm a square    1.77 %       2.21 %
each rail fed at its first bump alone (``ir-cases``)   37.17 %      27.91 %
=====================================================  ===========  ===========

The second row uses sign-off's load and resistances in the project's own
analysis. It is not sign-off's check, which needs a routed layout.

The largest currents of ir-3 in the top layers are below. The technology LEF
gives no current limits for ASAP7, so these are not judged.

=====================  =============  =============
segment                VDD (mA)       VSS (mA)
=====================  =============  =============
M9 strap               4.42           4.96
M8 strap               3.57           4.49
V8 array (M8 to M9)    0.63           1.02
V7 array (M7 to M8)    0.56           0.43
M7 strap               1.63           1.13
=====================  =============  =============

Not run
-------

Sign-off's power and drop checks stopped at extraction ("extraction found no
routed net"), because the layout is not routed, so there is no sign-off drop
at 1.0 times. DRC of the 2.0 um M8 and M9 straps, routing and timing on the
new grid have not been run.
