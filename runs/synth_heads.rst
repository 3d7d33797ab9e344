=============================================
synth_heads: cell count at three and four heads
=============================================

1. What was run
===============

``make synth`` on the frozen RTL of commit 3f5dfa8, once with
``NUM_HEADS=3`` (build/size3) and once with ``NUM_HEADS=4`` (build/size4),
four threads each, with the committed SDC and the 200 ps synthesis margin.
Nothing else differed between the two runs.

2. Results
==========

Synthesis reported the figures below::

  NUM_HEADS=3  [FLOW-040] 75968 cells, 22061 of them registers, area 54210.9
  NUM_HEADS=4  [FLOW-040] 86087 cells, 23700 of them registers, area 61142.2

The table below gives the cells of each unit from the synthesis unit
report (units.rpt).

=================  ==========  ==========  ==========
Unit               3 heads     4 heads     Change
=================  ==========  ==========  ==========
Log heads          21,857      28,640      +6,783
Frame pool         3,001       5,377       +2,376
Page egress        3,875       4,186       +311
Index egress       3,701       3,914       +213
Top level          2,109       2,657       +548
Segment table      2,340       2,551       +211
Other units        39,085      38,762      -323
Total              75,968      86,087      +10,119
=================  ==========  ==========  ==========

A head is about 7,200 cells, and the fifth frame adds 2,376 cells to the
frame pool, whose write steering and read selection grow with heads times
frames. A further head therefore adds about 10,100 cells, not the 6,900 of
the head alone.

3. Decision
===========

Four heads come to 6,087 cells above 80,000 and three heads to 4,032
below it, so three heads stay nearer the target and ``NUM_HEADS`` stays 3,
with 24 macros. The die is sized from the three-head netlist.

4. Not checked
==============

Each count comes from one synthesis. Synthesis reported both netlists
short of the clock by its own estimate (271 and 310 ps), and its counts
shift by some hundreds of cells with small changes of the clock, which
does not close the gap of 2,055 cells between the two distances. The
four-head netlist was not placed.
