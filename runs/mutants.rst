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
