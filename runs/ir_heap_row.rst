.. ----------------------------------------------------------------
.. ir_heap_row.rst  IR drop at the heap macros
.. ----------------------------------------------------------------

=============================================
ir_heap_row: the heap macros between the bumps
=============================================

1. What was run
===============

The whole sign-off run of commit 745b646 in a clean checkout (stopped
before it ended) failed its IR check::

  FAIL  ir  0 of 2 items passed
    fail drop/VDD: 3.8376 % (at most 2.4), 26.9 mV at u_victim_heap.g_macro[1].u_level6.u_macro (363.088, 188.448)
    fail drop/VSS: 3.3429 % (at most 2.4), 23.4 mV at u_victim_heap.g_macro[1].u_level7.u_macro (379.459, 180.528)

Grid variants were then judged with an uncommitted probe: the routed
database of 745b646, its grid ripped up and built again, each instance
loaded with the power that the sign-off's power check wrote for it (82.97
mW), each layer given the kit's wire and cut resistance, and the bumps'
feed points as sources. The probe read the old layout within 6% of the
sign-off figures (28.5 and 22.0 mV).

2. Cause
========

Each heap macro draws about 2.9 mW in the full-load window. Almost all of
it is the clock pin's Liberty energy, 1.345 pJ an edge, while the heap
rebuilds and its clock runs. A 32x46 macro is 6.1 by 11.2 um, a fiftieth
of a frame macro, and the four of them stood in two columns at the east
edge, 40 to 50 um from the nearest VDD bumps. Each took its current
through one M5 strap of the core grid and two V5 stacks. The floorplan
IR check had missed it, because it loaded each macro with the access power
alone (0.5 mW for the heap macros).

3. Results
==========

The probe's worst drop of each variant is listed below in mV, and in % of
0.70 V.

==================================================== ===== ===== =====
Variant                                              VDD   VSS   Worst
==================================================== ===== ===== =====
Old floorplan, core grid (as signed off)             28.5  22.0  4.07%
Old floorplan, heap macro grid (M5, M6 at 1.08 um)   17.0  13.8  2.42%
Row above the table, core grid                       18.6  18.7  2.67%
Row above the table, heap macro grid                 9.3   9.3   1.33%
Committed floorplan (286b10b), heap macro grid       8.4   9.0   1.29%
==================================================== ===== ===== =====

Only both changes together left margin, so the heap macros now stand in
one row above the table, centred between the two bump columns over it,
with no cells in the 6 um gaps between them, and they have a macro grid of
their own. The floorplan IR check now adds each macro's clock pin energy
at every clk_core edge, and reads 2.19% with all 24 macros clocked in
every cycle (149.8 mW).

4. Not checked
==============

The probe is not the sign-off's analysis, and the last row keeps the old
layout's instance powers for the cells whose names survived (79.5 of
82.97 mW). The sign-off figure on the new layout is in the whole run of
commit f687db4.
