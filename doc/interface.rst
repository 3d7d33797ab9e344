.. ----------------------------------------------------------------
.. interface.rst  Ports, formats, registers and ordering rules
.. ----------------------------------------------------------------

=====================================
Otaru-VLS interface specification
=====================================

Otaru-VLS takes put records from the host command path, packs them into
16 KiB flash pages, sends the pages to the flash channel sequencers and
reports every placed record to the host's index. A garbage collector
chooses sealed segments by cost-benefit score, reads their pages back
from the sequencers and puts the live records in again. This document
gives what is seen at the ports, fully enough to verify the block from.
The level is ``otaru`` with the parameter ``NUM_HEADS``.

1 Ports
=======

1.1 Clocks, resets and test
---------------------------

The south edge carries the ports in the table below.

============== ===== ===== =================================================
Port           Dir   Width Function
============== ===== ===== =================================================
clk_core       in    1     core clock, 1.05 GHz (952 ps)
clk_fab        in    1     AXI4 clock, 700 MHz (1428 ps), asynchronous
core_rst_n     in    1     core reset, active low, asynchronous assertion
fab_rst_n      in    1     AXI4 reset, active low, asynchronous assertion
scan_en        in    1     scan shift enable, 0 in functional mode
scan_mode      in    1     test mode, 0 in functional mode
scan_in        in    32    scan chain inputs
scan_out       out   32    scan chain outputs
============== ===== ===== =================================================

1.2 Streams and AXI4
--------------------

All other ports sit on the north edge, west to east, in the order of the
table. Within a stream the signals follow the order of the table, and a bus
runs from bit 0 in the west. The AXI4 channels follow in the order AW, W, B,
AR, R, and the signals of each channel in alphabetical order. Every stream follows AXI4-Stream rules: a transfer completes in a
cycle in which ``tvalid`` and ``tready`` are both high, and a master never
withdraws ``tvalid`` or changes its payload before the transfer.

======= ================== ======== =====================================
Order   Prefix             Clock    Signals
======= ================== ======== =====================================
1       ``put_`` (in)      clk_core tdata[255:0], tkeep[31:0], tlast,
                                    tvalid, tready
2       ``idx_`` (out)     clk_core tdata[127:0], tuser[1:0], tvalid,
                                    tready
3       ``page_`` (out)    clk_core tdata[255:0], tuser[36:0], tlast,
                                    tvalid, tready
4       ``vic_`` (in)      clk_core tdata[255:0], tuser[36:0], tlast,
                                    tvalid, tready
5       ``axi_`` (master)  clk_fab  AW: id[3:0], addr[39:0], len[7:0],
                                    size[2:0], burst[1:0], valid, ready;
                                    W: data[255:0], strb[31:0], last,
                                    valid, ready; B: id[3:0], resp[1:0],
                                    valid, ready; AR as AW; R: id[3:0],
                                    data[255:0], resp[1:0], last, valid,
                                    ready
======= ================== ======== =====================================

Byte ``i`` of a 256-bit beat is ``tdata[8i+7:8i]``, and byte 0 comes
first in a record or page. A word is 8 bytes, and word ``j`` of a beat is
bytes ``8j`` to ``8j+7``.

2 Formats
=========

2.1 Location and page address
-----------------------------

A location names one record in the 2 TiB drive. The drive has 8,192
segments of 256 MiB, a segment has 16,384 pages of 16 KiB, and at most 32
records start in a page.

=========== ======= =====================================
Field       Bits    Meaning
=========== ======= =====================================
segment     31:19   segment, 0 to 8191
page        18:5    page within the segment, 0 to 16383
slot        4:0     record slot within the page, 0 to 31
=========== ======= =====================================

A page address is the upper 27 bits of a location: segment in bits
26:14 and page in bits 13:0. The location 0xFFFFFFFF marks a host put as
the old location of an update, so no record is ever placed there
(section 4.4).

``page_tuser`` and ``vic_tuser`` are the same on every beat of a page and
hold the fields in the table below.

=========== ======= ======================================================
Field       Bits    Meaning
=========== ======= ======================================================
carried     36:27   words at the start of the page that belong to a record
                    begun in an earlier page, 0 to 513
segment     26:14   segment
page        13:0    page within the segment
=========== ======= ======================================================

The carried words equal the offset in slot entry 0 of a page in which a
record starts, and the length of the record's tail in one where none
starts. The sequencer stores them with the page and returns them with it
on ``vic_tuser``.

2.2 Put packets
---------------

The put stream carries packets, each ending with ``put_tlast``. The
first beat's byte 0 is the opcode.

====== ================ ==========================================
Opcode Packet           First-beat fields
====== ================ ==========================================
0x01   put record       hint [9:8], length [28:16], key [127:64]
0x02   register write   register [15:8], value [127:64]
0x03   register read    register [15:8]
0x04   segment grant    segment [28:16]
0x05   flush            none
0x06   release          segment [28:16], units [54:32]
0x07   victim answer    abort [8]
0x08   victim end       segment [28:16], pages [46:32]
0x09   segment load     segment [28:16], units [54:32], seal time [79:64]
====== ================ ==========================================

A put record's length is the value length in bytes, 0 to 4096. The value
follows in ``ceil(length / 32)`` beats, byte 0 of the value in byte 0 of
the second beat, and ``put_tlast`` is on the last of them (on the first
beat for length 0). Value bytes past the length, and bytes whose
``put_tkeep`` bit is low, are stored as zero. ``put_tkeep`` applies to
value beats only, and the fields of a first beat are taken as sent. A put
record with length
over 4096 is malformed: it is discarded up to ``put_tlast`` and gets no
hazard entry, sequence number or update.

A control packet (opcodes 0x02 to 0x09) is one beat. Any further beats up
to ``put_tlast`` are discarded and counted as malformed, and the packet
still acts. A put record whose ``put_tlast`` comes before its last value
beat is completed with zero bytes and counted as malformed. One whose
last value beat lacks ``put_tlast`` ends there, and the beats up to
``put_tlast`` are discarded and counted as malformed. A packet with any
other opcode is discarded up to ``put_tlast`` and counted as unknown.
Each malformed or unknown packet is counted once, however many beats it
has. Bits not named in the table are ignored.

2.3 Records
-----------

A record is 8-byte aligned in its page and has three parts. Its footprint
is ``24 + 8 * ceil(length / 8)`` bytes, at most 4,120.

============ ======= ===================================================
Word         Bytes   Contents
============ ======= ===================================================
0            0-7     key hash
1            8-15    length [12:0], hint [17:16], marker [24] = 1,
                     sequence [63:32]
2 .. n+1     n words value, zero past the length
n+2          8 bytes CRC [31:0], dead [32], zero [63:33]
============ ======= ===================================================

The CRC is the CRC-32C of iSCSI (RFC 3720, section 12.1) over words 0
to n+1 as bytes in record order, byte ``b`` of word ``w`` (bits
``8b+7:8b``) being record byte ``8w+b``. It has the polynomial
0x1EDC6F41 with reflected bits, the register is preset to all ones and
the result is inverted, so the ASCII bytes "123456789" give 0xE3069283.
The result is stored in bits 31:0 of the trailer, its least significant
byte in byte 0 of the word. The sequence is the put's number in acceptance
order (register SEQUENCE). A relocated record keeps its header unchanged.
The dead bit is set only in a cancelled copy of a relocated record
(section 4.4), whose CRC then covers the data as copied.

2.4 Pages
---------

A page is 512 beats. Beats 0 to 509 (16,320 bytes, 2,040 words) hold
records, and beats 510 and 511 hold the slot table of 32 entries of 16
bits, entry ``i`` in bytes ``2i`` and ``2i+1`` of those 64 bytes.

========== =====================================================
Bits       Slot entry
========== =====================================================
15         used: a record starts in this slot
14         dead: the record was cancelled and must not be read
13:11      zero
10:0       word offset of the record's first word in the page
========== =====================================================

Slots are used in order from 0. A record may continue past beat 509 into
the same head's next page of the same segment, where it fills the first
words before any listed record. No record crosses the end of a segment.
Words after the last record are zero, and the marker bit makes word 1
of every record non-zero, so a zero word where a record would start ends
the page's records. A record starts only where both header words fit
in the page, so word 2039 is never a record's first word. A page is
sealed when:

- its records reach word 2040, or the next record cannot start in it;
- 32 records start in it (31 in page 16383 of segment 8191);
- its head has been idle for IDLE_SEAL cycles (when not zero);
- a flush packet arrives, or a victim half is finished (section 4.6);
- it is the first page that the head opens after a core reset or flush,
  and it reaches ``floor(2040 * (h + 1) / NUM_HEADS)`` words, h being the
  head's number. This keeps the heads' seal points apart.

A record that cannot start in the last page of its segment seals that
page and goes to a new segment.

2.5 Index stream messages
-------------------------

Every message is one beat. ``idx_tuser`` gives its type.

===== ============== =================================================
tuser Message        tdata
===== ============== =================================================
0     update         key [63:0], new location [95:64], old [127:96]
1     victim         segment [12:0], score [30:16]
2     victim done    segment [12:0], pages processed [46:32]
3     notice         kind [7:0], segment [28:16], page [45:32],
                     value [127:64]
===== ============== =================================================

The notice kinds are listed below. Victim errors stop the relocator until
a victim answer packet arrives.

===== ================== ==============================================
Kind  Name               Meaning
===== ================== ==============================================
0x01  crc                a record with its start bit set failed its CRC
0x02  truncated          a victim page ended before beat 511
0x03  order              a victim page of another segment, or not after
                         the previous one
0x04  framing            a page's slot table disagrees with its records,
                         a record's word 1 is malformed, or a live record
                         runs into a page left out
0x05  axi                an AXI4 error response in a window exchange
0x08  low water          the grant FIFO fell below NUM_HEADS entries
0x09  exhausted          a head needs a segment and no grant is held
0x0A  grant overflow     a grant arrived with the FIFO full (discarded)
0x10  readback           answer to a register read, value in [127:64]
===== ================== ==============================================

For kinds 0x01 to 0x04 the segment and page fields name the victim page.
A crc notice names the page in which its record starts, and an order
notice for a page of another segment gives the victim's segment and that
page's number.

3 Registers
===========

Registers are 64 bits, written by register-write packets and read by
register-read packets, whose answer is a readback notice. Reads of an
unlisted register return zero. Bits outside the named fields read as
zero and are ignored on writes. All registers are zero after a core
reset.

====== ============ === ====================================================
Addr   Name         Acc Fields
====== ============ === ====================================================
0x00   CONTROL      RW  gc_enable [0]; rebuild [1] (write 1 starts a heap
                        rebuild, reads 0)
0x01   IDLE_SEAL    RW  idle cycles before an open page is sealed [19:0],
                        0 disables. A head is idle in a cycle in which it
                        has an open page and no record in progress or
                        waiting for it, and a record restarts the count
0x02   TICK         RW  clk_core cycles per timestamp tick [23:0], 0 stops
0x03   MAP_BASE     RW  byte address of the full validity map [39:14]
0x04   SEQUENCE     RW  sequence number of the next put [31:0]
0x05   REBUILD      RW  timestamp ticks between automatic rebuilds [15:0],
                        0 disables. REBUILD x TICK must be more than
                        40,000 cycles, the longest rebuild
0x06   TIME         RW  timestamp [15:0]. It is 0 after a core reset until
                        written or first ticked, then skips 0, and
                        writing 0 gives 1. The host writes it before the
                        first put record
0x10   STATUS       RO  grants held [3:0], heap entries [15:8], victim
                        busy [16], victim segment [44:32], which keeps
                        the last victim's segment while victim busy is 0
                        (0 after a core reset)
0x11   COUNTERS     RO  unknown [15:0], malformed [31:16], grant overflow
                        [47:32], each saturating
0x12   VICTIM       RO  pages processed [14:0], victim error notices
                        since reset [31:16], saturating
====== ============ === ====================================================

4 Operation
===========

4.1 Put path
------------

A put record goes to head ``hint mod NUM_HEADS``. The head places the
record at its current position, which gives the location (section 2.1),
and assigns the next slot. One index update (old location 0xFFFFFFFF) is
queued when the record's last beat enters the head, unless it is held
while a head waits for a segment (below). Host updates leave in the order
in which their puts were accepted, across all heads. A put of length 0 is
a record with an empty value.

The key of every accepted first beat of a put record is written into the
hazard table in cycle 3, counting the cycle of its ``put_`` transfer as
cycle 1, and a relocator match in that cycle sees it, whether or not its
head can take the record. ``put_tready`` is low while fewer than three of
the 32 entries are free. An entry is released in the cycle that its
update completes on ``idx_``.

A head draws a segment from the grant FIFO (8 entries) when its first
record after a reset arrives, and whenever a record does not fit in the
rest of its segment. A low-water notice is sent when the FIFO falls below
NUM_HEADS grants, and not again until it has held NUM_HEADS. After a core
reset no low-water notice is sent until the FIFO has held NUM_HEADS
grants. From a low-water notice until the FIFO holds NUM_HEADS grants
again, the host sends only control packets.

If a head needs a segment and the FIFO is empty, an exhausted notice is
sent and the head waits for a grant. The waiting head still takes the
first record of its new page and holds that record's update until it has
taken a grant. The record's location is then in page 0 of the granted
segment. A put record that ends in another head while a host update is
held also holds its update, because host updates keep their order. Held
host updates are queued in the order of their puts, and held relocation
updates in the order in which their records ended. A head seals no page
while it holds an update, and ``put_`` stops at the next record for a
head that holds an update.

After a core reset, until STATUS shows NUM_HEADS grants held, the host
sends at most one put record to each head and keeps gc_enable clear.
Every grant that a waiting head needs then reaches it.

4.2 Live count and seal time
----------------------------

The segment table holds, for each segment, the live count in 64-byte
units (23 bits) and the seal time (16 bits, 0 when not sealed). A record
adds ``ceil(footprint / 64)`` units to its segment when its update is
queued, and a release packet subtracts its units, saturating at zero. A
head opening a segment sets its entry to zero. A head leaving a segment
stamps it with the timestamp. A segment-load packet writes an entry, so
that the host can restore the table after a reset. The host sends a
release for every location that leaves its index, and for the new
location of every relocation update that it rejects. Otherwise those
units stay in the segment's live count, and its score stays too low.

4.3 Victim selection
--------------------

A rebuild clears the heap, then reads all 8,192 entries and pushes the
score of every sealed segment that is neither the victim in progress nor
the one already chosen to follow it. A rebuild ends within 40,000
cycles of its request, and the heap count in STATUS is final only then.
The score is

    ``score = benefit(u) * min(age, 127)``

where ``u`` is bits [21:14] of the live count (255 when bit 22 is set),
``benefit(i) = min(255, floor(256 * (256 - i) / (256 + i)))``, and the
age is ``(timestamp - seal time) mod 65536`` in ticks. Score 0 is not
pushed.

The heap is a binary max-heap of 255 nodes ordered by score. A push
descends from the root, and at each node an item with a higher score
than the node's takes its place and carries the node's entry on. While
the heap is not full, the carried entry goes to the left child if the
left subtree has an empty node, else to the right, and fills the first
empty node that it reaches. When the heap is full, it goes to the child
with the lower score (left when equal), and at the last level the lower
of the carried entry and the leaf is dropped (the carried one when
equal). A pop takes the root, and each level then fills its empty node
from the child with the higher score (left when equal).

When gc_enable is set, the heap is not empty, no rebuild is pending or
running and no chosen victim waits for the relocator, the highest entry
is popped, also while a victim is in progress. Its segment's entry is
read, and it becomes the chosen victim if the segment is still sealed
and ``(timestamp - seal time) mod 65536 >= (timestamp - rebuild start)
mod 65536``, and is discarded otherwise. A rebuild waits until a popped
entry's check has finished. The rebuild start is the timestamp when the
rebuild begins, zero after a core reset. An automatic rebuild begins when
REBUILD is not zero and ``(timestamp - rebuild start) mod 65536 >=
REBUILD``. A score uses the timestamp at the time its entry is read in
the scan. The engine sends the victim message when the relocator takes
the chosen victim. Clearing gc_enable stops further pops, and a victim
already chosen is still handed to the relocator.

4.4 Relocation
--------------

The sequencers send the victim's pages on ``vic_``, in increasing page
order, 512 beats a page. A page that holds no part of a record whose bit
is set (below) may be left out. The victim-end packet gives the number of
pages sent, and the engine finishes when it has taken that many.

The first page of each half-segment (pages 0 to 8191, 8192 to 16383)
waits while the engine reads that half's 512 lines of the validity map
(16 KiB at ``MAP_BASE + ((segment * 2 + half) * 16 KiB)``, which wraps at
2^40). A record is live when its first granule's bit is set (granule =
byte offset in the half / 1024, which is bit ``granule mod 256`` of line
``granule / 256``),
its key matches no hazard entry when its header is parsed, its trailer's
dead bit is clear, and its CRC is correct. Live records go to head
``hint mod NUM_HEADS`` with their header unchanged, and each sends an
update with its victim location as old location. A record whose bit is
set, whose key matches no hazard entry and whose CRC fails is cancelled
in its new page (slot marked dead, no update, no units), and a crc notice
follows. A record whose trailer's dead bit is set leaves a cancelled copy
(slot and trailer dead, no update, no units) and no notice. Skip (below)
after a crc notice drops that record only.

A record that continues into a page left out, or past the last page sent,
is dropped without a notice when its bit is clear or its key matched a
hazard entry. Otherwise it is cancelled in its new page, and a framing
notice names the page where it starts.

Where a record of the page before continues into a page, the engine
follows that record's length. At every other page it skips the carried
words of ``vic_tuser`` before the first header. This applies to the first
page sent, a page after a left-out page, and a page after a truncated
page or a framing error in a slot table. The carried words are not
compared with the length of a record that the engine follows. Wrong
carried words on a page that needs them give a crc or framing notice for
that page, and its live records are not relocated.

Every copy that the engine writes is a well-formed record (section 2.3),
also when its victim page is not. A word 1 that is not zero but has the
marker bit clear, a bit of [15:13], [23:18] or [31:25] set, or a length
over 4096 ends the records of its page with a framing notice. A record
whose word 1 lies past the end of a truncated page is not copied. Value
bytes past the length are copied as zero. The copies of the records of a
page with a framing error may be kept or cancelled, and a cancelled copy
sends no update. A record cut by a truncated page or an abort leaves no
copy or a cancelled one, and sends no update.

A victim error (crc, truncated, order, framing, axi) stops ``vic_``
until a victim-answer packet. ``vic_`` may take further beats before it
stops, and nothing after the error is relocated before the answer. Skip
(abort 0) goes on with the next record after a crc error, and with the
next page after any other error. After a failed window load the next
record of that half loads the window again, and a further failure gives
a further axi notice. After a failed write-back the half counts as
finished. Abort (abort 1) ends the victim without a victim-done
message, and the segment stays sealed. After an abort the block takes
the rest of the current page up to its ``tlast`` and drops it.

A victim-end packet of 0 pages gives victim done at once. A half of
which no page is sent has no window exchange, so its map lines keep
their bits.

When a half is finished, which is at the first record of the next half
or after the last page, the engine first waits until every put whose key
was in the hazard table at that point has sent its update. A record that
was dropped on a hazard match is then indexed anew. The engine then seals
every open page that holds a record, waits until those pages, and every
page sealed before, have left on ``page_`` and every update queued before
has left on ``idx_``, and only then writes the half's 512 lines as zeros.
After the last half it sends victim done, and the segment's entry becomes
zero.

4.5 Index ordering
------------------

The host's index applies a host put's update unconditionally and a
relocation's update only while the key's location equals its old
location. With that rule a newer put always wins:

- Two puts of one key: updates leave in acceptance order (section 4.1).
- A put and a relocation of one key, put first: the relocated record
  matches the hazard entry and is dropped, or its update is rejected.
- A relocation first: the put's update follows and wins.
- A release of a location in the loaded window: the window bit may stay
  set, which costs one relocation that the index rejects.
- A segment is reused only after its victim done, so an update naming a
  location's old use always leaves before one naming its new use.

Order between a host update and a relocation update queued in the same
cycle is host first. Order between updates and notices is free, except
that a victim message follows every update queued before it, and victim
done follows every update of its victim's records. Readback notices
leave in the order of their reads. The host command path
applies every update received before a victim message, and sets its bit
in the validity map, before the victim's first page is sent on ``vic_``.

4.6 Streams under back-pressure
-------------------------------

``idx_tready`` low fills the update queue, then stalls the heads at the
last beat of their next record, then ``put_`` and ``vic_``.
``page_tready`` low stops page egress, then the heads as frame macros run out.
While a window loads or the record's head is busy, ``vic_tready`` falls
once the relocator's four-beat buffer is full. It is low while a victim
error waits for its answer.

4.7 Throughput
--------------

A page takes 512 cycles on ``page_``, and the next page's first beat
follows the last beat of the previous one without a gap when a sealed
page is ready. With host puts at line rate across all heads and
relocation at full rate, the mean spacing of first beats is 512 cycles
while a sealed page is ready each time egress finishes one. The pool
lends page halves one macro at a time, so a head that seals starts its
next page in any free macro. Egress can still idle when both streams
send their records to one head for a page time, or when every head is
early in its page as egress finishes the last sealed one, and the
workload run then gives more than 512 cycles at some seeds
(runs/page_cycles_pool.rst). That is an open miss of the throughput
goal.

4.8 AXI4 use
------------

A window load reads 512 lines of 32 bytes as 32 INCR bursts of 16 beats
(``arlen`` 15, ``arsize`` 5, ``arburst`` 1, ``arid`` 0), at most two
outstanding. A write-back writes the same 32 bursts with ``wdata`` zero
and ``wstrb`` all ones (``awid`` 0). ``axi_rready`` may be low while
the clock-crossing queue is full, and ``axi_bready`` is high outside
reset. A response other than OKAY, an ID other than 0, ``rlast`` on a
beat other than the sixteenth, or a sixteenth beat without ``rlast``
stops the victim with an axi notice. A read burst ends at ``rlast`` or
at its sixteenth beat, whichever comes first. A window load ends at its
first beat in error, which is still loaded. No further read burst is
then issued, the data of bursts already issued is taken and discarded,
and the later lines of the window are not loaded.

5 Resets
========

5.1 Core reset
--------------

``core_rst_n`` low for at least 16 clk_core cycles and 16 clk_fab cycles
resets the core. ``put_tready``, ``vic_tready``, ``idx_tvalid`` and
``page_tvalid`` fall in the cycle that ``core_rst_n`` falls, without a
clock edge, so no transfer completes in reset. Every queue is emptied,
open and sealed frames are discarded, the hazard table, heap and grant
FIFO are emptied and the registers return to zero. Updates already sent
for records whose last page did not leave on ``page_`` are void. A
record's last page is the page of its location, or the next page of the
same segment when the record runs past the page's data words, which the
host command path finds from the location's offset and the record's
length. The host command path therefore releases a location, and clears
its bit, only after the last page of the record that replaced it has
left on ``page_``.

The reset ends on the fourth rising edge of clk_core after
``core_rst_n`` rises (two synchronizer stages, a registered copy and the
first register stage), and ``vic_tready`` is high from the cycle after
that edge at the latest. The segment table is then cleared (2,048
cycles), during which ``put_tready`` stays low.

A core reset alone also resets the clk_fab side's queues: write bursts
already issued complete with ``axi_wstrb`` zero, and read data already
requested is taken and discarded. A W beat presented from the fourth
clk_fab edge after ``core_rst_n`` falls carries ``axi_wstrb`` zero, and a
beat presented before keeps its strobes until it is taken, as AXI4
requires.

5.2 AXI4 reset
--------------

``fab_rst_n`` low for at least 16 clk_fab cycles and 16 clk_core cycles
resets the clk_fab side. ``axi_awvalid``, ``axi_wvalid`` and
``axi_arvalid``, ``axi_bready`` and ``axi_rready`` fall in the cycle
that it falls. A window exchange in
progress is abandoned and restarted from its first line after the reset.
The streams on clk_core go on.

5.3 Both resets
---------------

Both resets together act as both sections above. The order of their
release is free.

5.4 Reset tests
---------------

The runs of tb/otaru_tb.sv are named by their ``+test`` plusarg. Every
reset after the start of a run is held for ``minimum_reset()``, which is
16 clk_fab periods and 50 ps, and then released 0.2 period after the next
edge of the clock that placed it. A pulse placed on clk_core is then
23.7 ns long (24.9 clk_core and 16.6 clk_fab periods), and one placed on
clk_fab 24.1 ns (16.9 clk_fab periods), as measured in a run of
``+test=reset``. The start of the reset, fabreset, crossing and
crossing_stall runs holds both pins low for ``minimum_reset()``, and the
start of every other run for twice that (46.4 ns, 32 clk_fab edges). Both
pins are released in one instant.

Each reset case is mapped below to the runs that test it, and a case that
no run covers is marked open.

==== ========================== ========== ==================================================
Case Reset case                 Run        What the run does and checks
==== ========================== ========== ==================================================
C1   Core reset alone in        reset,     In reset the pin falls 3,000 cycles after the
     mid-traffic                grant      start, while 40 host puts of 0 to 4 KiB are sent
                                           at line rate and a register read waits at the
                                           port. It falls again 0 and 37 clk_fab cycles after
                                           the first read burst of a window load and 5 after
                                           the first write burst of a write-back (victims
                                           4200 to 4202), with 40 puts and the victim's pages
                                           queued. The scoreboard voids the updates of pages
                                           that had not left and checks all later traffic.
                                           The slave takes zero write strobes only in bursts
                                           whose address came before a core reset or within
                                           four clk_fab edges after its fall, the time the
                                           reset takes to reach the AXI4 side. In grant the
                                           pin falls while head 0 waits for a grant.
C2   AXI4 reset alone in        fabreset,  In fabreset the pin falls once in each of 62
     mid-traffic                reset      window exchanges (C12, C13, C14), with six puts at
                                           half line rate queued before each victim. Every
                                           victim must reach victim done, so each abandoned
                                           exchange must restart, and the scoreboard checks
                                           all traffic. In reset the pin falls 300 clk_fab
                                           cycles into the window load of victim 4205, which
                                           must then finish.
C3   ``vic_tready`` in the      every run  At each core release (the start of every run, and
     first cycle after                     the core resets of race, grant, heap, reset and
     ``core_rst_n`` ends                   crossing) ``vic_tready`` must be low after rising
                                           edges 1 and 2 of clk_core and high after edge 4.
C4   A transfer accepted in the open       No ``vic_`` beat is offered in that cycle, because
     first cycle after                     the bench empties its victim queue at each core
     ``core_rst_n`` ends                   reset. The first ``put_`` transfer is checked only
                                           to come 2,048 cycles or more after the release.
                                           The case is left open, because a core reset
                                           empties the heap and ends the victim, so no legal
                                           ``vic_`` beat exists at the release, and
                                           ``put_tready`` stays low for the table clear.
C5   An AXI4 transfer in the    every run  The AXI4 reset ends on the fourth rising edge of
     first cycle after                     clk_fab after ``fab_rst_n`` rises, as the core
     ``fab_rst_n`` ends                    reset does (two synchronizer stages of
                                           rtl/reset_sync.sv, the registered copy and the
                                           first register stage), so no transfer may complete
                                           on edges 1 to 3. At every release the slave checks
                                           that ``axi_awvalid``, ``axi_wvalid``,
                                           ``axi_arvalid``, ``axi_bready`` and ``axi_rready``
                                           are low from the release to edge 2, and that
                                           ``axi_bready`` is high after edge 4. The slave
                                           holds its own readies high from the release to the
                                           block's first burst, which must be taken on the
                                           edge after its valid rises. That burst came on
                                           edge 9 at the earliest (fabreset).
C6   Core reset alone at the    race,      Every core reset after the start (23.7 ns), 32 of
     minimum length             grant,     them in crossing.
                                heap,
                                reset,
                                crossing
C7   AXI4 reset alone at the    fabreset,  Every AXI4 reset alone (24.1 ns when placed on
     minimum length             reset      clk_fab), 62 in fabreset and one in reset.
C8   Both resets at the minimum reset,     For victims 4203 and 4204 both pins fall and rise
     length                     crossing   in one instant (23.7 ns), 11 clk_fab cycles after
                                           the first read burst of a window load and 2 after
                                           the first write burst of a write-back. In crossing
                                           they do so 0, 9 and 18 clk_fab cycles after the
                                           first write burst.
C9   Both resets, released      crossing   Both pins fall in one instant in each clk_fab
     apart or overlapping                  cycle of the write-response sweep (C14) and rise
                                           apart in turn: the core pin 1.35 to 4.69 clk_fab
                                           periods after the AXI4 pin, or 1.31 to 4.98 before
                                           it. Two victims have one pin fall while the other
                                           is low, 20 clk_fab cycles after the first read
                                           burst of a window load. The AXI4 pin falls first
                                           and the core pin 3.65 periods later, and rises
                                           3.69 periods before it, and then the core pin
                                           leads by 3.35 and 3.31. Every pin is low for
                                           minimum_reset() at least (23.7 to 30.8 ns).
C10  Resets from a random start gatesim,   The sign-off command's gatesim runs every bench
     state                      reset_x    run on the synthesized and the final netlist from
                                           three random starts and from all ones, so the
                                           start reset (both pins, 46.4 ns) clears a random
                                           state. checks/reset_x.py simulates the final
                                           netlist in four states with both pins unknown,
                                           then low for 32 clk_fab and 32 clk_core cycles,
                                           every flop unknown and every clock-gate latch
                                           unknown until its first edge. Every output port,
                                           scan_out among them, must be known in each of the
                                           400 cycles after the reset ends. scan_out is held
                                           at 0 by scan_mode in functional mode.
C11  Minimum length from a      reset,     These three runs start with both pins low for
     random start               fabreset,  minimum_reset() and release them in one instant,
                                crossing   0.2 clk_core period after the next clk_core edge
                                           (23.5 ns, 16 clk_fab and 25 clk_core edges, as
                                           measured in these runs). The sign-off command's
                                           gatesim runs them from random starts.
C12  Each cycle of a window     fabreset,  A victim's first ``vic_`` beat is taken on a
     request crossing to        crossing   clk_core edge, the window request follows 4 cycles
     clk_fab (command FIFO)                later and the first read burst is accepted in the
                                           tenth. In fabreset the AXI4 pin falls 0.3
                                           clk_core period after each of edges 0 to 11
                                           counted from the first beat (12 victims), and in
                                           crossing the core pin falls at the same 12 points,
                                           one victim each.
C13  Each cycle of the read     fabreset;  The AXI4 reset falls 0 to 7 clk_fab cycles after
     lines crossing to clk_core open for   the first read burst of a window load is accepted,
     (data FIFO)                core and   one victim each, then at 9, 12, 16, 24, 40, 70,
                                both       120, 200, 300, 420 and 520. The seed mod 4 is
                                           added to each offset, 1 in the sign-off runs,
                                           which pass no seed. The first eight cover the
                                           burst address, the slave's latency of two cycles
                                           and the first beats into the FIFO, and the rest of
                                           the 512-line load is sampled. A core reset falls
                                           only at 0 and 37 (victims 4200, 4201), and both
                                           resets at 11 (4203).
C14  Each cycle of the write    fabreset,  The first write burst of a write-back is accepted
     responses crossing to      crossing,  on a clk_fab edge, its response 19 cycles later,
     clk_core (response FIFO)   crossing\_ and the response is taken on clk_core in the
                                stall      twentieth. fabreset drops the AXI4 pin 0.3 period
                                           after each clk_fab edge 0 to 24 counted from the
                                           burst (25 victims), besides the samples at 0, 37,
                                           74, 111, 148 and 185 plus the seed mod 4. crossing
                                           drops the core pin, and then both pins in one
                                           instant, 0.3 period after the first clk_core edge
                                           that follows each of those clk_fab edges, one
                                           victim each. crossing_stall repeats the core pin
                                           alone at 14 to 18 with a further victim after
                                           each reset, whose window load must start within
                                           5,000 cycles. These offsets found a drained
                                           write-back ending while the core reset was still
                                           seen on clk_fab, which left the AXI4 side in its
                                           drain state so that the next window load issued
                                           no burst. The RTL clears the drain in that case
                                           now, and both runs fail on the RTL before it.
C15  Release in each phase of   reset,     Each pin edge is placed 0.2 or 0.3 period after an
     the other clock (reset     fabreset,  edge of one clock, and the periods keep a ratio of
     carried across)            crossing   3 to 2, so a release meets the other clock at
                                at seeds   three phases 476 ps apart for each seed. The seed
                                1 to 97    shifts clk_fab against clk_core by 13.1 ps, 1.26
                                           ns over seeds 1 to 97, so ``make reset-phases``
                                           releases each reset at phases across the whole
                                           period of the other clock in steps of 13.1 ps.
                                           Its 291 runs of the bench of bdaec21 passed.
==== ========================== ========== ==================================================
