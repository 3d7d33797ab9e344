=================================================
route_fixes: layout faults of the first sign-off
=================================================

1. What was run
===============

The first whole sign-off of the routed layout of record failed four layout
items: placement legality, supply pins on no net, untapped n-wells and two
shorts. The flow scripts were changed as set out below, and the block was
built again from synthesis in a build folder of its own (``make route`` and
``make final`` with ``THREADS=6``). The netlist has the 75,968 cells of the
record. Each fix was checked in a plain OpenROAD session that reads the
final DEF with the kit's LEFs, as sign-off does. No whole sign-off was run.

2. Placement legality
=====================

``check_placement`` failed 41 cells in the region check::

  [WARNING DPL-0008] Region placement check failed (41).
   hold21275
   hold21276
   ...
  [ERROR DPL-0033] detailed placement checks failed.

The 41 cells are all members of the fence they sit in, and lie wholly inside
its box. All of them are in the top four rows of the four bitmap channels.
The placement checker divides a cell's y position by its height to get a row
index, but looks the index up in the list of rows that exist. Five row positions just
above the frame row (y = 140.67 to 141.75 um) held no row anywhere, because
the frames' tap halo and the row cut under the bitmap passage met. Every index
above that band then pointed to a row further up, and the cells near the top
of each bitmap fence looked as if they crossed its edge. With one site of row
added at each of the five positions in a session on the same database, the
check passed with no cell moved.

The passage cut now starts on the first row clear of the frames' halo
(y = 142.02 um), so the five positions keep their rows east of the frame row.
The floorplan stage stops if any row position of the core is left without a
row. The global route stage runs ``check_placement`` after its last
legalization, and the routing stage runs it again after the fillers.
Repair buffers already join a fence when their input and every load lie in
it, and every repair is followed by legalization.

3. Supply pins
==============

The 48 supply pins on no net were the VDD and VSS pins of the nine SRAM
clock buffers and fifteen copied SRAM clock gates. The clock tree stage
creates them straight in the database, after the power grid stage's
``global_connect``. Buffers from repair were connected by the resizer. The
supply rules stay in the database, so every stage now runs ``global_connect``
after each step that adds cells and again before it writes its database.

4. Untapped n-wells
===================

The layout had no filler, and an n-well only reaches a tap through the
cells that abut it, so 19,628 wells were left untapped. The routing stage now
queries the loaded libraries for every filler and decap cell (LEF class CORE
SPACER) and fills every free site with them before detailed routing, since
the decaps carry M1 shapes that the router must see. Both threshold voltages
are needed, because the filler must match the implant of its neighbours (with
the RVT cells alone the filler step stops with DPL-0050, no fillers for
LVTN). The taps are kept, as the count below shows::

  route: 8372 taps, 163366 filler and decap cells of 16 kinds

In the final DEF the cells, taps and fillers cover all 162,974 um of row.

5. Shorts
=========

Both short groups are markers of the router's own check in the routed
database.

The first joins VSS and the nets ``_04206_``, ``_04718_`` and ``_05230_``.
Each net ends on ``rd_out[0]`` of the east frame macro of a pair (frames 3, 2
and 1). This pin is a 24 nm square at the lower corner of the macro's west
edge, and the macro's own VSS bar starts 24 nm east of it on the same M4
track. The router reaches the pin with a via from M5 over the macro and adds
a 50 nm M4 patch to the via, which runs east into the VSS bar::

  Short  net:_05230_ net:VSS  (128.0160, 56.9760) - (128.0410, 57.0000) on M4
  Short  net:_04718_ net:VSS  (207.5520, 56.9760) - (207.5770, 57.0000) on M4
  Short  net:_04206_ net:VSS  (287.0880, 56.9760) - (287.1130, 57.0000) on M4

The new build has the same short at the same pin of all four east frames
(``_05742_`` on frame 0 as well), so it follows from the pin and not from
congestion. A V4 obstruction over the pin edge of the 20 upright macros was
tried to make the router leave the pins on M4. Three of the four shorts went,
but the router dropped the via on frame 2 through the obstruction (a cut
short on V4 and the same M4 short to VSS), and the run gained 47 M3 shorts at
the turned segment table pins and a signal short on M6 (418 shorts against
376). The obstruction was taken out again, and this short is not fixed.

The second joins ``_04725_`` (frame 2, ``rd_out[7]``) with ``net15976`` and
``net15985`` (segment table write data) on M6 at (319.8, 57.6) um, over the
east edge of the last frame, where the table's write data comes down from the
logic east of the frame row. It is one of the router's unresolved shorts in a
crowded corner and is gone from the new build, whose markers hold no short
off M4 and none at that place. The routing stage still writes a layout with
router markers (839, nearly all on M4 at the turned segment table pins), so
other such shorts can appear with any change.

6. Results
==========

The figures of the layout of record and of the new build are listed below.
The checks in the last four rows were made on each final DEF in the
OpenROAD session described above.

============================  ============  ============
Figure                        Record        New build
============================  ============  ============
Placed WNS (ps)               +9.8          +35.3
Clock tree WNS (ps)           -541.6        -47.9
Global route overflow         124           212
Global route WNS / hold (ps)  +7.1 / +10.4  +1.1 / +10.3
Routed WNS (ps)               +13.7         +24.6
Routed TNS (ps)               0             0
Routed hold (ps)              +6.3          +8.0
Router markers                843           839
Cell area (um2)               58,794        58,811
check_placement               41 failed     passed
Supply pins on no net         48            0
Taps                          8,357         8,372
Filler and decap cells        0             163,366
============================  ============  ============

Overflow is in tracks over the adjusted capacity, with no edge full. The
clock tree stage's slack before global route repair is not comparable, since
the record's copied SRAM clock gates missed their enables until then. The
widest port skew after the clock tree is 43.4 ps (scan) and 27.3 ps (put)
against the 47.6 ps allowed on clk_core, but the bank 5 bitmap macro's clock
now arrives 70.2 ps after the register mean (record -19 to +35 ps).

7. Open
=======

The frame ``rd_out[0]`` short to VSS is open, as are the other router
markers (839 in all). DRC by the kit's deck, LVS and the n-well trace were
not run on the new build, so the well fix is checked only by the filler
count and by every site being filled.

``THREADS`` is part of every stage's input hash, so a ``make`` with another
thread count builds again from synthesis. One such rebuild at 8 threads gave
the same figures as the table.
