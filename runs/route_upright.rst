.. ----------------------------------------------------------------
.. route_upright.rst  Upright SRAMs, port buffers and the ECO stage
.. ----------------------------------------------------------------

=============================================================
route_upright: upright segment table, port buffers and an ECO
=============================================================

1. What was run
===============

The layout of record (commit ee9853f) left 839 router markers, 825 of them
on M4 at the pins of the four turned 2048x39 segment table macros, and the
first whole sign-off run failed slew at the copied SRAM clock gates'
test-enable pins, 311 ports with no buffer and hold on one scan input. The
floorplan, placement, clock tree repair and a new ECO stage were changed
as below, and the block was built from synthesis each time (``make grt``,
then ``make final views``, 8 threads, RTL unchanged). Three floorplans were
compared at global route before one was routed.

2. Turned SRAM pins
===================

Every SRAM's signal pins are 24 nm squares on M4 at one edge, and the
macro's own M4 supply bars end 24 nm inside that edge, one between each
pair of pins. Upright, a pin is left along its M4 track. Turned by 90
degrees, the M4 track runs along the edge, across the ends of the bars,
and every access the router tried broke spacing or shorted a bar::

  Corner Spacing  net:u_segment_table._0597_ net:VDD  (4.0570, 22.4880) on M4
  Short           net:VSS net:net20182               (17.4960, 36.6000) on M4

The bitmap banks had shown the same at the first routing (2,384 faults),
and were stood upright then. An upright 2048x39 macro is 167 um tall, so
the table cannot lie in a band under the frame row. It now stands on the
south edge east of the frame row, as two facing pairs on 14 um channels,
and the frame row drops to the south edge. The core width is set by the
frame row and the table (432 um), and the height by the table with the
heap macros stacked above it (209 um), so the outline is 2.1:1 at 60.8%
utilization.

3. Floorplans compared
======================

The three floorplans below differ only as listed. Global route figures are
with scan_en free, as in the flow, and overflow is in tracks over the
adjusted capacity, with no edge full in any.

=====  ==========================================  ========  ======  ======
Run    Floorplan                                   Overflow  WNS     Hold
=====  ==========================================  ========  ======  ======
A      table upright, macros abutting, bitmap      354       +31.3   +9.8
       5.4 um over the frame row
B      as A, 0.19 um gap between adjacent macros   247       +43.6   +10.3
C      as B, bitmap under the interface band       130       +18.9   +10.0
=====  ==========================================  ========  ======  ======

Run A routed with 18 markers. Twelve were macro against macro on M1 to M4
at the three places where two frame pairs abut (the edge obstructions of
adjacent macros 14 nm apart), two the same between bitmap pairs, and four
an end-of-line fault on M2. The gap of run B removes the first kind. In A
and B the bitmap banks covered the mouths of frame channels 2 and 3, and
the congestion report put 60% of the overflow at the mouth of channel 1
and the west end of the banks, where the frame channels' wires turn west
over the frame row. With the banks under the interface band (C) the
overflow fell to 130 tracks. C was routed.

4. Port buffers, scan_en slew and the ECO stage
===============================================

Placement now buffers every port after stitching, since scan_out is
constant before it, and gives scan_mode, which the functional SDC holds
by case analysis, a buffer by hand. The clock tree repair rebuilds the
scan_en net for slew after the copied SRAM clock gates join it.

A new ECO stage works on the routed database. It extracts the layout,
removes the fillers, lets the layout tool's routed repair fix slew, setup
and hold with a margin of 10 ps and route the changes, mends what markers
remain, and refills with plain fillers (decaps carry M1 shapes that would
meet the routed wires). Its log for run C::

  eco: before, worst setup 2.6 ps, worst hold 3.2 ps, 5 slew violations
  eco: 0 router markers left after mending
  eco: 0 DRC markers
  eco: after, worst setup 16.0 ps, worst hold 14.3 ps, 0 slew violations

The repair added 2,037 hold buffers. A trial of the same stage on run A
ended with 1,329 markers from the router's full check, 1,320 of them the
frame abutment on M4, which the gap of runs B and C removes.

5. Results
==========

The figures of the layout of record and of run C are listed below; the
flow's own reports give them.

=========================  ============  ============
Figure                     Record        Run C
=========================  ============  ============
Core (um)                  384 x 234     432 x 209
Global route overflow      212           130
Routed WNS / hold (ps)     +24.6 / +8.0  +2.6 / +3.2
After ECO WNS / hold (ps)  none          +16.0 / +14.3
Router markers             839           0
Cell area (um2)            58,811        58,506
=========================  ============  ============

A quick sign-off of run C (``--only`` placement, grid, lvs, electrical,
slack, clocks, routing) passed placement, the grid, LVS with no short,
electrical with every port buffered and no slew over its limit, and
setup and hold in both modes. The frame ``rd_out[0]`` short to VSS of the
layout of record is gone with the frame row on the south edge.

6. Whole sign-off of run C
==========================

The whole run ``full_c1`` on run C passed 25 checks, among them setup
(+23.7 ps, func SS) and hold (+14.2 ps, func FF) in both modes at every
corner, IR drop (2.15% against 2.4%), power, LVS, routing and gatesim.
Three failed:

- rtl: the 13 to 15 copied SRAM clock gates had no partner in the RTL, so
  their macros' clocks were unmatched, and 26 relocator window base
  registers read as different. The copies are now named as clones of their
  gates, the registers are listed as restructured with the equivalence
  checker's proof (signoff/otaru.toml), and ``--only rtl`` on the layout of
  6658639 (run ``c2_rtl``) passed 7 of 7.
- drc: M4.S.2 at 308 places in the windows sampled, each where an SRAM
  signal pin lies 24 nm from the macro's own supply bar. The GDS merge had
  drawn the macros from their LEF. With the SRAM cells left empty as black
  boxes, ``--only drc,lvs,routing`` (run ``c2e_drc``) passed drc and lvs.
- record: no row in runs/signoff.csv yet.

7. Open
=======

The outline is wider than the 1.7:1 of the first plan, as spec section 6
explains. The whole sign-off run of the final layout with these fixes is
recorded in runs/signoff_upright.rst.
