=======================================
place_first: first placed full design
=======================================

1. What was run
===============

``make place`` and ``make check-floorplan`` on the netlist of the RTL as of
commit 21f87d7 with later edits in the work tree (92,340 cells), then
``signoff run signoff/otaru.toml --early build/otaru/place/place.def``.

2. Floorplan
============

The die is 414.3 by 245.7 um (core 410.0 by 241.4 um) from 14,882 um2 of
cells and 47,408 um2 of macros at 63%. The frame channels come to 13.3 um.
The early IR run on the floorplan grid with the SRAM power alone (94 mW)
reads a drop of 1.77% on VDD and 1.46% on VSS, against 2.4%.

3. Results
==========

================================  ==========
Figure                            Value
================================  ==========
Utilization after repair          66.0%
Worst setup slack, SS (ps)        -3804
Total negative slack (ps)         -477,022
Global placement overflow         0.099
Scan flops / chains               22,511 / 32
Chain lengths, clk_core           711 to 712
Chain lengths, clk_fab            586 to 587
Early sign-off                    PARTIAL, 5 checks passed
================================  ==========

4. Failing paths
================

The worst path of each unit that misses, at the placement, is listed below.
Each needs a change of the RTL.

=====================================================  ===================================================  =====  ======
Start                                                  End                                                  Cells  Slack
=====================================================  ===================================================  =====  ======
u_relocator.u_crc.s0_aligned[5]                        u_relocator.u_crc.s1_term[11]                          132   -3906
u_relocator.p_fill                                     u_hazard_table.match_hit                                29    -505
u_victim_heap.g_level[1].index_q                       u_victim_heap.g_level[1].u_level.seg_q[1][8]            32    -412
u_segment_table.modify_forward_q[0]                    u_segment_table.write_q[22]                             31    -410
u_gc_scheduler.rebuild_start_q[0]                      u_gc_scheduler.rebuild_start_q[8]                       29    -353
=====================================================  ===================================================  =====  ======

The relocator's CRC term takes 4.8 ns through 132 cells. The others are one
half of a period over, partly because synthesis relaxed clk_core for the CRC
path. The 48 ps target at placement is far off until these are cut.

5. Open
=======

The floorplan check fails on 526 logic cells placed in macro channels that
do not belong to the macros' own unit (309 of page egress, 165 of the
relocator, 18 of the segment table, the rest repair cells), although the
channels carry soft blockages. Page egress holds the frames' read mux, so the
rule may have to admit it in the frame channels. The rest must be kept out,
for example by partial blockages, and this is not done yet. Hold, the clock tree,
global routing and the IR drop with the standard-cell load were not run.
