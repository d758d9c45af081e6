.. ============================================================================
.. release_1_4.rst : record of the 1.25 GHz grade, release 1.4
.. ============================================================================

==============================================
Release 1.4: the 1.25 GHz grade of release 1.3
==============================================

Release 1.4 lays out release 1.3's function again with ``clk`` at 0.800 ns
in release 1.0's outline, pins and bumps (*Kowmung-CTE block
specification*, section 9.5). This record gives the runs that decided the
grade, in the order in which they were made.

1 Trial at 0.800 ns (R027)
==========================

R027 is synthesis and placement of commit 71c6007, whose constraints set
``clk`` to 800 ps in ``func`` and ``mbist`` and bound crossings and resets
by 800 ps in every mode (``make THREADS=8 place timing`` in build
``/var/cache/cte-14``). The RTL is release 1.3's, unchanged.

Synthesis took 10 s and gave 50,879 cells with 18,783 registers and
24,027.5 um2, against 50,859 cells and 23,985.8 um2 at 0.909 ns for R024.
Its own estimate read the 800 ps clock missed by 20 ps at a path from the
reset synchronizer to ``decap_out_tvalid``. The placement's timing repair
resized 3,814 cells (2,981 of them to a faster Vt) and left 46.7% of the
core in use, as in R024. The placed timing at SS, with scan flops, clock
gates, 5% OCV and 25 ps setup uncertainty on ideal clocks, is given in the
next table.

====== ============ ============ ======================================
Mode   WNS (ps)     TNS (ps)     Worst endpoint
====== ============ ============ ======================================
func   +19.2        0            ``u_encap_header.count_total_q[11]``
mbist  +19.2        0            the same
shift  -275.1       (see below)  ``rst_n`` to ``encap_out_tvalid``
====== ============ ============ ======================================

The ``shift`` misses are the reset paths through the test-mode bypass of
``u_reset_sync`` to the four handshake ports, now bounded by 800 ps less the
ports' 360 ps. R024's placement missed the same paths by 211.3 ps against
909 ps. Placement repairs ``func`` only, and the later stages repair these
paths in ``shift`` (R024 met them at sign-off). They are watched in the
runs that follow.

``make endpoint-report`` (``flow/report_endpoints.tcl`` and
``scripts/slack_by_unit.py``) groups the ``clk`` endpoints below +130 ps by
unit. The next table compares R024's placed database, timed at 800 ps with
the same constraints, with R027. R024's placement was repaired for 909 ps.

=========================== ======== ===== ====== ======== ===== ======
Unit                        R024     R024  R024   R027     R027  R027
                            worst    < 0   < 109  worst    < 0   < 109
=========================== ======== ===== ====== ======== ===== ======
``u_station_lookup``        -57.8    15    16     +108.4   0     1
``u_reasm.u_blocks``        -44.5    87    783    +102.1   0     8
``u_encap_header``          -41.5    6     47     +19.2    0     18
``u_encap_frag``            -37.9    1     68     +24.0    0     15
``u_reasm.u_readout``       -30.1    4     61     above    0     0
``u_reasm``                 -25.6    10    266    +39.1    0     4
``u_encap_frag.u_delay``    -15.1    20    127    +90.7    0     34
``u_decap_ingress``         +9.1     0     196    +26.1    0     12
``u_regs``                  +12.7    0     132    above    0     0
top level                   +17.5    0     293    +81.1    0     4
``u_reasm.u_queue``         +22.9    0     10     +106.8   0     3
all                         -57.8    143   2,047  +19.2    0     99
=========================== ======== ===== ====== ======== ===== ======

Synthesis and repair for 800 ps close every path that R024's placement
misses at that clock. Placed timing is +19.2 ps, inside the 5% of the period
(40 ps) that the flow allows at placement (``slack_gate_ps`` of -40), so no
RTL change is made for timing. The encap latency stays 9 cycles, and the
pipeline of specification section 3.2 is unchanged. The margin is small:
five endpoints lie below +40 ps, in ``u_encap_header`` (2),
``u_encap_frag``, ``u_decap_ingress`` and ``u_reasm``. The clock tree, the
gate enables' paths and extraction come after, and the later runs show what
they cost.

Not done in this run: the gate-enable paths of the level 1 and level 2
gates with clock estimates, and any stage after placement.

2 The locked bench at 0.800 ns
==============================

``signoff run signoff/cte_fast.toml --only lock,design,bench,mutants,coverage``
on commit 71c6007 (output ``/var/cache/cte-14/so_func``) passed lock and
design and failed the bench on one run of the twelve. The run ``resets``
stopped with the message below, and coverage and mutants, which need every
run to pass, could not run.

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 231 s
           fail run/test=resets: %Error: .../verilated_timing.cpp:76: %Error:
           Encountered process that should've been resumed at an earlier
           simulation time. Missed a time slot?

The run's task ``core_reset`` drops ``rst_n`` a given time before a ``clk``
edge by waiting ``period_ns - before_edge`` after the edge before it, with
``before_edge`` taking 0.05, 0.2, 0.45, 0.7 and 0.85 ns. At 0.800 ns the last
wait is -0.05 ns, a negative delay. The verification simulator stops on it,
and the unit simulator reads it as a very long delay and hangs until the
bench's watchdog at 200 us. A copy of the bench with a print after each step
stopped in that loop, and the unchanged bench passed the run at 0.85 and
0.909 ns in the unit simulator. The defect is in the locked bench and no
change of the design can remove it.

The run stays in the bench list at 0.800 ns as a listed miss, and
``signoff/pending`` holds it with ``mutants`` and ``coverage``. The
configuration ``cte-fast-resets`` runs the same RTL and bench with that run
alone at 0.86 ns, the first period in steps of 10 ps at which every offset
lies inside the period. Its run on commit 7f5a238 (``--only
design,bench,mutants,coverage``, output ``/var/cache/cte-14/so_standin``)
gave the next results.

=========== ======================= =====================================
Check       Result                  Figure
=========== ======================= =====================================
design      14 of 14                
bench       16 of 16                encap and decap 1,000 beats per
                                    kcycle, mixed 999, latency 9 cycles
coverage    3 of 3                  lines 99.6%, branches 99.1%
mutants     2 of 2                  29 of 30 (96.7%), control 20 of 20
=========== ======================= =====================================

Until the bench's offsets follow its period, ``cte-fast`` can end in
``SIGNOFF OPEN`` at best and cannot pass at the release bars.
