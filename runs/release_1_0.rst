.. ============================================================================
.. release_1_0.rst : S008, the release run of release 1.0
.. ============================================================================

=====================================
S008: release run of release 1.0
=====================================

1 Run
=====

S008 was made in a clean clone of commit da9e6f3, with ``build/`` a link to
an empty folder and the locked limits beside the clone. It ran
``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` once, from 08:35 to
09:13 UTC on 2026-12-26 (2,289 s), and then ``make THREADS=8 handoff`` from
the same database. The sign-off's last line was:

.. code-block:: text

   SIGNOFF PASS cte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's 30 main figures with
``runs/signoff.csv`` as S007 wrote it, and every one matched. The layout is
R013 rebuilt from the committed files, and its figures equal those of S007
(``runs/closing_signoff.rst``). At the release bars the extra bench with the
clock-gate probe does not count, so the mutant score is 29 of 30 (96.7%,
bar 85%).

2 Own checks
============

The own checks of the same ``make signoff`` printed the following lines.

.. code-block:: text

   PASS clock_gating: 98.30% of 18732 flops gated (limit at least 92%), depth {0: 318, 1: 1866, 2: 686, 3: 15862}, 0 problems
   PASS slvt_share: 9.79% of 69405 standard cells are SLVT (limit at most 32%)
   PASS reset_xprop: rtl 0 unknown of 5289 samples, netlist 0 unknown of 5289 samples
   PASS scan_shift: 16 of 16 chains shift (18728 flops)
   PASS sram_enable: ... 0 faults in the idle and workload runs; full-load duty 256x256 0.1487, 256x64 0.0067
   PASS power: idle 6.1% of full load (limit 15%), partial 24.9% of full load (limit 40%), full 27.21 mW
   PASS clock_slew: SS worst 56.7 ps (clk, func) of 60; FF worst 43.6 ps (clk, func) of 60; TT worst 47.6 ps (clk, func) of 60; none over

3 Hand-off
==========

``make THREADS=8 handoff`` ran from the same database in the clone and took
1,932 s. It wrote the files of the next table, as its manifest lists them.
Apart from the GDS, every file has the same checksum as the hand-off made
from S007's database, and the power reports differ only in the line that
names the run. The two GDS files differ in 1,548 bytes, all at the offsets of
the dates that the library and cell records carry.

============================== =========== ================
File                                 Bytes SHA-256, first 16
============================== =========== ================
cte.gds                          100143386 d8fc34b3aa4bd203
cte.v                             15785689 cf0820009886f375
cte.lef                             130983 9830a35b0490574c
cte_slow.lib                       1850903 714de5de15269a21
cte_slow.spef                    101226296 74c9c5a4c1f0b650
cte_fast.lib                       1873671 b0ff2743517cfdaa
cte_fast.spef                    101226336 8f669d0081205753
constraints/cte_func_slow.sdc         8332 cac52fad52ca6d3a
constraints/cte_func_fast.sdc         8335 c873263e85eb4f45
constraints/cte_mbist_slow.sdc        8488 2663daa857ccae67
constraints/cte_mbist_fast.sdc        8491 9340c2f349a78e39
constraints/cte_shift_slow.sdc        8403 6e24b67f5b76d551
constraints/cte_shift_fast.sdc        8406 b15e0c509ec7f749
cte_pins.txt                         58589 a2cdf8ed150c8676
cte_power.txt                         1126 a579bb0fdb1f132b
cte_power_idle.txt                    2498 e09d71ed6bf48a24
cte_power_partial.txt                 2931 a743b8522e3b34aa
cte_power_full.txt                    2705 894e65a7954d8cd8
cte_constraints_check.txt             7940 dcc4fa1204f245fb
cte_timing_models.txt                 2220 313f3e7c4d66a82a
cte_abstract_check.txt                 493 12d8c1e99f6d615a
============================== =========== ================

The checks of the views printed these lines.

.. code-block:: text

   PASS standalone_sdc: 6 mode and corner files, every port group within the tolerance
   PASS timing_models: 24 arcs, all within the tolerance of the layout
   PASS abstract: 774 pins, size and obstructions agree with the DEF and GDS

The summary of the power and IR reports was the following.

.. code-block:: text

   PASS handoff_power: idle 6.1%, partial 24.9% of full load; full-load IR at 1.25x VDD 2.67%, VSS 2.66% (limit 3%)
   
   layout       build/flow/final/cte.def (R013 rebuilt, release sign-off S008)
   power check  PASS power: idle 6.1% of full load (limit 15%), partial 24.9% of full load (limit 40%), even 44.4% of full load (not judged), full 27.21 mW
   resistance   M1 1.2675, M2 0.8322, M3 0.6539, M4 0.4874, M5 0.4632, M6 0.3796, M7 0.4010, M8 0.3379, M9 0.3558, V1 17.2000, V2 17.2000, V3 17.2000, V4 11.8000, V5 11.8000, V6 8.2000, V7 8.2000, V8 6.3000 ohm (per square or cut)
   
   window   cells_mW  SRAM_mW  total_mW  of_full  VDD_%  VSS_%
   -------- -------- -------- --------- -------- ------ ------
   idle        1.653   0.0000     1.653     6.1%   0.81   0.85
   partial     6.777   0.5038     7.281    24.9%   0.83   0.88
   full       27.212   2.4277    29.640   100.0%   2.14   2.13
   
   full load at 1.25 times its power: VDD 2.67%, VSS 2.66% (limit 3% each)
   partial load spread evenly: 44.4% of full load (not judged)
   
   sign-off     build/signoff/cte (PASS, the same layout): full load VDD 2.28%, VSS 2.22%, 29.96 mW of which 2.65 mW SRAMs

The full-load report gave these drops.

.. code-block:: text

   scale rail  power_mW worst_mV worst_% average_mV  limit verdict  worst pin
   ----- ---- --------- -------- ------- ---------- ------ -------  ---------
    1.00 VDD     29.640    14.98    2.14       4.84      -       -  clkbuf_leaf_8__020144_ (61.5, 120.7)
    1.00 VSS     29.640    14.91    2.13       4.63      -       -  clkbuf_leaf_9__020145_ (194.8, 98.8)
    1.25 VDD     37.050    18.72    2.67       6.05     3%    pass  clkbuf_leaf_8__020144_ (61.5, 120.7)
    1.25 VSS     37.050    18.63    2.66       5.78     3%    pass  clkbuf_leaf_9__020145_ (194.8, 98.8)

Not run in the release: ``make check-failing-runs`` and ``make
handoff-failing-runs``, which ran on S007's identical database in the main
checkout (the hand-off ones earlier, on R008).

