==========================================
place_heads2: placement at two heads
==========================================

1. What was run
===============

``make place NUM_HEADS=2`` with its own build folder, on commit 7bbe785 and
the flow of place_fences, then the floorplan check on the result.

2. Result
=========

Synthesis gave 65,965 cells. The floorplan found six frame macros and made
three frame channels, and the check passed with five channel fences and no
foreign logic in them.

===========================  ==========
Figure                       Value
===========================  ==========
Core (um)                    358.9 x 233.8
Frame macros / channels      6 / 3
Utilization after repair     59.7%
Worst setup slack (ps)       -142.1
Total negative slack (ps)    -2,492
===========================  ==========

3. Open
=======

The frame row is narrower than the core at two heads, so the floorplan
spreads the three pairs and each channel comes to about 53 um. With fences
those channels take only frame pool logic, so most of that room is lost. The
pairs should keep 13 um channels and leave the rest of the row to logic
before two heads is chosen.
