.. ----------------------------------------------------------------
.. release_1_1.rst  Release run of commit b529fef
.. ----------------------------------------------------------------

=========================================
release_1_1: release run of lent macros
=========================================

1 What was run
==============

``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release THREADS=8`` in a
clean checkout of commit be544af with an empty build folder, so the
layout was rebuilt from synthesis. Before the sign-off step started, the
checkout was fast-forwarded to commit b529fef, which adds only
runs/signoff.csv: the figures of a partial run with ``--record`` (bench,
size, placement, routing, slack, power, sdc, exceptions, constrained and
corners, all passing) on the layout built from the same inputs in the
working tree. The rebuilt netlist and final DEF have the same checksums
as that layout. The layout stages took about 25 minutes.

2 Results
=========

The run failed on one check, electrical::

  FAIL  electrical   11 of 13 items passed, 1574 s
        fail slew/func/SS: 1 pins over; worst _09416_/A 0.3218 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst _09416_/A 0.3218 ns (at most 0.32)

_09416_ is the buffer of a south-edge port, fed over a long wire by a
repair buffer. The ECO stage, timing on its own extraction, reported no
slew violation after its last round. It was first taken for a gap
between the stage's extraction and the sign-off's; runs/eco_slew_audit.rst
later found the cause in the layout tool's timer, which reads that net at
177.5 ps with the sign-off's own SPEF.

The verdict, with the longest checks::

  PASS  equiv        6 of 6 items passed, 420 s
  PASS  bench        16 of 16 items passed, 938 s
  PASS  rtl          7 of 7 items passed, 1473 s
  PASS  slack        45 of 45 items passed, 1582 s
  PASS  clocks       16 of 16 items passed, 3377 s
  PASS  ir           2 of 2 items passed, 4220 s
  PASS  gatesim      24 of 24 items passed, 6896 s
  PASS  drc          3 of 3 items passed, 7146 s
  PASS  mutants      2 of 2 items passed, 7409 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL otaru (not signed off): 28 passed; failed: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults

Setup slack was +28.7 ps and hold +12.4 ps. The IR drop was 1.69% on VDD
at a heap level-7 macro and 1.55% on VSS at the south-west frame macro
at the full-load power of 166.8 mW, and 2.11% and 1.93% at 1.25 times
(``make ir-map`` on this run). The kit's deck ran on 192 of 960 windows.
Every recorded figure equalled runs/signoff.csv.

The mutants check passed with eight survivors, 5, 6, 22, 31, 93, 105,
108 and 109. Commit f9f3d42, after this run, adds bench checks that kill
31, 105 and 108 on the sign-off's mutated build of release 1.0, and
40445cc proves 6, 22 and 93 (92 of release 1.0) unseen at the ports.
Survivor 5 (a hazard entry never released) and survivor 109 (the older
page's slot table write also naming the current high half, which no
head holds at that time, read as unreachable) are new with this RTL and
have no answer yet. Read from the RTL, not run: with 5, hazard entry 1
keeps the key of the put that first took it, so the relocator, which
pushes a live record only without a hazard hit (rtl/relocator.sv,
push_data), drops the live record of that key when its segment is
relocated. A bench check that kills it puts a key into entry 1, leaves it
unwritten afterwards, relocates its segment and looks for its index
update; the bench has no such case yet. With 109, the older page's two
table beats are written in the cycles after the seal, when the new page
is below beat 256 and holds no high macro, so the extra select bit meets
no macro; no proof of that was run.

3 A fix that was tried
======================

An ECO stage that repaired slew to 304 ps (5% inside the limit) with
set_max_transition was run on the same routed layout. It ended with one
pin over its own target and over the limit, a frame macro's write data
input at 354.3 ps, because the V0 mending rounds reroute nets after the
stage's repair and nothing repairs them again. The change was not kept.
The fix still to be made is a last repair of slew after the V0 rounds,
with a margin of about 2% on the stage's extraction, and a V0 search
after it.

4 State
=======

``make checks`` in the same checkout passed 8 of 9: reset_x (21 output
ports, scan_out among them, no unknown sample), sram_idle, idle power
4.1%, partial power 25.2%, SLVT 0.0%, gated flops 99.8% and utilization
(62.9% starting, 67.1% final) passed, and scan_shift failed with 32
tracing faults, because its trace did not pass the new scan output
gates. Commit after cd9e4c3 mends the trace, which then passes on this
netlist.

v1.1 is not tagged. A release needs the slew fix above, a record run of
the new layout and a release run, about three and a half hours, which
did not fit in the time left.

5 Second release run, of 1133301
=================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release THREADS=8`` in a
clean checkout of commit 1133301 with an empty build folder, so that the
layout was rebuilt from synthesis with the ECO stage's slew audit
(runs/eco_slew_audit.rst) and the models' 3 ps margin. runs/signoff.csv
was left as recorded for b529fef. The layout stages took 23 minutes and
the sign-off 2 h 18 min (15:56 to 18:14 UTC). The rebuilt final DEF is
byte for byte the working tree's layout of 569b18b.

::

  PASS  slack        45 of 45 items passed, 1637 s
  PASS  electrical   13 of 13 items passed, 1633 s
  PASS  clocks       16 of 16 items passed, 3982 s
  PASS  ir           2 of 2 items passed, 4062 s
  PASS  gatesim      24 of 24 items passed, 7039 s
  PASS  routing      6 of 6 items passed, 7235 s
  PASS  drc          3 of 3 items passed, 7637 s
  PASS  mutants      2 of 2 items passed, 7826 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS otaru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup slack +28.9 ps (vic_tvalid to the relocator's skid buffer, func
SS), hold +12.4 ps, worst slew 300.0 ps at load_slew30972/A at SS (limit
320), IR drop 1.69% on VDD and 1.55% on VSS at 166.8 mW (sign-off limit
2.4%), 77,834 cells placed besides buffers and ties, 78,455 synthesized.
Every recorded figure lay within its allowance of runs/signoff.csv. The
mutants check caught 27 of 30 (all, at least 85%) and 18 of 20 (control,
at least 70%); the survivors are 5, 6, 22, 93 and 109. 6, 22 and 93 are
proved unseen at the ports by the unit proofs (40445cc); 5 and 109 are
read in section 2 and not answered.

``make checks`` in the same checkout then passed 7 of 8; sram_idle could
not run there, because its runs did not find the bench's directed cases.
That is fixed in bcfa686, after the release commit, and the check then
passed on the same layout in the working tree (24 macros, 0 enabled
cycles in 4001 idle cycles). CI (``bash .ci/run``) was not run by hand
on this commit.

The release is tagged v1.1 at 1133301.

6 Survivors of the release run, answered after it
=================================================

The two survivors without an answer were repeated after the release on
the sign-off's own mutated netlist of 1133301: the bench was rebuilt
with that run's compile command (mutants/bench0) and mutated.v
unchanged, but with the bench files of this tree, and each design.json
run was started with ``+signoff_mutant=N``, and with
``+signoff_mutant=150`` (no mutant) as the control. The RTL of the tree
is that of 1133301.

====== ========================================== =================================== ==================
Mutant Change (mutants/mutants.csv)               Answer                              Kind
====== ========================================== =================================== ==================
5      hazard_table.sv:76, bit 1 of               race run, last part (a796876):      bench check; kills
       ``~release_select`` stuck at 0 in the      fails with mutant 5 at cycle        the sign-off's
       next valid mask, so entry 1 is never       82,627, "record at 7d100001         mutant
       valid and a put that takes it does not     relocated while a put of key
       protect its key                            6a1ca607008bc0de accepted at cycle
                                                  81513 was in the hazard table";
                                                  the twelve runs pass with no mutant
6      victim_heap_level.sv:136,                  checks/heap_push.sby (40445cc)      proof
       ``!step_full`` stuck at 1 in level 4's
       vacancy update
22     clock_gate.sv:12, the frame pool gate's    checks/gate_proof.py (40445cc)      proof
       test enable inverted
93     page_egress.sv:207, the unit's gate        checks/gate_proof.py (40445cc)      proof
       enable stuck at 1
109    log_head.sv:454, head 0's older-page       make pool-select-check (1baccb9):   bench assertion,
       slot table select ``3'b100`` written as    in the twelve runs a head writes    not a kill
       ``3'b110``, which also names the current   its older page's table 36 times,
       page's high half                           never while the pool names a high
                                                  macro for it
====== ========================================== =================================== ==================

Mutant 5 is not what section 2 read: stuck at 0 on that input of the
AND clears entry 1 every cycle, so the entry is never valid, rather
than never released. Two checks written from the wrong and from an
incomplete reading passed with the mutant and were not kept: relocating
the records of two puts after their updates had left (entry 1 never
holds a key, so nothing is dropped), and a board check that no put in
the hazard table at the end of a half is outstanding when the half's
map lines are written (the held put's head must finish its record
before its page can be sealed, and the engine waits for that seal
before it writes the lines, so the hazard wait is not seen). The check
that kills it needs the put's update to be late: the host holds back
the put's value beats, so its update cannot be queued, and the
relocated record's update, on another head, leaves first. In RTL
simulation the mutant is also caught by the hazard table's own
assertion: with the change written by hand into a copy of
rtl/hazard_table.sv, the race run stopped at 2,033 ns on "release of a
free entry". The sign-off's mutated netlist carries no assertions.

Mutant 109 can change a write only if a head holds a high macro of its
new page while it writes the older page's table. That write follows the
remainder of a relocated record that spans the page end, at most 515
words or 129 beats, so the new page is below beat 256; this is read from
rtl/log_head.sv, not proved. tb/pool_select_check.sv states the
condition at the pool's input in an RTL bench build and fails on a bad
pool that keeps a high macro named across a low grant
(tests/cases/pool_select_check/stale_high.sed, make
pool-select-check-bad). 36 tested cycles in twelve runs is a thin
sample: workload 24, reset 10, fabreset 2, the others none.

A weakness found on the way: the race run's part before the new one
meant to send a put of a victim record's key into the hazard table
ahead of that record's header, so that the record is dropped. In a
verbose run at seed 1 the record (7d0a0088) was relocated, at cycle
56,898, after the put's update at 56,803: the header came first, and the
part shows the index rejecting a late relocation instead. Its comment
now says so; the case was not changed.

Sign-off with the new bench
---------------------------

``make signoff SIGNOFF_JOBS=6 THREADS=8`` on commit a796876 in the working
tree (the layout of 1133301, unchanged, since only bench files changed)
ended SIGNOFF PASS with 29 checks passed, from 22:43 to 01:11 UTC
(gatesim the last, at 8,525 s). Its figures equal the release run's:
setup +28.9 ps, hold +12.4 ps, 166.79 mW, page_cycles 512 at seed 1. The
mutants check caught mutant 5 with the race run and now caught 28 of 30
(all) and 18 of 20 (control); mutants 24 and 26 were set aside by its
rule and redrawn. The survivors are 6, 22, 93 and 109, each answered in
the table above.
The ``make checks`` that the target runs next passed 8 of 8.
