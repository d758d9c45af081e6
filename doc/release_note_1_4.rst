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

Release 1.4 is not signed off. Its sign-off run S026 (``make THREADS=8
signoff SIGNOFF_FLAGS=--record``, 12:25 to 13:23 UTC on 2026-12-27) ended in
``SIGNOFF OPEN`` for ``cte-fast``: 25 checks passed, with goals 13 of 13 and
faults 21 of 21, and every own check passed. Bench, coverage, mutants and
gate simulation stay open for one reason, which the design cannot remove.
The locked top bench's run ``resets`` drops ``rst_n`` 0.85 ns before a
``clk`` edge, a negative delay at 0.800 ns, so that run cannot complete
(``signoff/pending``). The configuration ``cte-fast-resets`` ran the same
checks with that run alone at 0.86 ns, and they passed: bench 16 of 16,
coverage 99.6% of lines and 99.1% of branches, mutants 29 of 30 with
control 20 of 20, and gate simulation 24 of 24. The release bars cannot be
reached while the run is open.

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
handoff`` ran on R032 after S026 (14:15 to 14:25 UTC), and every view check
passed: 6 stand-alone mode and corner constraint files, 24 model arcs
against the layout and an abstract of 774 pins. At 1.25 times full-load
power the own IR analysis reads VDD 1.56% and VSS 1.49% (limit 3%).

5 Figures
=========

The figures of S026 are given in the next table beside release 1.3's
release run S023.

================================ ================ ================== ==================
Target                           Limit            Release 1.4 (S026) Release 1.3 (S023)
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
hold cells (own report)          <= 3,500         2,436              8,530
throughput, mixed decap          >= 990           1,000, 997         1,000, 999
encap latency                    <= 11 cycles     9                  9
faults of the project            each caught      21 of 21           13 and 8 of 8
placed cells                     reported         61,138             67,177
================================ ================ ================== ==================

The bench's loads are defined per cycle, so its full load carries 113.6
Gb/s each way at 1.25 GHz, above the uplink's line rate, and power and IR
drop are pessimistic by up to about 14%.

6 Open items
============

* The locked bench's ``resets`` run cannot complete at 0.800 ns, so
  ``cte-fast`` ends in ``SIGNOFF OPEN`` and not ``SIGNOFF PASS`` (section
  1). The bench needs its offsets given as fractions of its period.
* 11 clock-tree nets stay over the 45 ps bound of the tree-input step on
  placement wires (57.8 ps worst). The own clock-slew check reads every pin
  within 56.1 ps on extracted wires. The clock pin of bank 0 reads 60.0 ps
  at SS in the flow's extraction and 55.9 ps in the own check, and its
  buffer stands halfway to a feed 65 um away (*Kowmung-CTE design review*,
  section 11, L1 and L2).
* The enable flops of the level 1 and level 2 gates are not clocked early.
  Their ``wake`` paths bind, and they meet timing (specification 5.1).
* The decap change's new loads held at 1 are release 1.3's function, so
  such mutants would survive (review case U5). None was drawn in S026.
* The review of the layout (section 11 of the design review) left minor
  cases L3 to L9, L14, L15, L17, L18 and L20 open, each with its proposed
  fix.
* The notes of release 1.3 gave the nine upsized tree drivers as the cause
  of its 121.5 ps skew. The cause was one register group gate hung on a
  leaf 100.9 ps later (specification 2.4).
* SRAM timing and power rest on typical-only abstract views and are
  estimates, as in every release.
