.. ============================================================================
.. second_signoff.rst : full sign-off runs S002 and S003 on layout R007
.. ============================================================================

=================================
S002 and S003 Full sign-off, R007
=================================

Both runs are ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` on the
layout of R007 (``runs/clock_slew_and_drc.rst``), rebuilt from synthesis in
the main build folder with the frozen RTL and the fixed outline. S002 ran at
commit 20ce671 and S003 at commit 0a4c338. The layout did not change
between them. The sign-off of S003 took 19 minutes and its own checks about
8 more.

1 S002
======

S002 failed one item of the design check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 52 s
           fail bench/runs: 13 runs (at most 12)

The MBIST fault case had been added as a thirteenth bench run, while the
sign-off command allows twelve. Every other check passed, and so did every
own check (idle 5.8%, partial 23.9% of full load). The fault case was then
folded into the ``mbist`` run: the table macro's model plants its stuck read
bit from a time given on the command line, and the run waits for that time
after its fault-free part. At the same time ``macro_mw`` took the measured
enable duty of the full-load window (banks 0.1487, table macros 0.0067) in
place of the estimates (0.25 and 0.02).

2 S003
======

S003 ended in ``SIGNOFF PASS cte: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``, and the own checks all passed.
Its main figures are given in the next table.

=========== ====================================================================
Check       Result
=========== ====================================================================
design      14 of 14 items; twelve bench runs
bench       16 of 16 items; encap and decap 1,000 beats per 1,000 cycles,
            latency 9 cycles, full-load window at 716 and 710 beats
coverage    99.58% of lines, 99.18% of branches
mutants     29 of 30 caught (96.7%); control logic 20 of 20
gatesim     every run on the synthesized and the final netlist, four starts,
            the MBIST run with its planted fault included
equiv, rtl  final netlist equal to the synthesized one and to the RTL
crossings   10 of 10 items; ``rst_n`` reaches only its synchronizer
slack       63 of 63 items; worst setup +110.0 ps, worst hold +10.9 ps
clocks      24 of 24 items; clock-pin slew 32.0 ps, skew 27.2 ps, port skew
            18.3 ps, latency 339 ps
electrical  19 of 19 items
routing     0 router violations, 705 mm of wire, 690,124 vias
drc         258 rules, no marker beyond the classes that stock blocks break
lvs         7 of 7 items; the macros are black boxes taken as their LEF pins
power       32.05 mW on the full-load window (macros 16.52, clock 8.04,
            leakage 1.48), 100% of pins annotated
ir          VDD 1.70% (11.9 mV), VSS 1.83% (12.8 mV), bar 2.4%
placement   utilisation 48.77% with taps; 65,472 placed cells
size        52,390 synthesized cells
goals       bench goals and the die area (60,921 um2) met
=========== ====================================================================

The own checks on the final netlist are listed in the next table.

============= =================================================================
Check         Result
============= =================================================================
clock_gating  98.26% of 18,321 flops gated, three levels
slvt_share    8.56% of 65,472 standard cells
reset_xprop   0 unknown of 5,289 samples on RTL and on the netlist
scan_shift    16 of 16 chains shift (18,317 flops)
sram_enable   0 faults in the idle and workload runs; duty 0.1487 and 0.0067
power         idle 5.8%, partial 23.9% of full load (24.32 mW)
floorplan     utilization 46.00%, every macro, pin, channel and chain check
equivalence   placed and final netlists equal to the RTL
============= =================================================================

3 What was not checked
======================

The SRAM timing and power figures rest on typical-only abstract views and
are estimates. The DRC deck ran on a sample of windows, not the whole die.
The own power engine reads 24.32 mW of standard-cell power at full load
where sign-off reads 15.53 mW, mostly in the clock tree; the difference has
not been traced. Mixed decap traffic (818 beats per 1,000 cycles) and one
surviving mutant stay listed, as the README says.
