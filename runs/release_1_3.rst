.. ============================================================================
.. release_1_3.rst : record of R025 and the sign-off runs of release 1.3
.. ============================================================================

==================================================
Release 1.3: the metal-only change R025 and R026
==================================================

Release 1.3 adds clear-on-read counters and the ``ID`` 0x43544503 to
release 1.2 as a metal-only change (*Kowmung-CTE block specification*,
sections 6.1 and 9.4). R025 is the layout that the metal stage makes from
R024, release 1.2's routed database, with the edit list ``eco/edits.tcl``.
This record gives the edit list as built, the timing of the paths through
the used spares, and the sign-off runs.

1 The edit list as built
========================

The stage read R024 as make rebuilds it (its final DEF equals S020's byte
for byte) and took 11 to 14 s on six threads. It used the nine spares in
the next table, rewired 27 nets, nine of them new, and changed no cell. The
router reported no violation, and every row stayed full.

======================== ======================================================
Spare                    Function
======================== ======================================================
``spare_r2c2_sdfh_1``    ``CTRL`` bit 2 (``clear_on_read_q``), read as its QN
``spare_r2c2_aoi22_1``   write multiplexer of the next value
``spare_r2c2_nand2_1``   reset term of the next value
``spare_r2c2_inv_1``     next value
``spare_r2c2_oai22_1``   read-back of bit 2 on the A input of ``misc_value[2]``
``spare_r2c2_nor2_1``    inverter of the read-back term
``spare_r1c2_nand2_1``   ``write_q || clear_on_read_q``
``spare_r1c2_oai22_1``   ``!(stage1_q && (write_q || clear_on_read_q))``, as a
                         NAND2
``spare_r2c1_nand2_1``   ``misc_value[0] | (word_q == ID)``
======================== ======================================================

The nets whose pins changed are the nine new ones, the tie nets of the
clusters ``r2c2``, ``r1c2`` and ``r2c1``, the existing nets that the spares
now read (``_039761_``, ``_039760_``, ``net188``, ``net4325``,
``_024113_``, ``_024125_``, ``_009069_``, ``_021885_``, ``_024105_``,
``_024116_``, the scan enable ``net3067`` and the scan link ``_000816_``),
the clock leaf ``clknet_leaf_10__020192_``, and the nets that lost a load
(``_021840_``, ``_024106_``, ``_024129_``'s driver input ``_024125_`` among
them); ``build/eco/layout/metal_eco_nets.txt`` lists all 27.

A first edit list put the flop in cluster ``r2c1`` on the leaf of ``CTRL``
bits 0 and 1, about 35 um away, and moved the 16 loads of the counter clear
term to a new net. The review of the plan (*Kowmung-CTE design review*,
case Q2) showed that the branch could break the clock slew limit. The
routed report of that list also read +15.9 ps of setup in ``func``, on the
path from ``u_regs.word_q[3]`` through the read-back to ``misc_q[2]``,
against +49.9 ps in R024. The list as built hangs the flop on the leaf
through its own cluster, feeds the counter term into the existing OR2
``_053458_`` so that its loads stay where they are, and puts the read-back
on the input of ``misc_value[2]``'s last gate that has 162 ps of slack.

The sign-off trial S022 of that list (section 3) found one more copy of the
counter clear term. Synthesis had built ``!(write_stage && in_counter_q)``
twice, as ``_053458_`` for thirteen counters and the gate's enable and as
``remap6986`` for counter 1 (``ENCAP_FRAMES_OUT``), and the list had moved
only the first. The list as built moves the input of both.

2 Timing through the used spares
================================

The worst setup slack at SS and hold slack at FF of any path through each
used spare are given in the next table, on extracted wires of R026 as the
release run S023 rebuilt it (``flow/eco_report.tcl``,
``build/eco/final/eco_timing_MODE.txt``). ``mbist`` reads as ``func``. In
``shift`` most paths are the 100 MHz scan paths. On R025 the same report
read up to 10.1 ps more setup slack and, through the ``r1c2`` gates, 25.3
ps more hold slack; the one difference between the two edit lists is that
R026 also rewires counter 1's copy of the clear term. R025's least setup
slack through a spare was +114.0 ps.

======================== ============ ========== ============ ==========
Spare                    func setup   func hold  shift setup  shift hold
======================== ============ ========== ============ ==========
``spare_r2c2_sdfh_1``    +113.4       +55.5      +9204.4      +55.5
``spare_r2c2_aoi22_1``   +240.3       +77.9      +9331.3      +77.9
``spare_r2c2_nand2_1``   +240.3       +77.9      +326.7       +77.9
``spare_r2c2_inv_1``     +240.3       +77.9      +326.7       +77.9
``spare_r2c2_oai22_1``   +132.0       +109.4     +9223.0      +109.4
``spare_r2c2_nor2_1``    +132.0       +109.4     +9223.0      +109.4
``spare_r1c2_nand2_1``   +113.4       +100.5     +9204.4      +102.9
``spare_r1c2_oai22_1``   +112.6       +100.5     +9203.6      +102.9
``spare_r2c1_nand2_1``   +113.7       +106.6     +9204.7      +106.6
======================== ============ ========== ============ ==========

The flow's routed reports of R025 and R026 read the same worst figures as
R024 in every mode: setup +49.9 ps in ``func`` and ``mbist`` and +114.2 ps in
``shift``, hold +15.0 ps at FF. No path needed a spare for repair.

The own clock slew check reads the new sink ``spare_r2c2_sdfh_1/CLK`` at
30.1 ps at SS, and the leaf buffer's output at 30.1 ps against 29.4 ps in
R024. The worst pin of the tree is unchanged at 52.5 ps.

.. image:: cte_layout_1_3.png
   :width: 700

The picture shows R025 with the nine used spares in red (``make
eco-picture``). R026 uses the same nine cells, and its picture is the same
file byte for byte.

3 Sign-off trial S022 and the fix
=================================

S022 was one ``signoff run signoff/cte_metal.toml -j 8`` in the working
build, on R025, the layout of the edit list of commit 68b945d (02:17 to
02:58 UTC on 2026-12-27), with ``make eco-checks`` beside it. It ended:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 1072 s
         fail registers: 33 of 18788 registers' next states differ from the
         synthesised netlist: u_regs.count_carry_q[1], u_regs.count_high_q[1][0], ...
   FAIL  gatesim      23 of 24 items passed, 1614 s
         fail final/test=tables,then=clear_on_read: ... BENCH FAIL [clear_on_read]
         counter ENCAP_FRAMES_OUT reads 2, model 0
   FAIL  rtl          5 of 6 items passed, 2202 s
   PASS  frozen       13 of 13 items passed
   PASS  goals        15 of 15 items passed
   PASS  faults       8 of 8 items passed
   ERROR record       runs/signoff.csv has no row for cte-metal
   SIGNOFF FAIL cte-metal (not signed off): 27 passed; failed: gatesim, equiv, rtl, record

Every other item passed, with release 1.2's figures: power 22.40 mW, IR
drop 1.907%, setup +57.5 ps, hold +13.0 ps at FF in every mode, clock skew
121.5 ps, 67,177 placed cells, and the four cell counts of ``[frozen]`` at
0. Every own check passed, the evenly spread window at 39.8% as in release
1.2. The 33 registers are the whole of counter 1 (``ENCAP_FRAMES_OUT``).
A search of the netlist for nets with the function of the clear term found
its copy ``remap6986``, which the list had left on ``!write_stage``, so
counter 1 was cleared only by writes. The final netlist's gate simulation
of the new run saw the same miss. The fix moves that input too (commit
b4d8609), and the layout of the fixed list is R026.

On R026 a partial run, ``signoff run signoff/cte_metal.toml -j 8 --only
equiv,rtl,gatesim,frozen``, passed all four (03:05 to 03:16 UTC): equiv 6
of 6 with no undecided point, rtl 7 of 7 (8 of 58,233 points rest on random
cycles, in ``u_reasm.u_blocks.group_count``, as in release 1.2), gate
simulation 24 of 24 and frozen 13 of 13. R026's routed report reads the
figures of R024, and the least setup slack through a used spare is +112.6
ps (``spare_r1c2_oai22_1``).

4 Own checks with the list of used spares
=========================================

The scan shift, clock-gating, clock-sink and spare checks read
``eco/used_spares.txt`` after a change (*Kowmung-CTE block
specification*, section 6.1). Each was run on R025 with the right list,
with the list less the used flop, and with the unused flop
``spare_r2c2_sdfh_2`` added, and on R024 without a list. The results are
given in the next table.

============ =========================== ======================== ==========================
Check        Right list                  Used flop left out       Unused flop added
============ =========================== ======================== ==========================
scan_shift   pass, 16 of 16 chains,      fail, spare in a chain   fail, 1 flop outside
             chain 6 of 1,247 flops                               every chain
clock_gating pass, 98.30% of 18,783      fail, spare flop with a  fail, listed flop's clock
             flops                       clock not listed         on the tie net
clock_sinks  pass, 63 spare flops left   fail, spare flop on the  fail, 1 clock pin
             out                         tree not listed          unreached
spares       pass, 9 used, 375 unused,   fail, wired spare not    fail, cluster r2c2 no
             reach 30.7 um               listed                   longer serves, reach
                                                                  42.97 um
============ =========================== ======================== ==========================

Without a list, the four checks give release 1.2's reports on R024. A
listed name that is not a spare, a missing list and a list with a spare
that is still tied each fail too. Without a list on R025, the clock-gating
and clock-sink checks still pass by leaving the used flop out; the scan and
spare checks fail. These runs were first made by hand. ``make
eco-check-failing-runs`` now makes the two wrong-list runs of each check and
requires each to fail for its reason; on R026 in the working build all eight
failed as required, with the reports below.

.. code-block:: text

   clock_gating without_flop: FAIL ... 8 spares used (0 flops), 1 problems
   scan_shift   without_flop: FAIL ... 1 spare flops in a chain ..., no simulation
   clock_sinks  without_flop: FAIL ... 1 used flops not listed
   spares       without_flop: FAIL ... 8 used, 376 unused ..., 6 problems
   clock_gating extra_flop:   FAIL ... 10 spares used (2 flops), 1 problems
   scan_shift   extra_flop:   FAIL: 1 scan flops outside every chain ..., no simulation
   clock_sinks  extra_flop:   FAIL ... 1 clock pins unreached ...
   spares       extra_flop:   FAIL ... 31 clusters serve, worst reach 43.0 um ..., 5 problems

5 Release run S023
==================

S023 was ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a clean clone
of commit 9fe66a4 with an empty ``build/`` and the locked files beside it,
started from an emptied environment (``env -i`` with ``PATH`` and an empty
``HOME``), 04:08 to 05:37 UTC on 2026-12-27. It rebuilt R024 from the RTL,
signed it off, ran release 1.2's own checks, ran the metal stage on it
(R026: 9 spares, 27 nets, 0 cells changed, 0 router violations, 9 s), and
signed off and checked the change. The sign-off lines were:

.. code-block:: text

   SIGNOFF PASS cte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  frozen       13 of 13 items passed, 305 s
         note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 359 s
   PASS  gatesim      24 of 24 items passed, 980 s
   PASS  rtl          7 of 7 items passed, 1024 s
         note: not a full proof: 8 of 58233 compare points rest on 20000 random cycles
         (u_reasm.u_blocks.group_count[11], ...)
   PASS  goals        15 of 15 items passed, 0 s
   PASS  faults       8 of 8 items passed, 230 s
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cte-metal: 30 passed; not applicable: antenna, rebuilt, levels, record

``cte`` gave S020's figures: power 22.404 mW, IR drop 1.879% / 1.907% at
``clkbuf_0__020700_``, setup +57.5 ps, hold +13.0 ps at FF in every mode,
clock skew 121.4 ps, 67,177 placed cells; its rows in ``signoff.csv`` are
unchanged. ``cte-metal`` read the goals as follows.

.. code-block:: text

   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0)
   power_mw 22.404 (at most 26)          ir_drop_pct 1.907 (at most 2)
   hold_slack_func_FF_ns 0.012991        hold_slack_shift_FF_ns 0.012991
   hold_slack_mbist_FF_ns 0.012991 (each at least 0.01)
   nets_rerouted 28, clock skew 121.5 ps, port skew 96.8 ps, slew 37.3 ps at TT

Sign-off counts 28 rerouted nets where the stage's list of nets whose
pins it changed has 27. A comparison of the two final DEFs' wiring in the
working build (same R026) finds the 28th: ``_027885_``, a net of 17 pins
that the change does not touch, whose wires the detailed router moved, as
the plan allowed for neighbouring wires on M1 to M7. The eight faults of the change were each caught by the bench
run ``clear_on_read`` or ``reasm``.

The own checks of both configurations passed but two. The power and
clock-slew checks start timer sessions that read the platform from
``FLOW_HOME``, which the emptied environment lacked, so both stopped with
``cannot run`` and failed for ``cte`` and ``cte-metal``, and make ended
with an error. Run again in the same clone on the same databases with
``FLOW_HOME`` set (05:37 to 05:52 UTC), both passed for both
configurations:

.. code-block:: text

   PASS power: idle 6.9% of full load (limit 15%), partial 24.8% of full load
   (limit 40%), even 39.8% of full load (limit 40%), full 19.69 mW
   PASS clock_slew: SS worst 52.5 ps (pclk, func) of 60; FF worst 47.3 ps
   (pclk, func) of 60; TT worst 48.5 ps (pclk, func) of 60; none over

The other own checks of ``cte-metal`` in the run read:

.. code-block:: text

   PASS clock_gating: 98.30% of 18783 flops gated ..., 63 spare flops left out,
   9 spares used (1 flops), 0 problems
   PASS scan_shift: 16 of 16 chains shift (18779 flops, 63 spare flops left out,
   9 spares used (1 flops))
   PASS clock_sinks: 3323 clock cells, 0 without load, ..., 0 clock pins unreached,
   63 spare flops left out, 9 spares used (1 flops), 0 used flops not listed
   PASS spares: 384 spare cells in 32 clusters, 9 used, 375 unused (0.51% of 73239
   cells), 32 clusters serve, worst reach 30.7 um, 7 exclusion lists, 0 problems

The Makefile now exports ``FLOW_HOME`` (commit 21cabfb), so that the own
checks run from such an environment too.

6 Hand-off of R026
==================

``make THREADS=6 eco-handoff HANDOFF_RUN="R026, sign-off S023"`` ran in the
clone of S023 after its checks (05:53 to 06:31 UTC). Every view check
passed:

.. code-block:: text

   PASS standalone_sdc: 6 mode and corner files, every port group within the tolerance
   PASS power: idle 6.9% of full load (limit 15%), partial 24.8% of full load
   (limit 40%), even 39.8% of full load (limit 40%), full 19.69 mW
   PASS handoff_power: idle 6.9%, partial 24.8% of full load; full-load IR at
   1.25x VDD 2.23%, VSS 2.28% (limit 3%)
   PASS timing_models: 24 arcs, all within the tolerance of the layout
   PASS abstract: 774 pins, size and obstructions agree with the DEF and GDS

The window powers (1.363, 5.378 and 22.120 mW with SRAMs) and IR drops
equal those of release 1.2's hand-off, and the spare list marks the nine
used cells. Each corner's timing view was written by a session of its own.

7 Release-bar run S024
======================

S024 was ``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` in a second
clean clone, of commit d7c6c72, which holds S023's rows of
``runs/signoff.csv`` and the Makefile that passes ``FLOW_HOME`` on. It was
started from the same emptied environment as S023 (05:37 to 07:19 UTC). It
rebuilt R024 and R026 and ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1998 s
         note: survivor 11 (all): rtl/cte_clock_gate.sv:12:
         u_regs.u_config_gate.test_enable stuck at 1 at pin SE of u_gate_tunnel_read.u_icg
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS cte: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  goals        15 of 15 items passed, 0 s
   PASS  faults       8 of 8 items passed, 230 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS cte-metal: 31 passed; not applicable: antenna, rebuilt, levels

The figures equal S023's: power 22.404 mW, IR drop 1.907%, setup +57.5 ps,
hold +13.0 ps at FF, clock skew 121.4 ps (``cte``) and 121.5 ps
(``cte-metal``), 28 nets rerouted and no cell changed. At the release bars
the mutant score counts the design's own bench only: 29 of 30 (96.7%) in
both configurations, with the same survivor as in releases 1.0 and 1.2.
Every own check of both configurations passed in the run, the power and
clock-slew checks included, so the Makefile's ``FLOW_HOME`` serves a caller
without one.

8 Equivalence runs of the changed netlist
=========================================

The equivalence tool's own check of R026's netlist against the patched RTL
reference gave no answer in three runs. The first, in the previous working
build, was stopped unfinished after 12 minutes. ``make THREADS=4
eco-equiv`` in the working build ended inconclusive after about 7 minutes
(07:29 to 07:36 UTC), reporting that no relation between the registers was
found and asking for the reset. A copy of the job with ``rst_n`` and
``presetn`` held low for four cycles and a budget of 1,500 s (07:37 to
07:59 UTC) ended inconclusive when the budget ran out at 1,326 s. None of
these is a pass. The change's equivalence rests on sign-off's ``equiv``
item, which proves the final netlist against the resynthesized patched
RTL, and its ``rtl`` item (S023, S024).
