=============================================
place_new_rtl: placement of the re-pipelined RTL
=============================================

1. What was run
===============

``make place`` at four heads on commit 7bbe785, which pipelines the relocator
CRC and hazard match and re-pipelines the heap, segment table and scheduler,
with the floorplan of place_first. Synthesis gave 85,302 cells (92,340
before) and estimated clk_core missed by 105 ps, against 4,325 ps before.

2. Result
=========

The worst setup slack is -74.4 ps and the total -1,295 ps at the slow corner,
against -3,804 ps and -477,022 ps at place_first.

The worst end of each unit that misses is listed below.

=================  ====  ==========  ===============================================
Unit               Ends  Slack (ps)  Worst end
=================  ====  ==========  ===============================================
u_page_egress      48    -74.4       queue_data[2][63], from u_frame_pool.read_low_q[0]
u_gc_scheduler     3     -16.8       outstanding_q[1]
u_relocator        2     -14.5       u_crc.verdict_ok
g_head[0], [2]     3     -8.7        u_log_head.u_crc.term_q[3]
u_victim_heap      1     -1.7        g_level[4].u_level.g_late_store.store_seg_q[9]
=================  ====  ==========  ===============================================

The page egress path spends 450 ps in 18 inverters that carry a frame's read
select to its 256 mux gates, and 260 ps on one wire from the merged OR of the
frames to the queue registers. It is a layout path: the select register and
the mux must sit at the frame's channel and the queue near the OR.
