=============================================
place_fences: channels fenced after placement
=============================================

1. What was run
===============

``make place`` and ``make check-floorplan`` on the RTL of commit 7bbe785
(85,302 cells at four heads), first with the floorplan as it stood and then
with three ways of keeping foreign logic out of the macro channels. Every run
used the same netlist.

2. Cause
========

The floorplan check failed on logic of other units in the channels (page
egress queue registers in the frame channels, relocator cells in the bitmap
channel, remapped repair cells). The soft blockages over the channels have no
effect on global placement. A placement of the same floorplan with soft
blockages, with hard blockages and with none gave the same wire length to the
last digit::

  [INFO GPL-1018] Final HPWL (um): 1209807.11

so the placer moves cells into a channel wherever the macro pins pull them.
Removing the rows in the channels, macro halos and partial blockages did not
keep them out either. Only an exclusive region binds the placer, and only for
its own members. The legalizer keeps every other cell out of it.

3. Fix
======

The floorplan still marks each channel with a soft blockage. After global
placement and scan stitching, placement turns each one into an exclusive
fence whose group holds the cells of the unit whose macros face the channel
(the frame pool in a frame channel, the segment table and the bitmap in theirs)
that the placer put there or that sit right at the macro pins. Legalization
then pushes every other cell out. Repair buffers whose input and loads all lie
in one fence join it before each legalization.

Fencing the channels before global placement, with the logic within one or two
cells of the macro pins as members, was tried first and rejected. The placer
then put foreign cells into the channels all the same, legalization moved
them up to 153 um, and the wire length grew by a fifth.

======================  ========  ==========  ============  ============
Run                     WNS (ps)  TNS (ps)    HPWL (um)     Foreign cells
======================  ========  ==========  ============  ============
place_new_rtl            -74.4    -1,295      1,576,743     over 500
place_fence_early       -308.5    -55,387     1,907,180     0
place_fence_early_pins  -181.0    -62,020     1,882,750     0
place_fences            -103.6    -2,105      1,681,478     0
======================  ========  ==========  ============  ============

The check now asks for one exclusive fence per frame pair plus the table and
bitmap channels, counted from the frame macros found, no placement blockage
left, members of the facing unit only (repair cells rebuilt from a member
keep its fence), and no logic but members, buffers, inverters and taps in a
channel. It passes on place_fences and failed on a copy with one fence removed
and four relocator gates moved into a frame channel (4 failures, exit 1).

4. Open
=======

The fences cost about 30 ps of WNS and 6% of wire against the unfenced run,
because the page egress queue and the frame pool logic now crowd the channel
mouths. The read mux and write steering are not drawn into the channels: only
9 to 257 pool cells a channel are members, since timing-driven placement has
put buffers between most macro pins and the pool logic by then.
