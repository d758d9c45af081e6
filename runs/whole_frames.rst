.. ============================================================================
.. whole_frames.rst : whole frames through the fragment buffer, C4
.. ============================================================================

===================================================
R010 Whole frames through the fragment buffer (C4)
===================================================

The RTL change of *Kowmung-CTE block specification*, section 9.1, was
synthesized, placed, given its clock tree and routed at commit 9cd0253
(``make THREADS=4 synth timing routed-timing check-floorplan
check-gating check-sram-enable`` with the equivalence target, since renamed
``equiv``), and the bench was run by ``signoff run
--only lock,design,bench`` and ``--only coverage`` and ``--only mutants`` at
the same commit. No full sign-off was run.

1 Cause and fix
===============

At the freeze bench run ``mixed`` read 818 decap beats per 1,000 cycles
(S006) against the goal of 990. A whole frame that met the merge in the
conversion unit while a reassembled frame was read out (95 beats for a
1,518-byte frame) waited there, so ``decap_in`` stalled once the ingress had
filled. Such a frame is now written into the fragment buffer as a frame of
one descriptor and leaves later through its own queue. The route is chosen in
the ingress output register from flags registered in the conversion and
reassembly units, so no logic was added to the key match or the bank
arbitration. The figures before and after are given in the next table. The
"before" synthesis and placed timing were made from the frozen RTL (commit
1e3b70f) with the same scripts in a scratch folder.

=============================== ===================== =====================
Item                            Before                After (R010)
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

3 R011 Faults of the change found on review
===========================================

A review of the change against the documents found three serious faults and
five minor ones (*Kowmung-CTE design review*). The fixes were synthesized
and placed at commit 8ae493b (``make THREADS=4 synth timing``), and the
bench, merged from its own branch with the review's cases, was run by
``make test``, ``signoff run --only lock,design,bench`` (16 of 16 items
passed) and ``--only mutants``. Nothing was routed.

The readout took the readout queue and the whole-frame queue one frame each.
With an 83-byte whole packet after every fragment of 1,600-byte frames cut
at a 576-byte MTU, three whole frames arrive for each reassembled one, so the
whole-frame queue filled and ``decap_in`` stalled: the new 576-byte MTU case
of bench run ``mixed`` read 904. The readout now weights the turns by beats,
and reassembled frames go first while the readout queue holds fragments
back. Weighting alone dropped the first mixed figure to 990 at 13 contexts,
because reassembled frames then waited long enough to fill the readout
queue after a burst of completions, which the full-queue priority removes.
The first form of the credit update was the worst placed path (+17.0 ps)
through the whole-frame head, the head choice and the beat count. Forming
each head's beat count apart gave +45.2 ps.

The order of whole frames and the queue overflow of the review's first case
were already closed in the RTL, because the pending count starts at the
first beat taken into the buffer writer and the queue's room flag counts
the frame in the writer. Both are now asserted, and each assertion fired on
a faulty copy of the RTL. The readout leaves at most 2 idle cycles
between queued frames (1 between stored whole frames), which the reassembly
unit bench measures and holds to. Taking the next descriptor in the cycle of
the last line's grant was tried and removed no gap, so it was not kept. The
free-block margin, the merge's handling of a withdrawn offer and the
specification's text were settled without RTL change. The figures before
and after are given in the next table.

=============================== ===================== =====================
Item                            Before (R010)         After (R011)
=============================== ===================== =====================
bench ``mixed``, decap beats    1000                  999
bench ``mixed``, 576-byte MTU   904                   1000
bench whole-frame order sweep   order kept            order kept
bench ``backpressure``, first   1 for each of 6       1 for each of 6
window at 990 after a held      phases                phases
cycle
readout gap, unit bench         n/a                   2 cycles (1 between
                                                      stored whole frames)
synthesized cells               53,469                53,111
registers                       18,724                18,732
scan netlist cell area          10,854.6 um2          10,843.95 um2
utilization of the outline      46.45%                46.43%
placed func setup WNS, SS       +26.7 ps              +45.2 ps, TNS 0
placed shift setup WNS, SS      -272.3 ps             -175.6 ps, TNS -1.77 ns
mutants caught                  passed, 2 survivors   50 of 50, 1 proved
                                in the new logic      equivalent
=============================== ===================== =====================

The "before" bench figures come from commit fcb9e3f, the R010 RTL with the
bench merged. The mixed figures for 12 to 20 contexts are in *Kowmung-CTE
block specification*, section 3.4, and meet the goal from 12 to 18.

The mutant run drew none of its 51 mutants in the new logic. Five changes
made by hand in it pass every run of the top-level bench, which prints the
mixed figures but fails no run on them: the credit stuck at 0 (mixed 856,
576-byte MTU 738), the full-queue priority removed (990, 1000), the credit
wrapping instead of stopping at 0, a beat count without its round-up, and
the ingress's own term of the pending flag removed. The unit benches of the
reassembly unit and the ingress catch all five.

Placed ``shift`` timing still misses on the reset bound to the handshake
ports, as in R010. The clock tree, routing, equivalence, coverage, gate
simulation, power and the own checks were not run on this RTL.
