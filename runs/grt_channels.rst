==========================================
grt_channels: congestion at channel mouths
==========================================

1. What was run
===============

``make grt`` at three heads, one change at a time, each judged by the global
route's congestion report (binned in 20 um squares), the picture and the
worst paths. The netlist moved from 76,898 to 75,968 cells between runs 3
and 4 (working-tree RTL), which by itself changed the overflow from 109 to
633 tracks.

2. Cause
========

With four pairs the frame row ends at 320 um and the logic takes the east
66 um. The overflow sat in four places, in this order as each was cleared:

1. The mouth of the second frame channel (x = 100 to 140 um, y = 120 to
   160 um), under the heads and page egress. Its fence held 267 frame pool
   cells against 9 to 54 in the others, because any frame pool cell that the
   placer left in a channel joined its fence. The pool's shared logic was
   held in the channel nearest the heads.
2. The mouths of every frame channel, where the 256-bit write and read
   buses of each frame turn on M2 and M4 in the first rows above the row.
3. The east mouth of the segment table channel (x = 320 um, y = 40 um).
4. The top of the east logic column (x = 320 to 360 um, y = 140 um), which
   the bitmap banks closed like a pocket, so that its wires to the head band
   met at the corner.

3. Fix
======

Each frame fence now holds cells of its own frame only (scope
``u_frame_pool.g_frame[k]``), and a channel's facing macros are found
within 1 um across it, since the macro grid leaves gaps of a few nm. The
frame pool and page egress cells get two sites of padding. Rows are cut
6.48 um deep and 8 um either side at every frame channel mouth and at the
east mouth of the segment table channel. The bitmap banks stand 5.4 um above
the frame row with no rows in between, which opens a passage west out of
the east column.

The global route figures after each change are listed below.

======  ======================================  ======  ========  ========
Run     Change                                  Cells   Overflow  WNS (ps)
======  ======================================  ======  ========  ========
grt1    feeders, before any congestion fix      76,898  672       +3.1
grt2    padding frame pool, page egress (2)     76,898  109       +1.2
grt3    padding table and heap as well (1)      76,898  232       +1.5
grt4    as grt2, new RTL                        75,968  633       +11.5
grt6    frame-scoped fences                     75,968  195       -5.4
grt7    padding 3 sites                         75,968  307       +29.0
grt8    rows cut at frame mouths (3.24 um)      75,968  169       +12.0
grt9    and at the table mouth                  75,968  199       +27.6
grt10   bitmap lifted 5.4 um                    75,968  178       -21.2
grt11   mouth cuts 6.48 um deep                 75,968  176       +10.7
======  ======================================  ======  ========  ========

Overflow is in tracks over the adjusted capacity. No run left an edge without
free tracks. Runs 3 and 7 were reverted. The fence change (grt6) and the
table mouth and bitmap cuts removed the hot spots they aimed at, and the
remaining 176 tracks on 174 edges are spread over the frame row top and the
east column, none over 43 tracks in one 20 um square.

4. Open
=======

The overflow against the adjusted capacity never reached zero; it moves
between the same places by 20 to 30% from run to run. Detailed routing was
started on grt11 because no edge was full and setup was met.
