.. ----------------------------------------------------------------
.. carried_words.rst  Pages after left-out pages, and the layout after
.. ----------------------------------------------------------------

=========================================================
carried_words: a page after a left-out page, laid out
=========================================================

A page that holds no part of a live record may be left out of a victim.
When the page before a sent page was left out, and its last record, not
live, ran into the sent page, the relocator parsed the sent page from word
0 and took the rest of that record for a header. Page 5 of case 4705 (a
20-word tail, then four live records) gave a framing notice about seven
cycles after its first beat. Answered with skip, its four live records
were dropped while the index still named them in the victim. The same
cause stood at the first page sent when it is not page 0, and at a page
after a truncated page whose cut record started in the missing part.

1 Cause and mend
================

The offset of a page's first record lies only in the slot table, which
comes last on ``vic_``. The relocator has no page buffer, a map bit covers
1 KiB, and the page before may never be sent, so the first record cannot
be found from what the engine has seen at beat 0.

The mend gives every page its carried words on ``tuser``: the number of
words at its start that belong to a record begun in an earlier page
(e3108ce). The head takes them at the seal, from slot entry 0 or, when no
record starts in the page, from the tail's length. The pool and egress
carry them with the page address in ``page_tuser[36:27]``, and the
sequencer returns them in ``vic_tuser[36:27]``. The relocator skips them
at beat 0 of every page into which it carries no record of its own from
the page before: the first page sent, a page after a left-out page, and a
page after a truncated page or a slot-table framing error. Interface 4.4
again lets any page without a part of a live record be left out
(11d6478).

Two other mends were weighed. A page buffer would keep the ports as they
are, but needs two more 256x256 macros and a new floorplan. Moving the
slot table to beats 0 and 1 needs no sequencer storage, but changes the
page format, the frame rows of every write and the pool's zero fill. The
carried words cost 10 bits of metadata a page at the sequencer, 20 pins
and 241 flops (22,651 against 22,410 in synthesis).

2 Tests
=======

The bench drives the carried words from its own record layout and checks
those on ``page_`` against the record it saw left open in each segment
(3775465, f4f0e03). Case 4705 of the error run now sends page 5 alone and
fails on any victim error notice, or on fewer than four relocated live
records before victim done (919e896).

======================== ====================================================
Run                      RTL of 8319162, then after the mend
======================== ====================================================
error, case 4705         "unexpected victim error notice 04 segment 4705
                         page 5" at cycle 121,784, then "victim 4705 never
                         finished"; after the mend "4 of 4 live records of
                         page 5 relocated"
workload, partial,       "page 17/2 page_tuser carries 0 words, the tail of
limit, reset, fabreset   record 00880025 at its start is 259 words" (the
                         new check, since the old port has no field); pass
                         after the mend
the other six runs       pass, pass
======================== ====================================================

The unit benches of the head, pool, write path and relocator were widened
with the ports and pass (3c1cbe1). The pool bench matches each page's seal
and exit on all 37 bits.

Cases 4706 and 4707 (a0b22f8), added after the sign-off run, send page 4
cut by tlast at beat 400 together with page 5. The record that runs into
page 5 is cut in the part received in 4706 and begins in the missing part
in 4707. Both pass. With page 5's carried words driven as 0 they fail with
"unexpected victim error notice 04 segment 4706 page 5" and the same for
4707.

3 Layout
========

The first layout of e3108ce stopped before detailed routing, at -60.1 ps
after global route with 687 tracks over capacity. The RTL of 8319162, laid
out on the same machine with the same flow, gives +19.0 ps and 389 tracks.
Every failing end was a write-data pin of u_frame_pool.g_frame[3].u_high,
the frame above the western pair, whose 256 pins had drawn 2,426 hold
buffers.

The macro's clock came from a feeder 272 um from its tree net. The clock
tree repair had raised the pool's and the segment table's root gates onto
that net, and the router keeps a clock net on M4 to M7 only while it
drives no register or clock gate. Global route then took 94 um of the feed
on M2 and M3, the macro clock arrived 85 ps later than the estimate at the
clock tree stage, and hold at FF missed by 70 ps on every data pin. Of the
layout's clock nets, 2 of 190 that drive only buffers used M2 or M3,
against 497 of 744 that drive registers or gates.

A frame feeder buffer now chooses among nets that drive only buffers, and
no unit gate or port register is raised onto a net that feeds a frame
clock (a69ee26). Every frame feed then ran on M4 to M7.

================= ========== ========= ========= ========= =========
Layout            Stage      Setup ps  Hold ps   Overflow  DRC
================= ========== ========= ========= ========= =========
8319162           global     +19.0     +9.4      389
e3108ce           global     -60.1     +9.8      687
a69ee26           global     -9.9      +1.3      567
a69ee26           detailed   -0.6      +7.4      567       0
a69ee26           ECO        +14.0     +12.5               0
================= ========== ========= ========= ========= =========

The die grew to 391.338 by 232.200 um with the synthesized area, and the
power feeds were written again (1563183).

4 Sign-off
==========

``make signoff SIGNOFF_JOBS=6 THREADS=8 SIGNOFF_ARGS=--record`` ran on
1563183, the layout of a69ee26 with its power feeds, in 3 h 39 min. It
ended SIGNOFF OPEN with 27 checks passed and only goals open, and wrote
its figures to runs/signoff.csv (power 167.20 mW, 80,783 synthesized
cells, die 90,869 um2).

============= ======== ===================================================
Check         Verdict  Figure or item
============= ======== ===================================================
slack         pass     setup +5.9 ps (func SS, page_tready to
                       u_page_egress.queue_count[2]), +453.2 ps (shift
                       SS); hold +12.0 ps (FF); 45 of 45 items
electrical    pass     worst slew 300.3 ps of 320 ps (_09705_/A)
clocks        pass     16 of 16; clock slew 25.3 ps at TT; port skew
                       28.9 ps at SS against 47.6 ps
                       (u_frame_pool.read_q[2])
ir            pass     1.66% (11.6 mV) on VDD, 1.57% (11.0 mV) on VSS
bench         pass     16 of 16; bench_host_page_cycles 533,
                       bench_reloc_page_cycles 539, bench_page_cycles 512
gatesim       pass     24 of 24
mutants       pass     2 of 2; survivors 5, 22 (all), 93, 106, 109
                       (control); 24 and 26 set aside and redrawn
goals         open     2 of 4: bench_host_page_cycles 533 and
                       bench_reloc_page_cycles 539 against 512, both
                       listed in signoff/pending
drc, lvs,     pass     all items
routing,
macros, grid,
power, equiv,
rtl,
crossings,
coverage,
and the rest
============= ======== ===================================================

Setup fell from +54.1 ps (the sign-off of b6a7bde) to +5.9 ps, on an
input port path whose budget counts from the mean clock arrival. The ECO
stage read +14.0 ps with its own extraction.

Survivors 22 and 93 are clock-gate enables that the unit proofs answered,
and 109 is the older-page table select that tb/pool_select_check.sv
answered (108 in the sign-off of b6a7bde). Neither check was run again
on this RTL, whose clock gates and table select did not change. Survivor 106 stops the
relocator from clearing late_seen when it accepts a page, so after one
truncated page a later page takes its carried words instead of following
the tail of a record that the engine skips after an order or AXI4 error.
With correct carried words nothing differs. Case 4706 now sends pages 4,
5, 5 and 6 with wrong carried words on page 6, where the second page 5
is refused while a dead record runs on (51e91f0). With the mutation
written into the RTL by hand it fails with "unexpected victim error
notice 04 segment 4706 page 6", and it passes on the RTL. The sign-off's
mutant check has not run it. Survivor 5, a heap level's vacancy update,
was not looked into.
