.. ============================================================================
.. release_note_1_2.rst : release 1.2 of the block
.. ============================================================================

==============================
Kowmung-CTE release 1.2
==============================

1 Release
=========

Release 1.2 of ``cte`` has the function, registers and ``ID`` of release
1.1 (0x43544502), laid out again from the RTL with a leaner clock network,
hold met at FF by the flow itself, and spare cells for later metal-only
changes. Software cannot tell it from release 1.1. Its release run S020 was
``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` at commit 3000f34 in a
clean clone with the locked files beside it (22:37 to 23:08 UTC on
2026-12-26, after a first call in the same clone had built the layout from
an empty ``build/``). It ended in ``SIGNOFF PASS`` with every goal met, and
every own check passed. The layout is R024: R023 with a hold ECO stage on
the extracted routed database (*Kowmung-CTE runs*, record of R019 to R024,
section 6). The earlier release run S019 on R023 had failed only the hold
goals, at +9.5 ps. S021, ``make THREADS=8 signoff SIGNOFF_FLAGS=--release``
in a second clean clone of commit 5349d81, rebuilt the same layout and
passed at the release bars with S020's figures apart from the mutant score.
At the release bars the clock gate probes of the extra bench do not count,
so 29 of 30 mutants are killed and ``u_regs.u_config_gate.test_enable``
stuck at 1 survives, as in release 1.0.

2 Changes from release 1.1
==========================

The changes are given in the next table. *Kowmung-CTE block
specification*, sections 5 and 6, gives each in full.

=================================== ======================== ========================
Item                                Release 1.1 (R018, S014) Release 1.2 (R024, S020)
=================================== ======================== ========================
sources                             release 1.0 with the     ``rtl/``, ``tb/`` hold the
                                    patches of ``eco/``      change
layout                              ECO on release 1.0       laid out again, release
                                                             1.0's outline and pins
level 3 clock gates                 2,971                    638
clock buffers                       4,517                    2,662
full-load power (sign-off)          30.00 mW                 22.40 mW
clock power (sign-off)              15.91 mW                 8.18 mW
IR drop at full load, VDD / VSS     2.25% / 2.22%            1.88% / 1.91%
partial load spread evenly          44.4% of full load       39.8% of full load
hold at FF, every mode              +11.4 ps (ECO repair)    +13.0 ps (flow)
spare cells                         none                     384 in 32 clusters
=================================== ======================== ========================

3 Deliverables
==============

The hand-off is written by ``make handoff`` into ``build/flow/handoff/``
with the files of release 1.0 (*Kowmung-CTE release 1.0*, section 2) and
the list of spare cells, ``cte_spare_cells.txt`` (*Kowmung-CTE integration
notes*, section 12). ``make THREADS=6 handoff`` ran in the clone of the release run after S020
(23:22 to 23:59 UTC, beside another sign-off run). Its view checks passed: the stand-alone constraints of
6 mode and corner files, 24 model arcs against the layout and an abstract of
774 pins. At 1.25 times full-load power the own IR analysis reads VDD 2.23%
and VSS 2.28% (limit 3%). The power and IR drop of the three
workloads are given in the next table. SRAM power is an estimate.

========= ========= ========= ========= ======== ======== ========
Workload  Cells     SRAMs     Total     Of full  IR VDD   IR VSS
========= ========= ========= ========= ======== ======== ========
idle      1.363 mW  0.000 mW  1.363 mW  6.9%     0.74%    0.80%
partial   4.874 mW  0.504 mW  5.378 mW  24.8%    0.79%    0.82%
full      19.692 mW 2.428 mW  22.120 mW 100%     1.78%    1.83%
========= ========= ========= ========= ======== ======== ========

4 Figures of the release run
============================

The figures of S020 and its own checks are given in the next table.

============================== ================ ===============================
Target                         Limit            Release run S020
============================== ================ ===============================
full-load power                <= 26.0 mW       22.40 mW, SRAMs 2.66 est.
IR drop at full, VDD / VSS     <= 2.0%          1.88% / 1.91%
clock power                    reported         8.18 mW (15.91 in S014)
idle, partial power            <= 15%, <= 40%   6.9% / 24.8% (own check)
partial spread evenly          <= 40%           39.8% (own check)
setup at SS, all modes         no miss          +57.5 ps
hold at FF, every mode         >= +10 ps        +13.0 ps
clock skew, port skew          within limits    121.4 ps, 96.9 ps
clock-pin slew at TT           60 ps            37.3 ps
clock-tree slew, every pin     60 ps            52.5 ps at SS (own check)
encap, decap throughput        >= 990 / 1,000   1,000 and 1,000 beats
mixed decap throughput         >= 990 / 1,000   999 beats
encap latency                  <= 11 cycles     9 cycles
SLVT share                     <= 32%           6.08%
flops behind clock gates       >= 92%           98.30%, three levels
SRAM enables                   on access only   0 faults
DRC, LVS                       stock classes    pass, 0 router violations
coverage, lines / branches     90%              99.60% / 99.12%
mutants                        85%, 70%         30 of 30, 20 of 20
faults of the project          each caught      13 of 13
MBIST on the final netlist     passes           passes (gate simulation)
scan shift                     every chain      16 of 16 chains
spare cells                    0.4% to 0.7%,    384, 0.52%, 30.7 um
                               within 40 um
outline, pins, pin order       release 1.0's    same (own check)
die area                       60,920 to 60,922 60,921 um2
============================== ================ ===============================

5 Releases 1.0 and 1.1 rebuilt
==============================

``make release-signoff RELEASE=1.1`` exports commit 2870ccc into
``build/releases/1.1/`` with the files then locked beside it (``rtl/``,
``constraints/`` and the limits) and runs that commit's own ``make
signoff``, which builds release 1.0 and then release 1.1 by the ECO stage.
It ran once from a clean clone of commit c2924d1 (runs S016 and S017) and
ended in ``SIGNOFF PASS`` for ``cte`` (30 items, faults 5 of 5) and for
``cte-eco`` (30 items), every own check passed, with the figures of S011
and S014 (*Kowmung-CTE runs*, record of R019 to R024, section 4).

6 Open items
============

The items below are open or thin in release 1.2.

* The upsizing of nine tree drivers raised sign-off's clock skew from 60.6
  ps (S018) to 121.4 ps and the port skew to 96.9 ps (S019, S020). Both pass
  their limits. It also raised the full-load power from 21.66 to 22.40 mW
  and put the worst IR drop (1.91% on ``VSS``) at an upsized root buffer,
  ``clkbuf_0__020700_``.
* Hold at FF keeps 3.0 ps over the goal (S020). The hold ECO stage's
  margin of 15 ps rests on the gap between the flow's extraction and
  sign-off seen on R023 (up to 3.4 ps at the bank pins); a larger gap
  elsewhere would not be seen before sign-off.
* The partial load spread evenly reads 39.8% of full load, 0.2 points under
  the limit. Closing the decap unit gates in cycles in which no register
  below changes would save up to 2.4 mW in that window (breakdown of R020)
  and needs RTL enables; it was not built.
* The review's cases P5 (the load bounds of the power windows) and P7 (IR
  drop while MBIST enables every macro) are not covered (*Kowmung-CTE design
  review*, section 7).
* No change has used a spare cell yet, and no stage of the flow reconnects
  spares; a metal-only change needs one.
* SRAM timing and power rest on typical-only abstract views and are
  estimates.
* The fault ``refusal_tail_short`` is caught only by the bench's map reads
  at the end of the reset window; no map write is set up there, and the
  bench is locked.
* The open items of release 1.0 that the new layout does not touch stand:
  the mixed decap goal holds for 12 to 18 reassembly contexts (the build has
  13).
