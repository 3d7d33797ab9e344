.. ----------------------------------------------------------------
.. page_cycles_seeds.rst  Page throughput across workload seeds
.. ----------------------------------------------------------------

==================================
Page throughput across seeds
==================================

The workload run measures ``page_cycles``, the mean spacing of the page
stream's first beats in its full-load window, against the goal of 512
cycles. The sign-off runs the bench at seed 1, which gives exactly 512.
The four-state simulator, whose random sequence differs, gave 513 on the
RTL and on the routed netlist, so this record runs the same workload over
ten seeds and sorts the lost cycles by cause.

1 Seeds
=======

``make page-cycles-seeds`` at commit bdaec21 (Verilator bench, RTL) gave
the figures below.

====== ============ ====== ============
Seed   page_cycles  Seed   page_cycles
====== ============ ====== ============
1      512          6      519
2      518          7      512
3      512          8      512
4      515          9      512
5      512          10     513
====== ============ ====== ============

Four seeds of ten miss the goal, by up to 7 cycles a page (1.4%). In each
failing window most pages follow at 512 cycles, and one or two gaps of 60
to 110 cycles carry the loss. A run of seed 2 with +verbose, which
prints each page's spacing, had every page of the window at 512 cycles
but one at 612.

2 Cause
=======

``make page-probe`` builds the bench with tb/page_probe.sv, which sorts
every cycle of the window by why each stream moved no beat into its head.
The table gives the runs of the probe build at commit bdaec21.

====== ============ ======== ============ ========== ============= ==============
Seed   page_cycles  Window   Host beats   Relocation Beats a cycle Both streams
                    cycles                beats      into heads    on frame waits
====== ============ ======== ============ ========== ============= ==============
1      512          8,001    3,950        4,246      1.02          1,668 (20.8%)
2      518          8,001    4,345        3,673      1.00          1,560 (19.5%)
6      519          8,001    4,620        3,556      1.02          1,456 (18.2%)
====== ============ ======== ============ ========== ============= ==============

In the rest of the window one stream moves while the other waits, mostly
for a head that is taking the other stream's record (2,455 to 2,968
cycles) or for a head that waits for a frame (989 to 1,125 cycles).

Both streams offer data in nearly every cycle, but only about one beat a
cycle reaches the heads, against the one beat a cycle that egress needs,
so there is no slack for seals that come close together. With one frame more
than heads, a head that seals gets a frame only when egress has read beat
255 of the page before, so it waits up to 256 cycles. Puts and relocated
records are taken in order, so a stream whose next record goes to a
waiting head stops, and in about a fifth of the window both streams stop
behind waiting heads at once. When two heads seal close together, the
others are not refilled fast enough to seal by the time egress finishes,
and egress idles. The heads' turnaround between records (two to four cycles,
read from a trace of seed 2) is counted as head busy.

The figure also depends on the order of the bench's processes. A first,
uncommitted version of the probe, with the same passive counting code
and its report in a final block, gave 518 at seed 1 and 512 at seed 2,
where the bench and the committed probe give 512 and 518. This points to
random numbers drawn by bench processes that run in the same time step,
so that a change of process order changes the mix; the cause was not
traced. That is a weakness of the bench and is listed here.

3 State
=======

The goal is met at seed 1 and missed at four other seeds, so it stays an
open miss, listed in signoff/pending under ``page_cycles``. Spreading
the hints evenly over three heads was tried in an uncommitted copy of
the bench and did not help (533 at seed 2), so the uneven hint map
(hints 0 and 3 to head 0) is not the cause. A fix needs the pool to lend
frames by macro rather than by pair, so that a head that has sealed can
start its next page in any free macro, or a record buffer that lets a
stream pass a waiting head. Both change the frame pool and the heads,
and were not made.
