Flow timing against sign-off
============================

The layout's own timing reports must give the figures that sign-off gives, or
the ECO repairs the wrong paths and the reports cannot be trusted between
sign-off runs. On the final layout of route-4 (commit 34c460f) they did not.
The mode report (``reports/final_modes.txt``) showed hold misses of up to
-56 ps, among them into the write data of the slot-state memories, where sign-off
found every hold check met, and setup slack 92 ps better than sign-off's. The
ECO's own figures and a fresh session disagreed on setup by up to 100 ps.

All figures below are at SS for setup and at SS and FF for hold, with the 5%
OCV derates and the 30 ps and 8 ps uncertainties. Sign-off's figures come from
``signoff run signoff/tinian_ptw.toml --only slack,electrical`` on the same
final DEF. Paths that touch the memories rest on their typical-only models and
are estimates.

Wires that never reached the timer
----------------------------------

The ECO and the mode report called the layout tool's extraction and then timed
the layout. The layout tool's extraction hands its result to the timer only
through a SPEF that is written and read again, so both scripts timed the
routed layout with no wires at all. ``report_parasitic_annotation`` found
106,565 of 106,565 drivers without parasitics. The clock then reached the
registers at FF in about 129 ps instead of 245 ps, and the memories, whose
feeds carry long wires, lost most of their clock latency against the
registers that launch into them:

::

  Endpoint: u_slot_state.g_sram[2].u_sram.u_macro/wd_in[4] (func_FF)
   129.0  129.0   clock network delay (propagated)
    35.7  164.6 ^ u_walk.commit_tag_q[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         201.3   data arrival time
   172.7  172.7   clock network delay (propagated)
    55.0  230.9   library hold time
          -29.6   slack (VIOLATED)

Sign-off gives that pin +65.4 ps. The ECO of route-4 likewise decided its 174
hold cells and the sizing of 34,079 cells on this view without wires. The flow
now extracts every routed stage (route, ECO before and after its repairs, and
the finish stage) into a SPEF and reads it into every scene.

The layout tool's extraction against sign-off's
----------------------------------------------

Read through a SPEF, the layout tool's own extraction still left the flow
10.4 ps under sign-off on the worst setup path, and 25 ps under it on the path
from ``u_slots.g_slot[7].need_read_q`` to ``u_mem_port.stage_vpn_q[33]``. It
reads many nets 5 to 15% heavier than sign-off's extractor does (26.5 fF
against sign-off's 23.1 fF on the net that ``rebuffer22353`` drives). Its options for coupling,
context depth and exact pricing, and each of its older engine versions, gave
the same values to 0.1 ps. The kit's via resistances, which sign-off sets on
the cut layers before it extracts, made no difference either.

``flow/extract.tcl`` therefore extracts in the open tool, as sign-off does:
it reads the routed DEF, gives the cut layers the via resistances of the
kit's ``setRC.tcl``, extracts with the kit's rules and writes one SPEF. On
the final DEF of route-4 that SPEF is equal to sign-off's apart from its date
line. One extraction takes about a minute.

Corners and modes in one session
--------------------------------

The flow times both corners, and all three modes, in one session, where
sign-off opens one session for each mode and corner. With the SPEF read once
for all scenes the two agree to 1 ps at both corners, so reading the corners
together costs nothing once every scene has its wires.

The port budgets count from the register whose clock arrival is nearest the
mean, and the constraints choose that register by the arrivals that they find
when they are read. The flow read them before the wires, so it chose another
register than sign-off does, and each mode chose its own. On a first trial
layout of this change the ECO, which repaired hold under the layout
constraints alone, ended at +1.3 ps, while sign-off found -6.5 ps at SS on
``u_inval.compare_mask_q[13]`` from the input ``inv_data[46]``. On the next
layout the early arrival of the reference register at FF was 230.0 ps in the
functional mode and 224.2 ps in the shift and BIST modes. The ECO and the mode
report now read each mode's constraints again once the wires are in, and the
ECO repairs and measures under the three sign-off modes at SS and FF. One
difference remains: sign-off chooses the reference register at each corner
alone, while one session chooses the register nearest the mean at both corners
together. This moves the ``tdo`` output budget of the TAP clock, which has
only 48 registers to choose from, by 14.7 ps, on a path with 4.8 ns of slack.

Figures
-------

.. list-table:: Final layout of route-4: the flow's reports before and after the change, and sign-off (ps)
   :header-rows: 1

   * - path or endpoint
     - flow before
     - flow after
     - sign-off
   * - func setup, worst at SS
     - +119.6
     - +27.0
     - +27.4
   * - func hold, worst at SS
     - -56.3
     - +20.7
     - +20.6
   * - func hold, worst at FF
     - -29.6
     - +6.3
     - +6.3
   * - shift hold, worst at FF
     - -29.6
     - +6.3
     - +6.3
   * - ``u_slot_state.g_sram[2]`` ``wd_in[4]``, hold at FF
     - -29.6
     - +65.6
     - +65.4
   * - ``u_slots.g_message[0].base_q[6]``, hold at FF
     - -29.1
     - +25.6
     - +24.9
   * - ``need_read_q`` of slot 7 to ``stage_vpn_q[33]``, setup at SS
     - +16.6 (own extraction through a SPEF)
     - +41.6
     - +41.6
   * - ``tdo``, shift setup at SS
     - +4,812.4
     - +4,801.0
     - +4,815.7

.. list-table:: Final layouts of this change: the flow's mode report and sign-off (ps)
   :header-rows: 1

   * - figure
     - route-5 flow
     - route-5 sign-off
     - route-6 flow
     - route-6 sign-off
   * - func setup, worst at SS
     - +21.2
     - +21.4
     - +13.5
     - +13.5
   * - func hold, worst at SS
     - +6.8
     - +5.2
     - +12.5
     - +11.4
   * - func hold, worst at FF
     - +1.4
     - +1.4
     - +2.1
     - +2.1
   * - ``tdo``, shift setup at SS
     - +4,801.5
     - +4,816.2
     - +4,804.5
     - +4,816.0

The shift and mbist modes give the same hold figures as func in both reports.
The ECO's own figures after its repairs (route-5: setup +21.2 ps, hold
+1.4 ps; route-6: +13.5 ps and +2.1 ps) equal the mode report of the final
layout, which a fresh session writes.

What was not checked
--------------------

The typical corner is not in the flow's reports, so the flow and sign-off
were compared at SS and FF only. The report at global route still takes its
wires from the router's estimates, which price the clock tree about 15%
heavier than the extracted layout (a mean arrival of 475.9 ps at SS, against
411.9 ps once routed) and put the port registers 11 to 37 ps after the mean
instead of -3 to +12 ps. Its hold figures are therefore pessimistic, and they
are not compared with sign-off.

The ECO now times the three sign-off modes and no longer the layout
constraints, which alone set the 320 ps slew limit. Its slew count therefore
holds the pins to the cells' own limits. Sign-off's electrical check, which
holds them to 320 ps, passed on route-5 and route-6.
