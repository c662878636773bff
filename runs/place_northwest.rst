Placement density and the empty north-west
==========================================

The routed layout of route-4 has no wiring over about 90 x 70 um west of the
line buffer, between the north band and the directory, while the slot fence,
the centre and the north band are crowded. These runs place and globally
route the netlist of route-4 again. Run density-1 is the tree of this record
on cf96ef3, whose RTL and flow are those of 34c460f, with the one setting
below changed. Detailed routing and the later stages were not run.

Cause
-----

The placed density of route-4 (``doc/images/placed_density_route4.png``)
shows that the area holds little more than taps. Between x = 2.2 and 92 um
and y = 88 and 160.6 um it has 252 um2 of cells (3.9%): 491 cells of
``u_request_copy``, 264 of ``u_walk``, 185 of ``u_mem_port`` and a few
buffers. Nothing in the floorplan keeps cells out. The slot fence is the only
region, the macro halo is 1.08 um, and the layout has no placement blockage
or cell padding.

The placer's aim does. Outside the fence the placed cells take 7,571 um2 of
the 26,183 um2 that is free there (28.9%), and the aim was 0.62. The placer
packs cells up to its aim and no further, so it gathered them round the
centre at about 60% and left the rest empty. Few nets pull west. Only the
456 pins of slices 0 and 1 lie above the area (x = 28.7 to 116 um), and the
logic of those slices sits east of them:

==========================  =========================  ==========================================
unit                        x, 10% to 90% of cells     its main loads or sources
==========================  =========================  ==========================================
``g_req[0].u_req_port``     107 to 165 um              lookup and slot allocation in the centre
``g_rsp[0].u_rsp_port``     117 to 251 um              response bus from the walk engine, parked
                                                       responses from the slot-state macros,
                                                       slot vectors from the fence
``g_bank[0].u_bank``        21 to 68 um, y 7 to 46 um  its pair channels, as planned
``u_lookup``                133 to 213 um, y 56 to     centre south, as planned
                            106 um
==========================  =========================  ==========================================

Response port 0 shares 895 nets with port 1 and about 330 with each of
ports 2 and 3, which are the buses that all four queues load from. A region
for slices 0 and 1 would stretch these buses by about 100 um, so none was
made.

From placement to global route the cells in the north band (the top 20 um)
grew from 2,127 to 2,871 um2, by 35%, mostly the 7,421 hold buffers of the
port inputs. The densest 10 um column of the band, at x = 150 um, then read
88%, and hold repair at global route found its rows full where 1,007 fixes
wanted their buffers.

Fix
---

``place_density`` in ``flow/tinian_ptw/settings.tcl`` goes from 0.62 to
0.45, the old aim divided by the north band's growth (0.62 / 1.35 = 0.46,
rounded down). The fence's cells need 56 to 57%, and the placer raises the
aim inside the fence to that on its own. ``flow/density_picture.tcl`` draws
the cell density of a placed DEF in 10 um bins, without taps.

Results
-------

Another placer seed moves slack by tens of picoseconds, so each setting was
also run with a second seed (seed 2), outside the make flow, from the same
floorplan. The figures of seed 1 are those of route-4 and density-1. Timing
is the functional mode at SS from ``reports/*_modes.txt``, with ideal clocks
at placement and propagated clocks at the clock tree and global route. The
north-west is the box above.

.. list-table::
   :header-rows: 1

   * - figure
     - 0.62, seed 1 (route-4)
     - 0.62, seed 2
     - 0.45, seed 1 (density-1)
     - 0.45, seed 2
   * - placement HPWL, legalized (um)
     - 963,727
     - 990,831
     - 1,020,616
     - 1,010,983
   * - north-west, placed cells
     - 252 um2, 3.9%
     - 200 um2, 3.1%
     - 1,321 um2, 20.3%
     - 1,225 um2, 18.8%
   * - north band, densest 10 um column, placed
     - 60.9%
     - 61.8%
     - 45.9%
     - 44.6%
   * - north band, densest 10 um column, global route
     - 88.1%
     - 91.8%
     - 72.2%
     - 68.9%
   * - north band columns over 50%, global route
     - 17
     - 16
     - 13
     - 12
   * - first global route, overflow (tracks on gcell edges)
     - 79,765 on 36,277
     - 69,518 on 36,962
     - 57,745 on 31,290
     - 53,803 on 28,901
   * - share of the die over 100% of routable capacity
     - 5.1%
     - 6.3%
     - 4.8%
     - 4.6%
   * - gcell edges over adjusted capacity at the end
     - 23
     - 72
     - 31
     - 18
   * - global route wire length (um)
     - 1,370,385
     - 1,373,402
     - 1,418,830
     - 1,396,039
   * - setup WNS, TNS at placement (ps)
     - -36.2, -84.4
     - -2.4, -2.4
     - -89.2, -767.0
     - -145.0, -1,378.0
   * - setup WNS at the clock tree (ps)
     - +1.0
     - +24.7
     - +23.5
     - +13.1
   * - setup WNS, TNS at global route, func (ps)
     - -4.3, -5.2
     - +10.4, 0
     - +18.8, 0
     - -2.7, -7.0
   * - setup WNS, TNS at global route, mbist (ps)
     - -0.9, -0.9
     - -9.7, -36.9
     - +25.9, 0
     - -2.7, -7.0
   * - hold WNS at global route, SS and FF (ps)
     - +13.4, +12.1
     - +19.0, +14.7
     - +27.8, +15.0
     - +24.7, +14.7
   * - hold buffers at global route
     - 21,712
     - 21,154
     - 19,691
     - 18,713
   * - cells, utilization at global route
     - 102,129, 64.04%
     - 100,937, 63.95%
     - 99,796, 63.91%
     - 98,961, 63.62%

The lower aim fills the north-west with the request copy (2,270 cells), parts
of the walk engine (1,305) and memory port (981), and 341 cells of response
ports 0 and 1. It takes the north band's densest column from about 90% to
about 70% at global route, cuts the overflow of the first global route by a
quarter and needs about 2,000 fewer hold buffers, in both draws. The hot
spots of the first global route move from the north edge of the fence (10 of
26 overflowing edges of route-4 at x = 240 to 270 um, y = 150 to 180 um) to
the west line-buffer macro and its channel (18 of 25 at x = 150 to 180 um),
where the 512 data bits meet the macros' pins. The gcell edges over capacity
at the end of the stage, 18 to 72 across the four runs, follow the draw more
than the setting.

The wires get 2 to 6% longer at placement and 2 to 4% at global route. Setup
at placement is worse in both draws: the memory port follows the request copy
west under its request pins, and its read-issue select, which reads every
slot's ``need_read_q`` in the fence, gets longer::

  u_slots.g_slot[17].need_read_q  ->  u_mem_port.stage_ctx_q[15]   -89.2 ps   density-1, placement
  u_slots.g_slot[18].need_read_q  ->  u_mem_port.stage_vpn_q[34]    -2.7 ps   0.45 seed 2, global route

The clock tree and its repair recover it, and slack at global route lies
within the spread between draws at both settings (-9.7 to +25.9 ps).
The picture of density-1 was ``doc/images/placed_density.png``, which now shows
the placement of route-14 (``runs/release_1.0.rst``) with the same aim.

Not checked
-----------

Detailed routing, the ECO, the finish stage and sign-off were not run, so no
router count or extracted slack exists for density-1, and the build's later
stages still hold route-4. The drop analysis was not run either, so the lower
density of the north band is not yet shown as a lower drop. The floorplan
check passes on the placed layout of density-1, and so does sign-off's early
run (placement, exceptions, constrained and sdc), whose lock check was not
applicable in this checkout. Placing the tree a second time through make
gave the same placed DEF byte for byte and the same figures at global route.
The seed 2 runs used a copy of ``flow/place.tcl`` that sets the seed, which
is not committed.
