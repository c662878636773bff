Spare cells, the identification-code ties and the line intake (release 1.1)
===========================================================================

Release 1.1 adds 28 spare groups, 31 identification-code tie pairs and one
delay cell on each line-buffer data bit to the layout of release 1.0, with
the RTL of commit fe1ee1a (the ``ptw_id_cells`` wrapper) and the floorplan,
pin order and outline of 1.0. These runs led to the flow of commit 22e172e.
Synthesis gives 68,866 cells (67,086 for 1.0), of which 62 are the ties; the
rest of the difference comes from synthesis, which maps the whole netlist
afresh after any change of the RTL.

Spares in the pin channels (place-14)
-------------------------------------

The first placement put grid groups wherever a row stood under a grid point,
35 groups in all, and seven of them landed in the 5.8 um pin channels of the
directory, in the centre channel and in the line buffer's channel. Placement
then ended at -569.4 ps, against -47.2 ps for 1.0 (place-13), with the
legalizer moving cells up to 158.8 um::

  u_slots.g_slot[2].need_read_q -> u_mem_port.stage_vpn_q[37]   slack -569.4
    rebuffer25611/Y (INVx1_ASAP7_75t_R)   32.3 fF  506.0 ps slew
    rebuffer6227/Y  (INVx1_ASAP7_75t_R)   28.1 fF  398.1 ps slew

Those channels hold the memories' input logic. Groups now skip rows that
macros cut shorter than 25 um, which leaves 28 groups (13 on the grid, 6 in
the fence, 9 in the north band). The next run (place-15) ended at -163.2 ps.

Repair after legalizing (place-16)
----------------------------------

place-15 still showed INVx1 buffers at the fence's west edge and below the
line buffer, driving 24 fF of wire back west. Repair had put them over the
macros, and legalizing moved them far out. A second repair on the legal
places followed by another legalization took placement to +28.5 ps, and the
clock tree stage repaired setup to -0.2 ps before hold repair.

Line-buffer data bits (cts-1 to cts-4)
--------------------------------------

Each data bit first got a delay cell sized for hold at FF alone. Hold repair
then added a second cell on 94 bits and broke setup by 16.7 ps, because the
port register aim had again buffered the pair's clock pins back towards the
mean (``runs/line_buffer_clock.rst``): the macro clock stood 44 ps behind
the launch reference at FF. With the aim passing by the memories' clock pins,
the pair stayed 20 to 30 ps ahead of the mean and every bit met hold with one
cell, but hold repair still resized 98 port buffers in front of the bits into
HB2xp67 cells (127 ps at SS), since it reads wires a little worse, and setup
missed by 14.3 ps. With 8 ps of hold kept in hand on these bits, repair left
them alone and the clock tree stage ended at -3.5 ps, repaired at global
route.

=============  ==================  ======================  =================
run            delay cells          still short of hold     CTS setup (ps)
=============  ==================  ======================  =================
cts-1          512, sized at FF     94, then hold cells     -16.7
cts-2          510, aim fixed       0                       -14.3
cts-3          511, 8 ps in hand    0                       -3.5
=============  ==================  ======================  =================

Router markers after the ECO (route-15)
---------------------------------------

The first routed layout with spares ended the ECO with 6 end-of-line
markers on M4 at the east pin edge of line-buffer macro 0 (x 175.06 um),
between the stubs of two data pins and two long nets (``net4987``,
``net11011``) that drop from M6 to M4 right at the macro's edge to reach the
channel. Rerouting the same nets, with other search orders too, ended at the
same 6. The ECO now gives the marker nets that reach no macro pin double
spacing before it reroutes them, and one round ended at 0 markers with setup
unchanged at +15.0 ps (route-16).

Results
-------

=====================  ===================  =====================
figure                 release 1.0          route-16 (22e172e)
=====================  ===================  =====================
setup, flow report     +10.3 ps             +15.0 ps
hold SS, FF (flow)     +8.8, +2.1 ps        +7.4, +2.0 ps
router markers         0                    0
cells, final           84,848               84,748
utilization            61.93%               61.89%
SLVT                   12.9%                16.2%
chains                 1,029 to 1,030       1,033 to 1,034
=====================  ===================  =====================

The line-buffer data bits carry 512 delay cells in route-16 (HB1xp67 214,
HB2xp67 202, HB3xp67 96 at the clock tree stage). The sign-off figures of the
clean-checkout build are in ``release_1.1.rst``.

Map of the spare groups
-----------------------

``make spare-map`` draws the groups over the cell density of the final
layout (``doc/images/spares.png``, route-18: white boxes for the groups,
magenta for the tie cluster) and lists their places.

.. include:: spare_groups.rst
