.. ============================================================================
.. clock_path_transition.rst : clock-path transition limit, run R012
.. ============================================================================

====================================
R012 Clock-path transition limit
====================================

Run R012 (commit fc49f31) is the layout with a clock-path transition
limit of 60 ps in every mode's constraints (*Kowmung-CTE block
specification*, section 2.4) and a tree built to meet it. It was made with
``make THREADS=4 signoff-layout`` in its own build folder and measured with
the own check ``make check-clock-slew`` and with ``signoff run --only`` for
``slack,electrical``, ``clocks`` and ``sdc``. The reference is the layout
scripts of R008 rebuilt in the same folder at commit 1e3b70f, which gave
R008's routed slacks (+103.6 ps setup at SS, +11.2 ps hold at FF). The own
check was run on that reference with the same limit.

1 The pclk trunk
================

On the reference the check read 72.5 ps at SS, 70.4 ps at TT and 70.2 ps at
FF at ``clkbuf_leaf_0_pclk/A``, the first leaf buffer of the ``pclk``
trunk, and 63.0 ps at SS at ``clkbuf_1_0__f_pclk/A`` below it. The net into
that leaf buffer has one driver and one load. The tree builder put the root
buffer (BUFx24) beside the ``pclk`` pin at x = 273 um, and the leaf buffer
137 um west of it beside the APB registers, with no cell between. The
extracted net holds 1.76 kOhm and 21.6 fF, and the root buffer's own edge is
12 ps, so nearly all of the 70 ps is wire. It reads the same at every corner
for that reason.

Bounding the builder's distance between buffers did not shorten that way.
With ``-distance_between_buffers`` at 80, 60 and 40 um it still bridged the
banks with legs of 72 to 81 um, because the banks between the pin and the
APB registers have no rows to stand on. At 60 um the worst leg, 76 um from a
BUFx12f, read 56.2 ps at SS on the check's parasitics and 60.4 ps on those
that sign-off extracted. The tree script now gives every ``pclk`` buffer
that drives a load more than 50 um away a BUFx16f. A BUFx24 there read
43.5 ps too, but its width crowded the bank channel and the global route
overflowed in two gcell edges.

2 Clock gates and the leaf aim
==============================

With a limit in the SDC the tree builder took its leaf aim from it
(46.2 ps in place of the libraries' 37.5 ps), which loosened the leaves;
``-max_slew 37.5`` keeps the earlier aim (register clock pins 37.6 ps at SS
against 45.8 ps without it). One level 3 gate, an ICGx1 in RVT driving the
root buffer of its gated tree, then read 61.9 ps at SS after routing, while
the flow's placement estimate had it at 59.5 ps. Repair after the tree does
not act on clock nets: with a test limit of 45 ps the timer listed over 100
clock pins against it, and ``repair_design`` changed none of them. Every
gate whose output reads over 54 ps at SS before repair now takes the SLVT
flavour of the same cell (one gate in R012). After repair the flow
reports the slew limits at both corners (``slew_violators_slow`` and
``_fast`` in ``cts.txt``, 0 and 0).

3 Results
=========

The figures before and after are compared in the next table. Slews are the
greater of rise and fall from the own check; all three modes gave the same
figures.

=================================== ================== ==================
Figure                              R008 scripts       R012
=================================== ================== ==================
pclk trunk, worst pin at SS         72.5 ps            43.9 ps
pclk trunk, worst pin at TT, FF     70.4, 70.2 ps      40.1, 38.9 ps
clk tree, worst pin at SS           53.3 ps            49.4 ps
register clock pins, SS and TT      46.1, 32.1 ps      37.6, 26.4 ps
pins over 60 ps (all corners)       4 in each mode     0
clk insertion delay at SS (tree)    352 to 367 ps      394 to 416 ps
setup at SS, hold at FF (flow)      +103.6, +11.2 ps   +50.5, +11.4 ps
setup, hold (sign-off)              +110.8, +10.9 ps   +59.8, +10.6 ps
clock-pin slew at TT (sign-off)     32.1 ps            27.6 ps
clock skew, port skew (sign-off)    27.2, 19.7 ps      34.0, 17.2 ps
overflow, router violations         0, 0               0, 0
=================================== ================== ==================

The sign-off figures before are those of S006 on R008, but for the clock
skew, which is R007's. On R012 ``signoff run --only slack,electrical``
passed (19 of 19 electrical items, 63 of 63 slack items), and so did
``--only clocks`` (24 of 24 items) and ``--only sdc`` (33 of 33 items). Its electrical item reads the SDC's ``set_max_transition
-clock_path`` but did not judge clock pins against it: its ``max_slew``
report names only a data pin against 320 ps, and OpenROAD's
``report_check_types`` gave no clock pin with a test limit of 40 ps where
the check reads 49 ps. The own check is therefore the only measure of the
limit.

The setup slack after routing moved between +50 and +105 ps among trees of
nearly the same form, because repair at global route acts only below its
10 ps margin. The worst paths of R012 are sums and counters of
``u_encap_frag`` and ``u_encap_header``. Of 14 tree settings tried, 9
overflowed the global route in one or two gcell edges at the south edge,
beside banks 1 and 2, where the read data of banks 0 and 1 crosses to the
east channel and the ``pclk`` trunk runs too. The bounds and sizes above
were chosen for the slews; between choices that met them equally (buffer
distances of 40 to 90 um, BUFx16f or BUFx24 on the legs) the one that
routed was kept. That spot stays open for placement.

4 The check
===========

``make check-clock-slew`` on R012 read 32,942 ``clk`` pins and 181
``pclk`` pins in each corner and mode, of which 18,239 and 92 are register
and SRAM clock pins:

.. code-block:: text

   PASS clock_slew: SS worst 49.4 ps (clk, func) of 60; FF worst 38.9 ps (pclk, func) of 60; TT worst 40.1 ps (pclk, func) of 60; none over

With the limit set to 40 ps in a copy of the constraints (the last case of
``make check-failing-runs``, run alone) it failed as it must:

.. code-block:: text

   FAIL clock_slew: SS worst 49.4 ps (clk, func) of 40; FF worst 38.9 ps (pclk, func) of 40; TT worst 40.1 ps (pclk, func) of 40; 1119 pins over

A copy of the final DEF with one ``clk`` leaf buffer swapped to a BUFx2 was
tried first. The check failed on it too, but because extraction could not
join the routed wire to the new cell's pins, not on a slew, so it was not
kept as the faulty input.

The check's parasitics read lower than sign-off's on long wires. On the
layout with the 60 um buffer distance alone, the worst ``pclk`` leg read
56.2 ps with the check's parasitics and 60.4 ps with the SPEF that sign-off
had extracted, so a wire-driven pin within about 7% of the limit on the
check can be over it on sign-off's wires. On R012 the worst pin keeps
10.6 ps and the worst ``pclk`` leg 16.1 ps.

Not run: the full ``make signoff`` and the other own checks on this layout;
the other cases of ``make check-failing-runs``; RC-best and RC-worst
variants, because the kit has one set of extraction rules.
