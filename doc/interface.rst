Tinian-PTW interface
====================

Tinian-PTW takes translation misses from four L2 TLB slices, walks a
five-level radix page table in memory and returns the leaf entry. This page
gives what you see at the ports and in the configuration registers, and the
outcome wherever two requests can meet on one address or resource. All
timing is in cycles of ``clk`` unless a ``tck`` cycle is named. A cycle in
which both ``valid`` and ``ready`` of a port are high is a handshake.

Ports
-----

Every functional port is on the north edge. Valid and ready follow the usual
rule: once a sender raises ``valid`` it holds ``valid`` and the payload
unchanged until the handshake. Every ``ready`` and ``valid`` output of the
block is driven from a register.

.. list-table:: Request port i (i = 0 to 3), from L2 TLB slice i
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``req<i>_valid``
     - in
     - 1
     - a translation miss is offered
   * - ``req<i>_ready``
     - out
     - 1
     - the block takes the request in this cycle
   * - ``req<i>_vpn``
     - in
     - 45
     - virtual page number (virtual address bits 56 to 12)
   * - ``req<i>_ctx``
     - in
     - 16
     - context (address space) number
   * - ``req<i>_tag``
     - in
     - 35
     - returned unchanged with the response

.. list-table:: Response port i, to L2 TLB slice i
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``rsp<i>_valid``
     - out
     - 1
     - a response is offered
   * - ``rsp<i>_ready``
     - in
     - 1
     - the slice takes the response
   * - ``rsp<i>_entry``
     - out
     - 64
     - the leaf entry as read from memory, the entry that faulted, or
       configuration data
   * - ``rsp<i>_size``
     - out
     - 2
     - page size: 0 is 4 KB, 1 is 2 MB, 2 is 1 GB; 0 for a fault
   * - ``rsp<i>_perm``
     - out
     - 8
     - permissions accumulated over the walk (below)
   * - ``rsp<i>_status``
     - out
     - 3
     - status code (below)
   * - ``rsp<i>_ctx``
     - out
     - 16
     - the request's context; 0 for a configuration read
   * - ``rsp<i>_tag``
     - out
     - 35
     - the request's tag, or the configuration read's tag

.. list-table:: Memory port, to the fabric hub
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``mem_req_valid``
     - out
     - 1
     - a line read is offered
   * - ``mem_req_ready``
     - in
     - 1
     - the hub takes the read
   * - ``mem_req_addr``
     - out
     - 64
     - byte address of the 64-byte line; bits 63 to 48 and 5 to 0 are
       always 0
   * - ``mem_req_tag``
     - out
     - 7
     - bits 5 to 0 are the walk slot, bit 6 is the reset epoch
   * - ``mem_rsp_valid``
     - in
     - 1
     - a line returns; there is no ready, the block takes every line
   * - ``mem_rsp_tag``
     - in
     - 7
     - the tag of the read
   * - ``mem_rsp_error``
     - in
     - 1
     - the read failed; the data is not used
   * - ``mem_rsp_data``
     - in
     - 512
     - the line, byte 0 in bits 7 to 0

.. list-table:: Invalidation and configuration port
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``inv_valid``
     - in
     - 1
     - a message is offered
   * - ``inv_ready``
     - out
     - 1
     - the block takes the message
   * - ``inv_op``
     - in
     - 2
     - 0 invalidate, 1 configuration write, 2 configuration read, 3 no
       operation
   * - ``inv_data``
     - in
     - 96
     - the message payload (below)

.. list-table:: Test, clock and reset pins, on the south edge
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``clk``
     - in
     - core clock, 952 ps (869 ps at the 1.15 GHz grade)
   * - ``rst_n``
     - in
     - core reset, active low
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - IEEE 1149.1 test access port; ``trst_n`` is active low
   * - ``scan_en``
     - in
     - scan shift enable; hold at 0 in functional use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - the 16 scan chains

Port timing
^^^^^^^^^^^

The block is signed off at two grades on one layout. The function and every
cycle at the ports are the same at both; only the clock period and the time
that the block leaves outside each interface differ. Each budget is an input
delay and an output delay at the block's pins, counted from the mean
``clk`` arrival at its registers; the minimum input and output delay is
0 ps at both grades.

.. list-table::
   :header-rows: 1

   * - ports
     - 1.05 GHz grade (``clk`` 952 ps)
     - 1.15 GHz grade (``clk`` 869 ps)
   * - ``req<i>_*``, ``rsp<i>_*``
     - 380 ps outside the block
     - 40% of the period, 347.6 ps
   * - ``mem_req_*``, ``mem_rsp_*``
     - 475 ps
     - 50%, 434.5 ps
   * - ``inv_*``
     - 430 ps
     - 45.2%, 392.8 ps
   * - ``scan_*``, ``tms``, ``tdi``, ``tdo``, and every port in scan shift
     - 25% of the clock (``clk`` at 10 ns in shift, ``tck`` at 20 ns)
     - the same

Requests
--------

A request port shows ``req<i>_valid`` and waits. In each cycle the block
grants at most one port, in round-robin order among the ports that show valid
while a walk slot is free, and raises that port's ``req<i>_ready`` for exactly
one cycle, starting in the cycle after it saw valid. The handshake therefore
comes one cycle or more after valid rises, and one port can hand over at most
one request every second cycle. The four ports together can hand over one
request a cycle.

Each accepted request owns one walk slot from its handshake to its response
handshake. There are ``WALK_SLOTS`` slots (48 in this build). When every
slot is taken, every ``req<i>_ready`` stays low.

Walks
-----

The virtual page number splits into five 9-bit indices, level 5 in bits 44
to 36 down to level 1 in bits 8 to 0. The level 5 table of context ``c`` is
the 4 KB table at ((``ROOT_BASE`` + c) modulo 2^36) x 4096. Each entry is 8
bytes, so the level L entry lies at byte ``table x 4096 + index(L) x 8`` of
memory, where ``table`` is the frame of the level L table. A line read
fetches the 64-byte line that holds it, and bits 5 to 3 of the address pick
the entry in the line.

.. list-table:: Page-table entry (64 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - valid
     - 0 ends the walk with status 1, whatever the other bits
   * - 1
     - leaf
     - at level 3 a 1 GB page, at level 2 a 2 MB page; at level 1 ignored
       (every level 1 entry is a 4 KB leaf); at levels 5 and 4 a 1 ends the
       walk with status 2
   * - 9 to 2
     - perm
     - permission bits, one grant each
   * - 11 to 10
     - reserved
     - ignored
   * - 47 to 12
     - frame
     - 36-bit frame of the next table or of the page
   * - 63 to 48
     - reserved
     - ignored

The response's ``perm`` is the AND of the perm fields of every entry from
level 5 down to the entry that is returned, including entries taken from the
directory cache. A 2 MB leaf whose frame bits 8 to 0 are not all 0, or a
1 GB leaf whose frame bits 17 to 0 are not all 0, ends the walk with status
3.

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - name
     - response
   * - 0
     - OK
     - ``entry`` is the leaf, ``size`` its page size
   * - 1
     - NOT_PRESENT
     - an entry had valid 0; ``entry`` is that entry
   * - 2
     - BAD_LEAF
     - a level 5 or level 4 entry had leaf 1; ``entry`` is that entry
   * - 3
     - MISALIGNED
     - a large leaf's frame is not aligned to its size; ``entry`` is that
       leaf
   * - 4
     - MEM_ERROR
     - the memory returned ``mem_rsp_error``; ``entry`` is 0 and ``perm``
       covers the entries read before
   * - 5
     - CONFIG_DATA
     - the answer to a configuration read; ``entry`` is the register
   * - 6
     - CONFIG_BAD_ADDRESS
     - a configuration read of an address with no register; ``entry`` is 0

A walk first looks up the directory cache, which holds non-leaf entries of
levels 5 to 2, and then reads from memory the levels below the deepest entry
that it found. The directory only changes how many line reads a walk makes,
never the response, as long as the rules under Invalidation are followed.

Memory reads
------------

A walk has at most one line read outstanding. The block counts a read as in
flight from the moment it raises ``mem_req_valid`` for it. The line must
return on ``mem_rsp_*`` with the read's tag, once, within 4,096 ``clk``
cycles of the read's handshake. Lines of different reads may return in any
order. The block makes no read in the first 4,096 cycles after the core
leaves reset, so every line of a read from before a core reset has returned
before the first read after it, whatever the spacing of the resets. A
returning line whose slot is not waiting for a line, or whose epoch bit
differs from the current epoch, is dropped. The epoch bit toggles at each
core reset.

Responses
---------

Each response port has a queue of four entries. A response that finds its
queue full is parked in its walk slot and enters the queue later. Once
``rsp<i>_valid`` is high the response stays until the handshake, whatever
else happens. The slot becomes free in the cycle after the handshake.

Each port sends its walk responses in the order in which their walks
finished, whether a response waited in the queue or was parked. While any
response of a port is parked, every later response of that port parks
behind it, so a parked response is never overtaken by a response that
finished after it. A walk that an invalidation restarts loses its place and
takes a new one when it finishes again. Responses of different ports are not
ordered against each other.

A walk response therefore waits only for the walk responses of its port that
finished before it, which are at most ``WALK_SLOTS`` - 1 (47 in this build).
Each of them needs one cycle with ``rsp<i>_ready`` high. A parked response
also waits for its read from the slot-state memories. That read is granted
within 8 cycles of its request, plus one cycle for each cycle in which a
walk commit writes those memories (see the design specification,
Arbitration and bounds).

Port 0 also answers configuration reads. A configuration answer goes out
ahead of any walk response that is waiting at port 0. At most one answer is
outstanding, and the next read is answered only after that answer's
handshake, so at least one waiting walk response leaves between two
answers. A walk response at port 0 can thus be preceded by at most one
configuration answer for each walk response ahead of it, and one more.

In one rare case the parked order is not kept exactly. Each port numbers its
parked responses modulo 64. If more than 63 responses of one port, the
oldest included, park while its oldest parked response still waits, which
needs invalidations to restart parked walks many times over, the later ones
share the last number and leave in slot order among themselves, still after
every response that parked before them.

Invalidation
------------

A message is taken at the handshake of ``inv_valid`` and ``inv_ready``.
``inv_ready`` is high in every cycle except during core reset, while BIST
runs, and in the one case of a second configuration read that arrives before
the first has been answered (below). The block takes one message a cycle.

.. list-table:: Invalidation payload (``inv_op`` = 0)
   :header-rows: 1

   * - ``inv_data`` bits
     - field
   * - 44 to 0
     - virtual base page
   * - 50 to 45
     - log2 of the size in pages (0 to 63; 45 or more covers every page)
   * - 66 to 51
     - context
   * - 71 to 67
     - level mask, bit 67 for level 1 up to bit 71 for level 5
   * - 95 to 72
     - ignored

The message names the levels at which software changed entries, and the
virtual range that the changed entries translate. Let H be the highest level
in the mask, and let T be the larger of the size and 9 x (H - 1). A walk
matches a message when its context equals the message's, when it has used
or is reading an entry of level H, and when its page number equals the base
page in bits 44 to T. A walk counts as using levels 5 to 2 from its handshake
until its directory lookup is complete, and a walk whose response has been
built counts as having used every level. A message with an empty mask
matches nothing.

Take a message handshaken in cycle t. In cycle t+1 it is compared with every
walk whose request was handshaken by cycle t and whose response has not been
valid at its port by cycle t+1. A matching walk is poisoned.

- Its restart level is H, or the higher of H and the restart level of an
  earlier message that poisoned it and has not yet been served.
- It drops every table frame that it holds below the restart level. If it
  does not hold the frame of the table at the restart level, it restarts at
  level 5.
- It takes back the permissions that it had accumulated above the restart
  level.
- If it has a line read in flight, it waits for that line and discards it.
  Otherwise it drops any line, queued response or held response at once.
  Then it reads the entry of the restart level.
- A line that returns in cycle t or later for a matching walk is never
  installed in the directory and never used for a response.

A walk finishes only once messages stop matching it long enough to read the
rest of its walk. A response that was valid at its port in cycle t+1 or
earlier is ordered before the message and is delivered unchanged.

A message whose mask names any of levels 2 to 5 also starts a sweep of the
directory in cycle t+1. The sweep takes 256 cycles. While it runs, every
lookup misses, and no entry is installed. A further such message restarts the
sweep. The block also sweeps after every core reset and after BIST. ``STATUS``
bit 0 shows a sweep in progress.

Configuration
-------------

A configuration write (``inv_op`` = 1) carries the data in ``inv_data`` bits
63 to 0 and the register address in bits 71 to 64. A configuration read
(``inv_op`` = 2) carries a 35-bit tag in bits 34 to 0 and the address in bits
71 to 64. Writes to read-only or missing registers are ignored. The write
takes effect in the cycle after the handshake.

A write of ``ROOT_BASE`` handshaken in cycle t also acts as a message of
every context with level 5 in its mask and every page. In cycle t+1 it
poisons every walk whose request was handshaken by cycle t and whose
response has not been valid at its port by cycle t+1, so each of them
restarts at level 5 under the new value, and it starts a sweep of the
directory. Every walk taken after the write thus reads the new tables, and
no invalidation is needed after the write.

The read is answered on response port 0 with the read's tag, ``ctx``,
``size`` and ``perm`` at 0, and status 5, or status 6 for an address with no
register. Port 0 holds one answer at a time. A second read that arrives while
the first answer has not been handshaken is held at the invalidation port,
and ``inv_ready`` is low from the cycle after that second handshake through
the cycle in which the first answer is handshaken. A read taken in that
cycle is not held. No other message lowers ``inv_ready``.

A read returns the registers as they stand in the cycle after its handshake
(a held read, in the cycle after the first answer's handshake). A counter
shows an event up to three cycles after it, a poison counted from its
compare in t+1. The answer is valid at port 0 in the third cycle after the
read's handshake (a held read, after the first answer's handshake), or in
the cycle after port 0's earlier response is handshaken if that is later.

.. list-table:: Configuration registers (64 bits each)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - read
     - 0x5449_4E49_0001_0030
     - block identifier; bits 7 to 0 give ``WALK_SLOTS``
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0x3
     - bit 0 lookups enabled, bit 1 installs enabled; other bits read 0
   * - 0x02
     - ``ROOT_BASE``
     - read, write
     - 0
     - bits 35 to 0: frame of the level 5 table of context 0; other bits
       read 0
   * - 0x03
     - ``ECC_INJECT``
     - read, write
     - 0
     - bits 7 to 0 are XORed into the check bits of every install while
       they are not 0; other bits read 0
   * - 0x04
     - ``STATUS``
     - read
     - 0
     - bit 0 sweep in progress, bit 1 BIST holds the ports, bits 15 to 8
       walk slots in use (a slot counts from the second cycle after its
       request's handshake through the cycle of its response's handshake)
   * - 0x05
     - ``WALKS``
     - read
     - 0
     - walk responses handshaken, 32 bits, wrapping
   * - 0x06
     - ``DIR_HITS``
     - read
     - 0
     - lookups that hit at one level or more, including those whose hits
       are ignored because a message poisoned the walk, 32 bits
   * - 0x07
     - ``ECC_ERRORS``
     - read
     - 0
     - directory words found with a check-bit error, 32 bits
   * - 0x08
     - ``INVALIDATIONS``
     - read
     - 0
     - messages with ``inv_op`` 0 taken, empty masks included, 32 bits
   * - 0x09
     - ``POISONS``
     - read
     - 0
     - invalidation messages and ``ROOT_BASE`` writes that poisoned at least
       one walk, 32 bits

Bits 63 to 32 of the five counters read 0.

A directory word whose check bits show an error is treated as a miss at its
level, counted in ``ECC_ERRORS`` and cleared. You can inject such errors
through ``ECC_INJECT``: a later lookup of an entry installed with a nonzero
mask misses at that level and the walk reads the entry from memory instead,
with the same response.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two ports ask for the same page, or one port twice
     - two independent walks; both return the same response; their order
       is free; the directory may take the same entry twice, which is
       harmless
   * - a message against a walk in its lookup, waiting for a line, with a
       line taken but not yet used, or with its response queued or held
     - the rules under Invalidation; the walk restarts and its response
       carries entries read after the message
   * - a message against a response already valid at its port
     - the response is delivered unchanged and is ordered before the
       message
   * - a line and a matching message in the same cycle
     - the line is discarded and the walk refetches
   * - a configuration write of ``ROOT_BASE`` while walks are in flight
     - every walk handshaken by the write's cycle t that has not been valid
       at its port by cycle t+1 restarts at level 5 under the new value,
       later walks read the new tables, and the directory is swept (see
       Configuration); a response valid at its port by then is delivered
       unchanged
   * - a configuration write of ``CONTROL`` while walks are in flight
     - free: lookups in progress may use either setting
   * - a configuration read while port 0 is back-pressured
     - the answer waits in its own register ahead of walk responses, and
       invalidations keep being taken
   * - responses against back-pressure
     - responses wait in the port queue and then in their slots, and leave
       in the order in which their walks finished; other ports are not
       affected; a full block stops taking requests
   * - a line for a slot that is not waiting, or of the old epoch
     - dropped without effect
   * - BIST started with walks in flight
     - the block stops taking requests and messages, waits until every walk
       has been answered, then runs; the responses must be taken for BIST
       to start

Resets
------

``rst_n`` is sampled by two ``clk`` registers, so both its fall and its rise
act on ``clk`` edges. Keep ``rst_n`` low for at least 16 rising edges of a
running ``clk``. Four edges would clear every register, and the rest cover a
reset that interrupts BIST, whose select must settle for 16 cycles before the
memories are used again. The core is in reset from the second rising edge at which
``rst_n`` is sampled low until the second rising edge at which it is sampled
high. In that time every ``ready`` and ``valid`` output is low, so no port
takes or offers a transfer, every walk and queued response is lost, the
configuration registers return to their reset values and the epoch bit
toggles once. In the first cycle after the core leaves reset, every
``ready`` and ``valid`` output is still low. ``inv_ready`` rises in the next
cycle. One of the request ports that show valid in the first cycle gets ready
in the next, and the others follow one a cycle in round-robin order. A sweep
starts as the core leaves reset, so the first walks miss in the directory,
and they make their first line reads after the 4,096 cycles given under
Memory reads.

``trst_n`` resets the test access port alone and may be low for any time of
at least one ``tck`` period. The reset takes effect at once, without a
``tck`` edge, and its release is synchronized to ``tck`` by two registers.
The TAP stays in Test-Logic-Reset through the second rising edge of ``tck``
after ``trst_n`` rises, whatever ``tms`` is, and follows ``tms`` from the
third. Any scan must therefore start after those two edges. A TAP reset, by
``trst_n`` or by Test-Logic-Reset through ``tms``, clears the BIST run bit.
A BIST test that has started goes on to its end. A core reset alone clears
the BIST engine, so BIST status reads 0 afterwards, and it leaves the TAP's
registers as they were. A run bit that is still set after a core reset does
not start BIST again. Write it to 0 and then to 1 to start a new test.

Test access port and BIST
-------------------------

.. list-table:: TAP instructions (4-bit instruction register)
   :header-rows: 1

   * - code
     - name
     - data register
   * - 0001
     - IDCODE
     - 32 bits, the identification code (below); selected after TAP reset
   * - 1000
     - BIST_CTRL
     - 1 bit, ``run``; a rise of ``run`` starts BIST
   * - 1001
     - BIST_STATUS
     - 23 bits read only: bit 0 done, bit 1 pass, bits 22 to 2 one fail
       flag a memory
   * - 1111 and all others
     - BYPASS
     - 1 bit

The instruction register and the ``BIST_CTRL`` register take their new
value on the falling edge of ``tck`` in Update-IR and Update-DR, and
``tdo`` changes only on falling edges of ``tck``, as IEEE 1149.1 requires,
and goes low at once when ``trst_n`` falls. Outside Shift-IR and Shift-DR,
``tdo`` is driven low.

The identification code is wired in the layout. Bit 0 is tied to 1, and
each of bits 31 to 1 has a pair of tie cells of the kit in the wrapper
``ptw_id_cells``, one tie-high and one tie-low (``TIEHIx1_ASAP7_75t_R`` and
``TIELOx1_ASAP7_75t_R``), with the bit's net on the output of one of them.
The release reads 0x0000_0001. The code is not set when you instantiate the
block. A different value is set only by a metal-only change of the hardened
block, which moves the net of each changed bit to the other cell of its pair.

.. list-table:: Identification code (32 bits)
   :header-rows: 1

   * - bits
     - field
     - release value
   * - 31 to 28
     - version
     - 0
   * - 27 to 12
     - part number
     - 0
   * - 11 to 1
     - manufacturer identity (JEDEC JEP106 bank and code)
     - 0
   * - 0
     - always 1
     - 1

The fail flags follow the memories in this order: bits 2 to 17 the directory
memories (bank 0 ways 0 to 3, then banks 1 to 3), bits 18 to 20 the three
slot-state memories, bits 21 and 22 the two line-buffer memories. BIST runs
March C- over every address of all 21 memories at the core clock. It waits
until no walk is in flight, holds every port not ready, keeps every memory
idle for 16 cycles before and after each change of the BIST select, and
sweeps the directory at its end.
