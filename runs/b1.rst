Run b1: the ROOT_BASE and core reset repairs, laid out and signed off
=====================================================================

Two bugs in the RTL of release 1.2 handed the L2 TLB a wrong leaf entry. A
write of ``ROOT_BASE`` only loaded the register: the directory words of every
context stayed valid under the new root and walks in flight kept the old
tables, so a walk taken after the write could answer from the old tables and
install old entries after the sweep of a later level 5 message, which matched
only walks of its own context. A second core reset within the memory round
trip toggled the one-bit epoch of the memory tag back, so a line read before
the first reset that returned after a new walk had taken the same slot was
taken as that walk's line. Commit 6295694 repairs both. A ``ROOT_BASE`` write
is now a message of every context at level 5 and every page, which poisons
every walk not yet valid at its port and sweeps the directory. Lines must
return within 4,096 cycles of their read, and the memory port loads no read
in the first 4,096 cycles after a core reset, so no old line can meet a new
read at any spacing of resets.

The tests that show each bug fail on the RTL of 60e7c0a and pass on
6295694, and the testbench's scoreboard now orders a ``ROOT_BASE`` write's
own version at its handshake (``doc/verification.rst``, Checks seen to
fail):

::

  config: page X handshaken after the write: answered from the old tables
  directory: walk handshaken 0 cycles after the ROOT_BASE write: answered from the old tables
  resets: core resets 30 cycles apart: walk of page 1fffffe85b93 after the second reset got status 1 entry 0,
          expected status 0 entry 000000010009d3bd size 0 perm e0
  every run: memory read of ... in cycle 732 after the core left reset, none is allowed in the first 4096

Layout
------

The change goes through one new layout run of the unchanged flow, b1, on
commit 6295694: synthesis through the ECO and the finish at 869 ps, 20
minutes with 4 threads. No ECO or metal-change script of release 1.2 was
needed, and none was written.

.. list-table:: Worst setup at 869 ps (layout tool, SS) and hold at FF, by stage
   :header-rows: 1

   * - stage
     - a10 (release 1.2)
     - b1
   * - global route
     - -18.4 ps
     - -7.7 ps, hold +2.2 ps
   * - detailed route, before the ECO
     - -2.7 ps
     - -14.1 ps, hold -4.6 ps
   * - after the ECO
     - +3.5 ps, hold +4.1 ps
     - +15.0 ps, hold +4.0 ps
   * - cells, utilization, SLVT
     - 84,361, 62.13%, 19.4%
     - 86,764, 62.33%, 19.6%

Before the ECO, b1's worst paths ran from the memory response data pins
into line-buffer macro 1 (-14.1 ps), where the repair had put hold buffers
in front of the intake's delay cells. The ECO's setup repair cleared them.
Synthesis gave 69,743 cells against a10's 68,614, and placement 85,413
against 83,482. The spare groups are 41 again (25 on the grid, 6 in the
fence, 10 in the north band).

Sign-off's slack check before the whole runs (``make routed-signoff``):

::

  PASS  slack        72 of 72 items passed, 1035 s
  figures: period_ns=0.952 setup_slack_ns=0.057028 hold_slack_ns=0.003939
  PASS  slack        72 of 72 items passed, 965 s
  figures: period_ns=0.869 setup_slack_ns=0.014528 hold_slack_ns=0.003939

The project's checks on b1
--------------------------

``make signoff`` on commit 6295694 ran every project check before the two
whole sign-offs, and each passed, with every damaged case refused by the
check that it names. The metal-only change cases ran against the checksum of
b1 that this commit carries.

.. list-table::
   :header-rows: 1

   * - check
     - b1
     - a10 (release 1.2)
   * - utilization, SLVT
     - 62.33%, 19.6% of 86,764 cells
     - 62.13%, 19.4% of 84,361
   * - port registers against the mean at SS
     - -13.6 to +28.0 ps of 317.1 ps, bars 47.6 and 43.45 ps
     - -23.1 to +20.6 ps of 309.7 ps
   * - clock-pin slew at TT
     - 36.5 ps, limit 60 ps
     - 41.0 ps
   * - line intake, data bits
     - setup at SS +57.5 ps (952 ps) and +15.0 ps (869 ps), hold at FF
       +4.4 ps; narrowest window 80.3 and 37.8 ps; 512 delay cells, 539
       hold cells on 268 pins; macro 1's clock 3.0 ps ahead of the mean
     - +76.7 and +34.2 ps, +4.4 ps; 102.6 and 60.1 ps; 11 hold cells on
       11 pins
   * - drop at 1.25 times the virus power
     - 952 ps: VDD 2.00%, VSS 2.44% at 170.5 mW; 869 ps: VDD 2.19%, VSS
       2.67% at 186.5 mW
     - 2.27%, 2.44% at 169.5 mW; 2.49%, 2.67% at 185.6 mW
   * - hand-off models against the block
     - SS setup -0.7 to +3.8 ps, outputs +0.1 to +2.1 ps, FF hold -1.8 to
       +1.2 ps, earliest outputs -1.0 to +0.9 ps
     - -0.6 to +9.6 ps, +0.2 to +1.9 ps, +0.0 to +3.7 ps, -1.1 to +0.2 ps
   * - equivalence
     - proved against both readings of the RTL (34 s each); the inverted
       request refused
     - proved (29 s and 25 s)
   * - scan shift, four-state, BIST, identification code
     - 16 chains of 1,036 to 1,037 flops shift clean; the four-state run of
       the netlist answers 43 walks after the 4,096 cycles without reads;
       BIST 2 of 2; code 0x0000_0001
     - 1,034 to 1,035 flops; BIST 2 of 2

The FF model's hold arcs no longer all lie on the safe side: the worst,
``req1_vpn[6]``, reads 1.8 ps below the block, inside the 5 ps that the
model check allows. The hold cells on the intake's data pins were not traced
to their cause; the data bits still meet setup and hold at both grades with
the windows above.

Whole sign-off
--------------

The first whole sign-off of ``make signoff``, ``signoff run
signoff/tinian_ptw.toml`` at 952 ps (08:11 to 09:27, beside the CI run
ci22), passed every check but the record check, which compares the main
figures with ``runs/signoff.csv``, still release 1.2's:

::

  PASS  slack        72 of 72 items passed, 1399 s
  PASS  power        4 of 4 items passed, 1534 s
  PASS  routing      6 of 6 items passed, 4294 s
  PASS  ir           2 of 2 items passed, 4352 s
  FAIL  record       17 of 21 items passed, 0 s
  SIGNOFF FAIL tinian_ptw (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

  bench_cycles          10353, recorded as 6529 (within 131)
  bench_virus_start_ns  4003.2, recorded as 362.7 (within 7.25)
  bench_virus_end_ns    9715.2, recorded as 6074.7 (within 121)
  wire_length_um        1.2365e+06, recorded as 1.1863e+06 (within 2.37e+04)

The bench figures moved by the 4,096 cycles without reads that open every
run, and the wire length by 4.2% with the new layout; every other figure
lay within its 2%. The make call stopped there, before the 869 ps
configuration. Both configurations were then signed off on the same build
with ``--record``, which writes their figures into ``runs/signoff.csv``
instead of comparing them.

b1-1150, ``signoff run signoff/tinian_ptw_1150.toml --record``, 09:28 to
10:41 (4,388 s), with the machine's used memory at most 27.1 GB:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 43 s
  PASS  structure    7 of 7 items passed, 47 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 113 s
  PASS  equiv        6 of 6 items passed, 169 s
  PASS  grid         7 of 7 items passed, 242 s
  PASS  placement    4 of 4 items passed, 372 s
  PASS  lvs          7 of 7 items passed, 450 s
  PASS  crossings    9 of 9 items passed, 508 s
  PASS  rtl          7 of 7 items passed, 983 s
  PASS  bench        16 of 16 items passed, 1006 s
  PASS  coverage     3 of 3 items passed, 1014 s
  PASS  gatesim      24 of 24 items passed, 1257 s
  PASS  electrical   19 of 19 items passed, 1303 s
  PASS  parasitics   3 of 3 items passed, 1305 s
  PASS  slack        72 of 72 items passed, 1314 s
  PASS  corners      14 of 14 items passed, 1316 s
  PASS  macros       15 of 15 items passed, 1340 s
  PASS  drc          3 of 3 items passed, 1354 s
  PASS  mutants      2 of 2 items passed, 1476 s
  PASS  power        4 of 4 items passed, 4110 s
  PASS  exceptions   3 of 3 items passed, 4122 s
  PASS  clocks       24 of 24 items passed, 4123 s
  PASS  constrained  26 of 26 items passed, 4124 s
  PASS  sdc          30 of 30 items passed, 4131 s
  PASS  routing      6 of 6 items passed, 4304 s
  PASS  ir           2 of 2 items passed, 4388 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tinian_ptw_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +14.5 ps at SS in func (+22.9 ps in mbist, +105.5 ps at TT, +149.1 ps
at FF), hold +9.1, +7.9 and +3.9 ps at SS, TT and FF, port skew 28.0 ps,
clock-pin slew 36.5 ps, drop at 1.0 times the virus power 1.91% (13.4 mV)
at 149.0 mW over the virus's traffic window, 100% of the mutants and 95% of
the control mutants caught, coverage 99.3% of lines and 98.5% of branches.

b1-1050, ``signoff run signoff/tinian_ptw.toml --record``, 10:42 to 11:55 (4,250 s):

::

  PASS  lock         3 of 3 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 42 s
  PASS  structure    7 of 7 items passed, 46 s
  PASS  design       14 of 14 items passed, 60 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    9 of 9 items passed, 181 s
  PASS  equiv        6 of 6 items passed, 352 s
  PASS  lvs          7 of 7 items passed, 475 s
  PASS  bench        16 of 16 items passed, 641 s
  PASS  placement    4 of 4 items passed, 877 s
  PASS  rtl          7 of 7 items passed, 974 s
  PASS  coverage     3 of 3 items passed, 1023 s
  PASS  grid         7 of 7 items passed, 1127 s
  PASS  gatesim      24 of 24 items passed, 1286 s
  PASS  drc          3 of 3 items passed, 1377 s
  PASS  power        4 of 4 items passed, 1387 s
  PASS  macros       15 of 15 items passed, 1472 s
  PASS  mutants      2 of 2 items passed, 1511 s
  PASS  parasitics   3 of 3 items passed, 1530 s
  PASS  electrical   19 of 19 items passed, 1531 s
  PASS  slack        72 of 72 items passed, 1535 s
  PASS  corners      14 of 14 items passed, 1535 s
  PASS  exceptions   3 of 3 items passed, 4157 s
  PASS  clocks       24 of 24 items passed, 4158 s
  PASS  constrained  26 of 26 items passed, 4158 s
  PASS  sdc          30 of 30 items passed, 4160 s
  PASS  ir           2 of 2 items passed, 4224 s
  PASS  routing      6 of 6 items passed, 4250 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tinian_ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, release 1.2 against b1
   :header-rows: 1

   * - figure
     - so-1050, so-1150 (a10)
     - b1-1050, b1-1150
   * - setup at SS, 952 ps and 869 ps
     - +47.4 ps, +4.9 ps
     - +57.0 ps, +14.5 ps
   * - hold at SS, TT and FF
     - +10.5, +9.2, +4.1 ps
     - +9.1, +7.9, +3.9 ps
   * - power of the virus, 952 ps and 869 ps
     - 134.9 mW, 147.7 mW over the whole run
     - 136.3 mW, 149.0 mW over the traffic window
   * - drop at 1.0 times that power
     - 1.76%, 1.93%
     - 1.74%, 1.91%
   * - wire length
     - 1,186,290 um
     - 1,236,512 um
   * - bench cycles of the virus run
     - 6,529
     - 10,353

Not run on b1: the identification-code change's routed sign-offs
(``make change-signoff``); CI's ``make change-check`` applies the change to
b1 without routing, proves it and reads the code, and passed in ci22.
