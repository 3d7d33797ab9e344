.. ----------------------------------------------------------------
.. signoff_heap_row.rst  Whole sign-off run of 08e2d06
.. ----------------------------------------------------------------

==============================================
signoff_heap_row: whole run with the heap row
==============================================

1. What was run
===============

``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record THREADS=8`` in a clean
checkout of commit 08e2d06, which built the layout from synthesis. It is
the first whole run with the banks' own clock gates (85bbfa5), the heap
macros between the bumps (286b10b), setup repair without pin swaps
(49a1af9) and the mended V0 cuts (f687db4). It took 6,962 s at -j 6 and
wrote runs/signoff.csv.

2. Results
==========

The verdict::

  SIGNOFF PASS otaru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  equiv        6 of 6 items passed, 462 s
  PASS  rtl          7 of 7 items passed, 1282 s
  PASS  slack        45 of 45 items passed, 1321 s
  PASS  power        4 of 4 items passed, 2708 s
  PASS  ir           2 of 2 items passed, 3392 s
  PASS  gatesim      24 of 24 items passed, 6573 s
  PASS  drc          3 of 3 items passed, 6798 s
  PASS  mutants      2 of 2 items passed, 6962 s

The figures below come from the run's own reports (timing/*/setup.rpt and
hold.rpt, ir/*.voltage.csv, power/instances.tsv), compared with the last
whole runs.

=========================== =============== =============== ===============
Figure                      8918fb0 (run A) 745b646         08e2d06
=========================== =============== =============== ===============
rtl                         failed          failed, 4662 s  passed, 1282 s
equiv                       passed          undecided       passed, 462 s
Setup slack, func SS        passed          passed          +30.1 ps
Hold slack, worst           passed          passed          +11.9 ps (FF)
Setup slack, shift SS       passed          passed          +425.4 ps
IR drop VDD                 1.36%           3.84%           1.67% (11.7 mV)
IR drop VSS                 1.49%           3.34%           1.51% (10.6 mV)
Power, sign-off figure      143 mW          not reported    164.4 mW
drc                         1 marker        2 markers       passed
=========================== =============== =============== ===============

The 745b646 column joins its cut whole run and the runs of equiv and drc
alone on the same layout. The rtl check now finds a partner for every
macro clock pin, since no clock gate is copied, and passes in under a
third of the time. The worst drop sits at a heap macro on VDD and at the
south-west frame macro on VSS. At 1.25 times full load it is 2.08% on VDD
and 1.89% on VSS against 3% (make ir-map, doc/ir_vdd.png and
doc/ir_vss.png).

3. Layout
=========

The synthesized netlist has 76,904 cells (76,215 by the size check), and
the die is 389.2 by 230.9 um at 1.70:1. After the ECO stage the flow's
own timing gave setup +26.1 ps and hold +10.9 ps, with 0 router markers
and one V0 cut listed as still crossed (checks/v0_listed.txt).

``make checks``, which ``make signoff`` runs after the sign-off in the
same checkout, passed 7 of 8: scan_shift (32 chains, 22,057
flops, 0 mismatches), reset_x, idle power 3.4% and partial 25.8% of 32.43
mW, SLVT 0.0%, gated flops 99.8%, and starting and final utilization
63.0% and 66.9%. sram_idle could not run, as listed in signoff/pending.

4. Not checked
==============

The deck ran on 188 of the die's 936 windows, so the rest of the GDS has
no DRC verdict, and one V0 cut stays at risk there (checks/v0_listed.txt).
The mutants check passed with eight survivors, which have no better test
yet. sram_idle could not run (signoff/pending), and ``make signoff`` in
the checkout exited 2 for it after the sign-off passed.
