Slot readers in the fence, and the gate-level hangs
===================================================

These runs found the cause of the router markers at the slot fence and of the
three gate-level hangs, and took the block to its first clean routed layout.
Timing figures are sign-off's, with extracted wires and 5% OCV. Paths that
touch the memories rest on their typical-only views and are estimates.

Router markers at the fence edge
--------------------------------

In route-2 every router marker and most of the global-route congestion lay
within a few micrometres of the north and west edges of the slot fence. A
count of the nets with pins on both sides of the fence found 10,419 of them,
2,595 to walk-engine gates just north of it. The gates that select one
slot's fields (the slot multiplexers of the walk engine, memory port and
response ports, and slot logic that synthesis names at the top) read a bit of
every slot, but the exclusive fence kept them out, so they packed along its
edges and every slot bit crossed the edge.

The floorplan now adds to the fence group each gate whose inputs come at
least half from the slots or from gates already added, level by level for
five levels, and sizes the fence with them at the same 55% density. On the
netlist of route-2 (route-3, uncommitted tree on addd772) this gave:

.. list-table::
   :header-rows: 1

   * - figure
     - route-2
     - route-3
   * - gates added to the fence
     - 0
     - 10,400
   * - fence
     - 83.0 x 72.1 um
     - 110.2 x 72.1 um
   * - global route, tracks over the adjusted capacity
     - 10,191 on 7,484 gcell edges
     - 33 on 33 gcell edges
   * - func setup at global route (layout report)
     - -72.1 ps
     - +19.1 ps
   * - detailed route
     - 1,233 markers, 10 minutes
     - 0 markers, 47 seconds
   * - after the ECO
     - 804 markers
     - 0 markers
   * - sign-off setup at SS
     - -22.3 ps, 3 endpoints
     - -4.3 ps, 2 endpoints
   * - sign-off hold at FF
     - -2.6 ps, 3 endpoints
     - met
   * - pins over the 320 ps slew limit
     - 157
     - 0

The setup miss of route-3 (``mem_req_ready`` to a slot's ``need_read_q``)
came from the ECO's hold cells, which took the layout's own figure from
+102 ps to -0.5 ps. Global-route repair and the ECO now keep 10 ps of setup
in hand, and the ECO repairs setup again after its hold cells.

The gate-level hangs
--------------------

The slots, bist and random seed 2 runs hung on both netlists from every
start. Traces of the slots run on the RTL and on the synthesized netlist,
from the same start, first differed when slot 16 was to be unparked to
response port 2: the RTL granted the read and the netlist did not. In the
synthesized netlist the input of ``arrive_valid_q`` of response ports 2 and
3 was tied low. Synthesis had read the round-robin search of the slot-state
unit, which stepped the port as a 2-bit cast of an integer sum, as giving a
port below 2 only, so parked responses of ports 2 and 3 never came back. A
module of 18 lines with the same search showed it on its own
(``unpark_last_q[1]`` taken as a constant).

The search now steps a 2-bit count and decodes each grant bit (commit
d36368f). The synthesized netlist then passed all 12 bench runs from every
start in the sign-off's gate simulation, and the RTL bench 12 of 12.

The equivalence check had proved the faulty netlist equal to the RTL,
because its reference is written by the same synthesis front end that misread
the RTL. It therefore shows the layout's changes against synthesis, not
synthesis against the language. The gate-level simulation is what finds a
misreading of this kind.

route-4 and signoff-3
---------------------

route-4 (commit 34c460f) carries the fix, the fenced readers, macro clock
feeds buffered every 60 um, the setup margin and port buffers kept through
repair. Global routing left 27 tracks over the adjusted capacity on 27 gcell
edges, detailed routing and the ECO left no marker, and the ECO ended at
+17.8 ps of setup and +15.0 ps of hold in the layout's own timing.

The whole sign-off run on it (signoff-3) passed every check that it ran, and
failed only on the rows of ``signoff/pending`` that no longer had a miss under
them (slack, electrical, gate simulation, routing, DRC and LVS), and stayed
open on the record, which needs a passing run. It took 59 minutes, most of
it in the routing check. Lines from its report:

::

  FAIL  gatesim      24 of 25 items passed
          fail pending/*: nothing fails under the pending row tinian_ptw:gatesim: remove the row
  FAIL  slack        63 of 64 items passed
          fail pending/*: nothing fails under the pending row tinian_ptw:slack: remove the row
  FAIL  electrical   19 of 20 items passed
  FAIL  drc          3 of 4 items passed
          note: the deck ran on 141 of the die's 703 windows; --seed draws others
  FAIL  lvs          7 of 8 items passed
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
  FAIL  routing      6 of 7 items passed
          fail pending/*: nothing fails under the pending row tinian_ptw:routing: remove the row
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed

.. list-table:: Sign-off timing of route-4, worst slack by mode and corner (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +27.4
     - +141.5
     - +192.5
     - +20.6
     - +18.2
     - +6.3
   * - shift
     - +4,815.7
     - +4,873.5
     - +4,904.3
     - +20.6
     - +18.2
     - +6.3
   * - mbist
     - +27.4
     - +141.5
     - +192.5
     - +20.6
     - +18.2
     - +6.3

The project's own checks on route-4 all pass: routed utilization 63.98% of
the 64,474 um2 core, SLVT 8.0% of 102,289 cells, port registers within -20.3
and +20.4 ps of the mean arrival at SS (bar 47.6 ps), the worst memory clock
pin at 43.1 ps of slew at TT (limit 60 ps), scan shift through 16 chains of
1,034 to 1,035 flops, control outputs known after reset on the RTL and the
netlist, equivalence proved in 22 s, and the drop at 1.25 times the virus
power (172.3 mW) with M8 and M9 raised 15% at 15.9 mV (2.27%) on VDD and
18.4 mV (2.63%) on VSS. Every damaged case was refused.

signoff-4: the recorded run
---------------------------

With the passing rows taken out of ``signoff/pending`` and the take race
added to the slots run (commit c1f6f77), the whole sign-off run on route-4 was
repeated with ``--record`` (signoff-4, 64 minutes). It wrote
``runs/signoff.csv``. Lines from its report:

::

  PASS  gatesim      24 of 24 items passed
  PASS  slack        63 of 63 items passed
  PASS  electrical   19 of 19 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
          drop/VSS 2.0489 % (at most 3), 14.3 mV at u_slot_state.g_sram[1].u_sram.u_macro
  PASS  mutants      2 of 2 items passed
          all: 29 of 30 caught; control: 17 of 20 caught
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tinian_ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The DRC check ran the deck on 141 of the die's 703 windows, as it does by
default, and LVS traced metal and vias to the cells' pins with the memories
as black boxes, since the kit has no LVS deck. A clean clone of commit
0212397 ran ``.ci/run`` with an empty home in 43 minutes and passed.

Not yet seen
------------

The layout's own mode reports (``reports/final_modes.txt``) give hold
misses of up to -56 ps into the slot-state memories' write data, where
sign-off and the ECO's own timing find none. That report takes the memories'
clock arrival and hold from a session that is set up differently, and it was
not used to judge the layout. The placed count fell from 79,015 to 76,960
cells with the fence, since repair buffers fewer long nets.
