.. ============================================================================
.. release_1_6.rst : record of the decap forward-term repair
.. ============================================================================

==========================================
Release 1.6: whole frames behind fragments
==========================================

Release 1.5 let ``decap_in`` lose a cycle for each whole frame that came
right behind a fragment or a stored whole frame, so traffic that alternates
fragments and whole packets back to back fell below one beat per cycle.
Release 1.6 mends the two forward terms of the decap ingress and lays the
block out once more (*Kowmung-CTE block specification*, sections 5.5 and
9.7). This record gives the fault with the runs that showed it, the tests
that now catch it, the probe runs of the latencies, the layouts R040 to
R043 and the sign-off runs.

1 Fault and its tests
=====================

The mixed run of the top bench gained three goal workloads, one of them in
two orders, with a whole packet right behind every fragment and ``decap_out`` ready (*Kowmung-CTE
block specification*, section 3.4). They were written from the
specification, failed on release 1.5's RTL (commit f2ffd86, equal to
30e5c9c in ``rtl/``) and pass on the repaired RTL. The figures were the same
at 12, 13 and 18 contexts (runs ``mixed``, ``mixed_contexts-12`` and
``mixed_contexts-18`` of ``make test``), and are given in the next table.

============================================ ============================ ============
Figure of the ``mixed`` run                  Release 1.5                  Repaired
============================================ ============================ ============
twelve pairs, beats per 1,000 cycles over    933 (112 beats in 120        1,000
pairs 5 to 12                                cycles)
twelve pairs, whole-frame latencies          15 16 17 18 19 19 19 19 19   14 each
                                             19 19 19
54-byte frames in pieces of 8 and 46 bytes,  939, 967                     1,000, 1,000
150-byte whole packets, orders a and b
1,480-byte workload, 130-byte whole packets, 983                          1,000
order b
``decap_mixed_beats_per_kcycle``             933 (goal 990)               1,000
============================================ ============================ ============

The same bench on release 1.4's RTL (commit 4f47103, exported with ``git
archive``, with the package given the queue depth parameter that the bench
reads) read 933.3 for the pairs with the same latencies, so the fault came
with release 1.4's decap gates. The planted fault
``forward_terms_route_before`` puts release 1.5's terms back, and
``cte-fast`` lists it among the faults that the bench must fail.

The unit bench ``cte_decap_gates_tb`` needs its gate run to offer a
fragment beat and a straight beat to a closed consumer gate at least once,
to show that such a beat waits and is never lost. On the repaired RTL its
stimulus reached neither (0 and 0, against 42 and 434 on release 1.5's),
so the run failed. Two sweeps were added that reach the cases the repaired
RTL still has: a straight first beat held behind a held ``decap_out`` that
turns to the buffer when ``pass_open`` falls, with the rest of its frame
paused at the source, and a first beat without a route, for lack of free
blocks, that turns straight when ``pass_open`` rises after a frame that
conversion drops. The run now counts 12 and 10 such cycles on the repaired
RTL and 63 and 464 on release 1.5's, and passes on both. Only 12 of the 24
trials of the first sweep and 10 of the 21 gaps of the second hit, so a
change of pipeline timing could move them off, and the run would then fail.

2 Cause and repair
==================

The ingress announces a beat to its consumer one cycle ahead (``frag_soon``
to the reassembly, ``pass_soon`` to the conversion), because a gate opens
two edges after the term that asks for it. A whole frame's route is set only
as its first beat enters the output register, so release 1.5 announced its
beats to the route held in the route flops, which is the route of the frame
before. Behind a fragment or a stored frame the conversion gate was then
closed when a straight frame's first beat reached it. The output register
held the beat one more cycle, the skid register filled, and the hold
register and the beat buffer stopped for a cycle that only an idle input
cycle made up. Back to back, each such frame added a cycle in the beat
buffer until it was full, and ``decap_in_tready`` then fell once for every
such frame. A stored frame behind a straight one found the reassembly
closed in the same way.

The first beat's route is ``load_straight`` in the cycle in which it loads,
and the later beats keep the route flops, and both are known in the cycle
before a beat can be offered. ``pass_soon`` now holds for a whole frame's
beat while either is straight, and ``frag_soon`` unless both are. Where the
two differ, for one cycle at a turn of route, both consumers are opened.
No other forward term reads the route of the frame before: ``reasm_soon``
follows the readout, and the encap terms are the producers' own ``wake``.

At full load every decap frame is reassembled, so no whole frame's beat is
announced and the terms change nothing. Elsewhere a gate is opened needlessly
only where the two routes differ. A straight frame after a fragment still
opens the reassembly until its first beat loads, as in release 1.5, and a
frame stored behind a straight one opens the conversion, which is busy at
that time anyway, since a frame is stored only while a readout or a held
``decap_out`` keeps ``pass_open`` at 0.

3 Probe runs
============

``runs/probes/run_all.sh`` ran every latency and refusal probe of the run
record *Release 1.5 documents: decap latencies and the refusal after
resets* on the RTL of commit f97b544, exported with ``git archive`` (P008),
and the whole-frame pairs and set sizes on release 1.3's RTL (4ce15fc,
P009). The refusal probe's figures are release 1.5's, since ``cte_apb`` is
unchanged.

==== ============================================ ======================================
Run  What                                         Worst
==== ============================================ ======================================
P008 P001 to P005 and P007 on the repaired RTL    whole frame after one packet: 14, one
                                                  more for IHL 9 to 12 of that packet,
                                                  two more for 13 to 15, whatever its
                                                  kind, and after a completing fragment
                                                  behind the reassembled frame (up to
                                                  33); runs of packets: 16 among 85,167
                                                  whole frames, 14 in every alternating
                                                  pattern of fragments and whole frames;
                                                  reassembled frames: 22, or 24 with a
                                                  completing fragment of fewer than
                                                  eight beats
P009 P001 and P005 on release 1.3's RTL           equal to P008 in every line
==== ============================================ ======================================

Against P001 to P006 on release 1.5's RTL, the cycle after a fragment is
gone (15 before), and so is the cycle that a whole frame after a fragment
added to the frame behind it. Behind runs of packets the worst fell from 19
to 16, the figure after a single packet of IHL 13 to 15. No bound for runs
is derived from the pipeline, and the specification says so.

4 Layout R040 and sign-off S034
===============================

R040 is the repaired RTL laid out by the unchanged flow. The flow read
placed setup +24.1 ps at SS, and on the routed database +22.3 ps at SS and
hold +12.9 ps at FF, with no overflow and no router violation. The wake
paths into the conversion and reassembly enable flops keep 129.0 and 178.7
ps at SS (``make gate-enables-final``).

S034 was ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 8eb390d, called with an emptied environment (only ``PATH``, a new
empty ``HOME``, ``LANG`` and ``TMPDIR``) and the locked files beside the
clone, from 05:02 UTC. It rebuilt R040 (final DEF equal to the working
build's) and ended in ``SIGNOFF FAIL``: 28 checks passed, with bench 16 of
16, goals 13 of 13 and faults 30 of 30, and one item of ``electrical``
failed.

::

  FAIL  electrical   18 of 19 items passed, 348 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: decap_in_tvalid

In the final netlist ``decap_in_tvalid`` drove an inverter and an AND gate.
The placement repair had taken out the buffer that ``buffer_ports`` put on
the port, because the flow marked the input port buffers ``dont_touch``
only after that repair. In R039 the same repair had left it in place. The
buffers are now kept before the repair and again after it, and placement
stops with the names of any input that meets logic. A copy of the placement
script without the first of the two calls stopped on ``decap_in_tvalid``, as
R040 had it.

The rest of S034 read setup +17.6 ps at SS, hold +13.6 ps at FF, full-load
power 25.25 mW (clock 9.86 mW, SRAM estimate 3.03 mW), IR drop 1.30%,
``clk`` skew 58.4 ps and port skew 34.4 ps. Its own checks passed up to the
clock-tree slew (idle 6.3%, partial 23.2% and evenly spread 31.5% of 22.15
mW, clock-tree slew 47.5 ps at SS, clock gating 98.32%, SLVT 8.28%), and the
rest were not waited for, since R041 replaced the layout. Its rows of
``runs/signoff.csv`` were not kept.

5 Layout R041 and sign-off S035
===============================

R041 is R040's RTL with the placement script that keeps the input port
buffers. Every input port drives buffers only. A trial of the script with
the keep step before the repair alone read setup +20.7 ps and hold +13.0
ps in the working build; the committed script, which also keeps the
buffers that the repair puts on a port, gives setup +48.6 ps at SS and
hold +12.8 ps at FF in the flow, with no overflow and no router violation.

S035 was the same call as S034 in a fresh clone of commit d7d4db2, from
05:52 UTC, with a new empty ``HOME``. It rebuilt R041 and ended in
``SIGNOFF FAIL``: 28 checks passed, electrical 19 of 19, and the goals
failed on hold at FF.

::

  FAIL  goals        10 of 13 items passed, 0 s
          fail hold_slack_func_FF_ns: 0.009563 (at least 0.01)
          fail hold_slack_shift_FF_ns: 0.009563 (at least 0.01)
          fail hold_slack_mbist_FF_ns: 0.009563 (at least 0.01)

The two worst hold paths end at write-data pins of bank 1 (``wd_in[122]``
9.6 ps, ``wd_in[146]`` 9.9 ps), then three of bank 0 at 12.0 to 13.3 ps.
The flow's extraction of the same database read 18.9 ps at ``wd_in[122]``,
so the gap was 9.3 ps, against 2.9 to 3.4 ps at the bank pins of R023. Most
of it is the capture clock, as the next table gives.

=============================== ============ ============
``wd_in[122]`` of bank 1 at FF  Flow         Sign-off
=============================== ============ ============
launch clock at the flop        250.1 ps     253.7 ps
flop to the bank pin            105.9 ps     98.9 ps
bank clock pin                  302.2 ps     308.4 ps
slack                           +18.9 ps     +9.6 ps
=============================== ============ ============

The hold ECO stage had left these pins alone, since they were above its 15
ps margin. It now buffers a macro pin below 25 ps and any other endpoint
below 15 ps, under the same 40 ps setup floor (*Kowmung-CTE block
specification*, section 5.4). Widening the margin at every endpoint was not
done, because sign-off read no register pin below 15.5 ps, where the flow's
worst was 12.8 ps. The rest of S035
read setup +57.2 ps at SS, full-load power 25.73 mW (clock 10.15 mW), IR
drop 1.34%, ``clk`` skew 66.5 ps and port skew 36.8 ps. Its own checks were
stopped, since R042 replaced the layout, and its rows of
``runs/signoff.csv`` were not kept.

6 Layout R042 and sign-off S037
===============================

R042 is R041 with the wider hold margin at macro pins. The hold ECO stage
buffered 243 endpoints (120 in R041), 125 of them bank data pins, and
routed 431 nets again. The flow reads setup +48.6 ps at SS and hold +15.0
ps at FF, with no overflow and no router violation, and the layout before
the hold ECO stage equals R041's. The wake paths into the conversion and
reassembly enable flops keep 127.6 and 146.1 ps at SS in ``func``
(``make gate-enables-final``).

S037 was the same call in a fresh clone of commit a95b712, from 06:40 UTC.
Its timing reports read hold at FF +13.9 ps in ``func`` and ``mbist``,
with every bank pin above that, and +9.9 ps in ``shift`` on a path from
``pclk`` to ``clk``, so it was stopped after 1,040 s, with 19 checks passed
and the goals not yet judged.

::

  Startpoint: u_apb.hold_wdata_p[30]$_DFFE_PP_ (clocked by pclk)
  Endpoint: u_apb.access_wdata[30]$_DFFE_PP_ (clocked by clk)
                                          0.0099   slack (MET)

The flow's extraction read the same path at +15.5 ps: its launch clock
agreed within 0.3 ps, the data was 2.9 ps faster and the ``clk`` pin 8.7
ps earlier (307.3 against 316.0 ps). The path shares no clock path, so the
whole difference of the ``clk`` tree shows, as it does beyond the shared
part at a bank's clock pin. The wider margin now also applies to any
endpoint reached from another clock (*Kowmung-CTE block specification*,
section 5.4).

7 Layout R043
=============

R043 is R042 with the wider margin also on paths from another clock. The
hold ECO stage buffered 244 endpoints, one more than in R042
(``u_apb.access_wdata[30]``, which the flow read at +15.5 ps), and routed
433 nets again. The flow reads setup +48.6 ps at SS and hold +15.0 ps at
FF in every mode, with no overflow and no router violation.
``runs/cte_layout_1_6.png`` shows it.

8 Record run S039 (R043)
========================

S039 was ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 3c6b4dc, with an emptied environment, a new empty ``HOME`` and the
locked files beside the clone, from 07:10 UTC; the sign-off command's
verdict came at 07:55. It rebuilt R043, whose final DEF (SHA-256
``379983804aff8285...``) equals the working build's, and wrote 41 figures
into ``runs/signoff.csv``. It ended in ``SIGNOFF FAIL`` on one item that
could not run:

::

  ERROR faults       0 of 30 items passed, 75 s
          error dscp_map_reversed: the project could not be copied: [Errno 28] No space left on device: ...

The disk held the clones of S034 to S037 and of earlier sessions; they were
removed, which left 107 GB free. The other 28 checks passed, with bench 16
of 16, goals 13 of 13, mutants 30 of 30 and gate simulation 24 of 24, and
every own check passed. The figures are given in the next table.

=============================== ================ ========================
Figure (S039)                   Limit or goal    Value
=============================== ================ ========================
setup at SS: func, mbist; shift no miss          +57.2 ps; +5,998 ps
hold at FF, every mode          >= +10 ps        +13.9 ps
hold at SS: func, shift         >= 0             +32.2 ps, +25.7 ps
full-load power                 <= 26.0 mW       25.74 mW (clock 10.15,
                                                 SRAM estimate 3.03)
IR drop at full load, VDD, VSS  <= 2.0%          1.19%, 1.34%
clk skew, port skew at SS       <= 70 ps         66.5 ps, 36.8 ps
coverage: lines, branches       >= 90%           99.6%, 99.1%
mutants caught, control         >= 85%, >= 70%   100%, 100%
throughput: encap, decap, mixed >= 990           1,000, 1,000, 1,000
pairs' whole-frame latency      bench: <= 14     14
encap latency                   <= 11 cycles     9
synthesized, placed cells       reported         51,244, 61,833
=============================== ================ ========================

The own checks read, on R043: idle 7.1% and partial 23.8% of full load
(22.65 mW in the own power check), the partial load spread evenly 32.2%,
clock-tree slew 51.0 ps at SS, 40.1 ps at FF and 43.2 ps at TT, ``rst_n``
to the handshake ports 362.3 ps at SS, clock gating 98.32%, SLVT 9.32%,
16 of 16 scan chains, 384 spares within 30.6 um, pins and outline as
release 1.0's and no clock cell without a sink.

``clk`` skew rose from 40.1 ps (S032) to 66.5 ps, 3.5 ps under the goal,
and port skew from 26.4 to 36.8 ps. The clock tree step is unchanged, and
the rise was not analysed.

9 Release run S040
==================

S040 was ``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of commit 2f800ba, which holds S039's rows of ``runs/signoff.csv``,
with an emptied environment, a new empty ``HOME`` and the locked files
beside the clone, from 07:56 UTC; the sign-off command's verdict came at
08:49. It rebuilt R043, whose final DEF and GDS (``5b057d0be98a5b04...``)
equal S039's and the hand-off's, and ended in ``SIGNOFF PASS`` for
``cte-fast`` at the release bars: 30 checks passed, with record 43 of 43,
faults 30 of 30, goals 13 of 13 and bench 16 of 16. At the release bars 29
of 30 mutants are killed:

::

  note: survivor 11 (all): rtl/cte_clock_gate.sv:12: u_regs.u_config_gate.test_enable stuck at 1 at pin SE of u_gate_tunnel_read.u_icg

as in every release. The own checks that followed passed with S039's figures, and make's
exit was 0 at 09:07 UTC. The numbers S036 and S038 were given to
release runs that were never started, since S035 and S037 did not pass.

10 Hand-off
===========

``make THREADS=4 handoff HANDOFF_RUN="R043, sign-off S039"`` ran in the
working build from 07:10 to 08:01 UTC, on a final DEF equal to S039's.
Every view check passed: 6 stand-alone mode and corner constraint files, 24
model arcs against the layout and an abstract of 774 pins. Its power
analysis reads 25.41 mW at full load, idle 7.1% and partial 23.8% of it,
and at 1.25 times full load an IR drop of 1.38% on ``VDD`` and 1.57% on
``VSS`` (*Kowmung-CTE integration notes*, section 17). No sign-off report
lay in the working build, so its power reports compare with none.

11 Not run
==========

* No test runs the admitted case of a first beat that turns straight
  while it waits (review case F1), apart from the gate unit bench's count
  of it, and none bounds a forward term for a frame's later beats (F5).
* The probes are records, not tests; no bound is derived for runs of
  packets.
* The new workloads were run at 12, 13 and 18 contexts only.
