=============================================
synth_margin: setup margin seen by synthesis
=============================================

1. What was run
===============

``make place`` at three heads on the RTL of commit 7bbe785 plus the working
tree of 22:00, four times, with synthesis alone given 0, 120, 200 and 300 ps
of extra setup uncertainty on both clocks. The committed SDCs kept their
30 ps. Floorplan and placement were the same in all four runs.

2. Cause
========

Synthesis spends any slack that its own estimate shows on area. It took
slower adders and left fan-out unbuffered, and placement then found those
paths short. With no margin it reported the clock missed by 107 ps and still
built for area on the paths it thought met::

  [FLOW-040] 74777 cells, 22061 of them registers, area 54086.6; the clock
  of 952 ps is missed by 107 ps, at clk_core

3. Results
==========

The placed figures of the four netlists are listed below.

==========  ========  ==========  ===========  =========  ==========
Margin      Cells     Cell area   Placed area  WNS (ps)   TNS (ps)
(ps)                  (um2)       (um2)
==========  ========  ==========  ===========  =========  ==========
0           74,777    54,087      57,334       -54.3      -142.6
120         76,146    54,193      57,414       -33.1      -50.8
200         76,898    54,292      57,487       +36.1      0
300         75,808    54,209      57,463       +13.9      0
==========  ========  ==========  ===========  =========  ==========

The margin costs 2.8% of cells and 0.4% of area at 200 ps. At 300 ps the
estimate calls the clock out of reach and synthesis aims at what it can
reach, so the gain falls back. The Makefile sets ``SYNTH_MARGIN = 200``.

4. Not checked
==============

One netlist per margin was placed, and the working-tree RTL changed again
after these runs (75,968 cells at 200 ps), so a few ps either way are noise.
Equivalence of the new netlist with the RTL was not run.
