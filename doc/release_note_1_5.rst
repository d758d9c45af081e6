.. ============================================================================
.. release_note_1_5.rst : release 1.5 of the block
.. ============================================================================

=======================
Kowmung-CTE release 1.5
=======================

1 Release
=========

Release 1.5 of ``cte`` is release 1.4 with five repairs of its function and
the timing of the reset pins in ``shift``, laid out again at ``clk`` 0.800
ns in release 1.0's outline, pins, pin order and bump pattern. Its
registers, ``ID`` (0x43544503) and ports are release 1.4's. The layout is
R039, built by ``make`` from commit 238a122 and later.

Release 1.5 is signed off at commit 30e5c9c. Its record run S032 (``make
THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
238a122, 01:10 to 02:15 UTC on 2026-12-28) rebuilt R039 and ended in
``SIGNOFF PASS`` for ``cte-fast``: 29 checks passed, with bench 16 of 16,
goals 13 of 13 and faults 29 of 29, and every own check passed. Its release
run S033 (``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` in a clean
clone of 30e5c9c, 02:15 to 03:00 UTC for the sign-off command) rebuilt the
same layout and ended in ``SIGNOFF PASS`` at the release bars, with record
38 of 38 and mutants 29 of 30 (``u_regs.u_config_gate.test_enable`` stuck at
1 survives, as in every release). Every own check passed, and its final DEF
and GDS equal S032's and the hand-off's.

2 Note for software
===================

* ``TIMEOUT`` 0 gives a reassembly timeout of 65,536 ticks. In release 1.4
  it freed every context in the cycle it was allocated, so no fragmented
  frame was reassembled.
* A ``TICK_DIV`` of 1 is counted like any other value. In release 1.4 a
  context that was open when ``TICK_DIV`` became 1, or that opened up to
  about 150 cycles after, never timed out, and an MBIST started then never
  ended. While ``TICK_DIV`` is 1 and a context is open, ``STATUS`` bit 1
  reads 1 (*Kowmung-CTE interface*, section 5.2).
* An MBIST start with live reassembly contexts frees them and counts them
  in ``REASM_FLUSH`` at every ``TICK_DIV``. In release 1.4, at
  ``TICK_DIV`` 5 or less, the drain waited until the contexts timed out
  and counted them in ``REASM_TIMEOUT``.
* After a reset of both domains, register accesses are refused with
  ``apb_pslverr`` for up to nine ``pclk`` periods from the later rise, also
  where ``presetn`` rises first (interface 5.1). Bring-up waits that long
  (*Kowmung-CTE integration notes*, section 6). This is release 1.4's
  behaviour, now stated.
* Everything else that software sees is release 1.4's.

3 Changes from release 1.4
==========================

The changes are given in the next table. *Kowmung-CTE block
specification*, section 9.6, gives each with its cause.

================================ =============================================
Change                           Effect
================================ =============================================
expired flag of a context loads  ``TIMEOUT`` 0 counts 65,536 ticks
0 at allocation
reassembly awake while a context every tick counted at ``TICK_DIV`` 1
is open and ``TICK_DIV`` is 1
MBIST drain reads the            the drain ends at every ``TICK_DIV`` with
reassembly's ``busy`` flag       live contexts
readout queue of                 mixed decap traffic reaches 1,000 beats per
``REASM_CONTEXTS + 3`` entries   1,000 cycles in both orders at 12 to 18
                                 contexts (948.5 at 13 in one order)
encap acceptance from an         back-to-back 60-byte frames keep
estimate of the output beats     ``encap_out`` busy (889 beats per 1,000
                                 cycles), latency 9 cycles
reset pins timed in ``shift`` as hold checked from both pins in ``shift``,
tester inputs; own check         the closure of the handshake ports bounded
``reset_ports``                  through the synchronizer's clear arc
================================ =============================================

The documents also state what release 1.4 did and had left open: the
refusal after both resets, the launch of an access in the last period of
a refusal, an answer completed at a core reset, the decap latencies of
whole and reassembled frames, short packets, unused
register bits, the ``irq`` delay, other ``TABLE_CMD`` values and the
orders of the mixed workloads (interface sections 4, 5, 6, 8 and 9;
specification 2.3 and 5.5).

4 Deliverables
==============

The hand-off is written by ``make handoff`` into ``build/flow/handoff/``
with the files of release 1.4, from the layout R039. *Kowmung-CTE
integration notes*, section 16, gives what the chip must know of release
1.5: the clock latencies, the reset pins in ``shift``, the closure of the
handshake ports, the new scan chains and the power and IR drop of the three
workloads. Scan patterns must be generated again. ``make THREADS=4
handoff`` ran on R039 in S032's clone (02:15 to 02:59 UTC), and every view
check passed: 6 stand-alone mode and corner constraint files, 24 model arcs
against the layout and an abstract of 774 pins. At 1.25 times full-load
power the own IR analysis reads VDD 1.45% and VSS 1.78% (limit 3%).

5 Figures
=========

The figures of S032 are given in the next table beside release 1.4's
record run S029.

================================ ================ ================== ==================
Target                           Limit            Release 1.5 (S032) Release 1.4 (S029)
================================ ================ ================== ==================
clk period, func and mbist       <= 0.800 ns      0.800 ns           0.800 ns
setup at SS, every mode          no miss          +37.2 ps           +40.5 ps
hold at FF, every mode (goal)    >= +10 ps        +13.5 ps           +13.4 ps
full-load power (goal)           <= 26.0 mW       25.68 mW           25.10 mW
IR drop at full load (goal)      <= 2.0%          1.51%              1.30%
clk skew at SS (goal)            <= 70 ps         40.1 ps            39.8 ps
port skew                        reported         26.4 ps            23.5 ps
idle, partial of full (own)      <= 15%, <= 40%   7.7%, 24.1%        6.7%, 23.1%
partial spread evenly (own)      <= 40%           32.3%              31.2%
clock-tree slew (own)            60 ps            49.3 ps at SS      56.1 ps at SS
reset to handshake ports (own)   <= 440 ps        357.2 ps at SS     403.0 ps (R032)
clock gating, SLVT (own)         92%, 32%         98.32%, 10.06%     98.30%, 9.74%
throughput, mixed decap          >= 990           1,000, 1,000       1,000, 997
back-to-back 60-byte encap       >= 990           1,000              889
encap latency                    <= 11 cycles     9                  9
coverage, lines and branches     >= 90%           99.6%, 99.1%       99.6%, 99.1%
faults of the project            each caught      29 of 29           22 of 22
synthesized, placed cells        reported         51,275, 61,523     50,846, 61,138
================================ ================ ================== ==================

The mixed decap figure is now the lowest of five workloads and orders, and
release 1.4's figure was an average. The 60-byte figure of release 1.4 is
that of the new run on its RTL (commit 4f47103).

6 Open items
============

* The review of the repairs (*Kowmung-CTE design review*, section 12)
  leaves cases K2, K3, K6, K9, K10 and E1 without a test: the outcomes of
  requests that meet and of other header lengths, the queue's spare
  entries, and a hold of ``encap_out`` just before an acceptance.
* The unit bench of ``cte_reasm`` fails at 18 contexts, as it did before the
  repairs. The planted fault of the readout queue is caught at 12 and 13
  contexts only.
* Release 1.4's open items stand (*Kowmung-CTE release 1.4*, section 6).
* SRAM timing and power rest on typical-only abstract views and are
  estimates, as in every release.
