.. ============================================================================
.. whole_frames.rst : whole frames through the fragment buffer, C4
.. ============================================================================

===================================================
R009 Whole frames through the fragment buffer (C4)
===================================================

The RTL change of *Kowmung-CTE block specification*, section 9.1, was
synthesized, placed, given its clock tree and routed at commit 9cd0253
(``make THREADS=4 synth timing routed-timing check-floorplan eqcheck
check-gating check-sram-enable``), and the bench was run by ``signoff run
--only lock,design,bench`` and ``--only coverage`` and ``--only mutants`` at
the same commit. No full sign-off was run.

1 Cause and fix
===============

At the freeze bench run ``mixed`` read 818 decap beats per 1,000 cycles
(S006) against the goal of 990. A whole frame that met the merge in the
conversion unit while a reassembled frame was read out (96 beats for a
1,518-byte frame) waited there, so ``decap_in`` stalled once the ingress had
filled. Such a frame is now written into the fragment buffer as a frame of
one descriptor and leaves later through its own queue. The route is chosen in
the ingress output register from flags registered in the conversion and
reassembly units, so no logic was added to the key match or the bank
arbitration. The figures before and after are given in the next table. The
"before" synthesis and placed timing were made from the frozen RTL (commit
1e3b70f) with the same scripts in a scratch folder.

=============================== ===================== =====================
Item                            Before                After (R009)
=============================== ===================== =====================
bench ``mixed``, decap beats    818 (S006)            1000
bench ``workload``, decap beats 1000 (S006)           1000
bench ``latency``, encap cycles 9 (S006)              9
synthesized cells               52,400 (R008: 52,390) 53,469
registers                       18,321                18,724
scan netlist cell area          10,598.3 um2          10,854.6 um2
utilization of the outline      46.00%                46.45%
placed func setup WNS, SS       +21.5 ps              +26.7 ps
routed func setup WNS / TNS, SS +103.6 ps / 0 (R008)  +83.5 ps / 0
routed hold, FF / SS            +11.2 ps (R008)       +10.7 ps / +26.2 ps
routed shift setup, SS          n/a                   +103.0 ps
overflow, router violations     0, 0 (R008)           0, 0
clock gating                    98.26% (S006)         98.30% of 18,724 flops
coverage, lines / branches      99.58% / 99.18%       99.49% / 99.10%
=============================== ===================== =====================

The new route and queue flops have at least 127 ps of placed slack, and the
worst placed path is still the reassembly decision from ``write_select`` to
``stage2_join_error``. The routed worst paths run from the stream input ports
into the ingress registers. The placed netlist is equivalent to the RTL, the
floorplan check passes with 0 failures, and the SRAM enable check passes
with a bank duty of 0.1487 at full load, as before.

2 Misses and what was not run
=============================

Placed timing in mode ``shift`` misses by 272.3 ps (TNS -27.4 ns) on the
reset bound from ``rst_n`` through the test bypass to the four handshake
ports and to synchronous reset pins, against -109.2 ps for the frozen RTL in
the same scripts. The placement gate covers ``func`` and ``mbist`` only, and
after the clock tree and routing the mode meets by 103.0 ps.

The mutant run passed its bars, but two survivors lie in the new logic: the
readout queue's turn flag stuck at 0, so reassembled frames always go first,
and a stuck bit in the free-count adder. The unit bench of the reassembly
unit catches both. The top-level bench does not check the turn of the two
queues or the free count.

Power and IR drop, the power ratios, gate simulation, the scan shift
simulation and the four-state reset check were not run on this layout.
