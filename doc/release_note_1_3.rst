.. ============================================================================
.. release_note_1_3.rst : release 1.3 of the block
.. ============================================================================

==============================
Kowmung-CTE release 1.3
==============================

1 Release
=========

Release 1.3 of ``cte`` adds clear-on-read counters to release 1.2 and reads
0x43544503 in ``ID``. It is a metal-only change: every cell, filler and
decap cell of release 1.2's layout R024 keeps its place and size, and M8,
M9 and the vias that reach them are unchanged. Nine spare cells and 27 nets
on M1 to M7 carry the change (layout R026).

Release 1.3 is signed off by the release run S023 (``make THREADS=8
signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 9fe66a4, 04:08
to 05:37 UTC on 2026-12-27). It rebuilt R024 with release 1.2's figures
and ended in ``SIGNOFF PASS`` for ``cte`` and ``cte-metal``. S024 (``make
THREADS=8 signoff SIGNOFF_FLAGS=--release`` in a second clean clone of
commit d7c6c72, 05:37 to 07:19 UTC) gave ``SIGNOFF PASS`` for both at the
release bars, with the record item 33 of 33 for each and every own check
passed. At those bars 29 of 30 mutants are killed in both configurations,
and ``u_regs.u_config_gate.test_enable`` stuck at 1 survives, as in
releases 1.0 and 1.2.

2 Note for software
===================

``CTRL`` bit 2, ``CLEAR_ON_READ``, is 0 after ``rst_n``. While it is 0,
counters behave exactly as in releases 1.0 to 1.2: a read returns the value
and a write clears the counter. While it is 1, a read of a counter also
clears it, at the same ``clk`` edge at which the read takes the value, so
software that reads a counter at intervals and adds the values read gets
every event once. An event at that edge is left in the counter for the next
read, and a count carried between the two 16-bit halves at that edge is part
of the value read (*Kowmung-CTE interface*, sections 5.3 and 9).

The following points need care.

* A read that ``presetn`` abandons can still clear its counter, by the same
  launch-edge rule as a write, and its value is then lost (interface 8.2).
  Software that resets the APB side while counters are being read with the
  bit at 1 must accept that loss.
* A counter at 0xFFFFFFFF stops and drops events until it is cleared. With
  the bit at 1 a full counter returns 0xFFFFFFFF once and starts again from
  0.
* The words 0x238 and 0x23C read 0 and neither a write nor a read of them
  clears anything.
* The bit is not changed by ``presetn``, an MBIST start or any other
  register write. Software that runs on release 1.2 never sets it, reads it
  as 0 and sees no change apart from ``ID``.

3 Changes from release 1.2
==========================

The changes are given in the next table. *Kowmung-CTE block
specification*, sections 6.1 and 9.4, gives each in full.

============================== ==============================================
Change                         Implementation
============================== ==============================================
``CTRL`` bit 2                 spare scan flop ``spare_r2c2_sdfh_1`` on the
                               ``config_clk`` leaf ``clknet_leaf_10__020192_``,
                               in scan chain 6 between ``nexthop_q[125]``
                               and ``nexthop_q[535]``, with three spare gates
                               for its next value
counter clear on a read        two spare gates feed
                               ``!(stage1_q && (write_q || clear_on_read_q))``
                               into the two OR2 cells that form the counter
                               clear term
read-back of bit 2             two spare gates on the input of the last gate
                               of ``misc_value[2]``
``ID`` 0x43544503              one spare NAND2 on ``misc_value[0]``
============================== ==============================================

4 Deliverables
==============

The hand-off is written by ``make eco-handoff`` into ``build/eco/handoff/``
with the files of release 1.2 (*Kowmung-CTE release 1.2*, section 3), from
the layout R026. Its spare list marks the nine used spares. ``make
THREADS=6 eco-handoff`` ran in the clone of the release run after S023
(05:53 to 06:31 UTC). Its view checks passed: 6 stand-alone mode and corner
constraint files, 24 model arcs against the layout and an abstract of 774
pins. At 1.25 times full-load power the own IR analysis reads VDD 2.23% and
VSS 2.28% (limit 3%). The power and IR drop of the three workloads equal
release 1.2's (*Kowmung-CTE integration notes*, section 14).

Scan chain 6 holds the new flop and is one flop longer (1,247), so its
output inverts the pattern shifted in. Scan patterns must be generated
again from release 1.3's netlist.

5 Figures of the release run
============================

The figures of S023 for ``cte-metal`` and its own checks are given in the
next table, beside release 1.2's release run S020. The call of S023 had an
emptied environment without ``FLOW_HOME``, so the own power and clock-slew
checks could not run and failed for both configurations; run again in the
same clone with ``FLOW_HOME`` set, both passed with the figures below.

================================ ================ ================== ==================
Target                           Limit            Release 1.3 (S023) Release 1.2 (S020)
================================ ================ ================== ==================
cells added, removed, moved,     0 each           0, 0, 0, 0         -
resized (goal)
nets rerouted                    reported         28                 -
frozen items                     unchanged        13 of 13           -
full-load power (goal)           <= 26.0 mW       22.404 mW          22.404 mW
clock power                      reported         8.18 mW            8.18 mW
IR drop at full load (goal)      <= 2.0%          1.88% / 1.91%      1.88% / 1.91%
hold at FF, every mode (goal)    >= +10 ps        +13.0 ps           +13.0 ps
setup at SS, all modes           no miss          +57.5 ps           +57.5 ps
clock skew, port skew            reported         121.5 ps, 96.8 ps  121.4 ps, 96.9 ps
clock-pin slew at TT             60 ps            37.3 ps            37.3 ps
placed cells                     reported         67,177             67,177
faults of the change             each caught      8 of 8             -
equivalence, RTL, gate sim       pass             6/6, 7/7, 24/24    6/6, 7/7, 24/24
coverage, mutants (extra bench)  as release 1.2   99.6/99.1%, 30/30  99.6/99.1%, 30/30
idle, partial of full (own)      <= 15%, <= 40%   6.9%, 24.8%        6.9%, 24.8%
partial spread evenly (own)      <= 40%           39.8% (7.839 mW)   39.8%
clock-tree slew (own)            60 ps            52.5 ps at SS      52.5 ps at SS
clock gating (own)               >= 92%           98.30% of 18,783   98.30% of 18,782
scan shift (own)                 every chain      16 of 16           16 of 16
spares (own)                     spec 6.1         9 used, 375        384, 30.7 um
                                                  unused, 30.7 um
================================ ================ ================== ==================

The evenly spread window of the change equals release 1.2's to the
microwatt (7.839 mW of 19.692 mW). The bench's power windows leave
``CLEAR_ON_READ`` at 0, so the new logic hardly switches there; the new
flop's clock pin is one more load on a gated leaf.

6 Open items
============

The items below are open or thin in release 1.3.

* The clock tree is release 1.2's. Nine tree drivers upsized after the
  tree was balanced keep the clock skew at 121.5 ps and the port skew at
  96.8 ps, and the worst IR drop pin on the root buffer
  ``clkbuf_0__020700_``. A metal-only change cannot resize them; the next
  layout is to size tree inputs before balancing (*Kowmung-CTE block
  specification*, section 2.4).
* R024's 8,304 repair hold buffers stand (*R024 hold buffers: endpoints,
  clock gates and scan links*); stitching the chains by clock gate is left
  to the next layout.
* The evenly spread window reads 39.8% of full load against 40%.
* The equivalence tool's own runs on the changed netlist ended
  inconclusive, so equivalence rests on sign-off's ``equiv`` and ``rtl``
  items.
* No window is given for ``presetn`` falling just before the launch edge
  of a clear-on-read read (review case Q9); it is not tested.
* 375 spares remain; cluster ``r2c2`` has used its AOI22 and OAI22 and can
  no longer build a multiplexer (review case Q10).
* SRAM timing and power rest on typical-only abstract views and are
  estimates, as in every release.
