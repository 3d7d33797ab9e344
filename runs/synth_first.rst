=========================================
synth_first: first full-size synthesis
=========================================

1. What was run
===============

``make synth`` with ``NUM_HEADS = 4`` on the RTL of all units, at the slow
corner (SS, 0.63 V, 100 C) with LVT and RVT cells, the functional constraints
and bank clock gates on register enables. The netlist is flat, and every cell
keeps its unit's path in its name.

2. Result
=========

The netlist holds 92,127 cells and 22,514 registers, against the planned
80,000 cells. The cell area is about 14,100 um2 beside 47,408 um2 of macros.
Cells by unit are listed below (from ``units.rpt`` of a later rerun on the same
RTL, which differs by under 1%).

=====================  ======  ==========
Unit                   Cells   Plan
=====================  ======  ==========
u_relocator            19,528  7,000
u_victim_heap           9,060  4,000
g_head[0..3], each      6,900  13,000
u_hazard_table          5,874  5,000
u_frame_pool            5,223  4,000
u_axi_master            5,039  6,000
u_page_egress           4,187  1,500
u_index_egress          4,123  2,500
u_put_ingress           3,300  3,000
top level               2,755
u_segment_table         2,143  1,500
u_cfg_regs              1,539  1,500
u_gc_scheduler          1,277  2,500
u_validity_bitmap         474  2,000
total                  92,340  91,000
=====================  ======  ==========

Each head is about 7.5% of the block, not a sixth, so two heads would take
about 15% off and the count at two heads is near 78,000.

3. Failing paths
================

Synthesis reports the clock missed by about 4.5 ns.
The late paths all run inside the relocator's CRC check:

::

  Path from u_relocator.u_crc.state[27]$_DFFE_PP_/QN to u_relocator.crc_freeze$_SDFFE_PP0P_/D:
  starts at 455.825, arrives at 5541.261

Because one path misses by far, synthesis relaxes the whole of clk_core, so
the other units are built slower than they could be. This path must be cut in
the RTL before any timing figure of the block means much.

4. Not checked
==============

No equivalence check was run on this netlist.
