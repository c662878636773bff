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

rel19: the release run from a fresh clone
-----------------------------------------

A fresh clone of e5301a0 with an empty build folder, and one call:
``make signoff SIGNOFF_ARGS=--release``, 16:25 to 19:26 (10,858 s), exit 0.
The figures of both configurations were already recorded in
``signoff.csv`` by so-1050 and so-1150 on a10's layout (commit 154a4cf), so
the release run applied the release bars at once, and sign-off's record
check compared every figure of the rebuilt layout with those rows. The
record step and the release step of the release procedure are therefore
one run here, where release 1.1 had a recording run (rel17) and a
``--release`` run on its build (release-3).

The flow rebuilt a10's layout from synthesis to GDS in 15 minutes: the
layout tool read setup +3.5 ps and hold +4.1 ps at 869 ps after the ECO, as
on a10, with 84,361 cells, 62.13% utilization and 19.4% SLVT. Its cells and
places match ``eco/release_cells.sha256`` (``make metal-change-netlist``
on the release build: checksum PASS, 828,913 instances). Every project
check of ``make signoff`` passed with the figures of a10: port registers
-23.1 to +20.6 ps of the mean 309.7 ps at SS (bars 47.6 and 43.5 ps),
clock-pin slew 41.0 ps, drop at 1.25 times the virus power 2.27% and 2.44%
at 952 ps and 2.49% and 2.67% at 869 ps, the models within their bounds,
both equivalence proofs (28 s and 30 s) with their cases refused, the scan
shift of 16 chains, the four-state runs, BIST 2 of 2, the identification
code, the metal-only change cases, and each damaged case refused by the
check that it names. The hand-off manifest that this build wrote is
``releases/1.2_manifest.json`` (commit e5301a0, clean, 29 files, each with
its grade).

``signoff run signoff/tinian_ptw.toml --release``, 17:31 to 18:31:

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 37 s
  PASS  structure    7 of 7 items passed, 42 s
  PASS  design       14 of 14 items passed, 60 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 134 s
  PASS  crossings    9 of 9 items passed, 186 s
  PASS  equiv        6 of 6 items passed, 340 s
  PASS  bench        16 of 16 items passed, 478 s
  PASS  coverage     3 of 3 items passed, 634 s
  PASS  lvs          7 of 7 items passed, 658 s
  PASS  grid         7 of 7 items passed, 768 s
  PASS  rtl          7 of 7 items passed, 982 s
  PASS  gatesim      24 of 24 items passed, 1083 s
  PASS  parasitics   3 of 3 items passed, 1131 s
  PASS  electrical   19 of 19 items passed, 1131 s
  PASS  corners      14 of 14 items passed, 1137 s
  PASS  slack        72 of 72 items passed, 1138 s
  PASS  macros       15 of 15 items passed, 1181 s
  PASS  drc          3 of 3 items passed, 1230 s
  PASS  power        4 of 4 items passed, 1244 s
  PASS  mutants      2 of 2 items passed, 1347 s
  PASS  ir           2 of 2 items passed, 1492 s
  PASS  constrained  26 of 26 items passed, 3346 s
  PASS  exceptions   3 of 3 items passed, 3346 s
  PASS  clocks       24 of 24 items passed, 3346 s
  PASS  sdc          30 of 30 items passed, 3348 s
  PASS  routing      6 of 6 items passed, 3618 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS tinian_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/tinian_ptw_1150.toml --release``, 18:31 to 19:26:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 31 s
  PASS  structure    7 of 7 items passed, 35 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 73 s
  PASS  design       14 of 14 items passed, 90 s
  PASS  crossings    9 of 9 items passed, 106 s
  PASS  equiv        6 of 6 items passed, 112 s
  PASS  bench        16 of 16 items passed, 390 s
  PASS  grid         7 of 7 items passed, 507 s
  PASS  lvs          7 of 7 items passed, 532 s
  PASS  coverage     3 of 3 items passed, 706 s
  PASS  macros       15 of 15 items passed, 868 s
  PASS  power        4 of 4 items passed, 916 s
  PASS  rtl          7 of 7 items passed, 941 s
  PASS  gatesim      24 of 24 items passed, 950 s
  PASS  electrical   19 of 19 items passed, 976 s
  PASS  parasitics   3 of 3 items passed, 978 s
  PASS  drc          3 of 3 items passed, 984 s
  PASS  slack        72 of 72 items passed, 986 s
  PASS  corners      14 of 14 items passed, 986 s
  PASS  mutants      2 of 2 items passed, 1115 s
  PASS  ir           2 of 2 items passed, 1175 s
  PASS  exceptions   3 of 3 items passed, 3003 s
  PASS  constrained  26 of 26 items passed, 3004 s
  PASS  clocks       24 of 24 items passed, 3005 s
  PASS  sdc          30 of 30 items passed, 3006 s
  PASS  routing      6 of 6 items passed, 3271 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS tinian_ptw_1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both runs passed every release bar with nothing open, and the record check
found each of the 19 figures equal to the recorded one (setup +47.4 ps at
952 ps and +4.9 ps at 869 ps, hold +4.1 ps at FF, 134.94 and 147.66 mW,
68,593 cells synthesized by sign-off, 1,186,300 um of wire): the fresh
clone rebuilt run a10's layout exactly.

The release run's flow and project checks ran beside the change's first
sign-off (change-1050, below) and a CI run from a fresh clone. The change's
sign-off ended at 17:32:54, 98 s after the release run's first sign-off had
begun: for those 98 s two whole sign-offs ran at once (the change's routing
check beside the lock, size and structure checks of the other), which the
plan had meant to avoid. The machine's used memory peaked at 38.5 GB up to
then, at 41.5 GB while the CI run and the first release sign-off
overlapped, and at 27.3 GB during the second release sign-off, which ran
alone (sampled every 10 s).

change-1050: the identification-code change under the specification's limits
-----------------------------------------------------------------------------

The identification-code change kept in
``tests/cases/eco/id_code_change.tcl`` (code 0x3A6C_F5E3, 18 bits flipped,
36 nets) was routed on the 1.2 layout in a10's build, whose cells and places
match ``eco/release_cells.sha256`` (checksum PASS over 828,913 instances; 0
router violations in the release, 0 after the change), by the steps of
``make change-signoff`` given one by one: the routed change, the changed RTL
and its design files, the GDS, the synthesis of the changed RTL, and the
code read through the TAP on the changed netlist. They were given one by one
so that the change's two whole sign-offs could stand apart from the release
run's two: the first ran beside the release run's flow and project checks
(and overlapped its first sign-off by 98 s, as above), the second after the
release run had ended. The release procedure routes the change on the
release run's own build; it was routed on a10's build instead, so that its
first sign-off could start three hours earlier. The two builds hold the same
layout (both match the checksum, and the release run's sign-off figures
equal a10's), and the worktree's commit c082554 differs from the release
commit e5301a0 only in ``runs/``, ``doc/``, the README and the pictures.

``signoff run signoff/tinian_ptw_id_change.toml --record``, 16:29 to 17:33:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 37 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 89 s
  PASS  design       14 of 14 items passed, 161 s
  PASS  equiv        6 of 6 items passed, 316 s
  PASS  placement    4 of 4 items passed, 379 s
  PASS  bench        16 of 16 items passed, 383 s
  PASS  frozen       5 of 5 items passed, 388 s
  PASS  coverage     3 of 3 items passed, 398 s
  PASS  grid         7 of 7 items passed, 838 s
  PASS  lvs          7 of 7 items passed, 908 s
  PASS  rtl          7 of 7 items passed, 1002 s
  PASS  crossings    9 of 9 items passed, 1003 s
  PASS  gatesim      24 of 24 items passed, 1031 s
  PASS  parasitics   3 of 3 items passed, 1033 s
  PASS  electrical   19 of 19 items passed, 1033 s
  PASS  slack        72 of 72 items passed, 1044 s
  PASS  corners      14 of 14 items passed, 1045 s
  PASS  macros       15 of 15 items passed, 1388 s
  PASS  power        4 of 4 items passed, 1391 s
  PASS  drc          3 of 3 items passed, 1395 s
  PASS  mutants      2 of 2 items passed, 1495 s
  PASS  ir           2 of 2 items passed, 1695 s
  PASS  exceptions   3 of 3 items passed, 3531 s
  PASS  clocks       24 of 24 items passed, 3532 s
  PASS  constrained  26 of 26 items passed, 3532 s
  PASS  sdc          30 of 30 items passed, 3534 s
  PASS  routing      6 of 6 items passed, 3799 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tinian_ptw_id_change: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's frozen comparison against the 1.2 layout: 0 cells added,
removed, resized or moved, 18 nets rerouted, and the base layers, pins, pin
order, outline and clock tree unchanged. Setup +47.4 ps at SS (+139.0 ps at
TT, +181.0 ps at FF), hold +10.5, +9.2 and +4.1 ps at SS, TT and FF. Each
of the slack check's 72 items lies within 0.1 ps of so-1050's on the
unchanged block, with the same worst end (compared item by item from the
two runs' ``report.json``); release 1.1's change had moved the port checks
by 2.4 ps at SS, a cause that was never traced and that does not recur
here. Drop at 1.0 times the virus
power 1.76% (VSS; VDD 1.69%) at 134.9 mW on the workload
``test=virus,idcode=3A6CF5E3``; mutants 100% and 95%, coverage 99.3% and
98.3%. The run wrote the ``tinian_ptw_id_change`` rows of ``signoff.csv``
(release 1.1's change-2 rows before it).

change-1150: the same change under the 1.15 GHz grade's limits
---------------------------------------------------------------

``signoff run signoff/tinian_ptw_id_change_1150.toml --record``, 19:26 to
20:19 on the same change build, after the release run had ended and with no
other sign-off beside it:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 33 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 99 s
  PASS  design       14 of 14 items passed, 194 s
  PASS  equiv        6 of 6 items passed, 280 s
  PASS  placement    4 of 4 items passed, 285 s
  PASS  frozen       5 of 5 items passed, 331 s
  PASS  bench        16 of 16 items passed, 361 s
  PASS  grid         7 of 7 items passed, 396 s
  PASS  coverage     3 of 3 items passed, 415 s
  PASS  lvs          7 of 7 items passed, 570 s
  PASS  crossings    9 of 9 items passed, 786 s
  PASS  rtl          7 of 7 items passed, 832 s
  PASS  parasitics   3 of 3 items passed, 861 s
  PASS  electrical   19 of 19 items passed, 862 s
  PASS  slack        72 of 72 items passed, 866 s
  PASS  corners      14 of 14 items passed, 866 s
  PASS  macros       15 of 15 items passed, 922 s
  PASS  power        4 of 4 items passed, 1113 s
  PASS  gatesim      24 of 24 items passed, 1141 s
  PASS  drc          3 of 3 items passed, 1142 s
  PASS  mutants      2 of 2 items passed, 1253 s
  PASS  ir           2 of 2 items passed, 1356 s
  PASS  constrained  26 of 26 items passed, 2948 s
  PASS  exceptions   3 of 3 items passed, 2948 s
  PASS  clocks       24 of 24 items passed, 2948 s
  PASS  sdc          30 of 30 items passed, 2950 s
  PASS  routing      6 of 6 items passed, 3172 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tinian_ptw_id_change_1150: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen comparison gives the same as change-1050 (0 cells added,
removed, resized or moved, 18 nets rerouted; base layers, pins, pin order,
outline and clock tree unchanged). Setup +4.9 ps at SS (+96.5 ps at TT,
+138.5 ps at FF), hold +10.5, +9.2 and +4.1 ps at SS, TT and FF; each of
the 72 slack items lies within 0.1 ps of so-1150's, with the same worst
end. Drop at 1.0 times the virus power 1.93% (VSS; VDD 1.84%) at 147.7 mW
on the workload ``test=virus,idcode=3A6CF5E3`` at 0.869 ns; mutants 100%
and 95%. The run wrote the ``tinian_ptw_id_change_1150`` rows of
``signoff.csv``.

What release 1.2 is
-------------------

Commit e5301a0, whose fresh clone rebuilt run a10's layout and passed every
project check and both block configurations' whole sign-off with the
release bars (rel19); the identification-code change routed on that layout
and signed off under both grades' limits (change-1050, change-1150); the
hand-off manifest ``releases/1.2_manifest.json``. Every whole run of the
release ended in SIGNOFF PASS: so-1150, so-1050, rel19's two, change-1050
and change-1150. The later commits hold the records and the CI's disk note
alone.
