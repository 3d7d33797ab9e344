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
none of that page's live records (case 4705 below).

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
