.. ----------------------------------------------------------------
.. release_1_0.rst  Release run of commit bdaec21
.. ----------------------------------------------------------------

==================================
release_1_0: release run of v1.0
==================================

1 What was run
==============

``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release THREADS=8`` in a
clean checkout of commit bdaec21, tagged ``v1.0``. The layout stages were
up to date from the record run of 08e2d06, whose layout inputs bdaec21
leaves unchanged, so make ran ``signoff run signoff/otaru.toml -j 6
--release`` on that layout and then ``make checks``. The release bars
compare every recorded figure with runs/signoff.csv. The run took about
8,000 s and ended with exit 0.

Since 08e2d06 the commits changed only the project's checks, the bench
and documents: the reset and SRAM idle checks now simulate the final
netlist (540b4e7), and the bench gained checks for the slot table's upper
half and for one head filling every frame (98075cc). An earlier release
run of f1e15d6, before those changes, also gave SIGNOFF PASS (29 passed),
but ``make checks`` of that commit failed, so it is not the release.

2 Results
=========

The verdict and the longest checks::

  PASS  equiv        6 of 6 items passed, 346 s
  PASS  bench        16 of 16 items passed, 363 s
  PASS  slack        45 of 45 items passed, 1214 s
  PASS  rtl          7 of 7 items passed, 1725 s
  PASS  ir           2 of 2 items passed, 3335 s
  PASS  drc          3 of 3 items passed, 7687 s
  PASS  gatesim      24 of 24 items passed, 7823 s
  PASS  mutants      2 of 2 items passed, 7971 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS otaru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make checks`` in the same checkout::

  PASS     scan_shift      32 chains, 22,057 flops, 0 mismatches
  PASS     reset_x         20 control ports, 400 cycles after reset, 2821 gates from X, 0 unknown samples
  PASS     sram_idle       24 macros, 0 enabled cycles in 4001 idle cycles, 0 of 173,889 enables without an access
  PASS     idle_power      idle 3.4% of full load (1.12 of 32.43 mW)
  PASS     partial_power   partial 25.8% of full load (8.36 of 32.43 mW)
  PASS     slvt_share      SLVT 0.0% of 95818 logic cells
  PASS     gated_flops     99.8% of 22061 flops behind clock gates
  PASS     utilization     starting 63.0%, final 66.9% of 87194 um2 of core
  checks: 8 of 8 passed or pending

The figures of the README's targets, compared with this run, are listed
below. Every recorded figure equals the record run's value.

=========================== ==================== ======================================
Target                      Limit                Release run of bdaec21
=========================== ==================== ======================================
Setup slack, func SS        >= 0                 +30.1 ps
Hold slack                  >= 0                 +11.9 ps
Page throughput             <= 512 cycles        512 (workload, seed 1)
Die area                    <= 106,000 um2       89,854 um2 (1.70:1)
Static IR drop              <= 2.4% a rail       1.67% VDD (11.7 mV, heap macro level 7),
                                                 1.51% VSS (10.6 mV, south-west frame)
Sign-off power              reported             164.4 mW
Idle, partial power         <= 15%, <= 40%       3.4%, 25.8%
SLVT share, gated flops     <= 28%, >= 92%       0.0%, 99.8%
Starting, final utilization 62 to 64%, <= 75%    63.0%, 66.9%
Synthesized cells           about 80,000         76,880
=========================== ==================== ======================================

3 Open and unchecked
====================

- Page throughput is met at seed 1 only. Seeds 2 to 10 give 513 to 519 at
  four seeds (runs/page_cycles_seeds.rst), listed in signoff/pending under
  ``page_cycles``.
- The mutants check passed with nine survivors: 6, 7, 22, 31, 90, 92, 100,
  105 and 108. The bench checks added for 31 and 7 failed on copies of the
  RTL with those faults written by hand, but the sign-off's mutants 7 and
  31 still survive, so its faults are not the hand-made ones; this was not
  traced. 22 and 92 only keep a clock gate open. 6 was read to be
  unreachable from the ports, since its count is cleared by every rebuild
  before pushes use it, which is a reading, not a proof. 90 is new in this
  run. 100, 105 and 108 have no test.
- scan_out is unknown after reset in functional mode (reset_x reports it).
- DRC ran on 188 of 936 windows, and the V0 cut of hold22288 is at risk
  (checks/v0_listed.txt).
- CI (``bash .ci/run``) was not run on bdaec21 itself. A clean clone of
  ec4fd43, which adds only records, docs and two make targets of the
  bench, passed 15 of 15 with an empty HOME.
