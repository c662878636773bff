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

Release 1.2 is being closed: the flow now constrains the layout at 869 ps
and `make signoff` signs the one layout off at both grades. The placed
trial at 869 ps, the three closure attempts and their causes (repair effort;
clock gates, the intake's delay cells and SLVT; the line-buffer channel) are
in [runs/trial_1150.rst](runs/trial_1150.rst) and
[runs/closure_1150.rst](runs/closure_1150.rst). Run a5 (commit c9bff78)
reaches the finish with +11.4 ps of setup at 869 ps and +4.1 ps of hold at
FF by the layout tool's timer, no router marker, 62.18% utilization and
21.2% SLVT; its sign-off figures, the release run and the re-based
metal-only flow follow in the release record. Until then the figures below
are release 1.1's, at commit a5b2d73.

![Routed layout: the 16 directory memories along the south edge, the line buffer pair under the memory pins, the fenced slot region (grey) with the three slot-state memories to its east, and the signal wires on M2 to M7](doc/images/routed.png)

The picture is the routed layout of release 1.1, run route-18 (commit
6336d85, in a checkout built clean at 18ebea4), with the power grid hidden.
Release 1.1's release run, rel17, rebuilt it byte for byte from a fresh clone
of a5b2d73 in one `make signoff` call. Release 1.1 keeps the RTL function,
floorplan, pin order, outline and targets of release 1.0 and adds 28 spare
groups, the tie cells of the identification code, one delay cell on each
line-buffer data bit and metal-only changes from committed files under
`eco/` ([doc/plan.rst](doc/plan.rst), Spare cells and the identification
code). Its whole sign-off run, signoff-9, ends in SIGNOFF PASS with every
mode timed at SS, TT and FF, and its figures are in
[runs/signoff.csv](runs/signoff.csv). The identification-code change kept for
tests, routed on that build (change-2), ends its own whole sign-off in
SIGNOFF PASS, frozen against the release. The release run of sign-off
(release-3) ends in SIGNOFF PASS with nothing open; both are in
[runs/release_1.1.rst](runs/release_1.1.rst).
[signoff/pending](signoff/pending) is empty.

![Spare groups (white boxes) and the identification-code ties (magenta) over the cell density of route-18, in 10 um bins from blue (empty) to red (full), with the macros in dark red and the slot fence outlined](doc/images/spares.png)

## Targets and results

The figures come from route-18 and signoff-9 unless the row names another
run, and release 1.0's figures (route-14, signoff-6) stand beside them where
they moved. rel17 built them from a fresh clone of commit a5b2d73, whose flow
and constraints equal those of 6336d85 (route-18), and its sign-off figures
equal signoff-8's. Later commits change only documents and records.

| target | specification | measured, release 1.1 | release 1.0 | run |
|---|---|---|---|---|
| core clock, func at SS | 952 ps, setup uncertainty 30 ps | setup +20.1 ps (sign-off, extracted wires) | +10.6 ps | signoff-9 |
| hold at SS and FF, 8 ps uncertainty | met | +9.2 ps at SS, +6.7 ps at TT, +2.7 ps at FF | +10.6 ps at SS, +2.1 ps at FF | signoff-9 |
| scan shift at 10 ns, 16 balanced chains | met | setup +4,789.6 ps; 16 chains of 1,033 to 1,034 flops, the 56 spare flops among them, shift clean | 1,029 to 1,030 | signoff-9 and `make scan-sim` |
| memory BIST at the core clock | met | setup +20.1 ps (mbist); BIST passes on both netlists and in `make bist-sim`, with its injected fault | same | signoff-9 and `make bist-sim` |
| port budgets 380, 475, 430 ps and port skew | met | port registers -22.4 to +22.8 ps of the mean arrival at SS (bar 47.6 ps), sign-off clocks check passes | -16.8 to +18.0 ps | signoff-9 and `make check-routed` |
| clock-pin slew at TT | at most 60 ps | 40.5 ps (sign-off), 40.5 ps with the memory clock pins (own check) | 36.0, 40.9 ps | signoff-9 and `make check-routed` |
| slew | 320 ps | no pin over, worst 259.2 ps | 229.8 ps | signoff-9 |
| throughput: walk interval x slots | at most 512 cycles | 10.625 x 48 = 510 cycles | 510 cycles | bench `test=sustained` in signoff-9 |
| line intake | hold at FF on the line-buffer data, clock at most 30 ps ahead | one delay cell on each of the 512 data bits (214 HB1xp67, 202 HB2xp67, 96 HB3xp67) and 5 hold cells from the ECO on 5 bits; data setup +42.3 ps at SS, hold +4.6 ps at FF; the pair 12.7 to 22.4 ps ahead at SS | 1,090 hold cells on 492 bits | route-18, `make intake-report` |
| SLVT share | at most 25% of cells | 16.2% | 12.9% | route-18 |
| utilization | 63% on the routed layout | 61.90% | 61.93% | route-18 |
| outline | 2:1 rectangle, die at most 66,825 um2 | die 365.58 x 182.79 um (66,824 um2), pin order unchanged | same | signoff-9 |
| cells | about 80,000 | 68,845 synthesized (sign-off's count), 82,586 placed with 560 spare and 62 tie cells, 84,818 in the final layout | 67,065, 80,061, 84,848 | signoff-9, route-18 |
| spare cells | about 35 groups, about 700 cells, under 1% | 28 groups of 20 cells, 560 cells and 61.2 um2 (0.7% of the cells with the ties) | none | route-18, `make spare-map` |
| static IR drop at 1.25 x virus power, M8 and M9 +15%, added straps derated | within 3% per rail | VDD 2.35% (16.5 mV), VSS 2.44% (17.1 mV) at 169.3 mW | 2.03%, 2.44% | rel17, `make ir` |
| static IR drop, sign-off at 1.0 x | within 3% | VDD 1.76% (12.3 mV), VSS 1.62% (11.4 mV) at 134.8 mW | 1.53%, 1.64% | signoff-9 |
| router violations | none | none after the ECO, none in sign-off's routing check | none | route-18, signoff-9 |
| DRC and LVS | no class of error beyond a stock block's | pass | pass | signoff-9 |
| testbench on RTL | every run passes | 12 of 12 | 12 of 12 | signoff-9 |
| testbench on the netlists | every run passes | 24 of 24, from three random starts and from all ones; `make idcode-sim` reads 0x0000_0001 | 24 of 24 | signoff-9 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | signoff-9 |
| coverage | 90% of lines and branches | 99.3% and 98.3% | 99.3%, 98.3% | signoff-9 |
| equivalence, netlist to RTL | proved | proved on the final netlist against both readings of the RTL | proved | `make equiv`, `make equiv-slang` on route-18 |
| hand-off timing models | within 5 ps optimistic and 15 ps pessimistic | SS setup -1.1 to +4.4 ps, SS, TT and FF outputs -0.5 to +3.1 ps, FF hold +0.7 to +3.9 ps (views of fc14bd4) | SS alone: -3.7 to +14.0 ps | rel17, `make model-check` |
| identification-code change | metal only, frozen against the release, SIGNOFF PASS | 18 of bits 31 to 1 flipped (0x3A6C_F5E3), 18 nets rerouted on M1 to M3 and every other net's wiring held, equivalence proved, code read through the TAP; SIGNOFF PASS, 29 checks passed, frozen with 0 cells added, removed, resized or moved and 18 nets rerouted; setup +20.1 ps at SS, hold +3.3 ps at FF | none | change-2 (rel17) |
| sign-off | SIGNOFF PASS in all modes at SS, TT and FF | SIGNOFF PASS, 28 checks passed, 6 not applicable (signoff-9); `--release` on the same build (release-3): SIGNOFF PASS, 29 passed, nothing open | SIGNOFF PASS | signoff-9, release-3 |

Closed in release 1.1: spare cells on the chains and the tree, the
identification code settable in metal, scripted metal-only changes held to
the release, one delay cell a line-buffer data bit, the FF hold and TT and FF
output arcs of the models held to the block, the integration notes' known
limits read again, the SS model's setup arcs within 5 ps of the block again
(the views leave the BIST select free, so the model's timer sees the slews
that sign-off's timer propagates; [runs/model_setup.rst](runs/model_setup.rst)),
each sign-off configuration with its own power workload, the change's whole
sign-off with its record row, and one clean `make signoff` from a fresh clone
to its end without a stop (rel17, 3 h 6 min). Still open: the spare groups
leave out the memories' pin channels and the clock channel (28 groups, not
about 35); the flow's utilization reads 61.90%, against 61.93% for release
1.0; the layout flow repairs timing with the layout tool's timer, which gives
nets held by case analysis smaller slews than sign-off's timer, so its own
slack on the line intake reads up to a few ps better than sign-off's (the
ECO's 4 ps hold floor covers it on this layout); the change's port checks
move by 2.4 ps at SS against the release's, a cause not traced. Mutant 103
survives and only changes timing within the stated bounds. Known weaknesses
are in [doc/verification.rst](doc/verification.rst),
[doc/integration.rst](doc/integration.rst) (Known limits) and the release
record. The locked `cells` limit is the ceiling of sign-off's size check, set
at twice the level's estimate, and not the size target. The run records are
in [runs/](runs/README.rst).

## Release 1.1

[runs/releases.rst](runs/releases.rst) lists every release with its commit,
its sign-off runs and its hand-off manifest. Release 1.1 was built from a
fresh clone with an empty build folder by one `make signoff
SIGNOFF_ARGS=--record` call, run rel17, and `signoff run
signoff/tinian_ptw.toml --release` then ran on that build (release-3);
[runs/release_1.1.rst](runs/release_1.1.rst) records both, with the wall
time of each stage and the peak memory of each sign-off. `make
handoff` writes these files into `build/handoff/`, with `manifest.json` naming
the commit and the make target of each:

| file | contents |
|---|---|
| `tinian_ptw.gds`, `tinian_ptw.lef` | layout and abstract |
| `tinian_ptw.v`, `tinian_ptw_physical.v` | final netlist, without and with the physical cells |
| `tinian_ptw_SS.lib`, `_TT.lib`, `_FF.lib` | timing models, one a corner |
| `tinian_ptw_SS.spef`, `_TT.spef`, `_FF.spef` | parasitics of the final layout |
| `tinian_ptw_func_routed.sdc`, `constraints/*.sdc` | constraints of each mode |
| `pin_order.txt`, `straps.txt` | the frozen pin order and the added straps |
| `virus.saif`, `ir.rpt` | the virus activity and the drop report at 1.25 times its power |
| `model_SS.txt`, `_TT.txt`, `_FF.txt` | each model held to the block's own port timing |

See [doc/integration.rst](doc/integration.rst) for their use, and for how
to have the identification code or a fix changed in metal.

## Building and testing

The test command, which `.ci/run` calls after installing what it needs, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
unit tests, and the flow at full size at 869 ps from synthesis through
detailed routing, the ECO and the finish stage, with the sign-off command's
early checks on the placed layout. On the final layout it runs the floorplan
and cell checks, the clock checks under each grade's constraints, the gate
that fails on unrouted nets and router markers, the sign-off command's slack
check at both grades (952 ps and 869 ps), the equivalence proof, the
scan shift and four-state simulations, the drop analysis, the identification
code read on the netlist and the test change of the code applied without
routing, proved and read, each with the damaged inputs that it must refuse. A miss fails CI unless signoff/pending
lists it. Other targets:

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
