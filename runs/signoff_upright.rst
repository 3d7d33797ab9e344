.. ----------------------------------------------------------------
.. signoff_upright.rst  Whole sign-off of the upright layout
.. ----------------------------------------------------------------

===================================================
signoff_upright: whole sign-off of the final layout
===================================================

1. What was run
===============

``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` on commit d636487
(flow of 2263b17, RTL of 8195a62), run ``otaru`` in build/signoff. It built
the GDS with the SRAM cells left empty, checked that the committed bump
feed points are those of this die, wrote the views and ran ``signoff run
signoff/otaru.toml -j 6 --record`` with an empty pending list, then
``make checks``. The layout is that of runs/route_upright.rst with the
copied SRAM clock gates named as clones.

2. Results
==========

The run passed 27 checks and failed one; frozen, antenna, rebuilt, levels,
faults and record had nothing to judge (record wrote its figures to
runs/signoff.csv, the first row). The main figures are listed below.

================= ======= ====================================================
Check             Verdict Figure
================= ======= ====================================================
slack             pass    setup +23.7 ps func SS, +580 ps shift SS; hold
                          +14.2 ps (FF), 45 of 45 items
electrical        pass    13 of 13, every port buffered, no slew over its limit
clocks            pass    port skew 20.1 ps, clock slew 30.8 ps
ir                pass    2.15% at 64 VDD and 128 VSS feed points (limit 2.4%)
power             pass    135.6 mW, 115.9 mW of it the SRAM estimate
drc               pass    0 markers outside the stock rules, 194 of 968
                          windows sampled
lvs               pass    7 of 7, SRAMs as black boxes by their LEF pins
routing           pass    0 router markers
coverage          pass    95.5% lines, 95.5% branches
mutants           pass    86.7% of all, 85.0% of control mutants
equiv, gatesim    pass    final netlist equal to the synthesized one; bench on
                          both netlists
rtl               fail    15 copied SRAM clock gates unpaired, their macros'
                          clocks read as different
================= ======= ====================================================

The whole run ends::

  SIGNOFF FAIL otaru (not signed off): 27 passed; failed: rtl; not applicable:
  frozen, antenna, rebuilt, levels, faults, record

``make checks`` on the same views passed all eight of the project's own
checks (idle power 3.8%, partial 29.4%, 99.8% of flops gated, SLVT 0%,
utilization 60.8% at start, scan shift, reset and SRAM idle).

3. The rtl check
================

The rtl check read the final netlist exactly as two ``--only rtl`` runs
did (the extracted netlists have the same checksum), yet paired the clock
gate copies in those runs and not in the whole run::

  c2_rtl  (--only rtl, -j 3):  PASS  rtl  7 of 7 items passed
  c3_rtl  (--only rtl, -j 6):  PASS  rtl  7 of 7 items passed
  otaru   (whole run, -j 6):   fail macros: 15 of 3130 macro inputs differ
                               note: 15 registers of the final netlist have
                               no partner: u_segment_table.u_clock_gate.u_icg_clone10, ...

The logs differ in the solver's conflict limit (3000 in both ``--only``
runs, 100 in the whole run) and in a second, optimised reading of the RTL
that only the whole run made. The same netlist and configuration give two
verdicts, so the item stands in signoff/pending as a tool fault. The
project's ``make equiv`` stands in: the equivalence checker proves the
routed netlist equal to the RTL in two links, the 15 copies included
(tools/README.rst section 4).

4. Open
=======

The rtl check of the whole run is the one open item, listed with its
reason in signoff/pending; it should be tried again in the next whole run.
DRC by the kit's deck ran on a sample of 194 windows, as the command draws
them; the other windows were not checked. The SRAM power and every figure
that rests on the SRAMs' typical-only views are estimates.
