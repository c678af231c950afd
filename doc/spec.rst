Jubail-EMT specification
========================

Jubail-EMT is one exact-match lookup pool of the switch ASIC. Two ingress
pipelines each offer up to one 96-bit key per cycle, and the pool answers
every key, in request order per port, with hit or miss and a 24-bit action.
A lookup hashes its key to a bucket and an 18-bit digest, finds candidate
entries by digest in a hash bank, and confirms a candidate by comparing the
whole key in a key-store bank. The tables are held in eight identical hardened
partitions (``emt_part``, placed as ``u_part0`` to ``u_part7``). The top
(``emt_pool``) holds the lookup ports, the hash, the two crossbars, the
in-flight stores, the clock controller and the register ring. The kit is ASAP7.

Ports, registers, table formats and the ordering rules are specified in
doc/interface.rst and are not repeated here. Test clocking is specified in
doc/clocking.rst, and the models of the flow-control protocol are described
in doc/protocol_model.rst.

Targets
-------

No target is relaxed. The last column names the check that measures each
one.

===========================  =============================================  ============================
Target                       Value                                          Checked by
===========================  =============================================  ============================
Core clock ``clk``           1.1 GHz (0.909 ns) at SS, 0.63 V, 100 C with   sign-off, every mode
                             5% OCV, hold also at FF
Ring clock ``ring_clk``      200 MHz (5.0 ns), asynchronous to ``clk``      sign-off
Shift clocks                 137.5 MHz (7.27 ns), ``clk`` divided by 8      sign-off, ``shift`` mode
Clock uncertainty            27 ps setup, 8 ps hold                         sign-off
Lookup and result ports      410 ps input and output delay                  sign-off
Ring ports                   2.5 ns input and output delay                  sign-off
Clock insertion delay        600 ps at most from the pool's ``clk`` pin to  own script, flat design
                             any flop or SRAM clock pin (700 ps for shift
                             clocks)
Clock skew                   100 ps at most                                 own script, flat design
SLVT cells                   32% of cells at most, at each level            own script
Hold buffers                 under 8% of cell area                          own script
Partition utilization        53%                                            CI floorplan check
Channels between partitions  12 um at most                                  CI floorplan check
Routing layers               partitions M1 to M6, top M1 to M7, M8 and M9   CI floorplan check
                             for power
Static IR drop               3% per rail at most, at 1.25 times the         sign-off (functional), own
                             workload's power and in shift with every       script (shift)
                             chain toggling at 50%
Throughput                   1.8 lookups per cycle at least, with uniform   bench run ``workload``
                             random keys
Latency                      24 cycles at most, without bank conflicts or   bench run ``latency``
                             false hits
Scan chains                  300 flops at most, each chain within one       CI chain check, scan shift
                             stagger group                                  simulation
===========================  =============================================  ============================

Levels and sizes
----------------

===================  ======  =============================  =========================
Level                Placed  Cells                          Macros
===================  ======  =============================  =========================
``emt_part``         8       about 20,000 each              6 ``fakeram_256x128`` each
``emt_pool`` own     1       16,000 planned, about 20,000   6 ``fakeregfile_64x64``
                             recomputed below
Pool                         about 176,000 planned          54
===================  ======  =============================  =========================

The partition's 20,000 cells is the specification's estimate. Its first
synthesis (run 2404c32 in runs/) gave 17,092 cells around 4,550 flops, and
19,193 cells after placement. The top's planned 16,000 cells is too low for
its flops (see `Scan`_). It holds about 7,400, most of
them storage with a load enable and a read multiplexer. With the two CRC
trees and the response sinks we expect about 2.5 to 3 cells per flop, so
about 20,000 cells, and the pool then comes to about 180,000. The first
synthesis of ``emt_pool`` settles the figure, and its run record in runs/
gives the count.

The parameter that moves size most is ``QUEUE_DEPTH``, the depth of each
per-port request queue at each bank. Any value from 4 to 16 is accepted. We
set it to 10, the depth whose partition comes nearest 20,000 cells: synthesis
of the partition gave 17,824 cells at depth 8, 19,839 at 10 and 20,453 at 11
(runs/part_queue_depth.rst). It lives in the package ``emt_pkg`` with ``RESP_CREDITS``
and ``INFLIGHT``, because a hardened partition is instantiated without
parameter overrides. Each partition learns its number from the 3-bit strap
``part_id``, tied at the top.

Lookup flow
-----------

A lookup is accepted when ``lkpN_valid`` and ``lkpN_ready`` are both high. The
top gives it the next in-flight index of its port (6 bits, allocated in
order), writes the key into that port's in-flight store, and computes the
CRC-32C of the key. The CRC names the hash partition, the bucket and the
digest, as doc/interface.rst defines.

The first trip is a hash request on the port's crossbar-1 bus, which reaches
all eight partitions. The partition whose ``part_id`` matches queues it, reads
the bucket (both hash SRAMs at one address, 256 bits), and returns the lowest
matching slot, its pointer and whether a further slot matches. A response
without a hit completes the lookup as a miss.

The second trip reads the key back from the in-flight store and sends it, with
the pointer and index, on the port's crossbar-2 bus. The partition named by
pointer bits 12:10 reads the entry, corrects it with the SEC-DED code,
compares keys, and returns hit, action and an uncorrectable-error flag. A
verify miss with a further digest match sends a new hash request whose mask
excludes the slots already verified false. The top retires each port's
lookups in allocation order and presents each result for one cycle.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Every crossing between the top and a partition is one cycle, from a launch
register at one end to a capture register at the other. The longest crossing
runs about 465 um, from the middle of the strip to the far pins of
``u_part0`` or ``u_part7`` (see `Floorplan`_). That is about 0.3 ns of
buffered wire at the slow corner, which leaves the stage about 0.3 ns of slack
after the flops, the uncertainty and OCV. We chose one flop per crossing
rather than two because the response credit loop grows by two cycles with
each extra flop pair (see `Flow control`_). The configuration bus is the one
exception, with a second register on its way out, as described under
`Table writes and commands`_.

========================================================  ======
Step                                                      Cycles
========================================================  ======
Input register, CRC, hash request launch                  2
Crossing to the partition                                 1
Queue bypass, arbitration, SRAM read                      1
Slot compare and response register                        1
Crossing to the top                                       1
Response sink, key read, verify launch                    2
Crossing to the partition                                 1
Arbitration and SRAM read                                 1
SEC-DED correction, key compare, response register        2
Crossing to the top                                       1
Result store write, read at retire, output register       3
Total                                                     16
========================================================  ======

The specification allows 24 cycles from the accepting edge to the edge that
presents the result, so the plan keeps 8 cycles in hand for stages that
timing closure may add. A miss without a digest match ends after the first
response, but it still retires in order behind older lookups of its port.
Each false hit adds one hash and one verify trip, about 12 cycles. The bench
run ``latency`` measures the figure, including same-port bursts to one
partition, and reports it as ``bench_latency_cycles``.

Flow control
------------

Request credits
~~~~~~~~~~~~~~~

Each partition has four request queues, one for each bank and port, each
``QUEUE_DEPTH`` entries deep. The top holds a credit counter for every
partition, bank and port (32 in all), which starts at ``QUEUE_DEPTH``. It
sends a request only with a credit, and the partition pulses a credit back
for every entry that leaves a queue. Hash requests leave a port in allocation
order, and retries go ahead of new hash requests of the same port.

The request credit loop is about five cycles: the launch register, the
crossing, the queue exit in the bank's first cycle, the credit register, and
the crossing back into the counter. One port therefore needs about five
credits before it can keep a bank busy on its own. Depth 4 falls short of the
loop, and depth 8 covers it with three entries to spare for waiting behind the
other port or a table access.

Response credits
~~~~~~~~~~~~~~~~

Responses also use credits, so that the top never has to refuse one. The top
keeps ``RESP_CREDITS`` = 3 response slots for each partition, port and trip,
and each bank counts the same three credits for each port. A bank takes a
credit when it grants a lookup, so that a started lookup never waits inside
the bank, and gets it back once the top has taken the response out of its
slot.

The table follows one credit of port N through the hash bank of partition K.
Edge 0 is the rising edge at which the bank grants the lookup.

====  ========================================================  ===============================
Edge  Registers loaded                                          Step
====  ========================================================  ===============================
0     ``u_partK.u_hash.credits[N]`` (decremented),              credit taken, lookup starts
      ``a_lookup_q``, ``a_ce_q``, ``a_addr_q``
1     SRAM output ``read_row``, ``b_lookup_q``                  bucket read
2     ``c_match_q``, ``c_lookup_q``                             slot compare
3     ``rsp_valid[N]`` (``hrspN_valid`` at the pins)            response register
4     ``u_portN.u_hash_sink.g_slots[K].u_slots`` (``entry``,    response captured in its slot
      ``count``)
5     ``u_hash_sink.rsp_credit[K]`` (``hrspN_credit``)          slot read out, credit launched
6     ``u_partK.hrsp_credit_q[N]``                              credit captured
7     ``u_hash.a_lookup_q`` (``credits[N]`` gains one and       credit spent again
      spends one)
====  ========================================================  ===============================

The bank takes ``credit_ready`` straight from ``hrsp_credit_q``, so a credit
captured at edge 6 starts a lookup at edge 7, and the hash loop is seven
cycles. The key-store bank registers its compare once more (``d_lookup_q``)
before its response register, so from edge 3 on every step of the verify
trip (``u_verify_sink``, ``vrspN_credit``, ``vrsp_credit_q``) comes one edge
later and its loop is eight cycles. Both figures assume that the top reads a
response out of its slot in the cycle after capture, which it does when no
other partition's response of the same port and trip is waiting and, for a
hash response, the verify queue has room. Every cycle of waiting adds one to
the loop.

Three credits therefore let one partition answer one port three times in
seven cycles on the hash trip and three times in eight on the verify trip,
which caps one port on one partition at about 428 misses or 375 hits per
1000 cycles. The return
path alone, from the response register at edge 3 to the next grant at edge
7, is four cycles, so three credits would not keep a partition answering
every cycle even if they were taken at the response register. A same-port
burst to one partition runs its first three lookups without waiting, and
each further group of three waits the loop less three cycles longer than the
group before, which is five cycles for hits and four for misses. The latency
bound of doc/interface.rst leaves such credit waits out. The measured figures
are in doc/verification.rst, and the reason the credits stay at three is in
doc/design_review.rst, row 14.

The top takes at most one hash response and one verify response per port per
cycle, round-robin over the partitions, and returns a credit for each. A hash
response with a hit moves its index and pointer into the port's verify queue,
from which verify requests leave oldest first when the key read port and a
key-store credit are free. The top returns a hash-response credit only while
the verify queue has room, so a pointer always has a place to wait. Verify
responses only write entries that were allocated at accept, so they always
drain, and the loop through the in-flight store cannot deadlock. The protocol
with retries, both kinds of credit, the verify queue and in-order retire is
model-checked, as described in doc/protocol_model.rst.

Throughput
~~~~~~~~~~

Both ports at full rate offer two lookups per cycle. The CRC spreads uniform
random keys evenly, so each hash bank receives 2 / 8 = 0.25 requests per
cycle, and each key-store bank at most the same on the verify trip, because
only digest matches are verified. A bank serves one request per cycle, so the
banks are a quarter busy. False hits hardly add to this. With 18-bit digests
and at most eight slots to match, a lookup meets one with a probability of
about 8 / 2^18, or 3 in 100,000.

What limits throughput is the top. For each port it takes one hash response,
issues one verify and takes one verify response per cycle, which is exactly
the rate at which the port accepts lookups, and it issues hash requests in
allocation order. When random keys bunch several requests of one port at one
bank, or several responses at one sink, the backlog waits in that bank's
queue and in the response slots. When a queue's credits run out, the port's
hash issue stops behind the blocked request, and ``lkpN_ready`` falls once
the issue queue fills. The backlog that one bank and port can absorb is
``QUEUE_DEPTH`` plus ``RESP_CREDITS``, so deeper queues lose fewer cycles.

The specification expects at least 1.8 lookups per cycle at depth 8 and about
1.6 at depth 4, so depth 10 keeps the goal. Depth 16 costs 2,400 more flops in each partition for little
gain, because the banks are lightly loaded. The bench run ``workload``
measures the figure at the chosen depth and reports it as
``bench_lookups_per_kcycle``. Depths 4 and 16 are not measured.

In-flight store
---------------

Each port can hold 64 lookups in flight (``INFLIGHT``). At 0.9 lookups per
cycle and a latency near 20 cycles, a port has about 18 in flight, so the
store fills and ``lkpN_ready`` falls only when queueing stretches the average
latency beyond about 70 cycles.

The store of each port uses three ``fakeregfile_64x64`` register files, each
written once and read once per cycle.

===========  ======================================  ======================  ======================
File         Contents                                Written                 Read
===========  ======================================  ======================  ======================
key low      key 63:0                                one cycle after         verify issue
                                                     accept
key high     key 95:64, hash fields 28:0 of the CRC  one cycle after         verify issue, retry
                                                     accept, with the CRC
result       hit, action                             verify response that    retire
                                                     completes the lookup
===========  ======================================  ======================  ======================

The files are numbered ``3*N + k`` for port ``N``, as the BIST registers in
doc/interface.rst expect.

Both key files are written from the port's input register, with its valid,
index and key. The key arrives late from the pins, and a write straight from
them needed hold buffers for the register file's 50 ps of hold, which then
broke setup (``runs/pool_routed_9291f54.rst``). A key is first read when its
verify request is issued, after the whole hash trip, and a retry reads only
the key high file after a verify. An entry is allocated again only after its
lookup has retired, and the BIST takes the files only once both ports have
drained, so no read can meet a write still in the register. Two assertions
in ``emt_lookup_port`` check this in every bench run.

Some state of each entry is kept in flops instead, because it is written at
accept and at completion in the same cycle, which a single write port can't
serve. This holds the tag (7 bits), the entry state, the retry mask (8 bits)
and the error flag. The error flag is sticky. It clears at accept, is set by
every uncorrectable verify of the lookup, including one that a retry follows,
and drives ``resN_error`` at retire. The result file holds no error bit, so a
later verify hit can't erase it.

Table writes and commands
-------------------------

Table writes and reads come from the register ring. The ring node sits at the
south end of the strip and crosses each access to ``clk`` with a four-phase
handshake. The top then sends it to the partitions on a 32-bit configuration
bus, one access at a time. ``fakeram_256x128`` has no write mask, so a slot
write is a read-modify-write of one 128-bit row, done in one step in the bank.
A key-store entry is collected from four bus words in a staging register and
written as one row with fresh check bits, so no lookup can return the action
of another key. A bank serves a table access before any queued lookup. The
outcomes when a lookup meets a write, and the fence that software uses to move
a key, are given in doc/interface.rst.

The configuration bus leaves the master (``u_cfg_master``) from registers and
passes one more register set in the strip (``cfg_stage_*_q`` in ``emt_pool``)
before it reaches the partitions' capture registers. The placer puts the
master about a third of the way up the strip, and without the stage its
wires to ``u_part7`` ran up to about 600 um and missed setup by 7.9 ps
(``runs/pool_routed_9291f54.rst``). The bus has no latency requirement, and
an access now takes one cycle more on its way out. Completion and read data
come back through the master's own register for each partition
(``part_rvalid_q``, ``part_rdata_q``), which the placer puts part of the way
along, so the return already has its second register. The master starts an
access only after the previous one has completed and counts no cycles while
it waits, so the extra cycle changes no handshake.

One stage serves all eight partitions, because a stage for each would not
fit the top's scan chains (see `Scan`_).

The top's command sequencer runs BIST and table clear. Both close the lookup
ports, wait for both in-flight stores to drain, start the partitions' engines
through ``PCONTROL``, and reopen the ports when every engine reports done. We
drain first because a lookup that met a half-cleared table could match an
all-zero row, which is a valid codeword.

Memories
--------

=======================  ========================  ===============  ==============================
Wrapper                  Macro                     Size (um)        Use
=======================  ========================  ===============  ==============================
``emt_sram_256x128``     ``fakeram_256x128``       16.72 x 84       2 per hash bank, 4 per
                                                                    key-store bank
``emt_rf_64x64``         ``fakeregfile_64x64``     8.36 x 28        3 per port, in-flight store
=======================  ========================  ===============  ==============================

Every wrapper contains the BIST multiplexer for its memory. Each partition has
a March C- engine that tests its six SRAMs in parallel, and the top has one
for its six register files. The bench run ``commands`` starts BIST from the
ring, and sign-off repeats the bench on the final netlist.

The kit's timing views for both macros are typical only (0.7 V, 25 C). The
SRAM gives read data 218 ps after its clock and needs 50 ps of setup and
50 ps of hold. Sign-off derates the typical view at the slow and fast corners,
and every slack figure on a path to or from a macro is an estimate for that
reason. The register file's read and write ports have clock pins of their own
(``rclk``, ``wclk``), and both are driven by the group clock. The shipped
simulation model of ``fakeregfile_64x64`` does not match its ports, so the
project has its own model.

Floorplan
---------

The partitions form one column of eight, ``u_part0`` at the south and
``u_part7`` at the north. The top's own logic is a strip 60 um wide along the
west edge of the die, and every partition faces it with its west edge, where
all its functional pins are. A column keeps every partition beside the strip,
so no crossbar wire has to pass through a channel between partitions.

.. code-block:: text

         60 um         220 um
      +--------+   +------------------------------+
      |        |   | u_part7                      |
      |        |   +------------------------------+
      |        |   +------------------------------+
      |        |   | u_part6                      |
      |        |   +------------------------------+
      |        |   +------------------------------+
      |        |   | u_part5                      |
      |        |   +------------------------------+
      |        |   +------------------------------+
      |        |   | u_part4                      |
      | hub    |   +------------------------------+
      |        |   +------------------------------+
      |        |   | u_part3                      |
      |        |   +------------------------------+
      |        |   +------------------------------+
      |        |   | u_part2                      |
      |        |   +------------------------------+
      |        |   +------------------------------+
      |        |   | u_part1                      |
      |        |   +------------------------------+
      |        |   +------------------------------+
      | ring   |   | u_part0                      |
      +--------+   +------------------------------+

The lookup, result and clock pins are on the west edge beside the hub, the
ring pins on the south edge under the ring node, and the partition scan pins
on the east edge beside each partition.

Partition outline
~~~~~~~~~~~~~~~~~

We size the partition from its cells and SRAMs at the specified 53%
utilization. An ASAP7 scan flop (``SDFHx1``) takes 1.35 x 0.27 um, or
0.36 um², and the common gates take about 0.09 um² (``NAND2xp5`` 0.06,
``AOI22xp5`` 0.09, ``XOR2xp5`` 0.13). With about 4,000 flops among 20,000
cells the average is about 0.15 um² per cell.

====================================  =============
Item                                  Area (um²)
====================================  =============
Cells, 20,000 x 0.15                  3,000
SRAMs, 6 x 16.72 x 84                 8,427
Total                                 11,427
Outline at 53% (11,427 / 0.53)        21,560
Chosen outline, 220 x 100             22,000
====================================  =============

The height follows from the 84 um SRAMs with a few rows above and below them,
and the width from the 160 um SRAM row plus about 60 um of queues and
pipeline registers west of it. Run 2404c32 confirmed the estimate with
2,922 um² of cells (0.146 um² per cell, every flop counted at its scan
size), and its outline script chose 216.4 x 100.4 um at 53%. After detailed
placement the utilization was 54.4%. The CI floorplan check holds the
figure in every run.

SRAM row
~~~~~~~~

The six SRAMs stand in a row about 160 um long on the east side of the
partition, in three pairs. Within a pair the two macros face each other with
their pin edges (all 267 signal pins are on M4 on one long edge) across a
channel of 20 um, so one macro of each pair is mirrored. A pair is therefore
16.72 + 20 + 16.72 = 53.4 um wide, and three pairs make 160 um.

.. code-block:: text

    +-----------+------+------+------+------+------+------+------+------+------+
    | west pins |      |      |      |      |      |      |      |      |      |
    | queues,   | SRAM | hash | SRAM | SRAM | key  | SRAM | SRAM |      | SRAM |
    | pipeline  |  0 > | path | < 1  |  2 > | path | < 3  |  4 > |      | < 5  |
    | registers |      |      |      |      |      |      |      |      |      |
    +-----------+------+------+------+------+------+------+------+------+------+
       ~60 um    16.7    20    16.7

The arrows mark the pin edges. Memories 0 and 1 are the hash bank and 2 to 5
the key-store bank, numbered as in doc/interface.rst.

Each macro blocks M1 to M4, so a net from the logic west of the row to a pair
channel crosses the macros on M6, with M5 to drop into the channel. Over the
84 um macro height M6 (64 nm pitch) has 1,312 tracks, and about 1,220 remain
after the partition's supply straps. If the bank logic sat west of the row,
every SRAM pin net would cross it: about 1,240 nets, counting the shared
address and write-data nets, which is more than the tracks. We therefore
place the bank datapath (slot compare, read select, SEC-DED, key compare and
the write-data register) in the pair channels, which is why they are 20 um
wide. The nets that cross the row are then only the bank interfaces: the hash
request and response, the verify request with its 96-bit key, the verify
responses, the configuration write and read data, and the BIST, scan, reset
and clock nets. These come to about 540, under half of the usable tracks. The
global route of ``emt_part`` will confirm it, with its congestion map in
runs/.

In run 2404c32 the placer put the hash datapath in the first channel and the
key-store bank's logic, which its four SRAMs share, in the second. The third
channel stays nearly empty, so the nets to memory 5 are the longest in the
partition, and they met timing at placement.

The queues and pipeline registers sit between the macros and the west pins.
The partition's 24 scan inputs and 24 scan outputs are on its east edge,
beside the pool's ``pscan`` pins.

Strip width
~~~~~~~~~~~

The port registers, CRC, in-flight stores and clock controller sit at
mid-height in the strip, beside the lookup, result and clock pins. The
crossbar buses run north and south from there, and each partition's return
wires join them beside its own pins. The busiest cut of the strip is just
north or south of this hub, where it carries the broadcast buses and the
returns of four partitions.

=====================  =====  ====================================================
Wires                  Count  Make-up
=====================  =====  ====================================================
Hash request buses     88     2 ports x 44 (valid, index, partition, bucket,
                              digest, mask)
Verify request buses   232    2 ports x 116 (valid, index 6, pointer 13, key 96)
Configuration bus      50     valid, write, address 16, write data 32
Partition returns      632    4 partitions x 158
Total                  1,002
=====================  =====  ====================================================

A partition's 158 return wires are its hash responses (2 x 25), verify
responses (2 x 33), four queue credits, four response credits, the
configuration read (33) and its reset.

The buses run north-south on the vertical layers M5 and M7. The technology
LEF gives M5 a pitch of 48 nm and M7 a pitch of 64 nm, so 60 um holds 1,250
tracks on M5 and 937 on M7, 2,187 in all. The buses take 46% of them, which
leaves the rest for the strip's own logic, repeater access and the M7 supply
straps. M6 (64 nm, horizontal) carries the turns from the partition pins into
the strip, and M3 stays with the strip's cells. A strip of 60 um holds the
top's cells with room to spare (about 3,000 um² of cells and 1,400 um² of
register files in 52,000 um²), so wiring sets its width.

Die
~~~

===========================================  ========================
Dimension                                    Size
===========================================  ========================
Strip width                                  60 um
Gap between strip and partitions             5 um
Partition                                    220 x 100 um
Channels between partitions                  10 um (12 um allowed)
Column height, 8 x 100 + 7 x 10              870 um
Die                                          about 290 x 890 um
===========================================  ========================

The channels carry no signals, only the top's supply straps. We keep them at
10 um so that the partitions' outlines can snap to the placement grid and
still meet the 12 um limit.

The longest crossing runs from the hub at mid-height (about 445 um) to the
far pins of ``u_part7``, about 435 um north and 30 um east, so about 465 um.

Pins
~~~~

=====  =====  ===============================================================
Edge   Count  Pins of ``emt_pool``
=====  =====  ===============================================================
west   68     ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
              ``scan_out``
west   210    ``lkp0_*``, ``lkp1_*``
west   68     ``res0_*``, ``res1_*``
south  68     ``ring_*``
east   384    ``pscan_in``, ``pscan_out``, 48 beside each partition
=====  =====  ===============================================================

Each partition has 534 pins on its west edge and 48 on its east edge. On
100 um of edge with M4 (48 nm) and M6 (64 nm) available, 534 pins need
about one pin every 0.19 um, which is easily placed. The pin order is written
by the pin placement script and handed over with the views.

Clocks and modes
----------------

================  =========================  ==========  ==============================
Clock             Source                     Period      Modes
================  =========================  ==========  ==============================
``clk``           port ``clk``               0.909 ns    every mode
``ring_clk``      port ``ring_clk``          5.0 ns      every mode
``shift_clkN``    divider in the clock       7.272 ns    ``shift``
                  controller
``shift_clk``     partition port ``clk``     7.273 ns    ``shift``, at the partition
================  =========================  ==========  ==============================

The top generates its shift clocks from ``clk`` as eight periods of 0.909 ns,
and the partition is closed at the rounded 7.273 ns. The modes are ``func``,
``shift`` and ``capture``, each closed at both corners. The clock controller drives four group clocks, one for each pair of
partitions, and group 0 also clocks the top.

=====  ===============================  ======  ==============  ===========
Group  Contents                         func    shift           capture
=====  ===============================  ======  ==============  ===========
0      top, ``u_part0``, ``u_part1``    clk     ``shift_clk0``  gated clk
1      ``u_part2``, ``u_part3``         clk     ``shift_clk1``  gated clk
2      ``u_part4``, ``u_part5``         clk     ``shift_clk2``  gated clk
3      ``u_part6``, ``u_part7``         clk     ``shift_clk3``  gated clk
=====  ===============================  ======  ==============  ===========

``shift_clkN`` rises two ``clk`` cycles (1.818 ns) after ``shift_clkN-1``. We
stagger the groups so that only a quarter of the chains switch at any edge,
which cuts the peak shift current. The ring domain's flops take ``ring_clk``
through their own gate in ``capture`` and ``shift_clk0`` in ``shift``. In ``capture``
each domain's gate is enabled by a short scan-loaded sequencer and gives at
most two pulses. The phase of each shift clock after ``scan_en`` rises, the
end of a shift round after ``scan_en`` falls, and the capture sequence are
specified in doc/clocking.rst.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk`` enters on the west edge at the column's mid-height. Beside the pin
stand the clock controller's cells: the divider and its control registers on
a small root of their own, the shift mux, the core gate and the three group
muxes. Each partition's ``clk`` pin gets a trunk of its own from its group's
source, which runs along the strip to the level of the pin and turns east
into it. The trunks to the nearer partitions are padded so that all eight
pins see the arrival of the farthest one. The top's registers hang on a
tree from a root buffer beside the gate. The register files are tapped from
that tree as the partition taps its SRAMs.

The divider, the mux selects and the ring domain's capture sequencer stay
on the unpadded roots at the clock pins. They exchange data only among
themselves, with the gates' enables and with the end of the ring domain's
scan chain, which the ring sequencer ends (a chain link out of it into a
register clocked later would miss hold in shift). The scan enable is the one
signal that these registers send into the whole pool, so it has a register
of its own (``scan_enable_out_q``) on a branch that is delayed to the
registers' arrival. The core capture sequencer shares such a branch, because
it sits on the top's chains and drives a scan output, whose registers
sign-off holds within 45 ps of their mean clock. The ring node's mux, gate
and sequencer stand north of the ``ring_clk`` pin, level with the middle of
the ring node's registers, which the placer puts some 270 um from the pin,
and the ring domain's shift input comes from the controller on a trunk of
its own. That trunk is padded so that in ``shift`` the ring domain meets the
top's registers. With the cells beside the pin, the ring domain's own tree
took 215 to 244 ps and the ring domain came 24 to 62 ps after the top's
registers with the trunk unpadded.

Trunks
^^^^^^

Each trunk is BUFx16f_ASAP7_75t_L every 100 um on M7 (vertical) and M6 (the
east leg), with a rule of minimum width and double spacing. At the pool,
clock nets that drive no register or macro clock pin route on M6 and M7
only. The partitions keep their own layer rules. The rule does
not double the width: 0.064 um is not a legal M7 width in the kit (M7.W.3 and
the LEF's width table), and the extraction rules give a wider wire the same
resistance per micron, so it would gain nothing at sign-off. The figures below
come from the kit's extraction rules on a short wire with two neighbours on
each side and dense crossing wires above and below (``make trunk-rc``).

==================================  ========  ========
Wire (width / spacing, um)          R ohm/um  C fF/um
==================================  ========  ========
M7 0.032 / 0.032                    12.53     0.267
M7 0.032 / 0.064 (trunk rule)       12.53     0.185
M6 0.032 / 0.064                    11.90     0.175
==================================  ========  ========

With the driver resistance and intrinsic delay of BUFx16f fitted to the slow
corner's tables (332 ohm, 29.9 ps, 2.26 fF of input capacitance), the classic
repeated-wire optimum lies at 186 um and 0.41 ps/um. A chain of eight buffers
timed on a distributed model of each segment agrees within 6% up to 150 um:

===========  ==========  ===========  ==============
Spacing um   ps/um       Stage ps     Input slew ps
===========  ==========  ===========  ==============
100          0.462       46           46
150          0.441       66           83
200          0.452       90           134
===========  ==========  ===========  ==============

Delay changes by less than 3% between 150 and 200 um, but slew does not. With
the via stack at each end of a segment, the input slew reaches 60 ps at about
115 um, so we place the buffers 100 um apart, for about 0.48 ps/um and 50 ps
of slew. The placement estimate takes buffered clock nets as signal wires at
the platform's 32 ohm/um, which read the trunks 40% slow and padded the near
trunks by 60 ps too much, so the trunks are balanced on the values above.

Budget
^^^^^^

Times are the late arrival at the slow corner, with the 5% derate, from the
``clk`` pin. The measured column is the layout of 72063f6 with its ECO round
on sign-off's extraction at SS (``runs/pool_signoff_da5fb80.rst``), which the
clean ``make signoff`` at e506f88 rebuilt byte for byte; its clock tree
check read the same latest sinks there (498.7 ps for ``clk``, 637.6 ps for
``shift_clk0``; ``runs/signoff_e506f88.rst``). The parts between were not
read again.

===============================================  ===========  ==============
Part of the clock path                           Derived      Measured
===============================================  ===========  ==============
Pin, shift mux, gate and group mux               100 ps       106 ps
Trunk to the far partition's ``clk`` pin (440    222 ps       183 ps
um, five buffers)
Tree inside a partition, to its latest register  242 ps       174 ps
Partition registers, latest                      564 ps       499 ps
Top's registers, latest                          564 ps       459 ps
Latest shift clock sink                          674 ps       638 ps
===============================================  ===========  ==============

The 600 ps limit leaves about 35 ps for the spread of the partition's and
the top's trees. The near partitions' pins came out 35 ps later than the far
ones on that layout (325 against 290 ps), because their trunks are mostly delay cells, which the
estimate times well, while the far trunks' wire came out faster than
estimated. Skew over all sinks of ``clk`` is set by the partition: its SRAM
clock pins are tapped ahead of its registers, so they are the earliest sinks,
and its latest registers are the latest. The controller's own registers are
counted against the insertion limit but not the skew, the core sequencer
excepted.

SRAM clock pins are tapped from the register tree ahead of the registers
that drive them. Each SRAM has a tap buffer beside its clock pin, which is
fed by a small buffer placed beside the tree cell that it taps, so the tree
carries one small input per SRAM. The SRAM needs 50 ps of hold, which the
launch flop's clock-to-output delay and the write and address logic cover
together with the lead. The lead is lost from setup on paths into the SRAMs
and gained on the read paths out of them, which are the longer ones, and it
counts against the 100 ps skew limit.

On the layout of ``runs/part_clock_b4dcf91.rst`` the partition's registers
see 161 to 181 ps of their own tree at SS. The SRAM clock pins lead their
registers by 20 to 27 ps, except the two SRAMs at the east end, which lie
40 um beyond the last tree cell and lead by 33 and 36 ps. All sinks lie
within 61 ps, from the earliest SRAM pin (early) to the latest register
(late).

Clock gating
^^^^^^^^^^^^

Most of the pool's clock pins are loaded far less often than once a cycle.
At 2.00 lookups a cycle a partition's hash bank is read in about one cycle
in four and each key-store SRAM in one in sixteen, yet the Liberty of both macros
charges their clock pins on every edge. We therefore gate the clocks of the
memories and of the larger flop groups with the kit's latch-based gate
(``ICGx*``) behind the ``emt_clock_gate`` wrapper. The latch is open while
the clock is low, so an enable that settles before the rising edge passes
that edge and no glitch reaches the gated clock.

==========================  ======  ==============================  ===================
Gate                        Count   Enable, for the edge that it    Test enable
                                    passes
==========================  ======  ==============================  ===================
SRAM clock                  6 per   the macro's ``ce`` after the    low
                            part    BIST multiplexer
Register file ``wclk``      6       ``wen`` after the BIST mux      low
Register file ``rclk``      6       ``ren`` after the BIST mux      low
Request queue entry         40 per  the entry is the free one at    ``scan_en``
                            part    ``write_ptr``
Partition counters          4 per   increment, or reset             ``scan_en``
                            part
Partition staging           1 per   register write, or reset        ``scan_en``
registers                   part
==========================  ======  ==============================  ===================

The memory gates take the same access signal as the macro, so every read
and write, the BIST's included, gets its edge. A macro is never accessed
with its clock stopped, and an idle macro keeps its read data instead of
going unknown, which nothing reads. The memory gates have no test enable:
in ``shift`` the access registers shift with their chains and the macros
take a few random accesses, which the tables do not survive anyway, and in
``capture`` the macros see exactly the accesses of a functional cycle. The
flop groups' gates take the partition's ``scan_en`` as their test enable,
so every scan flop gets every shift edge, and in ``capture`` (scan enable low) each
of the two pulses passes only where the functional enable is high, as it
would in ``func``. The BIST runs in ``func`` and uses the macros' own gates.

Every register has a synchronous reset, so a gate whose group has a reset
value also opens while the reset is asserted. The request queue entries have
no reset and are written before they are read.

Each enable comes from registers through at most a decoder and the BIST
multiplexer where it can, because the gate's clock arrives ahead of its
registers by the gate's own delay. The register files' read enables come through the verify issue's credit
test, so their slack at SS is read from sign-off's run. A request queue already loads the free entry in every cycle, so its gate
needs only ``write_ptr`` and ``full``.

The top's flop groups stay ungated. The pool builds its tree net by net
(``-clk_nets``), and the tree builder then does not balance a gated net
against the free ones. With the top's response slots, new-lookup and retry
queue entries and in-flight entries gated, the retry queue's head launched
about 70 ps after the top's other registers (50 of the 64 setup misses after
the tree), and without the retry queue the gated slots were still clocked up
to 173 ps after the top's earliest register at SS, against the 100 ps skew
limit (``runs/gating_547edbc.rst``). Only the register files are gated at
the top, and their gates are tapped like the partition's SRAM gates.

Sign-off times the enable into each gate as a setup and hold check at both
corners and in every mode, the setup at SS being the binding one. Gated
registers see the gate's delay (about 30 ps at SS) on top of their tree.
The partition's tree is built through its gates and balanced by the tree
builder. A memory gate stands beside its macro's clock pin in place of the
tap buffer, and the tap step picks its tree point so that the macro pin
keeps its lead over its launch registers (``TAP_LEAD``), so the SRAM lead and
the skew budget above are unchanged. At the top only the register files' gates
are added, in the place of their tap buffers.

A gate costs the energy of its own clock pin in every cycle and saves that
of its flops' clock pins in the cycles that it stays closed, plus the tree
cells below it. The break-even group size follows from the kit's Liberty at
TT (``scripts/clock_gate_break_even.py``, ``runs/power_c42612e.rst``):

==========  ==========================  ===========================
Idle share  Flops to break even,        Flops to break even,
            ``ICGx1_ASAP7_75t_R``       ``ICGx5_ASAP7_75t_SL``
==========  ==========================  ===========================
0.50        4                           5
0.80        2                           3
0.90        2                           2
==========  ==========================  ===========================

A scan flop's clock pin takes about 1.25 fJ a cycle, and the gate's own
clock pin (2.19 fF) costs 1.07 fJ before it gates anything. The smallest
group above is a partition counter of 33 flops, clocked in about one cycle
of four at most, and every other group is larger or idle in more of the
cycles, so each is well above break-even. The
memories need no such sum: one clock pin of either macro takes 1.35 pJ an
edge, a thousand flops' worth.

Power
-----

Power comes from VDD and VSS bumps at 50 um pitch over the whole die. The
top's grid uses M8 and M9, with M7 straps down to the partitions' M6 supply
pins. Partitions keep their grid at or below M6, so the top can route over
them on M7.

The specification limits static IR drop to 3% per rail at 1.25 times the
workload's power. Drop scales with current, so this is 2.4% (3 / 1.25) at the
workload's own power, and the sign-off analysis runs at that power with the
activity of the bench run ``workload``. A partition's cells see the top's drop
at the partition's supply pins plus the partition's own, so the two levels
share the 2.4%.

==========================================  ==========
Share of the IR-drop limit                  Drop
==========================================  ==========
Top, bumps to the partitions' supply pins   1.8%
Inside a partition, pins to cells           0.6%
Total at workload power                     2.4%
Total at 1.25 times workload power          3.0%
==========================================  ==========

The top gets three quarters because its grid carries every partition's
current. The shift run uses the same split, with every chain toggling at 50%
at 137.5 MHz. IR analysis adds the specification's fixed macro powers, which
the kit's views do not give.

========================  ========  =====  =========
Macro                     Power     Count  Total
========================  ========  =====  =========
``fakeram_256x128``       4.0 mW    48     192 mW
``fakeregfile_64x64``     1.5 mW    6      9 mW
========================  ========  =====  =========

Each partition thus draws 24 mW in its SRAMs alone.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check runs the final netlist of each level on the bench run
``workload`` with its parasitics, in ``func`` at TT, and adds the fixed
macro powers above. The pool is placed 64 times on the switch, so we hold
its power as a target of its own.

==============  ===========  =========================================
Level           Target       Release 1.0 (``runs/power_c42612e.rst``)
==============  ===========  =========================================
``emt_part``    38.0 mW      53.59 mW
``emt_pool``    370 mW       496.1 mW
==============  ===========  =========================================

In release 1.0 a third of the partition's power (18.6 mW) went into the six
SRAMs' clock pins and two thirds of the top's own into the register files'
clock pins, on every edge whether the macro was accessed or not. The
clock gates above take most of that, and the partition's flop-group gates
take the clock pins of its queue, counter and staging flops that hold their
value.

We leave the request buses free to switch while their valid is low. All of
the top's logic outside the clock tree and the flops, every net's switching
included, takes 3.7 mW of the pool's 496 mW, so holding the buses still
would gain less than 1%.

Scan
----

All flops are scan flops, and chains hold at most 300 flops each, within one
stagger group. Chains are stitched by location after the first global placement.

==============  ======  ==========  ===================  ==================
Level           Chains  Capacity    Estimated flops      Shift clock
==============  ======  ==========  ===================  ==================
``emt_part``    24      7,200       4,550 (run 2404c32)  its group's
``emt_pool``    32      9,600       about 7,400          ``shift_clk0``
==============  ======  ==========  ===================  ==================

The top's chains, including the ring domain's flops, are all on
``shift_clk0``. Before synthesis we estimated both from the datapath widths
at ``QUEUE_DEPTH`` = 8, as below. Run 2404c32 counted 4,550 partition flops,
about 15% above our estimate, stitched into 24 chains of 189 to 190. The
top's figure is still the estimate.

=======================  =====  ==================================================
Flops of one partition   Count  Make-up
=======================  =====  ==================================================
Request capture          324    2 x 44 hash, 2 x 116 verify, credits
Hash request queues      640    2 x 8 x 40 (index, bucket, digest, mask)
Verify request queues    1,792  2 x 8 x 112 (index, entry, key)
Bank pipelines           440    hash stage, verify stages with key and corrected
                                row
Responses and credits    130    response registers, credit counters
Configuration            610    staging, read-back, injection, counters, write row
BIST, reset, control     40
Total                    3,976
=======================  =====  ==================================================

At depth 16 the queues double, which adds about 2,400 flops. From the
run's 4,550 a partition would then hold about 7,000 flops, just within its
7,200, so the whole accepted range fits 24 chains.

=======================  =====  ==================================================
Flops of the top         Count  Make-up
=======================  =====  ==================================================
Entry state              2,432  2 x 64 x 19 (tag, retry mask, state, error flag)
Response slots           2,784  2 x 8 x 3 x (25 + 33)
Port registers           668    2 x 334 (input, CRC stage, hash and verify
                                launch)
Port queues              800    2 x 400 (hash issue queue, verify queue of 8
                                entries assumed, result register)
Shared logic             750    credit counters, ring node and crossing,
                                configuration, counters, command sequencer, BIST,
                                reset, clock controller
Total                    7,434
=======================  =====  ==================================================

A partition's 24 chains would hold only 7,200, which is why the top gets 32.
The ring domain's flops take the last chain on their own, so the core's
flops must fit the other 31, or 9,300. The layout of 9291f54 stitched 9,178
core flops. A configuration bus stage for each partition (8 x 50 flops)
would not fit, and the one shared stage (50) leaves 72. The chain check in
CI reads the real counts.

Reset
-----

The core reset ``rst_n`` is synchronized in the top, stretched to at least 8
cycles, and sent to each partition as a registered synchronous reset. The
partitions leave reset first and the top's own logic 4 cycles later, so that
no credit or response from before the reset reaches the restarted top.
``lkpN_ready`` stays low until every partition reports that it is out of
reset. The ring reset ``ring_rst_n`` is synchronized in the ring domain and
resets only the ring node and its half of the crossing. Every flop uses a
synchronous reset because ASAP7 has no scan flop with an asynchronous one.
What each reset does at the ports is specified in doc/interface.rst.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. The hand-off is taken
from one clean run in which every check holds.

=====================  ==========================  =========================================
View                   Levels                      Contents
=====================  ==========================  =========================================
GDS                    ``emt_pool``, ``emt_part``  merged layout with the macros
LEF                    ``emt_pool``, ``emt_part``  abstract with pins and blockages
Liberty                ``emt_pool``, ``emt_part``  timing view at the slow and fast corners
Netlist                ``emt_pool``, ``emt_part``  routed Verilog netlist
SPEF                   ``emt_pool``, ``emt_part``  extracted parasitics per corner
SDC                    ``emt_pool``, ``emt_part``  one file per mode (``func``, ``shift``,
                                                   ``capture``)
Pin order              ``emt_pool``                every pin with its edge and position
IR reports             ``emt_pool``                functional and shift runs
=====================  ==========================  =========================================
