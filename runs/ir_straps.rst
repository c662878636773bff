Local straps over the slot-state memories
=========================================

These runs take the drop analysis of route-4 (50 walk slots, 21 memories)
from a bare pass or fail to the margin and the derated local straps of the
plan. The load is 1.25 times the power of the testbench's virus run on the
final netlist with the extracted wires at TT, the SRAM figures added to each
memory, and M8 and M9 15% above the extraction rules. The limit is 21 mV on
each rail. All runs are on an uncommitted tree on commit cf96ef3. Figures
that rest on the memories' typical-only models are estimates.

=====  ==========================================================================
run    what was analysed
=====  ==========================================================================
ir-4   route-4 as built, with an empty straps list
ir-5   a copy of route-4's final database whose grid the grid script rebuilt
       from the straps list, so that the cells and wires are those of ir-4
ir-6   route-straps, the whole flow from the floorplan to the finish stage with the
       straps list, and its own virus power
=====  ==========================================================================

The margin
----------

A second solve with 25% of the power of every cell outside the memories and
the clock tree bounds what glitches can add, since the simulation has zero
delay. Its worst drop on route-4 is 2.27 mV, on the port buffers at the north
edge. Seeds 2, 3 and 4 of the virus run gave 18.07, 18.10 and 18.10 mW of
logic power against 18.10 mW for seed 1, and moved no pin's drop by more than
0.10 mV (seeds 2 and 3, solved in full). The margin is 2.37 mV and the aim
18.63 mV.

::

  Margin for the estimates
    glitches, 25 % of the cells outside the memories and the clock tree (4.12 mW)
      worst drop of that load alone    2.27 mV
    spread between seeds               0.10 mV
    margin                             2.37 mV, so each tile must stay within 18.63 mV (2.66 %)

A first version of the margin took 25% of the worst drop of all the logic,
clock tree included (10.61 mV at two clock leaf buffers north of directory
bank 2). That gave an aim of 18.25 mV and put the two slot-state tiles above
it. The clock tree switches exactly as simulated, so it was taken out of the
allowance.

Cause and fix
-------------

ir-4 left the slot-state memories as the worst place on both rails
(``ir_vdd_before.png``, ``ir_vss_before.png``):

::

  PASS VDD worst drop 15.89 mV (2.27 %, limit 3 %) at u_slot_state.g_sram[0].u_sram.u_macro (351.1, 99.4)
  PASS VSS worst drop 18.42 mV (2.63 %, limit 3 %) at u_slot_state.g_sram[1].u_sram.u_macro (351.1, 122.7)
  350-375, 100-125        18.42     2.63
  350-375, 125-150        18.27     2.61

The stack of three memories at x 342.7 to 359.5 um draws 16.8 mW at
1.25 times. Their pins join M5 and M6, but only one M7 pair of the core's
21.6 um pitch crosses the stack, at x 350.5 um, and the largest M7 current
of VSS sat on it (1.32 mA at 350.8, 105.3). The tile is 0.21 mV under the
aim, which is less than 5 points of glitch allowance move it (0.45 mV). A
count of the routed DEF found no signal wire on M6 or M7 over the stack,
against 37% of the M6 tracks in the north band, so straps there cost no used
track. The list now holds three M7 pairs over each memory, 0.544 um wide at
a 6.25 um pitch from 1.5 um, in place of the core's one.

A first trial with two M7 pairs a memory, at 10.8 um, gave 17.29 mV on VSS
before derating, because the macro grid takes the place of the core's pair
over the stack. The chosen 6.25 um pitch keeps a pair where the core's was
and adds two. M6 pairs at 2.7 um on top of the chosen straps lowered the
stack's tiles further but not the worst tile of either rail, so they were
not kept.

The added straps sit in a 100 um neighbourhood of M7 that is 8 to 9% metal,
below the 30 to 70% window, so each takes the isolated loss of 25 nm and a
derate of 1.333, and is analysed 0.408 um wide:

::

  Added straps, each narrowed by its derate
  pattern                  layer     um shapes  density  dish nm  thin nm  derate analysed
  ^u_slot_state\..*        M7     0.544     18       9%      0.0     25.0   1.333    0.408

Over the stack, the straps bring the M6 to M7 via arrays from 13 to 36 a
net and the M7 to M8 arrays from 12 to 36 (VDD) and to 32 whole and 4 part
arrays (VSS).

Results
-------

========================================  ==============  ==============  ==============
figure                                    ir-4            ir-5            ir-6
========================================  ==============  ==============  ==============
load (mW)                                 172.34          172.34          171.86
margin, aim (mV)                          2.37, 18.63     2.37, 18.63     2.18, 18.82
VDD worst (mV)                            15.89 (2.27%)   14.30 (2.04%)   16.57 (2.37%)
VSS worst (mV)                            18.42 (2.63%)   17.10 (2.44%)   17.25 (2.46%)
VSS, slot-state tiles (mV)                18.42, 18.27    16.12, 16.11    16.09, 16.07
tiles above the aim                       0               0               0
========================================  ==============  ==============  ==============

The straps remove the slot-state memories from the hot tiles. In ir-5 the
worst VSS tile is the east end of the directory and the worst VDD pin a
clock leaf buffer at the top of the gap between ways 2 and 3 of directory
bank 2. In ir-6 the placement moved the worst pins to short row pieces: VDD
between the two line buffers (176.1, 146.6) and VSS at two clock leaf buffers
at the top of the same directory gap (258.9, 86.9). The maps of ir-6 were
``ir_vdd.png`` and ``ir_vss.png``, which now show route-12
(``runs/closure.rst``).

::

  PASS VDD worst drop 16.57 mV (2.37 %, limit 3 %) at PHY_EDGE_ROW_534_2_Left_7036 (176.1, 146.6)
  PASS VSS worst drop 17.25 mV (2.46 %, limit 3 %) at clkbuf_leaf_2_clk (258.9, 86.9)
  Tiles above the margin: 0

Track cost
----------

A pair with its spacing to the next wire blocks about 26 of the 0.064 um M7
tracks. Over the stack, 261 tracks wide and 70 um high, the straps take
about 78 tracks where the core grid took 26, and they end at the memories,
below the north band. M6 is unchanged. Global routing of route-straps confirms
this:

=============================================  ===================  ===================
global route                                   route-4              route-straps
=============================================  ===================  ===================
M7 capacity (resource)                         1,150,239            1,147,157
M6 capacity (resource)                         1,363,261            1,363,261
tracks over the adjusted capacity at the end   27 on 27 edges       23 on 23 edges
=============================================  ===================  ===================

Detailed routing of route-straps ended with no violation. Its ECO left the layout
timing at +23.8 ps of setup and +15.0 ps of hold (route-4: +17.8 and +15.0),
and 3 router violations on M4 between two signal nets at (175.06, 142.08),
beside the east edge of line buffer 0 and far from the straps.

Cases
-----

Both cases of ``make ir-cases`` were refused on ir-6, with the straps list
passed to the analysis as the Makefile change in the hand-off gives:

::

  FAIL VDD worst drop 278.27 mV (39.75 %, limit 3 %) at g_bank[3].u_bank.g_way[3].u_sram.u_macro (355.0, 44.1)
  FAIL strap ^u_line_buffer\..* M6 0.288 0.096 2.7 1.35: no such strap in the layout, so its derate cannot be applied

Not run, and what failed
------------------------

Sign-off was not run on route-straps, so there is no sign-off timing, DRC or LVS
with the straps, and no sign-off drop at 1.0 times. The figures of route-straps
come from the layout tool's own timing and router. Timing after the straps
is for the next full rebuild's route, ECO and sign-off, and the 3 ECO router
violations of route-straps must be cleared there. The netlist has not been
simulated with delays, so the 25% glitch allowance is not measured. The
cases were run with a copy of the Makefile that carries the proposed change,
and the current Makefile's ``ir-cases`` stops at the new case, which needs
the straps list as an argument.

OpenROAD's own drop map was tried first. Its solver read the same layout
18.64 mV on VSS against 18.42 mV, took 8 minutes 39 seconds, and drew both
nets' maps alike, so the maps are drawn from the analysis's own voltages by
``flow/ir_map.py``.

Timing after the straps
-----------------------

The straps of this record stand in every later layout. The whole sign-off
runs signoff-5 (route-12) and signoff-6 (route-14, 48 slots) ran after the
last strap and ended in SIGNOFF PASS, with +10.6 ps of setup and +2.1 ps of
hold at FF in signoff-6. On route-14 ``make ir`` gives 14.20 mV (2.03%) on
VDD and 17.08 mV (2.44%) on VSS at 169.68 mW, with no tile above the aim of
19.61 mV, so no strap was added for 48 slots (``release_1.0.rst``).
