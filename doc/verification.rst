Tinian-PTW testbench
====================

The testbench ``tinian_ptw_tb`` drives the block at its ports and checks every
response against a reference model written from the interface specification
(Tinian-PTW interface). It instantiates the design once as ``dut`` and never
looks inside it. The core clock period comes from ``+period_ns`` (sign-off
adds ``+period_ns=0.952``), and ``tck`` runs at 20 ns with a phase that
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

The memory model answers each line read a set number of cycles after its
handshake, or after a random number of cycles so that lines come back out
of order. It can hold ``mem_req_ready`` low at random or on every other
cycle, return ``mem_rsp_error`` for chosen lines, delay a few lines by
hundreds of cycles, keep returning lines across a core reset, and send lines
for slots that wait for none. Each line holds the memory contents of the
cycle of its handshake.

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
  between two core resets and toggles at each reset.
* From the second rising edge that samples ``rst_n`` low to the first cycle
  after the core leaves reset, every ``ready`` and ``valid`` output is low.
* Configuration answers come on port 0 in the order of the reads, with
  ``ctx``, ``size`` and ``perm`` at 0 and status 5, or 6 and entry 0 for an
  address with no register. ``ID`` must read its value, ``CONTROL``,
  ``ROOT_BASE`` and ``ECC_INJECT`` a value that they held while the read
  was in progress, ``WALKS`` and ``INVALIDATIONS`` a count between the
  handshakes before the read and those before its answer, and the other
  counters never go back.
* A watchdog stops a run that reaches its cycle limit, or that has walks
  waiting and no response for 20,000 cycles.

Reference model
---------------

The page-table memory is sparse and keeps the history of every 64-bit entry.
Tables are built before traffic starts. Each later change of the tables, or a
write of ``ROOT_BASE``, opens a new version, and the message that announces it
is linked to that version. The walker follows the specification: level 5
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
       reads, one page on four ports and twice on one port
     - 
     - every result and line read as expected, ``DIR_HITS`` and ``WALKS``
       exact
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - random traffic on all ports, random back-pressure on responses and
       memory, out-of-order and late lines, memory errors, spurious lines,
       random messages and configuration packets, table changes with their
       messages, a moved ``ROOT_BASE`` for seed 2
     - 
     - every response allowed, counters exact after draining
   * - ``+test=races``
     - messages in each cycle of a walk (R1), restart from each of the 16
       directory hit patterns with every restart level (R2), message and
       line in the same cycle and up to two cycles apart at every level
       (R3), queued, parked and valid responses behind a held port (R4), a
       second message lower and higher than the first, the match rule, and
       cases T1 to T7 of Directed tests from the protocol models
     - 
     - responses new after the message, restart reads from the right level,
       ``POISONS``, ``ECC_ERRORS`` and ``DIR_HITS`` exact
   * - ``+test=config``
     - reset values, every register, bad addresses, writes to read-only and
       missing registers, a read in the cycle after a write, tags,
       ``ROOT_BASE`` moving the tables, reads against a held port 0 while
       messages arrive every cycle (R7), slots in use in ``STATUS``
     - 
     - values, order of answers and ``inv_ready`` as specified
   * - ``+test=directory``
     - ``ECC_INJECT`` with single-bit and double-bit masks, ``CONTROL``
       lookups and installs, the 256-cycle sweep, its restart, masks that
       start a sweep and masks that do not
     - 
     - line reads and counters exact
   * - ``+test=resets +seed=3``
     - core reset at its minimum of 16 edges in mid-traffic with lines returning after it
       (R6), TAP reset alone, both together, an access on every port in the
       first cycle after each, resets in each cycle of the BIST run bit
       crossing, core reset during BIST
     - 
     - no transfer in reset, first cycles as specified, registers reset,
       BIST outcome allowed
   * - ``+test=bist``
     - IDCODE, BYPASS, TAP state machine reset, March C- over all 21
       memories with ports offered, BIST with walks in flight, TAP reset
       during BIST
     - 
     - pass flag, no fail flag, ports held, BIST waits for the walks
   * - ``+test=bist_fault +sram_fault=NAME +bist_expect=BIT``
     - BIST with bit 0 of address 5 stuck at 1 in one memory
     - 
     - done, pass 0, exactly that fail flag
   * - ``+test=sustained``
     - four ports, hits above the leaf, 500-cycle memory
     - 
     - walk interval x walk slots at most 512
   * - ``+test=virus``
     - the power virus (below)
     - 
     - every response allowed, every lookup hits, messages poison walks

The sustained run warms the directory, then keeps every request port busy
with pages whose levels 5 to 2 are held in the directory, so that each walk
reads one line. The memory returns each line exactly 500 cycles after its
handshake. The run sorts the response handshakes and measures from the one
after the first turn of the slots to the one ``WALK_SLOTS`` x 10 handshakes
later. It prints ``FIGURE walk_interval`` (cycles per walk) and
``FIGURE walk_slots``.

The virus run holds every ``req<i>_valid`` high with a new request after each
handshake, and ``inv_valid`` high with a level-1 message after each
handshake. The messages rotate over 32 ranges that cover the upper half of
the four level-1 tables in use, so that half of the walks are poisoned, and
no sweep starts. The memory takes a read on every other cycle and returns it
10 cycles later. Every line of those tables is 0x5555_5555_5555_5555 or
0xAAAA_AAAA_AAAA_AAAB in all eight entries, alternating line by line, and the
ports ask for lines of the two kinds in turn, so that consecutive lines
mostly differ in every bit but the valid bits. The run prints
``FIGURE virus_start_ns`` and ``FIGURE virus_end_ns`` around the virus
phase, and how many returned lines were the complement of the line before.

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

Specification points settled by the bench
-----------------------------------------

The specification leaves these points open. The bench takes the reading
below and checks only what the specification fixes beyond it.
