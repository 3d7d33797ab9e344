.. ----------------------------------------------------------------
.. power_window.rst  Power of the three workloads at full load
.. ----------------------------------------------------------------

=====================================================
power_window: full load with puts, relocation and heap
=====================================================

1. What was run
===============

``make checks`` in a clean checkout of commit 745b646, on the routed
netlist and SPEF of that checkout's own layout (the power check,
checks/power.py, in build/checks/power). The routed netlist is simulated
under the testbench's workload, partial and idle runs through the wrapper
checks/power_top.sv, and the timer takes power from each window's activity.

2. Cause
========

The workload window had opened 2,000 cycles after the victim was sent,
after the victim had been picked from the rebuilt heap, so it held no
rebuild. A later change opened it on a second rebuild, but with almost no
sealed segment in the table that rebuild read 8,192 empty entries and the
heap's clock stayed gated. The workload run now loads 2,046 sealed
segments before the rebuild, requests the rebuild on the put stream while
relocation runs, and opens the window 8 cycles later. The wrapper fails a
window without puts, without victim pages, with the rebuild idle in any
cycle, or with the heap busy in under half of it.

3. Results
==========

The full-load window of 8,000 cycles held these shares of its cycles::

  puts 0.49, relocation 0.56, rebuild 1.00, heap 0.95
  put 0.49, vic 0.56, page 1.00 beats a cycle

The host offers puts at line rate and the victim pages at full rate, and
page egress sends one beat every cycle, which bounds the beats that the
heads can take from both streams together. The power of each window is
listed below in mW.

========= ====== ======== ========= ======= ===== ===== ===== ========== ======
Workload  Window Internal Switching Leakage Cells SRAM  Total Cell share Share
========= ====== ======== ========= ======= ===== ===== ===== ========== ======
idle      2500   0.54     0.52      0.05    1.11  0.00  1.11  3.4%       2.4%
partial   8000   4.38     4.16      0.04    8.59  2.90  11.49 26.0%      24.4%
full load 8000   17.36    15.61     0.04    33.01 14.05 47.06 100.0%     100.0%
========= ====== ======== ========= ======= ===== ===== ===== ========== ======

The idle and partial limits are 15% and 40% of full-load cell power. The
table before the window held the rebuild and the heap (workload cells
28.86 mW, idle 3.7%, partial 28.6%, on the layout of 8918fb0) is given
for comparison. The SRAM column is an estimate: the per-access figures of
the requirements scaled by each macro's access rate in the window (frames
0.253, table 0.107, heap 0.100 and 0.095, bitmap 0.001 a cycle), since the
macros' typical-only Liberty views give every size the same clock energy.

4. Not checked
==============

One seed of each run was simulated. The sign-off power and IR figures come
from the sign-off command's own run of the same window and are in the
sign-off run record. Glitch power is left out, since the activity comes
from a simulation without cell delays.
