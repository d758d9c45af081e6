.. ============================================================================
.. release_1_5.rst : record of the repairs of release 1.5
.. ============================================================================

=======================================
Release 1.5: repairs of release 1.4
=======================================

Release 1.5 mends five faults of release 1.4's RTL and the timing of the
reset pins in ``shift``, and lays the block out once more (*Kowmung-CTE
block specification*, section 9.6). This record gives the faults with the
runs that showed them, the layouts R035 to R039 and the sign-off runs S031
to S033, in the order in which they were made.

1 Faults and their tests
========================

Each fault below has a test of the top bench that was written from the
specification, failed on the RTL of release 1.4 (commit 4f47103) and
passes on the repaired RTL. Each repair also has a planted fault of its
own in ``tests/cases/faults/`` that puts the old design back, and the
sign-off's faults check sees a bench run fail on it. The next table gives
the runs. Runs ``timeouts then encap_short`` and ``mixed`` are new or
changed, and ``idle then latency`` and ``partial then backpressure`` gained
cases. Sign-off allows twelve top bench runs, so runs ``partial`` and
``backpressure`` now run as one.

========================== ============================== ===================================================== ==============================
Fault                      Run                            Release 1.4 (message of the failing run)              Repaired RTL
========================== ============================== ===================================================== ==============================
``TIMEOUT`` 0 frees every  ``timeouts then encap_short``  REASM_TIMEOUT reads 8 and REASM_DONE 0, 0 of 4        no timeout, 4 frames delivered
context at once                                           frames of two pieces delivered
a tick every cycle is      ``timeouts then encap_short``  TICK_DIV 1 written with a context open and six        every context times out
never counted                                             opened after it, TIMEOUT 3: REASM_TIMEOUT reads 0
                                                          of 7 1119 cycles after the write
the MBIST drain waits for  ``timeouts then encap_short``  MBIST with a live context at TICK_DIV 5, TIMEOUT      done, the context counted in
a live context at                                         20,000: MBIST_STATUS reads 00000001 9010 cycles       ``REASM_FLUSH``
``TICK_DIV`` 5 or less                                    after the start, not done (also at 2 and 1)
mixed decap below the goal ``mixed``, and the same at 12  order a of the 1,480-byte workload: 948.5 beats per   1,000 in every workload and
when the access points     and 18 contexts in             1,000 cycles at 13 contexts (944.4 at 12, 990.3       order, 12 to 18 contexts
take turns                 ``make test``                  at 18), goal 990
back-to-back 60-byte encap ``timeouts then encap_short``  encap_out moves 889 beats per 1,000 cycles, goal 990  1,000, latency 9 cycles
frames
========================== ============================== ===================================================== ==============================

The causes and repairs are the following.

* ``TIMEOUT`` 0: a context's expired flag loaded ``TIMEOUT == 0`` at
  allocation. A 16-bit timer loaded with 0 reaches 0 again after 65,536
  decrements, so the flag now loads 0.
* ``TICK_DIV`` 1: the divider toggles the tick level once a period, every
  edge at 1. The reassembly reads it through its gated clock, whose gate
  opens two edges after the term that asks for it, so a unit that fell into
  being clocked on every other edge read no change at all. The reassembly
  now stays awake while a context is open and the ``TICK_DIV`` register
  reads 1. At every other value a change is read at the first open edge
  after it, before the next one. The idle and partial windows keep
  ``TICK_DIV`` at 1,100 and are unchanged. A model of the stated rules,
  written for the review, lost ticks when the term came from a flop of
  the unit (326 of 3,000 random write sequences), which is why it comes
  from the register.
* MBIST drain: the drain needs four quiet cycles of the reassembly and
  conversion, and the tick term of the reassembly ``wake`` broke every run
  of four at ``TICK_DIV`` 5 or less with a context open. The drain now
  reads the reassembly's new ``busy`` output, its ``wake`` without the tick
  term.
* Mixed decap: the readout queue had ``REASM_CONTEXTS`` entries and held
  every fragment while fewer than three were free. A burst of 13 tails
  completed 13 frames of about 95 beats within about 160 cycles, and the
  next first fragments waited while 50 of 128 blocks were free. The queue
  now has ``REASM_CONTEXTS + 3`` entries. The bench's figure had averaged
  the workloads and hid the shortfall; it now measures each workload in
  each order and reports the lowest.
* Encap: a frame's first beat waited for the beat count of the frame ahead,
  which comes 6 cycles after that frame's first beat, so first beats of
  8-beat packets were 9 cycles apart. The count now starts from an estimate
  (``n + 5`` for ``n`` input beats) that the header unit corrects, and
  acceptance takes three conditions (specification 3.2).

The tests of the encap repair were extended after a probe of the repaired
RTL with scratch copies: without the ``+ 5`` of the estimate the latency
reached 13 cycles behind frames of 93 to 110 bytes, and without the third
condition the header's frame queue overflowed under back-pressure with
station misses among short frames, while the bench of that time passed.
The latency run now sends short frames mixed with every length from 69 to
128 bytes (451 whole frames, worst 9 cycles), and the backpressure run
holds ``encap_out`` with short frames, some of them misses, behind
fragmented frames. Both faults are among the seven new planted faults.

The synthesized netlist grows from 50,846 cells (S029) to 51,275 (S032),
most of it for the three queue entries. A synthesis of the reassembly change alone
showed the worst path into the decap root and reassembly enable flops 40
ps shorter of slack, because the new ``busy`` output shares the ``wake``'s
OR tree. On the routed layouts the enable paths meet timing (R036, R039).

2 The reset pins in shift (R035)
================================

``constraints/cte_common.sdc`` set the hold false path from ``rst_n`` and
``presetn`` outside the block that holds the asynchronous exceptions, so
``shift`` had no hold check on them, although ``test_mode`` bypasses the
synchronizers there and the pins feed the synchronous resets of the scan
flops. The pins are now timed in ``shift`` as ``scan_in`` is, from the mean
clock arrival, and the false path and the crossing bounds apply in
``func`` and ``mbist``. On R032's routed database with the new constraints,
hold at FF read +5.6 ps from ``rst_n`` and -42.8 ps from ``presetn``, both
at the synchronizers' removal checks. The first layout with the
constraints showed the same, because the repair steps read ``shift`` on
top of ``func``, whose false path from the pins outlived the read. With
the pins' exceptions taken out before ``shift`` is read, R035 (commit
454f5fe, release 1.4's RTL) gave hold at FF of +15.0 ps in every mode, the
preset synchronizer at +25.9 ps, and ``func`` setup +35.6 ps.

3 The layouts of the repairs (R036 to R039)
===========================================

R036 (commit eeaf564) is the first layout of the repaired RTL. It routed
with no overflow and no violation at +27.3 ps of setup and +15.0 ps of hold
at FF in every mode. A whole sign-off of it in the working build (S031,
section 4) and the review of the repairs (*Kowmung-CTE design review*,
section 12) then found the bound from ``rst_n`` to the four handshake ports
checked in no mode. In ``func`` the path runs through the clear arc of
``u_reset_sync``, which the timer leaves out, so the bound matched no path
there, and ``shift`` no longer bounded the bypass. The own check
``reset_ports``, written then, follows the clear arc and read 482.5 ps at
SS against 440 ps:

::

  load_slew6267/Y (BUFx6f_ASAP7_75t_SL)            28.2  120.1 v
  hold10514/Y (BUFx4_ASAP7_75t_R)                  52.9  173.0 v
  u_reset_sync.release_q$_DFF_PN0_/QN              58.5  251.3 ^
  ...
  output5997/Y (BUFx2_ASAP7_75t_R)                 53.5  481.9 v
  decap_out_tvalid (out)                            0.6  482.5 v

The hold buffer ``hold10514`` was put there by the new removal check at
the synchronizer's clear pin in ``shift``. On R032 the same path read 403.0
ps. In ``shift`` the synchronizers drive nothing timed, so their removal
check guards nothing: it is now a hold false path from the reset pins to
those clear pins, and ``reset_ports`` proves the premise by finding no
timed path that leaves a synchronizer in ``shift``. The bound to the ports
left the constraints for the flow's repair session.

The next table gives the layouts that decided the repair of that path.

===== ======= =================================== =========== ========= ============= =========
Run   Commit  Change                              Setup (ps)  Hold FF   Reset ports   Overflow
                                                              (ps)      at SS (ps)
===== ======= =================================== =========== ========= ============= =========
R036  eeaf564 repaired RTL                        +27.3       +15.0     482.5         0
R037  9c96a83 shift false path, bypass held to    +26.3       +14.9     439.2         0
              440 ps in repair
R038  (none)  bypass held to 340 ps               +32.6 (GR)  +11.8     not routed    3
R039  238a122 repair follows the clear arcs       +30.6       +14.4     357.2         0
===== ======= =================================== =========== ========= ============= =========

R037 met the bound by 0.8 ps only, because the bypass path that repair
timed in place of the clear-arc path was some 70 ps shorter than it and
never bound. Holding the bypass 100 ps tighter (R038, not committed)
overflowed global routing in 3 gcell edges, and the run was stopped before
detailed routing. R039 lets the repair sessions follow the clear arcs, so
that repair sees the real path, and it closes at 357.2 ps at SS and 210.4
ps at FF. The own check ``reset_ports`` was seen to fail at a 600 ps grade
(limit 240 ps, four paths over) and with ``test_mode`` at 0 in ``shift``
(277 timed paths leave a synchronizer).

4 Sign-off S031 in the working build (R036)
===========================================

S031 was ``make THREADS=8 signoff`` in the working build at commit eeaf564
(00:02 to 00:45 UTC on 2026-12-28). It ended in ``SIGNOFF FAIL``: 27 checks
passed and three failed.

::

  FAIL  exceptions   2 of 3 items passed
        fail paths: 1 of 10 exceptions match no path in any mode: set_max_delay at constraints/cte_common.sdc:154
  FAIL  sdc          32 of 33 items passed
        fail input_delay/shift: presetn, rst_n: no [[timing.port]] gives input_ns
  FAIL  record       31 of 33 items passed
        fail listed: 5 figures are not in runs/signoff.csv (--record writes them): bench_decap_mixed_mtu1500_a_beats_per_kcycle, ...

The unmatched exception is the bound to the handshake ports (section 3).
The configuration now gives the reset pins their ``shift`` budget. The
record item failed on the bench's new figures and on the excepted endpoints
(352 against 4,896), which the shift hold check of the reset pins removed
from the exceptions; a ``--record`` run writes both. Every other check
passed, with hold at FF +12.6 ps in every mode, power 25.50 mW, IR drop
1.52%, ``clk`` skew 45.4 ps and faults 22 of 22, and every own check
passed.

5 Sign-off S032 on a clean clone (R039)
=======================================

S032 was ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 238a122 with no ``build/`` folder, called with an emptied
environment (only ``PATH``, a new empty ``HOME``, ``LANG`` and ``TMPDIR``)
and the locked files beside the clone, from 01:10 to 02:15 UTC, the
sign-off command's verdict coming at 01:55. The working build's own checks
of R039 ran beside it for part of that time. It rebuilt the layout from
synthesis, and the final DEF (SHA-256 ``659a3856...``) equals the working
build's R039. It ended in ``SIGNOFF PASS`` for ``cte-fast``: 29 checks
passed, with bench 16 of 16, goals 13 of 13 and faults 29 of 29; frozen,
antenna, rebuilt, levels and record were not applicable, the last because
``--record`` writes the figures. Make's exit was 0, and every own check
passed. The record item wrote 36 figures into ``runs/signoff.csv``.

=============================== ================ ========================
Figure (S032)                   Limit or goal    Value
=============================== ================ ========================
setup at SS: func, mbist; shift no miss          +37.2 ps; +5,895 ps
hold at FF, every mode          >= +10 ps        +13.5 ps
hold at SS: func, shift         >= 0             +34.2 ps, +21.3 ps
full-load power                 <= 26.0 mW       25.68 mW (clock 10.12,
                                                 SRAM estimate 3.02)
IR drop at full load, VDD, VSS  <= 2.0%          1.22%, 1.51%
clk skew, port skew at SS       <= 70 ps         40.1 ps, 26.4 ps
coverage: lines, branches       >= 90%           99.6%, 99.1%
mutants caught, control         >= 85%, >= 70%   100%, 100%; 96.7% by
                                                 the own bench alone
throughput: encap, decap, mixed >= 990           1,000, 1,000, 1,000
encap latency                   <= 11 cycles     9
synthesized, placed cells       reported         51,275, 61,523
excepted endpoints              recorded         356 (4,896 in S029)
=============================== ================ ========================

The own checks read, on R039: idle 7.7% and partial 24.1% of full load
(22.60 mW in the own power check), the partial load spread evenly 32.3%,
clock-tree slew 49.3 ps at SS, 40.6 ps at FF and 43.0 ps at TT, ``rst_n``
to the handshake ports 357.2 ps at SS, clock gating 98.32%, SLVT 10.06%, 16
of 16 scan chains, 384 spares within 31.1 um, pins and outline as release
1.0's and no clock cell without a sink.

The shift hold check of the reset pins took 4,540 endpoints out of the
exceptions, since hold is now timed on them in ``shift``. Power rose by
0.58 mW over S029, and the clock network by 0.60 mW (10.12 against 9.52
mW), with 385 more placed cells. No workload of the bench runs at
``TICK_DIV`` 1, so the new wake term is not the cause; the power breakdown
was not run, and the rise is not explained further.

6 Release run S033
==================

S033 was ``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of commit 30e5c9c, which holds S032's rows of ``runs/signoff.csv``,
with an emptied environment and the locked files beside the clone. The
sign-off command ran from 02:15 to 03:00 UTC, beside the hand-off in
S032's clone. It rebuilt R039 and ended in ``SIGNOFF PASS`` for
``cte-fast`` at the release bars: 30 checks passed, with record 38 of 38
and faults 29 of 29. At the release bars the mutant score counts the
design's own bench only, and 29 of 30 mutants are killed:

::

  note: survivor 11 (all): rtl/cte_clock_gate.sv:12: u_regs.u_config_gate.test_enable stuck at 1 at pin SE of u_gate_tunnel_read.u_icg

as in every release; the gate probe bench catches it. The own checks that followed passed, with S032's figures, and make's exit was 0 at 03:14 UTC. The final DEF (``659a3856...``) and GDS (``024307c8...``) equal S032's and the hand-off's byte for byte.

7 Hand-off
==========

``make THREADS=4 handoff HANDOFF_RUN="R039, sign-off S032"`` ran in S032's
clone from 02:15 to 02:59 UTC and exited 0. Every view check passed:

::

  PASS standalone_sdc: 6 mode and corner files, every port group within the tolerance
  PASS timing_models: 24 arcs, all within the tolerance of the layout
  PASS abstract: 774 pins, size and obstructions agree with the DEF and GDS
  PASS handoff_power: idle 7.7%, partial 24.1% of full load; full-load IR at 1.25x VDD 1.45%, VSS 1.78% (limit 3%)

The own power analysis of the hand-off reads 25.36 mW at full load (22.60
mW of cells and 2.76 mW of SRAM estimate), against sign-off's 25.68 mW.

8 CI and what stays open
========================

``.ci/run`` with an empty ``HOME`` passed on a clean clone of commit
3ade14e, which holds every input of the build, in 454 s (03:01 to 03:09 UTC,
beside S033): tests 29 passed, sign-off lock, design, bench, mutants and
coverage passed (190 s), the flow through placement and its floorplan check
(42 s), equivalence (34 s) and early sign-off (183 s). A second run on a
clean clone of d21e53f, which changes only documents and comments after
3ade14e, passed in 426 s (03:16 to 03:24 UTC).

The review's cases K2, K3, K6, K9, K10 and E1 (*Kowmung-CTE design
review*, section 12) are stated in the documents but run by no test. The
unit bench of ``cte_reasm`` fails at 18 contexts, as it did before the
repairs (18 frames not delivered, 56 of 128 blocks left, seen with a copy
of the package outside the tree); the top bench's mixed run passes at 18.
The planted fault of the readout queue is caught at 12 and 13 contexts,
where order a falls to 944.4 and 948.5, and not at 18, where the old depth
still reaches 990.3. ``cte_encap_frag`` keeps its input ``frame_spare``,
which the acceptance rule no longer reads, because the encap unit bench
connects it; synthesis leaves no cell for it. The power rise of 0.58 mW
over S029 was not broken down.
