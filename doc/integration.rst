.. ----------------------------------------------------------------
.. integration.rst  Block data for chip integration
.. ----------------------------------------------------------------

===============================
Otaru-VLS integration datasheet
===============================

The block ``otaru`` is a flat hard macro in ASAP7 that holds the
log-structured value store and garbage-collection engine of the key-value
SSD controller, with three log heads (``NUM_HEADS`` 3) and 24 SRAM macros.
It runs on two asynchronous clocks, clk_core at 952 ps and clk_fab at 1428
ps, each with its own reset, and has full scan in 32 chains. The stream
and AXI4 ports are placed on the north edge, and the clocks, resets and
scan ports on the south edge. The ports are specified in doc/interface.rst
and the design in doc/spec.rst. Figures of the final layout are those of
the sign-off run of commit 1563183, the layout of a69ee26
(runs/carried_words.rst, section 4), whose only open check is the goals
of the single-path page rates.

1 Outline and pins
==================

1.1 Outline
-----------

The outline of the final layout is given below.

==================== ====================================================
Item                 Value
==================== ====================================================
Die                  391.338 x 232.200 um, lower-left
                     corner at (0, 0)
Core                 387.018 x 227.880 um,
                     lower-left corner at (2.160, 2.160)
                     um
Core utilization     68% (cells, taps and macros)
SRAM macros          24, all upright (doc/spec.rst section 3)
Signal pins          1,767 (1,697 north, 70 south, none east or west)
Supply pins          VDD and VSS on M9 and M8 (section 3.2)
==================== ====================================================

The core is sized from the synthesized cell area and the macro area at 63%
utilization, with the long edge north (doc/spec.rst section 6).

1.2 Pin sides and order
-----------------------

Every signal pin is on the north or the south edge. Along each edge the
pins are spread evenly and alternate between M5 and M7, starting with M5
at the west end (flow/pins.tcl). Bus bits run from bit 0 at the west. The
pin list view otaru_pins.csv (section 9) gives every pin with its edge,
layer and centre.

The stretch and pitch of each edge are listed below. Pins on one layer are
twice the pitch apart. Each pin centre is its even place rounded to a
track of its layer, within 0.07 um.

====== ===== ==================================== ======================
Edge   Pins  Stretch                              Pitch
====== ===== ==================================== ======================
North  1,697 whole edge less 3 um at each corner  0.2271
                                                  um
South  70    x = 244.332 to        0.435
             274.320 um              um
====== ===== ==================================== ======================

The north edge holds the interfaces of doc/interface.rst section 1.2 in
the order below, west to east. Each interface takes a share of the edge in
proportion to its pin count, so that it lies over its own logic, which
gives one pitch along the whole edge.

===== =========== ===== ==================================================
Order Interface   Pins  Signals, west to east
===== =========== ===== ==================================================
1     ``put_``    291   tdata[0] to tdata[255], tkeep[0] to tkeep[31],
                        tlast, tvalid, tready
2     ``idx_``    132   tdata, tuser, tvalid, tready
3     ``page_``   296   tdata, tuser, tlast, tvalid, tready
4     ``vic_``    296   tdata, tuser, tlast, tvalid, tready
5     ``axi_``    682   AW, W, B, AR and R channels in that order, and the
                        signals of each channel in alphabetical order
===== =========== ===== ==================================================

Release 1.1 had a 27-bit ``tuser`` on ``page_`` and ``vic_``. Bits 36:27
now carry each page's carried words (doc/interface.rst section 2.1),
which the sequencer stores with the page and returns on ``vic_tuser``
when it reads the page back for a victim.

The south edge holds the ports below, west to east. clk_fab lies toward
the AXI4 logic in the east.

========= ==============================================================
Positions Ports
========= ==============================================================
1 to 32   scan_in[0], scan_out[0], scan_in[1], scan_out[1] and so on to
          scan_out[15]
33 to 38  scan_en, scan_mode, core_rst_n, clk_core, fab_rst_n, clk_fab
39 to 70  scan_in[16], scan_out[16] and so on to scan_out[31]
========= ==============================================================

2 Metal use
===========

Signals use M1 to M7, and M8 and M9 carry only the supply mesh
(signoff/otaru.limits.toml). The SRAM macros obstruct M1 to M4 over their
whole area and have their signal pins and supply bars on M4, so signals
cross them on M5 to M7. No cell lies within 1 um of a macro, and adjacent
macros keep a gap of 0.19 um.

The use of each layer inside the block and in the abstract otaru.lef is
listed below.

======= ============================================ ========================
Layer   Inside the block                             In otaru.lef
======= ============================================ ========================
M1, M2  signals, supply rails along the rows         obstructed
M3      signals                                      obstructed
M4      signals, SRAM pins and supply bars           obstructed
M5      signals, signal pins, supply straps          obstructed, signal pins
M6      signals, supply straps                       obstructed
M7      signals, signal pins, supply straps          obstructed, signal pins
M8      supply mesh                                  VDD and VSS pins
M9      supply mesh                                  VDD and VSS pins
======= ============================================ ========================

The abstract obstructs M1 to M7 over the whole die, so the top routes
nothing across the block below M8. M8 and M9 hold only the supply straps,
which the abstract gives as pins of VDD and VSS, and carry no obstruction.

3 Bump map and power grid
=========================

3.1 Bump map
------------

The bumps stand on a 50 um pitch in both directions, centred on the die,
with pads of 16 um (flow/power_grid.tcl). A die of width W and height H
holds floor(W / 50) columns and floor(H / 50) rows, and the south-west
bump is centred at ((W - 50 (columns - 1)) / 2, (H - 50 (rows - 1)) / 2).
VDD and VSS alternate in both directions, VDD where the column and row
numbers counted from the south-west bump add up to an even number and VSS
where they add up to an odd one.

The bump array of the final die is listed below.

====================== ==============================
Item                   Value
====================== ==============================
Columns x rows         7 x
                       4
VDD bumps              14
VSS bumps              14
====================== ==============================

3.2 Power grid
--------------

The grid is listed below by layer (flow/power_grid.tcl). Straps come in
VDD and VSS pairs, and the spacing is that between the two straps of a
pair.

====== ============ ========== ========== ==============================
Layer  Direction    Width      Pitch      Placement
====== ============ ========== ========== ==============================
M1, M2 east-west    0.018 um   0.54 um    on the cell rails of every row
M5     north-south  0.12 um    5.4 um     spacing 0.072 um, offset 0.300
                                          um
M6     east-west    0.288 um   5.4 um     spacing 0.096 um, offset 0.513
                                          um
M7     north-south  0.544 um   5.4 um     spacing 2.156 um, offset 1.000
                                          um
M8     east-west    2.0 um     10 um      VDD 2.5 um south and VSS 2.5
                                          um north of each bump centre
M9     north-south  2.0 um     10 um      VDD 2.5 um west and VSS 2.5 um
                                          east of each bump centre
M5     north-south  0.12 um    1.08 um    over the heap macros only
M6     east-west    0.288 um   1.08 um    over the heap macros only
====== ============ ========== ========== ==============================

Every 16 um pad therefore covers two straps of each net on M8 and on M9.
Via arrays join M1 to M2, M2 to M5, and each pair of adjacent layers from
M5 to M9. Those from M6 to M7 and from M8 to M9 are spread out, because
the default cut pitch breaks the V6 spacing rule and the wire checks on M8
and M9. Each SRAM joins the M5 straps from its M4 supply bars, within a 1
um halo. The four heap macros draw about 2.9 mW each at full load on a
fiftieth of a frame macro's area, so they have M5 and M6 straps of their
own at a fifth of the core pitch, stand in one row centred between two
bump columns, and have no cells in the gaps between them
(runs/ir_heap_row.rst).

The static drop limit is 2.4% of the supply on each rail at the full-load
workload (signoff/otaru.limits.toml). The required 3% at 1.25 times
full-load power gives that figure, since static drop is linear in current.
The sign-off IR check feeds each net at four points along each of its M9
straps under each of its pads, at 2 and 6 um either side of the pad
centre. flow/power_feeds.py takes these from the final DEF into
signoff/otaru_power.toml, 112 points on VDD and 112 on VSS. At the
sign-off power of 167.2 mW the drop was 1.66% (11.6 mV) on VDD at a heap
macro and 1.57% (11.0 mV) on VSS at the south-west frame macro, and at
1.25 times full load 2.07% and 1.96% (doc/ir_vdd.png, doc/ir_vss.png,
from ``make ir-map``).

4 Port timing
=============

A port budget is the share of the cycle used outside the block, counted
from the mean arrival of the port's clock at the block's port registers.
An input may arrive up to that long after the clock edge, and an output
must be ready that long before the next edge. Every port also has a
minimum delay of 0 against the same arrival, for hold.

The budgets by interface and mode are listed below, from
constraints/otaru_func.sdc and constraints/otaru_shift.sdc.
signoff/otaru.limits.toml holds the same figures as sign-off limits, which
no SDC may relax.

================================== ========= ==================== ========
Ports                              Clock     func                 shift
================================== ========= ==================== ========
``put_``, ``idx_``                 clk_core  380 ps               2000 ps
``page_``, ``vic_``                clk_core  475 ps               2000 ps
``axi_``                           clk_fab   640 ps               2000 ps
scan_en, scan_mode, scan_*[29:0]   clk_core  380.8 ps (40%)       2000 ps
scan_*[31:30]                      clk_fab   571.2 ps (40%)       2000 ps
core_rst_n                         clk_core  952 ps from the pin  2000 ps
fab_rst_n                          clk_fab   1428 ps from the pin 2000 ps
================================== ========= ==================== ========

In func a budget leaves the block the period less the budget and the 30 ps
setup uncertainty, which is 542 ps for ``put_`` and ``idx_``, 447 ps for
``page_`` and ``vic_``, and 758 ps for ``axi_``. The reset pins are
asynchronous in func, so they carry a delay bound of one period of their
own clock inside the block and no hold check. In shift the tester drives
them as inputs of their own clock.

Every input is driven by a BUFx2_ASAP7_75t_R and every output carries a
load of 5 fF, in both modes, and each switching port meets one buffer
inside the block. Setup is timed at SS (0.63 V, 100 C) and hold at SS and
FF (0.77 V, 0 C), with derates of 5% on cells and nets and 10% on the
SRAMs. The outputs axi_awid, axi_arid, axi_awlen, axi_arlen, axi_awsize,
axi_arsize, axi_awburst, axi_arburst, axi_wdata and bits 8 to 0 of
axi_awaddr and axi_araddr are constant (signoff/otaru.toml).

With these budgets the final layout has a worst setup slack of +5.9 ps
in func (page_tready to the egress queue count) and +453.2 ps in shift
at SS, and a worst hold slack of +12.0 ps over both corners and modes.

5 Clocks
========

The clocks are listed below (constraints/otaru_func.sdc, otaru_shift.sdc).
Both trees are built inside the block from the clock pin, and the block
has no generated clock.

========= ========== ========= ========= ======================================
Clock     Frequency  func      shift     Drives
========= ========== ========= ========= ======================================
clk_core  1.05 GHz   952 ps    5000 ps   all logic but the AXI4 side, and the
                                         clk_core halves of the crossing FIFOs
clk_fab   700 MHz    1428 ps   5000 ps   AXI4 bursts, and the clk_fab halves of
                                         the crossing FIFOs
========= ========== ========= ========= ======================================

The setup uncertainty is 30 ps and the hold uncertainty 8 ps in both
modes. At SS the mean arrival at the registers is 406 ps after the
clk_core pin and 275 ps after the clk_fab pin. The port registers lie
within 29 ps of that mean on clk_core (u_frame_pool.read_q, the latest)
and within 10 ps on clk_fab, against 5% of each period.

The two clocks are asynchronous and may come from unrelated sources. The
paths between them are the crossings listed below (rtl/axi_master.sv).
Each FIFO pointer is Gray-coded and passes a two-stage synchronizer, and
each FIFO word is read only behind the synchronized write pointer.

================ ==================== ======== ======== ====================
Crossing         Direction            Entries  Bits     Carries
================ ==================== ======== ======== ====================
Command FIFO     clk_core to clk_fab  2        27       window address and
                                                        write flag
Data FIFO        clk_fab to clk_core  4        257      read line and error
                                                        flag
Response FIFO    clk_fab to clk_core  4        1        write response error
Reset carries    both ways                     1        each domain's reset
                                                        into the other
================ ==================== ======== ======== ====================

Each path between the clocks is bounded to 952 ps without clock latency,
in both directions and both modes, and has no hold check
(constraints/otaru_func.sdc).

6 Resets
========

Each reset pin is asserted asynchronously and released through a two-stage
reset synchronizer, so the top may release it at any time. Functional
flops take a synchronous reset from a registered copy of the
synchronizer's output, so both clocks must run while either pin is low.
The resets are listed below with what each does alone (doc/interface.rst
section 5).

========== ================== ====================== ========================================
Pin        Minimum low time   End                    Alone it resets
========== ================== ====================== ========================================
core_rst_n 16 cycles of each  4th rising edge of     the core, its queues, frames, hazard
           clock (22.85 ns in clk_core after the pin table, heap, grant FIFO and registers,
           func)              rises, then 2,048      and the clk_fab queues. Write bursts
                              cycles of segment      already issued finish with axi_wstrb
                              table clear with       zero, and read data already requested is
                              put_tready low         taken and discarded.
fab_rst_n  16 cycles of each  4th rising edge of     the clk_fab side. A window exchange in
           clock (22.85 ns in clk_fab after the pin  progress is abandoned and restarted from
           func)              rises                  its first line, and the streams on
                              (rtl/reset_sync.sv)    clk_core go on.
========== ================== ====================== ========================================

The handshake outputs fall with the pin, without a clock edge. core_rst_n
takes down put_tready, vic_tready, idx_tvalid and page_tvalid, and
fab_rst_n takes down axi_awvalid, axi_wvalid, axi_arvalid, axi_bready and
axi_rready. Both resets together act as each does alone, and the order of
their release is free. The minimum covers the reset carried into the other
domain, which takes 6 cycles of the slower clock, with margin for the FIFO
pointer synchronizers (doc/spec.rst section 5). In test mode (scan_mode 1)
the registered copies are held inactive. The reset cases that the
testbench covers, and those still open, are listed in doc/interface.rst
section 5.4. checks/reset_x.py simulates the final netlist in four states
from an unknown start, with every flop and clock-gate latch unknown, and
all 21 output ports, scan_out among them, are known in each of the 400
cycles after both resets end.

7 Scan
======

The block has full scan in 32 chains of muxed-D scan flops, stitched by
location after the first global placement (flow/scan_stitch.tcl). Chains 0
to 29 hold the clk_core flops and chains 30 and 31 the clk_fab flops, and
the chains are balanced within each clock. No chain crosses the clocks,
and the second stage of each synchronizer follows its first stage
directly. The flops of the two reset synchronizers have an asynchronous
clear, which no scan flop of the kit has, so they stay off the chains.
Each scan flop passes its inverted output on, so a chain of odd length
inverts. Each chain's last flop reaches its scan_out port through an AND
with scan_mode, so scan_out is 0 in functional mode, also after reset,
when that flop need not be reset, and carries the chain with scan_mode
high.

The scan ports are listed below.

================ ==== ========================================================
Port             Dir  Function
================ ==== ========================================================
scan_en          in   shift enable, which also opens every clock gate, 0 in
                      func
scan_mode        in   test mode, which holds the registered resets inactive, 0
                      in func
scan_in[29:0]    in   inputs of the clk_core chains
scan_in[31:30]   in   inputs of the clk_fab chains
scan_out[29:0]   out  outputs of the clk_core chains
scan_out[31:30]  out  outputs of the clk_fab chains
================ ==== ========================================================

The modes are listed below.

======== ======== ========== ====================== ============================
Mode     scan_en  scan_mode  Clocks                 Constraints
======== ======== ========== ====================== ============================
func     0        0          952 ps and 1428 ps     constraints/otaru_func.sdc
shift    1        1          5000 ps (200 MHz) both constraints/otaru_shift.sdc
capture  0        1          set by the tester      none
======== ======== ========== ====================== ============================

The chains of the final layout are 696 to 697 flops long
on clk_core and 575 to 576 on clk_fab, 22,057 flops
in all. checks/scan_shift.py shifts through all 32 chains of the routed
netlist in the four-state simulator and compares each chain's output with
its input, delayed by the traced length and inverted by its parity.

8 Power
=======

Power is taken at TT (0.70 V, 25 C) from the activity of testbench runs on
the routed netlist with its parasitics. The workloads are the runs listed
below.

========== ================== ==========================================================
Workload   Run                Traffic
========== ================== ==========================================================
Full load  ``+test=workload`` host puts at line rate across the heads while a victim is
                              relocated at full rate and the heap rebuilds
Partial    ``+test=partial``  70 puts of 512 B to 4 KiB, each followed by a gap of three
                              times its length, a quarter of line rate
Idle       ``+test=idle``     configured, then 4,000 cycles with no traffic
========== ================== ==========================================================

The power in each workload window is listed below in mW, from
checks/power.py on the final layout of a69ee26 (``make checks`` after the
sign-off run of 1563183). The
SRAM part is an estimate (section 10).

============ ==================== ====================== ====================
Power        Full load            Partial                Idle
============ ==================== ====================== ====================
Cells        35.51                8.75                   1.11
SRAM         14.17                2.71                   0.00
Total        49.68                11.46                  1.11
Cell share   100%                 24.7%                  3.1%
============ ==================== ====================== ====================

The cell share is the standard-cell power against that of full load, which
may be at most 40% for the partial workload and 15% for idle
(checks/power.py). The full-load window, 7,754 cycles in this run, opens
8 cycles after a heap rebuild is requested while puts and relocation run,
and puts, relocation, the rebuild and the heap are busy in 0.52, 0.61,
1.00 and 0.95 of its cycles (runs/power_window.rst gives how the window
was chosen), since page egress at one beat a
cycle bounds the beats that the heads take from both streams. The
partial window opens after 1,000 put beats, and the idle window of 2,500
cycles opens after 1,000 quiet cycles. The sign-off power check, on the
workload run, gave 167.2 mW: 35.1 mW of cells, 50.1 mW that the macros'
own Liberty views give (mostly clock pin energy), and 82.0 mW of the SRAM
estimate at one access per cycle.

9 Hand-off views
================

``make views`` writes the views below into build/otaru/views, from the
database of the repaired layout (flow/views.mk, flow/views.tcl), and
``make final`` writes the DEF and GDS into build/otaru/final. The table
gives how each view is made and how it is checked.

==================== ================================== ====================================
File                 Made                               Checked
==================== ================================== ====================================
otaru.v              write_verilog, without spacer and  ``make equiv`` proves it equal to
                     tap cells                          the RTL in two links.
                                                        checks/scan_shift.py simulates it,
                                                        and the power, SLVT and gated-flop
                                                        checks read it.
otaru_pg.v           as otaru.v, with supply pins       not read by any check
otaru.lef            write_abstract_lef with each layer checks/view_pins.py compares its
                     in use obstructed over the die, M8 pins' sides and order with the
                     and M9 obstructions dropped, M8    interface table. It is not compared
                                                        with the GDS.
                     straps added to the VDD and VSS
                     pins, pins in interface order
otaru_pins.csv       name, direction, edge, layer and   the writing session stops on a pin
                     centre of each signal pin, edge by off the die edge.
                     edge (south, east, north, west)    flow/check_floorplan.tcl checks the
                     from the west or south end         sides, order and layers on the
                                                        placed database.
otaru.spef           extract_parasitics with the kit's  checks/view_spef.tcl reads it with
                     rules, as the routing stage does   otaru.v and finds no unannotated
                                                        net. Sign-off extracts its own, and
                                                        the two are not compared.
otaru_CORNER.lib     write_timing_model, one corner to  checks/view_timing.py compares setup,
                     a session, with the SPEF and a     hold and clock-to-output of the SS
                     copy of the func SDC without its   model at 38 ports with flat routed
                     set_driving_cell lines, func only; timing, within 2 ps optimistic and
                     each check then raised by 3 ps     35 ps pessimistic.
                     (flow/model_margin.py)
otaru_MODE.sdc       write_sdc from each mode's SDC     not read by any check
                     read at SS with the SPEF,
                     reference pins resolved
otaru.def            DEF of the repaired layout         every layout, timing and LVS check
                                                        of sign-off
otaru.gds            the DEF streamed by                sign-off DRC with the kit's deck on
                     flow/gds_merge.py with the kit's   sampled windows, and LVS of its pins
                     cell layouts, SRAM cells empty     and ports against the database
==================== ================================== ====================================

The timing models leave out the clock port's driving cell, because the
timer counts it into every arc of a model and would show hold at the top
better than flat timing by that cell's delay.

The models' setup and hold values carry the block's derates (5% on cells
and nets, 10% on the SRAMs), but their clock-to-output arcs are written
without them. A top must apply its own set_timing_derate to the block's
arcs, or it sees the outputs about 35 ps early on late paths and 31 ps
late on early paths. The model check's tolerance follows from that: two
decimals of rounding and the timers' own delay calculation leave at most
2 ps of optimism, a quarter of the 8 ps hold uncertainty, and the
differences between the two timers' arcs at most 35 ps of pessimism.

On the layout of the release 1.1 run the model writer gave the setup check
of idx_tready 74.84 ps at zero slew where flat timing of the same layout in
the same session gave 77.45 ps, with the derates and without them; its path
runs through two full adders. The check read 2.10 ps of optimism there and
failed. Each setup, hold, recovery and removal value of the three models is
therefore raised by 3 ps (MODEL_MARGIN in flow/views.mk) after writing, so
that a top reads no port check better than flat timing; arcs to outputs are
left as written. The cause inside the model writer was not found.

10 Estimates and open checks
============================

The figures that rest on an estimate or an abstract are listed below.

============================ ==========================================================
Figure                       Rests on
============================ ==========================================================
SRAM power                   The requirements' power at one access per core cycle
                             (doc/spec.rst section 3), 82 mW for the 24 macros. The
                             sign-off power check adds these figures to each macro
                             instance whatever the workload
                             (signoff/otaru.limits.toml). The workload table scales
                             them by each macro's access rate and counts neither the
                             macros' Liberty power nor SRAM leakage.
Timing to and from SRAM pins The macros' typical-only views, used at SS and FF with a
                             derate of 10%, in the slacks and in the timing models.
SRAM layout                  The macros ship no layout, so their cells in the GDS are
                             empty black boxes. DRC sees none of their shapes, and LVS
                             only their LEF pins. The GDS needs the real macros'
                             layouts, with the same LEF, before it can be made.
Timing models                An abstract of the routed block at each corner, written in
                             one session a corner. A top timed by them trusts the
                             abstraction of the paths inside.
IR drop                      Static analysis at the sign-off power with the SRAM
                             estimate, fed at fixed points on the M9 straps under the
                             pads, without the bumps or the package.
Power activity               Testbench runs simulated without delays, so glitches are
                             not counted.
============================ ==========================================================

The items below were not checked.

================================== ====================================================
Item                               State
================================== ====================================================
otaru_pg.v and the SDC views       read by no check
otaru.lef against the GDS          not compared
Timing models at TT and FF          not compared with flat timing
Capture mode timing                no SDC
Dynamic drop and current density   not analysed
Synchronizer failure rate          not computed
DRC outside the sampled windows    188 of 936
                                   windows checked
Antenna rules                      the kit has none, so no repair was run
V0 of hold22288                    crossed by router M1 on two sides,
                                   a risk of V0.M1.AUX.3 outside the
                                   sampled windows (checks/v0_listed.txt)
Open reset cases                   doc/interface.rst section 5.4
Page throughput                    512 cycles at seed 1 of the workload, 513
                                   to 519 at seeds 2 to 10, an open miss
                                   (runs/page_cycles_seeds.rst)
================================== ====================================================
