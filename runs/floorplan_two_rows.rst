.. ----------------------------------------------------------------
.. floorplan_two_rows.rst  The 1.7:1 outline with two frame rows
.. ----------------------------------------------------------------

=====================================================
floorplan_two_rows: the 1.7:1 outline at 63 percent
=====================================================

1. What was run
===============

The 2.1:1 outline of the previous layout (runs/route_upright.rst) put
the four frame pairs in one row on the south edge with the segment table
beside them. The core was sized again from the three-head netlist at 63%
starting utilization and an aspect ratio of 1.7 (384.6 by 226.3 um), and
three arrangements of the macros were placed and globally routed with
``make grt`` at 8 threads on the RTL of 013635b. Arrangements A and B were
run from the working tree before the commit that holds C (8918fb0), which
was then routed, taken through the ECO stage and timed by the sign-off
command. Each frame pair keeps its 13 um channel and every SRAM stands
upright in all three.

2. Arrangements
===============

The three arrangements are listed below.

==== ========================================================================
Name Macros
==== ========================================================================
A    Frames in two rows of two pairs in the south-west, table in the
     south-east, bitmap banks in two rows of two pairs and the heap macros
     on the south edge between them
B    As A, with the bitmap banks moved under the interface band over the
     table's west edge and the south ports on the open stretch of the south
     edge under them
C    Three frame pairs on the south edge and the fourth over the western
     one, table in the south-east with the heap macros above it, bitmap
     banks as in B, south ports between the frames and the table
==== ========================================================================

In A the south edge was covered by macros from end to end, and the scan
chains, which are walked north through vertical strips, ended in the put
ingress under the north edge. Their outputs crossed 170 um of macros to
the south-west corner with no place for a buffer::

  u_put_ingress.skid_data[1][43]$_DFFE_PP_/QN  115.7  115.7
  _09215_/Y (BUFx12f_ASAP7_75t_L)              186.1  380.9
  output12694/Y (BUFx6f_ASAP7_75t_L)           200.0  580.8
  scan_out[0] (out)                                   671.0   slack -129.8

B opened the south edge between the bitmap and the table, but with two
pairs over two the band over the frames was 58 um for the heads, frame
pool, page egress and index egress, and the placer pushed the page
egress down the strip east of the frames. The read data of the lower
frames then crossed the lower east macro on M6 alone, and the global
route overflowed there. The frame address repaired through that
congestion came out 465 ps late::

  u_frame_pool.g_frame[1].u_low._028_/Y (AO21x1)  59.9 fF  953.6  396.5  1472.1
  u_frame_pool.g_frame[1].u_low.u_macro/addr_in[3]               1798.3  slack -465.1
  [GRT-9010] 1811 gcell edges exceed the adjusted capacity by 1948 tracks

C keeps a single pair over the western one, so the band over the eastern
pairs runs 112 um from their channel mouths to the page pins, and the
heads, frame pool and page egress sit over the mouths.

3. Results
==========

The figures of the three arrangements are listed below (worst setup
slack at the slow corner as the layout tool reports it).

========================== ========== ========== ==========
Figure                     A          B          C
========================== ========== ========== ==========
Placement WNS (ps)         -129.8     +15.0      +50.2
Clock tree WNS (ps)        (not run)  +4.0       +9.3
Global route WNS (ps)      (not run)  -465.0     +12.7
Tracks over capacity       (not run)  1,948      525
Edges with no free track   (not run)  0          0
Router markers             (not run)  (not run)  0
ECO WNS, hold (ps)         (not run)  (not run)  +48.3, +11.7
Floorplan IR, SRAM load    2.03% [1]_ (not run)  1.49%
========================== ========== ========== ==========

.. [1] with the previous grid. The balanced and stronger grid of
   commit feaa8ba gave 1.53% on A.

In C the 525 tracks over capacity lie at frame pair 1's channel (171)
and mouth (75), beside the western pairs (121), and in the north third
(21), where the three heads' write buses and the read data of all four
frames meet. The detailed route ended with no marker.

4. Not checked
==============

A and B were not routed, and their scripts were not committed. The
figures of C up to the ECO are the layout tool's own. Timing, IR and the
other sign-off figures of the layout of record are in the sign-off run
record.
