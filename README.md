# Tinian-PTW

Tinian-PTW is the page-table walker and page-directory cache of one
memory-management partition of a discrete GPU. It takes translation misses
from four L2 TLB slices, walks a five-level radix page table of 64-bit entries
(4 KB, 2 MB and 1 GB pages) and returns the leaf entry, caching the four upper
levels in a directory of 16 SRAM macros. Walks keep their state in 48 walk
slots, invalidations poison and restart the walks that they touch, and a
background sweep clears the directory. It is one flat block, `tinian_ptw`, in
ASAP7 with 21 fakeram macros and about 80,000 placed cells, hardened once for
two grades: 1.05 GHz (952 ps at SS, 0.63 V, 100 C, the specification's
limits) and 1.15 GHz (869 ps, the project's own limits in
`signoff/tinian_ptw_1150.limits.toml`, with each port budget as its share of
the period). Every returned line is written from the memory
response pins into the line buffer, and responses leave each port in the
order in which they were queued.

The RTL is frozen at commit fe1ee1a, which reads the TAP identification code
from 31 pairs of tie cells (`ptw_id_cells`), so that a change of metal alone
can set it in the hardened block. Before it the freeze was at 3657742 (48 walk
slots). A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message.

Release 1.2 closes the same block at a `clk` period of 869 ps and signs one
layout off at both grades. The flow constrains the layout at 869 ps; the
placed trial at that period, the attempts at each cause (repair effort; the
clock gates, the intake's delay cells and SLVT; the line-buffer channel) and
the runs after them (the full adder that the timing model got wrong, slack
in hand, the spare groups, the line buffer's clock aim) are in
[runs/trial_1150.rst](runs/trial_1150.rst) and
[runs/closure_1150.rst](runs/closure_1150.rst). No RTL change was needed.
The layout is run a10 of commit 37e615b, whose flow the later commits leave
as it is; its whole sign-off runs are in
[runs/release_1.2.rst](runs/release_1.2.rst). Both whole sign-offs on that
layout end in SIGNOFF PASS with 28 checks passed: so-1150 at 869 ps and
so-1050 at 952 ps. The release run rel19, one `make signoff` with the
release bars from a fresh clone of commit e5301a0, rebuilt that layout
exactly and ended in SIGNOFF PASS with 29 passed under both configurations,
its record check finding every figure equal to the recorded one.

![Routed layout: the 16 directory memories along the south edge, the line buffer pair under the memory pins around its 18 um channel, the fenced slot region (grey) with the three slot-state memories to its east, and the signal wires on M2 to M7](doc/images/routed.png)

The picture is the routed layout of run a10 (commit 37e615b), with the power
grid hidden.

![Spare groups (white boxes) and the identification-code ties (magenta) over the cell density of run a10, in 10 um bins from blue (empty) to red (full), with the macros in dark red and the slot fence outlined](doc/images/spares.png)

## Targets and results

Figures at 952 ps are under the specification's limits
(`signoff/tinian_ptw.toml`), figures at 869 ps under the 1.15 GHz grade's
(`signoff/tinian_ptw_1150.toml`), both on the one layout of run a10 (commit
37e615b) and its sign-off runs so-1150 and so-1050. Release 1.1's figures
(route-18, signoff-9, commit a5b2d73) stand beside them where they moved.

| target | 1.05 GHz grade (952 ps) | 1.15 GHz grade (869 ps) | release 1.1 (952 ps) | run |
|---|---|---|---|---|
| setup, func and mbist at SS, 30 ps uncertainty | +47.4 ps (sign-off, extracted wires) | +4.9 ps (sign-off, extracted wires) | +20.1 ps | so-1050, so-1150 |
| hold at SS, TT and FF, 8 ps uncertainty | +10.5, +9.2, +4.1 ps | +10.5, +9.2, +4.1 ps | +9.2, +6.7, +2.7 ps | so-1050, so-1150 |
| port budgets: request and response, memory, invalidation | 380, 475, 430 ps, met | 40%, 50%, 45.2% of the period (347.6, 434.5, 392.8 ps), met | same as 1.05 GHz | so-1050, so-1150 |
| port registers within 5% of the period of the mean arrival | -23.1 to +20.6 ps at SS against 47.6 ps | the same registers against 43.45 ps | -22.4 to +22.8 ps | `make check-routed` on a10 |
| line intake (data setup at SS, hold at FF) | data setup +76.7 ps, hold +4.4 ps; narrowest window 102.6 ps | data setup +34.2 ps; narrowest window 60.1 ps | +42.3 ps, +4.6 ps; window 73.4 ps (30.9 ps at 869 ps) | `make intake-report` on a10 |
| scan shift at 10 ns, 16 balanced chains | setup +4,792.9 ps; 16 chains of 1,034 to 1,035 flops, the 82 spare flops among them, shift clean | same constraints | +4,789.6 ps; 1,033 to 1,034 | so-1050, `make scan-sim` |
| clock-pin slew at TT | 41.0 ps (own check), limit 60 ps | same | 40.5 ps | `make check-routed` |
| throughput: walk interval x slots, 500-cycle round trip | 10.625 x 48 = 510 cycles | 510 cycles (bench at 0.869 ns) | 510 cycles | bench `test=sustained` in so-1050, so-1150 |
| SRAM power for analysis | 3.0, 1.5, 2.5 mW | 3.29, 1.65, 2.74 mW | same as 1.05 GHz | limits files |
| static drop at 1.25 x virus power, M8 and M9 +15%, added straps derated | VDD 2.27%, VSS 2.44% | VDD 2.49%, VSS 2.67% | 2.35%, 2.44% | `make ir`, `make ir GRADE=1150` on a10 |
| static drop, sign-off at 1.0 x | 1.76% (12.3 mV) at 134.9 mW | 1.93% (13.5 mV) at 147.7 mW | 1.76%, 1.62% | so-1050, so-1150 |
| SLVT share | 19.4% of 84,361 cells, limit 25% | same layout | 16.2% | a10 |
| utilization of the routed layout | 62.13%, target 61.9 to 63% | same layout | 61.90% | a10, `make check-routed` |
| outline and pins | die 365.58 x 182.79 um (66,824 um2), pin order, 48 slots, 16 chains and the modes unchanged | same | same | a10 |
| cells | 68,614 synthesized, 83,482 placed with 820 spare and 62 tie cells, 84,361 in the final layout | same | 68,845, 82,586, 84,818 | a10 |
| spare cells, about 35 groups and 700 cells, under 1% | 41 groups of 20 cells, 820 cells and 89.7 um2 | same | 28 groups, 560 cells | a10, `make spare-map` |
| router violations | none after detailed route and the ECO; none in sign-off's routing check | none in sign-off's routing check | none | a10, so-1050, so-1150 |
| DRC and LVS | pass (drc 3 of 3, lvs 7 of 7) | pass (drc 3 of 3, lvs 7 of 7) | pass | so-1050, so-1150 |
| testbench on RTL and netlists | every run passes at 0.952 ns (bench 16 of 16, gatesim 24 of 24) | every run passes at 0.869 ns (bench 16 of 16, gatesim 24 of 24) | 12 of 12, 24 of 24 | so-1050, so-1150 |
| mutants, coverage | 30 of 30, 19 of 20 (100%, 95%); 99.3%, 98.3% | 30 of 30, 19 of 20 (100%, 95%); 99.3%, 98.3% | 30 of 30, 19 of 20; 99.3%, 98.3% | so-1050, so-1150 |
| equivalence, netlist to RTL | proved against both readings of the RTL | same netlist | proved | `make equiv`, `make equiv-slang` on a10 |
| hand-off timing models | SS setup -0.6 to +9.6 ps, outputs +0.2 to +1.9 ps, FF hold +0.0 to +3.7 ps (5 ps optimistic, 15 ps pessimistic allowed) | the same models | SS setup -1.1 to +4.4 ps | `make model-check` on a10 |
| sign-off | SIGNOFF PASS, 28 passed, 6 not applicable (so-1050); with the release bars from a fresh clone, 29 passed, every recorded figure equal (rel19) | SIGNOFF PASS, 28 passed, 6 not applicable (so-1150); 29 passed with the release bars (rel19) | SIGNOFF PASS (signoff-9, release-3) | so-1050, so-1150, rel19 |
| the identification-code change in metal, signed off | SIGNOFF PASS, 29 passed; 0 cells added, moved or resized, 18 nets rerouted | SIGNOFF PASS, 29 passed; setup +4.9 ps, hold +4.1 ps at FF, each slack item within 0.1 ps of the block | SIGNOFF PASS (change-2) | change-1050, change-1150 |

Closed in release 1.2: the block closed at 869 ps on the layout that also
meets 952 ps, the grade's own limits and configuration, the constraints of
both grades from one table (`constraints/grades.sdc`), the drop at both
grades with maps of both rails at 869 ps
([doc/images/ir_vdd_1150.png](doc/images/ir_vdd_1150.png),
[doc/images/ir_vss_1150.png](doc/images/ir_vss_1150.png)), the intake and
port register reports at both grades, the hand-off with the SDC of each
grade, the metal-only flow's checksum of the 1.2 layout, 41 spare
groups, the release run from a fresh clone with `--release` at both grades
(rel19), and the identification-code change routed on the 1.2 layout and
signed off under both grades' limits (change-1050, change-1150). Nothing of
release 1.2 is open. Known weaknesses: setup at 869 ps is thin
(the layout tool reads +3.5 ps after the ECO, whose repair stops short of
the 20 ps it aims at on the memory response tag's paths into the walk
queue); the layout flow repairs with the layout tool's timer, which reads
some paths a few ps apart from sign-off's; the spare groups are 41 where the
plan asks for about 35, the nearest that the spare grid reaches;
release 1.1's change moved its port checks by 2.4 ps at SS, a cause never
traced (on 1.2 the change moves no slack item by more than 0.1 ps); mutant
103 survives. Known weaknesses are also in
[doc/verification.rst](doc/verification.rst), [doc/integration.rst](doc/integration.rst)
(Known limits) and the release records. The locked `cells` limit is the
ceiling of sign-off's size check, set at twice the level's estimate, and not
the size target. The run records are in [runs/](runs/README.rst).

## Releases

[runs/releases.rst](runs/releases.rst) lists every release with its commit,
its sign-off runs and its hand-off manifest, and says how a change in metal
is made on a block of an earlier release. Release 1.2 (commit e5301a0,
records in [runs/release_1.2.rst](runs/release_1.2.rst)) was built from a
fresh clone by one `make signoff SIGNOFF_ARGS=--release` call (rel19), which
rebuilt the layout of run a10 and passed the release bars at both grades
with every figure equal to the recorded ones; its manifest is
[runs/releases/1.2_manifest.json](runs/releases/1.2_manifest.json). Release
1.1 (commit a5b2d73, records in [runs/release_1.1.rst](runs/release_1.1.rst))
was built by `make signoff SIGNOFF_ARGS=--record` (rel17) and passed
`signoff run --release` (release-3). `make handoff` writes these
files into `build/handoff/`, with `manifest.json` naming the commit, the
make target and the grade of each:

| file | contents |
|---|---|
| `tinian_ptw.gds`, `tinian_ptw.lef` | layout and abstract |
| `tinian_ptw.v`, `tinian_ptw_physical.v` | final netlist, without and with the physical cells |
| `tinian_ptw_SS.lib`, `_TT.lib`, `_FF.lib` | timing models, one a corner |
| `tinian_ptw_SS.spef`, `_TT.spef`, `_FF.spef` | parasitics of the final layout |
| `tinian_ptw_func_routed.sdc`, `tinian_ptw_func_routed_1150.sdc`, `constraints/*.sdc` | constraints of each mode at each grade |
| `pin_order.txt`, `straps.txt` | the frozen pin order and the added straps |
| `virus.saif`, `virus_1150.saif`, `ir.rpt`, `ir_1150.rpt` | the virus activity and the drop report at 1.25 times its power, at each grade |
| `model_SS.txt`, `_TT.txt`, `_FF.txt` | each model held to the block's own port timing |

See [doc/integration.rst](doc/integration.rst) for their use, and for how
to have the identification code or a fix changed in metal.

## Building and testing

The test command, which `.ci/run` calls after installing what it needs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the
unit tests, and the flow at full size at 869 ps from synthesis through
detailed routing, the ECO and the finish stage, with the sign-off command's
early checks on the placed layout. On the final layout it runs the floorplan
and cell checks, the clock checks under each grade's constraints, the gate
that fails on unrouted nets and router markers, the sign-off command's slack
check at both grades (952 ps and 869 ps), the equivalence proof, the
scan shift and four-state simulations, the drop analysis, the identification
code read on the netlist and the test change of the code applied without
routing, proved and read, each with the damaged inputs that it must refuse. A miss fails CI unless signoff/pending
lists it. From a fresh clone with an empty HOME, `.ci/run` passed in 75
minutes on commit d9f7494 with the machine to itself (run ci21), and in 80
minutes on 627bda0 beside the release run (ci20); it first says
how much disk and memory the build has, and stops at once with under 12 GB
of free disk, since the build writes about 9 GB. Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco`, `final` | one stage of the flow into `build/tinian_ptw/`, redone only when the content of its inputs changes |
| `make gds`, `make views` | the GDS, and the abstract LEF, netlists, SPEF and one Liberty model a corner |
| `make signoff` | the whole flow, the project's own checks and the block's whole sign-off at each grade (`signoff/tinian_ptw.toml` at 952 ps, then `signoff/tinian_ptw_1150.toml` at 869 ps), outside CI |
| `make power`, `make ir`, `make ir-cases`, `make ir-maps` | virus power of the final netlist, the drop at 1.25 times it with M8 and M9 raised 15% and the added straps derated, the feeds and straps lists that must fail, and the drop map of each rail into doc/images; `GRADE=1150` for the 869 ps period and that grade's SRAM power |
| `make handoff` | the hand-off views in `build/handoff/`, with a manifest naming the commit and the target of each file (see the integration notes) |
| `make model-check`, `make handoff-cases` | the timing model of each corner held to the block's own port timing (SS setup and outputs, TT outputs, FF hold and outputs), and the damaged models that it must refuse |
| `make idcode-sim`, `make idcode-cases` | the identification code read through the TAP on a netlist (`IDCODE_EXPECT=HEX` for a changed one), and a moved tie bit and a code with bit 0 at 0 that must be refused |
| `make metal-change`, `make metal-change-netlist`, `make metal-change-cases` | the changes under `eco/` (and `CHANGE_FILES`) applied to the release held to `eco/release_cells.sha256`, routed on M1 to M3 or as a netlist alone, and the moved cell, moved wire and stray shape that must be refused |
| `make change-check`, `make change-signoff` | the test change of the identification code without routing, with its equivalence proof and TAP read (in CI), and routed on the release build with its two whole sign-offs, under each grade's limits (after `make signoff`) |
| `make release-checksum` | the checksum of the release's cells and placement, committed with a release |
| `make spare-map` | the map of the spare groups and ties in `doc/images/spares.png` and `runs/spare_groups.rst` |
| `make bist-sim`, `make bist-sim-cases` | BIST over all 21 memories, clean and with an injected fault, on the final netlist, and a stuck memory that the clean run must refuse |
| `make unit` | the unit tests under `tests/unit` |
| `make scan-sim`, `make xprop`, `make equiv` | scan shift through every chain of the final netlist, control outputs known after reset in four states on the RTL and the netlist, and equivalence of the netlist with the RTL (`NETLIST=PATH` for another netlist) |
| `make equiv-slang`, `make equiv-reading` | the same proof against a reference that Yosys's slang reader writes, and a check that synthesis reports no sign-keeping size cast in the RTL |
| `make scan-sim-cases`, `make xprop-cases`, `make equiv-cases`, `make equiv-slang-cases`, `make equiv-reading-cases` | the damaged inputs under `tests/cases` that these checks must refuse |
| `make model` | the Murphi models of the invalidation protocol (outside CI, about 4 minutes) |
| `make picture` | the layout picture of the routed design |
| `make density-picture` | the cell density picture of the placed layout |
| `make intake-report` | setup at SS at each grade and hold at FF into the line-buffer macros from the memory response pins, each data bit's place in its window (`reports/intake_bits.txt`), the delay cells (at most 512) and hold cells on those paths and the macros' clock against the mean, in `reports/intake.txt` |
| `make path-classes` | the endpoints that miss setup at SS or hold at FF in func and mbist on a saved stage (`CLASS_STAGE=place`, `groute` and so on), by class, with the worst path of each |
| `make cell-growth` | the cells that each stage after placement adds, by kind and by the class of hold endpoint, in `reports/cell_growth.txt` |
| `tests/run_bench.sh` | the top-level testbench in Verilator, run by run |

The project needs the installed `signoff` command (the sign-off), OpenROAD,
Verilator, Yosys with its slang reader, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the synthesis, layout, simulation and equivalence tools named in [tools/](tools/README.rst), which
also says which tool runs each step. `rumur` (a Debian package) runs the
protocol models. `build/` holds every result and is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking, power grid and derived budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, status codes and the outcome where requests meet
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [doc/verification.rst](doc/verification.rst): the testbench and its runs, and the netlist checks
- [doc/integration.rst](doc/integration.rst): the integration notes, with the hand-off views, pins, clocks, resets, power, test access and known limits
- [model/README.rst](model/README.rst): the protocol models, their sizes and results

The block is one level, so timing flat across a hierarchy does not apply.
