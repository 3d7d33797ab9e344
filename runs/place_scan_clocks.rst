===============================================
place_scan_clocks: scan ports on both clocks
===============================================

1. What was run
===============

``make place`` on the full netlist: floorplan, scan swap, pins, power grid,
global placement, stitching of 32 chains, design repair and setup repair, at
the slow corner with ideal clocks.

2. Failing paths
================

Beside the relocator's CRC paths (section 3 of synth_first), the group of
paths under a maximum delay held 200 scan enable pins at about -335 ps:

::

  u_victim_heap.g_level[5].u_level.score_q[26][10]$_DFFE_PP_/SE  885.55 1221.25 -335.70 (VIOLATED)

3. Diagnosis
============

Every scan port had an input delay on both clocks, so ``scan_en`` with its
clk_fab delay of 571 ps reached the clk_core flops under the crossing bound of
one clk_core period. The enable tree then had 381 ps for 20,000 loads. The
same held for the scan inputs of clk_core chains.

4. Fix
======

Chains 30 and 31 hold the clk_fab flops and chains 0 to 29 the clk_core
flops, and the constraints now time each scan port on the clock of its chain.
``scan_en`` and ``scan_mode`` are timed on clk_core. In the layout,
``scan_en`` is left free and bounded to the 5 ns shift period, so that repair
builds its tree without racing it to 952 ps.

=============================  ============  ============
Figure                         Before        After
=============================  ============  ============
Worst scan enable path (ps)    -335.7        met
Worst setup slack (ps)         -4068         -3804
Total negative slack (ps)      -4,485,361    -477,022
=============================  ============  ============

The after column is place_first, which also has a newer RTL.
