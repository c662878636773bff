Tinian-PTW testbench
====================

The testbench ``tinian_ptw_tb`` drives the block at its ports and checks every
response against a reference model written from the interface specification
(Tinian-PTW interface). It instantiates the design once as ``dut`` and never
looks inside it. The core clock period comes from ``+period_ns`` (sign-off
adds ``+period_ns=0.952`` under ``signoff/tinian_ptw.toml`` and
``+period_ns=0.869`` under ``signoff/tinian_ptw_1150.toml``, whose design file
gives the faster grade's period; the bench itself is the same at both), and
``tck`` runs at 20 ns with a phase that
depends on the seed. A run is chosen with ``+test=NAME`` and ``+seed=N``. It
prints its progress, then ``BENCH PASS``, or ``BENCH FAIL`` with the cycle and
the reason of each failed check.

Structure
---------

The bench works on the falling edge of ``clk``. In each cycle it samples the
outputs of the design, drives the inputs for the rest of the cycle, and then
counts the handshakes of that cycle. The sequences of a run are tasks that
wait for the end of each cycle and put requests, messages and memory changes
into queues, with the earliest cycle at which each may be shown.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/ptw_ref_pkg.sv``
     - reference model: versioned page-table memory, walker, table builder,
       ordering of changes against messages, configuration registers
   * - ``tb/tinian_ptw_tb.sv``
     - clocks, drivers, memory model of the fabric hub, TAP driver,
       protocol monitors, scoreboard
   * - ``tb/ptw_tests.svh``
     - the runs, included by ``tb/tinian_ptw_tb.sv`` (the bench needs ``tb``
       as an include folder)
   * - ``tests/models/fakeram7_64x256.sv``
     - model of the line-buffer memory, with the package
       ``fakeram7_64x256_activity`` that counts the writes and reads of each
       instance for the bench

The memory model answers each line read a set number of cycles after its
handshake, or after a random number of cycles so that lines come back out
of order. It can hold ``mem_req_ready`` low at random or on every other
cycle, return ``mem_rsp_error`` for chosen lines, delay a few lines by
hundreds of cycles, keep returning lines across a core reset, and send lines
for slots that wait for none, at random or for one slot in a window of
cycles. It can also hold back every line until a given cycle and then
return them back to back in the order of their reads. Each line holds the
memory contents of the cycle of its handshake.

Line wait and response order
----------------------------

In the runs that set it, the bench notes the cycle in which the leaf line of
each walk arrived, for walks that hit the directory above the leaf and so
read only that line. Two checks use it:

* The response must be valid at most ``LINE_READ_BOUND_PER_SLOT`` x
  ``WALK_SLOTS`` - ``LINE_READ_BOUND_LESS`` + ``READ_TO_RESPONSE`` cycles
  after the line, that is 4 x 48 - 2 + 3 = 193 cycles in this build. These
  are the bound on a line's wait for its buffer read and the read-to-valid
  latency of the design specification (Line intake). The latest read is
  printed.
* Each port must hand over its walk responses in the order in which their
  walks finished, parked responses included. A walk finishes at the commit
  of its leaf line, and lines are read oldest first, so the order of the
  leaf lines' arrivals is the order in which the walks finished. A walk that
  a message restarts reads its leaf again and takes its place from the new
  line. Because a response may only wait for earlier ones, this check also
  holds the part of the interface specification's bound on a response's
  wait (Responses) that counts responses. The cycles that a parked response
  waits for its read from the slot-state memories are not visible at the
  ports and are not measured.

Checks made in every run
------------------------

* Each response matches a request that waits on that port, carries its
  context and tag, and lies in the set of responses that the reference
  model allows for it (below). A second response for one request fails.
* A response, and a memory read, keeps its payload until its handshake.
* ``req<i>_ready`` is high for one cycle only, only after the port showed
  valid in the cycle before, for at most one port a cycle, in round-robin
  order, and never while every walk slot is taken (``WALK_SLOTS`` is read
  from bits 7 to 0 of ``ID``).
* ``inv_ready`` is high in every cycle except in reset, while BIST holds the
  ports, and from the cycle after a second configuration read until the
  first answer is handshaken. In that last interval it must be low.
* ``mem_req_addr`` bits 63 to 48 and 5 to 0 are 0 in every cycle. A slot
  raises no read while its read of the same epoch is in flight, and no read
  is made while no walk waits. The epoch bit is the same for every read
  between two core resets and toggles at each reset. No read is shown in
  the first 4,096 cycles after the core leaves reset, and the memory model
  itself returns every line within 4,096 cycles of its read's handshake.
* From the second rising edge that samples ``rst_n`` low to the first cycle
  after the core leaves reset, every ``ready`` and ``valid`` output is low.
* Configuration answers come on port 0 in the order of the reads, with
  ``ctx``, ``size`` and ``perm`` at 0 and status 5, or 6 and entry 0 for an
  address with no register. ``ID`` must read its value, ``CONTROL``,
  ``ROOT_BASE`` and ``ECC_INJECT`` a value that they held while the read
  was in progress, ``WALKS`` and ``INVALIDATIONS`` a count between the
  handshakes before the read and those before its answer, and the other
  counters never go back.
* ``tdo`` changes only on a falling edge of ``tck`` or when ``trst_n``
  falls, inside and outside TAP scans. The bench follows the TAP state from
  ``tms``, with the TAP held in Test-Logic-Reset through the second rising
  edge of ``tck`` after ``trst_n`` rises. At every rising edge of ``tck`` in
  a state other than Shift-IR and Shift-DR, ``tdo`` must be 0.
* ``scan_out`` is known in every cycle after the first reset, except in a
  four-state run of a netlist (plusarg ``+gate_level``, which the virus power
  run and ``make bist-sim`` give), where a chain end can hold memory data
  that is still unknown. It changes
  only within a quarter period after a rising edge of ``clk``, while
  ``scan_en`` is low and ``scan_in`` takes a new random value at every
  falling edge. At the RTL the outputs are tied low. On a netlist they carry
  the last flop of each chain, whose value the specification leaves free in
  functional mode, so the bench checks only that they come from flops and
  never from an input.
* No memory read is first shown in the cycle after another read was first
  shown, because the request register never loads in the cycle after a
  load.
* A ``STATUS`` answer shows bit 1 set only if BIST held the ports (or
  ``inv_ready`` was low while BIST was requested) in some cycle from the
  read's handshake to the cycle after its answer.
* At the end of the run, both line-buffer memories were written and read at
  least once before any BIST, if the run carried walks. The memory model
  counts the accesses of each instance (below).
* A watchdog stops a run that reaches its cycle limit, or that has walks
  waiting and no response for 20,000 cycles.

Reference model
---------------

The page-table memory is sparse and keeps the history of every 64-bit entry.
Tables are built before traffic starts. Each later change of the tables opens
a new version, and the message that announces it is linked to that version.
A write of ``ROOT_BASE`` opens a new version that is its own message, taken
in the cycle of the write's handshake. The walker follows the specification: level 5
down to level 1, entry addresses from ``ROOT_BASE`` and the context,
permissions ANDed over the path, the status codes, the page sizes and their
alignment rules.

A response first valid in cycle r may show, for each entry that it reads, any
value that the entry held from version vmin to the version current in cycle
r. Here vmin is the newest version whose message was taken in a cycle t with
t + 1 < r, because every walk whose response is not valid by t + 1 is either
poisoned or reads the changed entry later. The model enumerates the paths
through those values and accepts any of their results. Where the tables do
not change, this is exactly one result.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - covers
     - cycles
     - passes when
   * - ``+test=walks``
     - every page size, NOT_PRESENT at each level, BAD_LEAF at 5 and 4,
       MISALIGNED 2 MB and 1 GB, MEM_ERROR at each level, reserved bits,
       permissions over the levels, cold and warm walks with their line
       reads, one page on four ports and twice on one port, then port 1
       held and then ready in 35% of cycles while its queue is refilled,
       with parked responses and restarts of waiting walks
     - 10,500
     - every result and line read as expected, each cold response valid 4
       cycles after its last line, ``DIR_HITS`` and ``WALKS`` exact, every
       port's responses in the order in which their walks finished
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - random traffic on all ports, random back-pressure on responses and
       memory, out-of-order and late lines, memory errors, spurious lines,
       random messages and configuration packets, table changes with their
       messages, a moved ``ROOT_BASE`` for seed 2
     - 51,300 each
     - every response allowed, counters exact after draining
   * - ``+test=races``
     - messages in each cycle of a walk (R1), restart from each of the 16
       directory hit patterns with every restart level (R2), message and
       line in the same cycle and up to two cycles apart at every level
       (R3), a leaf-changing message in each cycle from two cycles before a
       leaf line's arrival to two cycles after its commit, with the line
       read at once and with six lines arriving right behind it (L2), a
       message compared in the cycles around the load of a queued response
       into the output register on every port with the head in several
       slots, queued, parked and valid responses behind a held port (R4), a
       second message lower and higher than the first, the match rule, and
       cases T1 to T7 of Directed tests from the protocol models
     - 86,800
     - responses new after the message, every message up to the commit
       answered with the new leaf, the next walk of the slot reads only its
       own line, restart reads from the right level, ``POISONS``,
       ``ECC_ERRORS`` and ``DIR_HITS`` exact
   * - ``+test=config``
     - reset values, every register, bad addresses, writes to read-only and
       missing registers, a read in the cycle after a write, tags,
       ``ROOT_BASE`` moving the tables, reads against a held port 0 while
       messages arrive every cycle (R7), slots in use in ``STATUS``, a
       ``ROOT_BASE`` write while a walk that hit the old level 4 entry
       waits for a level 3 line of the old tables held past the sweep of
       another context's level 5 message, and a later walk of that page, a
       ``ROOT_BASE`` write handshaken in each cycle from 10 before to 8
       after a request's handshake, cold on ports 0 and 2 and warm on ports
       1 and 3, with a page whose leaf moves and one that the new tables do
       not map, memory answering after 24 cycles
     - 41,500
     - values, order of answers and ``inv_ready`` as specified; every walk
       taken after a ``ROOT_BASE`` write reads and answers from the new
       tables; every walk handshaken by the write's cycle and not valid at
       its port in the next cycle reads level 5 at the new root after the
       write and answers from the new tables
   * - ``+test=directory``
     - ``ECC_INJECT`` with single-bit and double-bit masks, ``CONTROL``
       lookups and installs, the 256-cycle sweep, its restart, masks that
       start a sweep and masks that do not, four entries in one set of
       every bank with the fourth installed with bad check bits, a walk of a
       context cached under the old tables taken 0 to 6 cycles after a
       ``ROOT_BASE`` write, and a walk of the same page after the sweep
     - 29,900
     - line reads and counters exact, an entry that hit still hits after the
       scrub of its set, each walk after the write reading level 5 at the
       new root
   * - ``+test=resets +seed=3``
     - core reset at its minimum of 16 edges and at odd lengths up to 23
       edges in mid-traffic with lines returning after it (R6), TAP reset
       alone, both together, an access on every port in the first cycle
       after each, resets in each cycle of the BIST run bit crossing, core
       reset during BIST, two core resets 30, 100 and 300 cycles apart with
       slot 0's level 5 line held across both and returned after a new walk
       has taken slot 0
     - 77,400
     - no transfer in reset, first cycles as specified, registers reset,
       BIST outcome allowed
   * - ``+test=bist``
     - IDCODE, BYPASS, scans through Pause-IR and Pause-DR, TAP state
       machine reset, March C- over all 21 memories with ports offered,
       BIST with walks in flight, TAP reset during BIST, BIST requested
       with walks in their lookups and waiting for lines of levels 5 to 1
       (L3), ``STATUS`` reads offered in every cycle as the hold starts
     - 26,000
     - pass flag, no fail flag, ports held, BIST waits for the walks, every
       walk answered correctly and BIST done at least half a test after
       the last answer
   * - ``+test=bist_fault +sram_fault=NAME +bist_expect=BIT``
     - BIST with bit 0 of address 5 stuck at 1 in one memory
     - 4,400
     - done, pass 0, exactly that fail flag
   * - ``+test=sustained``
     - four ports, hits above the leaf, 500-cycle memory, then every port
       in every cycle with a round trip of 2 to 160 cycles and lines held
       back and returned in bursts (L1)
     - 16,100
     - walk interval x walk slots at most 512, one line read per walk,
       every leaf line read within the bound, one line that waited 8
       cycles or more
   * - ``+test=virus``
     - the power virus (below)
     - 10,400
     - every response allowed, every lookup hits, messages poison walks
   * - ``+test=slots``
     - every walk slot poisoned while reading, as its leaf line is taken,
       while queued or parked and at its port, every slot waiting at every
       port, a full block, lines for each slot after its take race until
       its refetch is raised
     - 73,300
     - restart reads, ``POISONS`` and the slot of each walk exact, the new
       leaf after each take race and the lines for the slot dropped, no
       read for a response at its port
   * - ``+test=idcode``
     - IDCODE after ``trst_n``, after five TMS ones from BYPASS and
       through a stop in Pause-DR
     - 3,400
     - every read equal to the expected code

The sustained run warms the directory, then keeps every request port busy
with pages whose levels 5 to 2 are held in the directory, so that each walk
reads one line. The memory returns each line exactly 500 cycles after its
handshake. The run sorts the response handshakes and measures from the one
after the first turn of the slots to the one ``WALK_SLOTS`` x 10 handshakes
later. It prints ``FIGURE walk_interval`` (cycles per walk) and
``FIGURE walk_slots``.

After the measurement, every request port shows a new page in every cycle
for 3,000 cycles. Each page has its own leaf line, at entry 0 to 7 of the
line, so that both line-buffer memories are read. Memory takes a read in 70%
of the cycles and returns it after 2 to 160 cycles, and every 500 cycles it
holds back the lines of 150 cycles of reads and returns them back to back.
Every walk must make exactly one line read, its response must come within
the wait bound of its leaf line, and at least one leaf line must be read 10
cycles or more after it arrived, so that the bound was exercised.

The virus run holds every ``req<i>_valid`` high with a new request after each
handshake, and ``inv_valid`` high with a level-1 message after each
handshake. The messages rotate over 32 ranges that cover the upper half of
the four level-1 tables in use, so that they match the walks of half of the
pages, and no sweep starts. The memory takes a read on every other cycle and returns it
10 cycles later. Every line of those tables is 0x5555_5555_5555_5555 or
0xAAAA_AAAA_AAAA_AAAB in all eight entries, alternating line by line, and the
ports ask for lines of the two kinds in turn, so that consecutive lines
mostly differ in every bit but the valid bits. The run prints
``FIGURE virus_start_ns`` and ``FIGURE virus_end_ns`` around the virus
phase, and how many returned lines were the complement of the line before.

The slots run fills the walk slots from 0 up, one at a time, and reads the
slot of each walk from bits 5 to 0 of its memory tag. Each slot first takes
three walks of one page on port 0. For each walk, a level 1 message that
changes the leaf is taken one cycle before its leaf line is at the pins, in
the same cycle or one cycle after. The message of the same cycle poisons the slot
in the cycle that the walk engine takes the line. Each walk must read the
leaf again and return the new entry. In each slot a cold walk
gets a level 3 and then a level 2 message while its level 2 line is in
flight, and must restart at level 3. Its response then waits at the held port
0 while a message for its page arrives, which must poison nothing. A filler
walk on port 1, 2 or 3 then takes the slot back and keeps it with its
response held, and a level 1 message restarts it unless its response is at
its port. With every slot held, a further request must wait and ``STATUS``
shows every slot in use. The held responses are then released one at a time,
each after a message for its own page. Three more fills put each slot behind
every port. In the first of them the ports take 16 slots each, so that most
walks are queued or parked, and each is restarted by a level 3 message and
then missed by a level 1 message during its level 3 read. A last message that
covers every page finds only free slots.

All twelve runs take about 26 seconds of processor time together on the RTL
with the line intake (10 seconds in four parallel runs). The sustained run
gives a walk interval of 10.625 cycles at 48 slots (510 cycles a walk). In
its saturated part, 1,056 walks make one line read each, and the latest
buffer read of a leaf line comes 49 cycles after the line, against the bound
of 190. The virus run completes a walk every 3.45 cycles and returns a line
every 2.29 cycles. Its 1,739 walks take 2,623 lines, so about half of them
refetch after a poison, and 62% of the lines are the complement of the line
before. The walks run checks the order of 660 responses, and the bist run
requests BIST with 43 walks in flight, of which 1 is in its lookup and 5, 4,
5, 4 and 3 wait for lines of levels 5 to 1. One ``STATUS`` answer in the
bist run shows bit 1.

To add a memory to the fault run, name it by a part of its hierarchical name
and give its fail flag: bank b and way w of the directory have flag 2 + 4b +
w, the slot-state memories 18 to 20 and the line-buffer memories 21 and 22.

Checks seen to fail
-------------------

Each check below was run once on an input that it must refuse. The damaged
inputs were copies of the RTL or the bench outside the repository, built with
the same sources otherwise. Where the input is the RTL of commit cf96ef3, from
before the line intake, the bench's own expectations of the intake (4 cycles
from line to response, the issue rule, the new ``IDCODE``) were set back to
that RTL in the copy, so that the check in the row could be reached.

.. list-table::
   :header-rows: 1

   * - check
     - damaged input
     - result
   * - issue rule, response valid 4 cycles after the last line, line-buffer
       accesses
     - the RTL of commit cf96ef3, with the bench as it stands
     - 11 of 12 runs fail, for example sustained with ``memory read shown
       in the cycle after the previous read was first shown (tag 41 after
       40)``, walks with ``response valid 3 cycles after its last line,
       expected 4 in an idle block``, and directory with ``line-buffer
       memory tinian_ptw_tb.dut.u_line_buffer.g_sram[0].u_sram.u_macro was
       not both written and read in a run of 263 walks``
   * - response order
     - the RTL of commit cf96ef3, whose response port offers its lowest
       queue entry
     - walks fails: ``response port 1 sent tag 00000008a, whose leaf line
       came in cycle 4799, after a walk whose line came in 4805``
   * - wait of a line for its read
     - ``LINE_READ_BOUND_LESS`` set to 149, so that the bound is 51 cycles,
       one below the latest read that the sustained run measures (52
       cycles after the line)
     - sustained fails: ``response for tag 0000004af valid 55 cycles after
       its leaf line, which was read more than 51 cycles after it
       arrived``
   * - a line that waits in the buffer
     - the RTL of commit cf96ef3, whose lines never wait
     - sustained fails: no leaf line waited in the buffer (the latest read
       came 1 cycle after its line)
   * - ``tdo`` low outside Shift-IR and Shift-DR
     - the TAP of commit cf96ef3 with ``tdo`` held outside the shift
       states
     - bist fails: ``tdo is 1 outside Shift-IR and Shift-DR (TAP state
       TAP_EXIT1_DR)``
   * - ``scan_out`` from flops only
     - the top level of commit cf96ef3 with ``scan_out`` driven from
       ``scan_in``
     - every run fails: ``scan_out changed to a885 at 1.904 ns, away from a
       rising edge of clk``
   * - ``STATUS`` bit 1
     - the configuration registers of commit cf96ef3 with bit 1 of
       ``STATUS`` tied to 1
     - config fails: ``STATUS reads 0000000000000003, bit 1 set but BIST
       held the ports in no cycle from the read (cycle 199) to its answer``
   * - memory model's return within 4,096 cycles
     - the bench with the bound set to 400 cycles, against the sustained
       run's 500-cycle memory
     - sustained fails: ``memory model returned line 000100000000 tag 40
       500 cycles after its read, more than 400``
   * - walks after a ``ROOT_BASE`` write, and a write ordering its own
       version
     - the RTL of commit 60e7c0a, whose ``ROOT_BASE`` write neither
       poisons walks nor sweeps the directory
     - config fails: ``page X handshaken after the write: answered from the
       old tables``, with its line reads on the old path; directory fails
       for walks handshaken 0 and 1 cycles after the write (the error
       limit ends the run there)
   * - a ``ROOT_BASE`` write in each cycle around a request's handshake
     - the RTL of commit d3abe0a, whose memory port formed the level 5
       frame from ``ROOT_BASE`` as it stood a cycle before the resolve
     - config fails for the write handshaken 2 cycles after the request,
       cold and warm, on all four walks of that offset: ``answered from the
       old tables``, with the first read at the old level 5 line
       ``00000844a880``; every other offset passes
   * - no read in the first 4,096 cycles after a core reset, and old lines
       after two close core resets
     - the RTL of commit 60e7c0a, whose only guard is the one-bit epoch
     - every run fails the quiet-time check (``memory read of ... in cycle
       732 after the core left reset, none is allowed in the first
       4096``); resets fails with ``core resets 30 cycles apart: walk of
       page 1fffffe85b93 after the second reset got status 1 entry 0``

Running the bench
-----------------

``tests/run_bench.sh`` reads the design and bench files and the runs from
``design.json``, builds the bench with Verilator into ``build/tb/obj`` and
runs every entry, four at a time, with logs in ``build/tb/logs``. It ends
with ``N passed, N failed``.

.. code-block:: sh

   tests/run_bench.sh
   tests/run_bench.sh --only races
   tests/run_bench.sh --swap rtl/ptw_walk.sv=build/tb/fault/ptw_walk.sv

To repeat one run by hand after a build, run the simulator from the
repository root:

.. code-block:: sh

   build/tb/obj/sim +test=races +seed=1 +period_ns=0.952

``+cycles=N`` changes the cycle limit of the watchdog, and ``+length=N`` the
number of traffic cycles of the random and virus runs.

The bench also runs in the four-state simulator, whose commands are in
``tools/``. The design must then run in two states from a random start
state, because the epoch bit of the memory tag has no reset (see Control
outputs after reset): in four states it stays unknown, every line is
dropped and the first walk never answers. Only the BIST fault run, which
makes no walk, passes with the design in four states, and it is the run in
which the bench's checks of unknown outputs can act.

Specification points settled by the bench
-----------------------------------------

The specification leaves these points open. The bench takes the reading
below and checks only what the specification fixes beyond it.

* A line whose tag names a slot that raises its read in the next cycle is
  dropped. The specification counts a read as in flight only from the cycle
  in which ``mem_req_valid`` rises, so the random runs send such lines.
* A walk is written into the lowest free slot, which the slots run reads from
  the memory tag. The response of a lone walk in an idle block is valid 4
  cycles after its last line is at the pins, through the buffer write, the
  read, the take and the commit.
* A line for a slot whose own line still waits in the buffer overwrites it,
  and the slot reads that level again (design specification, Line intake).
  The random runs allow such lines. The runs that check the wait of a line
  or the exact line reads send none.
* A lone walk in an idle block, with installs enabled and no sweep running,
  installs every valid non-leaf entry of levels 5 to 2 that it reads. The
  line-read and ``DIR_HITS`` checks of the directed runs rely on this.
* After a directory lookup, a walk holds the frame from its deepest hit. A
  restart that needs a frame from a higher hit may read the restart level
  or level 5. A frame that came from a memory read is always held, so the
  restart must then read the restart level.
* A walk in its lookup is not matched by a message that names level 1 only.
* A read raised in the cycle after a message (t + 1) may still belong to the
  old path. Only reads handshaken from t + 2 on must follow the restart.
* Unused bits of ``STATUS`` read 0.
* Bits of a configuration packet that the specification does not name are
  sent as 0. The ignored bits 95 to 72 of an invalidation are random.
* ``STATUS`` bit 1 can be set only in the answer to a read that is taken in
  the cycle in which BIST raises its hold, because ``inv_ready`` is low from
  the next cycle on. The bist run offers a ``STATUS`` read in every cycle
  around two BIST requests and prints how many answers show bit 1.
* After ``trst_n`` rises, the bench holds ``tms`` high for five rising edges
  of ``tck`` and then takes the TAP to Run-Test/Idle.
* The ports may take a transfer in the first cycle after ``inv_ready`` falls
  for BIST, but not later while BIST holds them.
* A core reset during the BIST run bit crossing clears BIST, so
  ``BIST_STATUS`` reads 0. BIST may still run after the reset when the core
  left reset no later than two cycles after the crossing delay measured in
  the same run, since the run bit may then have risen after the reset. A
  TAP reset during the crossing gives either no test or a full test that
  passes, and a full test when the ports were already held.
* The sweep is checked to run from the cycle after its message for 256
  cycles, with a margin of four cycles and the answer delay of a
  configuration read.
* A walk that a message restarts may finish after the sweep that the same
  message started, and then installs entries of the new tables. The T7 case
  therefore accepts a later walk that starts below level 5, as long as its
  line reads are the end of the new path.
* Memory reads may be handshaken in consecutive cycles under back-pressure.
  The bench checks the issue rule where the ports show it: a read is never
  first shown in the cycle after another read was first shown.

Netlist checks
--------------

Four checks of the project run on a netlist of the layout, and the
four-state check also runs on the RTL. By default they take
``build/tinian_ptw/place.v``, which make writes from the placed database
with the stitched scan chains, placing the design first if needed. You can
check another netlist, such as the routed one, with ``NETLIST=PATH`` and its
chain report with ``SCAN_REPORT=PATH``. The reading check reads the RTL
alone. Each check has a target that must fail on a damaged input kept under
``tests/cases``.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - damaged input that it must refuse
   * - ``make scan-sim``
     - every chain shifts a random pattern back after exactly its length
     - ``make scan-sim-cases``: chain 5 cut in its middle
   * - ``make xprop``
     - no control output is unknown after reset, on the RTL and the netlist
     - ``make xprop-cases``: the response output register without reset
   * - ``make equiv``
     - the netlist is equal to the RTL as synthesis reads it
     - ``make equiv-cases``: the next state of the memory request valid
       register inverted
   * - ``make equiv-slang``
     - the netlist is equal to the RTL as the slang reader in Yosys reads it
     - ``make equiv-slang-cases``: the same damaged netlist
   * - ``make equiv-reading``
     - no size cast in the RTL keeps a sign that can put an index below 0
     - ``make equiv-reading-cases``: the unpark search of commit d36368f^

The simulations use the kit's cell models without their specify blocks. The
kit models RVT cells only, so ``tests/gates/cell_models.tcl`` repeats them
under the LVT and SLVT names in the build folder and gives flop outputs a
10 ps delay, so that a flop behind a clock gate never sees the new value of a
flop on the ungated clock. The memories use the project's models in
``tests/models``.

Scan shift
^^^^^^^^^^

``tests/scan/run_scan.sh`` reads the chain lengths from the placement's chain
report and fails unless there are 16 chains, they differ by at most one flop,
and their lengths add up to the scan flops of the netlist. The testbench
``tests/scan/ptw_scan_tb.sv`` then holds ``scan_en`` high, clocks at 10 ns,
and drives a random bit into every ``scan_in`` for twice the longest chain.
Each ``scan_out`` must give back the bit driven exactly one chain length
earlier, inverted when the chain holds an odd number of flops, because the
scan flops have only an inverted output. On a miss, the testbench reports
the delay after which the pattern did come back, or the first cycle with an
unknown ``scan_out``.

Control outputs after reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``tests/xprop/ptw_xprop_tb.sv`` starts the design with every register and
memory word unknown. It holds ``rst_n`` low for its minimum of 16 rising
edges and ``trst_n`` low for one ``tck`` period, then drives random
requests, configuration packets, level 1 invalidations and back-pressure for
about 800 cycles, with a memory model that returns every line 20 to 27
cycles after its read. The TAP shifts IDCODE out meanwhile. Last, ``scan_en``
rises and every chain is filled with known bits. These outputs must be
known in every cycle from the second rising edge of the core reset on:

* ``req<i>_ready``, ``rsp<i>_valid``, ``mem_req_valid`` and ``inv_ready``,
  which must also be low in reset, up to the end of the traffic
* ``tdo`` throughout (the TAP has no output enable)
* ``scan_out`` once the chains are full

The block has no ``mem_rsp_ready``. The run also fails unless at least 20
walks are answered, so that a design that stalls cannot pass.

The reset epoch of the memory tag (``epoch_q`` in ``u_mem_port``) has no
reset by design, and its power-up value cannot matter. In four states it
stays unknown, though. On the netlist every control output then becomes
unknown with the first returned line, and on the RTL every line is silently
dropped and no walk is answered. The testbench therefore holds each register
of ``tests/xprop/unreset.txt`` at 0 through the first four rising edges of
reset. Add a register there only when the design needs no reset value for
it.

Equivalence
^^^^^^^^^^^

``make equiv`` proves the netlist equal to the RTL with ``scan_en`` held at
0, ``scan_out`` removed from both designs and both clocks listed. Glitches on
clocks and resets, and the crossings between ``clk`` and ``tck``, are not
checked by it. The reference netlist comes from the synthesis tool's own
reader, and synthesis keeps its inner stages in ``build/tinian_ptw/stages``
to guide the proof. Only a proof passes: a difference, a run out of time (30
minutes by default, ``EQUIV_BUDGET``) or no answer fails the target. The
commands are in ``tools/equivalence.mk``.

``make equiv-slang`` runs the same proof against a reference that Yosys
writes with its slang reader (``tests/equiv/reference.tcl``), so that a
misreading by either front end shows as a difference. The script keeps the
clock gate cell and the macros as black boxes, and maps every array to one
register a word under its RTL name, because the proof pairs the registers of
this reference with the netlist's by name. Its results are in
``build/tinian_ptw/equiv-slang``.

Both references hold x where the RTL reads past the end of an array, and
the proof takes such an x as any value, because the 6-bit slot indices can
read past the walk slots. A netlist may therefore resolve such a read in any
way, and neither proof can see it when the RTL simulator resolves it
otherwise. ``make equiv-reading`` reads the RTL with the synthesis reader and
fails on its warning for a size cast that keeps the sign of its operand,
which is how the unpark search below went wrong. Its case applies
``tests/cases/equiv/unpark_cast.patch`` to a copy of ``rtl/``. The messages
involved are listed in ``tools/README.rst``.

BIST on the netlists
^^^^^^^^^^^^^^^^^^^^

The sign-off's gate simulation runs every run of the bench, ``test=bist``
and ``test=bist_fault`` included, on the synthesized netlist and on the
netlist of ``[files] def`` in ``signoff/tinian_ptw.toml``, which is the final
layout. ``make bist-sim`` also runs both BIST runs on the final netlist with
the kit's cell models, in CI and in ``make signoff``, and ``make bist-sim-cases``
runs the clean BIST with one memory stuck, which must fail on its status.

Identification code
^^^^^^^^^^^^^^^^^^^

The TAP takes its identification code from tie cells in
``u_tap.u_id_cells``, so a change of metal alone can give a netlist a code
other than the RTL default of ``00000001``. The bench expects the code that
you give as ``+idcode=HEX`` (eight hex digits without a prefix, default
``00000001``), and every IDCODE read of every run compares with it. A value
that is not eight hex digits, or whose bit 0 is 0, ends the run at once with
``BENCH FAIL``. ``+test=idcode`` reads the code after ``trst_n``, after five
TMS ones from BYPASS and through a stop in Pause-DR, in about 150 ``tck``
cycles, and prints ``FIGURE idcode_read`` with the first value read.
``make idcode-sim`` runs it on ``NETLIST`` with the kit's cell models and
passes only on ``BENCH PASS`` with exit status 0. After a metal change, give
the new code, for example ``make idcode-sim IDCODE_EXPECT=3A6CF5E3``.
``make idcode-cases`` must see two faults refused. A copy of the netlist
with the net of bit 7 moved to the other cell of its pair must fail the read
with the code that results, and ``IDCODE`` set to ``B5E36D2A`` must stop
elaboration in the slang reader and in Verilator lint, which both read the
default code cleanly first. Note that the bench build takes Verilator's
warnings as non-fatal, so there such a code only warns. Sign-off runs every
entry with the same plusargs on the RTL and on the netlists, so a changed
layout is signed off with a design file whose RTL and plusargs carry the new
code (``make change-rtl``).

Results
^^^^^^^

The figures below come from the placed layout of commit ef40352 (48 walk
slots), with no clock tree. The equivalence check of the damaged netlist
takes longer because the proof must find its difference.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - scan shift
     - 16 chains of 779 to 780 flops (12,473 in all) pass, 1,624 shift cycles
     - 1 s
   * - scan shift, chain 5 cut
     - fails: chain 5 gives an unknown ``scan_out``
     - 1 s
   * - control outputs, RTL
     - 12 of 12 known, 165 requests, 117 walks answered, 659 line reads
     - 1 s
   * - control outputs, netlist
     - 12 of 12 known, the same traffic as the RTL
     - 2 s
   * - control outputs, response register without reset
     - fails: every ``rsp<i>_valid`` and ``inv_ready`` unknown, no walk
       answered
     - 1 s
   * - equivalence
     - equivalent
     - 16 s
   * - equivalence, request register inverted
     - fails: not equivalent, first at ``mem_req_valid``
     - 165 s

The second reference and the reading check were run on commit cf96ef3,
against its synthesized netlist and the final netlist of a full flow run on
the same RTL, and against the RTL of commit d36368f^ with a netlist
synthesized from it. The times are those of the proof alone. Writing the
slang reference takes about 6 s more.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - equivalence, synthesis reference, synthesized netlist
     - equivalent
     - 32 s
   * - equivalence, slang reference, synthesized netlist
     - equivalent
     - 37 s
   * - equivalence, slang reference, final netlist
     - equivalent
     - 32 s
   * - equivalence, slang reference, request register inverted in the final
       netlist
     - fails: not equivalent, first at ``mem_req_valid``
     - 257 s
   * - equivalence of the d36368f^ netlist, synthesis reference
     - equivalent, the fault is not seen
     - 31 s
   * - equivalence of the d36368f^ netlist, slang reference
     - equivalent, the fault is not seen
     - 26 s
   * - reading check, RTL
     - passes
     - 2 s
   * - reading check, unpark search of d36368f^
     - fails: signed size cast in ``ptw_slot_state.sv``, line 148
     - 3 s

On route-4 (commit 34c460f) the sign-off's gate simulation passed every run,
BIST and the BIST fault run included, on the synthesized and the final
netlist from three random starts and from all ones (signoff-3). It is the
check that found the unpark grants of response ports 2 and 3 tied low in the
synthesized netlist (runs/signoff_second.rst).

That fault was not a misreading by synthesis. The unpark search of commit
d36368f^ indexed the request bits with ``2'(int'(unpark_last_q) + offset)``.
A size cast keeps the signedness of its operand (IEEE 1800-2017, section
6.24.1), so ports 2 and 3 come out as -2 and -1 and name no bit. Synthesis,
the slang reader and Icarus Verilog read the index that way, and Verilator,
which runs the RTL bench, reads it as unsigned. Both proofs pass the netlist
of that RTL, because their references hold x at the read. The reading check
now refuses the cast.

The weakness that remains is any other read past the end of an array that
the RTL simulator resolves differently from the netlist. The reading check
does not look for these, and the proofs take the x of the reference as any
value. They are found only by comparing the RTL bench in Verilator with the
gate simulation of the same runs on the synthesized netlist.

Limits of the bench
-------------------

The bench needs the cell model of the clock gate from the platform. It cannot
tell the tied-low ``scan_out`` of the RTL from the chain ends of a netlist,
so it checks only that ``scan_out`` is known and comes from flops. It does
not check the number of idle cycles around a change of the BIST select, or
the arbitration of the slot-state memories, which are not visible at the
ports. A ``STATUS`` answer with bit 1 set is seen only when a read is taken
in the cycle in which the hold starts, which the bench aims at but cannot
force. The virus run cannot measure how many walks were poisoned at least
once, only the refetches that follow and the messages counted in
``POISONS``. The line-buffer counts come from the memory model, so they count
BIST accesses too. The bench therefore takes them before the first BIST of
a run.

Some register points that the interface specification states are checked
more loosely. A configuration read is checked against any value that the
register held between the read's handshake and its answer, and ``WALKS``
and ``INVALIDATIONS`` against the handshakes from two cycles before the read
through the answer, not at the exact cycle given. Bits 63 to 36 of a
``ROOT_BASE`` read are not checked, and ``ROOT_BASE`` plus the context is
kept below 2^36, so the wrap of the level 5 table address is never
exercised.

The ``ROOT_BASE`` write around a request's handshake is run at one memory
latency (24 cycles) and with one walk in flight at a time. A write in those
cycles meets the walk in its lookup or with its first read, at level 5 or at
the leaf, so a restart while the walk waits for a level 4, 3 or 2 line comes
only from the random runs and the older directed cases. A warm page shows
its directory state only where the write comes 6 or more cycles after the
request, because earlier writes restart the walk before its first read.
