First mutant run
================

The sign-off mutant check ran on the RTL of commit 85ee5d7 with the eleven
bench runs, in 4 minutes 27 seconds. It missed both bars:

::

  fail all: 76.667 % (at least 85), 23 of 30 caught (4 others proved equivalent)
  fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

.. list-table:: Survivors
   :header-rows: 1

   * - draw
     - place
     - likely reason, reasoned from the change and not traced in a simulation
   * - all
     - ``ptw_rsp_port.sv:185``, ``entry_valid_q == '0`` inverted in
       ``direct_ready`` of port 1
     - the commit then goes to the queue or is parked instead of straight to
       the output, which changes timing only; no run checks the 3-cycle path
       on port 1
   * - all
     - ``ptw_reset_sync.sv:29``, ``!rst_prev_q`` inverted in ``reset_start``
     - the epoch toggles in every reset cycle but one; no run returns a line
       of the old epoch after a reset of odd length
   * - all
     - ``ptw_mem_port.sv:253``, ``pending_valid[0]`` stuck at 0
     - a slow-path read racing a pending resolve write of level 1 is never
       made
   * - all
     - ``ptw_dir_bank.sv:101``, bank 3 ``scrub_ways_q[0]`` stuck at 1
     - a scrub in bank 3 also clears way 0; no run checks that way 0 of
       bank 3 still hits after a scrub of another way
   * - all, control (3)
     - ``ptw_slots.sv:308``, the lookup-phase test of the poison branch, in
       the logic of slots 1, 34 and 56
     - the mutant sits in one slot of 64, and no run poisons that slot in
       the states that tell the two arms apart
   * - all
     - ``ptw_slots.sv:397``, the reset value of ``wait_restart_q`` of slot 53
     - no run checks the first walk in slot 53 after a reset that follows a
       poison
   * - all
     - ``ptw_slot_state.sv:252``, bit 27 of the slow-path frame word
     - no restart reads a held frame with bit 27 set
   * - control
     - ``ptw_slots.sv:258``, ``restart_level_q > message.level`` inverted
       in slot 28
     - needs a second message against slot 28 while it waits
   * - control
     - ``ptw_dir_bank.sv:100``, bank 1 ``install_write`` stuck at 1 for way 3
     - installs in bank 1 also write way 3; no run then looks for an entry
       that way 3 held
   * - control
     - ``ptw_slots.sv:362``, ``commit_next`` stuck at 1 for ``parked_d`` of
       slot 46
     - no response of slot 46 is parked
   * - control
     - ``ptw_slot_state.sv:91``, ``commit_write_level == 3'd1`` stuck at 1
     - a commit write at level 2 or 3 also claims memory 0; only a collision
       with a pending level 1 or 4 word shows it
   * - control
     - ``ptw_rsp_port.sv:224``, the source term of ``load_data`` stuck at 1
       on port 0
     - the output data is loaded while nothing is offered and valid stays
       low; no run checks that the payload holds while valid is low, which
       the interface specification does not require

Most survivors need a race, a poison or a park in one particular slot. The
runs give the better tests that follow: the race cases repeated over every
slot (all 64 slots busy, each poisoned in each state), a back-pressure case
that parks a response in every slot, a scrub followed by hits in every way
of every bank, and a reset of odd length with lines of the old epoch. The
check stays in CI and in ``signoff/pending`` until they are written.

Mutant run at 48 walk slots
===========================

``WALK_SLOTS`` went to 48, so the check was run again on the unchanged RTL,
with the same draw. It still missed both bars with the eleven runs, with the
same survivors as before at their new places:

::

  fail all: 76.667 % (at least 85), 23 of 30 caught (4 others proved equivalent)
  fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

Each survivor was repeated from its ``.cmd`` file against new tests. The slot
mutants need a walk in one slot in a given state, so a twelfth run
(``+test=slots``) now puts a walk in every slot in turn and poisons it while
it reads, while it is queued or parked and at its port. The other tests went
into the runs that already cover their area: the response latency on every
port in the walks run, core resets of odd length in the resets run, and a
set filled in all four ways of every bank with one bad word in the directory
run. With these the check passes both bars, and the twelve runs take 7.7 s
together:

::

  pass all: 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)
  pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - all modules
     - 23 of 30
     - 28 of 30
   * - control logic
     - 13 of 20
     - 17 of 20

.. list-table:: Mutants caught by the new tests
   :header-rows: 1

   * - draw
     - place
     - caught by
   * - all
     - ``ptw_rsp_port.sv:163``, ``direct_ready`` of port 1
     - walks: the response of a lone walk on port 1 is valid 4 cycles after
       its line, not 3
   * - all
     - ``ptw_reset_sync.sv:29``, ``reset_start``
     - resets: after a reset of 19 edges the epoch bit does not toggle
   * - all
     - ``ptw_dir_bank.sv:101``, bank 3 scrub of way 0
     - directory: a level 5 entry that hit misses after the scrub of
       another way of its set
   * - all
     - ``ptw_slots.sv:275``, slot 1, ``phase_d``
     - slots: the restarted walk still compares as done, and a level 1
       message poisons it during its level 3 read
   * - all
     - ``ptw_slots.sv:78``, ``at_port`` of slot 39
     - slots: a message poisons the walk whose response is at its port
   * - control
     - ``ptw_slots.sv:225``, restart level of slot 28
     - slots: the second, lower message makes the walk restart at level 5
       instead of level 3
   * - control
     - ``ptw_dir_bank.sv:100``, bank 1 way 3
     - directory: a level 3 entry in way 3 is cleared once the install
       counter stands at 3
   * - control
     - ``ptw_slots.sv:329``, ``parked_d`` of slot 46
     - slots: the parked response of slot 46 is never sent
   * - control
     - ``ptw_slots.sv:215``, poison of slot 19
     - slots: a free slot and a response at its port are poisoned

.. list-table:: Survivors
   :header-rows: 1

   * - draw
     - place
     - reason
   * - all
     - ``ptw_mem_port.sv:219``, ``pending_valid[0]`` stuck at 0
     - a slow-path read of level 1 no longer waits for a resolve word that
       is still pending and reads level 5 instead. The walk then makes more
       line reads with the same response. The specification states that a
       slow-path read without its held bit reads level 5, so both
       behaviours meet it and no test can tell them apart
   * - all
     - ``ptw_slots.sv:78``, ``held_here`` of slot 29 decodes slot 25
     - slot 29 takes the held bits of slot 25's resolve writes. It shows
       only when slot 25 resolves with directory hits while slot 29 waits
       without those frames, and slot 29 is then restarted at such a level.
       No run makes that pair of slots, since a lower slot must be freed
       while a higher one waits
   * - control
     - ``ptw_slots.sv:275``, slot 34, ``read_inflight_d``
     - a walk poisoned in the cycle that its line is taken keeps
       ``read_inflight`` until the slow path issues its restart read a few
       cycles later. Only a line for that slot inside those cycles, which
       the memory never sends for a slot that waits for nothing, would be
       used
   * - control
     - ``ptw_slot_state.sv:91``, ``commit_write_level == 3'd1`` stuck at 1
     - commit writes of levels 2 and 3 also write the level 1 frame word of
       the same slot. A walk that commits at level 3 or 4 never holds a
       level 1 frame, and its own level 2 commit writes that word again
       before it is read. The extra writes only delay resolve writes and
       slow-path reads of memory 0
   * - control
     - ``ptw_rsp_port.sv:202``, ``load_data`` of port 0
     - the output payload is loaded while ``rsp0_valid`` is low. The
       interface specification leaves the payload free while valid is low

The coverage check passed before and after these tests, with 98.2% of lines
and 94.2% of branches before and 98.6% and 97.2% after. The lines that are
still not reached include the line-buffer path (``ptw_slots.sv:317`` and
``:323``, ``ptw_walk.sv:101`` and ``:116``). A line is written into the
buffer only while the take stage is busy, and the take stage is busy only
with a line picked from the buffer, so no run, and no input, ever starts
that path.

Mutant run at 50 walk slots
===========================

The slot-field copies changed the RTL, so the draw moved. The twelve runs on
the RTL of 50 slots (run ``mutcov-50``, on the commit that adds the slots
run) gave:

::

  pass all: 96.667 % (at least 85), 29 of 30 caught
  pass control: 80 % (at least 70), 16 of 20 caught
  pass lines: 98.424 % (at least 90), 1062 of 1079 covered
  pass branches: 97.24 % (at least 90), 458 of 471 covered

The survivors are ``ptw_mem_port.sv:234`` (``pending_valid[0]``),
``ptw_slots.sv:327`` (``read_inflight_d`` of slot 34),
``ptw_slot_state.sv:91`` and ``ptw_rsp_port.sv:206``, which are the
survivors of the table above at their new lines, and one new one:
``ptw_rsp_port.sv:195``, where bit 1 of the head slot of port 1 is stuck at
0 in the lookup of the head's poison. It shows only when a message poisons
the head of port 1's queue, whose slot number has bit 1 set, in the cycle
that the head is offered, while the slot with bit 1 clear is not poisoned.
No run aims a message at a queued head in that cycle, so this survivor
still needs a better test.

Mutant run on the routed RTL
============================

The whole sign-off run signoff-3 (commit 34c460f) passed the mutant check with
28 of 30 and 16 of 20 caught. One survivor was new: in the decode of
``select_slot`` behind the walk engine's take squash, the compare with slot 43
took bit 4 of its constant inverted, so a poison of slot 43 in the cycle that
its line is taken was missed. No run poisoned a slot in exactly that cycle.

The slots run now starts each slot's pass with three walks on port 0 whose
leaf line is changed by a message taken one cycle before, with, and one cycle
after the line returns. Each walk must be answered with the new leaf after one
restart read of level 1, and ``POISONS`` must count it. Against the sign-off's
mutant build, mutant 23 fails at slot 43 with the old leaf in the response,
and the run without a mutant passes. The other survivors (27, 90, 100 and 105)
are the ones argued above at their new places.

Tests for the survivors, with the line intake
=============================================

The line intake and the response order changed ``ptw_mem_port``,
``ptw_slots``, ``ptw_walk`` and ``ptw_rsp_port``, so the draw moves and the
survivors above (27, 90, 100 and 105 in signoff-3) are no longer at those
places. Each of them still marks a behaviour that no run pinned down, and
the bench now tests each behaviour where the specification fixes it.

.. list-table::
   :header-rows: 1

   * - behaviour of the survivor
     - new test
     - seen to fail on
   * - a slow-path read of level 1 waits for the slot's resolve word that
       is still pending (``pending_valid[0]`` in ``ptw_mem_port``)
     - sustained: every port requests in every cycle with hits at levels 5
       to 2, so that resolve words queue up at the slot-state memories and
       resolve reads often find the request register loaded in the cycle
       before, and every walk must make exactly one line read
     - the commit before the line intake with ``pending_valid[0]`` held at
       0: 1,467 line reads for 1,051 walks
   * - a walk that is poisoned in the cycle that its line is taken has no
       read in flight until its refetch is raised (``read_inflight_d`` of
       one slot in ``ptw_slots``)
     - slots: after each of the three take races of every slot, a line for
       that slot in every cycle from two cycles after its leaf line until
       the slot raises its refetch, with a leaf entry that no page maps, and
       the walk must still return the new leaf
     - the commit before the line intake with ``read_inflight_d`` of slot
       34 kept in that case: slot 34 answers its take race at offset 0 with
       the entry of the line sent for it (``00000bad000033ff``)
   * - a message that poisons the head of a response queue in the cycle
       that the head is loaded into the output register (the poison lookup
       of the head in ``ptw_rsp_port``)
     - races: on every port, with the head walk in several slots, a message
       for the head's page compared from three cycles before to one cycle
       after the cycle that loads the head, and ``POISONS`` must count a
       poison exactly when the head became valid after the compare
     - an internal assertion of the response port before the line intake,
       with the head slot's bit 1 held at 0 on port 1 (the bench's own
       checks were not reached)
   * - commit writes of levels 2 and 3 also write the level 1 frame word
       (``commit_write_level`` in ``ptw_slot_state``)
     - none. The extra write goes to the committing slot's own level 1 word
       while its held bit for level 1 is clear, and the level 2 commit that
       sets that bit writes the word again. What remains is a delay of
       resolve writes and slow-path reads of memory 0 within the bounds
       that the specification states (Arbitration and bounds), which no
       test at the ports can tell from the arbitration as designed
     - not applicable

Mutant run on the line intake
=============================

The sign-off's bench and mutant checks ran on the RTL with the line intake,
the response order and the TAP changes, with the twelve runs above
(``signoff run signoff/tinian_ptw.toml --only bench,mutants``), first on a
snapshot of that RTL and then on its final state, which keeps one park
number a slot and grants an unpark read in the cycle after its first
refusal. Both gave the same verdicts, survivors and figures. On the final
RTL every run passed and the mutant check took 982 seconds:

::

  PASS  bench        16 of 16 items passed, 332 s
  PASS  mutants      2 of 2 items passed, 982 s
  all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 2 set aside)
  control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table:: Survivors
   :header-rows: 1

   * - number
     - place
     - reason
   * - 24 (all)
     - ``ptw_pkg.sv:179``, one decoded bit of ``select_slot`` stuck at 0 in
       ``arrival_queued`` of ``u_walk``
     - the refetched line of that slot is pushed at the tail of the take
       queue although the slot still has an entry, instead of taking the
       entry's place. The old entry still reads the line when it reaches
       the head, and the second entry is popped later without a read, so
       only one take cycle is lost. A test would need all ``WALK_SLOTS``
       lines waiting when the slot's line is dropped and its refetch
       arriving right behind the burst, so that the second entry overflows
       the queue. No run builds that case yet
   * - 103 (control)
     - ``ptw_slot_state.sv:93``, ``commit_write_level == 3'd1`` stuck at 1
     - the behaviour of survivor 100 of signoff-3 above, which only delays
       slot-state accesses within the stated bounds

Mutants 18 and 27 were set aside by the check's own rule, as changing only a
memory's idle pins or reads that no output uses, and were redrawn.

The coverage check on the final RTL passed with 99.325% of lines (1,178 of
1,186) and 98.279% of branches (514 of 523). The line-buffer path that the
earlier runs never reached is now covered in every run with walks, and the
bench reports the writes and reads of both line-buffer memories per run.

A test for survivor 24
======================

The races run now has a phase after the intake races in which every walk
slot waits for a leaf line that the memory holds back. The 50 lines then
return in consecutive cycles, one ready slot first and a group of eight
slots right behind it. A message drops each group line while it waits in the
take queue, and the refetched lines are sent one a cycle straight after the
burst. Every refetch but the last is therefore accepted while the queue
holds 50 entries and the next line is at the pins. A second entry of one
slot would overflow the queue there and overwrite its oldest entry. Eight
rounds move the group on by seven slots, so every slot is refetched once in
that position. Every walk must answer within the wait bound after its last
leaf line, and ``POISONS`` must count the eight messages of each round.

The mutant bench was rebuilt from the sign-off's files of mutant 24 with the
new bench and run with ``+test=races``. The mutated compare is the one with
slot 33, and the run stops in the round that refetches slots 28 to 35:

::

  BENCH FAIL: cycle 52988: full take queue, 8 slots from slot 28 refetched: the walk in slot 36 got no response by cycle 52987, its line was lost from the take queue

.. list-table::
   :header-rows: 1

   * - run of ``+test=races``
     - result
   * - mutant bench, no mutant
     - BENCH PASS in 4.3 s of CPU, longest wait in the phase 59 cycles
       (bound 198)
   * - mutant bench, mutant 24
     - BENCH FAIL after 2.6 s of CPU, walk in slot 36 lost
   * - mutant bench, mutant 103
     - BENCH PASS in 4.7 s of CPU, still a survivor as argued above
   * - RTL bench
     - BENCH PASS in 5.8 s of CPU

The phase adds about 2,100 cycles to the races run, which takes 83,294
cycles in all. The other eleven bench runs still pass on the RTL. The
sign-off's mutant check was not rerun with the new bench, so the verdicts in
the table above stand until it is.

The whole sign-off run signoff-6 (route-14, 48 slots, with this phase)
caught 30 of 30 mutants of the first draw and 19 of 20 of the control draw.
Survivor 103 remains, for the reason given above.
