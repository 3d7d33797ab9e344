.. ----------------------------------------------------------------
.. spec.rst  Otaru-VLS design specification
.. ----------------------------------------------------------------

==================================
Otaru-VLS design specification
==================================

Otaru-VLS is the log-structured value store and garbage-collection engine
of a key-value SSD controller for a 2 TiB drive. It sits between the
host command path and the flash channel sequencers. Put records arrive
on a 256-bit stream and are packed by log heads into 16 KiB flash pages,
which leave on a second 256-bit stream, while every placed record sends
an index update on a 128-bit stream. A garbage collector ranks sealed
segments by cost-benefit score, reads the chosen victim's pages back,
drops dead records and puts the live ones in again through the same
heads. What is seen at the ports is specified in doc/interface.rst.
This document gives the units, their pipelines, the memories, the
floorplan, the clocks, resets, power and test.

The block is one flat level, ``otaru``, in ASAP7 at 1.05 GHz. Its size
parameter is ``NUM_HEADS`` (2 to 5, planned 4), and the frame pool has
``NUM_FRAMES = NUM_HEADS + 1`` frames.

1 Units
=======

The units and their functions are listed in the table below. SRAMs,
clock gates and synchronizers sit behind the wrappers ``sram_*``,
``clock_gate``, ``sync_cell`` and ``reset_sync``.

================ ===================================================== ========
Module           Function                                              Clock
================ ===================================================== ========
put_ingress      port stage, packet parser, hint dispatch, sequence    core
cfg_regs         registers, grant FIFO, timestamp, notices             core
hazard_table     32 in-flight put keys, one-cycle match                core
log_head         aligner, header, CRC-32C, slot table, page counters   core
frame_pool       frame macros, allocation, steering, seal order        core
page_egress      page stream and page address                          core
index_egress     update and notice queue, hazard release, drains       core
relocator        victim page parser, CRC check, liveness, re-insert    core
validity_bitmap  eight banks holding the 128 MiB window                core
axi_master       window exchanges, clock-crossing FIFOs                core, fab
segment_table    live count and seal time, update pipeline             core
victim_heap      255-entry pipelined heap                              core
gc_scheduler     score unit, rebuild scan, victim selection            core
================ ===================================================== ========

2 Data path
===========

2.1 Put path
------------

Put ingress registers each beat at the port (cycle 1), decodes a first
beat (cycle 2) and writes the key into the hazard table (cycle 3). The
key is written for every accepted first beat, whether or not the
record's head can take it, so a put's key is in the table within three
cycles even while its head stalls. ``put_tready`` falls while fewer than
three entries are free, which covers the two first beats that can be in
the pipeline behind the port.

Ingress builds the record header in words 2 and 3 of the first beat, so
the value beats follow with no shift and the record is contiguous from
word 2. The head rotates each beat by the difference between its write
position and the record's source word, merges it with a residue
register, and writes whole beats into its frame, because the frame
macros have no byte mask. The CRC-32C of header and value is computed
in two stages: the 256-bit data term of a beat one stage ahead, and then
the 32-bit state update, which is the only loop. The state is the
reflected CRC register in reverse bit order, so the update is that of
the unreflected form with each byte entered from bit 0. The state is
preset to all ones when the record is placed, and each beat advances it
over the beat's record words only, which leaves out the words ahead of
the record in its first beat. The trailer takes the state reversed and
inverted.

2.2 Frames and egress
---------------------

A page lies in two 256x256 macros of the pool, its low half (beats 0
to 255) in one and its high half (beats 256 to 511) in another, and the
pool lends the macros one at a time. A head gets a low macro when it
opens a page. It asks for a high macro eight beats before it reaches
beat 256, or at once when it pads and seals a page whose data ends in
the low half, because the slot table lies in beats 510 and 511. The two
macros of a frame stand together in the floorplan, but each has its own
address, enable and write data, since they can belong to two heads in
the same cycle.

Egress reads a sealed page at one beat per cycle, and the next page's
first read follows the previous page's last beat. The low macro is free
again as soon as egress has read beat 255, and the high macro once the
page's last beat has left. The pool grants one macro a cycle, the free
one with the lowest number. A head waiting for a high half goes before
a head waiting for a new page, because the page it completes is the next
seal that egress needs, and the heads take turns.

The macros that each holder keeps are listed below.

=============================== ===============================================
Holder                          Macros held
=============================== ===============================================
Head in a page's low half       one, and it asks for a high half at beat 248
Head in a page's high half      two
Head with a spanning relocation three, until the old page's slot table is written
Sealed page                     two
Page being read                 two, then the high one after beat 255
=============================== ===============================================

A head waits for a macro only after a seal (holding none, or the old
page's two while a relocated record spans), at beat 256 (holding one),
or for the slot table of a page that ends in its low half (holding
one). When no head can go on, the heads hold at most ``2 * NUM_HEADS``
macros, because a head that waits or is left idle by a stopped stream
holds at most two, and the one head that can hold three (a relocated
record spanning, of which only one is in flight) needs no further macro.
Of the ``2 * NUM_HEADS + 2`` macros, at least two are then free or in
sealed pages, which egress frees without help from the heads, so the
pool cannot deadlock. Pages still leave in the order of their seals, and
records and index updates keep the order given in doc/interface.rst,
since only the choice of macros changes.

With equal records fed to the heads in turn, every head would fill and
seal at the same time, and with one spare frame the put stream would
then wait for egress and leave egress idle afterwards. The first page
that head ``h`` opens after a core reset or flush is therefore sealed at
``floor(2040 * (h + 1) / NUM_HEADS)`` words, which spreads the heads'
seal points over one page. Traffic that stays in turn keeps them apart.

2.3 Relocation
--------------

The relocator takes the victim's pages in order, parses records from
their headers, and carries a record that spans a page boundary into the
next page. At each header it asks the hazard table and the bitmap window
in the same cycle and has both answers one cycle later. A record whose
bit is set and whose key matches no entry is streamed to its head while
its CRC is checked, and the stream runs a few beats behind the parser so
that the CRC result travels with the last beat. A failed CRC cancels the
copy in the head: the head marks the trailer's dead bit and the slot
entry, sends no update and adds no live units. The slot table at the end
of each page is compared with the parsed start offsets, so a corrupted
length field is reported as a framing error. Word 1 of each record is
checked as it is parsed (marker set, reserved bits zero, length at most
4096), and a bad one ends the page's records before any copy starts. A
record carried into a page that is left out is judged by its own bitmap
and hazard answer: one that is not live is closed with zero words and no
notice, and a live one is a framing error.

Where a record of the page before continues into a page that was sent in
full, the relocator follows that record's length. Every other page, such
as the first page sent or one after a left-out page, a truncated page or
a bad slot table, is parsed after the carried words that come with it on
``vic_tuser``. The slot table lies at the end of the page, so without them
the parser could not tell the tail of a record begun in a page it never
saw, or saw only in part, from the first header. The head takes the carried words at the seal, from slot entry 0
or from the tail's length when no record starts in the page, and the pool
keeps them with the page address until egress sends them on
``page_tuser``.

When a half-segment is finished, the relocator asks the heads to seal
every open page that holds a record and waits until those pages have
left, then until every update queued before has left on ``idx_``. Only
then are the half's 512 map lines written back as zeros. Relocated
records and newer puts that displaced old copies are therefore on their
way to flash, and indexed, before the victim can be erased.

2.4 Segment table, heap and scheduler
-------------------------------------

The segment table holds 8,192 words of 39 bits in four 2048x39 macros:
the live count in 64-byte units (23 bits) and the seal time (16 bits,
zero when not sealed). A segment of 16,384 pages holds at most
``16384 * 287`` units, because a page of 16,320 data bytes and 32
records rounds up to at most 287 units, and that fits 23 bits. A
read-modify-write pipeline forwards results between back-to-back
operations on one entry.

The heap keeps up to 255 candidates in eight levels. Levels 0 to 5 are
flops, level 6 is in two 32x46 macros and level 7 in two 64x28 macros,
the left and right children of one parent sharing an address. A level-6
word adds 18 bits of subtree state: the occupancy of its two children
and the larger child's score with its side, so a level-6 step decides
without reading level 7 first. An operation takes one level per cycle,
and a new one starts every fourth cycle, so that a level-6 read never
meets a write of the operation ahead in one macro. A rebuild pushes at
most one segment every four cycles, so a full rebuild takes at most
about 33,000 cycles, which is short against the timestamp tick. The
replace step compares the item with both registered children and selects
one of three, which is a one-cycle loop.

The subtree state is kept in flops (the occupancy of levels 6 and 7,
192 bits), and the level-6 words hold only the entry. Pop is replace
with an empty item, and the scheduler uses push, pop and clear.

2.5 Size
--------

The size parameter was set from synthesis at four heads. The first full
synthesis gave 92,127 cells, but the relocator's CRC check was then an
unpipelined chain that missed the clock by 4.5 ns, and synthesis
relaxed the whole clock around it. Once that and the other late paths
were cut, the same synthesis gave 85,302 cells at four heads (runs/,
commit 7bbe785). On the frozen RTL three heads synthesize to 75,968
cells and four heads to 86,087 (runs/synth_heads.rst, commit 3f5dfa8).
A head is about 7,200 cells, and with the frame that comes with it and
the wider frame steering a further head adds about 10,100. Three heads
come nearest to 80,000 cells, so ``NUM_HEADS`` is 3 and the pool has four
frames (eight 256x256 macros, 24 macros in all). Hints 0 and 3 share
head 0.

3 Memories
==========

The macros are listed below. Every macro has one read-write port and
is enabled only in a cycle with an access. The macros have typical-only
timing views, so their arcs carry a 10% derate, and every figure that
rests on them is an estimate.

============== ==================== ===== ======================= ==========
Use            Macro                Count Size (um)               SRAM power
============== ==================== ===== ======================= ==========
Page frames    fakeram7_256x256     8     33.25 x 84.0            6.0 mW
Bitmap window  fakeram_256x64       8     16.72 x 42.0            2.0 mW
Segment table  fakeram7_2048x39     4     20.33 x 166.6           4.0 mW
Heap level 6   fakeram_32x46        2     6.08 x 11.2             0.5 mW
Heap level 7   fakeram7_64x28       2     14.63 x 6.0             0.5 mW
============== ==================== ===== ======================= ==========

With three heads (four frames) the 24 macros cover about 41,800 um2
and draw 82 mW at one access per cycle (48 + 16 + 16 + 1 + 1). Each
further head adds a frame of two macros (5,590 um2, 12 mW).
fakeram7_64x28 ships no simulation model, so the project supplies one
(tb/macros/fakeram7_64x28.sv).

4 Clocks and modes
==================

The clocks and modes are given in the table below. clk_core and clk_fab
are asynchronous.

====== ============ ============ =================== =====================
Mode   clk_core     clk_fab      Uncertainty         Case analysis
====== ============ ============ =================== =====================
func   952 ps       1428 ps      setup 30, hold 8 ps scan_en 0, scan_mode 0
shift  5000 ps      5000 ps      setup 30, hold 8 ps scan_en 1, scan_mode 1
====== ============ ============ =================== =====================

Setup is timed at SS, 0.63 V, 100 C with 5% OCV, and hold there and at
FF. The port budgets count from the mean clock arrival at the port
registers, as listed below.

============ ========= ========= ================================
Interface    Clock     In, out   Budget left inside the block
============ ========= ========= ================================
put, idx     clk_core  380 ps    572 ps minus uncertainty
page, vic    clk_core  475 ps    477 ps minus uncertainty
axi          clk_fab   640 ps    788 ps minus uncertainty
============ ========= ========= ================================

The only crossings are the AXI4 FIFOs (Gray-coded pointers through
two-stage synchronizers, data qualified by them) and the reset
synchronizers.

5 Resets
========

Each domain has its own reset, asserted asynchronously and released
through a two-stage reset synchronizer. Functional flops take a
synchronous reset from a registered copy of the synchronizer's output,
because no ASAP7 scan flop has an asynchronous reset. The copy also ends
the pin's asynchronous edge at one flop, so that no timing path runs
from the reset pin into the logic cones. The synchronized reset is ORed
into every clock-gate enable so that gated flops see it. Each port's
``tready`` and ``tvalid`` is ANDed at the top level with the
synchronizer's own output, so it falls when the reset pin falls. In test
mode the registered copy is held inactive, and scan alone sets every
register.

A reset pin must stay low for at least 16 cycles of each clock. The
longest chain that it must clear is the other domain's copy: two
synchronizer stages in the other clock, then the two-stage reset
synchronizer's release, the clock-gate latch and the first register
stage behind it, which is 6 cycles of the slower clock. The minimum of
16 leaves margin for the clock-crossing FIFO's pointer synchronizers to
settle.

6 Floorplan
===========

The die is sized from the synthesized cell area and the macro area at
63% starting utilization with an aspect ratio of 1.7, the long edge
north. The three-head netlist (13,673 um2 of cells and 41,822 um2 of
macros) gives a core of 387.0 by 227.6 um, which the site and row grid
make 387.018 by 227.880 um, and a die of 391.338 by 232.200 um (90,869
um2). All wide interfaces are on the north edge in the
neighbours' pin order, west to east: put, idx, page, vic, axi (1,697
pins, alternating M5 and M7). Clocks, resets and scan (70 pins) take the
stretch of the south edge between the frames and the segment table,
which no macro covers.

The regions of the die are listed below.

=============== ===================================================
Region          Contents
=============== ===================================================
Interface band  30 um under the north edge: port registers and skid
                buffers under their pins, AXI4 FIFOs and clk_fab
                logic under the AXI4 pins
Logic band      28 um over the upper frame pair and 112 um over the
                eastern frame pairs: put parser and hazard table at
                the west, heads, frame pool and page egress over the
                frame channel mouths, relocator and index egress in
                the centre, heap and scheduler toward the table
Frame rows      south-west: three mirrored pairs of 256x256 macros on
                the south edge and the fourth pair over the western
                one, each pair facing a 13 um channel that holds its
                read mux and write steering in a fence. The upper
                channel lies over the lower, which opens into it.
Bitmap banks    two rows of two mirrored pairs under the interface
                band toward the AXI4 pins, ending over the table's
                west edge, each pair facing an 8 um channel
Segment table   south-east: two facing pairs of 2048x39 macros, each
                pair on a 14 um channel with the table's pin logic
Heap macros     one row above the table, centred between the two bump
                columns over it, 6 um apart with no cells between
                them, on a grid of their own (M5 and M6 at 1.08 um)
=============== ===================================================

Every SRAM stands upright. The macros' signal pins are 24 nm squares on
M4 along one edge, between the macros' own M4 supply bars. Turned by 90
degrees, the bars lie across the only way out of each pin, and the router
left 825 faults at the turned segment table macros and 2,384 at turned
bitmap banks (runs/route_upright.rst). An upright 2048x39 macro is 167 um
tall, so the table stands on the south edge beside the frames, and the
frames take two rows to leave it room in a 1.7:1 outline. A single
upper pair keeps the band over the eastern pairs open from their channel
mouths to the page pins. Adjacent macros keep a gap of 0.19 um, since
abutting macros break the spacing of their edge obstructions on M1 to
M4. The arrangements tried on the way there are given in
runs/floorplan_two_rows.rst.

Signals use M1 to M7. M8 and M9 carry only power. The kit has no antenna
rules, so the flow runs no antenna repair.

7 Power and test
================

Every register bank has a load enable, and each unit has a root clock
gate at the unit, so that at least 92% of the flops are behind clock
gates. Where a gate leaves logic toggling, the logic's inputs are held
still instead, as in the signal gating of idle slices that "Power
Optimization in a Parallel Multiplier Using Voltage Islands" (section II)
describes: an idle head holds its aligner and CRC inputs still. In idle
only the put parser's first stage listens for control packets.

The power grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7
straps at 5.4 um (twice the stock density) and an M8 and M9 mesh of
2.0 um straps at 10 um under a 50 um bump array with VDD and VSS
alternating. Each bump's pad covers two straps of its own net on M8 and
on M9, 2.5 and 7.5 um from its centre.
Static drop is linear in current, so the required 3% at 1.25 times
full-load power is a limit of 2.4% at the full-load workload.

Full scan uses muxed-D scan flops in 32 chains, balanced within each
clock domain and stitched by location after the first global placement.
No chain crosses clock domains or ends on a synchronizer's first stage.
SLVT cells are at most 28% of the cells.
