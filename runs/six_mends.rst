.. ----------------------------------------------------------------
.. six_mends.rst  Six RTL mends and the layout after them
.. ----------------------------------------------------------------

==================================================
six_mends: six RTL defects mended, block laid out
==================================================

Release 1.1 (1133301) was laid out and signed off. Six defects were then
found in its RTL. Each is mended at its cause, each has a case in the
top-level testbench that fails on the RTL of 4baa1b7 and passes after the
mend, and the block was laid out once more with all six.

1 Defects and mends
===================

The table below lists each defect, the mend and the commit.

==== ================================== =============================================== ========
No.  Defect                             Mend                                            Commit
==== ================================== =============================================== ========
1    A put record for a head without a  The head takes the first record of an empty     7b59952
     segment stopped ``put_`` inside    page and holds its update and units until a
     the record, so the grant behind it grant; held host updates keep put order.
     never arrived and the block hung   Interface 4.1 gives the host rule after a core
     (serious)                          reset
2    A victim page cut between a        A record whose word 1 was not taken is not      91c2cd3
     record's key and its header word   started; word 1 is checked; bytes past the
     left a malformed copy in the       length are copied as zero
     block's own page (serious)
3    rlast on an early beat of a window A burst ends at rlast or at its sixteenth       32333b0
     read burst gave no axi notice and  beat; the load ends at its first line in
     the victim hung                    error
4    A dead record carried into a left- A record carried into a left-out page is        91c2cd3
     out page gave a framing error;     judged by its own bit and hazard answer.
     a page after a left-out page was   Interface 4.4 now requires the page before a
     parsed from word 0 (serious)       sent page to be sent when its last record
                                        continues into it
5    Skip after an AXI4 read error      The window stays invalid, and the next record   91c2cd3
     judged the rest of the half by the of the half loads it again
     failed window (serious)
6    The record CRC was not CRC-32C     Reflected register, preset all ones, result     32333b0
                                        inverted, in the heads and the relocator
==== ================================== =============================================== ========

The second form of defect 4, where a page is left out although its last
record continues into a page that is sent, is not mended in the RTL. The
engine finds a page's first record only from the page before: the slot
table comes last on ``vic_``, there is no page buffer, and a map bit
covers 1 KiB. The interface now forbids that input. When it is broken,
the block sends a framing notice, writes no malformed record, and relocates
none of that page's live records (case 4705 below). This form was mended
later with the carried words of ``page_tuser`` and ``vic_tuser``
(runs/carried_words.rst).

2 Tests
=======

Each case was run in the simulator (Verilator) on the RTL of 4baa1b7 and
on the mended RTL. The table gives the first failing line on 4baa1b7.

==== ================== =====================================================
No.  Run and phase      On 4baa1b7
==== ================== =====================================================
1    grant, last phase  "head 0 waiting for a grant: 4 packets not taken and
                        0 reads unanswered 4000 cycles after the grant,
                        put_tready 0" at cycle 24,367
2    error, 4700-4702   "record 00c00001 header ... has reserved bits set",
                        CRC and slot offset mismatches, at 79,156 (k = 5)
3    error, victim 4121 "notice 05 number 6 never came" (burst 24, beat 4)
4    error, 4703        "unexpected victim error notice 04 segment 4703
                        page 0" at 146,770
4    error, 4705        malformed copies and 0 of 4 live records relocated;
                        after the mend one framing notice and well-formed
                        pages, still 0 of 4 relocated
5    error, victim 4120 "skip after SLVERR: 0 of 12 live records of pages 3
                        and 16 relocated" at 78,340
6    every run          trailers differ, for example "record 00880000 CRC
                        65823cd3, expected 46a8c856" at 3,114 in workload
==== ================== =====================================================

Case 4704 (pages 4 and 5 both sent) passes on both and stands as the
control of 4705. The idle run places no record, so the CRC change does
not show there. All twelve runs pass on the mended RTL. Every run first
checks the bench's CRC-32C against "123456789" (0xE3069283) and two more
known values.

3 Layout
========

The first layout of the mended RTL stopped in the ECO stage. Its slew
pass read 313.08 ps, over the 313 ps aim, at the input of the scan_out[20]
port buffer, at the far end of a 225 um net from a chain that ended at the
core's north edge. The buffer that the pass put halfway left two opens
that the incremental route did not close. The scan chains now walk up the
western half of their strip and down the eastern half, so both ends of
every chain lie at the south edge with the scan ports.

The second layout, of 18b79fb, closed its stages: global route with
1,019 tracks over the adjusted capacity and no edge full, detailed
routing with 0 markers, and the ECO stage with 0 markers, no pin over
313 ps by the open timer and no V0 crossing. Its lines::

  route: global route 1019 tracks over the adjusted capacity, 0 edges full, worst setup slack 22.9 ps
  route: 0 DRC markers
  eco: slew pass 1, 0 pins over 313 ps by the open timer
  eco: 0 DRC markers
  eco: after, worst setup 43.8 ps, worst hold 12.4 ps, 0 slew violations

4 Sign-off
==========

``make signoff SIGNOFF_JOBS=6 THREADS=8 SIGNOFF_ARGS=--record`` ran on
e38c505 (the layout of 18b79fb and its power feeds). The checks that had
ran are below. The run ended SIGNOFF FAIL with 26 checks passed, clocks
failed and goals open, and wrote its figures to runs/signoff.csv (power
166.42 mW, 80,213 synthesized cells, die 90,663 um2).

============= ======== ===================================================
Check         Verdict  Figure or item
============= ======== ===================================================
slack         pass     setup +56.4 ps (func SS), hold +5.2 ps (FF), 45 of
                       45 items
electrical    pass     worst slew 300.4 ps of 320 ps (_09795_/A)
ir            pass     1.67% (11.7 mV) on VDD, 1.56% (10.9 mV) on VSS
clocks        fail     14 of 16: clock slew 74.2 ps against 60 ps at TT,
                       in func and shift, at u_put_ingress.ready_reg CLK
bench         pass     16 of 16; bench_host_page_cycles 533,
                       bench_reloc_page_cycles 539, bench_page_cycles 512
drc           pass     3 of 3, on 192 of the die's 960 windows
gatesim       pass     24 of 24
goals         open     2 of 4: bench_host_page_cycles 533 and
                       bench_reloc_page_cycles 539 against 512, both
                       listed in signoff/pending
mutants       pass     2 of 2; survivors 5, 22, 29 (all), 93, 108
                       (control); 24 and 26 set aside and redrawn
lock, design, pass     all items
size,
structure,
placement,
equiv,
crossings,
lvs,
coverage,
grid, power,
routing,
macros,
rtl,
parasitics,
corners,
exceptions,
constrained,
sdc
============= ======== ===================================================

The clock slew miss comes from the tree repair's lift of late port
registers (flow/cts_repair.tcl). ready_reg, clocked ahead of the put
ingress gate, was over 35 ps late and was moved to the input net of its
leaf buffer, one level up, although it stands 28.5 um from that buffer.
The branch that it hangs on the upper net, which already runs about 114
um from its BUFx12f driver, gives 74.2 ps at the pin. A guard that keeps a
register more than 20 um from its leaf buffer where it is was tried in a
layout of its own: ready_reg then stayed 47.1 ps late by the tree stage's
estimate, against 47.6 ps allowed at sign-off, and the layout stopped in
the ECO stage. There the slew pass put a buffer on load_slew32836/A at
313.18 ps, and the incremental route again left two opens on the pass's
nets, as in the first layout. The guard was not kept. Both are mended in section 5.

Survivor 29 came from the grant-wait mend: with ``!hold_now`` stuck at 1
in a head's segment-table push, a held record's units are added at its
last beat as well as when its update leaves, and no bench case read the
live count of a segment after a grant wait. Section 5 gives the case
that answers it. Survivors 22 and 93 are the
clock-gate enables that the unit proofs answer, and 108 is the older-page
table select that tb/pool_select_check.sv answers (109 in the release
run). Survivor 5, a heap level's vacancy update, was not looked into.

A weakness seen in the runs: in the four-state simulator every bench run
stops with the assertions tag_queue_bounded (put_ingress) and
no_overflow (index_egress) failing at 476 ns, before the core reset
reaches them, because ``disable iff (rst)`` does not hold while rst is
still unknown. Verilator starts from known values and does not show it.

5 Clock slew, slew pass and survivor 29
=======================================

The tree repair now times each lift of a late port register on the
estimated wires and keeps it only when the register comes over 5 ps
nearer the mean with at most 60 ps of clock slew at its pin at the slow
corner (fc0351f). On the tree of the layout above, lifting ready_reg read
51.9 ps off the mean against 47.1 ps unlifted, with 163.6 ps of slew, so
the register stays::

  cts: u_put_ingress.ready_reg$_SDFF_PP0_/CLK stays 47.1 ps off the mean; lifted it read 51.9 ps off, slew 163.6 ps
  cts: 0 early port registers delayed, 0 late ones lifted a level, 1 kept

A new leaf buffer fed from another tree net was tried as a remedy as
well. No other net of the ungated tree within 80 um of that register
arrives within 140 ps of the mean, and the three nets tried gave 258 to
693 ps of slew, so it was not kept.

The ECO stage's slew pass now drops the wires of the signal nets within
1 um of the buffer that it adds and of the load, and routes them with the
buffer's two nets, as the V0 mending does (4b3cb6e). On the route
database of the guarded layout of section 4, which had stopped at the
two opens, the stage then closed::

  eco: slew load_slew32836/A at 313.18 ps, buffer slew_audit35311 0.1 um from halfway
  eco: 0 router markers left after mending
  eco: slew pass 2, 0 pins over 313 ps by the open timer
  eco: 0 DRC markers
  eco: after, worst setup 43.4 ps, worst hold 13.8 ps, 0 slew violations

The block was then laid out again from the clock tree stage
(``make final THREADS=8``, 26 minutes). Placement and synthesis were
unchanged, and the layout repeated the guarded one stage for stage: clock
tree setup +17.1 ps and hold +10.0 ps by the estimate, global route with
389 tracks over the adjusted capacity and no edge full, 0 detailed
routing markers, and the ECO stage above.

The grant run has a third phase for survivor 29 (b6a7bde). Every head
first holds a segment, with twice NUM_HEADS grants so that the FIFO stays
above low water. After a core reset those segments are loaded sealed,
one unit below u = 255, so that they score 10 while a single unit more
gives score 0. Each head then gets one put with no grant held and its
grant after the exhausted notice, and a rebuild must count one heap entry
for each loaded segment. On a fast build the run passes on this RTL, and
with the mutant written into head 2, as the sign-off draws it, it stops
with "cycle 71358: 2 heap entries after the rebuild, expected 3".

``make signoff SIGNOFF_JOBS=6 THREADS=8 SIGNOFF_ARGS=--record`` then ran
on b6a7bde, the layout of 4b3cb6e with the grant run's new phase, in 3 h
28 min. It ended SIGNOFF OPEN with 27 checks passed and only goals open,
on the two listed single-path misses, and wrote its figures to
runs/signoff.csv (power 166.62 mW, 80,213 synthesized cells, die
90,663 um2). The table compares it with the run of e38c505 in section 4.

============ ============================== ==============================
Check        e38c505                        b6a7bde
============ ============================== ==============================
slack        setup +56.4 ps (func SS), hold setup +54.1 ps (func SS), hold
             +5.2 ps (FF)                   +12.7 ps (FF)
electrical   300.4 ps of 320 ps             308.0 ps of 320 ps (SS)
clocks       fail, slew 74.2 ps at TT       pass, slew 25.3 ps at TT;
                                            ready_reg 42.9 ps off the mean
                                            at SS, 47.6 ps allowed
ir           1.67% VDD, 1.56% VSS           1.67% VDD, 1.56% VSS
power        166.42 mW                      166.62 mW
mutants      survivors 5, 22, 29, 93, 108   survivors 5, 22, 93, 108
gatesim      24 of 24                       24 of 24
bench        16 of 16                       16 of 16
goals        open, 533 and 539              open, 533 and 539
drc, lvs,    pass                           pass
routing
============ ============================== ==============================

The port skew of ready_reg, unlifted, is the tightest clock figure: 42.9
ps at SS, 38.8 ps at TT and 37.0 ps at FF against 47.6 ps, where the
lifted register of e38c505 read 18.2 ps at SS. The estimate of the tree
stage put it at 47.1 ps, so that stage overstates the long clock wires
that the router lays on M4 to M7. The weakness of the four-state
simulator in section 4 stands.

The layout was made once more at 776ae4d, whose flow differs from
4b3cb6e only in comments, with ``make final THREADS=8`` from the clock
tree stage (25 min). Its clock tree, ECO and final DEFs are byte-identical
to those signed off (final DEF sha256 f5ceab6d...), so the run above
stands for that commit's flow too.

``make checks``, which the sign-off target runs after it, passed all
eight of the project's own checks on this layout: scan_shift (32 chains,
22,406 flops, 0 mismatches), reset_x, sram_idle, gated_flops (99.8%),
slvt_share (0%), utilization (67.2% final), and idle and partial power
at 2.7% and 24.4% of full load (34.94 mW of cells).
