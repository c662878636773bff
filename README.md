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

The RTL of releases 1.1 and 1.2 was frozen at commit fe1ee1a, which reads
the TAP identification code from 31 pairs of tie cells (`ptw_id_cells`), so
that a change of metal alone can set it in the hardened block. Commit 6295694
changes the RTL to repair two bugs that returned wrong translations: a write
of `ROOT_BASE` left the directory and the walks in flight on the old tables,
and a line of a read made two core resets earlier could answer a new walk in
the same slot. A `ROOT_BASE` write now restarts every walk at level 5 and
sweeps the directory, and the block makes no memory read in the first 4,096
cycles after a core reset, against a round trip that the interface bounds at
4,096 cycles. Commit 7564c19 completes the first repair for the walk whose
request is handshaken two cycles before the write, which still read level 5
at the old `ROOT_BASE`: the memory port now forms the level 5 frame from the
value that `ROOT_BASE` holds at the resolve. A later RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message.

The signed-off layout is run b2 of commit 47cd556
([runs/b2.rst](runs/b2.rst)): the RTL of 7564c19, laid out by the flow
whose ECO now delays the clock of each leaf group of registers that captures
a path short of setup on the routed layout, which closed the memory response
tag's paths into the walk engine's take queue at 869 ps. The project's
checks of `make signoff` passed on that build, and the two whole sign-offs
were run with `--record`, since the new layout moved the recorded figures:
SIGNOFF PASS with 28 checks passed (6 not applicable) at 869 ps (b2-1150)
and with 28 passed at 952 ps (b2-1050). The layout of b2 is not a
release. Run b1 (commit 6295694, [runs/b1.rst](runs/b1.rst)) was the layout
of the first repair and still has the walk that the two-cycle offset leaves
on the old tables. Release 1.2 (commit e5301a0, layout a10) closed the block
at 869 ps without an RTL change and still carries the bugs that 6295694
and 7564c19 repair; the
placed trial at that period, the attempts at each cause and the runs after
them are in [runs/trial_1150.rst](runs/trial_1150.rst) and
[runs/closure_1150.rst](runs/closure_1150.rst), and its sign-off runs in
[runs/release_1.2.rst](runs/release_1.2.rst).

![Routed layout: the 16 directory memories along the south edge, the line buffer pair under the memory pins around its 18 um channel, the fenced slot region (grey) with the three slot-state memories to its east, and the signal wires on M2 to M7](doc/images/routed.png)

The picture is the routed layout of run b2 (commit 47cd556), with the power
grid hidden.

![Spare groups (white boxes) and the identification-code ties (magenta) over the cell density of run b2, in 10 um bins from blue (empty) to red (full), with the macros in dark red and the slot fence outlined](doc/images/spares.png)

## Targets and results

Figures at 952 ps are under the specification's limits
(`signoff/tinian_ptw.toml`), figures at 869 ps under the 1.15 GHz grade's
(`signoff/tinian_ptw_1150.toml`), both on the one layout of run b2 (commit
47cd556) and its whole sign-off runs b2-1050 and b2-1150. Release 1.2's
figures (run a10, commit 37e615b, sign-off runs so-1050 and so-1150) stand
beside them.

| target | 1.05 GHz grade (952 ps) | 1.15 GHz grade (869 ps) | release 1.2 (a10) | run |
|---|---|---|---|---|
| setup, func and mbist at SS, 30 ps uncertainty | +49.1 ps (sign-off, extracted wires) | +6.6 ps (sign-off, extracted wires) | +47.4 ps at 952 ps, +4.9 ps at 869 ps | b2-1050, b2-1150 |
| hold at SS, TT and FF, 8 ps uncertainty | +10.6, +7.1, +4.1 ps | +10.6, +7.1, +4.1 ps | +10.5, +9.2, +4.1 ps | b2-1050, b2-1150 |
| port budgets: request and response, memory, invalidation | 380, 475, 430 ps, met | 40%, 50%, 45.2% of the period (347.6, 434.5, 392.8 ps), met | same | b2-1050, b2-1150 |
| port registers within 5% of the period of the mean arrival | -19.2 to +29.4 ps of 312.2 ps at SS against 47.6 ps | the same registers against 43.45 ps | -23.1 to +20.6 ps of 309.7 ps | `make check-routed` on b2 |
| line intake (data setup at SS, hold at FF) | data setup +59.3 ps, hold +5.7 ps; narrowest window 86.5 ps | data setup +16.8 ps; narrowest window 44.0 ps | +76.7 ps, +4.4 ps; window 102.6 ps (+34.2 ps and 60.1 ps at 869 ps) | `make intake-report` on b2 |
| scan shift at 10 ns, 16 balanced chains | setup +4,783.1 ps; 16 chains of 1,036 to 1,037 flops, the 82 spare flops among them, shift clean | same constraints | 1,034 to 1,035 flops | b2-1050, `make scan-sim` |
| clock-pin slew at TT | 43.3 ps (own check), limit 60 ps | same | 41.0 ps | `make check-routed` |
| throughput: walk interval x slots, 500-cycle round trip | 10.625 x 48 = 510 cycles | 510 cycles (bench at 0.869 ns) | 510 cycles | bench `test=sustained` in b2-1050, b2-1150 |
| SRAM power for analysis | 3.0, 1.5, 2.5 mW | 3.29, 1.65, 2.74 mW | same | limits files |
| static drop at 1.25 x virus power, M8 and M9 +15%, added straps derated | VDD 2.31%, VSS 2.45% at 170.7 mW | VDD 2.53%, VSS 2.68% at 186.7 mW | 2.27%, 2.44%; 2.49%, 2.67% | `make ir`, `make ir GRADE=1150` on b2 |
| static drop, sign-off at 1.0 x, over the virus's traffic window | 1.77% (12.4 mV) at 136.5 mW | 1.93% (13.5 mV) at 149.2 mW | 1.76% at 134.9 mW, 1.93% at 147.7 mW (whole run) | b2-1050, b2-1150 |
| SLVT share | 20.9% of 85,020 cells, limit 25% | same layout | 19.4% of 84,361 | b2 |
| utilization of the routed layout | 62.16%, target 61.9 to 63% | same layout | 62.13% | b2, `make check-routed` |
| outline and pins | die 365.58 x 182.79 um (66,824 um2), pin order, 48 slots, 16 chains and the modes unchanged | same | same | b2 |
| cells | 68,798 synthesized, 84,507 placed with 820 spare and 62 tie cells, 85,020 in the final layout | same | 68,614, 83,482, 84,361 | b2 |
| spare cells, about 35 groups and 700 cells, under 1% | 41 groups of 20 cells, 820 cells and 89.7 um2 | same | the same count | b2, `make spare-map` |
| router violations | none after detailed route and the ECO; none in sign-off's routing check | none in sign-off's routing check | none | b2, b2-1050, b2-1150 |
| DRC and LVS | pass (drc 3 of 3, lvs 7 of 7) | pass (drc 3 of 3, lvs 7 of 7) | pass | b2-1050, b2-1150 |
| testbench on RTL and netlists | every run passes at 0.952 ns (bench 16 of 16, gatesim 24 of 24) | every run passes at 0.869 ns (bench 16 of 16, gatesim 24 of 24) | 16 of 16, 24 of 24 | b2-1050, b2-1150 |
| mutants, coverage | 30 of 30, 19 of 20 (100%, 95%); 99.3% of lines, 98.3% of branches | 30 of 30, 19 of 20 (100%, 95%); 99.3%, 98.5% | 30 of 30, 19 of 20; 99.3%, 98.3% | b2-1050, b2-1150 |
| equivalence, netlist to RTL | proved against both readings of the RTL (34 s and 38 s) | same netlist | proved | `make equiv`, `make equiv-slang` on b2 |
| hand-off timing models | SS setup -0.5 to +3.7 ps, outputs -0.2 to +2.0 ps, FF hold +0.1 to +0.9 ps (5 ps optimistic, 15 ps pessimistic allowed) | the same models | SS setup -0.6 to +9.6 ps, FF hold +0.0 to +3.7 ps | `make model-check` on b2 |
| sign-off | SIGNOFF PASS, 28 passed, 6 not applicable (b2-1050, --record) | SIGNOFF PASS, 28 passed, 6 not applicable (b2-1150, --record) | SIGNOFF PASS, 28 passed (so-1050, so-1150); 29 with the release bars (rel19) | b2-1050, b2-1150 |
| the identification-code change in metal, signed off | not run on b2; `make change-check` in CI applies it to b2 without routing, proves it and reads it | same | SIGNOFF PASS, 29 passed at each grade; 0 cells added, moved or resized, 18 nets rerouted | change-1050, change-1150 (release 1.2) |

Known weaknesses of b2: setup at 869 ps is thin (+6.6 ps at sign-off,
+8.0 ps in the layout tool), closed by delaying the take queue's clock in
the ECO after placement had put the queue 166 um from the memory response
tag pins, which the flow does not steer; the layout tool's timer and
sign-off's read some paths a few ps apart, and the flow repairs with the
former; the line intake carries 506 hold cells on 183 of its 512 data pins
(11 on a10), 61 of its 512 delay cells were replaced by the ECO's repair,
and its narrowest window is 44.0 ps at 869 ps against a10's 60.1 ps, with
line-buffer macro 1's clock 8.5 ps ahead of the mean where 10 ps is aimed
at, a cause not traced further; the final layout holds 85,020 cells, 5,020
more than the planned 80,000 at the same 48 walk slots; the spare groups are
41 where the plan asks for about 35, the nearest that the spare grid
reaches; the identification-code change was routed and signed off on release
1.2 only; the control mutant on `commit_write_level == 3'd1` in
`rtl/ptw_slot_state.sv` survives (104 in this draw, 103 before); the config
run meets a `ROOT_BASE` write at one memory latency and only while a walk's
first line is in flight.
Known weaknesses are also in [doc/verification.rst](doc/verification.rst),
[doc/integration.rst](doc/integration.rst) (Known limits) and the run
records. The locked `cells` limit is the ceiling of sign-off's size check,
set at twice the level's estimate, and not the size target. The run records
are in [runs/](runs/README.rst).

## Releases

[runs/releases.rst](runs/releases.rst) lists every release with its commit,
its sign-off runs and its hand-off manifest, and says how a change in metal
is made on a block of an earlier release. Releases 1.1 and 1.2 carry the
bugs that commits 6295694 and 7564c19 repair, and the layouts of b1 and b2
have not been released. Release 1.2 (commit e5301a0,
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

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the unit tests, and the flow at full size at 869 ps from synthesis
through detailed routing, the ECO and the finish stage, with the sign-off
command's early checks on the placed layout. On the final layout it runs the
floorplan and cell checks, the clock checks under each grade's constraints,
the gate that fails on unrouted nets and router markers, the sign-off
command's slack check at both grades (952 ps and 869 ps), the equivalence
proof, the scan shift and four-state simulations, the drop analysis, the
identification code read on the netlist and the test change of the code
applied without routing, proved and read, each with the damaged inputs that
it must refuse. A miss fails CI unless signoff/pending lists it. From a
fresh clone with an empty HOME, `.ci/run` passed in 114 minutes on commit
95dee53 beside both whole sign-offs of b2 (run ci23), rebuilding b2's layout
byte for byte, and in 75 minutes on d9f7494 with the machine to itself
(ci21); it first says how much disk and
memory the build has, and stops at once with under 12 GB of free disk, since
the build writes about 9 GB. Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco`, `final` | one stage of the flow into `build/tinian_ptw/`, redone only when the content of its inputs changes |
| `make gds`, `make views` | the GDS, and the abstract LEF, netlists, SPEF and one Liberty model a corner |
| `make signoff` | the whole flow, the project's own checks and the block's whole sign-off at each grade (`signoff/tinian_ptw.toml` at 952 ps, then `signoff/tinian_ptw_1150.toml` at 869 ps), outside CI |
| `make power`, `make ir`, `make ir-cases`, `make ir-maps` | virus power of the final netlist, the drop at 1.25 times it with M8 and M9 raised 15% and the added straps derated, the feeds and straps lists that must fail, and the drop map of each rail into doc/images; `GRADE=1150` for the 869 ps period and that grade's SRAM power |
| `make handoff` | the hand-off views in `build/handoff/`, with a manifest naming the commit and the target of each file (see the integration notes) |
| `make model-check`, `make handoff-cases` | the timing model of each corner held to the block's own port timing (SS setup and outputs, TT outputs, FF hold and outputs), and the damaged models that it must refuse |
| `make idcode-sim`, `make idcode-cases` | the identification code read through the TAP on a netlist (`IDCODE_EXPECT=HEX` for a changed one), and a moved tie bit and a code with bit 0 at 0 that must be refused |
| `make metal-change`, `make metal-change-netlist`, `make metal-change-cases` | the changes under `eco/` (and `CHANGE_FILES`) applied to the layout held to `eco/release_cells.sha256` (run b2's; release 1.2's is at commit e5301a0), routed on M1 to M3 or as a netlist alone, and the moved cell, moved wire and stray shape that must be refused |
| `make change-check`, `make change-signoff` | the test change of the identification code without routing, with its equivalence proof and TAP read (in CI), and routed on the final build with its two whole sign-offs, under each grade's limits (after `make signoff`, outside CI; last run on release 1.2 at commit c082554, change-1050 and change-1150, not on b1 or b2) |
| `make release-checksum` | the checksum of the final layout's cells and placement, committed with the layout that metal-only changes apply to |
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
