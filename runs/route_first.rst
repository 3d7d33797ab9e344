================================================
route_first: detailed routing and final layout
================================================

1. What was run
===============

``make route`` on the layout of the day, then ``make final``, ``make
power-feeds`` and ``make picture``. The last column below is the build of
record, made from a clean build folder on the RTL of commit 8195a62
(75,968 cells). Detailed routing uses the router's own
checker, and the routed layout is extracted with the platform's RC rules.
The first run stopped at pin access, the second had the bitmap banks
turned, the third is the floorplan of record.

2. Cause
========

The first run stopped before routing, because the router found no access
point for 1,480 macro pins, the first being ``rd_out[0]`` of the segment
table's bank 0 (fakeram7_2048x39).

The SRAM pins are 24 nm squares on M4 at the macro edge, 48 nm apart. A
turned macro puts them off the M5 tracks. Placing each turned macro 0 to
47 nm east and north, so that its pins sit on the M5 and M4 tracks, gave
every pin an access point.

The second run then left 3,277 faults, nearly all on M4 at the turned pins::

  Violations left: 1488 Short on M4, 1234 Metal Spacing on M4, 284 Corner
  Spacing on M4, 188 Lef58SpacingEndOfLine on M4, ...
  ( 237.69 163.02 ) - ( 238.94 163.08 ): pins or wires hemmed in by
  obstructions or supply wires

A turned macro's pins can only be reached by a via from M5, and the via's M4
enclosure runs along M4 into the macro's obstruction and supply bars beside
the pin. Upright, the pins are left by M4 wires straight out of the edge.
The bitmap banks were therefore stood upright as four mirrored pairs with
8 um channels, which keeps them in the same place under the AXI4 pins. The
segment table macros are 166.6 um tall upright and do not fit the table band,
so they stay turned.

3. Results
==========

The figures of the routed runs are listed below (extracted, slow and fast
corners in one session).

=========================  ============  ============  ============  ============
Figure                     Turned        Upright       Delay         Record
                           bitmap        bitmap        buffers
=========================  ============  ============  ============  ============
Global route overflow      280           62            89            124
Router faults              3,277         840           838           843
Worst setup slack (ps)     not run       +34.6         +37.5         +13.7
Total negative slack (ps)  not run       0             0             0
Worst hold slack (ps)      not run       +3.9          +7.1          +6.3
SRAM clock off mean (ps)   not reported  -142 to -7    -26 to +9     -19 to +35
Widest port skew (ps)      not reported  63.4 (scan)   33.7 (scan)   53.5 (put)
=========================  ============  ============  ============  ============

Overflow is in tracks over the adjusted capacity, with no edge full. The
third column adds BUFx4f delay buffers behind each SRAM feeder that was
over 20 ps early (58 in all), and raises a bank clock gate one tree level
where one of its registers is a late port register.

The port skew of the build of record after the clock tree stage is listed
below by interface. Sign-off allows 47.6 ps on clk_core and 71.4 ps on
clk_fab, so put and scan fail it.

=========  =========  =========  =================  ============
Interface  Clock      Registers  Off the mean (ps)  Widest (ps)
=========  =========  =========  =================  ============
put        clk_core   582        +9.9 to +53.5      53.5
idx        clk_core   217        -17.9 to +29.1     29.1
page       clk_core   293        -32.7 to -19.2     32.7
vic        clk_core   1,149      -22.7 to +36.6     36.6
scan       clk_core   60         -34.3 to +50.8     50.8
axi        clk_fab    1,104      -5.0 to +4.9       5.0
scan       clk_fab    4          -0.8 to +2.7       2.7
=========  =========  =========  =================  ============

The worst end of each unit after routing (second column) is listed below.

=================  ==========  ==================================================
Unit               Slack (ps)  Worst end
=================  ==========  ==================================================
g_head[0..2]       +34.6       u_log_head.u_crc.term_q[15]
u_relocator        +54.0       u_crc.verdict_ok
u_victim_heap      +57.6       g_level[4].u_level.g_late_store.store_seg_q[1]
u_page_egress      +59.7       queue_count[2]
u_gc_scheduler     +66.8       rebuild_due_q
u_segment_table    +74.8       g_bank[2].u_sram.u_macro/we_in
=================  ==========  ==================================================

A sign-off run of the slack group on the second column's final DEF passed
(45 of 45 items, with the SRAM paths estimated from their typical views).

4. Open
=======

The put and scan port registers of the build of record are 53.5 and 50.8 ps
late against the mean. Before the balance they were 49.9 and 42.5 ps late;
each lift puts load on the net one level up and slows the registers that
stay, and three passes or raising every bank gate of port registers by the
mean of its registers made it no better (190 ps and 53.4 ps). The copied SRAM
clock gates miss their enable by up to 541 ps after the clock tree stage;
repair at the global route buffers those nets and closes them.

825 of the router faults are on M4 at the pins of the four turned segment
table macros (y = 22.5 um and 36.6 um). They need the macros upright, as two
mirrored pairs 166.6 um tall, which means a floorplan with the segment table
beside the frame row rather than a band under it. That changes the
floorplan plan and was not tried. No repair runs after routing, so the
hold margin is the global route's. DRC by the kit's decks, LVS and the full
sign-off were not run.
