# Tinian-PTW

Tinian-PTW is the page-table walker and page-directory cache of one
memory-management partition of a discrete GPU. It takes translation misses
from four L2 TLB slices, walks a five-level radix page table of 64-bit entries
(4 KB, 2 MB and 1 GB pages) and returns the leaf entry, caching the four upper
levels in a directory of 16 SRAM macros. Walks keep their state in 50 walk
slots, invalidations poison and restart the walks that they touch, and a
background sweep clears the directory. It is one flat block, `tinian_ptw`, in
ASAP7 at 1.05 GHz (952 ps at SS, 0.63 V, 100 C) with 21 fakeram macros and
about 83,000 placed cells. Every returned line is written from the memory
response pins into the line buffer, and responses leave each port in the
order in which they were queued.

The RTL is frozen at commit 3657742, whose one change after the first freeze
(5e227c1) sets 48 walk slots to come nearest the planned cell count. A later
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit message.

![Routed layout: the 16 directory memories along the south edge, the line buffer pair under the memory pins, the fenced slot region (grey) with the three slot-state memories to its east, and the signal wires on M2 to M7](doc/images/routed.png)

The picture is the routed layout of run route-12 (commit fa96dfb), with the
power grid hidden. The whole sign-off run on it, signoff-5, ends in
SIGNOFF PASS, with every mode timed at SS, TT and FF, and its figures are in
[runs/signoff.csv](runs/signoff.csv). [signoff/pending](signoff/pending) is
empty.

## Targets and results

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock, func at SS | 952 ps, setup uncertainty 30 ps | setup +5.8 ps (sign-off, extracted wires) | fa96dfb, signoff-5 |
| hold at SS and FF, 8 ps uncertainty | met | +15.5 ps at SS, +2.0 ps at FF | fa96dfb, signoff-5 |
| scan shift at 10 ns, 16 balanced chains | met | setup +4,800.7 ps; 16 chains of 1,055 to 1,056 flops shift clean | fa96dfb, signoff-5 and `make scan-sim` |
| memory BIST at the core clock | met | setup +6.1 ps (mbist); BIST passes on both netlists and in `make bist-sim` | fa96dfb, signoff-5 |
| port budgets 380, 475, 430 ps and port skew | met | port registers -21.5 to +38.1 ps of the mean arrival at SS (bar 47.6 ps), sign-off clocks check passes | fa96dfb, signoff-5 and `make check-routed` |
| clock-pin slew at TT | at most 60 ps | 40.5 ps, worst clock pin | fa96dfb, `make check-routed` |
| slew | 320 ps | no pin over | fa96dfb, signoff-5 |
| throughput: walk interval x slots | at most 512 cycles | 10.2 x 50 = 510 cycles | 38b6594, bench `test=sustained` in signoff-5 |
| line intake | hold at FF on the line-buffer data by the wire, at most 30 ps clock advance | not met: the pair is 1.7 to 8.1 ps ahead, and 1,151 hold cells sit on the 512 data bits (see runs/closure.rst) | fa96dfb, route-12, `make intake-report` |
| SLVT share | at most 25% of cells | 20.2% | fa96dfb, route-12 |
| utilization | 63% on the routed layout | 62.59% | fa96dfb, route-12 |
| outline | 2:1 rectangle, die at most 66,825 um2 | die 365.58 x 182.79 um (66,824 um2), frozen with the pin order | fa96dfb, signoff-5 |
| cells | about 80,000 | 68,916 synthesized, 83,123 placed at 50 walk slots, 87,433 in the final layout | fa96dfb, route-12 |
| static IR drop at 1.25 x virus power, M8 and M9 +15%, added straps derated | within 3% per rail | VDD 2.35% (16.5 mV), VSS 2.44% (17.1 mV), extracted wires at TT | fa96dfb route-12, `make ir` |
| static IR drop, sign-off at 1.0 x | within 3% | VDD 1.86% (13.0 mV), VSS 1.71% at 135.7 mW | fa96dfb, signoff-5 |
| router violations | none | none after the ECO, none in sign-off's routing check | fa96dfb, route-12 and signoff-5 |
| testbench on RTL | every run passes | 12 of 12 | 9ea1212 |
| testbench on the netlists | every run passes | 24 of 24, from three random starts and from all ones | fa96dfb, signoff-5 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 38b6594, signoff-5 and runs/mutants.rst |
| coverage | 90% of lines and branches | 99.3% and 98.3% | 38b6594, signoff-5 |
| equivalence, netlist to RTL | proved | proved on the final netlist against both readings of the RTL, in 25 s and 30 s | fa96dfb, `make equiv`, `make equiv-slang` |
| hand-off timing model | within -5 to +10 ps of the block | setup of 1,009 inputs -4.0 to +8.7 ps, clock to output of 588 outputs +0.1 to +3.0 ps | fa96dfb, `make model-check` |
| sign-off | SIGNOFF PASS in all modes at SS and FF | SIGNOFF PASS, 28 checks passed, 6 not applicable | fa96dfb, signoff-5 |

Setup and hold slack fell from those of signoff-4 (+27.4 ps and +6.3 ps at
FF). The memory response pins now write the line buffer straight, and the
hold cells on those 512 data bits take their setup margin, and hold repair
now aims at the 8 ps uncertainty instead of 15 ps past it, which cut the
final cells from 102,289 to 87,433 ([runs/cell_growth.rst](runs/cell_growth.rst),
[runs/closure.rst](runs/closure.rst)). Open: hold by the wire on the
line-buffer data, which needs about 93 ps at FF against the 35 to 50 ps of
the path and an advance of at most 30 ps, with the line-buffer clock fix
that [runs/line_buffer_clock.rst](runs/line_buffer_clock.rst) tried and that
is not yet in the flow. 46 walk slots would come nearest 80,000 placed cells
(about 800 a slot) and were not run. The release run
(`signoff run --release` and a tag) has not been made. The locked `cells`
limit is the ceiling of sign-off's size check, set at twice the level's
estimate, and not the size target. Known weaknesses, among them an
out-of-range read that the RTL simulator and synthesis resolve differently,
are in [doc/verification.rst](doc/verification.rst). The run records are in
[runs/](runs/README.rst).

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
