==============================================
grt_first: first clock tree and global routes
==============================================

1. What was run
===============

``make cts`` and ``make grt`` on place_fences (commit 7bbe785, four heads),
with slow and fast Liberty loaded from the tree on. The tree is built of
BUFx12f with a BUFx16f root, a skew bound of 25 ps and clock wires priced on
M5. The unit root gates were moved to the middle of their sinks first, and
the 26 SRAM clock pins were taken off the nets before the tree and hung on
the nearest leaf of their register tree after it. The constraints were then
read again in a fresh session with the tree counted, so that the port budgets
start from the mean arrival.

2. Results
==========

The figures of the two stages are listed below.

==============================  ===============  ===============
Figure                          cts_first        grt_first
==============================  ===============  ===============
clk_core latency (ps)           479 to 517       
clk_core tree skew (ps)         38.3             
clk_fab latency (ps)            442 to 452       
clk_fab tree skew (ps)          10.2             
Worst setup slack (ps)          -195.4           -202.0
Total negative slack (ps)       -64,320          -35,332
Worst hold slack (ps)           1.0              1.1
Global route overflow                            6,179 tracks on 3,716 edges
Cell area (um2)                 66,762           66,961
==============================  ===============  ===============

The worst end of each unit at the global route is listed below.

=================  ====  ==========  ==============================================
Unit               Ends  Slack (ps)  Worst end
=================  ====  ==========  ==============================================
u_segment_table    36    -202.0      g_bank[0].u_sram.u_macro/wd_in[30]
u_frame_pool       34    -180.6      g_frame[3].u_low.u_macro/addr_in[6]
u_page_egress      47    -156.0      queue_data[3][54]
u_relocator        3     -146.8      u_crc.verdict_ok
u_gc_scheduler     7     -131.0      clock gate enable
g_head[0..3]       69    -121.5      u_log_head.u_crc.term_q[13]
u_validity_bitmap  1     -117.1      g_bank[7].u_sram.u_macro/ce_in
u_hazard_table     1     -93.9       match_hit
u_victim_heap      1     -80.3       g_level[4].u_level.g_late_store.store_seg_q[0]
=================  ====  ==========  ==============================================

3. Diagnosis
============

The SRAM clock pins are the main fault of the tree. A macro hung on the leaf
nearest its pin can still be 100 um from that leaf's buffer, and the timer
reads clock arrivals at the macros from 190 ps (frame 1) to 1,090 ps
(segment table bank 1). The macro input pins that miss at the global route
(segment table, frame pool, bitmap) follow from that spread. The tree needs a
buffer of its own at each macro pin, or the macros a leaf cluster of their
own balanced to their registers.

The global route overflows at the mouths of the frame channels (around
x = 198 to 214 um, y = 141 um), where the frame pool and page egress nets
now enter from the head band. Detailed routing was not run, since the stage
refuses a route with overflow or a setup miss over 50 ps.

4. Not done or known wrong
==========================

The port register balance found only 17 port registers (10 on clk_core,
7 on clk_fab) where some 1,700 are expected, so the port skew it reports
(35.2 ps on clk_core) is not the sign-off figure, and the balance itself is
not proven. No sign-off run was made on these databases.
