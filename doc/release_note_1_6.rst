.. ============================================================================
.. release_note_1_6.rst : release 1.6 of the block
.. ============================================================================

=======================
Kowmung-CTE release 1.6
=======================

1 Release
=========

Release 1.6 of ``cte`` is release 1.5 with one repair of the decap unit
enables, laid out again at ``clk`` 0.800 ns in release 1.0's outline, pins,
pin order and bump pattern. Its registers, ``ID`` (0x43544503) and ports
are release 1.5's. The layout is R043, built by ``make`` from commit
3c6b4dc and later.

Release 1.6 is signed off at commit 2f800ba by its release run S040
(``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` in a clean clone of
2f800ba, from 07:56 UTC on 2026-12-28, the sign-off command's verdict at
08:49). It rebuilt R043 and ended in ``SIGNOFF PASS`` at the release bars,
with 30 checks passed, record 43 of 43, faults 30 of 30 and mutants 29 of
30, and every own check passed. The figures are those of the record run
S039 (``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 3c6b4dc, 07:10 to 07:55 UTC), which rebuilt the same layout and
passed every check but one: its faults check could not copy the project for
lack of disk space. Every own check of S039 passed.

2 Note for software and the fabric
==================================

* ``decap_in`` takes one beat per cycle also where whole packets come
  right behind fragments with no idle cycle. Release 1.5 lost a cycle for
  each whole frame right behind a fragment or a stored whole frame, which
  only an idle input cycle made up, so such traffic back to back fell to 933
  beats per 1,000 cycles in the worst case measured (pairs of an 8-byte
  first fragment and a 150-byte whole packet). This is an erratum of
  releases 1.4 and 1.5.
* A whole frame leaves ``decap_out`` 14 cycles after its first beat is
  taken, also right behind a fragment (15 in releases 1.4 and 1.5, and up to
  19 behind such traffic back to back). The latencies of *Kowmung-CTE block
  specification*, section 5.5, are release 1.3's again.
* Everything else that software and the fabric see is release 1.5's.

3 Change from release 1.5
=========================

The change is given in the next table. *Kowmung-CTE block specification*,
section 9.7, gives it with its cause.

================================ =============================================
Change                           Effect
================================ =============================================
the forward terms ``frag_soon``  ``decap_in`` keeps one beat per cycle with
and ``pass_soon`` also read the  whole packets right behind fragments; a whole
route that a whole frame's first frame after a fragment leaves after 14 cycles
beat takes as it loads
every input port buffer kept     no input port meets logic without a buffer
from the placement repair        (layout only)
hold ECO margin of 25 ps at      hold at FF kept at the bank pins and on
macro pins and on paths from     clock crossings in ``shift``, where sign-off
another clock                    read up to 9.3 ps below the flow (layout
                                 only)
================================ =============================================

4 Deliverables
==============

The hand-off is written by ``make handoff`` into ``build/flow/handoff/``
with the files of release 1.5, from the layout R043. *Kowmung-CTE
integration notes*, section 17, gives what the chip must know of release
1.6: the clock latencies, the new scan chains and the power and IR drop of
the three workloads. Scan patterns must be generated again. ``make
THREADS=4 handoff`` ran on R043 in the working build, whose final DEF
equals S039's (07:10 to 08:01 UTC), and every view check passed: 6
stand-alone mode and corner constraint files, 24 model arcs against the
layout and an abstract of 774 pins. At 1.25 times full-load power the own
IR analysis reads VDD 1.38% and VSS 1.57% (limit 3%).

5 Figures
=========

The figures of S039 are given in the next table beside release 1.5's
record run S032.

================================ ================ ================== ==================
Target                           Limit            Release 1.6 (S039) Release 1.5 (S032)
================================ ================ ================== ==================
clk period, func and mbist       <= 0.800 ns      0.800 ns           0.800 ns
setup at SS, every mode          no miss          +57.2 ps           +37.2 ps
hold at FF, every mode (goal)    >= +10 ps        +13.9 ps           +13.5 ps
full-load power (goal)           <= 26.0 mW       25.74 mW           25.68 mW
IR drop at full load (goal)      <= 2.0%          1.34%              1.51%
clk skew at SS (goal)            <= 70 ps         66.5 ps            40.1 ps
port skew                        reported         36.8 ps            26.4 ps
idle, partial of full (own)      <= 15%, <= 40%   7.1%, 23.8%        7.7%, 24.1%
partial spread evenly (own)      <= 40%           32.2%              32.3%
clock-tree slew (own)            60 ps            51.0 ps at SS      49.3 ps at SS
reset to handshake ports (own)   <= 440 ps        362.3 ps at SS     357.2 ps at SS
clock gating, SLVT (own)         92%, 32%         98.32%, 9.32%      98.32%, 10.06%
throughput, mixed decap          >= 990           1,000, 1,000       1,000, 1,000
encap latency                    <= 11 cycles     9                  9
coverage, lines and branches     >= 90%           99.6%, 99.1%       99.6%, 99.1%
faults of the project            each caught      30 of 30 (S040)    29 of 29
synthesized, placed cells        reported         51,244, 61,833     51,275, 61,523
================================ ================ ================== ==================

The mixed decap figure is the lowest of nine workloads and orders in
release 1.6 and of five in release 1.5. On release 1.5's RTL the new
workloads read 933 to 983.

6 Open items
============

* A first beat held in the ingress output register whose route turns
  straight at the end of a hold of ``decap_out`` can find the conversion
  unit closed and is taken a cycle later (*Kowmung-CTE design review*,
  section 13, case F1). No test bounds a forward term for a frame's later
  beats (case F5).
* Behind a run of packets with few idle cycles no decap latency bound is
  derived. The probes saw at most 16 cycles for a whole frame.
* ``clk`` skew at SS reads 66.5 ps, 3.5 ps under the grade's goal, against
  40.1 ps in release 1.5; the rise was not analysed.
* Release 1.5's open items stand (*Kowmung-CTE release 1.5*, section 6).
* SRAM timing and power rest on typical-only abstract views and are
  estimates, as in every release.
