Closure of the frozen RTL
=========================

The RTL was frozen at commit 5e227c1 with the line intake, the response
order and the test access port of the specification. This record follows the
layout of that RTL from its first route to the whole sign-off run signoff-5,
on the frozen outline of 365.58 x 182.79 um.

First route of the new RTL
--------------------------

Run route-7 took the intake and response-order RTL (f59b405) through the
flow as it stood before the cell growth and report fixes
(``runs/cell_growth.rst``, ``runs/report_agreement.rst``). Its ECO timed the
routed layout without wires and reported -36.1 ps, while the mode report read
+36.8 ps. Sign-off's slack and electrical checks found the truth:

::

  fail setup/func/SS: -0.074692 ns (at least 0), u_mem_port.stage_root_q$_DFF_P_/QN to
       u_mem_port.req_line_q[9]$_DFF_P_/D; 202 of 36892 endpoints miss, by 2.529 ns in all
  fail slew/func/SS: 11 pins over; worst load_slew63751/A 0.4131 ns (at most 0.32)

Both misses came from the flow's timing, which the report fixes cured, and
neither returned once the ECO timed the extracted wires.

Route-8 was the first run with every flow change of this closure. Its
restitch of the scan chains stopped on a null net: repair at placement had
removed the input buffer of chain 5, whose net the restitch looked up by
name. The restitch now follows each ``scan_in`` port through the buffers that
placement left (commit 0c30f0d), and route-9 ran on that fix to the finish.
Route-11 is the same flow on the frozen RTL. It wrote a DEF identical to that
of route-9, since the only RTL change between them is in simulation checks,
so the flow repeats exactly.

The scan shift of route-11 failed on chain 10, which returned its pattern
inverted after its 1,056 flops:

::

  ERROR: tests/scan/ptw_scan_tb.sv:116: scan: chain 10 never returned the pattern
  run_scan: simulation exit 1, '15 passed, 1 failed'

Repair at placement had put a pair of inverters in front of ``scan_out[10]``,
and the restitch after the clock tree took over the last of them as the
port's buffer, which left the other out of the chain. The restitch now takes
over a buffer only, and otherwise drives the port from a new buffer and
removes the inverters that then drive nothing (commit fa96dfb). Route-12
is the flow with that fix, and the whole sign-off run signoff-5 is on it.
Sign-off does not trace the chains, so only the project's own scan shift
saw this fault.

The four-state check of the RTL then failed in its scan shift, where the
walk engine's check of the read record fired twice. The shift clocks every
gated register with its enable forced, so the design's checks, which
describe the functional mode, are now turned off for the shift (commit
38b6594).

Line intake timing
------------------

``make intake-report`` times the memory response pins into the line-buffer
macros on the final layout of route-12, at SS for setup and FF for hold:

===============  =====  ============  ===========  ======
pins             macro  setup SS      hold FF      pins
===============  =====  ============  ===========  ======
data             0      +11.5 ps      +19.0 ps     256
data             1      +10.0 ps      +9.7 ps      256
write enable     0      +29.6 ps      +44.4 ps     1
write enable     1      +29.9 ps      +41.2 ps     1
row select       0      +6.0 ps       +27.5 ps     6
row select       1      +6.2 ps       +24.2 ps     6
chip enable      0      +64.1 ps      +30.7 ps     1
chip enable      1      +50.7 ps      +27.9 ps     1
===============  =====  ============  ===========  ======

The row selects and the data bits are among the worst setup paths of the
block. Every one of the 512 data bits carries hold cells (1,151 in all, two
a bit for most, about 190 ps at SS), because hold at FF is not met by the
wire. The pair was aimed 22 ps ahead of the mean arrival when its clock was
hung on the tree, and the feeds placed it 29.8 and 30.0 ps ahead. By the end
of the clock tree stage it stood only 1.7 and 1.9 ps ahead at SS (route-9),
and in the routed layout of route-12 it stands 6.3 and 1.7 ps ahead at SS
and 8.1 and 5.7 ps at FF. Run route-10 aimed the pair 50 ps ahead, came 54.6 and 66.3 ps ahead at
the hanging and 0.3 ps ahead and 17.3 ps behind at the end of the stage. Its
ECO ended at +11.1 ps of setup with 16 router markers, so it was not taken.
The drift came from the flow's own aim of the port registers, which took
the two memories for port registers and put a buffer in front of each
(``runs/line_buffer_clock.rst``). The fix was tried on the clock tree stage
and routing but is not in the flow of route-12. The same record shows that
hold by the wire is out of reach at an advance of 30 ps: the hold time of
the memory, the uncertainty and the early and late split of the clock need
about 93 ps at FF, and the path from the pins gives 35 to 50 ps. One delay
cell a bit would serve where the repair now puts two. Both points stay
open for the next closure run.

North band
----------

The 512-bit line register, its clock gate and the bypass are gone. In the
final layout of route-4 the north band (the top 20 um of the core) held
414 flops of the memory port and its clock gate, and in route-12 it holds
58. The band holds more flops in all, 3,251 against 3,116, because the lower
placement density (``runs/place_northwest.rst``) lets 1,167 flops of the
request copies spread into it. Its cells fall from 22,211 to 14,858, mostly
hold cells (7,438 to 1,154), and their area from 2,844 to 2,347 um2.

Results
-------

====================================  ====================  ====================
figure                                route-4 (34c460f)     route-12 (fa96dfb)
====================================  ====================  ====================
synthesized cells, registers          65,422, 16,606        68,937, 16,945
placed cells                          76,960                83,123
final cells                           102,289               87,433
hold cells                            21,864                2,955
routed utilization                    63.98 %               62.59 %
SLVT share                            8.0 %                 20.2 %
global route, over adjusted capacity  27 tracks             508 tracks on 506 edges, all with free tracks
router markers after the ECO          0                     0
setup at SS (sign-off)                +27.4 ps              +5.8 ps (signoff-5)
hold at SS, FF (sign-off)             +20.6 ps, +6.3 ps     +15.5 ps, +2.0 ps (signoff-5)
static drop, sign-off at 1.0 times    2.05 % (VSS)          1.86 % (VDD, 13.0 mV)
====================================  ====================  ====================

Setup fell because the new input paths into the line buffer carry the hold
cells above and the ECO of route-12 had to win back 41.7 ps (which raised
the SLVT share), and hold at FF fell because hold repair now aims at the
8 ps uncertainty and not 15 ps past it. The whole sign-off run signoff-5 on
route-12 ends in SIGNOFF PASS with 28 checks passed and 6 not applicable:

::

  PASS  slack        72 of 72 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed (141 of the die's 703 windows)
  PASS  ir           drop/VDD 1.8561 % (at most 3), drop/VSS 1.7139 %
  PASS  mutants      all 96.7 % (29 of 30), control 95 % (19 of 20)
  PASS  coverage     lines 99.3 %, branches 98.3 %
  PASS  gatesim      24 of 24 items passed
  SIGNOFF PASS tinian_ptw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench of signoff-5 is that of commit 38b6594. Commit 0c20f16 later lets
a four-state netlist run (``+gate_level``) hold an unknown ``scan_out``,
which only the project's own virus and BIST runs on the netlist give, and
commit 9ea1212 reads the BIST runs' verdict anywhere in their log. The
surviving mutants 24 and 103 are explained in ``runs/mutants.rst``.

Continuous integration
----------------------

A clean clone of commit 9ea1212 ran ``.ci/run`` with ``HOME`` unset in
52 minutes and passed. The commits after it change documents and run
records only.
