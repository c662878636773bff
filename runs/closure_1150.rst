Closure at 869 ps
=================

These runs take the placed trial (``runs/trial_1150.rst``) towards a layout
that meets the 1.15 GHz grade, each at the causes that the trial's reports
and the run before it showed. Timing is the functional mode at SS, hold at
FF, with scan flops, clock gates, OCV and uncertainty, read by the flow's
mode report (the layout tool's timer) unless sign-off is named. Each run
started from synthesis in a build folder of its own.

Attempt 1: repair effort (run a1)
---------------------------------

Cause. At the trial's global route the failing register paths carried
163 ps of wire where the best placement of their ends gives 32 ps, and
125 ps of buffers: the repairs had run at the layout tool's normal effort.

Change. The layout tool's hooks set its high effort in every stage that
repairs timing (commit 5ed01eb, a tool file alone).

.. list-table:: a1 against the trial
   :header-rows: 1

   * - stage
     - trial
     - a1
   * - placement, setup (ideal clocks)
     - -5.6 ps
     - -5.6 ps
   * - global route, setup WNS / TNS
     - -75.1 ps / -27.9 ns
     - -30.0 ps / -3.6 ns
   * - global route, failing endpoints
     - 1,468
     - 478
   * - global route, hold at SS / FF
     - -3.8 / -10.2 ps
     - -4.3 / -8.7 ps
   * - global route, utilization, SLVT
     - 62.42%, 20.5%
     - 62.55%, 21.8%
   * - detailed route, setup WNS / TNS (extracted)
     - not routed
     - -38.1 ps / -1.9 ns

At detailed route 255 endpoints missed. Every register-to-register path
met; what missed were 12 enables of the request copy's clock gates (worst
-38.1 ps, their gate clocked 191 ps before the launching register on
average), 207 line intake data bits (-29.3 ps, 194 ps of buffers and delay
cells on the way), four outputs driven from the core reset synchronizer
(``inv_ready`` -23.6 ps) and 32 memory response inputs into the walk queue
(-12.7 ps).

The run was not sound to route. Global route had 192 congested cells
against 14 for release 1.1, with 8.2% of the die above what detailed
routing can fill (4.0% for 1.1) and 9% more wire, around line buffer 1
(x 160 to 200 um, y 100 to 180 um). There stood 925 hold cells that 1.1 did
not have: high-effort setup repair had taken 232 of the 512 intake delay
cells out again as buffers, and hold repair had put 2,788 general hold cells
(1,161 in 1.1) back on the data bits; logic rebuilt by repair rose from 2,644
to 8,610 cells. Detailed routing left 101 markers (9 in 1.1), and the ECO,
after one repair that reached -5.9 ps and +2.1 ps of hold, rerouted the
marked nets three times with the markers going from 96 to 862 and 78 and
setup to -74.4 ps. The run was stopped there.

Tree settings (run a2)
----------------------

Run a2 was a1 with the tree allowed 43 ps of skew on purpose, a skew limit
of 72 ps to leave it room and a clock slew aim of 60 ps. The tree builder
found nothing to gain by skew on purpose (within 7 ps), and global route
read -30.4 ps (TNS -2.7 ns), as a1. Its latency fell by 6 ps at most, and
its largest register clock slew reached 60 ps at SS. The settings were not
kept.

Clock gates and the tree's roots
--------------------------------

Every clock gate of the netlist is ``ICGx1`` in RVT, and the tree heads each
gated branch with the root buffer, a ``BUFx24``. A weak gate driving a large
buffer, with two or three buffer levels under it, put the gate 67 to 257 ps
(median 140 ps) ahead of its registers on a1's placement, and each gate's
enable lost that time. The tree was built again on a1's placement, the rest
unchanged, with other gates and root buffers:

.. list-table:: Time from a gate to its first register, and the mean arrival, at the clock tree stage
   :header-rows: 1

   * - gates, root buffer
     - gap min / median / max (ps)
     - mean arrival (ps)
   * - ICGx1 RVT, BUFx24 (as built)
     - 67.1 / 140.3 / 256.7
     - 370.3
   * - ICGx1 RVT, BUFx12f
     - 55.9 / 126.5 / 205.8
     - 354.5
   * - ICGx2 LVT, BUFx12f
     - 42.8 / 108.5 / 176.3
     - 317.9
   * - ICGx3 LVT, BUFx12f
     - 33.0 / 102.5 / 161.0
     - 310.6
   * - ICGx2 SLVT, BUFx12f
     - 28.8 / 98.4 / 151.1
     - 307.3

The smaller root buffer serves the clock port's root as well. The gates
carry most registers, so a faster gate takes about 50 ps off the whole
tree's latency, and with it about 5 ps of the derates from every port path.
The SLVT gate adds 159 cells to the SLVT count (0.2 points).

Attempt 2: clock gates, the intake's cells and SLVT (runs a3 and a4)
--------------------------------------------------------------------

Causes. After attempt 1 the misses were the clock gate enables, which lost
the time between a gate and its registers; the line intake, whose delay
cells high-effort repair had taken out and replaced by general hold cells;
and the congestion that those hold cells and the rebuilt logic made round
line buffer 1. The repairs also took SLVT to 26.3% of the cells at global
route, over the 25% limit, on cells that had 35 to 150 ps of slack in hand
(90% of the SLVT cells had more than 34.7 ps).

Changes (commit 41de16e). Every clock gate becomes ``ICGx2`` in SLVT and the
tree's roots ``BUFx12f`` (the tree builder's root buffer also heads each
gated branch); the intake's delay cells are kept through the later repairs;
each repairing stage ends by giving SLVT cells with more than 40 ps of
setup slack in hand their LVT twin until SLVT is at most 22% of the cells;
the routed utilization check holds the release's 61.9 to 63%. Run a3 had all
of these but the SLVT step, run a4 all of them.

.. list-table:: a3 against a1 (the layout tool's timer)
   :header-rows: 1

   * - stage
     - a1
     - a3
   * - clock tree: mean arrival
     - 369.2 ps
     - 307.9 ps
   * - clock tree: intake delay cells
     - 512 (138 HB1, 249 HB2, 125 HB3), 15 short of hold
     - 512 (398 HB1, 107 HB2, 7 HB3), none short
   * - global route: setup WNS / TNS, hold SS / FF
     - -30.0 ps / -3.6 ns, -4.3 / -8.7 ps
     - -15.1 ps / -1.5 ns, +15.0 / +1.7 ps
   * - global route: congested cells, die over capacity, wire
     - 192, 8.2%, 1,533 mm
     - 106, 7.9%, 1,530 mm
   * - detailed route: router markers, setup (extracted)
     - 101, -38.1 ps
     - 2, +0.2 ps
   * - ECO
     - diverged (-74.4 ps, 78 markers after three reroutes)
     - +10.2 ps setup, +4.0 ps hold, no marker, after one reroute
   * - final: cells, utilization, SLVT
     - not reached
     - 83,703, 62.05%, 26.3%

Run a4 added the SLVT step (26.3% would have failed the limit): it gave
3,000 cells back to LVT at the clock tree stage (25.4% to 21.7%) and 2,000
at global route (23.7% to 21.4%), and read -18.2 ps at global route. It then
left 164 router markers after detailed routing, 91 of them in the 12 um
channel between the line-buffer pair (x 160 to 180 um, y 100 to 160 um),
mostly end-of-line keep-outs, end-of-line spacing and shorts; its ECO
reached +9.6 ps of setup but rerouted 84 and then 91 markers, and the run
was stopped. a3 and a4 differ only by cells of one footprint, so the
channel was at the edge of what routes: 2 markers in one run, 164 in the
other.

Attempt 3: the line-buffer channel (run a5)
-------------------------------------------

Cause. The line-buffer pair faces its 1,056 pins across a 12 um channel
centred under the memory response pins, and the 512 intake delay cells
stand beside the pins in it. It was the tightest place of global route in
release 1.1 already (121%, 4.0% of the die over capacity) and at 869 ps it
was at 127%, with most router markers of a1 and a4 in it.

Change (commit c9bff78). The channel is 18 um wide; each macro moves 3 um
out, and the slot fence, which starts beside the east macro, moves 3 um east
at its 55% density. Outline, pins and every other macro stay.

.. list-table:: a5 (the layout tool's timer; extracted wires from detailed route on)
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold SS / FF
     - other
   * - placement (ideal clocks)
     - -5.6 ps / -39.6 ps
     - +16.9 / -12.7 ps
     - 61.5% of the core
   * - clock tree
     - +3.2 ps / 0
     - +13.9 / +2.4 ps
     - SLVT 22.3% to 21.1% (1,000 cells to LVT)
   * - global route
     - -12.8 ps / -73.4 ps
     - +9.0 / +0.9 ps
     - 54 congested cells, 6.0% of the die over capacity, tightest 120%
   * - detailed route
     - +1.4 ps / 0
     - +4.0 / -3.5 ps
     - no router marker
   * - ECO (hold cells, setup again)
     - +11.4 ps / 0
     - +18.4 / +4.1 ps
     - no router marker, one round of hold repair to the 4 ps floor
   * - final
     - +11.4 ps (func and mbist)
     - +18.4 / +4.1 ps
     - 85,584 cells, 62.18%, LVT 20.1%, RVT 58.7%, SLVT 21.2%

a5 is the layout that goes on to the checks and sign-off below.

Hand-off models and the full adder (run a6)
-------------------------------------------

a5 passed the routed checks at both grades (utilization 62.18%, SLVT 21.2%,
port registers -27.5 to +19.5 ps of the mean at SS against bars of 47.6 and
43.45 ps, clock-pin slew 41.1 ps at TT), the line intake (data setup +67.4 ps
at SS at 952 ps and +24.9 ps at 869 ps, hold +4.6 ps at FF; narrowest window
109.9 and 67.4 ps), the drop at both grades (VDD 2.40% and VSS 2.44% at
952 ps, 2.63% and 2.67% at 869 ps) and sign-off's slack and electrical checks
at 952 ps (72 of 72 and 19 of 19). Its SS timing model failed the hand-off
check on four inputs:

::

  FAIL rsp0_ready setup: model 122.0 ps, block 128.6 ps, -6.6 ps, optimistic
  FAIL rsp1_ready setup: model 130.5 ps, block 136.1 ps, -5.6 ps, optimistic
  FAIL rsp2_ready setup: model 118.3 ps, block 125.2 ps, -6.9 ps, optimistic
  (rsp3_ready -4.7 ps; every other input within -0.5 to +3.7 ps)

The worst path from each of the four runs into the lookup arbiter's
``last_grant_q`` through one full adder, ``FAx1``, from ``CI`` or ``A`` to
its carry ``CON`` and on to its sum ``SN`` (20.4 to 24.0 ps), an arc from
one output of the cell to another. Both timers time that arc, and the
layout tool's own report of the path gives 127.6 ps for rsp2_ready, but its
model writer leaves the output-to-output arc out, so the model's arc is
shorter. No other input's worst path passes a full adder. Synthesis and the
layout repairs now bar ``FAx1`` (commits 9aae7eb and 240e4b0), which run a6
takes from synthesis on.

.. list-table:: Runs after the full adder was barred (the layout tool's timer; hold at FF)
   :header-rows: 1

   * - run, change
     - global route setup
     - routed setup before / after the ECO
     - hold after the ECO
     - utilization, SLVT
   * - a6: no full adder (68,614 synthesized cells, 69,895 with it)
     - -35.2 ps
     - -12.6 / +3.1 ps
     - +4.1 ps
     - 61.88%, 20.1%
   * - a7: a6 with repair keeping 20 ps in hand instead of 10
     - -20.9 ps
     - -9.7 / +9.3 ps
     - +4.2 ps
     - 61.88%, 20.2%
   * - a8: a7 with spare groups on a 35 um grid
     - -17.5 ps
     - -3.1 / +0.2 ps
     - +4.2 ps
     - 62.04%, 15.2%

a6's SS model held every input within -0.6 to +1.5 ps of the block, and its
clock-to-output arcs within -0.3 to +2.0 ps: the full adder was the whole
cause. Sign-off read a6 at 869 ps with setup +2.2 ps and hold +4.0 ps (slack
72 of 72, electrical 19 of 19), but its routed utilization, 61.88%, lies
under the release's 61.9%. a7 kept more slack in hand and read +9.3 ps, with
the same area. The plan asks for about 35 spare groups, and a 40 um grid
gave 28 (560 cells): a 35 um grid gives 41 groups (820 cells, under 1% of
the cells; 36 to 38 um give 42), the nearest that the grid reaches, and
takes the layout to 62.04%. a8's worst paths then ran from the memory
response tag into the line buffer's row select (+0.2 ps) and into the walk
queue (+0.5 ps), with the line-buffer pair clocked 22 ps ahead of the mean
to help its data bits' hold, which their delay cells now give.

Run a10 (commit 37e615b) is a8 with the line-buffer pair aimed 10 ps ahead
of the mean instead of 22. It read -18.4 ps at global route, -2.7 ps routed
before the ECO and +3.5 ps after it, with +4.1 ps of hold at FF, no router
marker, 84,361 cells (83,482 placed), 62.13% utilization and 19.4% SLVT. Its
worst paths run from the memory response tag into the walk queue (+3.5 to
+4.0 ps); the row select into the line buffer left the list. a10 is the
layout of release 1.2's sign-off runs, and the release checksum is its own
(commit c082554).

.. list-table:: Attempts at the causes, and where each left the worst setup at 869 ps
   :header-rows: 1

   * - attempt
     - cause
     - runs
     - worst setup, layout tool (sign-off where run)
   * - trial
     - none changed
     - trial-1150
     - -75.1 ps at global route
   * - 1
     - repair effort
     - a1, a2
     - -30.0 ps at global route; ECO diverged on congestion
   * - 2
     - clock gates and tree roots, the intake's delay cells, SLVT
     - a3, a4
     - +10.2 ps (a3, sign-off 72 of 72 slack items at 869 ps); a4 stopped on router markers
   * - 3
     - the line-buffer channel
     - a5
     - +11.4 ps, routed clean; its SS model failed on the full adder
   * - follow-ups
     - full adder, slack in hand, spare groups, line-buffer clock aim
     - a6 to a10
     - a6 +3.1 (+2.2), a8 +0.2 (+1.9), a10 +3.5
