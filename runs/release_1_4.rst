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
by 800 ps in every mode (``make THREADS=8 place timing``). The RTL is release 1.3's, unchanged.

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
on commit 71c6007 passed lock and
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
design,bench,mutants,coverage``) gave the next results.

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

3 The layouts of the grade (R030 to R032)
=========================================

The grade's changes were made side by side, each on its own copy of the
flow, and recorded apart: the decap unit enables (specification 5.5, review
in *Kowmung-CTE design review*, section 10), scan chains stitched by clock
gate with the hold repair changed (run record *Release 1.4: scan chains by
clock gate and hold cells*, R033), the clock tree of specification 2.4 (run
record *Clock tree of the 1.25 GHz layout*, R034) and the grid (run record
*Power grid of release 1.4: IR drop at 26 mW*, R028 and R029). The layouts below put
them together in the main flow, ``make THREADS=8``. The whole flow from synthesis to GDS took about five
minutes on this machine.

====================== ========= ============ ============ ================
Figure                 R030      R031         R032         R024 (S023)
====================== ========= ============ ============ ================
commit                 2a13cc0   d53d153      cf15875      2a73edd
content                RTL, scan R030, tree,  R031 and     release 1.2
                                 grid         fixes
setup at SS, func      +36.9     +34.4        +35.2        +57.5 at 909 ps
hold at FF, every mode +14.5     +15.0        +15.0        +13.0
hold at SS, shift      +15.4     -9.5         +15.8        n/a
tree nets over 45 ps   not kept  11, 94.9 ps  11, 57.8 ps  9 upsized
hold ECO cells         160       101          119          226
====================== ========= ============ ============ ================

Times are ps, from the flow's extraction of the routed database
(``final/timing_MODE.txt``). R030 keeps release 1.3's tree and grid, and
its tree stage still upsized tree inputs after balancing. Every layout
routed with no overflow and no router violation.

4 Sign-off S025 on R031
=======================

S025 was ``make THREADS=8 signoff TREE_INPUTS_OVER_LIMIT=11`` on R031 at
commit d53d153 (11:21 to 12:15 UTC). It ended in ``SIGNOFF FAIL``, with
bench, mutants and coverage open for the locked bench's ``resets`` run, and
five checks failed:

* ``slack``: hold in ``shift`` at SS -12.4 ps, from ``scan_en`` into the
  ``SE`` pins of ``pclk`` flops behind the APB gate (18 endpoints).
* ``goals``: ``hold_slack_shift_FF_ns`` 9.7 ps, the same paths at FF.
* ``gatesim``: the ``resets`` run on both netlists, as at the bench.
* ``faults``: 20 of 21. ``pending_no_own_term`` turned no bench item from
  pass to fail.
* ``record``: the configuration had no row yet.

The own check ``clock_slew`` also failed: 21 pins over 60 ps, the inputs of
the clock buffers of banks 0 and 1 (75.2 ps at SS), which hung on a feed
net whose driver stood 65 and 45 um away. Every other own check passed. The
figures that met their goals are given in section 6 beside S026's.

The causes and fixes, in commit cf15875:

* The hold ECO stage reads ``func`` and then ``shift`` in one session. The
  ``func`` file's case analysis on ``scan_en`` outlived the second read, so
  the stage timed no ``scan_en`` path in ``shift``. The stage now takes it
  off first, and then saw -10.0 ps at SS and buffered those pins.
* A macro clock buffer whose feed driver lies more than 30 um away now
  stands halfway between them. The worst tree pin then read 56.1 ps at SS
  in the own check.
* The top bench no longer reaches the case of ``pending_no_own_term`` on
  the new decap enables. The ingress unit bench's assertion and order check
  catch it (``ERROR whole frame sent straight with pass_open 1, pending 0,
  1 stored ahead``), so the fault now runs that unit bench
  (``scripts/run_tests.py --only``) and expects it to fail.
* The gate simulations of the ``resets`` run are listed in
  ``signoff/pending``, and the stand-in runs them at 0.86 ns in ``make
  signoff``.

5 Sign-off S026 on R032
=======================

S026 was ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` on R032 at
commit cf15875 (12:25 to 13:23 UTC), with no
other run on the machine. It rebuilt the layout from synthesis and ended in
``SIGNOFF OPEN`` for ``cte-fast``: 25 checks passed, goals 13 of 13, faults
21 of 21, and bench, coverage, mutants and gate simulation open only for the
locked bench's ``resets`` run, as ``signoff/pending`` lists them. The record
item wrote the configuration's first 31 figures into ``runs/signoff.csv``.
Every own check passed, and the stand-in ``cte-fast-resets`` passed design,
bench (16 of 16), coverage, mutants and gate simulation (24 of 24).

.. code-block:: text

   PASS  slack        63 of 63 items passed, 384 s
   PASS  power        4 of 4 items passed, 1051 s
   PASS  ir           2 of 2 items passed, 1293 s
   PASS  clocks       24 of 24 items passed, 1688 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       21 of 21 items passed, 400 s
   SIGNOFF OPEN cte-fast (not signed off): 25 passed; open: bench,
   coverage, mutants, gatesim
   PASS power: idle 6.7% of full load (limit 15%), partial 23.1% of full
   load (limit 40%), even 31.2% of full load (limit 40%), full 22.02 mW
   PASS clock_slew: SS worst 56.1 ps (pclk, func) of 60; none over

The grade's targets are compared with release 1.3's in the next table.

=============================== ================ ================ ================
Target                          Limit            S026 on R032     S023 on R024
                                                 (0.800 ns)       (0.909 ns)
=============================== ================ ================ ================
clk period, func and mbist      <= 0.800 ns      0.800 ns         0.909 ns
setup at SS, func and mbist     no miss          +40.5 ps         +57.5 ps
setup at SS, shift              no miss          +120.6 ps        (met)
hold at FF, every mode          >= +10 ps        +13.4 ps         +13.0 ps
full-load power                 <= 26.0 mW       25.10 mW         22.40 mW
clock power                     reported         9.52 mW          8.18 mW
SRAM power (estimate)           reported         3.02 mW          2.66 mW
IR drop at full load            <= 2.0%          1.30%            1.91%
clk skew at SS                  <= 70 ps         39.8 ps          121.4 ps
port skew                       reported         23.5 ps          96.9 ps
idle, partial (own)             15%, 40%         6.7%, 23.1%      6.9%, 24.8%
partial spread evenly (own)     40%              31.2%            39.8%
clock-tree slew (own)           60 ps            56.1 ps          52.5 ps
clock gating (own)              >= 92%           98.30%           98.30%
SLVT share (own)                <= 32%           9.74%            6.08%
hold cells (own report)         <= 3,500         2,436            8,530
throughput, mixed decap         >= 990           1,000, 997       1,000, 999
encap latency                   <= 11 cycles     9                9
placed cells                    reported         61,138           67,177 (R026)
spare cells (own)               reach 40 um      384, 30.7 um     384, 30.7 um
=============================== ================ ================ ================

The hold cells are 2,436 (4.0% of the standard cells, 0.99 mW at full
load): 2,155 from the clock-tree stage's repair, 168 from global route and
113 from the hold ECO, by ``make hold-cell-report`` on R032 after S026. 231
sit on scan links and 1,684 before register data pins. Full-load power is
12% above release 1.3's at 14% more clock, and the clock network takes 9.52
mW. Because the bench's loads are defined per cycle, power and IR drop are
pessimistic by up to about 14% against an uplink at line rate
(specification 5.3).

The picture ``runs/cte_layout_1_4.png`` shows R032 by unit
(``make picture``).

Before sign-off, ``make equiv-final`` proved R032's final netlist equal to
the RTL (exit 0, scan_en held at 0, the ten macros compared at their pins).
``make THREADS=4 check-failing-runs`` on R032's final netlist after S026
(14:27 to 14:43 UTC) saw each of the 21 faulty inputs fail its check, the
grade's two among them. With the four decap level 1 and level 2 gates held
open, the evenly spread window reads 40.6% of full load, against 31.2%
with the gates as built.

6 Hand-off
==========

``make THREADS=4 handoff HANDOFF_RUN="R032, sign-off S026"`` wrote the views
of R032 after S026. Two steps first stopped and were mended. The stand-alone
constraints still sourced the new grade file, which the writer now inlines,
and the SRAM enable monitor ran its bench at the locked harness's own clock,
so its windows missed the power check's by up to 349 ns. Its runs now take
the grade's period. The final DEF was rebuilt once on the way, after two
make calls shared the build, and came out byte for byte equal (sha256
``aca0e59d...``). Every view check passed, and the power and IR drop of the
three workloads are given in the next table.

.. code-block:: text

   window   cells_mW  SRAM_mW  total_mW  of_full  VDD_%  VSS_%
   idle        1.485   0.0000     1.485     6.7%   0.41   0.39
   partial     5.083   0.5731     5.656    23.1%   0.42   0.41
   full       22.019   2.7609    24.780   100.0%   1.25   1.19
   full load at 1.25 times its power: VDD 1.56%, VSS 1.49% (limit 3% each)
   PASS timing_models: 24 arcs, all within the tolerance of the layout
   PASS abstract: 774 pins, size and obstructions agree with the DEF and GDS

7 Release 1.3 from its commit (S027)
====================================

``make THREADS=6 release-signoff RELEASE=1.3``, called from this checkout
at 09:37 UTC, exported commit 4ce15fc with its locked files into
``build/releases/1.3`` and ran that commit's own ``make signoff``. The
kernel stopped its sign-off of ``cte`` for lack of memory at 10:21 UTC,
after 1,956 s, and that of ``cte-metal`` at 11:18 UTC, while other sign-off
runs and flows shared the machine, and the rest of the call was then
stopped by hand. Its log is kept as ``signoff_killed.log``. ``make THREADS=8 release-signoff RELEASE=1.3`` was
called again at 13:24 UTC with no other sign-off on the machine. It reused
the export and its build and ended at 14:54 UTC (5,413 s) with ``make
signoff`` exit 0, ``SIGNOFF PASS`` for ``cte`` (30 items) and for
``cte-metal`` (31 items), and every own check of both passed. The figures
equal S023's: 22.404 mW, IR drop 1.907%, setup +57.5 ps, hold +13.0 ps,
clock skew 121.4 and 121.5 ps, cells added 0 and nets rerouted 28 for
``cte-metal``.

.. code-block:: text

   release 1.3 at 4ce15fc: make signoff exit 0, 5413 s
   SIGNOFF PASS cte: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cte-metal: 31 passed; not applicable: antenna, rebuilt, levels

8 The resets run at the grade's period (S028)
=============================================

The top bench ``tb/cte_tb.sv`` is no longer locked, so that its ``resets``
run can follow the bench's period. Commit 7eeb1a4 makes two changes to it
and no other. The five offsets at which ``rst_n`` falls before a ``clk``
edge become fractions of ``period_ns`` (0.055, 0.22, 0.495, 0.77 and
0.935). At 0.909 ns they are 0.049995, 0.19998, 0.449955, 0.69993 and
0.849915 ns, within 0.1 ps of release 1.3's 0.05, 0.2, 0.45, 0.7 and 0.85
ns, and every wait that they give rounds to the same picosecond at the
bench's 1 ps precision. At 0.800 ns they are 0.044 to 0.748 ns, inside the
period. ``core_reset`` keeps its argument in ns, since the locked DSCP
bench calls it with 0.3 ns, and now stops the run at once, naming the
offset and the period, when the offset does not lie strictly inside the
period. The whole difference against release 1.3's bench (the bench of
commit 4ce15fc with that commit's bench patch applied, which is also the
bench of commit 321ab8d) is the next listing.

.. code-block:: diff

   --- release 1.3 (4ce15fc, tb/cte_tb.sv with eco/tb.patch)
   +++ release 1.4 (tb/cte_tb.sv)
   @@ -2331,6 +2331,11 @@

      // rst_n falls the given time before a rising clk edge and stays low 40 ns
      task automatic core_reset(input real before_edge, input bit with_apb_reset);
   +    if (!(before_edge > 0.0 && before_edge < period_ns)) begin
   +      fail($sformatf("core_reset: offset %0.3f ns does not lie inside the clk period of %0.3f ns", before_edge, period_ns));
   +      $display("BENCH FAIL [%s] reset offset", test_name);
   +      $finish;
   +    end
        @(posedge clk);
        #(period_ns - before_edge);
        rst_n = 1'b0;
   @@ -2411,7 +2416,7 @@
      endtask

      task automatic test_resets();
   -    real         offsets[5] = '{0.05, 0.2, 0.45, 0.7, 0.85};
   +    real         offsets[5] = '{0.055, 0.22, 0.495, 0.77, 0.935};
        logic [31:0] value;
        bit          error;
        bit          aborted;
   @@ -2438,7 +2443,7 @@
          while (decap_in_beats == 0 || !u_decap_source.sending)
            @(posedge clk);
          wait_cycles(40 + 13 * i);
   -      core_reset(offsets[i], 0);
   +      core_reset(offsets[i] * period_ns, 0);
          access_after_core_reset(i == 2 ? 2 : 0);
          wait_cycles(200);
        end

The run was made in the unit simulator (``scripts/run_tests.py --only
'^bench_test-resets$'``) and in the verification simulator (a build of the
RTL, the cell and macro models and the bench with ``--binary --timing``,
run with ``+verilator+seed+1``), on the RTL of commit 7eeb1a4. Its figures
are given in the next table.

=========================== ============== ============== ============== ==============
Run resets                  0.800 ns, unit 0.909 ns, unit 0.800 ns,      0.909 ns,
                                                          verification   verification
=========================== ============== ============== ============== ==============
result                      BENCH PASS     BENCH PASS     BENCH PASS     BENCH PASS
``clk`` cycles (figure)     31,479         28,315         31,461         28,304
simulated time              25 us          26 us          25 us          26 us
=========================== ============== ============== ============== ==============

At 0.909 ns release 1.3's bench and the new one give the same log in each
simulator, apart from the line number of ``$finish`` that the verification
simulator prints, so release 1.3's runs are unchanged. The two simulators
end the run 18 and 11 cycles apart; the cause was not looked into.

Seen failing: a scratch copy of the bench whose fifth offset is a fixed
0.85 ns (not committed) stopped at 0.800 ns in both simulators with the new
message:

.. code-block:: text

   BENCH FAIL [resets] 8127.450 ns cycle 10159: core_reset: offset 0.850 ns does not lie inside the clk period of 0.800 ns
   BENCH FAIL [resets] reset offset

A fault that the run catches through its resets: ``cte-fast`` gains the
fault ``reset_sync_one_stage`` (``tests/cases/faults/``), a reset
synchronizer that releases through one flop instead of two. The ``pclk``
side then leaves ``presetn`` one edge early. Of the twelve top bench runs
at 0.800 ns in the unit simulator, only ``resets`` failed on it, in its
``presetn`` trial, which sets an access up on the first ``pclk`` edge after
``presetn`` rises and requires the answer to take two edges or more:

.. code-block:: text

   BENCH FAIL [resets] 17717.437 ns cycle 22146: access set up on the first pclk edge after presetn rises answered after 1 edge, before the pclk side leaves reset

Sign-off's ``faults`` check saw the same in the verification simulator
(``FAIL bench 15 of 16 items passed``, ``fail run/test=resets`` at
17677.437 ns, cycle 22096). None of the 21 earlier faults fails the run
through its resets: ``checksum_no_tos`` and ``dscp_map_reversed`` fail it
only through its encap traffic.

S028 was ``signoff run signoff/cte_fast.toml --only
lock,design,bench,mutants,coverage,faults`` on the sources of commit
2ba5cd7 in the working build (7.4 minutes). It ended in ``SIGNOFF PARTIAL``
with the six checks passed: lock, design 14 of 14, bench 16 of 16 with the
``resets`` run at 0.800 ns, coverage 3 of 3 (lines 99.6%, branches 99.1%),
mutants 2 of 2 (30 of 30 caught and one more proved equivalent; 96.7% by
the design's own bench alone, which binds at the release bars; control 20
of 20) and faults 22 of 22.

9 Sign-off S029 on a clean clone
================================

S029 was ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 2ba5cd7 with no ``build/`` folder, called with an emptied
environment (only ``PATH``, a new empty ``HOME`` and ``LANG``) and the
locked files beside the clone, from 15:38 to 16:14 UTC with no other
sign-off on the machine (the CI run of the same commit shared it from 15:42
to 15:50 UTC). It rebuilt the layout from synthesis and ended in ``SIGNOFF
PASS`` for ``cte-fast``: 29 checks passed, with bench 16 of 16 (the
``resets`` run at 0.800 ns among them), coverage 3 of 3, mutants 2 of 2,
gate simulation 24 of 24, goals 13 of 13 and faults 22 of 22; frozen,
antenna, rebuilt, levels and record were not applicable, the last because
``--record`` writes the figures rather than compare them. Make's exit was
0, and every own check passed.

The record item wrote 31 figures into ``runs/signoff.csv``, and the file
came out equal to the committed one, whose ``cte-fast`` rows S026 wrote:
S029's figures are S026's to the last digit. The layout is R032 again. The
final DEF (SHA-256 ``aca0e59d...``) and netlist (``c5bb5509...``) are those
of R032 and its hand-off byte for byte. The GDS was not: its records are
those of R032's, and only the time stamps of the library and its 282
cells differ (written at 15:40 against 12:27 UTC), so its checksum
(``6f44998e...``) is not the hand-off's (``cb0c4b40...``). The GDS merge
now writes no time stamps (``scripts/gds_merge.py``, commit after 2ba5cd7):
two merges of R032's DEF gave the same file (``fcd2e640...``), whose
records without time stamps equal R032's. The hand-off is therefore made
again from the release run's layout (section 10).

=============================== ================ ========================
Figure (S029)                   Limit or goal    Value
=============================== ================ ========================
setup at SS: func, mbist; shift no miss          +40.5 ps; +120.6 ps
hold at FF, every mode          >= +10 ps        +13.4 ps
hold at SS: func, shift         >= 0             +34.2 ps, +16.3 ps
full-load power                 <= 26.0 mW       25.10 mW (clock 9.52,
                                                 SRAM estimate 3.02)
IR drop at full load            <= 2.0%          1.30%
clk skew, port skew at SS       <= 70 ps         39.8 ps, 23.5 ps
coverage: lines, branches       >= 90%           99.6%, 99.1%
mutants caught, control         >= 85%, >= 70%   30 of 30 (one more
                                                 equivalent), 20 of 20;
                                                 96.7% by the own bench
                                                 alone
own checks                      each passes      gating 98.30%, SLVT
                                                 9.74%, idle 6.7%,
                                                 partial 23.1%, even
                                                 31.2%, clock slew 56.1
                                                 ps, scan 16 of 16,
                                                 spares reach 30.7 um
placed cells, synthesis cells   reported         61,138, 50,846
=============================== ================ ========================

10 Release run S030 and the hand-off
====================================

S030 was ``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of commit a747ce1, which holds S029's records, with no ``build/``
folder, an emptied environment (only ``PATH``, a new empty ``HOME`` and
``LANG``) and the locked files beside the clone, as a new user would call
it from the README (16:15 to 16:51 UTC, no other run on the machine). It
rebuilt the layout from synthesis and ended in ``SIGNOFF PASS`` for
``cte-fast`` at the release bars: 30 checks passed, record 33 of 33, and
frozen, antenna, rebuilt and levels not applicable. Make's exit was 0, and
every own check passed with S029's figures.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 896 s
           note: survivor 11 (all): rtl/cte_clock_gate.sv:12: u_regs.u_config_gate.test_enable stuck at 1 at pin SE of u_gate_tunnel_read.u_icg
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       22 of 22 items passed, 208 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS cte-fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

At the release bars the mutant score counts the design's own bench alone:
29 of 30 (96.7%, bar 85%), control 20 of 20. The survivor is the one of
every earlier release; the gate probe bench, which the bars leave out,
catches it. Coverage read 99.6% of lines and 99.1% of branches, and every
figure equals S029's: setup +40.5 ps at SS, hold +13.4 ps at FF, 25.10 mW,
IR drop 1.30%, clock skew 39.8 ps, port skew 23.5 ps.

The final DEF and netlist are R032's byte for byte (``aca0e59d...``,
``c5bb5509...``). The GDS, now written without time stamps, has the
checksum ``fcd2e640...``, equal to the two trial merges of section 9.

The hand-off was made again from this layout in S030's clone, ``make
THREADS=4 handoff HANDOFF_RUN="R032, sign-off S030"`` (16:52 to 17:16 UTC).
Every view check passed: 6 stand-alone mode and corner constraint files,
24 model arcs within the tolerance of the layout, an abstract of 774 pins,
and the window power (idle 6.7%, partial 23.1%, full 24.78 mW of cells and
SRAM estimate, IR drop 1.25% and 1.19%, and 1.56% and 1.49% at 1.25 times
full load). Its power report then left out the comparison with sign-off,
because the hand-off still looked for release 1.3's sign-off folder. Commit
20cf48c points it at ``cte-fast`` and makes the report say so when no
sign-off report is found; the clone, brought to that commit, redid only the
power step (17:22 to 17:26 UTC), which now reads ``sign-off
build/signoff/cte-fast (PASS, the same layout): full load VDD 1.30%, VSS
1.26%, 25.10 mW of which 3.02 mW SRAMs``.

Against R032's hand-off after S026, every file of the manifest has the same
size and checksum except the GDS (``fcd2e640...`` for ``cb0c4b40...``, the
time stamps only) and the four power reports, whose lines differ only in
the run named (S030 for S026) and the sign-off verdict (PASS for OPEN).
