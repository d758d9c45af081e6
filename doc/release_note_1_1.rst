.. ============================================================================
.. release_note_1_1.rst : release 1.1 of the block
.. ============================================================================

==============================
Kowmung-CTE release 1.1
==============================

1 Release
=========

Release 1.1 of ``cte`` takes the outer IPv4 DSCP of every encap packet from
a map that software programs, one 6-bit value for each of the eight user
priorities. It is made as an ECO on the routed database of release 1.0, so
release 1.0's ports, pins, outline, placement and clock tree stand
unchanged. It was signed off by run S014, one ``make THREADS=8 eco-signoff
SIGNOFF_FLAGS=--record`` at commit 49b0173 in a clean clone with an empty
``build/`` (13:42 to 14:14 UTC on 2026-12-26), with the verdict
``SIGNOFF PASS`` for ``cte-eco`` and every own check passed. The same clone
had first run ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` at commit
bc429cd, which signed off release 1.0 again (S011) and an earlier ECO layout
(S012); release 1.0's inputs are the same at both commits (*Kowmung-CTE
runs*, record of R014 to R018). The layout of release 1.1 is R018.

2 Changes from release 1.0
==========================

The changes seen at the ports and registers are listed in the next table.
*Kowmung-CTE interface* gives each in full.

================================ ============================== ==============================
Item                             Release 1.0                    Release 1.1
================================ ============================== ==============================
outer IPv4 TOS                   ``priority << 5``              ``DSCP_MAP[priority] << 2``
``DSCP_MAP0``, ``DSCP_MAP1``     read 0, writes ignored         RW, reset 0x18100800 and
(0x034, 0x038)                                                  0x38302820 (DSCP 8 x priority)
``ID`` (0x000)                   0x43544501                     0x43544502
first frame after an idle        checksum of the earlier        checksum of the new values
``SRC_IP`` or ``TTL`` change     values
hold at FF, every mode           +3.0 ps                        +11.4 ps
scan chain 2                     1,242 flops                    1,292 flops (50 new)
================================ ============================== ==============================

A block whose map is never written sends release 1.0's packets byte for
byte. Software tells the releases apart by ``ID``.

3 Deliverables
==============

The hand-off of release 1.1 is written by ``make eco-handoff`` into
``build/eco/handoff/`` with the same files and checks as release 1.0's
(*Kowmung-CTE release 1.0*, section 2), from the layout in
``build/eco/final/`` and the sign-off outputs in ``build/signoff/cte-eco/``.
The RTL and bench of release 1.1 are ``eco/rtl.patch`` and ``eco/tb.patch``
applied to ``rtl/`` and ``tb/`` (``make eco-source``), described by
``eco/design.json``. ``make THREADS=8 eco-handoff`` ran in the clone of the
release run after S014 and took 27 minutes. Its view checks passed: the
stand-alone constraints of 6 mode and corner files, 24 model arcs against
the layout and an abstract of 774 pins. The power and IR drop of the three
workloads are given in the next table. SRAM power is an estimate.

========= ========= ========= ========= ======== ======== ========
Workload  Cells     SRAMs     Total     Of full  IR VDD   IR VSS
========= ========= ========= ========= ======== ======== ========
idle      1.658 mW  0.000 mW  1.658 mW  6.1%     0.83%    0.88%
partial   6.786 mW  0.504 mW  7.290 mW  24.9%    0.85%    0.91%
full      27.252 mW 2.428 mW  29.680 mW 100%     2.12%    2.13%
========= ========= ========= ========= ======== ======== ========

At 1.25 times full-load power the own IR analysis reads VDD 2.64% and VSS
2.66% (limit 3%). The partial load spread evenly reads 44.4% of full load,
as in release 1.0, which is not the specification's case.

4 Figures of the release run
============================

The figures of S014 and its own checks are given in the next table.

============================== ================ ===============================
Target                         Limit            Release run S014
============================== ================ ===============================
setup at SS, all modes         no miss          +50.0 ps
hold at FF, every mode         >= +10 ps (ECO)  +11.4 ps
cells added by the ECO         <= 2,080 (ECO)   1,396
port skew, clk / pclk          within limits    9.7 / 38.4 ps
clock-pin slew at TT           60 ps            29.3 ps
clock-tree slew, every pin     60 ps            56.7 ps at SS (own check)
encap, decap throughput        >= 990 / 1,000   1,000 and 1,000 beats
mixed decap throughput         >= 990 / 1,000   999 beats
encap latency                  <= 11 cycles     9 cycles
SLVT share                     <= 32%           9.89%
flops behind clock gates       >= 92%           98.30%
SRAM enables                   on access only   0 faults
full-load power                reported         30.00 mW, SRAMs 2.65 est.
idle, partial power            <= 15%, <= 40%   6.1% / 24.9%
IR drop at full, VDD / VSS     <= 2.4%          2.25% / 2.22%
DRC, LVS                       stock classes    pass, 0 router violations
coverage, lines / branches     90%              99.60% / 99.12%
mutants                        26 of 30         30 of 30
MBIST on the final netlist     passes           passes (gate simulation)
scan shift                     every chain      16 of 16 chains
die area                       60,920 to 60,922 60,921 um2
============================== ================ ===============================

The ECO's own figures (sign-off's ``frozen`` check and ``make eco-layout``)
are given in the next table.

============================== ===============
Figure                         S014
============================== ===============
cells added                    1,396
of them copied cones           632
of them repair                 765
cells removed (swept)          265
cells moved, resized           0, 0
nets with new wiring           2,993
============================== ===============

5 Open items
============

No limit and no goal is missed, and ``signoff/pending`` is empty. The items
below are open or thin.

* The changed registers are listed by hand from the RTL change
  (``eco/changed_registers.txt``); sign-off's ``equiv`` and ``rtl`` checks
  prove the result. An equivalence run meant to find them ended without a
  verdict.
* Hold at FF is +11.4 ps, 1.4 ps above the ECO's goal.
* The mutant draw has mutants in the two changed modules but none in the
  changed lines; the bench's run ``dscp`` failed on each of eight wrong
  copies of the patched RTL, which were not kept then. They were written
  again as sign-off faults (eight patches in ``tests/cases/faults/``) after the
  release, and each fails the bench.
* Software must change ``SRC_MAC``, ``SRC_IP``, ``UDP_PORT``, ``TTL`` and
  ``NEXTHOP`` only while encap is idle (*Kowmung-CTE interface*, section
  5.2). The DSCP map may change at any time.
* ``STATUS`` bit 0 reads 1 for three cycles after any register write, which
  no APB read can see.
* The open items of release 1.0 that the ECO does not touch stand: the IR
  margin to the chip, the clock-tree slew of 56.7 ps of 60 at SS, partial
  load spread evenly, the mixed goal's range of contexts and the SRAM
  estimates (*Kowmung-CTE release 1.0*, section 4).

6 Erratum
=========

Release 1.0's layout (R013) holds the ``pclk`` leaf buffer
``clkbuf_leaf_0_pclk`` (``BUFx16f_ASAP7_75t_SL``), whose output net
``clknet_leaf_0_pclk`` has no load. The sweep of the release 1.1 ECO
removed every cell whose outputs drove nothing, so it took this buffer
together with the dead cells of the change. It is one of the 265 cells swept
in R018.

The ``[frozen]`` reason in the sign-off configuration of release 1.1
(``signoff/cte_eco.toml`` at commit 2870ccc) calls every swept cell the dead
cone of release 1.0, removed once its registers took the new cone. That is
not true of this buffer. It had no load before the ECO and lies in no cone
of a changed register. Read against R013's final netlist, it is the only
one of the 265 swept cells whose output had no load there. The other 264
were not traced to the changed registers one by one. Removing the buffer
changed no logic, and the figures of S014 were measured on R018 without it.

The own check ``make check-clock-sinks`` walks both clock trees from
``clk`` and ``pclk`` and fails on every clock buffer, inverter or gate whose
output has no load or whose subtree reaches no register or macro clock pin.
Its results on the two final netlists are given in the next table.

====================== ============ =========================================
Layout                 Clock cells  Result
====================== ============ =========================================
R013 (release 1.0)     7,518        fails: ``clkbuf_leaf_0_pclk`` has no load
R018 (release 1.1)     7,517        passes: every clock cell reaches a sink
====================== ============ =========================================

The clean-clone build of both releases gave the same results. Release 1.0
stays signed off with the buffer in place, and neither layout is changed.
