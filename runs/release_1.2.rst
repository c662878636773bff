Release 1.2: sign-off of the 869 ps layout at both grades
=========================================================

Release 1.2 signs one layout off under the specification's limits at 952 ps
(``signoff/tinian_ptw.toml``) and under the 1.15 GHz grade's own limits at
869 ps (``signoff/tinian_ptw_1150.toml``). The layout is run a10 of commit
37e615b (``runs/closure_1150.rst``), built in a worktree of that commit from
synthesis (reused from run a6, whose synthesis inputs are the same) through
the finish, with the release checksum of commit c082554 written from it.
No two whole sign-offs ran at once. The project's checks ran beside the
first, and the machine's used memory peaked at 28.7 GB over that run (the
sign-off and the checks together, sampled every 10 s).

The project's checks on a10
---------------------------

One ``make -k`` call in the worktree ran every check of ``make signoff``
but the two whole sign-offs, and ended with exit 0: the floorplan, cell and
clock checks under both grades' constraints and their damaged cases, the
routing gate, the intake report, the views, the virus power and the drop
at both grades with their cases, the hand-off with its model checks and
cases, both equivalence proofs with their cases, the scan shift, the
four-state checks, BIST on the netlist, the identification code and the
metal-only change cases against the new checksum.

.. list-table::
   :header-rows: 1

   * - check
     - result on a10
   * - utilization, SLVT
     - 62.13% (band 61.9 to 63%), 19.4% of 84,361 cells (limit 25%)
   * - port registers against the mean at SS
     - -23.1 to +20.6 ps of 309.7 ps, against 47.6 ps (952 ps) and 43.45 ps (869 ps)
   * - clock-pin slew at TT
     - 41.0 ps, limit 60 ps
   * - line intake, data bits
     - setup at SS +76.7 ps at 952 ps and +34.2 ps at 869 ps, hold at FF +4.4 ps; narrowest window 102.6 and 60.1 ps; 512 delay cells, 11 hold cells on 11 bits; the pair 10 ps ahead of the mean by aim
   * - drop at 1.25 times the virus power
     - 952 ps: VDD 2.27%, VSS 2.44% at 169.5 mW; 869 ps: VDD 2.49%, VSS 2.67% at 185.6 mW
   * - hand-off models against the block
     - SS setup -0.6 to +9.6 ps, outputs +0.2 to +1.9 ps at all corners, FF hold +0.0 to +3.7 ps, earliest outputs -1.1 to +0.2 ps
   * - equivalence
     - proved against both readings of the RTL (29 s and 25 s); the inverted request refused
   * - scan shift, BIST, identification code
     - 16 chains of 1,034 to 1,035 flops shift clean; BIST 2 of 2 runs; code 0x0000_0001 read, cases refused

so-1150: the 1.15 GHz grade
---------------------------

``signoff run signoff/tinian_ptw_1150.toml --record``, 13:46 to 14:43 on
the worktree's build:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 34 s
  PASS  structure    7 of 7 items passed, 39 s
  PASS  design       14 of 14 items passed, 56 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    9 of 9 items passed, 131 s
  PASS  equiv        6 of 6 items passed, 303 s
  PASS  placement    4 of 4 items passed, 322 s
  PASS  lvs          7 of 7 items passed, 561 s
  PASS  grid         7 of 7 items passed, 780 s
  PASS  coverage     3 of 3 items passed, 812 s
  PASS  bench        16 of 16 items passed, 815 s
  PASS  rtl          7 of 7 items passed, 846 s
  PASS  electrical   19 of 19 items passed, 920 s
  PASS  parasitics   3 of 3 items passed, 922 s
  PASS  slack        72 of 72 items passed, 937 s
  PASS  corners      14 of 14 items passed, 938 s
  PASS  gatesim      24 of 24 items passed, 983 s
  PASS  power        4 of 4 items passed, 1072 s
  PASS  drc          3 of 3 items passed, 1117 s
  PASS  macros       15 of 15 items passed, 1214 s
  PASS  mutants      2 of 2 items passed, 1240 s
  PASS  ir           2 of 2 items passed, 1328 s
  PASS  clocks       24 of 24 items passed, 3154 s
  PASS  exceptions   3 of 3 items passed, 3154 s
  PASS  constrained  26 of 26 items passed, 3154 s
  PASS  sdc          30 of 30 items passed, 3160 s
  PASS  routing      6 of 6 items passed, 3378 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tinian_ptw_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +4.9 ps at SS in func and mbist (+96.5 ps at TT, +138.6 ps at FF),
hold +10.5, +9.2 and +4.1 ps at SS, TT and FF, port skew 23.1 ps, clock-pin
slew 41.0 ps, drop at 1.0 times the virus power 1.93% (13.5 mV) at
147.7 mW, 100% of the mutants and 95% of the control mutants caught,
coverage 99.3% of lines and 98.3% of branches, the bench at 0.869 ns with a
walk interval of 10.625 at 48 slots (510 cycles). FF hold is better than
release 1.1's +2.7 ps.

so-1050: the specification's limits
-----------------------------------

``signoff run signoff/tinian_ptw.toml --record``, 14:43 to 15:41 on the
same build, alone on the machine's memory (peak 25.9 GB used):

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 32 s
  PASS  structure    7 of 7 items passed, 36 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 58 s
  PASS  crossings    9 of 9 items passed, 114 s
  PASS  equiv        6 of 6 items passed, 118 s
  PASS  bench        16 of 16 items passed, 403 s
  PASS  grid         7 of 7 items passed, 414 s
  PASS  coverage     3 of 3 items passed, 525 s
  PASS  lvs          7 of 7 items passed, 762 s
  PASS  placement    4 of 4 items passed, 797 s
  PASS  rtl          7 of 7 items passed, 799 s
  PASS  macros       15 of 15 items passed, 1002 s
  PASS  power        4 of 4 items passed, 1045 s
  PASS  gatesim      24 of 24 items passed, 1050 s
  PASS  parasitics   3 of 3 items passed, 1062 s
  PASS  electrical   19 of 19 items passed, 1062 s
  PASS  slack        72 of 72 items passed, 1068 s
  PASS  corners      14 of 14 items passed, 1068 s
  PASS  drc          3 of 3 items passed, 1101 s
  PASS  mutants      2 of 2 items passed, 1207 s
  PASS  ir           2 of 2 items passed, 1282 s
  PASS  exceptions   3 of 3 items passed, 3160 s
  PASS  constrained  26 of 26 items passed, 3162 s
  PASS  clocks       24 of 24 items passed, 3162 s
  PASS  sdc          30 of 30 items passed, 3168 s
  PASS  routing      6 of 6 items passed, 3448 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tinian_ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +47.4 ps at SS in func and mbist (+139.0 ps at TT, +181.1 ps at FF),
above release 1.1's +20.1 ps; the memory response paths that bound setup
at 869 ps gain 83 ps of period but lose 40.5 ps of the memory budget's share
back, so setup at 952 ps is 42.5 ps above the faster grade's and not 83 ps.
Hold +10.5, +9.2 and +4.1 ps at SS, TT and FF (release 1.1: +9.2, +6.7,
+2.7 ps), scan shift setup +4,792.9 ps, drop at 1.0 times the virus power
1.76% (12.3 mV) at 134.9 mW, mutants 100% and 95%, coverage 99.3% and
98.3%, clock-pin slew 41.0 ps, port skew 23.1 ps. Both runs wrote their
figures to ``signoff.csv`` with ``--record`` (rows ``tinian_ptw`` and
``tinian_ptw_1150``); the release run from a fresh clone will write them
again.

Still to run for release 1.2
----------------------------

- ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone with an empty
  build folder, which must rebuild a10's layout (checksum c082554's
  ``eco/release_cells.sha256``) and pass both whole sign-offs;
- ``make change-signoff`` on that build: the identification-code change
  routed on the 1.2 layout and signed off under both grades' limits;
- ``signoff run --release`` on both block configurations, one after the
  other, and the hand-off manifest of the release build.
