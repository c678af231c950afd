Jubail-EMT interface
====================

Jubail-EMT is one exact-match lookup pool. It takes a 96-bit key on either of
two lookup ports and answers, in request order per port, whether the key is in
its table and which 24-bit action goes with it. Tables are written and read
over a 32-bit register ring on its own clock. This document gives everything
that is seen at the ports of the pool (`emt_pool`) and of the hardened
partition (`emt_part`), and the outcome wherever two requests meet on one
address or resource.

Lookup ports
------------

Both ports are alike. ``N`` is 0 or 1. All signals are sampled on the rising
edge of ``clk``.

==================  =====  =====  ===========================================
Signal              Dir    Width  Meaning
==================  =====  =====  ===========================================
``lkpN_valid``      in     1      A lookup is offered
``lkpN_ready``      out    1      The port accepts a lookup in this cycle
``lkpN_key``        in     96     The key
``lkpN_tag``        in     7      Returned unchanged with the result
``resN_valid``      out    1      A result is presented, for one cycle
``resN_tag``        out    7      Tag of the lookup
``resN_hit``        out    1      The key is in the table
``resN_error``      out    1      An uncorrectable entry was read
``resN_action``     out    24     Action of the key, 0 when ``resN_hit`` is 0
==================  =====  =====  ===========================================

A lookup is accepted at a rising edge where both ``lkpN_valid`` and
``lkpN_ready`` are 1. ``lkpN_ready`` comes from a register and does not depend
on ``lkpN_valid``. A port accepts one lookup per cycle.

``lkpN_ready`` is 0 while any of these holds:

* the core logic is in reset, or has not yet been released after a reset;
* 64 lookups of the port are in flight (accepted and not yet presented);
* a BIST or table-clear command is pending or running;
* the port's hash issue queue cannot take another lookup.

Every accepted lookup produces exactly one result on the same port. Results of
a port are presented in the order in which the lookups were accepted. The two
ports are independent, so their results are not ordered against each other.
There is no back-pressure on results. ``resN_tag`` carries the tag of the
accepted lookup and is not checked for uniqueness.

Latency is counted from the accepting edge to the edge after which
``resN_valid`` is 1. Without bank conflicts, credit waits or false hits it is
at most 24 cycles, for a hit and for a miss. A false hit adds one hash and one
verify trip per retry.

``resN_error`` is 1 when any key-store entry that the lookup verified held an
uncorrectable error, on any of its verify trips. A lookup can return
``resN_hit`` = 1 and ``resN_error`` = 1 when a retry found the key after an
uncorrectable entry. When ``resN_hit`` is 0, ``resN_action`` is 0.

Lookup rules
------------

Hash
~~~~

The pool computes CRC-32C (Castagnoli, reflected polynomial ``0x82F63B78``,
initial value ``0xFFFFFFFF``, final XOR ``0xFFFFFFFF``) over the 12 bytes of
the key, least significant byte first (``key[7:0]`` is the first byte). The
standard check value holds: the CRC of the ASCII string ``123456789`` is
``0xE3069283``. From the CRC ``c``:

=================  ========  =========================================
Field              Bits      Use
=================  ========  =========================================
hash partition     c[2:0]    partition whose hash bank holds the bucket
bucket             c[10:3]   row in that hash bank
digest             c[28:11]  18-bit digest compared with each slot
=================  ========  =========================================

Slots
~~~~~

A bucket holds eight 32-bit slots. A slot is a match for a lookup when it is
valid, its digest equals the lookup's digest, and the lookup's retry mask does
not exclude it.

=========  ========  ================================================
Field      Bits      Meaning
=========  ========  ================================================
valid      31        The slot is in use
pointer    30:18     Key-store entry: partition in 30:28, entry in 27:18
digest     17:0      Digest of the key
=========  ========  ================================================

The pointer's bits 12:10 name the partition whose key-store bank holds the
entry, and bits 9:0 the entry (bits 9:8 select one of the bank's four SRAMs
and bits 7:0 the row).

Key-store entries
~~~~~~~~~~~~~~~~~

An entry is one 128-bit SRAM row: key in bits 95:0, action in bits 119:96 and
check bits in 127:120. The code is a (128,120) extended Hamming code that
corrects one bit and detects two. Take the 120 data bits ``d`` (the row's bits
119:0) and number the codeword positions 1 to 127. Positions that are powers
of two (1, 2, 4, ..., 64) hold check bits ``p[0]`` to ``p[6]``, and the other
positions, in increasing order, hold ``d[0]`` to ``d[119]``. ``p[i]`` is the
XOR of the data bits whose position has bit ``i`` set. ``p[7]`` is the XOR of
all 120 data bits and ``p[0]`` to ``p[6]``. The row stores ``p[7:0]`` in bits
127:120.

On a read the syndrome ``s`` is the 7-bit XOR of the stored and recomputed
``p[6:0]``, and ``q`` is the XOR of all 128 stored bits.

==========  =======  =====================================================
``s``       ``q``    Outcome
==========  =======  =====================================================
0           0        Clean
any         1        Single error at position ``s`` (``p[7]`` if 0), corrected
non-zero    0        Uncorrectable
==========  =======  =====================================================

An all-zero row is a valid codeword (key 0, action 0).

Search and verify
~~~~~~~~~~~~~~~~~

1. The hash bank reads the bucket and returns the lowest-numbered matching
   slot, its pointer, and ``more``, which is 1 when another matching slot
   with a higher number exists. No matching slot completes the lookup as a
   miss.
2. The key-store bank reads the pointer's entry, corrects it, and compares
   the corrected key with the lookup's key. Equal and correctable gives a hit
   with the entry's action, and completes the lookup.
3. Otherwise (different key, or uncorrectable) the slot is verified false. An
   uncorrectable entry sets the lookup's error flag. If ``more`` was 0 the
   lookup completes as a miss. If ``more`` was 1 the lookup adds the slot to
   its retry mask and goes back to step 1, reading the whole current bucket
   again. The mask excludes only slots already verified false.

A lookup makes at most eight verify trips, because every retry excludes one
more slot.

Example: slot 1 holds a false hit (digest equal, another key) and slot 5 holds
key K. A lookup of K gets slot 1 with ``more`` = 1, verifies false, retries
with mask ``0000_0010`` and gets slot 5, which verifies true.

Reference model
~~~~~~~~~~~~~~~

The testbench's reference model follows these rules literally against the
table contents that software wrote, with the ordering rules below.

Register ring
-------------

==================  =====  =====  ============================================
Signal              Dir    Width  Meaning
==================  =====  =====  ============================================
``ring_clk``        in     1      Ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``      in     1      Ring reset, active low
``ring_in_valid``   in     1      A word arrives
``ring_in_data``    in     32     The word
``ring_out_valid``  out    1      A word leaves
``ring_out_data``   out    32     The word
==================  =====  =====  ============================================

The pools of the switch form one daisy chain. A frame is two words on two
consecutive ``ring_clk`` cycles: a header and a data word. A node counts words
from the last cycle in which ``ring_in_valid`` was 0, so the first, third and
fifth words after an idle cycle are headers. Frames can follow each other with
no idle cycle.

Header:

=========  ======  ==========================================================
Field      Bits    Meaning
=========  ======  ==========================================================
kind       31:30   0 read request, 1 write request, 2 response, 3 other
hops       29:24   Nodes still to pass before the target
status     23:22   In a response: 0 ok, 1 core in reset, 2 busy, 3 refused
reserved   21:16   0 in every frame that a node makes, passed unchanged
address    15:0    Register address (word address)
=========  ======  ==========================================================

A node forwards responses and kind 3 frames unchanged. A request with hops
greater than 0 is forwarded with hops reduced by one. A request with hops 0
is taken by the node: it does not leave the node, and the node later sends
one response frame. The response header has kind 2, hops 0, the status and
the request's address. Its data word is the read data for a successful read
and 0 otherwise. A write's response is sent when the write is complete, so a
later lookup accepted after the response leaves the pool sees the new value.

A forwarded word leaves the node exactly two ``ring_clk`` cycles after it
arrived. The node sends its response in the first two output cycles after it
has seen two consecutive idle input cycles. The ring master must therefore
keep at most one request outstanding for each node, and leave at least two
idle cycles on the ring after each of its frames. A request addressed to a
node whose previous request has not yet been answered is discarded without a
response.

Status values:

* **core in reset** (1): the core clock domain was in reset when the request
  crossed to it, or entered reset before the request completed. No register
  changed after the reset.
* **busy** (2): a partition-space access arrived while a BIST or table-clear
  command was pending or running. Nothing was read or written.
* **refused** (3): a write to a partition's ``PCONTROL`` register while no
  command is busy. Only the top's own command sequencer writes it.

``ring_rst_n`` is synchronized on ``ring_clk``. A word sampled at the first
``ring_clk`` edge with ``ring_rst_n`` low is still passed on. Words sampled
from the next edge on are lost, ``ring_out_valid`` is 0 after the edge that
follows, and a request whose header arrived before the first low sample may
still be carried out, without a response. Words that arrive before the
synchronized release has reached the node are lost too.

Crossing to the core
~~~~~~~~~~~~~~~~~~~~

An access crosses to ``clk`` by a four-phase request and acknowledge
handshake through two-flop synchronizers. The address, write flag and data
are held stable while the request is asserted, and the read data and status
while the acknowledge is asserted. A core reset also raises a reset notice to
the ring half, which the ring half echoes back through the same kind of
synchronizers. The notice falls once the core half has left reset and has
seen the echo, and the core half takes requests again only once the echo has
fallen. Either reset returns its half of the handshake to idle, and the
halves agree as follows:

* While the ring half sees the notice, it answers every access that it takes
  with status 1 without passing it on, and drops a request that the core half
  has not acknowledged, also with status 1. It echoes the notice only from
  the edge at which it has acted on it, so the core half never takes a
  request raised before the ring half saw the reset, and never executes a
  request twice. A write that had already reached its register before the
  reset may have taken effect; nothing changes after the reset. An access
  that the core half had acknowledged before the reset has completed, and
  may instead end with its own status and read data, which the core half
  keeps through the reset.
* The core half leaves reset at the 13th rising edge after the one that
  first samples ``rst_n`` high, one edge before ``lkpN_ready`` rises. The
  notice falls at that edge, or two to three ``clk`` edges after the echo
  arrives if that is later. The echo follows the notice's rise by three to
  four ``ring_clk`` edges, and the ring half sees the notice fall two to
  three ``ring_clk`` edges after it falls. An access that reaches the node
  in that time ends with status 1 and changes nothing: at the rated clocks,
  up to three ``ring_clk`` cycles after the core has left reset when the
  echo arrived during the reset, and up to six after a reset short enough
  that the echo arrives later (one low sample of ``rst_n`` gives 11 cycles
  of core reset). Such an access can come after ``lkpN_ready`` has risen.
  Software repeats it.
* A core reset that meets a falling notice raises it again only after the
  echo has fallen, so an old echo is never taken for the new one. The node
  then answers status 1 for longer: at the rated clocks, up to twelve
  ``ring_clk`` cycles after the core has left the second reset.
* While the core half is in reset and sees the ring half in reset, it
  raises the notice whatever the state of the handshake, so the handshake
  has a known state after both resets although its registers have no reset
  value. This skips the wait for a falling echo, which is safe because a ring
  half in reset holds no request, and after its reset decides only on
  samples of the notice taken after it. When the core reset begins in the
  few ``clk`` cycles before the core half sees the ring reset end, the
  notice must still reach the ring half's second sample, which holds while
  the ``ring_clk`` period is at least four ``clk`` periods (5.5 at the
  rated clocks).
* A ring reset while an access is in the core lets the core finish that
  access, whose answer is dropped. The ring half sends nothing until the core
  half has returned to idle.

Register map
------------

Addresses are 16-bit word addresses. Unlisted addresses read as 0 and ignore
writes, with status 0. A read of a W register returns 0 and has no effect.
Bits outside a register's fields read as 0 and ignore writes.

Top registers
~~~~~~~~~~~~~

==========  ===============  ====  ==========================================
Address     Name             Type  Contents
==========  ===============  ====  ==========================================
``0x0000``  ``ID``           R     ``0x454D5401``
``0x0001``  ``CONTROL``      W     bit 0: start BIST; bit 1: start table
                                   clear; bit 2: start fence
``0x0002``  ``STATUS``       R     bit 0: command busy; bit 1: BIST done;
                                   bit 2: BIST fail (any memory); bit 3: clear
                                   done; bit 4: fence pending; bit 5: lookup
                                   ports open
``0x0003``  ``BIST_FAIL``    R     bits 5:0: fail of each top register file
``0x0004``  ``BIST_INJECT``  RW    bits 5:0: corrupt the BIST compare of each
                                   top register file
``0x0008``  ``LKP_COUNT0``   R     Lookups accepted on port 0 (wraps)
``0x0009``  ``LKP_COUNT1``   R     Lookups accepted on port 1 (wraps)
``0x000A``  ``HIT_COUNT0``   R     Results with hit on port 0 (wraps)
``0x000B``  ``HIT_COUNT1``   R     Results with hit on port 1 (wraps)
``0x000C``  ``ERR_COUNT``    R     Results with error, both ports (wraps)
==========  ===============  ====  ==========================================

The top's register files are numbered ``3*N + k`` for port ``N``, with ``k``
0 for key low, 1 for key high and 2 for results. Counters and
``BIST_INJECT`` clear at core reset.

A ``CONTROL`` write while a command is busy is ignored. Done bits clear when
their command starts again, and at core reset. A write with several bits set
starts the lowest-numbered one.

Partition registers
~~~~~~~~~~~~~~~~~~~

Partition ``P`` occupies ``0x8000 + P * 0x1000`` to ``0x8FFF + P * 0x1000``.
Offsets within it:

=================  ==================  ====  =================================
Offset             Name                Type  Contents
=================  ==================  ====  =================================
``0x000-0x7FF``    ``SLOT``            RW    Slot ``bucket * 8 + slot``
``0x800``          ``STAGE_KEY0``      RW    Staged key bits 31:0
``0x801``          ``STAGE_KEY1``      RW    Staged key bits 63:32
``0x802``          ``STAGE_KEY2``      RW    Staged key bits 95:64
``0x803``          ``STAGE_ACTION``    RW    Staged action in bits 23:0
``0x804``          ``ENTRY_WRITE``     W     Writes the staged key and action
                                             to entry ``data[9:0]``
``0x805``          ``ENTRY_READ``      W     Reads entry ``data[9:0]`` into
                                             the ``RB_*`` registers
``0x806``          ``ERR_INJECT``      RW    bits 6:0 and 7: first bit
                                             position and enable; bits 14:8
                                             and 15: second
``0x808``          ``RB_KEY0``         R     Read-back key bits 31:0
``0x809``          ``RB_KEY1``         R     Read-back key bits 63:32
``0x80A``          ``RB_KEY2``         R     Read-back key bits 95:64
``0x80B``          ``RB_ACTION``       R     Read-back action in bits 23:0
``0x80C``          ``RB_STATUS``       R     bits 7:0: stored check bits;
                                             bit 8: corrected; bit 9:
                                             uncorrectable
``0x810``          ``PCONTROL``        W     bit 0: start BIST; bit 1: start
                                             clear (top sequencer only)
``0x811``          ``PSTATUS``         R     bit 0: BIST done; bit 1: BIST
                                             busy; bits 7:2: fail of memories
                                             0 to 5; bit 8: clear done; bit 9:
                                             clear busy
``0x812``          ``PBIST_INJECT``    RW    bits 5:0: corrupt the BIST
                                             compare of each memory
``0x818``          ``CNT_HASH``        R     Hash requests served (wraps)
``0x819``          ``CNT_VERIFY``      R     Verify requests served (wraps)
``0x81A``          ``CNT_CORRECTED``   R     Verify reads with a corrected
                                             bit (wraps)
``0x81B``          ``CNT_UNCORR``      R     Verify reads that were
                                             uncorrectable (wraps)
=================  ==================  ====  =================================

A partition's memories are numbered 0 and 1 for the hash bank's SRAMs (slots
0 to 3 and slots 4 to 7 of each bucket) and 2 to 5 for the key-store bank's
SRAMs (entry bits 9:8 equal to 0 to 3).

A ``SLOT`` write is a read-modify-write of the bucket's row in one SRAM, done
as one step in the bank, so the other seven slots keep their values. A slot
write changes one slot atomically.

An ``ENTRY_WRITE`` writes the whole row at once with check bits computed from
the staged key and action. ``ERR_INJECT`` XORs its enabled bit positions
(0 to 127 of the row) into every row that ``ENTRY_WRITE`` writes while the
enable is set. It is meant for testing the code: one enabled position gives a
correctable entry and two give an uncorrectable one. Two enables on the same
position cancel. An ``ENTRY_READ`` returns the corrected key and action with
the status of the read. For an uncorrectable entry they hold the stored bits
unchanged. Staging registers keep their values after ``ENTRY_WRITE``. A core
reset sets the counters, the staging registers, ``ERR_INJECT``,
``PBIST_INJECT`` and the ``RB_*`` registers to 0.

Table updates and ordering
--------------------------

Each bank serves a table access before any queued lookup. A lookup reads a
bucket in one SRAM read and an entry in one SRAM read, so it sees each slot
and each entry either wholly before or wholly after any one write.

Outcomes, for a lookup of key K and a ring access whose response has or has
not yet left the pool:

* **A slot write in K's bucket.** Lookups accepted after the write's response
  see the new bucket. A lookup in flight during the write may see the bucket
  before or after it, on each of its hash trips, and the order is free.
* **An entry write to the entry that K's slot names.** A lookup in flight may
  read the old or the new entry. Because the entry changes in one row write,
  the result is either the old entry's outcome or the new one's, never a mix:
  a hit always returns the action that was written together with K.
* **Both ports on one bank.** The bank alternates between the two ports'
  queues when both hold requests. Results of one port are not delayed by the
  order in which the bank served the other port.
* **A retry.** A retry goes ahead of new hash requests of its port and reads
  the bucket as it is when the retry reaches the bank.
* **Clear and BIST.** These wait for both ports to drain, so no lookup sees a
  half-cleared table (see below).

Moving or deleting a key
~~~~~~~~~~~~~~~~~~~~~~~~

Software that moves key K to another slot or entry must keep the old slot and
the old entry unchanged until every lookup accepted before the new slot's
write has presented its result. Likewise, an entry whose key was deleted (its
slot cleared) may be written with another key or action only after every
lookup accepted before the delete has presented its result. Otherwise a lookup
that already holds the old pointer can return the action written after the
delete. The fence does this: write the new entry and
the new slot, write ``CONTROL`` bit 2, read ``STATUS`` until bit 4 is 0, then
clear the old slot and reuse the old entry. The fence records how many
lookups each port has accepted when it starts, and ``STATUS`` bit 4 falls
when all of them have been presented. Lookups accepted after the fence starts
do not hold it up. A delete is followed by the same fence before its entry is
reused. A slot or entry write's ring response leaves only after the row write
has taken effect in the SRAM, so a fence started after that response covers
every lookup that could have seen the old contents.

Without the fence a lookup of K can miss. Example: slot 2 holds key J and
slot 5 holds K with equal digests. A lookup of K gets slot 2 with ``more`` =
1. While its verify of J is in flight, software writes K's digest and pointer
into slot 2 and clears slot 5. The retry excludes slot 2 and finds slot 5
invalid, so it returns a miss. With the fence, slot 5 stays valid until the
lookup has retired.

Commands
--------

BIST runs March C- on every SRAM and register file: up (write 0); up (read 0,
write 1); up (read 1, write 0); down (read 0, write 1); down (read 1, write
0); down (read 0), with all-zero and all-one words. Each partition tests its
six SRAMs in parallel, and the top tests its six register files in parallel.
A memory fails when any read differs from the expected word. After BIST every
memory holds zeros, so the tables are empty.

Table clear writes zeros into every row of every partition SRAM. It does not
touch the top's register files, which hold only in-flight state.

A BIST or clear command runs as follows:

1. ``CONTROL`` is written. ``STATUS`` bit 0 rises and both ``lkpN_ready`` go
   low.
2. The command waits until both ports have presented every accepted result.
3. The top starts the partitions' engines by writing each ``PCONTROL``, and
   for BIST its own engine, then reads each ``PSTATUS`` until all are done.
4. ``STATUS`` bit 0 falls with the done bit and the fail bits set, and the
   ports open again.

Ring accesses to partition space return status 2 while a command is busy.
Top registers stay accessible, so software can poll ``STATUS``.
``BIST_INJECT`` and ``PBIST_INJECT`` let a test see each memory fail: a set
bit inverts the expected word of that memory's compares.

Resets
------

Each clock domain has its own reset, and each can be asserted alone. At
power-up both must be low together for at least three ``ring_clk`` cycles
(15 ns at the rated clocks). The ring crossing's handshake registers have no
reset value, and this overlap is what lets the core half set them ("Crossing
to the core"). Silicon settles from any state without it, but a four-state
simulation would keep the crossing unknown.

Core reset
~~~~~~~~~~

``rst_n`` is sampled on ``clk`` by a two-flop synchronizer. A low level on
one rising edge is enough. ``lkpN_ready`` and ``resN_valid`` are 0 from the
fourth rising edge after the one that first samples ``rst_n`` low. Every
lookup that has not presented its result before that edge is cleared without
one, including lookups accepted at the edges before it. The synchronized
reset is stretched, so the partitions are held in reset for at least 8
cycles after ``rst_n`` returns high. The partitions leave reset first, and
the top's own logic leaves reset 4 cycles after them, which covers the
partition's own reset register. ``lkpN_ready`` is 1 again from the 14th
rising edge after the one that first samples ``rst_n`` high.

A core reset clears every lookup in flight without a result, every queue,
credit and response slot, the counters, the command state and the BIST
results. Table contents in the SRAMs are kept, except that a slot write or
entry write in progress may be lost. ``resN_valid`` is 0 during reset and
until new lookups complete. A ring access that meets the reset ends with
status 1.

Ring reset
~~~~~~~~~~

``ring_rst_n`` is synchronized on ``ring_clk`` the same way. It resets only
the ring node and the ring half of the crossing. Lookups continue unaffected.
An access in the core when the ring reset arrives completes, but its response
is not sent. A response whose header has already left can lose its data
word, so the next node may see a header alone.

Partition ports
---------------

All partition ports are synchronous to the partition's ``clk``. In functional
and capture modes that is the core clock. Signals are registered at both ends
of each crossing between the top and a partition.

==========================  ====  =====  ====================================
Signal                      Dir   Width  Meaning
==========================  ====  =====  ====================================
``clk``                     in    1      Group clock of the partition
``rst_n``                   in    1      Synchronous reset, active low
``part_id``                 in    3      Partition number, tied at the top
``hreqN_valid``             in    1      Hash request on port N's bus
``hreqN_id``                in    6      In-flight index
``hreqN_part``              in    3      Target partition
``hreqN_bucket``            in    8      Bucket
``hreqN_digest``            in    18     Digest
``hreqN_mask``              in    8      Slots excluded by the retry mask
``hreqN_credit``            out   1      One hash queue entry freed
``hrspN_valid``             out   1      Hash response
``hrspN_id``                out   6      In-flight index
``hrspN_hit``               out   1      A matching slot was found
``hrspN_slot``              out   3      Its number
``hrspN_more``              out   1      A further matching slot exists
``hrspN_ptr``               out   13     Its pointer
``hrspN_credit``            in    1      One hash response slot freed
``vreqN_valid``             in    1      Verify request on port N's bus
``vreqN_id``                in    6      In-flight index
``vreqN_ptr``               in    13     Pointer; bits 12:10 the target
``vreqN_key``               in    96     The key
``vreqN_credit``            out   1      One verify queue entry freed
``vrspN_valid``             out   1      Verify response
``vrspN_id``                out   6      In-flight index
``vrspN_hit``               out   1      Key equal and entry correctable
``vrspN_error``             out   1      Entry uncorrectable
``vrspN_action``            out   24     Action, 0 without a hit
``vrspN_credit``            in    1      One verify response slot freed
``cfg_valid``               in    1      Configuration access, one cycle
``cfg_write``               in    1      1 write, 0 read
``cfg_addr``                in    16     Pool address
``cfg_wdata``               in    32     Write data
``cfg_rvalid``              out   1      Access complete, one cycle
``cfg_rdata``               out   32     Read data, 0 for writes and when idle
``test_mode``               in    1      Test mode
``scan_en``                 in    1      Scan shift enable
``scan_in``                 in    24     Scan chain inputs
``scan_out``                out   24     Scan chain outputs
==========================  ====  =====  ====================================

Hash and verify requests are broadcast to all partitions on their port's bus.
A partition takes a hash request when ``hreqN_part`` equals ``part_id``, and a
verify request when ``vreqN_ptr[12:10]`` equals ``part_id``. Each partition
has four request queues, one per bank and port, each ``QUEUE_DEPTH`` entries
deep. The top never sends a request without a credit, and the partition
pulses ``hreqN_credit`` or ``vreqN_credit`` for one cycle when an entry leaves
a queue. The top's counters start at ``QUEUE_DEPTH`` after reset.

Responses use credits the other way. The partition holds ``RESP_CREDITS`` (3)
credits for each port and trip, sends a response only with a credit, and gets
one back for each one-cycle pulse on ``hrspN_credit`` or ``vrspN_credit``. A
bank spends the credit when it starts the lookup, three cycles (hash) or four
(verify) before the response register, so each credit is away for seven or
eight cycles (doc/spec.rst, "Response credits"). A bank serves at most one
request per cycle, so at most one of ``hrsp0_valid`` and ``hrsp1_valid`` is 1
in any cycle, and likewise for the verify responses.

A configuration access addressed to the partition (``cfg_addr[15]`` = 1 and
``cfg_addr[14:12]`` equal to ``part_id``) gets exactly one ``cfg_rvalid``
pulse. Others are ignored. The top issues one access at a time.

Parameters
----------

=================  =======  ==================================================
Name               Value    Meaning
=================  =======  ==================================================
``QUEUE_DEPTH``    10       Entries in each request queue (4 to 16 allowed)
``RESP_CREDITS``   3        Response slots per partition, port and trip
``INFLIGHT``       64       Lookups in flight per port
=================  =======  ==================================================

Test ports
----------

=============  ====  =====  =================================================
Signal         Dir   Width  Meaning
=============  ====  =====  =================================================
``test_mode``  in    1      0 in functional operation
``scan_en``    in    1      Scan shift request, sampled on ``clk``
``scan_in``    in    32     The top's 32 chains
``scan_out``   out   32     The top's 32 chains
``pscan_in``   in    192    Partition chains, 24 per partition, partition P
                            on bits ``24*P+23`` to ``24*P``
``pscan_out``  out   192    Partition chains, as ``pscan_in``
=============  ====  =====  =================================================

With ``test_mode`` at 0 the pool ignores ``scan_en``. While ``test_mode`` is
1, the lookup, result and ring outputs are driven by flops that shift scan
data, so they carry no functional meaning, and no lookup or ring access is
accepted. After ``test_mode`` returns to 0 the pool must be reset (both
``rst_n`` and ``ring_rst_n``) before functional use. The shift clock phases,
the stagger of the four groups and the capture sequence are given in
doc/clocking.rst.

In test mode ``ring_clk`` is held low from before ``scan_en`` rises. After
``scan_en`` falls, its first rise must come no earlier than ``clk`` edge
F+6, where F is the last fall of shift_clk3 (doc/clocking.rst derives the
edge), and it may pulse only until ``scan_en`` rises again.
