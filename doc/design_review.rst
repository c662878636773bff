Design review
=============

The architecture was read twice against the requirements by readers who had
no part in writing it, each working concrete cases through it step by step.
The table keeps every fault that a case could show, what was changed, and the
test or run that covers it. Rows R1 to R14 come from the first reading,
rows S1 to S5 from the second, and rows L1 to L4 from a reading of the line
intake, in which every returned line passes through the line buffer. The test names are runs of the top-level
testbench (see the verification guide), and "unit" names a unit test under
``tests/unit``.

A reading of the architecture's section on the 1.15 GHz grade gave rows G1
to G5, whose fixes are part of release 1.2; an RTL change made for that grade
would add a row of its own here, with its review and pipeline model run.

A later reading took the architecture's part on spare cells, the
identification code held in tie cells and metal-only changes of the hardened
block, and worked the same kind of cases through it. It showed four serious
faults and one minor one, rows E1 to E5. Their fixes are part of the
architecture, and their last column names the check that shows each fix on
the layout with spares or on a changed layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A request registered in cycle 8 reads the directory in cycle 10. A
       message masking level 3 is registered in cycle 10. In cycle 11 the
       slot shows no level passed, and the sweep starting in cycle 11 is too
       late for the read of cycle 10, so the walk uses a stale pointer.
     - serious
     - From its handshake until its lookup resolves, a walk counts as having
       used levels 5 to 2, so the message poisons it and it restarts at
       level 5.
     - ``test=races``: a matching message in each cycle of a lookup; the
       pipeline model
   * - R2
     - Bank 0 hits at level 2 and banks 1 and 2 miss. A message masking
       level 4 covers the page. The walk must reread its level 4 entry, whose
       table frame it never held, and the directory misses during the sweep.
       The accumulated permissions had no place in a directory word.
     - serious
     - The slot records the frame of every level that hit, with a held bit
       each, and restarts at the affected level only when it holds that
       frame, otherwise at level 5. A directory word keeps the permissions
       accumulated from level 5 through its entry.
     - ``test=races``: a poison after each hit pattern, restart reads and
       permissions against the reference model
   * - R3
     - A message and a leaf line for the matching walk arrive together. The
       idle engine takes the line by the bypass while the compare sets the
       poison, so a stale response is sent. A pointer read before the message
       enters the install queue and lands after the sweep.
     - serious
     - The engine commits a line one cycle after taking it and squashes it
       if the slot was poisoned in between or is poisoned in the commit
       cycle. A sweep flushes the install queue, including an install of its
       first cycle, and no install is made while it runs.
     - ``test=races``: a message and a matching line in the same cycle and
       one cycle apart at every level; the pipeline model
   * - R4
     - ``rsp0_ready`` is low from cycle 100 to 300. A walk queues its leaf in
       cycle 120 and frees its slot. A level 1 message covering its page is
       compared with the slots only, and the stale leaf leaves in cycle 301.
     - serious
     - A walk keeps its slot until its response handshake. Queue entries
       carry the slot number and are cleared by a poison. A response already
       valid at its port stays valid and is ordered before the message.
     - ``test=races``: back-pressure, then messages against queued, parked
       and valid responses
   * - R5
     - With a two-flop synchronizer the synchronous resets act two to three
       edges after ``rst_n`` falls, so a port can take a transfer while the
       logic behind it is being reset.
     - serious
     - The internal reset and the gating of every ready and valid output come
       from the same synchronizer register, so they assert on the same
       edge. See S3 for why the assertion is synchronized too.
     - ``test=resets``; the four-state reset simulation
   * - R6
     - A read is in flight when the core is reset. A new walk takes the same
       slot, and the old line is taken as its level 5 entry.
     - serious
     - A line must return within 4,096 cycles of its read, and the block
       makes no read in the first 4,096 cycles after a core reset, so every
       old line has returned, and is dropped, before a new walk reads. The
       memory tag also carries an epoch bit that toggles at each core reset.
     - ``test=resets``: core reset with reads in flight whose lines return
       afterwards, and two core resets a few tens to a few hundred cycles
       apart with the old lines returned after new walks took their slots
   * - R7
     - Port 0 is back-pressured and its queue is full. A configuration read
       waits in the invalidation register with ``inv_ready`` low, and 20
       invalidations are refused.
     - serious
     - Port 0 has its own configuration answer register ahead of the queue,
       and ``inv_ready`` falls only for a second read before the first is
       answered.
     - ``test=config``: reads under back-pressure with a message every
       cycle
   * - R8
     - In the sustained workload, walks complete in consecutive cycles and
       each single-port state memory needs a read for a response and a write
       for the next walk in the same cycle.
     - serious
     - Tag, port, context and permissions are flops. The memories hold
       table frames and held responses only, each takes one access a cycle
       under a fixed priority, and a lost resolve write only clears a held
       bit.
     - an assertion in the slot-state unit (one access per memory per
       cycle); ``test=sustained``
   * - R9
     - 6 + 500 + 4 + 2 cycles meet the 512-cycle limit exactly, and a
       10,000-cycle window gives 8.22 or 7.81 cycles a walk from the same
       RTL.
     - serious
     - The budget is 5 + 500 + 3 + 1 cycles, and the interval is measured
       over whole turns of the slots (64 x m completions, m at least 8).
     - ``test=sustained``: figures ``walk_interval`` and ``walk_slots``
   * - R10
     - Lookup cycle 3 carried a Hsiao syndrome over 125 bits, the zero
       detect, 210 um of wire and the select, about 950 ps of 952.
     - serious
     - Each way's syndrome is computed in cycle 2 beside the tag compare,
       and each bank registers one clean-hit bit, so cycle 3 carries only
       the wire and the select.
     - placed timing at SS, lookup stages in the run records
   * - R11
     - The core was sized from synthesized area only, so the routed layout
       would read 65.5 to 68.3%.
     - serious
     - The outline is sized for the placed and routed area and fixed from a
       routed trial.
     - the floorplan check on the placed and routed layout
   * - R12
     - M8 straps of a few microns break the 2.0 um maximum width of M8.
     - minor
     - M8 and M9 straps are at most 2.0 um wide, and their pitch is set from
       the drop.
     - sign-off DRC; the IR analysis at 1.25 times the virus power
   * - R13
     - A pin pitch of 0.21 um is on neither the M5 nor the M7 tracks.
     - minor
     - Pins alternate between M5 and M7 at 0.192 um.
     - the floorplan check (pin sides and layers); sign-off routing
   * - R14
     - Port registers reached first by the clock trunk sit more than 47.6 ps
       ahead of the mean arrival and fail the port-skew bar.
     - minor
     - The tree aims the port registers, the invalidation register included,
       at the mean arrival.
     - sign-off clocks check; the skew and insertion report
   * - S1
     - A walk passes a read-only level 3 entry and reads its leaf. Software
       makes the entry writable and invalidates level 3. The walk restarts
       at level 3 from its held frame, but its single permission field still
       holds the old restriction, and clearing it would drop those of levels
       5 and 4.
     - serious
     - Each held frame is stored with the permissions accumulated above it,
       and a restart reloads them.
     - ``test=races``: permissions above the restart level, against the
       reference model
   * - S2
     - A poisoned walk waits for its leaf line. A second message masking
       level 2 matches it and would lower its restart level to 2, whose frame
       came from the replaced level 3 entry.
     - serious
     - A walk that is already poisoned keeps the higher restart level, and
       each match drops the held frames below the restart level.
     - ``test=races``: two messages against one waiting walk; the pipeline
       model; the slots unit test
   * - S3
     - Only this block is reset. An asynchronous assertion drops
       ``req0_ready`` inside the setup window of the slice's flops, so the
       slice may lose or repeat a miss. No timing check covers that edge.
     - serious
     - Both the assertion and the release of ``rst_n`` are synchronized by
       two clk registers, and the internal reset and the port gating come
       from the second. The minimum reset is 4 clk edges.
     - ``test=resets``: outputs change only on clk edges; reset at its
       minimum length
   * - S4
     - Slot 5 waits in the port 0 queue. A message restarts it, its queue
       entry stays, and the refetched response is queued again. The first
       entry answers and frees the slot, and the second then answers for the
       next walk in that slot.
     - serious
     - Each queue entry has a valid bit that a poison clears, and the port
       skips cleared entries.
     - ``test=races``: a poisoned queued response answers once; the response
       port unit test
   * - S5
     - The select of the BIST muxes is held by case analysis in func and
       mbist, so its paths to about 2,950 macro inputs are timed only at the
       10 ns of shift. March C- starting in the cycle after the select rises
       would lose writes in distant macros.
     - serious
     - Every memory stays idle and every port not ready for 16 clk cycles
       after each change of the select, which covers the 10 ns that shift
       mode checks.
     - shift-mode timing of the select paths; ``test=bist``
   * - L1
     - In the sustained workload the slots are admitted one a cycle, so their
       lines return one a cycle 500 cycles later. Each arrival writes both
       single-port line-buffer macros, so no take can read until the burst
       ends, and the turn grows to about 560 cycles. Poisoned refetches can
       keep arrivals in every cycle, so a waiting line is never taken.
     - serious
     - The memory port never issues a read in the cycle after a read, so with
       a fixed round trip every take reads in the cycle after its line. With
       a varying round trip, lines wait in a take queue in arrival order, and
       the wait from the pins to the buffer read is at most
       4 x ``WALK_SLOTS`` - 2 cycles (190 at 48 slots).
     - ``test=sustained``: turn at most 512 (510 measured) and, in its
       saturated part with round trips of 2 to 160 cycles, the wait bound
       and one read a walk; the issue rule and the wait bound are checked in
       every run; ``test=virus``; the walk engine and memory port unit tests
   * - L2
     - A line is at the pins in cycle 100 while a matching message is
       registered. The line passes the slot checks in 101, and the walk is
       poisoned in 101 and refetches. The take in 102 and the commit in 103
       fall outside a two-stage discard window, so the old leaf is answered
       after the message and the refetched line lands on the slot's next
       walk. A line that waits in the buffer meets the same fault.
     - serious
     - A line belongs to its walk's read until it commits. A poison in any
       cycle from its arrival to its commit clears the slot's ready bit and
       advances its generation bit, and a commit whose generation is stale is
       dropped.
     - the pipeline model with the read stage, whose check that no stale line
       commits fails when the generation compare is removed;
       ``test=races``: a message at every offset from two cycles before a
       line's arrival to two cycles after its commit, with the line read at
       once and with six lines arriving behind it; ``test=slots``
   * - L3
     - If the memory port stops issuing when BIST is requested, a walk with a
       level done never gets its next read and new walks keep arriving, so
       BIST never starts. If BIST starts once no read is in flight, March C-
       overwrites the frames of walks still in flight.
     - serious
     - BIST keeps its rule: the block stops taking requests and messages, lets
       every admitted walk finish with its reads and answer, and only then
       idles the memories and changes the select.
     - ``test=bist``: BIST requested with walks in their lookups and waiting
       for lines of levels 5 to 1 (43 in flight in the last run), every
       answer checked and BIST passing; the RTL check that an empty slot
       table leaves no line in the take queue or the read and take stages
   * - L4
     - The input budget of the memory response pins to the line buffer left
       out the macros' own clock advance, and an advance of 45 ps left 2.6 ps
       under the 47.6 ps that sign-off allows registers on port paths.
     - minor
     - The line-buffer macros are clocked at most 30 ps ahead of the mean
       arrival, which leaves about 360 ps for the path from the pins.
     - sign-off's clocks and port budget checks; the layout's clock report
       of the line-buffer macros against their window of -30 to 0 ps
       (``reports/cts_clocks.txt``); ``make check-routed``;
       ``make intake-report``. The routed layout shows that hold at FF on
       the data bits is not met by the wire at this advance, so they carry
       hold cells (``runs/line_buffer_clock.rst``)
   * - E1
     - The scan stitch gathers every scan flop by its cell type. Spare flops
       placed after global placement would join the chains with a tied or
       open clock and cut every chain that they sit on. A fix that later
       clocks a spare flop would then leave a functional flop on no chain.
     - serious
     - Spare flops take a leaf of the clock tree and are stitched like any
       other flop, with their scan enable on ``scan_en``. Only the data
       input is tied. A fix rewires the data input and the output alone.
     - ``make scan-sim``: all 16 chains shifted on the layout with spares;
       the chain balance in the floorplan check
   * - E2
     - The router of a metal-only change also moves neighbouring wires, the
       clock trunk among them, and tie pairs beside the TAP would sit in the
       channel where the trunk leaves ``clk``. Setting all 31 bits reroutes
       31 nets there and shifts the insertion delay under a top that was
       balanced to the release's views. Hold at FF, with 2.1 ps of margin,
       can then fail with no metal-only repair left.
     - serious
     - The tie pairs stand outside the clock channel. A change routes its own
       nets alone, on M1 to M3, and holds the wiring of every other net. The
       whole timing sign-off runs on the changed layout.
     - sign-off's frozen comparison and a whole sign-off run of the changed
       layout in ``make signoff``
   * - E3
     - A code given to make as an argument leaves nothing in the repository.
       A clean rebuild at the commit that the hand-off manifest names brings
       back the old code, and the next change is built without it.
     - serious
     - Every change, the code included, is a committed file under ``eco/``
       with its own sign-off configuration, and the changes are applied in
       order.
     - ``make signoff``: the changed layout rebuilt from committed files in a
       clean checkout
   * - E4
     - Routed databases are not committed, so the frozen comparison starts
       from a rebuild. After a tool update that moves a few cells, a change
       passes its comparison with the rebuild while its base layers differ
       from those of the release that was handed off.
     - serious
     - The release commits a checksum of its cells and their placement. A
       change first holds the rebuild to it and stops on a difference.
     - the change target refusing a rebuild with one cell moved (a case in
       ``tests/cases``)
   * - E5
     - A routed metal-only change in CI would add about 20 minutes of
       detailed routing to every landing.
     - minor
     - CI applies the change without routing and runs the equivalence proof
       and the TAP read of the code on that netlist. The routed change and
       its frozen comparison run in ``make signoff``.
     - the CI time in the run record
   * - G1
     - The port budgets were scaled to 40%, 50% and 45% of the period as if
       the specification set them so, but it gives 380, 475 and 430 ps, and
       the fabric hub's extra 95 ps is flight time that does not shrink with
       the clock. 45% was also below 430 / 952 (45.2%), which gave the block
       1.5 ps. Held in ps, the line intake has no window at 869 ps.
     - serious
     - The shares are a choice and the faster grade's requirement on the top
       level, stated in the design specification and the integration notes,
       each rounded up so that the block never gets more than its share
       (40%, 50%, 45.2%). The faster grade is offered with the shares alone,
       and the miss at budgets held in ps is written down with its
       arithmetic (the design specification, "The 1.15 GHz grade").
     - ``signoff/tinian_ptw_1150.limits.toml`` with the shares; the line
       intake's window at both grades in the design specification and
       ``make intake-report``
   * - G2
     - Sign-off measures port budgets from the mean ``clk`` arrival over the
       registers. Useful skew on internal registers moves that mean (3,300
       flops 20 ps late move it 4 ps), and with it every port path's
       reference, while the line-buffer pair's clock stays. At 869 ps the
       intake's window is a few ps wide, so skew added after the intake is
       sized takes back its setup or its FF hold, and moves the port
       registers' offsets.
     - serious
     - Useful skew is settled first, early and late in balance where it can
       be; the port registers are aimed and the line intake sized after it,
       at the clock tree stage, and both reports are read again on the final
       layout.
     - ``make intake-report`` and the port register check of ``make
       check-routed`` at both grades on the final layout, and sign-off's
       clocks check in both configurations
   * - G3
     - The re-based identification-code change was to be signed off only
       under the faster grade's limits, a file of the project's own, so no
       locked limit held the changed layout, which ships in the 1.05 GHz bin
       too.
     - serious
     - The change is signed off under each grade's limits in a configuration
       of its own (``signoff/tinian_ptw_id_change.toml`` and
       ``tinian_ptw_id_change_1150.toml``), each with its frozen table, its
       workload and its record row.
     - the change's two whole sign-off runs in ``make change-signoff`` after
       ``make signoff``: change-1050 and change-1150 on the 1.2 layout, both
       SIGNOFF PASS with the frozen comparison (``runs/release_1.2.rst``)
   * - G4
     - The rule for an RTL change at 869 ps held it only to the port cycles
       of the locked testbench and the netlist-to-RTL proof. A retimed
       invalidation compare, take or commit stage could then land without
       the pipeline model and without review, and the proof compares the
       netlist with the new RTL, not with the old.
     - serious
     - An RTL change keeps the specification's cycle rules (the compare in
       the cycle after a message is registered, the drop of any line not
       committed when its walk is poisoned), is made and run first in the
       pipeline model, and is reviewed as an architecture change before it
       lands.
     - for each RTL change of the grade: the pipeline model run and a row in
       this table, then the whole testbench and the equivalence proof
   * - G5
     - The section claimed that the walk rate in walks per ns rises with the
       clock. With a round trip fixed in time (476 ns, 548 cycles at 869 ps)
       a slot's turn is about 558 cycles, and 48 slots give the same walks
       per ns as at 952 ps. The locked bench answers in exactly 500 cycles,
       so it cannot show this.
     - minor
     - The throughput bar is stated for a 500-cycle round trip; with memory
       latency fixed in time the faster grade's walk rate equals the
       1.05 GHz grade's, and the integration notes say so.
     - the integration notes and the design specification; the bench's
       ``test=sustained`` run at each grade's period (sign-off's bench check
       in both configurations)
