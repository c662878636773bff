# Tinian-PTW

Tinian-PTW is the page-table walker and page-directory cache of one
memory-management partition of a discrete GPU. It takes translation misses
from four L2 TLB slices, walks a five-level radix page table of 64-bit entries
(4 KB, 2 MB and 1 GB pages) and returns the leaf entry, caching the four upper
levels in a directory of 16 SRAM macros. Walks keep their state in 48 walk
slots, invalidations poison and restart the walks that they touch, and a
background sweep clears the directory. It is one flat block, `tinian_ptw`, in
ASAP7 at 1.05 GHz (952 ps at SS, 0.63 V, 100 C) with 21 fakeram macros and
about 80,000 placed cells. Every returned line is written from the memory
response pins into the line buffer, and responses leave each port in the
order in which they were queued.

The RTL is frozen at commit 3657742, whose one change after the first freeze
(5e227c1) sets 48 walk slots to come nearest the planned cell count. A later
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit message.

![Routed layout: the 16 directory memories along the south edge, the line buffer pair under the memory pins, the fenced slot region (grey) with the three slot-state memories to its east, and the signal wires on M2 to M7](doc/images/routed.png)

The picture is the routed layout of run route-14 (commit 3657742, built from
a clean checkout), with the power grid hidden. Its whole sign-off run,
signoff-6, ends in SIGNOFF PASS with every mode timed at SS, TT and FF, and
its figures are in [runs/signoff.csv](runs/signoff.csv). The release run,
release-1, is `signoff run --release` on the same build at commit 9a89058,
and it ends in SIGNOFF PASS with nothing open and its figures equal to the
record ([runs/release.rst](runs/release.rst)). [signoff/pending](signoff/pending)
is empty.

## Targets and results

The figures come from route-14 and signoff-6 unless the row names another
run. The RTL, constraints and flow of commit 3657742 built them, and the
later commits change only documents, pictures, the hand-off model's
tolerance and notes in the Makefile.

| target | specification | measured | run |
|---|---|---|---|
| core clock, func at SS | 952 ps, setup uncertainty 30 ps | setup +10.6 ps (sign-off, extracted wires) | signoff-6 |
| hold at SS and FF, 8 ps uncertainty | met | +10.6 ps at SS, +2.1 ps at FF | signoff-6 |
| scan shift at 10 ns, 16 balanced chains | met | setup +4,800.6 ps; 16 chains of 1,029 to 1,030 flops shift clean | signoff-6 and `make scan-sim` |
| memory BIST at the core clock | met | setup +10.6 ps (mbist); BIST passes on both netlists and in `make bist-sim`, with its injected fault | signoff-6 and `make bist-sim` |
| port budgets 380, 475, 430 ps and port skew | met | port registers -16.8 to +18.0 ps of the mean arrival at SS (bar 47.6 ps), sign-off clocks check passes | signoff-6 and `make check-routed` |
| clock-pin slew at TT | at most 60 ps | 36.0 ps at the registers (sign-off), 40.9 ps with the memory clock pins (own check) | signoff-6 and `make check-routed` |
| slew | 320 ps | no pin over, worst 229.8 ps | signoff-6 |
| throughput: walk interval x slots | at most 512 cycles | 10.625 x 48 = 510 cycles | bench `test=sustained` in signoff-6 |
| line intake | hold at FF on the line-buffer data, clock at most 30 ps ahead | the pair is 0.4 to 7.9 ps ahead; hold is met by 1,090 hold cells on 492 of the 512 data bits, not by the wire (see runs/line_buffer_clock.rst) | route-14, `make intake-report` |
| SLVT share | at most 25% of cells | 12.9% | route-14 |
| utilization | 63% on the routed layout | 61.93% | route-14 |
| outline | 2:1 rectangle, die at most 66,825 um2 | die 365.58 x 182.79 um (66,824 um2), frozen with the pin order | signoff-6 |
| cells | about 80,000 | 67,065 synthesized, 80,061 placed at 48 walk slots, 84,848 in the final layout | signoff-6, route-14 |
| static IR drop at 1.25 x virus power, M8 and M9 +15%, added straps derated | within 3% per rail | VDD 2.03% (14.2 mV), VSS 2.44% (17.1 mV) at 169.7 mW, extracted wires at TT | route-14, `make ir` |
| static IR drop, sign-off at 1.0 x | within 3% | VDD 1.53% (10.7 mV), VSS 1.64% (11.5 mV) at 135.0 mW | signoff-6 |
| router violations | none | none after the ECO, none in sign-off's routing check | route-14, signoff-6 |
| DRC and LVS | no class of error beyond a stock block's | pass | signoff-6 |
| testbench on RTL | every run passes | 12 of 12 | signoff-6 |
| testbench on the netlists | every run passes | 24 of 24, from three random starts and from all ones | signoff-6 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | signoff-6 and runs/mutants.rst |
| coverage | 90% of lines and branches | 99.3% and 98.3% | signoff-6 |
| equivalence, netlist to RTL | proved | proved on the final netlist against both readings of the RTL | `make equiv`, `make equiv-slang` on route-14 |
| hand-off timing model | within -5 to +15 ps of the block | setup of 1,009 inputs -3.7 to +10.1 ps, clock to output of 588 outputs -0.5 to +14.0 ps | `make model-check` on route-14 |
| sign-off | SIGNOFF PASS in all modes at SS and FF | SIGNOFF PASS, 28 checks passed, 6 not applicable | signoff-6 |

WALK_SLOTS went from 50 to 48 at commit 3657742, because the line intake had
raised the placed cells at 50 slots to 83,170, and 48 slots place 80,061
([runs/walk_slots.rst](runs/walk_slots.rst)). The layout kept its floorplan
and flow. Still open: the line-buffer data bits meet hold at FF by about two
hold cells a bit, where one HB4xp67 a bit would serve, because the flow's
port register aim also moves the pair's clock back to the mean. Hold by the
wire alone is out of reach at a 30 ps advance
([runs/line_buffer_clock.rst](runs/line_buffer_clock.rst)). Mutant 103
survives and only changes timing within the stated bounds. Known weaknesses
are in [doc/verification.rst](doc/verification.rst) and in the release
record. The locked `cells` limit is the ceiling of sign-off's size check,
set at twice the level's estimate, and not the size target. The run records
are in [runs/](runs/README.rst).

## Release 1.0

Tag `v1.0` marks the release. `make signoff` from a clean checkout rebuilt
the flow, the ECO, the GDS, the timing views and the hand-off, ran the
project's own checks and the whole sign-off (signoff-6), and then
`signoff run signoff/tinian_ptw.toml --release` ran on that build. `make
handoff` writes these files into `build/handoff/`, with `manifest.json`
naming the commit and the make target of each:

| file | contents |
|---|---|
| `tinian_ptw.gds`, `tinian_ptw.lef` | layout and abstract |
| `tinian_ptw.v`, `tinian_ptw_physical.v` | final netlist, without and with the physical cells |
| `tinian_ptw_SS.lib`, `_TT.lib`, `_FF.lib` | timing models, one a corner |
| `tinian_ptw_SS.spef`, `_TT.spef`, `_FF.spef` | parasitics of the final layout |
| `tinian_ptw_func_routed.sdc`, `constraints/*.sdc` | constraints of each mode |
| `pin_order.txt`, `straps.txt` | the frozen pin order and the added straps |
| `virus.saif`, `ir.rpt` | the virus activity and the drop report at 1.25 times its power |
| `model_SS.txt` | the SS model held to the block's own port timing |

See [doc/integration.rst](doc/integration.rst) for their use.

## Building and testing

The test command, which `.ci/run` calls after installing what it needs, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
unit tests, and the flow at full size from synthesis through detailed
routing, the ECO and the finish stage, with the sign-off command's early
checks on the placed layout. On the final layout it runs the floorplan,
cell and clock checks, the gate that fails on unrouted nets and router
markers, the sign-off command's slack check, the equivalence proof, the
scan shift and four-state simulations and the drop analysis, each with the
damaged inputs that it must refuse. A miss fails CI unless signoff/pending
lists it. Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco`, `final` | one stage of the flow into `build/tinian_ptw/`, redone only when the content of its inputs changes |
| `make gds`, `make views` | the GDS, and the abstract LEF, netlists, SPEF and one Liberty model a corner |
| `make signoff` | the whole flow, the whole sign-off run and the project's own checks, outside CI |
| `make power`, `make ir`, `make ir-cases`, `make ir-maps` | virus power of the final netlist, the drop at 1.25 times it with M8 and M9 raised 15% and the added straps derated, the feeds and straps lists that must fail, and the drop map of each rail into doc/images |
| `make handoff` | the hand-off views in `build/handoff/`, with a manifest naming the commit and the target of each file (see the integration notes) |
| `make model-check`, `make handoff-cases` | the SS timing model held to the block's own port timing, and the damaged models that it must refuse |
| `make bist-sim`, `make bist-sim-cases` | BIST over all 21 memories, clean and with an injected fault, on the final netlist, and a stuck memory that the clean run must refuse |
| `make unit` | the unit tests under `tests/unit` |
| `make scan-sim`, `make xprop`, `make equiv` | scan shift through every chain of the final netlist, control outputs known after reset in four states on the RTL and the netlist, and equivalence of the netlist with the RTL (`NETLIST=PATH` for another netlist) |
| `make equiv-slang`, `make equiv-reading` | the same proof against a reference that Yosys's slang reader writes, and a check that synthesis reports no sign-keeping size cast in the RTL |
| `make scan-sim-cases`, `make xprop-cases`, `make equiv-cases`, `make equiv-slang-cases`, `make equiv-reading-cases` | the damaged inputs under `tests/cases` that these checks must refuse |
| `make model` | the Murphi models of the invalidation protocol (outside CI, about 4 minutes) |
| `make picture` | the layout picture of the routed design |
| `make density-picture` | the cell density picture of the placed layout |
| `make intake-report` | setup at SS and hold at FF into the line-buffer macros from the memory response pins, the hold cells on those paths and the macros' clock against the mean, in `reports/intake.txt` |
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
