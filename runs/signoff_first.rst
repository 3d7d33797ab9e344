.. ----------------------------------------------------------------
.. signoff_first.rst  First whole sign-off run
.. ----------------------------------------------------------------

=======================================
signoff_first: first whole sign-off run
=======================================

1. What was run
===============

``signoff run signoff/otaru.toml -D layout=... -j 4`` on a copy of the
synthesized netlist and the routed DEF and GDS of the build of record of
runs/route_first.rst (RTL of 8195a62, flow of 41197a8, three heads), with
the configuration of d96dfd5 less its structure and crossing entries,
which were written from this run's findings. The checks gatesim, equiv,
rtl, drc, clocks, macros, routing and the project checks had not reported
when this record was written, and are not judged here.

2. Results
==========

The checks that reported are listed below.

============ ======= ==========================================================
Check        Verdict Lines from the report
============ ======= ==========================================================
lock         pass    2 of 2
design       pass    14 of 14
bench        pass    14 of 14, bench_page_cycles = 512
coverage     pass    3 of 3
size         pass    75,335 of the 160,000 cells planned
corners      pass    11 of 11
parasitics   pass    3 of 3
power        pass    4 of 4 (SRAM power from the limits file, an estimate)
slack        fail    39 of 45: hold -6.2 ps, scan_in[1] to a hazard-table
                     key flop, at SS, TT and FF in both modes
electrical   fail    6 of 13: slew at SRAM clock-gate copies' SE pins up to
                     768 ps against 320; 311 ports with no buffer
placement    fail    legal: 41 cells outside their fence
structure    fail    308 constant AXI4 outputs not listed
grid         fail    48 supply pins on no net (SRAM clock feeders)
crossings    fail    1,105 crossings with no entry
lvs          fail    19,628 n-wells with no tap; 2 shorts
ir           error   feeders with no supply pins could not be counted
============ ======= ==========================================================

Setup slack, the worst endpoint of each mode and corner, is listed below.

====== ======== ======== ========
Mode   SS       TT       FF
====== ======== ======== ========
func   +29.7 ps +165 ps  +227 ps
shift  +538 ps  +667 ps  +736 ps
====== ======== ======== ========

3. Diagnosis and fixes
======================

The fence, supply-pin and n-well faults came from the flow: five row
positions had no row under the bitmap passage, the SRAM clock feeders
were added after the last global connect, and no filler cells were
placed. runs/route_fixes.rst records the fixes (5fe0675). The constant
outputs are the AXI4 fields that the specification fixes, and the
crossings are the FIFO pointers, FIFO words and resets; both are now
listed in signoff/otaru.toml with their reasons. The hold miss, the
clock-gate slew, the port buffers and the frame pin short are open and
stand in signoff/pending.
