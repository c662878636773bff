Run b2: the ROOT_BASE write two cycles after a request, laid out and signed off
==============================================================================

A walk whose request was handshaken two cycles before a ``ROOT_BASE`` write
read its level 5 entry at the old ``ROOT_BASE`` and was answered from the
old tables. The configuration write is registered in the invalidation unit,
so ``ROOT_BASE`` holds the new value from t+2, while the memory port loaded
the level 5 frame (``ROOT_BASE`` + context) at the end of t+1 for the
resolve in t+2. The write's message poisoned the walk in t+1, and the
restart read at the resolve took the stale frame. Commit 7564c19 loads the
frame from the value that ``ROOT_BASE`` holds in the next cycle, which the
configuration registers now give (``root_base_next``), and an assertion
checks every resolve's frame against ``ROOT_BASE`` and the context of its own
cycle.

The config run now writes ``ROOT_BASE`` in each cycle from 10 before to 8
after a request's handshake, cold and warm, on all four ports (76 walks). On
the RTL of d3abe0a it fails for the 2-cycle offset alone, all four walks:

::

  BENCH FAIL: cycle 28504: write 2 cycles after the request's handshake, cold page 115fa0beac93 on port 0:
    answered from the old tables, status 0 entry 000000010002a3bd size 0 perm e0,
    expected status 0 entry 000000010002f2fd size 0 perm b0
  (reads 00000844a880 (cycle 28364) ... : old level-5 line, request 28359, write 28361)

On 7564c19 the run passes with ``76 walks around a ROOT_BASE write, 0
errors``, and the whole bench (12 runs) and the 17 unit tests pass. The
unit test of the configuration registers fails with ``root_base_next`` tied
to ``ROOT_BASE``, and that of the memory port fails with the old behaviour
(the new assertion stops it first; without assertions it reads ``FAIL root
read at the new root``).

Layout
------

The unchanged flow laid out 7564c19 with setup 7.5 ps short at 869 ps after
the ECO. The worst paths ran from ``mem_rsp_tag[6]`` into the take queue of
the walk engine (``u_walk.queue_q``): 166 um from the pin, where b1 had them
at 133 um, with 156 ps of logic, 97 ps of buffers and 60 ps of wire. The
queue's 288 registers sat at x = 50 um, 30 um further west than on b1,
between neither their inputs (the tag pins at x = 131 um on the north edge)
nor their read stage (x = 190 um). Their clocks were within a few ps of the
mean arrival and their own launch paths had 25 to 45 ps of slack. The ECO's
setup repair stopped at -7.7 ps because each further step gained less than it
cost in area, a higher area price in the layout tool gained 1 ps, and the
layout tool's own routed-timing repair gained 2 ps. Neither was kept.

Commit 47cd556 has the ECO delay the clock of each leaf group whose
registers capture a path with less than 10 ps of setup slack at SS on the
extracted wires, by one buffer in front of the group's clock pins, within
the group's launch slack less 5 ps, its data pins' hold less the ECO's 4 ps
floor, and 25 ps after the mean arrival. It runs once before the repair and
once after the first reroute. A first version took the line-buffer macro's
clock pin as a register and delayed it by 25.6 ps; memories now keep the
tree's aims, and no run with that version was kept. Run b2 is the flow of
47cd556 from synthesis to the finish, 22 minutes with 4 threads:

::

  eco: before, setup -41.3 ps, hold -7.0 ps, 0 slew, 0 capacitance, 0 router violations
  eco: 27 of 36 leaf groups of late captures delayed
  eco: after, setup 1.2 ps, hold 2.0 ps, 0 slew, 0 capacitance, 0 router violations
  eco: clknet_leaf_97_clk, 13 registers at +1.5 ps of the mean, 8.8 ps short of the aim, delayed 19.3 ps by BUFx6f_ASAP7_75t_R
  eco: clknet_leaf_93_clk, 12 registers at -0.6 ps of the mean, 8.2 ps short of the aim, delayed 19.7 ps by BUFx6f_ASAP7_75t_R
  eco: 2 of 8 leaf groups of late captures delayed
  eco: after the capture delays, setup 8.0 ps, hold 2.0 ps, 0 slew, 0 capacitance, 0 router violations
  eco: after the hold repair, setup 8.0 ps, hold 4.1 ps, 0 slew, 0 capacitance, 0 router violations

.. list-table:: Worst setup at 869 ps (layout tool, SS) and hold, by stage
   :header-rows: 1

   * - stage
     - b1 (commit 6295694)
     - b2 (commit 47cd556)
   * - placement
     - +3.6 ps
     - -11.6 ps
   * - global route
     - -7.7 ps, hold +2.2 ps
     - -47.2 ps, hold -3.5 ps
   * - detailed route, before the ECO
     - -14.1 ps, hold -4.6 ps
     - -41.3 ps, hold -7.0 ps
   * - after the ECO
     - +15.0 ps, hold +4.0 ps
     - +8.0 ps, hold +4.1 ps
   * - cells, utilization, SLVT
     - 86,764, 62.33%, 19.6%
     - 85,020, 62.16%, 20.9%

Synthesis gave 68,798 cells (b1 69,743) and placement 84,507 (b1 85,413).
The 29 delayed groups hold 359 registers, 281 of them of the take queue's
288, with one buffer each. The spare groups are 41 again (25 on the grid, 6 in the
fence, 10 in the north band). No ECO or metal-change script of b1 or release
1.2 is needed by b2; the release checksum file holds b2's placement (commit
d4c56aa), and the identification-code change's routed sign-offs remain
those of release 1.2 (commit c082554).

The project's checks on b2
--------------------------

The project's checks of ``make signoff`` ran as one ``make`` call on b2's
build (16:41 to 17:50), beside the whole sign-off at 869 ps, and each passed,
with every damaged case refused by the check that it names. The metal-only
change cases ran against the checksum of b2 (commit d4c56aa).

.. list-table::
   :header-rows: 1

   * - check
     - b2
     - b1
   * - utilization, SLVT
     - 62.16%, 20.9% of 85,020 cells
     - 62.33%, 19.6% of 86,764
   * - port registers against the mean at SS
     - -19.2 to +29.4 ps of 312.2 ps, bars 47.6 and 43.45 ps
     - -13.6 to +28.0 ps of 317.1 ps
   * - clock-pin slew at TT
     - 43.3 ps, limit 60 ps
     - 36.5 ps
   * - line intake, data bits
     - setup at SS +59.3 ps (952 ps) and +16.8 ps (869 ps), hold at FF
       +5.7 ps; narrowest window 86.5 and 44.0 ps; 451 delay cells, 506
       hold cells on 183 pins; macro 0's clock 2.3 ps and macro 1's 8.5 ps
       ahead of the mean
     - +57.5 and +15.0 ps, +4.4 ps; 80.3 and 37.8 ps; 512 delay cells,
       539 hold cells on 268 pins
   * - drop at 1.25 times the virus power
     - 952 ps: VDD 2.31%, VSS 2.45% at 170.7 mW; 869 ps: VDD 2.53%, VSS
       2.68% at 186.7 mW
     - 2.00%, 2.44% at 170.5 mW; 2.19%, 2.67% at 186.5 mW
   * - hand-off models against the block
     - SS setup -0.5 to +3.7 ps, outputs -0.2 to +2.0 ps, FF hold +0.1 to
       +0.9 ps, earliest outputs -1.1 to +0.2 ps
     - -0.7 to +3.8 ps, +0.1 to +2.1 ps, -1.8 to +1.2 ps, -1.0 to +0.9 ps
   * - equivalence
     - proved against both readings of the RTL (34 s and 38 s); the
       inverted request refused
     - proved (34 s each)
   * - scan shift, four-state, BIST, identification code
     - 16 chains of 1,036 to 1,037 flops shift clean; the four-state run of
       the netlist answers 43 walks after the 4,096 cycles without reads;
       BIST 2 of 2; code 0x0000_0001
     - the same

The ECO's setup repair on the routed layout replaced 61 of the 512 delay
cells that the clock tree stage puts on the line buffer's data pins; every
data bit still meets setup at both grades and hold at FF with the windows
above. The FF model's hold arcs are back on the safe side. The drop on VDD
at 1.25 times the virus power rose from 2.00% to 2.31% at 952 ps, at the
same slot-state memory, against the 3% limit. None of these was traced
further.

Whole sign-off
--------------

Both configurations were run with ``--record``, one after the other on the
same build, because the layout is new: its wire length is 3.4% over b1's and
its setup slack moved, outside the record check's 2%.

b2-1150, ``signoff run signoff/tinian_ptw_1150.toml --record``, 16:41 to
18:05 (5,010 s), beside the project's checks and then the CI run ci23:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 44 s
  PASS  structure    7 of 7 items passed, 46 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 93 s
  PASS  crossings    9 of 9 items passed, 171 s
  PASS  lvs          7 of 7 items passed, 454 s
  PASS  equiv        6 of 6 items passed, 457 s
  PASS  placement    4 of 4 items passed, 551 s
  PASS  coverage     3 of 3 items passed, 894 s
  PASS  bench        16 of 16 items passed, 960 s
  PASS  rtl          7 of 7 items passed, 1182 s
  PASS  grid         7 of 7 items passed, 1182 s
  PASS  drc          3 of 3 items passed, 1372 s
  PASS  gatesim      24 of 24 items passed, 1440 s
  PASS  power        4 of 4 items passed, 1443 s
  PASS  parasitics   3 of 3 items passed, 1508 s
  PASS  electrical   19 of 19 items passed, 1508 s
  PASS  macros       15 of 15 items passed, 1512 s
  PASS  slack        72 of 72 items passed, 1516 s
  PASS  corners      14 of 14 items passed, 1516 s
  PASS  mutants      2 of 2 items passed, 1555 s
  PASS  exceptions   3 of 3 items passed, 4591 s
  PASS  clocks       24 of 24 items passed, 4593 s
  PASS  constrained  26 of 26 items passed, 4593 s
  PASS  sdc          30 of 30 items passed, 4595 s
  PASS  ir           2 of 2 items passed, 4669 s
  PASS  routing      6 of 6 items passed, 4992 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tinian_ptw_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +6.6 ps at SS in func and mbist (+101.7 ps at TT, +148.6 ps at FF),
hold +10.6, +7.1 and +4.1 ps at SS, TT and FF, port skew 29.4 ps,
clock-pin slew 38.4 ps, drop at 1.0 times the virus power 1.93% (13.5 mV)
at 149.2 mW over the virus's traffic window, 100% of the mutants and 95% of
the control mutants caught (the survivor is the stuck-at-1 on
``commit_write_level == 3'd1`` in ``rtl/ptw_slot_state.sv`` line 93,
numbered 104 in this draw and 103 before, argued in ``mutants.rst``),
coverage 99.3% of lines and 98.5% of branches. The layout tool read +8.0 ps
of setup on the same layout, sign-off 1.4 ps less.

b2-1050, ``signoff run signoff/tinian_ptw.toml --record``, 18:05 to 19:33
(5,247 s), beside the CI run ci23:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 52 s
  PASS  structure    7 of 7 items passed, 57 s
  PASS  design       14 of 14 items passed, 77 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 128 s
  PASS  equiv        6 of 6 items passed, 203 s
  PASS  crossings    9 of 9 items passed, 508 s
  PASS  lvs          7 of 7 items passed, 559 s
  PASS  grid         7 of 7 items passed, 1002 s
  PASS  rtl          7 of 7 items passed, 1183 s
  PASS  bench        16 of 16 items passed, 1229 s
  PASS  coverage     3 of 3 items passed, 1251 s
  PASS  gatesim      24 of 24 items passed, 1513 s
  PASS  drc          3 of 3 items passed, 1637 s
  PASS  mutants      2 of 2 items passed, 1804 s
  PASS  macros       15 of 15 items passed, 1825 s
  PASS  power        4 of 4 items passed, 1835 s
  PASS  parasitics   3 of 3 items passed, 1889 s
  PASS  electrical   19 of 19 items passed, 1889 s
  PASS  slack        72 of 72 items passed, 1896 s
  PASS  corners      14 of 14 items passed, 1896 s
  PASS  exceptions   3 of 3 items passed, 5007 s
  PASS  constrained  26 of 26 items passed, 5008 s
  PASS  clocks       24 of 24 items passed, 5008 s
  PASS  sdc          30 of 30 items passed, 5011 s
  PASS  ir           2 of 2 items passed, 5178 s
  PASS  routing      6 of 6 items passed, 5228 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tinian_ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The machine's used memory peaked at 40.1 GB (18:35), with the whole sign-off
at 952 ps and the CI run's flow side by side.

.. list-table:: Sign-off figures, b1 against b2
   :header-rows: 1

   * - figure
     - b1-1050, b1-1150
     - b2-1050, b2-1150
   * - setup at SS, 952 ps and 869 ps
     - +57.0 ps, +14.5 ps
     - +49.1 ps, +6.6 ps
   * - hold at SS, TT and FF
     - +9.1, +7.9, +3.9 ps
     - +10.6, +7.1, +4.1 ps
   * - power of the virus over its traffic window, 952 ps and 869 ps
     - 136.3 mW, 149.0 mW
     - 136.5 mW, 149.2 mW
   * - drop at 1.0 times that power
     - 1.74%, 1.91%
     - 1.77%, 1.93%
   * - port skew, clock-pin slew
     - 28.0 ps, 36.5 ps
     - 29.4 ps, 38.4 ps
   * - wire length
     - 1,236,512 um
     - 1,278,070 um
   * - coverage of lines and branches
     - 99.3%, 98.3% and 98.5%
     - 99.3%, 98.3% and 98.5%

CI
--

A fresh clone of commit 95dee53 ran ``.ci/run`` with an empty HOME (ci23),
beside both whole sign-offs, and passed in 6,821 s (``make: ci done``). Its
flow rebuilt b2's layout byte for byte: ``final.def`` and ``final.v`` are
identical to those of the build that was signed off.

Not run on b2: the identification-code change's routed sign-offs (``make
change-signoff``); CI's ``make change-check`` applies the change to b2
without routing, proves it and reads the code.
