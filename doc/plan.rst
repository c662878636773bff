Tinian-PTW design specification
===============================

Tinian-PTW is the page-table walker and page-directory cache of one
memory-management partition of a discrete GPU, and the GPU has four of these
blocks. Each block takes translation misses from four L2 TLB slices, walks a
five-level radix page table in memory and returns the leaf entry. It caches
the non-leaf entries of levels 5 to 2 in a directory of 16 SRAM macros, so a
walk usually reads only its leaf from memory. The block is one flat level,
``tinian_ptw``, in ASAP7. It has 21 SRAM macros and about 80,000 cells, and
it runs at 1.05 GHz (952 ps) at the SS corner (0.63 V, 100 C).

The ports, the configuration registers and the outcome of requests that meet
are given in the interface specification and are not repeated here. Figures
that rest on the typical-only SRAM models are estimates, and figures from the
routed layout are kept in the run records.

The RTL is frozen at commit 3657742, with the line intake, the response
order and the test access port of this specification, and 48 walk slots.
The one change after the first freeze at 5e227c1 sets ``WALK_SLOTS`` from 50
to 48 to come nearest the planned cell count. Any later RTL change
needs a reason from a report, a review finding or a failing test, and its
commit message names that reason.

Data flow
---------

A walk passes through the block in this order:

#. A request port registers the miss, and the lookup arbiter grants one port
   a cycle while a walk slot is free.
#. The lookup hashes a set index for each of levels 5 to 2, reads all four
   directory banks at once and registers the frame of every level that hit.
#. The walk slot takes the deepest hit and issues a line read for the next
   level on the memory port. A walk has one read outstanding.
#. The line is written from the memory response pins into the slot's entry
   of the line buffer in the cycle in which it arrives. It is the only path
   for returned lines.
#. The walk engine reads one line a cycle from the buffer, oldest first and
   only in a cycle with no arrival, decodes the entry in the next cycle and
   commits it one cycle later. A non-leaf entry leads to the next read and
   to a directory install, and a leaf or a fault builds the response.
#. The response port sends the response and frees the slot at its handshake.

Beside this path, the invalidation port registers one message a cycle and
compares it in the next cycle with the walks in flight. A matching walk is
poisoned and refetches from the first affected level. A message that names a
directory level also starts a sweep that clears the directory.

Clocks, resets and modes
------------------------

=======  ==================  ======================================  =========================
clock    pin                 period                                  drives
=======  ==================  ======================================  =========================
clk      south edge, centre  952 ps in func and mbist (869 ps at     functional logic, the 21
                             the 1.15 GHz grade), 10 ns in shift     macros, the BIST engine
tck      south edge          20 ns, asynchronous to clk              TAP and BIST control
=======  ==================  ======================================  =========================

======  ==========================================  ===================================  ===========================
mode    constraints (1.05 GHz; 1.15 GHz grade)      held by case analysis                clocks
======  ==========================================  ===================================  ===========================
func    constraints/func.sdc; func_1150.sdc         ``scan_en`` = 0, BIST select = 0     clk 952 ps (869 ps), tck 20 ns
shift   constraints/shift.sdc at both grades        ``scan_en`` = 1                      clk 10 ns, tck 20 ns
mbist   constraints/mbist.sdc; mbist_1150.sdc       ``scan_en`` = 0, BIST select = 1     clk 952 ps (869 ps), tck 20 ns
======  ==========================================  ===================================  ===========================

The BIST select is the output of one register in the BIST engine
(``select_q`` in ``u_mbist``), and the func and mbist constraints name its
output pin. Setup uncertainty is 30 ps and hold uncertainty 8 ps on both
clocks, and hold is also met at the FF corner. Signals that cross between
``clk`` and ``tck`` pass two-flop synchronizers (the ``ptw_sync`` wrapper).

=========  ======  =======================================  ==========================================
reset      domain  how it acts                              minimum length
=========  ======  =======================================  ==========================================
rst_n      clk     both edges sampled by two plain clk      16 rising edges of a running clk
                   registers in ``u_reset_sync``
trst_n     tck     asserts at once on the TAP flops,        one tck period
                   released by two tck registers in
                   ``u_tap.u_reset_sync``
=========  ======  =======================================  ==========================================

Every clk flop that needs a reset has a synchronous reset from the second
synchronizer register, because no ASAP7 scan flop has an asynchronous reset.
The same register also gates each ready and valid output (output = register
AND NOT reset). The internal reset and the port gating therefore assert on
the same clk edge, so no port takes a transfer while the logic behind it is
in reset, and a neighbour sees ready and valid change only on clk edges.
Internal handshakes are taken from the gated values, so the block and its
neighbours agree on which transfers happened.

Two rising edges carry a low ``rst_n`` through the synchronizer, and a third
is needed for the synchronous resets to act. A fourth edge is margin for a
fall of ``rst_n`` too close to an edge for the first register to capture it.
The minimum is 16 edges because a reset can interrupt BIST, as derived under
BIST and TAP. The release is synchronized in the same way, and the core
leaves reset on the second rising edge at which ``rst_n`` is sampled high.

A core reset alone clears the walks, queues, configuration registers and the
BIST engine, toggles the epoch bit of the memory tag once and starts a
directory sweep as the core leaves reset. The TAP keeps its instruction and
data registers and can be used throughout, and ``BIST_STATUS`` reads 0
afterwards. The run bit crosses into clk through a synchronizer whose reset
value is 1, and the engine starts only on a rise of the synchronized bit. A
run bit that is still set after a core reset therefore does not start BIST
again, and a rise during the core reset, or before the first rising edge of
``clk`` after the core leaves reset, is lost as well. You must write it to 0
and then to 1 to start a test.

A TAP reset alone puts the TAP in Test-Logic-Reset with IDCODE selected. A
TAP reset, by ``trst_n`` or by Test-Logic-Reset through ``tms``, clears the
run bit. Functional traffic does not see it. A BIST test that has
started goes on to its end, and you can read its status once the TAP is out
of reset. Hold ``tms`` high while ``trst_n`` rises, so that the controller
stays in Test-Logic-Reset whatever ``tck`` edge the release meets.

When both resets are asserted together, each has the effect above, and the
order of release is free.

After a core reset the memory port loads no read for 4,096 cycles, the
longest round trip that the interface specification allows a line. Every
line of a read from before the reset has therefore returned before the
first read after it, and, with no slot waiting, it is dropped as stray. This
holds at any spacing of core resets, which the epoch bit alone could not
ensure, because it is one bit and is not reset.

Units
-----

The layout finds units by these instance names, so keep them.

=========================  ===================  ==========================================================
instance                   module               function
=========================  ===================  ==========================================================
``u_reset_sync``           ptw_reset_sync       core reset synchronizer, first-cycle flag for the epoch
``g_req[i].u_req_port``    ptw_req_port (x4)    request register, ready register set by the arbiter
``u_lookup``               ptw_lookup           arbiter, set index, deepest-hit select, install queue,
                                                sweep counter
``g_bank[b].u_bank``       ptw_dir_bank (x4)    four way macros, tag compare, syndrome, scrub register
``u_inval``                ptw_inval            message register, mask decode, configuration packets
``u_config``               ptw_config           configuration registers, counters, read answer
``u_slots``                ptw_slots            slot flops, allocation, message register copies,
                                                invalidation compare, poison
``u_request_copy``         ptw_request_copy     second page number and context of each slot, read by
                                                the walk engine and the memory port
``u_slot_state``           ptw_slot_state       the three 128x64 macros and their arbitration
``u_walk``                 ptw_walk             take queue, buffer read, decode and commit, installs,
                                                responses
``u_mem_port``             ptw_mem_port         read issue (round-robin slow path, one issue in two
                                                cycles), memory request register, quiet count after
                                                reset, write enable of the line buffer, registered
                                                arrival and its slot checks, epoch
``u_line_buffer``          ptw_line_buffer      the two 64x256 macros, one 64-byte line a slot,
                                                written from the pins (macro 0 holds line bits 255
                                                to 0, entries 0 to 3)
``g_rsp[i].u_rsp_port``    ptw_rsp_port (x4)    response queue, output register, configuration answer
                                                on port 0
``u_tap``, ``u_mbist``     ptw_tap, ptw_mbist   IEEE 1149.1 TAP, March C- engine for all 21 macros
=========================  ===================  ==========================================================

Each SRAM sits behind a ``ptw_sram_*`` wrapper with the BIST mux and the fail
flag. A macro read samples its inputs at the end of cycle X, and its data is
valid in cycle X+1.

Lookup pipeline
---------------

Cycle 0 is the request handshake at the pins.

=====  ========================================================================
cycle  what happens
=====  ========================================================================
c      The arbiter grants, in round-robin order, one port that shows valid
       with its ready low. It grants only while the free slots outnumber the
       grants of cycles c-1 and c-2, and not in reset or under the BIST hold.
       The free count includes a slot whose response is handshaken in c. The
       grant sets the port's ready register, so ready is high in c+1.
0      Handshake. The port register takes page number, context and tag.
1      The request is written into the lowest free slot in phase LOOKUP.
       Four set indices are hashed and all 16 macros are read. During a
       sweep, or with lookups disabled, the lookup is a full miss and reads
       no macro.
2      Each bank compares valid, context and prefix in its four ways and
       computes each way's syndrome beside the compare. It registers one
       clean-hit bit and the frame and permissions of the hitting way.
3      The four bank results are carried to the centre, the deepest clean hit
       is selected and the result is registered. The lookup is resolved at
       the end of this cycle.
4      The slot takes the permissions of its deepest hit and the level below
       it. The frame of each bank that hit is queued for the slot-state
       memories. The first read address is formed and loaded into the memory
       request register.
5      ``mem_req_valid`` is high, and the read is handshaken when
       ``mem_req_ready`` is high.
=====  ========================================================================

Bank k holds the entries of level k+2, so one lookup probes levels 5 to 2 at
once and the directory serves one lookup a cycle. The deepest hit is the
lowest level found. Without a hit the walk reads level 5, whose table is
``ROOT_BASE`` + context. The memory port adds the two in cycle 3, from the
value that ``ROOT_BASE`` holds in cycle 4, so that a ``ROOT_BASE`` write
handshaken in cycle 2, whose message restarts the walk in cycle 3, is
already in the level 5 address that cycle 4 forms.

Walks and slots
---------------

A walk owns a slot from its request handshake to its response handshake. The
fields that the compare and the response read are flops, because a response
must read them in the cycles in which new walks are written.

==================================================  ====  ================================================
slot flops                                          bits  meaning
==================================================  ====  ================================================
``valid``, ``port``                                 3     slot in use, and the response port
``vpn``, ``ctx``, ``tag``                           96    the request, written at allocation behind one
                                                          clock gate a slot
``phase``                                           2     LOOKUP, WALK or DONE
``level``                                           3     the level being read, 0 in DONE
``perm``                                            8     permissions accumulated above ``level``
``held[4:1]``                                       4     bit L set when the level L table frame is stored
``read_inflight``, ``need_read``                    2     read state
``line_ready``, ``line_error``, ``wait_restart``    3     line state
``line_gen``                                        1     generation of the slot's line, advanced by
                                                          each poison and each dropped line
``restart_level``                                   3     where a waiting poisoned walk restarts
response place                                      2     queued, parked or at the port
total                                               127
==================================================  ====  ================================================

The slot's ``vpn`` and ``ctx`` flops feed its own compare alone. The walk
engine and the memory port select these fields from ``u_request_copy``,
which is written at allocation in the same way, so that the selects add no
load and no wire to the compare inputs. The slot table also keeps four
copies of the message register, one for each quarter of the slots. Each copy
loads with the register in ``u_inval`` and feeds only the compares of its
slots and the compare of the request being written.

The compare uses an effective level E. A slot matches a message when its
context equals the message's, E is at most the highest masked level H, and
its page number equals the base page in bits 44 to T (T as in the interface
specification).

===================================  ==============  =====================================================
state                                E               a match does this
===================================  ==============  =====================================================
free                                 not compared    nothing
request being written into its slot  2               the slot is written poisoned, restart level 5
LOOKUP                               2               ``wait_restart``, and at resolve the hits are ignored
                                                     and the walk restarts at level 5
WALK, read to issue                  ``level``       restart now
WALK, read in flight                 ``level``       ``wait_restart`` with restart level R
WALK, waiting to restart             old ``level``   R becomes the higher of the old and new levels
WALK, line in the buffer             ``level``       ``line_ready`` cleared, ``line_gen`` advanced,
                                                     restart now
WALK, line read or taken             ``level``       not committed yet: ``line_gen`` advanced (read
                                                     cycle) or the take squashed, so the commit is
                                                     dropped; restart now
DONE, queued or parked               0               entry cleared or parked words dropped, restart now
DONE, at the port                    not compared    nothing, the response is ordered before the message
===================================  ==============  =====================================================

Each response queue has four entries with a valid bit each. A poison clears
the valid bit of each entry that holds the slot, and the port skips cleared
entries, so a restarted walk takes a new entry and answers once. The output
register loads the oldest valid entry, parked slots are read back in the
order in which they parked, and it does not load a slot that is poisoned in
that cycle. While a queue has a free entry and one of its slots
is parked, the port asks for an unpark read, and the two words enter the
queue a cycle later. An unparked response whose slot is poisoned in the read
cycle or the cycle after is not entered. On port 0 the configuration answer
goes ahead of the queue.

Read issue
^^^^^^^^^^

The memory port loads its request register, when it is empty or being
handshaken and it did not load in the previous cycle, from four sources in
this order: the holding register of the slow path, the commit bypass (the
next read of a walk whose entry commits now), the resolve bypass (the first
read after a lookup) and the slow-path stage. A bypass that cannot load sets
the slot's ``need_read``. The request register does not load in the first
4,096 cycles after a core reset (Clocks, resets and modes). The slow path
picks a ``need_read`` slot in cycle X, reads its frame word from the
slot-state memories and forms the address in X+1, with a one-entry holding
register in front of the request register.
A slow-path read of level L uses the stored word only when ``held[L]`` is
set, and otherwise the walk reads level 5 with all permissions set. Loading
the request register sets ``read_inflight``.

Issue rule. The request register never loads in the cycle after a load, so
reads issue (load) at most one in two cycles, and while ``mem_req_ready`` is
high their handshakes are at least two cycles apart too. With a fixed round
trip no two lines then arrive in consecutive cycles, and every line is read
from the buffer in the cycle after its arrival. Back-pressure on the
request can put two handshakes in consecutive cycles; their lines then
arrive back to back and the second waits a cycle, which the bound below
covers, because it counts loads. The sustained workload needs one read in ten cycles and
the virus one in two, so the rule costs no throughput.

Slow-path order. The slow path picks round-robin: the first ``need_read``
slot above the slot it picked last, wrapping to the lowest. A slot that
needs a read is therefore picked after at most ``WALK_SLOTS`` - 1 picks of
other slots. A stage that cannot load parks in the holding register, which
loads first at the next chance, and the next pick waits until the stage and
the register are empty. While ``mem_req_ready`` is high and the slot-state
memories grant the slow-path read of a held frame (a root read needs none),
picks are therefore at most 4 cycles apart: the pick, the stage, which a
bypass may beat, one cycle blocked by the issue rule, and the load from the
holding register. A slot that sets ``need_read`` and is not poisoned again
then loads its read within 4 x ``WALK_SLOTS`` cycles. A pick that a poison
cancels leaves ``need_read`` set and is picked again in the next round.

Line intake
^^^^^^^^^^^

Every returned line is written from the ``mem_rsp_data`` pins straight into
both line-buffer macros, at the row of the slot that ``mem_rsp_tag`` names,
in the cycle in which it arrives. Macro 0 holds entries 0 to 3 (line bits 255
to 0) and macro 1 entries 4 to 7. There is no register at the data pins. The
write enable is ``mem_rsp_valid`` with the tag's epoch bit equal to the
current epoch. A line of a read from two or more resets before that passes
it arrives in the quiet time after the last reset, when no slot waits, and
is dropped as stray. The epoch bit is a flop, so the compare is a 2:1
select by the tag bit. The data passes only the wrapper's BIST multiplexer, and the write
enable and the row select pass only the epoch compare, the valid gate, the
write-or-read select of the row and the fan-out to both macros. The read
request of the walk engine comes from flops, and a write in the same cycle
overrides it at the macro inputs.

The write enable, the slot number and the error bit are registered. In the
next cycle the slot checks act on that registered copy: a line for a slot
with no read in flight (or for a read that was loaded in the cycle of the
line, which it cannot answer) is not the slot's line; a line for a slot in
``wait_restart`` is discarded and the slot restarts; any other line is
accepted, sets ``line_ready`` and stores its error bit in ``line_error``,
which stays with the slot until its line commits. The line is already in the
buffer, so the checks only decide whether it is used.

Memory may send a line for a slot that is not waiting, and the write enable
cannot see the slot state, so such a line overwrites that slot's row. When
the slot has an accepted line that has not been read yet (``line_ready``),
the registered check drops that line as a poison does: ``line_ready``
clears, ``line_gen`` advances and the walk reads the same level again
through the slow path. A line already read is not affected, because its read
data was registered before the write.

BIST keeps its rule. When it is requested, the request and invalidation
ports stop taking transfers, every admitted walk finishes with its reads and
answers, and the engine idles the macros and changes the select only once
the slots and the pending resolve words are empty in 4 consecutive cycles. A walk owns its slot until
its response handshake, and a line is read, taken and committed before its
walk can answer, so an empty slot table means that no read is in flight, no
line waits in the buffer and the take queue and the read stage are empty.
BIST therefore never meets a line of a read at the pins. A line that memory
sends for a slot that is not waiting is still written while the select is
low, and it is ignored while the select is high; the buffer holds no line of
any walk then, and March C- rewrites every row.

Take order and the read stage
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each macro is single-ported and an arriving line writes both, so the walk
engine reads the buffer only in a cycle with no arrival at the pins. A take
reads only the macro that holds the walk's entry (bit 2 of the entry index),
so it costs one 256-bit read. The engine keeps the level and the entry index
of each slot's read, written when the read loads into the memory request
register; a slot has one read at a time, so the record stays valid until its
line commits.

Ready lines are taken oldest first through the take queue, a circular
buffer of ``WALK_SLOTS`` slot numbers in arrival order with a head and a
tail pointer, and one ``queued`` flop a slot. In each cycle the engine does
one of these, decided from flops and the write enable at the pins:

* The queue is empty, a line arrived in the last cycle and no line is at the
  pins: it reads the arriving line's slot at once. The read is valid if the
  checks of this cycle accept the line.
* The head slot has ``line_ready`` set and no line is at the pins: it reads
  the head slot and pops it.
* The head slot has ``line_ready`` clear (its line was dropped): it pops the
  head without a read, in any cycle.

An accepted line that is not read at once is pushed at the tail, unless its
slot still has an entry in the queue; then the line takes that entry's place
(a slot's line was dropped while it waited and its refetched line returned
before the entry reached the head). The queue therefore holds at most one
entry a slot and never overflows.

=====  ========================================================================
cycle  a line whose read is not delayed (fixed round trip)
=====  ========================================================================
t      The line is at the pins and is written into both macros at the row of
       its slot. Valid (with the epoch compare), slot and error are
       registered.
t+1    The slot checks act on the registered copy, and an accepted line sets
       ``line_ready``. The engine reads the macro that holds the entry at the
       slot's row, and registers the slot, its read record and its
       ``line_gen``.
t+2    The read data is valid. The take selects the entry, compares the
       registered ``line_gen`` with the slot's (a poison in t+1 advanced it)
       and ``poison_now`` of t+2, decodes the entry and registers the slot's
       fields. The read clears ``line_ready``.
t+3    Commit, unless the take was squashed or ``commit_kill`` (the poison of
       t+3) drops it. A response may load the output register.
t+4    ``rsp_valid`` at the pins.
=====  ========================================================================

A line that waits in the buffer is read in some cycle X > t+1 instead, and
the take and commit follow in X+1 and X+2. A non-leaf commit writes the
frame of the next table with the new permissions into the slot-state
memories, sets the next held bit, issues the next read by the commit bypass
and, for levels 5 to 2, pushes an install. A leaf or a fault builds the
response. The response goes into the port's output register when the queue
is empty and the register free, into the queue otherwise, and into the slot
rows (parked) when the queue is full, so the engine does not stall.

Bound on a line's wait
^^^^^^^^^^^^^^^^^^^^^^

Let W be ``WALK_SLOTS``. Assume that memory returns each read once and sends
no line for a slot that is not waiting. A line L that arrives in cycle t is
read from the buffer by cycle t + 4W - 2 (190 cycles at W = 48, 254 at
W = 64), so its commit is at most in t + 4W and its response valid at most
in t + 4W + 1.

Derivation. In every cycle from t+1 until L is read, either the queue pops
its head (a read in a cycle without an arrival, or a dropped head in any
cycle) or a line at the pins blocks the read of a head that is ready. L's
entry has at most W - 1 entries ahead of it, one a slot. Count the cost of
each other slot in the window: a slot with a ready line ahead of L has no
read in flight, so it costs one pop before L and only arrivals of reads that
it issues later; a slot with a dropped entry ahead of L costs one pop and
one arrival of its read in flight; a slot without an entry costs at most the
arrival of its read in flight. Reads in flight are at most W, one a slot,
so the other slots cost at most 2(W - 1) cycles, L's own read one, and the
reads issued inside the window one arrival each. The issue rule allows at
most ceil((w - 1) / 2) of those in a window of w cycles whatever the round
trips are. So w <= 2W - 1 + ceil((w - 1) / 2), that is
floor((w + 1) / 2) <= 2W - 1, and w <= 4W - 2. Every line that memory sends
for a slot that is not waiting adds at most one cycle.

With the fixed round trip of the sustained workload no two lines arrive
back to back, the queue stays empty and every line is read in t+1.

Invalidation, poison and sweep
------------------------------

The message is decoded while it enters its register in cycle t. The decode
gives the highest masked level H, the compare mask of bits 44 to T, and
whether the message starts a sweep. A configuration write of ``ROOT_BASE``
enters the same register as a message of every context (``all_ctx``), with
H = 5, an empty compare mask and a sweep, because every directory entry and
every walk in flight came from the old tables. In cycle t+1 the message is compared with
each slot that is not at its port and with the request being written into a
slot. A match sets ``poison_now`` for the slot in that cycle. This squashes
the walk engine, clears queue entries, blocks output-register loads and drops
the slot's queued resolve writes. The units far from the slot region take
some of these effects a cycle late, as described under Late clears, and the
ports see the same cycles either way.

A matching walk restarts as follows. The message model checks these rules,
and the testbench has a case for each.

#. The restart level R is H, or the higher of H and the old restart level for
   a walk that is already waiting. A walk in LOOKUP restarts at 5.
#. Each match drops the held frames below R. If R is below 5 and the walk
   does not hold the level R frame, R becomes 5.
#. A walk with a read in flight waits for its line and discards it. Any other
   walk restarts now and drops its line or response.
#. The restart read takes the frame word of level R, which holds the
   permissions accumulated above that table, and reloads ``perm`` from it.
   Level 5 uses ``ROOT_BASE`` + context and all permissions. A restarted walk
   therefore keeps no stale restriction and loses no valid one.
#. A read that is being formed for the slot on the slow path is cancelled,
   and ``need_read`` issues it again at the new level.

When a match meets another event of the same slot in one cycle, the two
merge. An allocation is written poisoned, a resolve restarts at level 5, a
returning line is discarded, a commit is squashed and an output-register load
is blocked.

Late clears
^^^^^^^^^^^

Outside the slot table, ``poison_now`` ends at a few flags, so that the
compare does not run on into the far logic of the response ports, the memory
port or the slot-state memories. Each flag clears its unit's state one cycle
late and masks that state in the cycle between. No clock-gate enable depends
on ``poison_now``, and a register behind a gate can load data that its valid
bit, a plain flop, then ignores.

======================  =========================================  =============================================
state                   set by the poison of cycle t               seen in cycle t+1
======================  =========================================  =============================================
queue entry             the entry's stale flag                     the entry counts as empty, and its valid bit
                                                                   clears at the end of t+1
output register         nothing, a poisoned head loads in t        the stale flag of the entry it came from masks
                                                                   ``rsp_valid``, the slot at the port and the
                                                                   free test, and the valid bit clears
slow-path stage         a flag beside the stage, which loads       the stage counts as empty, and the slot keeps
                                                                   ``need_read``
pending resolve word    the registered poison of its slot          the word may still be written, but sets no held
                                                                   bit, and it is dropped
======================  =========================================  =============================================

The response ports do not read ``poison_now`` itself. The slot table gives a
second bit a slot, the match of the walk as a finished one (E = 0), which
leaves out the level, the state and the allocation terms. Every slot that a
port holds is in DONE and not at its port, so for those slots the two bits
are equal.

You can check that the ports see no change by following a queue entry. It
is live when its valid bit is set and its stale flag is clear, and the head,
the free entries, ``direct_ready``, ``queue_ready`` and the unpark
reservation are all taken from the live bits. In cycle t the stale flag takes
the poison of the slot that the entry holds at the end of t, unless a commit
writes the entry in t, which the kill term covers. The valid bit in t+1 is the
one that t would give without the poison, and the flag removes exactly the
entries that an immediate clear would have removed, so the live bits match
the valid bits of an immediate clear in every cycle. A head is never written
in the cycle in which it is offered, so the entry behind a poisoned load has
its stale flag set in t+1, and the output register then counts as empty, as
if the load had been blocked. The slow-path stage follows the same argument
with one flag, and the poisoned slot restarts in t with ``need_read`` set, so
it is picked again at its new level. A pending word of a poisoned walk is
written only into a row whose held bit is clear, and that row is read only
after a later write that sets the bit.

The RTL asserts these points in simulation, and the testbench checks them.
A live queue entry belongs to a slot in DONE, whose finished-walk match
equals ``poison_now``. A masked queue entry or output belongs to a slot that
is no longer in DONE, and a cancelled stage belongs to a slot with
``need_read`` set.

Lines, sweep and installs
^^^^^^^^^^^^^^^^^^^^^^^^^

A line belongs to its walk's read until it commits, and a poison in any
cycle from the line's arrival to its commit drops it. With the line at the
pins in cycle t, read from the buffer in cycle X (X = t+1 unless it waits),
taken in X+1 and committed in X+2, the poison of each cycle acts as follows:

=================  ==========================================================
poison in cycle    what drops the line
=================  ==========================================================
before t           the read is in flight, so ``wait_restart`` is set and the
                   registered check in t+1 discards the line
t                  the same: the line is written, but the check in t+1 finds
                   ``wait_restart`` and discards it
t+1 to X-1         the line is accepted or waiting: the poison clears
                   ``line_ready`` and advances ``line_gen`` (t+1 is also the
                   check cycle: the poison wins over the acceptance)
X (read)           ``line_gen`` advances at the end of X, and the take in
                   X+1 finds it differs from the value registered at the read
X+1 (take)         ``poison_now`` of the slot squashes the take
X+2 (commit)       ``commit_kill``, the message compared with the commit's
                   own fields, squashes the commit, and the poison wins over
                   the commit in the slot
=================  ==========================================================

So with a fixed round trip a poison in any of the cycles t to t+3 drops the
line, that is a message registered at the invalidation port in t-1 to t+2.
A dropped line sets no held bit, issues no read, pushes no install and
builds no response. The walk refetches at once, since its read has
returned, and the line's entry in the take queue, if any, is popped without
a read when it reaches the head. The generation is one bit, which is enough
because it is compared one cycle after it is registered. Every poison of a
slot advances it, whatever the slot holds.

A message whose mask names any of levels 2 to 5 starts a sweep in cycle t+1.
The sweep writes all four ways of one set in each bank every cycle and takes
256 cycles. While it runs, lookups miss without reading the macros and no
install is written or accepted. Its start empties the install queue,
including an install that arrives in that cycle, because those entries may
predate the message. A new such message restarts the sweep at set 0. The
sweep also runs after each core reset and after BIST, and a sweep that starts
while BIST holds the block waits at set 0.

Installs wait in a queue of four and are dropped when the queue is full or
installs are disabled. Lookup reads come first at the macros. A cycle without
a lookup read writes the sweep, a pending scrub or the oldest install, in
that order. Each bank picks the install way with a 2-bit round-robin counter.
Duplicate entries in one bank are harmless, and the lowest way wins.

Slot-state memories
-------------------

The three 128x64 macros hold two rows a slot (row = 2 x slot + r).

=====  ===============================  ===========================================
macro  row r = 0                        row r = 1
=====  ===============================  ===========================================
0      frame word of the level 1 table  frame word of the level 4 table
1      frame word of the level 2 table  parked response, ``entry``
2      frame word of the level 3 table  parked response, ``size``, ``perm``,
                                        ``status``, ``ctx``, ``tag`` (64 bits)
=====  ===============================  ===========================================

A frame word holds the 36-bit frame in bits 35 to 0 and, in bits 43 to 36,
the permissions accumulated from level 5 through the entry that points to the
table. Bits 63 to 44 are 0. The level 5 frame is not stored, because it is
``ROOT_BASE`` + context.

Each macro takes at most one access a cycle, in this order of priority:

#. a commit write (a frame word, or both parked words), so that the engine
   does not wait
#. a queued resolve write
#. a slow-path read (a restart, or a read that a bypass could not issue)
#. an unpark read of both parked words

A lookup that hits in all four banks produces four frame words, two of them
for macro 0. Each kind of word has one pending register, and a new resolve
overwrites a pending word that was not yet written. A held bit is set only
when its word is written, so a lost resolve write only makes a later restart
begin at level 5. For the same reason the order of the two macro 0 kinds is
free. The RTL asserts in simulation that no macro is accessed twice in one
cycle.

Directory
---------

==========  ===========================================================
bits        directory word field
==========  ===========================================================
0           valid
16 to 1     context
52 to 17    prefix of the entry's level, right-aligned, zero-extended
88 to 53    frame of the next lower table
96 to 89    permissions accumulated from level 5 through this entry
119 to 97   0
127 to 120  check bits
==========  ===========================================================

The prefix of level L is ``vpn[44 : 9 x (L-1)]``, which is 9, 18, 27 or 36
bits for levels 5 to 2. The set index is the XOR of the five 8-bit chunks of
the prefix zero-extended to 40 bits, XORed with ``ctx[7:0]`` and
``ctx[15:8]``.

The check bits are a (128,120) Hsiao SECDED code over bits 119 to 0. Data bit
j takes the j-th 8-bit column of odd weight 3 or more in ascending order.
There are 56 + 56 + 8 = 120 such columns of weight 3, 5 and 7, so each check
bit covers 63 data bits and each syndrome bit is an XOR of 64 bits. The code
is linear, so a cleared word reads as invalid with a clean syndrome. The
directory does not correct. A word with any nonzero syndrome is a miss at its
level, is counted in ``ECC_ERRORS`` (each such word of a lookup counts) and
is cleared by a scrub write from the bank's scrub register. Note that the
all-ones word is also a codeword, with valid set. March C- leaves the
memories at 0, but a core reset during a test can leave ones, which the sweep
after that reset must clear.

Configuration and status
------------------------

The registers, their addresses and reset values, and the configuration
packets are given in the interface specification. The counters are 32 bits
and wrap. A write takes effect in the cycle after its handshake. A read is
answered from one answer register in ``u_config``, which port 0 sends ahead
of its walk responses. The register empties when port 0 loads the answer
into its output register but stays busy until the answer is handshaken.
``inv_ready`` falls only for a second read that arrives while it is busy, so
invalidations are taken while port 0 is back-pressured. ``ID`` bits 7 to 0 follow ``WALK_SLOTS``.

BIST and TAP
------------

The TAP implements IDCODE, BYPASS, ``BIST_CTRL`` and ``BIST_STATUS`` as the
interface specification gives them. A rise of the run bit starts the engine,
which goes through these steps:

=======  ======================================================================
step     action
=======  ======================================================================
quiesce  The engine raises its hold, and the request and invalidation ports
         stop raising ready. Walks in flight finish, and their responses must
         be taken. The engine waits until the core is idle in 4 consecutive
         cycles.
select   The select rises, and 16 cycles pass with the memories idle.
march    March C- runs over each address of all 21 memories. Each wrapper
         compares a read in the following cycle and keeps a sticky fail flag.
drain    17 idle cycles pass, the first of which still carries the last access
         on the registered bus, and the select falls.
release  16 more idle cycles pass. The engine then releases the hold, starts
         the sweep and sets done with the pass bit and the fail flags.
=======  ======================================================================

The idle cycles are needed because the select drives about 2,955 macro input
muxes (16 x 138 + 3 x 73 + 2 x 264 inputs), and its paths are timed only in
the shift mode, at 10 ns. 11 cycles of 952 ps (10.47 ns) cover 10 ns, and 16
leave margin.
The ports stay not ready through both idle windows. Pass and the fail flags
are loaded as done rises and stay static while done is high, so the TAP
synchronizes only done and reads the other status bits behind it.

A core reset during a test returns the select to 0 on the third rising edge
of the reset, and the sweep writes the directory from the first cycle after
the core leaves reset. With ``rst_n`` low for N rising edges, the first sweep
write is sampled N cycles after the change of the select. The minimum of 16 rising
edges keeps the 16 idle cycles after the select change even then.

Scan and clock gating
---------------------

Each clk flop is on one of 16 scan chains, except the flops of the reset
synchronizer. The chains are balanced within one flop. They are first
stitched in placement order, in 16 strips from west to east, and stitched
again in the same strips once the clock tree stands, leaf by leaf, so that
neighbours on a chain share a clock leaf and the scan inputs need few hold
cells. ``scan_in`` and ``scan_out`` are on the south edge. TAP
flops run on ``tck`` with ``trst_n`` and are not scanned. No chain ends on
the first stage of a synchronizer. Shift runs at 100 MHz.

Wide registers with one enable (slot request fields, queue entries and
configuration registers) use ``ptw_clock_gate``.
Its test enable is ``scan_en``, so each gated register shifts.

Arbitration and bounds
----------------------

Every shared resource picks among its requesters in an order that cannot
starve one of them, or the table below says why a wait has no bound.

The response port keeps the order in which walks finished. Its queue keeps
an order bit for each pair of entries (six flops), set when an entry is
written, and the output register loads the oldest live entry. Each response
that parks takes the port's next number (6 bits). A slot parks at one port
at a time and at most one response parks a cycle, so one table of numbers
in ``tinian_ptw``, one per slot (288 flops at 48 slots), serves all four
ports. Each port searches a cycle ahead for its parked slot whose number is
due. A number whose slot has restarted is passed over in one cycle, and
while nothing is parked the due number catches up with the next number to
be given. While a response of the port is parked or being read back, every
new response parks too, so the queue never takes a response ahead of a
parked one. The search is one 6-bit compare per slot followed by a tree of
2-input selects that gives the lowest matching slot, and it starts from
registers. When more parks come than numbers are left, the last number is
shared, and until nothing of the port is parked again a grant no longer
steps the due number. It moves on in the cycle after no slot holds it.

==============================  ===============================  ======================================
resource and requesters         pick                             bound on a wait
==============================  ===============================  ======================================
lookup, four request ports      round robin, 2-bit pointer       three grants to other ports, while a
(``u_lookup``)                                                   slot is free
response port output register   configuration answer on port     the walk responses of the port that
                                0, then the oldest response      finished earlier (at most
                                                                 ``WALK_SLOTS`` - 1), and on port 0
                                                                 one configuration answer before
                                                                 each of them and one more
parked responses of one port    park number, oldest first        as above
queue entry, commit or unpark   any open entry, never both in    none needed
reservation                     one cycle
unpark read, four ports         round robin, 2-bit count         three grants to other ports
(``u_slot_state``)
slot-state macros 1 and 2       commit write, resolve write,     8 cycles from the request, plus one
                                slow-path read; after a          for each cycle in which a commit
                                refused unpark request, commit   writes macro 1 or 2
                                write, unpark read
directory way, per bank         sweep, scrub, lookup read,       a scrub waits only for the sweep. An
                                install                          install waits for a cycle without a
                                                                 lookup, and is dropped when the
                                                                 queue of four is full
install way, per bank           2-bit round-robin counter        not a wait
configuration read              one answer register              until port 0 takes the answer
walk slot allocation            oldest first or round robin      bound in the line intake section
(``u_slots``)
memory read issue               oldest first or round robin      bound in the line intake section
(``u_mem_port``)
walk engine take (``u_walk``)   oldest first or round robin      bound in the line intake section
==============================  ===============================  ======================================

The directory's choice of the lowest clean way among duplicate hits picks
data, not a requester, so it needs no bound. Commits come first at the
slot-state macros because they cannot stall. A lookup in every cycle that
hits in banks 1 and 2 can keep a resolve write pending in every cycle, so an
unpark read that waited for idle macros could wait without bound. The slot
state therefore refuses every unpark request in its first cycle and
registers the refusal. In the next cycle the unpark read takes macros 1 and
2 unless a commit writes one of them, and the resolve writes and slow-path
reads of those macros wait. The grant thus never depends on the slow-path
read request, which arrives late in the cycle. With the round robin over
four ports, every unpark request is granted within 8 cycles (at most three
grants to other ports, two cycles each), plus one cycle for each cycle in
which a commit writes macro 1 or 2. Such a commit is a park or the frame
word of level 2 or 3, one per line that the walk engine takes. Resolve
writes and slow-path reads of macros 1 and 2 lose at most every other cycle
to unpark reads, apart from the cycles in which an unpark read waits for
commits. A held resolve word stays pending and is written later, or is replaced by a
newer one, which the pending words already allow.

Sizes and margins
-----------------

Lookup latency
^^^^^^^^^^^^^^

The request is handshaken in cycle 0 and the lookup is resolved at the end of
cycle 3. That is 4 cycles, within the 5 that the specification requires.

Slot occupancy and throughput
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In the sustained workload each walk hits at levels 5 to 2 and reads only its
leaf, and memory returns each line 500 cycles after its read handshake.

===============================  =============================================  ======
from                             to                                             cycles
===============================  =============================================  ======
request handshake (cycle 0)      read handshake (cycle 5)                       5
read handshake                   line at the pins (cycle 505)                   500
line at the pins                 response valid (cycle 509): written into the   4
                                 buffer at the pins, read, taken, committed
response handshake (cycle 509)   next request handshake in the slot (510)       1
total                            against 512 for 64 slots at 8 cycles a walk    510
===============================  =============================================  ======

The next request is granted in cycle 509, because the free count includes
the slot whose response is handshaken in that cycle. The first full pass,
with a bypass from a register at the pins, measured 509 cycles; the read of
the line buffer adds one cycle, so the planned occupancy is 510. The issue
rule (one read in two cycles) spaces the reads of the slots admitted one a
cycle after reset in the first turn only, and it costs no cycle of the turn,
because a slot's line still arrives at least two cycles after the line of
the slot before it and is read in the next cycle. With the 48 slots of this
build the block completes one walk every 510 / 48 = 10.6 cycles. The limit is the product of the walk
interval and ``WALK_SLOTS``, at most 512, so it scales with the slots. The
testbench prints ``FIGURE walk_interval`` and ``FIGURE walk_slots``. It
measures the interval over whole turns of the slots, from one completion to
the one ``WALK_SLOTS`` x m completions later with m at least 8, after the directory is
warm, so that the figure does not depend on where the window starts.

Cells and walk slots
^^^^^^^^^^^^^^^^^^^^

A slot was estimated at about 250 cells, its 127 flops and about as many
gates for its compare and control. Placement measured about 800 placed cells
a slot, with the request copy, the read record and the slot's share of the
selects and repair buffers, so each step of 2 slots moves the block by about
1,600 cells. ``WALK_SLOTS`` is 48 in this build and can be
16 to 64. It cannot exceed 64, because each slot owns one of the 64
line-buffer lines, two of the 128 slot-state rows and a 6-bit memory tag.
Trial placement set the value: 50 slots give 79,015 placed cells, the count
nearest 80,000 (place-10). With the slot readers fenced the same RTL places
76,960 cells (route-4). 52 slots would come nearer 80,000 but, at the interval
measured at 50, would miss the throughput (10.18 x 52 = 529 cycles against 512).
The line intake raised the count at 50 slots to 83,170 placed cells, so the
value was set again on the RTL of the intake: 46 slots place 78,497 cells,
48 slots 80,061 and 50 slots 83,170 (``runs/walk_slots.rst``). ``WALK_SLOTS``
is therefore 48, and the turn of 510 cycles still gives 10.6 x 48 = 510
against 512.

Timing budgets
^^^^^^^^^^^^^^

Each budget below is the period less the 30 ps setup uncertainty and the
stated port delay. Clock-to-output, setup, the 5% on-chip variation and skew
still come out of it. Wire lengths are taken from the floorplan below. Macro
figures are estimates from the typical-only models with the 10% derate that
the constraints apply (access 218 ps, 240 ps derated, and setup and hold
50 ps each, 55 ps derated).

===========================  ======================  =========================================================
path                         budget (ps)             what it carries
===========================  ======================  =========================================================
request in, response out     952 - 380 - 30 = 542    pins to port registers, output registers and reset
                                                     gating to pins
memory in and out            952 - 475 - 30 = 447    pins to the registered valid, tag and error, and the
                                                     write enable at the pins to the take queue of the
                                                     walk engine
pins to line-buffer macros   952 - 475 - 30 - 55     ``mem_rsp_data`` through the wrapper's BIST mux to
                             = 392, less a clock     ``wd_in``; ``mem_rsp_valid`` and the tag's epoch bit
                             advance of at most      through the epoch select and the valid gate to
                             30 = 362                ``we_in`` and ``ce_in`` of both macros; the tag's
                                                     slot bits through the row select to ``addr_in``. About
                                                     120 um of wire with one buffer level
invalidation in, inv_ready   952 - 430 - 30 = 492    includes the mask decode on the way into the register
lookup cycle 1               952 - 30 - 55 = 867     port select, set index (three XOR levels), and about
                                                     400 um of wire from a slice 0 register by way of the
                                                     centre to the farthest way macro
lookup cycle 2               952 - 30 - 240 = 682    way compare beside the 64-input syndrome tree (six XOR
                                                     levels), zero detect, clean hit, way select
lookup cycle 3               952 - 30 = 922          about 160 um across and 50 um up from the outer channel
                                                     of bank 0 to the centre, deepest-hit select
invalidation compare         952 - 30 = 922          110 message bits from four register copies to 49
                                                     compares (about 1,350 loads a copy), match,
                                                     poison next state, ``poison_now`` to the take of
                                                     the walk engine, the slow-path stage flag and the
                                                     slot-state unit, and the finished-walk match about
                                                     200 um to the stale flags of the port 0 queue
===========================  ======================  =========================================================

The compare is the path of highest fan-out. The message register and its
copies sit in the fenced slot region, so that each copy drives a group of
slots over a short distance. ``poison_now`` and the finished-walk match (one
bit a slot each) are the only signals of the compare that leave the fence,
and beyond it they reach only flags, which act in the next cycle (see Late
clears). The port budgets count from the mean clock arrival, at which the
clock tree aims the port registers (see Clocking).

The pins-to-macro path has no register at the pins, so its budget is the
input budget of the memory port less the macro setup with its 10% derate,
about 390 ps, less the clock advance of the two line-buffer macros. Their
clock pins are placed at or up to 30 ps ahead of the mean arrival, inside
the 47.6 ps that sign-off allows registers on port paths, so that hold at FF
with a 0 ps minimum input delay is met by the wire and not by delay cells on
512 data bits. That leaves about 360 ps for a wire of at most 120 um with
one buffer level and the wrapper's multiplexer. The write enable and the row
select are the paths to watch: the enable passes the epoch select (a 2:1
select of two flops by the tag's epoch bit) and the valid gate, and the row
passes an AND-OR with the engine's read row, each then fanned out to both
macros. The engine's read request and read row come from flops, so no pin
reaches them.

The routed layout shows that the wire alone cannot meet hold at FF within
that advance. The hold check of a data bit needs the memory's hold time with
its derate (55 ps), the 8 ps uncertainty and about 30 ps between the early
arrival at the reference register and the late arrival at the memory, about
93 ps in all, which the clock advance and the path from the pin must give.
The path (input buffer, multiplexer and 20 to 30 um of wire) gives 35 to
50 ps at FF, and an advance of 30 ps at SS is only 18 to 22 ps at FF. The
data bits therefore carry hold cells, and their setup at SS pays for them
(``runs/line_buffer_clock.rst`` and ``runs/closure.rst``).

The 1.15 GHz grade
------------------

The GPU's faster bin runs every memory-management partition at 1.15 GHz, and
the block is hardened once for both bins. Release 1.2 therefore closes one
layout at a ``clk`` period of 869 ps at SS, 0.63 V, 100 C and signs it off
twice: under the specification's limits at 952 ps, which do not change
(``signoff/tinian_ptw.toml``), and under the faster grade's own limits at
869 ps (``signoff/tinian_ptw_1150.toml``). The function at the ports, the
testbench, the 48 walk slots, the outline, the pin order, the modes, the
corners, the uncertainties, the 16 scan chains and the 25% SLVT limit are the
same at both grades.

=====================================  ====================  ====================  ===========================================
figure                                 1.05 GHz grade        1.15 GHz grade        reason
=====================================  ====================  ====================  ===========================================
``clk`` in func and mbist              952 ps                869 ps                1 / 1.15 GHz, rounded down
request and response ports             380 ps (40%)          40%, 347.6 ps         each budget keeps its share of 952 ps,
                                                                                   rounded up (below)
memory port                            475 ps (50%)          50%, 434.5 ps         as above
invalidation port                      430 ps (45.2%)        45.2%, 392.8 ps       as above; 392.788 ps held at 392.8
test pins, every port in shift         25%                   25%                   unchanged; shift at 10 ns, TCK at 20 ns
SRAM power for analysis                3.0, 1.5, 2.5 mW      3.29, 1.65, 2.74 mW   stated at the core clock, so scaled by
                                                                                   1.15 / 1.05 and rounded up
static drop at 1.25 x virus power      3% per rail           3% per rail           the virus at 869 ps draws more (below)
hold                                   SS, TT, FF            SS, TT, FF            unchanged
SLVT share                             at most 25%           at most 25%           unchanged
throughput                             interval x slots      interval x slots      the bar is stated for the bench's
                                       <= 512 cycles         <= 512 cycles         500-cycle round trip (below)
utilization of the routed layout       61.9% to 63%          61.9% to 63%          the frozen outline
=====================================  ====================  ====================  ===========================================

The period and the three budgets of each grade stand in one place,
``constraints/grades.sdc``. The func and mbist constraints take them from
there, and ``func_1150.sdc`` and ``mbist_1150.sdc`` only select the faster
grade, so the two grades share every other line. The flow constrains the
layout at 869 ps, which leaves every register and port path less time than
952 ps does.

Port budgets as shares
^^^^^^^^^^^^^^^^^^^^^^

The specification gives the budgets in ps at 952 ps. At the faster grade
each keeps its share of the period, rounded up so that the block never gets
more than that share, and the integration notes state these shares as the
faster grade's requirement on the top level. This is a choice and not a
property of the neighbours: the fabric hub's extra 95 ps is mostly flight
time, which does not shrink with the clock, so at 1.15 GHz the top level
gives up its share of the 83 ps, about 40 ps on the memory port.

Held in ps instead, the budgets would take from the block's side of each
port path 32.4 ps (request and response, 380 against 347.6 ps), 40.5 ps
(memory, 475 against 434.5 ps) and 37.2 ps (invalidation, 430 against
392.8 ps) more than the shares do. The line intake shows what that costs.
Its window is fixed by setup at SS against hold at FF with a 0 ps minimum
input delay: a data bit's delay cell moves its arrival within the window, so
setup and hold can be traded, but their sum is the window and no cell widens
it. ``make intake-report`` on release 1.1's layout (route-18, read under
both grades' constraints at commit 0e3e1a5) gives:

======================================  ==============  ====================  ====================
line intake data, worst bit             952 ps          869 ps, shares        869 ps, held in ps
======================================  ==============  ====================  ====================
setup at SS                             +42.3 ps        -0.2 ps               -40.7 ps
hold at FF (0 ps minimum input delay)   +4.6 ps         +4.6 ps               +4.6 ps
narrowest window (setup + hold)         73.4 ps         30.9 ps               -9.6 ps
======================================  ==============  ====================  ====================

The period takes 83 ps from the window and the memory budget's share gives
40.5 ps of it back, so with shares the window shrinks by 42.5 ps and stays
open (30.9 ps at its narrowest bit), and the layout closes it by the delay
cells, the macros' clock arrival and the wire from the pins. With 475 ps held
the window shrinks by the whole 83 ps, and on release 1.1's layout its
narrowest bit misses by 9.6 ps even with all its hold margin traded away, in
steps that the four delay cells allow only roughly. The plan's estimate of
about 29 ps was made before this measurement. A register at the pins would
widen the window, but it adds a cycle to every line and changes the
function at the ports, so the faster grade is offered with the shares alone.

Closing the faster grade
^^^^^^^^^^^^^^^^^^^^^^^^

Every register path with less than 83 ps of setup slack at SS on the 1.1
layout fails at 869 ps, and every port path with less than its budget's
share of the 83 ps. A placed trial at 869 ps (``runs/trial_1150.rst``) lists
the failing paths by class at placement and at global route, and each class
is closed at its cause, worst first, by placement, sizing, threshold voltage,
the clock tree and useful skew on registers that no port path bounds, inside
the frozen outline and pin order.

Sign-off measures each port budget from the mean ``clk`` arrival over all
registers, so skew on internal registers moves the reference of every port
path (3,300 registers 20 ps late move it 4 ps). Useful skew is therefore
settled first, early and late in balance where it can be; the port registers
are then aimed at the mean and the line intake sized last, on the final
clock tree, and the intake and port register reports are read again on the
final layout at both grades.

An RTL change is made only for a path that these cannot close, and its
commit names the report that shows it. It keeps the specification's cycle
rules (the compare in the cycle after a message is registered, the drop of
any line not committed when its walk is poisoned) and every cycle at the
ports as the locked testbench sees them. It is made and run first in the
pipeline model, reviewed as an architecture change with the specification
and the change alone, entered in ``doc/design_review.rst``, and then held to
the whole testbench and the equivalence proof, and the RTL freeze moves to
it.

Drop and threshold voltage
^^^^^^^^^^^^^^^^^^^^^^^^^^

The virus draws more at 869 ps: its dynamic power scales with the clock, and
the SRAM figures rise by 9.6 to 10%. Release 1.1's final layout dropped 2.35% (VDD)
and 2.44% (VSS) at 952 ps, so about 2.6% and 2.7% are expected at 869 ps,
inside the 3% with little room for the added SLVT, repair and leakage. The
drop is therefore read at 869 ps at every placed trial (2.16% and 2.67% on
the trial's placement), and local straps are added where the map shows a hot
spot. The SLVT share rises from 16.2% and stays at most 25%.

Throughput at the faster grade
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The bar, the walk interval times the slots at most 512 cycles, holds in
cycles with the testbench's 500-cycle round trip, and the bench's
``test=sustained`` run gives it at each grade's period. A memory round trip
that is fixed in time instead (476 ns, 500 cycles at 952 ps) is 548 cycles
at 869 ps, a slot's turn is then about 558 cycles, and the 48 slots give the
same walks per ns as at 952 ps. The faster grade therefore raises the walk
rate only where memory answers in fewer ns, and the rate of lookups that hit
the directory. The locked bench answers in exactly 500 cycles and cannot
show this.

Floorplan
---------

The die is a 2:1 rectangle with its long edges north and south. The core is
sized for the placed and routed area at 63% utilization.

==========================================  ==================================  ================
item                                        derivation                          area (um2)
==========================================  ==================================  ================
directory macros                            16 x 16.72 x 84.0                   22,472
slot-state macros                           3 x 16.72 x 21.6                    1,083
line-buffer macros                          2 x 33.25 x 46.8                    3,112
macros                                                                          26,667
cells after synthesis                       about 80,000 cells, an estimate     10,500
cells after hold buffers, tree and repair   10,500 x 1.08 to 1.24               11,340 to 13,020
placed total                                                                    38,007 to 39,687
core                                        (26,667 + 10,500 x 1.18) / 0.63     about 62,000
==========================================  ==================================  ================

A 2:1 core of 62,000 um2 is sqrt(31,000) = 176 um high and 353 um wide, and
it reads 61.3 to 64.0% over the growth range. The floorplan settings round
the core to whole rows and sites inside a 2:1 die. Hold buffers are part of
the growth, because the 50 ps hold of the macro inputs in the model needs
several buffers on each of the 2,955 inputs. A routed trial fixes the outline, which is
frozen with the pin order at RTL freeze.

Proposed frozen outline
^^^^^^^^^^^^^^^^^^^^^^^

The routed trial on the core of 668 rows (365.04 x 180.36 um, 65,839 um2, run
route-1) read 61.65% after the ECO, so the routed cells, taps and macros take
0.6165 x 65,839 = 40,590 um2. A core that holds this at 63% is 64,430 um2. With
a margin of 2.16 um round the core and the die at 2:1, a core of r rows is
0.27 r high and the die 0.27 r + 4.32 high, so r = 661 gives:

==================  ==============================
item                value
==================  ==============================
core rows           661
die                 365.58 x 182.79 um (66,825 um2)
core                361.26 x 178.47 um (64,474 um2)
routed content      40,590 um2 (run route-1)
utilization         63.0% expected
middle band         178.47 - 20 - 84 = 74.5 um
pin span            308.2 um, 26.5 um free at each end
==================  ==============================

A trial at 661 rows (run outline-1) read 62.97% after the ECO, with 28
router violations against 738 at 668 rows. This is the outline proposed for
freezing, together with the pin-order file ``flow/tinian_ptw/pin_order.txt``,
which ``flow/tinian_ptw/make_pin_order.tcl`` writes from the port list.
On this outline route-4 (commit 34c460f), with the slot readers fenced and
the unpark search rewritten, reads 63.98% routed with no router marker, and
passes the whole sign-off run (signoff-4).

North pins run west to east in the order of the L2 TLB and the fabric hub,
each bus in bit order with bit 0 to the west. Pins alternate between M5 and
M7 at a pitch of 0.192 um, which is 4 tracks of M5 (0.048 um) and 3 of M7
(0.064 um). The 1,606 pins span 1,605 x 0.192 = 308.2 um centred on the
edge, which leaves about 22 um at each end of a 353 um core. The test pins,
the resets and ``clk`` are on the south edge, with ``clk`` on the centre
line.

=================================  =========  ==============================
north pin group                    pins       position from the first pin (um)
=================================  =========  ==============================
slice 0, request then response     98 + 130   0 to 43.6
slice 1                            228        43.8 to 87.4
memory request                     73         87.6 to 101.4
memory response                    521        101.6 to 201.4
invalidation                       100        201.6 to 220.6
slice 2                            228        220.8 to 264.4
slice 3                            228        264.6 to 308.2
=================================  =========  ==============================

The 512-bit read data lands in the middle of the edge over the line buffer,
and the invalidation pins sit just east of it over the slot region.

================  ==========================  ===========================================================
region            place                       contents
================  ==========================  ===========================================================
north band        full width, about 20 um     request registers, response queues and output registers
                  deep                        under each slice, memory request registers and the
                                              registered valid, tag and error of the memory response
line-buffer pair  middle, under the memory    the two 64x256 macros as a mirrored pair with their pins
                  response pins               facing one shared channel of 18 um (12 um up to release
                                              1.1), and the walk engine
slot region       middle, under the           slot flops and compare, the message register and its
                  invalidation pins, fenced   copies, and the gates that select one slot's fields for
                                              the walk engine, memory port and response ports
slot state        east side of the fence,     the three 128x64 macros, pins facing the fence
                  stacked at the east edge
centre south      centre, north of the        lookup arbiter, set index, result stage, install queue,
                  south band                  sweep counter
south band        full width, 84 um deep      the 16 directory macros, banks 0 and 1 from the west edge
                                              and 2 and 3 to the east edge, each bank two mirrored pairs
                                              with its compare and ECC in each pair's channel
south edge        pins                        test pins, resets and ``clk``, with the TAP and BIST
                                              control beside them
================  ==========================  ===========================================================

The bands leave 176 - 20 - 84 = 72 um for the middle, which holds the 46.8 um
line-buffer macros. The directory macros take 16 x 16.72 = 267.5 um of the
width, so 85.5 um remain for the eight pair channels and the centre gap. The
north band holds about 3,170 flops (four queues of 4 x 135 bits, four 135-bit
output registers, four 96-bit request registers and the memory request
registers), about 1,160 um2 of scan flops in 353 x 20 = 7,060 um2. The 512
data bits of a returned line go from the pins straight into the line buffer
and take no flop in the band. The fence
holds the 48 x 127 = 6,096 slot flops and the 4 x 110 = 440 flops of the
message copies (about 2,460 um2 at 0.3645 um2 a scan flop) and the compare
logic.

The floorplan also puts into the fence every gate whose inputs come at least
half from the slots or from gates already taken, level by level for five
levels: the slot multiplexers of the walk engine, memory port and response
ports, and slot logic that synthesis names at the top. Each of them reads a
bit of every slot. Outside the exclusive fence they crowded its north and
west edges, and every slot bit crossed the edge (10,419 nets in route-2):
global routing had 4,116 congested gcells there and detailed routing left
1,233 markers. With the 10,476 gates inside, the fence grows to 110.4 x
72.1 um at the same 55% density, the slot-state macros move to the east edge,
and the same netlist routes with no marker (route-3, runs/signoff_second.rst).
Each macro has its pins on its left edge on M4,
so each mirrored pair puts one macro in MY orientation.

Placement density
^^^^^^^^^^^^^^^^^

Global placement aims at a cell density of 45% outside the fence
(``place_density``). The cells outside the fence take 29% of the free core
there when they are placed, and the placer packs cells up to its aim and no
further. At the earlier aim of 62% it drew them round the centre and left
the area west of the line buffer, between the north band and the directory,
with taps alone. In run route-4 the 90 x 73 um west of x = 92 um held
252 um2 of cells (4%), while the north band reached 88% in its densest 10 um
column at global route. No macro, halo, blockage or region keeps logic out
of that area. By global route the cells in the north band grow by a third,
mostly hold buffers on the port inputs, so the aim is the old one divided by
that growth, 0.62 / 1.35 = 0.46, rounded down. The fence keeps its cells at
55%, and the placer raises the aim inside it to what they need.

Few nets lead into the north-west. Only the 456 pins of slices 0 and 1 lie
above it. Their request registers feed the lookup and the slot allocation in
the centre, and their response queues load from the response bus that the
walk engine, the slots and the slot-state macros drive for all four ports. A
region for those two slices would stretch each of these buses by about
100 um, so their ports are left free. The compare and ECC of banks 0 and 1
sit in their pair channels, and the lookup at the centre south, as planned.
At 45% the request copy and parts of the walk engine and memory port move
into the north-west, which then holds 1,320 um2 (20%), and the north band's
densest column falls to 72% at global route (run density-1,
``runs/place_northwest.rst``). The 43 um at the west edge of the middle band
stay empty, since no net leads there.

.. figure:: images/placed_density.png

   Cell density of the placed layout in 10 um bins, run route-14 (the
   first picture of this aim, run density-1, is in the run record). Macros
   read as full bins, and the fence is the outlined rectangle east of the
   line buffer.

``make density-picture`` draws this picture of your own placed layout into
``build/tinian_ptw/placed_density.png``.

Clocking
--------

``clk`` enters at the centre of the south edge, in the gap between banks 1
and 2. The tree builder balances the flops and the clock gates. Every clock
gate is an ``ICGx2`` in SLVT in the layout (the netlist's ``ICGx1`` in RVT,
sized before the tree is built), and the tree's roots, which also head each
gated branch, are ``BUFx12f``: a weak gate driving a large root buffer put
the slot request gates up to 257 ps ahead of their registers, and their
enables missed at 869 ps (``runs/closure_1150.rst``). The macro
clock pins are connected to the register tree after it is built, next to the
registers that drive and capture each macro, through a buffer beside the
tree net that feeds it. The feed is chosen among the tree nets within
120 um so that the macro's clock lands at its aim, from a delay model of the
feed (the last buffer, each buffer before it and the wire), and a buffer
stands at least every 60 um, the last beside the clock pin, so that the
pin's slew stays that of a short wire. The directory and slot-state macros
aim 10 ps ahead of the mean arrival. The line-buffer pair aims 10 ps ahead
as well, inside a window of 30 ps to 0 ps ahead, because its data pins are
written from the memory response pins with a 0 ps minimum input delay. The port
register aim passes by the memories' clock pins, so the pair keeps the
feed's aim. Before release 1.1 it took them for port registers and buffered
them back to the mean (``runs/line_buffer_clock.rst``). Each of the 512 data
bits then gets one delay cell, HB1xp67 to HB4xp67, the smallest that meets
hold at SS and FF with 8 ps in hand and that setup at SS allows, put in by
the clock tree stage before general hold repair, which reads wires a little
worse and would otherwise resize the port buffers ahead of the bits into
delay cells as well. ``make intake-report`` counts them.
Because sign-off holds the port registers within 47.6 ps of the mean arrival over all ``clk`` sinks, the tree
aims the north band and the message register copies at the mean arrival, not
ahead of it.

The tree is aimed on estimated wires. On the routed layout the ECO delays the
clock of each leaf group whose registers capture a path with less than 10 ps
of setup slack at SS, by one buffer in front of the group's clock pins, as
far as the group's own launch paths keep 5 ps, its data pins keep the ECO's
4 ps hold floor at FF, and the group stays within 25 ps after the mean
arrival, inside sign-off's 43.5 ps bar at 869 ps. It does so once on the
routed wires and once more after its first reroute. On run b2 this closed
the memory response tag's paths into the take queue, whose port registers
sat within a few ps of the mean but whose paths from the pins were 166 um
long.

Power grid
----------

=======  ====================================================================
layers   use
=======  ====================================================================
M1, M2   rails on each cell row
M5, M6   straps over the core at the stock 5.4 um pitch, with the macros' M4
         supply pins joined to the M5 straps that cross them
M7       sparse straps that join M6 to M8, shared with signal routing, and
         the added local straps over the macros that the straps list names
M8, M9   power-only meshes of 2.0 um straps, VDD and VSS alternating, with
         the bumps on M9
=======  ====================================================================

Signals route on M1 to M7. The 2.0 um limit is the maximum width of M8 in the
technology LEF. Why the 15% that the analysis adds to M8 and M9 covers their
thinning in polishing is shown under Polishing derates below.

Bumps sit on a 50 um pitch with VDD and VSS in a checkerboard. The grid
script places whole pitches centred on the die. Any die from 350 to 400 um
wide and 150 to 200 um high holds 7 columns by 3 rows, 21 bumps, of which 11
are VDD and 10 VSS.

Top meshes
^^^^^^^^^^

M8 and M9 carry no signals, so their pitch costs no routing tracks and is set
by the drop alone. Each layer is filled as far as the spacing rule allows,
which is 1.0 um between lines wider than 1 um.

=====  ============  ==============  =========  ===============  =========================
layer  width (um)    spacing (um)    pitch      share of a net   sheet of a net (ohm/sq)
=====  ============  ==============  =========  ===============  =========================
M8     2.0           1.0             6.0        33%              0.389 x 6.0 / 2.0 = 1.17
M9     2.0           1.125           6.25       32%              0.409 x 6.25 / 2.0 = 1.28
=====  ============  ==============  =========  ===============  =========================

The pitch is the distance between two straps of one net. The M9 pitch is the
bump pitch over 8, so that each bump column has a VSS strap 1.5625 um to its
west and a VDD strap 1.5625 um to its east, and a bump always lands between
the two straps of one pair. The earlier mesh of 1.6 um straps at 10.8 um (M8)
and 12.5 um (M9) gave 2.62 and 3.20 ohm a square for each net. That missed the
limit on both rails, and the record is in ``runs/ir_place.rst``.

Feed points
^^^^^^^^^^^

A bump's pad is about 16 um across and is joined to every strap of its net
that lies wholly under it. At the M9 pitch above, that is two straps a bump,
one 1.5625 um and one 4.6875 um from the bump's centre. On thin M9 a single
feed point a bump overstates the drop by a third to a half (run ir-3 in
``runs/ir_place.rst``). Each strap is therefore fed over the 16 um under the
pad by 8 points 2.0 um apart, each a square of the strap's width. That gives 176 VDD and 160 VSS points. The floorplan writes
one line a strap under a bump to ``bumps.txt``, and ``make feed-points``
turns that into ``signoff/tinian_ptw.bumps.toml``, which the sign-off
configuration includes and the drop analysis reads.

Drop analysis
^^^^^^^^^^^^^

``make power`` simulates the testbench's power-virus run on the final
netlist, from the start of the virus phase, and the timer turns that
activity into the power of every instance with the extracted wires of the
typical corner. ``make ir`` then loads each instance with 1.25 times its
power, adds the SRAM figures of the specification to each memory first, and
solves each rail at the typical corner with the bumps as the only sources.
It must hold each rail within 3% of 0.7 V, which is 21 mV. The block is one
level fed straight from the bumps, so the whole 21 mV belongs to it.

In the power-virus run each request port issues every cycle, the directory
hits in all banks, memory returns a line every other cycle with alternating
data, and an invalidation every cycle matches half the walks. Those messages
name level 1 only, because a message that names a directory level starts a
sweep and the directory would stop hitting.

==================  ========================  ============
SRAM current        derivation                value
==================  ========================  ============
directory           16 x 3.0 mW               48.0 mW
slot state          3 x 1.5 mW                4.5 mW
line buffer         2 x 2.5 mW                5.0 mW
current at 0.7 V    57.5 mW / 0.7 V           82.1 mA
at 1.25 times       82.1 x 1.25               102.7 mA
per VDD bump        102.7 / 11                about 9.3 mA
==================  ========================  ============

The directory draws 48 of the 57.5 mW in the south band, so the bumps over it
carry more than this average. The SRAM figures are added to the power that
the memory models' own Liberty gives, as sign-off does. The models give
about 3 mW a macro whatever its size (62.3 mW for the 21 on route-4), so the
SRAMs count about twice over. That errs high and is kept, and the IR report
says so in its header.

The resistances are those of the platform's wire settings, with M8 and M9
taken from the extraction rules and raised by 15%.

=====  ==============================  ===================  ============
layer  rules (kOhm/um at 0.04 um)      ohm a square         analysis
=====  ==============================  ===================  ============
M8     8.44656e-3                      0.338                0.389
M9     8.89465e-3                      0.356                0.409
=====  ==============================  ===================  ============

The layer values are per micron at the minimum width, in the units of the
platform's Liberty files (kOhm and um). The analysis reads the memories'
Liberty first, so that the session has those units. Sign-off's own drop
check runs at 1.0 times the power and takes 0.401 ohm a square for M8 and M9.

To analyse another layout, give ``make ir`` its database and instance
powers (``IR_DATABASE`` and ``IR_POWER``). The analysis writes
``build/tinian_ptw/ir/ir.rpt`` with the worst pin of each rail, the hot tiles
of 25 um, the margin below, the derate of each added strap and the largest
currents in M7 to M9. ``make ir-maps`` draws the drop map of each rail from
that run into ``doc/images/ir_vdd.png`` and ``doc/images/ir_vss.png`` with
``flow/ir_map.py``, on one scale from 0 to 21 mV with the aim marked, each
memory in the colour of its worst pin, the added straps outlined in white and
the feed points dotted.

Margin for the estimates
^^^^^^^^^^^^^^^^^^^^^^^^

Three inputs of the analysis are estimates: the memory models, which are
typical-only abstracts, the SRAM power figures, and the activity of one
simulation run. The drop is linear in the load, so each can be bounded by
the part of the drop that it carries. The analysis keeps a margin for those
that its load does not cover already, and you must bring every 25 um tile
below 21 mV less that margin, which is the aim.

=========================  ==================================================  ==============
estimate                   how it is covered                                   margin
=========================  ==================================================  ==============
stated SRAM power          counted about twice, 57.5 mW stated and 62.3 mW     none
                           from the models, so the analysis holds for
                           memories that draw up to 2.08 times the figure
typical-only SRAM models   the analysis runs at the typical corner at which    none
                           they are characterized, and their power is in the
                           double count above
activity, seed of the run  measured: seeds 1 to 4 give the same logic power    0.10 mV
                           within 0.04 mW, and the drop of every pin moves by
                           at most 0.10 mV from seed 1 to seeds 2 and 3
activity, glitches         the simulation has zero delay and counts no         worst drop of
                           glitches, so the analysis solves once more with     that solve,
                           25% of the power of every cell outside the          2.27 mV on
                           memories and the clock tree, and takes the worst    route-4
                           drop of that solve
total on route-4           2.27 mV + 0.10 mV                                   2.37 mV
=========================  ==================================================  ==============

The 25% is an allowance, not a measurement, because the netlist has not
been simulated with delays. The clock tree's buffers and gates are left out
of it, because their nets switch exactly as simulated. On route-4 the glitch
load is 4.12 mW and its worst drop sits on the port buffers at the north
edge (VSS, 171.6, 180.4). The margin takes that worst drop for every tile,
which errs high elsewhere. The analysis works the margin out on each run and
marks each tile above the aim in the report. On route-4 the aim is
21 - 2.37 = 18.63 mV (2.66%).

The abstract memories leave one thing unbounded: the analysis spreads each
memory's current evenly over its supply pins, while a real SRAM draws most of
it in its periphery. No figure for that is available, so it stays outside
the margin, and the double count is what covers it.

Polishing derates
^^^^^^^^^^^^^^^^^

Copper thins in polishing by dishing, which grows with line width, and by
erosion, which grows with the metal density around the line. The analysis
takes these figures from the reference documents.

==============================================  ==============  ===========================================================
figure                                          value           source
==============================================  ==============  ===========================================================
width at which dishing starts                   about 10 um     "Chemical mechanical planarization overview", the
                                                                paragraph on dishing
dishing of a 100 um line, 30% over-polish       over 50 nm      the same paragraph, for a 100 nm target thickness
growth of dishing with width                    logarithmic     "Modeling CMP for copper dual damascene interconnects",
                                                                the copper-dishing model and its Figure 5
erosion at 50% density, 30% over-polish         20 to 40 nm     "Chemical mechanical planarization overview", the
                                                                paragraph on erosion
density window that fill keeps each layer in    30 to 70%       the same document, the paragraph on dummy fill
thickness spread without fill, with fill        50 nm, 15 nm    the same paragraph
planarization length of a stiff pad             3 to 5 mm       the same document, the paragraph on planarisation
                                                                efficiency and length
==============================================  ==============  ===========================================================

The kit gives no metal thickness, so the analysis takes the 100 nm film of
the overview's example for every layer. The extraction rules give the
nominal thickness, and a line can lie half of the spread below it. A strap
of width *w* in a layer of density *ρ* around it loses

  *h* = *h*\ :sub:`D`\ (*w*) + *s*\ (*ρ*) / 2

with *h*\ :sub:`D` = 0 up to 10 um and 50 nm x log10(*w* / 10 um) from 10 to
100 um, and *s* = 15 nm for 30% ≤ *ρ* ≤ 70% and 50 nm outside the window. Its
resistance is raised by

  *d* = *t* / (*t* - *h*), with *t* = 100 nm.

The analysis refuses a strap wider than 100 um, for which there is no
figure. It measures *ρ* on the strap's layer, signal wires and supply
straps alike, over the straps of each line of the list grown by 50 um on
every side and kept within the die. That 100 um neighbourhood is far shorter
than the planarization length, so that a sparse patch shows as isolation
instead of being averaged over the block. The analysis narrows each added
strap about its centre line to *w* / *d*, which raises its resistance by *d*
in the solver, and lists *ρ*, the loss and *d* of each line in the report.
It refuses a straps list that names a strap the layout does not hold, since
that strap would go into the solve without its derate.

The M8 and M9 meshes are covered by the 15% of the specification. Their
2.0 um straps are a fifth of the width at which dishing starts, so
*h*\ :sub:`D` = 0. Both nets together fill 67% of M8 (2 x 2.0 / 6.0) and 64%
of M9 (2 x 2.0 / 6.25), inside the 30 to 70% window, and the meshes are the
same over the whole block. Their loss is at most 7.5 nm of 100 nm, a derate
of 1.08, below the 1.15 that the analysis applies. A top-layer strap wider
than about 13 um, or a top layer outside the window, would take more than
15%. Erosion grows with density (20 to 40 nm already at 50%), so the meshes
must stay inside the window if their pitch is ever tightened.

Hot spots and added straps
^^^^^^^^^^^^^^^^^^^^^^^^^^

Read the report's hot tiles against the aim, then the drop map and the
global route's congestion of M6 and M7 at each tile above it, and clear the
tile at its cause:

* where the current of a macro has too few ways up to M8, add local straps
  on M6 or M7 over it in ``flow/tinian_ptw/straps.txt``, which brings new via
  arrays to M6 and M8 with each strap;
* where the drop sits on clock buffers or dense logic in the cell rows,
  spread the buffers or the logic instead, because straps there cost the
  tracks that the north band lacks.

Each line of the straps list gives an instance pattern, a layer, the width,
spacing and pitch of a VSS and VDD pair, and the offset of the first strap's
centre from each macro's west or south edge. The grid script lays each
pattern's straps in a macro grid of their own and joins them to the layers
above and below with the core grid's cut pitches. A strap over a macro takes
the place of the core grid's strap on that layer over it, so the list gives
all the straps of that layer there. The list is a floorplan input, so every
change to it rebuilds the layout, and timing and routing must be checked
again after it.

On route-4 with no added strap, no tile is above the aim. The worst, VSS on
the slot-state memories at the east edge, is 18.42 mV, 0.21 mV below it.
That is less than the allowance's own uncertainty, since each 5 points of
allowance move the aim by 0.45 mV. The three memories draw 16.8 mW at
1.25 times, and their current reached M8 through the one M7 pair of the
core's 21.6 um pitch that crosses the stack. The routed layout has no signal
wire on M6 or M7 over the stack, so the list adds three M7 pairs over each
memory, at 6.25 um from 1.5 um, which cost no track that a signal used.

=======================  =====  ===========  ===========  ========  ===========
pattern                  layer  width (um)   pitch (um)   density   derate
=======================  =====  ===========  ===========  ========  ===========
``^u_slot_state\..*``    M7     0.544        6.25         9%        1.333
=======================  =====  ===========  ===========  ========  ===========

The straps lie in an 8 to 9% neighbourhood of M7, well below the window, so
they take the isolated loss of 25 nm and a derate of 1.333. With them the
slot-state tiles fall to 16.12 mV on VSS. The straps take two more M7 pairs
than the core grid had over the 70 um of the stack, about 52 of its 261 M7
tracks, and none in the north band, and M6 is unchanged. The record is in
``runs/ir_straps.rst``. The maps below are those of run a10, the layout of
release 1.2, drawn by ``make ir-maps`` at 952 ps and ``make ir-maps
GRADE=1150`` at 869 ps, whose virus draws 9.5% more and whose SRAM power is
the faster grade's.

.. image:: images/ir_vdd.png
   :alt: VDD drop map of run a10 at 952 ps, worst 15.90 mV (2.27%) at slot-state memory 0 (350.3, 99.4) um

.. image:: images/ir_vss.png
   :alt: VSS drop map of run a10 at 952 ps, worst 17.10 mV (2.44%) at directory bank 0, way 1

.. image:: images/ir_vdd_1150.png
   :alt: VDD drop map of run a10 at 869 ps, worst 17.40 mV (2.49%) at slot-state memory 0

.. image:: images/ir_vss_1150.png
   :alt: VSS drop map of run a10 at 869 ps, worst 18.71 mV (2.67%) at directory bank 0, way 1


The next tiles are the two ends of the directory on VSS (17.1 mV), which
the memories dominate, and short row pieces between macros that hold clock
leaf buffers or dense logic, at the top of the gap between ways 2 and 3 of
directory bank 2 and between the two line buffers (14 to 17 mV, depending on
placement). If one of these rises above the aim on a later layout, add M7
pairs over the end ways of the directory, or spread the cells of those rows.

Threshold voltage
-----------------

Cells are LVT and RVT by default. SLVT is used only on paths whose slack
needs it, and it must stay at or below 25% of the cells. Repair at the
layout tool's high effort, which the 869 ps grade needs, used SLVT on cells
with 35 to 150 ps of slack in hand and reached 26.3%, so each repairing stage
ends by giving SLVT cells with more than 40 ps in hand their LVT twin until
SLVT is at most 22%.

Spare cells and the identification code
---------------------------------------

The block is hardened once and placed four times in the GPU, so after hand-off
it can change only by a new layout or by a change of metal and vias. The
layout therefore carries spare cells for small logic fixes, and the TAP
identification code sits in tie cells whose outputs a change of metal can
swap.

Identification code
^^^^^^^^^^^^^^^^^^^

Bit 0 of the code is 1 and is tied in the RTL. Each of bits 31 to 1 has a
pair of kit cells in ``ptw_id_cells``, a ``TIEHIx1_ASAP7_75t_R`` and a
``TIELOx1_ASAP7_75t_R``, and the bit's net leaves one of them. The ``IDCODE``
parameter of the release picks the cell, and a value with bit 0 at 0 stops
elaboration. The capture stage of the IDCODE register reads the wrapper's
outputs, so synthesis cannot fold the code into it, and both cells of a pair
stay in the netlist. The floorplan places the 31 pairs side by side, eight
to a row on every second row, in one fixed cluster just above the directory
and west of the channel between banks 1 and 2, 1.4 um clear of the channel's
halo. The clock trunk leaves ``clk`` through that channel, so a change of the
code reroutes no wire beside it. The pairs and their nets are kept through
every repair.

Spare cells
^^^^^^^^^^^

The spare groups are added after the first global placement and before the
chains are stitched. A group holds the cells below, enough for a few bits of
a 2:1 select, a 4-bit compare or a counter bit with its flop. The gates sit in
one row and the flops, tie, inverters and buffers in the row above, and the
group is fixed in place.

=====================  =====  ==================================================
cell                   count  use
=====================  =====  ==================================================
NAND2x1, NOR2x1        3 + 3  selects, enables, compare reduction
AOI22xp5, OAI22xp5     2 + 2  2:1 selects with an enable
XOR2xp5                2      compare and count bits
INVx1, BUFx2           3 + 2  polarity and drive
SDFHx1                 2      a register bit, scanned and clocked
TIELOx1                1      ties every spare input low
=====================  =====  ==================================================

Groups stand on a 35 um grid over the standard-cell area, and one more group
stands in each 35 um square of the slot fence and of the north band, where the
invalidation compare, the port registers and the response queues would take
most fixes. Rows that macros cut shorter than 25 um are passed over, because
the pin channels of the directory and the line buffer hold the memories' input
logic and the channel at the south centre holds the TAP and the clock root.
That leaves 25 grid groups, 6 fence groups and 10 north-band groups, 41
groups of 20 cells, which is 820 cells and 89.7 um2 (runs b1 and b2). With the 62 tie
cells of the code they are 1.0% of the cells.

Spare gates and their tie cells are kept through every repair, so that
buffer removal and sizing leave them in place. Spare flops are not, since the
tree builder stops on an untouchable flop. They take the register tree's
clock and ``scan_en`` when they are made, only their data input is tied, and
the stitch puts them on the chains like any other flop. The chains stay 16,
balanced within one flop. A fix that uses a spare flop rewires its data input
and its output alone, and the flop keeps its clock leaf and its chain place.

Metal-only change
^^^^^^^^^^^^^^^^^

Each change is a committed Tcl file under ``eco/``, named ``NN_name.tcl`` and
applied in name order on the routed database of the release, so a clean
rebuild of any commit gives the layout that was handed off and a later change
carries the earlier ones. A change of the identification code is one such
file that holds the new value. Before any change, the flow holds the rebuilt
release database to the checksum of its cells and placement that the release
committed (``eco/release_cells.sha256``) and stops on a difference. It then
reconnects the nets of the change to tie or spare cells, routes only those
nets, on M1 to M3, with every other net's wiring held as it was, and writes a
new layout.

A change may rewire the pins of spare cells and of tie cells, move a net from
one cell of a tie pair to the other, remove the old wires of the nets that it
changes on any layer, and add wires and vias on M1 to M3. It may not add,
remove, resize or move a cell, touch the clock tree, a power net or the wires
of any other net, or add a wire above M3. Sign-off's frozen comparison, in a
configuration of the change's own, holds the changed layout to the release
(base layers, pins, pin order, outline and clock tree), and the flow's own
net comparison holds every other net's wiring to the release. The release's
router took the bit nets of the code up to M6 on their way from the tie
cluster to the TAP, so a change of the code removes wires and vias there. The equivalence proof compares the changed netlist with the RTL as the
change leaves it, and the rest of sign-off, timing at every corner included,
runs on the changed layout, since the new wires load their neighbours.

Protocol models
---------------

The invalidation, poison, refetch, install and sweep rules are model-checked
before the slot and walk RTL is written. A message model checks that no
state receives a message it does not expect, that no response or installed
word is older than the messages before it, that permissions come from one
version of each entry on the path, and that no walk deadlocks. A pipeline
model follows the lookup, buffer read, take and commit stages cycle by cycle
with the tables, the take queue, the line generation and only the bypasses
stated here. Four of the rules under
Invalidation, poison and sweep carry most of the safety: the higher restart
level, the drop of held frames at each match, the valid bits of the queue
entries and the permissions stored with each frame. The message model keeps
each of them as a constant, so that setting one to its unsafe value shows
whether the checks catch it. Each counterexample is a testbench
case. ``make model`` runs the models outside CI, and ``model/README.rst``
gives their sizes, results and what they leave out.
