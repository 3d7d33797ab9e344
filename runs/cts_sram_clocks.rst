============================================
cts_sram_clocks: SRAM feeders and port skew
============================================

1. What was run
===============

``make cts`` at three heads (76,898 cells, synthesis margin 200 ps), first
with the tree as it stood and then with each change below, judged at the end
of the clock tree stage with slow and fast Liberty loaded.

2. Cause
========

Every SRAM clock pin had been hung on the nearest leaf of its register tree
after the tree was built. The segment table and bitmap banks are clocked by
their unit gates, which lie 200 to 440 um from the macros, so the nearest
leaf was far away and the pins were driven through long bare wire::

  223.1         network latency u_frame_pool.g_frame[2].u_high.u_macro/clk
         1300.0 network latency u_segment_table.g_bank[1].u_sram.u_macro/clk

The port register search walked four cells from each port and compared names
with and without escapes, so it found 17 of the port registers.

3. Fix
======

Each macro now gets a feeder of its own beside its clock pin. Where its unit
gate is within 60 um it is a BUFx4f fed from that gate's tree. Otherwise it
is a copy of the unit gate, with the same enable and test enable, fed from
the ungated clk_core tree. The feeder input goes to the tree net whose driver
arrival, plus 30 ps (buffer) or 45 ps (gate) and 0.4 ps/um of wire, is
nearest the mean register arrival, in two passes. In the repair stage, which
reads the constraints afresh, a macro still over 20 ps early gets one BUFx4f
delay buffer in series for each 20 ps. Re-choosing the feeder by its own miss
was tried there first, and 43 of its 48 moves left the macro further off,
because the feeder's long input wire slows the net it joins. The 8 unit root
gates are checked against the mean of their registers and moved a level up
the tree (or delayed) beyond 15 ps.

Port registers are found from the timing graph, as sign-off does: the
registers that the stream, AXI4 and scan inputs reach and those that drive
their outputs. Those over 35 ps off the mean are moved, in one pass. A late
register behind a bank clock gate is lifted by raising the gate's clock pin
one level. A window of 20 ps delayed 1,284 registers and cost 260 ps of
setup slack, and three passes left put registers 190 ps late and setup
128 ps short at the global route.

4. Results
==========

The clock tree stage figures of the first and the present method are listed
below, on the 76,898-cell netlist.

=========================  ================  ==================
Figure                     Leaf hang-on      Feeders
=========================  ================  ==================
Worst setup slack (ps)     -534.5            +1.8
Total negative slack (ps)  -137,974          0
Worst hold slack (ps)      -483.8            +6.1
SRAM clock arrival (ps)    223 to 1,300      mean -104 to +29
Port registers found       17                3,405
=========================  ================  ==================

With the delay buffers the SRAM clocks of the 75,968-cell netlist came to
26 ps early to 9 ps late against the mean (58 buffers). The build of record
is given in route_first.rst, with its port skew by interface.

5. Open
=======

The port balance is one pass and does not check its own result. On the
build of record the put and scan registers still come out near or over the
47.6 ps that sign-off allows (see route_first.rst). A balance that moves
whole bank gates by their registers' mean, rather than by the worst
register, was not tried. None of these figures has been confirmed by the
sign-off clocks check.
