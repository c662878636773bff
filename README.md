# Tinian-PTW

Tinian-PTW is the page-table walker and page-directory cache of one
memory-management partition of a discrete GPU. It takes translation misses
from four L2 TLB slices, walks a five-level radix page table of 64-bit entries
(4 KB, 2 MB and 1 GB pages) and returns the leaf entry, caching the four upper
levels in a directory of 16 SRAM macros. Walks keep their state in 50 walk
slots, invalidations poison and restart the walks that they touch, and a
background sweep clears the directory. It is one flat block, `tinian_ptw`, in
ASAP7 at 1.05 GHz (952 ps at SS, 0.63 V, 100 C) with 21 fakeram macros and
about 79,000 placed cells.

![Placed layout: the 16 directory memories along the south edge, the line buffer pair under the memory pins, the fenced slot region and the three slot-state memories to its east](doc/images/placed.png)

The picture is the placed layout of run place-9 (48 slots). The block
is **not signed off**: it has been taken through placement, and the clock
tree, routing and the whole sign-off run are still to come.

## Targets and results

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock, func at SS | 952 ps, setup uncertainty 30 ps | placed WNS -18.2 ps, TNS -0.1 ns (ideal clocks) | place-10 |
| hold at FF, with 8 ps uncertainty | met | not measured (no clock tree) | |
| scan shift at 10 ns, 16 balanced chains | met | placed WNS +4,803.4 ps; 16 chains of 1,032 to 1,033 flops | place-10 |
| memory BIST at the core clock | met | placed WNS -18.2 ps (same paths as func) | place-10 |
| port budgets 380, 475, 430 ps | held by the constraints | constraint checks pass on the placed layout | place-9, early |
| throughput: walk interval x slots | at most 512 cycles | 10.18 x 50 = 509 cycles | bench `test=sustained` on the place-10 tree |
| lookup resolved | within 5 cycles of the port | end of cycle 3 (by design, bench checks responses) | 85ee5d7 |
| SLVT share | at most 25% of cells | 11.9% at placement | place-10 |
| utilization | 63% on the routed layout | 59.5% at placement | place-10 |
| outline | 2:1 rectangle | 369.36 x 184.68 um die, trial outline | 85ee5d7, place-3 |
| cells | about 80,000 | 65,605 synthesized, 79,015 placed (no taps), 50 walk slots | place-10 |
| static IR drop at 1.25 x virus power | within 3% per rail | not measured | |
| testbench on RTL | every run passes | 12 of 12 runs pass | RTL of bcc75e4, `signoff --only bench` |
| mutants | 85% of 30, 70% of 20 in control | see runs/mutants.rst (rerun at 50 slots pending) | runs/mutants.rst |
| sign-off | SIGNOFF PASS in all modes at SS and FF | not run past placement | |

What is open stands in [signoff/pending](signoff/pending), with its figure.
The run records are in [runs/](runs/README.rst).

## Building and testing

The test command, which `.ci/run` calls after installing what it needs, is:

    make ci

It runs the sign-off command's lock, design and bench checks, the unit tests
of the RTL units, synthesis, the floorplan and placement at full size, the
sign-off command's early checks on the placed layout, and the floorplan and
scan check (which must also refuse a damaged layout). Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | one stage of the flow into `build/tinian_ptw/`, redone only when the content of its inputs changes |
| `make unit` | the unit tests under `tests/unit` |
| `make scan-sim`, `make xprop`, `make equiv` | scan shift through every chain of the placed netlist, control outputs known after reset in four states on the RTL and the netlist, and equivalence of the netlist with the RTL (`NETLIST=PATH` for another netlist) |
| `make scan-sim-cases`, `make xprop-cases`, `make equiv-cases` | the damaged inputs under `tests/cases` that these checks must refuse |
| `make model` | the Murphi models of the invalidation protocol (outside CI, about 4 minutes) |
| `make picture` | the layout picture of the placed design |
| `tests/run_bench.sh` | the top-level testbench in Verilator, run by run |

The project needs the installed `signoff` command (the sign-off), OpenROAD,
Verilator, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the synthesis, layout, simulation and equivalence tools named in [tools/](tools/README.rst), which
also says which tool runs each step. `rumur` (a Debian package) runs the
protocol models. `build/` holds every result and is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking, power grid and derived budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, status codes and the outcome where requests meet
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [doc/verification.rst](doc/verification.rst): the testbench and its runs, and the netlist checks
- [model/README.rst](model/README.rst): the protocol models, their sizes and results

The block is one level, so timing flat across a hierarchy does not apply.
