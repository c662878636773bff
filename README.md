# Tinian-PTW

Tinian-PTW is the page-table walker and page-directory cache of one
memory-management partition of a discrete GPU. It takes translation misses
from four L2 TLB slices, walks a five-level radix page table of 64-bit entries
(4 KB, 2 MB and 1 GB pages) and returns the leaf entry, caching the four upper
levels in a directory of 16 SRAM macros. Walks keep their state in 50 walk
slots, invalidations poison and restart the walks that they touch, and a
background sweep clears the directory. It is one flat block, `tinian_ptw`, in
ASAP7 at 1.05 GHz (952 ps at SS, 0.63 V, 100 C) with 21 fakeram macros and
about 77,000 placed cells.

![Routed layout: the 16 directory memories along the south edge, the line buffer pair under the memory pins, the fenced slot region (grey) with the three slot-state memories to its east, and the signal wires on M2 to M7](doc/images/routed.png)

The picture is the routed layout of run route-4 (commit 34c460f), with the
power grid hidden. The whole sign-off run on it, signoff-4, ends in
SIGNOFF PASS, with every mode timed at SS, TT and FF, and its figures are in
[runs/signoff.csv](runs/signoff.csv). What is still open stands in
[signoff/pending](signoff/pending).

## Targets and results

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock, func at SS | 952 ps, setup uncertainty 30 ps | setup +27.4 ps (sign-off, extracted wires) | 34c460f, signoff-4 |
| hold at SS and FF, 8 ps uncertainty | met | +20.6 ps at SS, +6.3 ps at FF | 34c460f, signoff-4 |
| scan shift at 10 ns, 16 balanced chains | met | setup +4,815.7 ps; 16 chains of 1,034 to 1,035 flops | 34c460f, signoff-4 and `make scan-sim` |
| memory BIST at the core clock | met | setup +27.4 ps (the func paths); BIST passes on both netlists | 34c460f, signoff-4 |
| port budgets 380, 475, 430 ps and port skew | met | port registers -20.3 to +20.4 ps of the mean arrival (bar 47.6 ps), sign-off clocks check passes | 34c460f, signoff-4 and `make check-routed` |
| clock-pin slew at TT | at most 60 ps | 43.1 ps, worst memory clock pin | 34c460f, `make check-routed` |
| slew | 320 ps | no pin over | 34c460f, signoff-4 |
| throughput: walk interval x slots | at most 512 cycles | 10.18 x 50 = 509 cycles | 34c460f, bench `test=sustained` |
| SLVT share | at most 25% of cells | 8.0% | 34c460f, route-4 |
| utilization | 63% on the routed layout | 63.98% | 34c460f, route-4 |
| outline | 2:1 rectangle | die 365.58 x 182.79 um (66,825 um2), proposed for freezing | 34c460f, route-4 |
| cells | about 80,000 | 65,422 synthesized, 76,960 placed at 50 walk slots, 102,289 in the final layout | 34c460f, route-4 |
| static IR drop at 1.25 x virus power, M8 and M9 +15% | within 3% per rail | VDD 2.27% (15.9 mV), VSS 2.63% (18.4 mV) at 172.3 mW, extracted wires at TT | 34c460f route-4, `make ir` |
| static IR drop, sign-off at 1.0 x | within 3% | VDD 1.88% (13.2 mV), VSS 2.05% (14.3 mV) at 136.7 mW | 34c460f, signoff-4 |
| router violations | none | none after the ECO, none in sign-off's routing check | 34c460f, route-4 and signoff-4 |
| testbench on RTL | every run passes | 12 of 12 | c1f6f77 |
| testbench on the netlists | every run passes | 24 of 24, from three random starts and from all ones | 34c460f, signoff-4 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | c1f6f77, signoff-4 and runs/mutants.rst |
| coverage | 90% of lines and branches | 98.4% and 97.3% | c1f6f77, signoff-4 |
| equivalence, netlist to RTL | proved | proved on the final netlist in 22 s | 34c460f, `make equiv` |
| sign-off | SIGNOFF PASS in all modes at SS and FF | SIGNOFF PASS, 28 checks passed, 6 not applicable | 34c460f, signoff-4 |

Closed: every target above. Open: the one row of
[signoff/pending](signoff/pending), the unused line buffer, which needs an
architecture decision before the RTL freezes. The locked `cells` limit is the
ceiling of sign-off's size check, set at twice the level's estimate, and not
the size target. The target of about 80,000 cells is held by the placed count
at the chosen `WALK_SLOTS` in the table above. Known weaknesses, among them an out-of-range
read that the RTL simulator and synthesis resolve differently, are in
[doc/verification.rst](doc/verification.rst). The run records are in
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
