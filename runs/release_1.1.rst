Release 1.1
===========

Release 1.1 is the commit of this record. Its release run, rel17, ran
``make signoff SIGNOFF_ARGS=--record`` once, from a fresh clone of a5b2d73
with an empty build folder and no other sign-off on the machine, to its end
without a stop: synthesis, the flow, the ECO, the finish stage, the GDS, the
views, every project check with its damaged cases, the block's whole
sign-off (signoff-9), the identification-code change routed on that build
(change-2) and the change's whole sign-off. Both sign-offs ended in SIGNOFF
PASS. The layout equals route-18 byte for byte (``final.def`` sha256
5aff2c15..., ``final.v`` 70107b42..., as in the first build below), and the
change's checksum hold passed: ``checksum: PASS, 836159 instances match
eco/release_cells.sha256``. The figures were recorded in ``signoff.csv``
(committed at 8b4aa3c), and ``signoff run signoff/tinian_ptw.toml
--release`` (release-3) then ran alone on the same build, below.

Before rel17, three commits mended what release 1.1's first build had left
open: 9d32378 gives each sign-off configuration its own power workload,
fc14bd4 mends the SS model's setup arcs (``model_setup.rst``) and puts the
model check back to 5 ps on the optimistic side, and cb49c3b passes
``SIGNOFF_ARGS`` to the change's sign-off. A trial of the change's sign-off
with --record on the first build's change (change-1) passed 23 checks,
power among them, and was stopped after 44 minutes so that rel17 could start
with the machine to itself; it recorded nothing.

Wall time and memory
--------------------

From the timestamps of rel17's make output (15 cores, 47 GB; the flow's
stages run at their pinned thread counts). Memory is the machine's used
memory sampled every 10 s, a little under 1 GB of it from other processes.

==========================================  ==============  ===========
stage                                       wall time       peak memory
==========================================  ==============  ===========
synthesis                                   15 s
floorplan                                   3 s
placement                                   1 min 0 s
clock tree                                  1 min 42 s
global route                                1 min 20 s
detailed route                              2 min 15 s
ECO                                         7 min 11 s
finish (netlists, SPEF, abstract)           2 min 6 s
GDS                                         2 min 7 s
timing views, three corners                 29 s
routed checks and their cases               13 min 10 s
equivalence (two readings), cases, reading  7 min 1 s
scan shift, four-state, virus power, drop   1 min 19 s
port timing and model check, three corners  18 min 40 s
hand-off, BIST, intake, floorplan checks    58 s
identification code, metal-change cases     1 min 5 s
flow and project checks together            1 h 0 min 43 s  12.3 GB
block sign-off, signoff-9 (--record)        1 h 4 min 2 s   26.0 GB
change routed, with its checksum hold       41 s
change GDS, synthesis, code read            2 min 11 s
change sign-off (--record)                  57 min 36 s     28.2 GB
``make signoff`` in all                     3 h 5 min 38 s  28.2 GB
release-3 (``--release``), alone            57 min 1 s      26.3 GB
==========================================  ==============  ===========

Sign-off of the block (signoff-9)
---------------------------------

::

  PASS  slack        72 of 72 items passed, 1251 s
  PASS  ir           2 of 2 items passed, 3840 s
  SIGNOFF PASS tinian_ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every recorded figure equals signoff-8's (the layout is the same): setup
+20.1 ps at SS, hold +9.2, +6.7 and +2.7 ps at SS, TT and FF, shift setup
+4,789.6 ps, power 134.8 mW, drop 1.76% (12.3 mV), clock-pin slew 40.5 ps,
port skew 22.8 ps, 84,818 placed cells at 61.90% utilization, 68,845
synthesized cells, coverage 99.3% of lines and 98.3% of branches, mutants
30 of 30 and 19 of 20. ``make ir`` at 1.25 times the virus power read VDD
2.35% (16.47 mV) and VSS 2.44% (17.10 mV).

The identification-code change (change-2)
-----------------------------------------

The change was routed on rel17's build as change-1 was: 36 nets with other
connections, 18 of them rerouted on M1 to M3 (the other 18 are the dangling
nets of the cells that the bits left), 0 router violations, 0 DRC markers in
the whole layout, and the flow's net comparison found all 36 inside the
change. The TAP read 0x3A6CF5E3 on the changed netlist. Its sign-off::

  PASS  frozen       5 of 5 items passed, 296 s
  PASS  power        4 of 4 items passed, 1190 s
  PASS  ir           2 of 2 items passed, 3235 s
  SIGNOFF PASS tinian_ptw_id_change: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's frozen comparison against the release layout: 0 cells added,
removed, resized or moved; 0 changes to base layers, pins, pin order,
outline and clock tree; 18 nets rerouted. Power 134.8 mW and drop 1.76%,
as the release. Slack against the release at every corner (ps):

===================  ===============  ===============  =============
check                SS               TT               FF
===================  ===============  ===============  =============
setup, func          +20.1 (+0)       +132.3 (+0)      +182.2 (+0.6)
hold, func           +11.6 (+2.4)     +6.7 (+0)        +3.3 (+0.6)
output setup, func   +88.9 (-2.4)     +209.9 (+0)      +256.9 (-0.8)
output hold, func    +111.0 (-2.4)    +72.5 (+0)       +47.3 (-0.6)
output setup, shift  +4,789.5 (-0.1)  +4,856.8 (-0.1)  +4,892.4 (+0)
setup, mbist         +20.1 (+0)       +150.8 (+0)      +203.6 (+0.6)
hold, mbist          +11.6 (+2.4)     +6.7 (+0)        +3.7 (+0.6)
===================  ===============  ===============  =============

The figure in brackets is the change less the release. The worst end of
each check is the same in both (``mem_req_valid``, ``rsp1_tag[1]``,
``inv_data[51]`` at SS, ``mem_rsp_data[221]`` at FF), and the input checks
gain what the output checks lose, by the same 2.4 ps at SS and 0.6 to
0.8 ps at FF. That points at the mean clock arrival from which sign-off
measures the port budgets rather than at the paths themselves; it was not
traced further. Every check keeps its margin, the least being hold at FF,
+3.3 ps against the release's +2.7 ps.

Hand-off models
---------------

``make model-check`` on rel17's build, with the views of fc14bd4, every
check held to 5 ps optimistic and 15 ps pessimistic:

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

``make handoff-cases`` refused all eight damaged models. The cause of the
first build's 6.1 ps and its mend are in ``model_setup.rst``.

Release run (release-3)
-----------------------

``signoff run signoff/tinian_ptw.toml --release --out
build/signoff/tinian_ptw_release`` ran from 08:21 to 09:18 on rel17's build,
with the checkout brought to 8b4aa3c (the record of ``signoff.csv``; no file
that the build reads changed), alone on the machine. It judged every check
again, found nothing open and held the figures to the record::

  PASS  slack        72 of 72 items passed, 1117 s
  PASS  routing      6 of 6 items passed, 3408 s
  PASS  ir           2 of 2 items passed, 3409 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS tinian_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 57 minutes with a peak of 26.3 GB in use. A whole sign-off of this
block therefore needs about an hour and 26 to 28 GB here; two at once do not
fit beside anything else, and the four whole runs of a release with two
configurations take about four hours one after another.

What rel17 did not run
~~~~~~~~~~~~~~~~~~~~~~

CI's test command (``make ci``) was not run on these commits on this
machine; it runs on a clean clone when they land, and none of its targets
changed besides the sign-off configurations. ``--release`` ran for the
block's configuration only; the change's configuration was recorded by its
whole run in rel17 and not run with ``--release``. DRC ran on 141 of the 703
windows, LVS traces metal only, the three SPEF files come from one set of
rules, and figures that rest on the memories' typical views are estimates.

First build (18ebea4) and its stops
-----------------------------------

The first build of release 1.1 came from a clean checkout with an empty
build folder at commit 18ebea4 with ``make signoff SIGNOFF_ARGS=--record``. Synthesis, the
flow, the ECO, the GDS, the views and the project's own checks ran from
scratch, and the layout (route-17) equals the working build cell for cell.
Three things stopped the run on the way, and each was mended in a commit of
its own, after which the checkout was brought to the new commit and only what
the change touched was run again:

- The hand-off model check refused the SS model, whose setup arcs of
  ``mem_rsp_data[21]``, ``[6]`` and ``[31]`` lay 6.1, 5.7 and 5.1 ps below the
  block (the bound was 5 ps on that side). Commit 80795d5 allows 7 ps for
  setup at SS, states why in ``handoff.mk`` and asks for the margin in the
  integration notes. The FF hold arcs and the TT and FF output arcs of every
  port lie within 5 ps.
- Sign-off's design check allows 12 bench runs, and the bench list had 13
  with ``+test=idcode``. Commit eadf02a takes that run out of the list, and
  ``make idcode-sim`` runs it on the netlists.
- The whole sign-off of route-17 (signoff-7, run with ``signoff run
  --record`` on the build of that checkout) failed hold at FF by 1.3 ps::

    fail hold/func/FF: -0.001278 ns (at least 0), mem_rsp_data[35] to
      u_line_buffer.g_sram[0].u_sram.u_macro/wd_in[35]; 1 of 36110 endpoints miss

  The ECO's reroute of its router markers had left the flow's own figure at
  +0.6 ps there. Commit 6336d85 makes the ECO repair hold again to a 4 ps floor
  after such a reroute, and commits the new checksum. The ECO and the finish
  stage ran again in the same checkout (route-18, 70 more hold cells), and
  signoff-7 was stopped.

The project's own checks then ran again with make on route-18, and the whole
sign-off ran with ``--record`` (signoff-8). The stage keys of the checkout
still held the synthesis of 18ebea4, whose RTL files are the same; one
recursive call of the equivalence cases, which does not take make's ``-o``,
recomputed them and built the flow once more, and the final DEF and netlist
came out byte for byte equal to route-18 (sha256 5aff2c15... and
70107b42...). The routed identification-code change (change-1) and its
sign-off, and the release run, which did not end, are below.

Sign-off of the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

signoff-8 ends in SIGNOFF PASS::

  PASS  slack        72 of 72 items passed, 1444 s
  PASS  clocks       ... port_skew/func/SS/clk 0.022795 ns (at most 0.0476)
  PASS  ir           2 of 2 items passed, 4438 s
  PASS  routing      6 of 6 items passed, 4513 s
  SIGNOFF PASS tinian_ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ===================  ===================
figure                         signoff-6 (1.0)      signoff-8 (1.1)
=============================  ===================  ===================
setup, func at SS              +10.6 ps             +20.1 ps
hold at SS, TT, FF             +10.6, +7.2, +2.1    +9.2, +6.7, +2.7
shift setup at SS              +4,800.6 ps          +4,789.6 ps
worst slew                     229.8 ps             259.2 ps
clock-pin slew at TT           36.0 ps              40.5 ps
port skew at SS                not recorded here    22.8 ps (47.6 ps)
IR drop, VDD and VSS           1.53%, 1.64%         1.76%, 1.62%
power in the workload          135.0 mW             134.8 mW
synthesized cells (sign-off)   67,065               68,845
final cells                    84,848               84,818
utilization                    61.93%               61.90%
coverage, lines and branches   99.3%, 98.3%         99.3%, 98.3%
mutants, all and control       30 of 30, 19 of 20   30 of 30, 19 of 20
=============================  ===================  ===================

Mutant 103 survives as before and changes only timing within the stated
bounds. Hold at FF improves on release 1.0 (+2.7 against +2.1 ps), and the
worst slew rises by 29 ps on ``rebuffer30461/A``, well inside 320 ps.

Own checks on route-18
~~~~~~~~~~~~~~~~~~~~~~

``make`` ran the project's checks on route-18 in the same checkout: the
floorplan, cell and clock checks with their damaged cases, the routing gate,
both equivalence proofs with their cases and the reading check, the scan
shift of all 16 chains, the four-state runs, the virus power and the drop at
1.25 times it (VDD 2.35%, VSS 2.44%, no tile over 19.65 mV), the hand-off
with the models of all three corners held to the block, BIST on the final
netlist, the line intake report, the identification-code read and its cases,
and the metal-change cases (a moved cell, a moved held wire and a stray
shape, each refused). All passed. The intake report gives 512 delay cells on
the data bits (214 HB1xp67, 202 HB2xp67, 96 HB3xp67), 5 hold cells on 5 bits
from the ECO, data setup +42.3 ps at SS and hold +4.6 ps at FF, and the pair
12.7 to 22.4 ps ahead of the mean at SS. The hand-off manifest of this build
is ``releases/1.1_manifest.json`` (commit 6336d85, clean).

Identification-code change (change-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make change-signoff`` applied ``tests/cases/eco/id_code_change.tcl``
(0x3A6C_F5E3, 18 of bits 31 to 1 flipped, version 3) to route-18 after the
checksum hold passed. 36 nets changed their connections, 18 of them bit nets
routed on M2 and M3 with up to 0.1 um of M1, the other 18 the dangling nets of
the cells that the bits left. The router reported no violation, the whole
layout kept 0 DRC markers, and the flow's net comparison found exactly those
36 nets different from the release. The change's route took under a minute.
The changed netlist was proved equal to the changed RTL, and the TAP read
0x3A6CF5E3 on it.

The first whole sign-off of the change held the signal layers M4 to M9 whole
as well, and failed there::

  fail layer/M4: 15 changes: u_tap._100_ (VIA34 gone from 166.437 87.516), ...
  fail layer/M5: 13 changes: ...
  fail layer/M6: 12 changes: ...

The release had routed the bit nets from the tie cluster to the TAP's
capture logic up to M6, and the change removes those wires when it reroutes
the nets on M1 to M3, so the configuration held more than a metal-only change
keeps. Its other frozen items (base layers, placement, pins, pin order,
outline and clock tree) passed, as did lock, size, design, structure,
crossings, equivalence, bench, placement and coverage. The run was then
killed by the kernel for memory, since it ran beside the release run and a
CI run. Commit aeff6b8 drops the layers from the ``[frozen]`` table, and the
sign-off ran again (``signoff run signoff/tinian_ptw_id_change.toml``) and
ended in SIGNOFF FAIL with 27 checks passed::

  PASS  frozen       5 of 5 items passed
  PASS  slack        72 of 72 items passed
  PASS  routing      6 of 6 items passed
  SIGNOFF FAIL tinian_ptw_id_change (not signed off): 27 passed; failed: power, ir, record

Sign-off's frozen comparison found 0 cells added, removed, resized or moved,
0 changes to base layers, pins, pin order, outline and clock tree, and 18 nets
rerouted. Equivalence, rtl, bench, gate simulation, coverage, DRC, LVS and
every timing check passed on the changed layout:

=====================  ====================  ====================
figure                 release (signoff-8)   change-1
=====================  ====================  ====================
setup, func at SS      +20.1 ps              +20.1 ps
setup, func at FF      +181.6 ps             +182.2 ps
hold at SS, TT, FF     +9.2, +6.7, +2.7 ps   +11.6, +6.7, +3.3 ps
shift setup at SS      +4,789.6 ps           +4,789.5 ps
=====================  ====================  ====================

Power and drop failed to run, not on a figure: the shared settings name the
power workload ``test=virus``, and the change's design file gives every bench
run ``+idcode=3A6CF5E3``, so no run matched it (``power.workload is plusargs,
or one of the bench's runs``). The record check failed because
``signoff.csv`` has no row for the change's configuration. The next run needs
the workload set in each configuration (``test=virus,idcode=3A6CF5E3`` for
this change) and one run with ``--record``. The change is therefore not
signed off.

Release run (release-2)
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/tinian_ptw.toml --release`` started on route-18 after
the record of signoff-8 was committed (0bbfad3), beside the change's
sign-off. After 24 minutes the two runs left 5 GB of the machine's 47 GB
free, and one had already been killed by the kernel for memory once (above),
so the release run was stopped to let the change's sign-off end. By then it
had passed lock, size, design, structure, crossings, equiv, placement, lvs,
bench, coverage, rtl and gatesim on the same build. The release run is
therefore not complete, and release 1.1 rests on signoff-8 (SIGNOFF PASS with
the figures recorded in ``signoff.csv``). Run it again alone on a build of
this commit: ``signoff run signoff/tinian_ptw.toml --release``.

What was not run
----------------

``make signoff`` did not run as one call from start to end (above). CI's
test command was not run whole on the last commits: a run on 6336d85 passed
the sign-off command's function checks, the unit tests, the flow, the early
checks and the floorplan and routed checks with their cases, and was stopped
at sign-off's slack check to free memory for the runs above. The later CI
targets (equivalence, scan, four-state, drop, BIST, the code read and its
cases, the change cases and ``change-check``) ran one by one on route-18 and
passed. DRC ran on 141 of the
703 windows, LVS traces metal only, the three SPEF files come from one set
of rules, and figures that rest on the memories' typical views are
estimates.
