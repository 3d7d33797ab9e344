.. ----------------------------------------------------------------
.. design_review.rst  Review findings and their coverage
.. ----------------------------------------------------------------

=====================================
Otaru-VLS design review record
=====================================

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. A
second reading of the plan added five cases (S1 to S5), model checking
of the ordering protocol added six counterexamples (M1 to M6), and the
layouts added five findings (L1 to L5). The review of the
first full pass added the outline findings (V1 to V4) and seven more
(F1 to F7), and the 1.7:1 floorplan was read against the requirements
by an engineer who had no part in it (P1 to P4). The pool that lends
frame macros singly was read the same way (B1 to B6), and so were the
carried words of the page streams (C1 to C5).
Each row gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. A bench run is named by its
``+test`` plusarg (tb/otaru_tb.sv), and a model by its file (protocol/).

1 Ordinary operation
====================

The findings on ordinary operation are listed below.

==== ======================================== ====== ============================================ =====================
Row  Failing case                             Sev.   Fix or reason                                Covered by
==== ======================================== ====== ============================================ =====================
R1   100-byte puts seal pages at 32 records,  medium None: a 32-bit location leaves 5 bits for    limit (32 records),
     23% full                                        the slot. The cap is specified.              workload value mix
R2   Four 4 KiB records need 16,432 bytes, so high   A record continues into its head's next      limit (4 KiB spans),
     a page holds three                              page of the same segment                     race (relocated span)
R3   Two records share a granule and the host high   The bit means a live record may start        race (shared granule)
     clears it for one                               there; the index's old-location match stays
R4   Heads fed in turn seal together and      high   Low macro handed over after beat 255, first  workload
     egress idles (880 cycles a page)                page of head h sealed at 2040(h+1)/N words   (page_cycles),
                                                                                                  page-cycles-seeds
R5   1 KiB live units wrap for small records  high   Live count in 64-byte units, 23 bits         race (unit counts)
==== ======================================== ====== ============================================ =====================

R4 holds for puts in turn, but random mixes still leave egress idle at
times. A head that seals waits up to 256 cycles for a low macro, and the
put and relocation streams both stop when their next records go to
waiting heads. The workload gives 512 cycles at seed 1 and 513 to 519 at
seeds 2 to 10, so the row's throughput goal is an open miss
(runs/page_cycles_seeds.rst).

2 Limits, errors and mode changes
=================================

The findings on limits, errors and mode changes are listed below.

==== ======================================== ====== ============================================ =====================
Row  Failing case                             Sev.   Fix or reason                                Covered by
==== ======================================== ====== ============================================ =====================
R6   A quiet head's page never seals while    high   Idle seal, flush packet, updates of unsent   limit (idle seal),
     the index points at it                          pages void after a core reset                reset (open frame)
R7   Gated flops miss the synchronous reset   high   Reset ORed into every gate enable; minimum   reset; the reset_x
     at power-up                                     reset length covers synchronizer and latch   check (four-state,
                                                                                                  every clock-gate
                                                                                                  enable unknown)
R8   put_tready high at the edge after the    high   Handshakes ANDed with the synchronizer's     reset (no handshake
     reset pin falls                                 output at the top level                      in reset)
R9   One side of a crossing FIFO reset alone  high   Both pointer sets reset while either domain  reset, fabreset
                                                     is in reset; fab side finishes bursts
R10  A corrupt length misframes a victim page high   Slot table checked against parsed offsets;   error
                                                     every victim error stops with a notice
R11  A rebuild pushes the current victim;     medium Rebuild skips the victim and the chosen      heap, grant
     a waiting put blocks grants                     next; host sends only control packets
                                                     from low water until NUM_HEADS grants
==== ======================================== ====== ============================================ =====================

3 Budgets
=========

The findings on budgets are listed below.

==== ======================================== ====== ============================================ =====================
Row  Failing case                             Sev.   Fix or reason                                Covered by
==== ======================================== ====== ============================================ =====================
R12  cells = 160000 lets 240,000 pass         medium None: the locked setting is a ceiling. The   first synthesis
                                                     size is held by NUM_HEADS from the first     (runs/)
                                                     synthesis.
R13  Bitmap banks do not fit the head band    high   Four upright mirrored pairs under the        CI floorplan check
                                                     interface band (turned banks are unroutable,
                                                     L1)
R14  First die at 56% utilization             high   Die sized from synthesized area at 63%       CI floorplan check
R15  IR drop at the frame row reads 3.0%      medium Several feed points a bump, M8/M9 straps     early IR run
                                                     under every bump row and column              (1.81%); sign-off
                                                                                                  ir (2.15%)
R16  A put's key reaches the hazard table     high   Key written from the port stage in cycle 3;  put_ingress
     128 cycles late under stalls                    tready low below three free entries          assertion, limit
==== ======================================== ====== ============================================ =====================

4 Second reading
================

The cases of the second reading are listed below.

==== ======================================== ====== ============================================ =====================
Row  Failing case                             Sev.   Fix or reason                                Covered by
==== ======================================== ====== ============================================ =====================
S1   Two puts of one key to different heads   high   Host updates queued when the last beat       race (two puts)
     update the index in reverse order               enters the head, in acceptance order
S2   Victim done while relocated records are  high   Half end waits for hazard puts, seals and    race (victim done
     only in unsent frames                           drains frames and updates first              after drain)
S3   A relocated record's CRC is known only   high   Stream and cancel: dead trailer bit and      error (crc cancel)
     after 129 beats                                 slot, no update, head freed before notice
S4   Free-segment exhaustion hangs the block  high   Host sends only control packets from low     grant (exhausted
                                                     water until NUM_HEADS grants are held. A     wait after a core
                                                     head without a segment takes the first       reset)
                                                     record of its page and holds its update
                                                     for the grant (interface 4.1)
S5   Slot 31 of page 16383 in segment 8191    high   That page seals after 31 records             not reachable in a
     is the host-put marker                                                                       bench run (listed)
S6   Relocations that the index rejects stay  medium The host releases every location that        not covered
     in the live count, so the segment's             leaves its index and the new location of
     score stays too low                             every relocation update that it rejects
                                                     (interface 4.2)
==== ======================================== ====== ============================================ =====================

5 Model checking
================

The counterexamples that model checking found are listed below. Each
was found on a variant with the rule broken, and the committed models
pass with the rule in place.

==== ======================================== ====== ============================================ =====================
Row  Failing case                             Sev.   Fix or reason                                Covered by
==== ======================================== ====== ============================================ =====================
M1   Victim message overtakes a queued        high   Victim message goes through the update       messages.m, race
     update, so a live bit is set late               queue; host applies updates first
M2   A record dropped on a hazard match       high   Half end waits until the puts in the         messages.m, race
     while its put has not reached a head            hazard table have sent their updates
M3   Drain waits only for pages it seals      high   Drain waits for every page sealed before     messages.m, race
M4   A core reset voids a newer update after  high   Host releases a location only after the      messages.m (host
     the host cleared the bit                        replacing page has left                      rule)
M5   Match misses the entry written in the    high   Match compares the same-cycle write          pipeline.m,
     same cycle                                                                                   hazard_table unit
M6   Key written late lets the table overflow high   Key written in cycle 3 counting the          pipeline.m,
                                                     transfer as cycle 1                          put_ingress assertion
==== ======================================== ====== ============================================ =====================

6 Layout
========

The findings of the layouts that changed the floorplan and the SRAM
clocking of the plan are listed below.

==== ======================================== ====== ============================================ =====================
Row  Failing case                             Sev.   Fix or reason                                Covered by
==== ======================================== ====== ============================================ =====================
L1   Turned SRAMs: their M4 supply bars lie   high   Every SRAM upright. The segment table        CI floorplan check
     across the M4 pins, 825 router faults           stands beside the frames on the south edge,  (turned macro),
     at the segment table                            and the frames take two rows to keep 1.7:1   runs/route_upright,
                                                                                                  floorplan_two_rows
L2   Abutting frame and bitmap macros break   medium A 0.19 um gap between adjacent macros        runs/route_upright
     the spacing of their edge obstructions                                                       (router markers)
L3   Bitmap banks over two frame channel      medium Bitmap banks under the interface band        runs/route_upright
     mouths overflow global routing by 247                                                        (global route)
     tracks
L4   Copies of a unit's clock gate that the   medium Each table and bitmap bank has a gate of     sign-off rtl
     layout makes beside far SRAMs have no           its own in the RTL (``u_bank_gate``), which  (macros), make equiv
     partner in the RTL, so the comparison           the clock tree stage moves beside the macro.
     with the RTL can't pair 13 macro clocks         Copies named as clones of the root gate were
                                                     still left unpaired at the whole run's
                                                     first conflict limit.
L5   A frame feeder on a clock net that       high   Feeder buffers take nets that drive only     runs/carried_words
     drives gates or registers is routed on          buffers, and no gate or register is raised   (global route),
     the signal layers: 94 um of M2 and M3           onto a net that feeds a frame clock          sign-off slack
     made one frame clock 85 ps late and its         (a69ee26)
     write pins missed hold by 70 ps
==== ======================================== ====== ============================================ =====================

7 Outline and closure
=====================

The findings on the 1.7:1 outline, and on the checks of the first full
pass, are listed below.

==== ======================================== ====== ============================================ =====================
Row  Failing case                             Sev.   Fix or reason                                Covered by
==== ======================================== ====== ============================================ =====================
V1   Core sized from placed cells leaves no   medium Die sized from the synthesized cells         CI floorplan check
     margin in the height                            (13,003 um2) and macros at 63%: 384.6 by     (aspect, starting
                                                     226.3 um, placed near 67%                    utilization)
V2   No room for the heap above the table     medium Heap macros in two columns above the table,  runs/floorplan_two_rows
                                                     heap logic in the band over the table and    (placement)
                                                     in the south opening
V3   Channel logic pushed into the logic      medium Not met as written: synthesis builds the     runs/floorplan_two_rows
     band, 790 nets a pair cross the upper           read select as one AND-OR across all frames  (global route, 0
     row                                             in page egress, so no per-pair mux exists    router markers)
                                                     to fence, and steering in a channel would
                                                     bring every head's bus into it. The fences
                                                     hold each pair's address and enable logic,
                                                     and a single upper pair leaves the eastern
                                                     mouths open to the band.
V4   IR at three heads near the 2.4% limit    high   Balanced M9 straps under the bumps, 2.0 um   ir_early (1.49%),
                                                     M8 and M9 straps, M7 at 5.4 um               sign-off ir
F1   The [[retimed]] entry names registers    medium The carry is written as a plain sum and the  sign-off rtl (7 of 7
     that synthesis did not move                     entry is dropped                             without the entry)
F2   The rtl check's tool row rests on a      medium The check alone passes at -j 2 and -j 6,     signoff --only rtl at
     solver conflict limit of 100 against            going on to a limit of 3,000. Whole runs at  -j 2 and -j 6, whole
     3,000                                           patience 4 and 8 end at 100 and fail, so     sign-off runs
                                                     the tool row stands.
F3   The power window may hold no heap        high   The workload window opens on a rebuild       power_top share line,
     rebuild                                         request and holds puts and relocation        checks/power.py
F4   Review case S5 has no test               high   Unit bench of the log's last page            tb/unit/log_head_tb
                                                                                                  (make unit, unit-bad)
F5   Run records from uncommitted trees       low    Every deciding run names its commit          runs/runs.csv
F6   The utilization check names the kit by   low    The kit's place comes from PLATFORM_DIR      make checks
     an absolute path
F7   VDD bumps fed at half the points of VSS  high   Straps centred on the bumps, 112 feed        make power-feeds,
     (64 against 128)                                points on each supply                        sign-off ir
P1   Frame fences hold only the address       medium As V3                                        runs/floorplan_two_rows
     muxes (16 to 20 cells a pair)
P2   The logic band over the eastern pairs    medium None needed at this size: the routed setup   sign-off slack
     is 50 to 62% dense, little room for             slack is positive
     buffers
P3   Index egress sits 60 um east of its      low    None: the port registers stand under the     sign-off slack
     pins, page output registers at a median         pins and the paths meet their budgets        (port budgets)
     height of 123 um
P4   The floorplan IR check loads only the    medium The sign-off ir check adds the cells'        sign-off ir
     SRAM power                                      power at the full-load window
==== ======================================== ====== ============================================ =====================

8 Frame macros lent singly
==========================

The pool that lends page halves one macro at a time (spec section 2.2)
was read against the requirements and the plan by an engineer who had
no part in it, working the cases of two puts of one key, a relocated
record of a key in a waiting head, heads sealing together,
``page_tready`` held low, a core reset while a head waits, spanning
records, drains and timing. The findings are listed below.

==== ======================================== ====== ============================================ =====================
Row  Failing case                             Sev.   Fix or reason                                Covered by
==== ======================================== ====== ============================================ =====================
B1   A drain that starts in the cycle a page  medium Pages sealing in the drain's first cycle are tb/unit/pool_tb
     is sealed misses that page (release 1.0         noted (5e5a12f)                              (make unit)
     too)
B2   A head whose relocated record spans gets medium No high grant in the cycle after a head's    tb/unit/pool_tb,
     a further high macro in the cycle after         low grant (5e5a12f). Seed 38 of the workload workload at seeds 1
     its low grant, and holds four                   went from 522 to 512 cycles.                 to 40
B3   A drain started before a spanning        medium A head keeps its note across a cross grant   tb/unit/pool_tb
     record's cross grant does not wait for          and a first-page seal, and CROSS_FRAME
     the page with the record's end (release         counts as holding a record (5e5a12f)
     1.0 too)
B4   The per-macro write steering misses      high   The heads name the half they write, the pool routing stages
     952 ps by 108 to 243 ps at global route         keeps macros one-hot (fece779), and the      (runs/runs.csv),
                                                     fences leave the steering out (b341669)      sign-off slack
B5   Spec and interface text still describe   low    Spec 2.2 and interface 4.6, 4.7 rewritten    none (text)
     frames lent by pair, and the deadlock
     bound leaves out idle heads
B6   A core reset after a spanning record's   low    Interface 5.1: an update is void unless the  not simulated; the
     first page left voids no update, though         record's last page left, which the host      bench voids updates
     its last page is lost                           finds from offset and length                 by their first page
==== ======================================== ====== ============================================ =====================

The other cases found nothing. The put stream is taken in order, so a
second put of a key cannot pass the first while its head waits, and the
hazard table and the index's old-location match are unchanged. Heads
sealing in one cycle leave in seal order, a page held back by
``page_tready`` for 6,000 cycles left the pool full and recovered
without a lost or repeated page, and a core reset while heads waited
cleared the pool. The reading did not cover detailed routing, the fast
corner, gate-level simulation, equivalence, scan, power or the protocol
model, which the sign-off run covers, nor the full bench at other than
three heads.

9 Carried words
===============

The carried words of ``page_tuser`` and ``vic_tuser`` (spec section 2.3,
interface sections 2.1 and 4.4) were read at commit 11d6478 against the
requirements and the interface by an engineer who had no part in them.
The reading worked the head's seal paths, the relocator's choice at beat
0 after left-out, truncated and bad pages, skip and abort answers, the
half boundary, a wrong or zero field, and timing. It ran the benches of
that commit, a copy of them widened for the field, probes of the seals
and of the relocator's choices, and synthesis. The findings are listed
below.

==== ======================================== ====== ============================================ =====================
Row  Failing case                             Sev.   Fix or reason                                Covered by
==== ======================================== ====== ============================================ =====================
C1   The benches still drove a 27-bit         high   Bench and unit benches widened; the page     error (case 4705),
     ``tuser``, so the field went unchecked          sink checks the field of every page; case    every run (page
     and case 4705 only noted 0 of 4 live            4705 requires 4 of 4 and no notice           check), make unit
     records relocated                               (3775465 to 3c1cbe1)
C2   After a truncated page the next page     medium Open: not mended in this layout. With the    error (cases 4706,
     takes the field even where the parser           field returned, as section 2.1 requires,     4707)
     knows the tail of a record cut in the           the page's live records are relocated. A
     part received, so a zero or wrong field         later RTL can keep its own count after a
     loses that page's live records, which           cut inside the part received and take the
     8319162 relocated                               field only for a record begun in the
                                                     missing part.
C3   The field is not compared with the       medium Open: the outcome is given in interface      none
     remainder of a record the engine                4.4. A compare at beat 0 would also find a
     follows, so a sequencer that drops it           corrupted length in a page's last record,
     is found only at pages that need it             which the slot table cannot show.
C4   The port change voids the signed-off     medium Laid out again and signed off                runs/carried_words,
     layout and its views                            (runs/carried_words.rst)                     sign-off
C5   Pin counts, the sequencer's new          low    Integration 1.1 and 1.2, spec 2.3 and this   none (text)
     storage, spec 2.3's wording and the             section written
     review record out of date
==== ======================================== ====== ============================================ =====================

The other cases found nothing. Every seal path gave the carried words of
its page (311 pages without a mismatch in six runs), the relocator took
the first page sent, a dead record carried between two sent pages, a
left-out page before a spanning dead record and a record carried into a
left-out page as the interface says, and no parse from word 0 is left.
The field's own paths have over 200 ps of slack in synthesis. The reading
did not simulate the half-boundary skip, a record begun in the missing
part of a truncated page, abort or reset during a skip, or fields above
513, and covered no layout.
