.. ============================================================================
.. release_note_1_4.rst : release 1.4 of the block
.. ============================================================================

=======================
Kowmung-CTE release 1.4
=======================

1 Release
=========

Release 1.4 of ``cte`` is the 1.25 GHz grade of release 1.3. It has release
1.3's function, registers and ``ID`` (0x43544503), and is laid out again
with ``clk`` at 0.800 ns in release 1.0's outline, pins, pin order and bump
pattern, so that the chip can take either grade in the same slot. The
layout is R032, built by ``make`` from commit cf15875 and later.

Release 1.4 is signed off at commit a747ce1. Its record run S029 (``make
THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
2ba5cd7, 15:38 to 16:14 UTC on 2026-12-27) rebuilt R032 and ended in
``SIGNOFF PASS`` for ``cte-fast``: 29 checks passed, with bench 16 of 16,
goals 13 of 13 and faults 22 of 22, and every own check passed. Its release
run S030 (``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` in a clean
clone of a747ce1, 16:15 to 16:51 UTC) rebuilt the same layout and ended in
``SIGNOFF PASS`` at the release bars, with record 33 of 33 and every own
check passed.

The top bench's run ``resets`` gives its ``rst_n`` offsets as fractions of
the bench's period, so that it runs at 0.800 ns; at 0.909 ns it is release
1.3's run unchanged. An earlier run, S026, had ended in ``SIGNOFF OPEN``
because the bench dropped ``rst_n`` 0.85 ns before a ``clk`` edge, a
negative delay at 0.800 ns.

2 Note for software
===================

* ``TICK_DIV`` resets to 1,100 cycles, which is 0.88 us at 1.25 GHz and 1.0
  us at 1.1 GHz. For the 1.0 us tick of the slower grade, software writes
  1,250 (0x4E2) at 1.25 GHz (*Kowmung-CTE interface*, section 4.2).
* ``STATUS`` bits 0 and 1 read the encap and decap root gate enables. In
  release 1.4 bit 1 can read 0 between the beats of a decap frame and while
  reassembly contexts wait for fragments (interface 5.2).
* ``DECAP_FRAMES_IN`` counts each packet once. Release 1.3 counted a packet
  twice where ``decap_in_tvalid`` rose on an idle input a cycle or two
  before ``CTRL.DECAP_EN`` fell or the memory BIST drain started. This is
  an erratum of releases 1.0 to 1.3.
* Everything else that software sees is release 1.3's, clear-on-read
  counters included.

3 Changes from release 1.3
==========================

The changes are given in the next table. *Kowmung-CTE block
specification*, sections 2, 5, 6, 7 and 9.5, gives each in full.

================================ =============================================
Change                           Effect
================================ =============================================
``clk`` 0.800 ns in ``func`` and  crossings and resets bounded by 800 ps in
``mbist``                        every mode; scan ports 160 ps
decap unit gates close in the    evenly spread window 31.2% of full load
cycles in which nothing below    (39.8% in release 1.3); ``decap_in_tready``
them changes                     can fall between beats
clock tree sized before          ``clk`` skew 39.8 ps at SS (121.4 ps)
balancing, gate clock pins
clustered by span
scan chains stitched by clock    hold cells 2,436 (8,530), scan links that
gate, port hold repair without   change gate 639 (about 14,470)
extra margin
M5 straps every 5.4 um, M8 and   IR drop 1.30% at full load (1.91%)
M9 pairs every 12.5 um
================================ =============================================

4 Deliverables
==============

The hand-off is written by ``make handoff`` into ``build/flow/handoff/``
with the files of release 1.2 (*Kowmung-CTE release 1.2*, section 3) and
the scan chain list ``cte_scan_chains.txt``, from the layout R032.
*Kowmung-CTE integration notes*, section 15, gives what the chip must know
of the grade: the clock latencies, port windows and hold margin, the reset
bound, the scan chains (chain 14 now inverts) and the power and IR drop of
the three workloads. Scan patterns must be generated again. ``make THREADS=4
handoff`` ran on the layout of the release run S030 in its clone (16:52 to
17:16 UTC, and its power step again at commit 20cf48c), and every view
check passed: 6 stand-alone mode and corner constraint files, 24 model arcs
against the layout and an abstract of 774 pins. Its files equal those of
R032's earlier hand-off but for the GDS, now written without time stamps,
and the run named in the power reports.
At 1.25 times full-load power the own IR analysis reads VDD 1.56% and VSS
1.49% (limit 3%).

5 Figures
=========

The figures of S029 are given in the next table beside release 1.3's
release run S023. S030 at the release bars gave the same figures.

================================ ================ ================== ==================
Target                           Limit            Release 1.4 (S029) Release 1.3 (S023)
================================ ================ ================== ==================
clk period, func and mbist       <= 0.800 ns      0.800 ns           0.909 ns
setup at SS, every mode          no miss          +40.5 ps           +57.5 ps
hold at FF, every mode (goal)    >= +10 ps        +13.4 ps           +13.0 ps
full-load power (goal)           <= 26.0 mW       25.10 mW           22.40 mW
IR drop at full load (goal)      <= 2.0%          1.30%              1.91%
clk skew at SS (goal)            <= 70 ps         39.8 ps            121.5 ps
port skew                        reported         23.5 ps            96.8 ps
idle, partial of full (own)      <= 15%, <= 40%   6.7%, 23.1%        6.9%, 24.8%
partial spread evenly (own)      <= 40%           31.2%              39.8%
clock-tree slew (own)            60 ps            56.1 ps at SS      52.5 ps at SS
clock gating, SLVT (own)         92%, 32%         98.30%, 9.74%      98.30%, 6.08%
hold cells (own report, R032)    <= 3,500         2,436              8,530
throughput, mixed decap          >= 990           1,000, 997         1,000, 999
encap latency                    <= 11 cycles     9                  9
coverage, lines and branches     >= 90%           99.6%, 99.1%       99.60%
mutants at the release bars      >= 85%           29 of 30           29 of 30
faults of the project            each caught      22 of 22           13 and 8 of 8
placed cells                     reported         61,138             67,177
================================ ================ ================== ==================

The bench's loads are defined per cycle, so its full load carries 113.6
Gb/s each way at 1.25 GHz, above the uplink's line rate, and power and IR
drop are pessimistic by up to about 14%.

6 Open items
============

* 11 clock-tree nets stay over the 45 ps bound of the tree-input step on
  placement wires (57.8 ps worst), and ``make route`` admits them by count.
  The own clock-slew check reads every pin within 56.1 ps on extracted
  wires. The clock pin of bank 0 reads 60.0 ps at SS in the flow's
  extraction and 55.9 ps in the own check, and its buffer stands halfway to
  a feed 65 um away (*Kowmung-CTE design review*, section 11, L1 and L2).
* The enable flops of the level 1 and level 2 gates are not clocked early.
  Their ``wake`` paths bind, and they meet timing (+68.1 ps, and +225.1 ps
  from flop to gate; specification 5.1).
* ``u_regs.u_config_gate.test_enable`` stuck at 1 survives at the release
  bars, which count the design's own bench only (29 of 30), as in every
  release; the gate probe bench catches it. The decap change's new loads
  held at 1 are release 1.3's function, so such mutants would survive
  (review case U5). None was drawn in S029.
* The review of the layout (section 11 of the design review) left minor
  cases L3 to L9, L14, L15, L17, L18 and L20 open, each with its proposed
  fix.
* The notes of release 1.3 gave the nine upsized tree drivers as the cause
  of its 121.5 ps skew. The cause was one register group gate hung on a
  leaf 100.9 ps later (specification 2.4).
* SRAM timing and power rest on typical-only abstract views and are
  estimates, as in every release.
