.. ----------------------------------------------------------------
.. single_path_rate.rst  Page rate of each path alone
.. ----------------------------------------------------------------

=====================================================
single_path_rate: host puts alone, relocation alone
=====================================================

The requirements ask that each of the host and relocation paths move one
beat a cycle. The workload run measures both streams together, where
either can keep egress fed. The partial run now ends with two phases that
measure each path alone (tb/otaru_tb_rate.svh), and the sign-off limits
bench_host_page_cycles and bench_reloc_page_cycles to 512.

1 Phases
========

Both phases start after a drain, with every ready high, and give the mean
spacing of page first beats on ``page_``, rounded up, over the pages after
the phase's first four and before its input ends.

============ ==============================================================
Phase        Traffic
============ ==============================================================
host_rate    96 puts of 4 KiB to the heads in turn at line rate, no victim
reloc_rate   victim 4600 of 72 live 4 KiB records for the heads in turn,
             spanning pages (19 pages), at full rate, no host puts
============ ==============================================================

A 4 KiB record is 129 beats on ``put_`` and a page holds 2,040 words, so
one beat a cycle gives a page every 511 to 512 cycles. The relocation path
sends the boundary beats of spanning records twice, about 512 beats a
page. Both paths must therefore lose almost nothing.

2 Figures
=========

Measured in the simulator (Verilator), seed 1, on the RTL of each row.

=================================== ================ =================
RTL                                 host_page_cycles reloc_page_cycles
=================================== ================ =================
4baa1b7 (release 1.1 RTL)           533              539
4baa1b7 with the ingress tag bypass 529              539
This release (six mends)            533              539
=================================== ================ =================

3 Where the cycles go
=====================

A probe bound into the block on 4baa1b7 (not committed) counted, in the
host phase, 435 stalled ``put_`` cycles against 12,384 beats, every one
with the two-entry port buffer full. Behind it:

- Hazard tag, 1 cycle a record (put_ingress): a header leaves the output
  register only after its own hazard write, two cycles later.
- Capture and commit, 2 cycles a record (log_head): the head captures the
  header in S_BOUND, commits in the next cycle, and takes beats only in
  S_RECORD.
- Crossing, 6 cycles a page (log_head, frame_pool): a spanning host record
  stops at beat 510 for 3 cycles of slot-table writes and 3 more for the
  next frame's request and grant.

In the relocation phase ``vic_`` stalls follow from the relocator's
output, through its limit of four queued beats:

- CRC verdict, 2 cycles a record (relocator): a record's last beat waits
  at the queue head for the verdict, about four cycles after the beat.
- Capture and commit, 2 cycles a record (log_head), as above.
- Crossing, 3 cycles a page, for relocated records that keep the old page.
- The same head twice in a row: 3 more cycles in S_TAIL, and the table
  writes after a spanning record.

4 Attempt and what is left
==========================

The ingress tag bypass lets a header leave in its decode cycle when its
hazard write comes in the next, and sends the tag straight to the head.
It gave 529 and was not taken into the layout: it misses 512 all the
same, and it puts the hazard table's tag encoder on a path into the heads'
registers that was not timed at 952 ps. Deeper queues in the relocator
(six beats), a head that takes beats in its commit cycle, an earlier
crossing request and a pool that grants a frame in its seal cycle were
traced as the further savings, estimated to leave 515 to 520 cycles. Both
goals stay open in signoff/pending with the figures of this release.

5 Record mix
============

Both phases send the records to the heads in turn, which is the kindest
mix: a head that takes two records in a row loses the cycles traced in
section 3. The phases were run again with each record's hint drawn at
random from 0 to 3 (runs/probes/rate_random_hints.diff, not part of the
bench), on the RTL of e3108ce, in the partial run at seeds 1 to 8. Five
heads were built with ``NUM_HEADS = 5`` in a copy of rtl/otaru.sv and run
with ``+heads=5``.

===== ===== ================ =================
Heads Seeds host_page_cycles reloc_page_cycles
===== ===== ================ =================
3     1-8   533 to 541       524 to 560
5     1-8   525 to 554       542 to 567
===== ===== ================ =================

Per seed, at three heads, host 539, 537, 540, 541, 538, 538, 541, 533
and relocation 541, 560, 525, 524, 528, 554, 535, 550; at five heads,
host 554, 537, 551, 525, 543, 534, 552, 532 and relocation 542, 565, 545,
567, 556, 561, 560, 551. A random mix can also be kinder than turns for
a stretch (relocation 524 at three heads, seed 4), but its worst pages
are slower, so the figures in turn are not a bound for other mixes.
