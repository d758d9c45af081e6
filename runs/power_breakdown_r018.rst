.. ============================================================================
.. power_breakdown_r018.rst : where the power of release 1.1 goes
.. ============================================================================

=====================================================
R018 power breakdown: clock tree, registers and logic
=====================================================

1 Method
========

Release 1.1's layout R018 draws 27.25 mW of standard cells at full load in
the power check (30.00 mW in sign-off S014 with the SRAM estimate). Release
1.2 must bring that to 26.0 mW and hold the evenly spread partial load to
40% of full load, so the power of R018 was split by place in the clock tree
and by kind.

The power check (``scripts/check_power.py``) was run on R018's final
netlist and DEF (``build/eco/final/`` of the release build, commit 49b0173)
with ``--jobs 4``. The full, idle and partial dumps were those of S014's own
power check, passed in with ``--activity``, and the check matched each one
to its bench window. The even window was simulated here. The check wrote
one instance report per window, and ``make power-breakdown`` then read the
netlist, the DEF, the four instance reports and the four dumps
(``scripts/power_breakdown.py``, about two minutes with four jobs). All
figures below come from these two runs on R018.

The clock tree is traced from ``clk`` and ``pclk``. Level 1 gates are
``u_gate_encap`` and ``u_gate_decap``, level 2 the unit gates behind them,
and level 3 every other gate, which holds one register group (the two gates
of ``u_regs`` and the gates that synthesis inferred). A buffer belongs to the
place below the nearest gate above it. The register clock pins are the
flops' internal power, which the power report books under Sequential. The
duty of a gate is the share of ``clk`` cycles in which its output rises in
the dump.

2 Power by kind
===============

Standard-cell power of R018 by kind is given in the next table, in mW. The
SRAM estimate is the stated power at full enable (4 mW per 256x256, 1.2 mW
per 256x64) times the share of cycles with ``ce_in`` high at the clock
edge. It is 0.22 mW below sign-off's 2.65 mW, whose method was not compared.

========================== ======= ======= ======= =======
Kind                       full    idle    partial even
========================== ======= ======= ======= =======
clock tree                 15.532  0.911   4.233   8.832
register clock pins        5.485   0.382   1.310   1.812
register outputs           0.665   0.002   0.119   0.127
logic                      5.247   0.005   0.776   0.974
leakage                    0.324   0.359   0.349   0.345
standard cells             27.252  1.658   6.786   12.090
SRAM estimate              2.428   0.000   0.504   0.630
========================== ======= ======= ======= =======

The clock, counted from the trunk to the register clock pins, is 21.02 mW
of the 27.25 mW at full load (77%) and 10.64 of 12.09 mW in the even window
(88%). Of the 5.49 mW of register clock pins at full load, 3.60 mW is the
cost of the clock edge alone, measured on flops of the same cell whose
output never changed in the window. The rest is data switching inside the
flops.

3 Clock power by place
======================

The clock power of each place in the tree is given in the next table, in
mW, summed over both clocks.

======================== ======= ======= ======= =======
Place                    full    idle    partial even
======================== ======= ======= ======= =======
trunk, above level 1     0.864   0.864   0.864   0.864
level 1 gates            0.007   0.002   0.003   0.004
between level 1 and 2    0.103   0.000   0.015   0.038
level 2 gates            0.021   0.000   0.004   0.009
between level 2 and 3    8.851   0.000   2.229   6.054
level 3 gates            2.431   0.045   0.601   1.308
below level 3            3.255   0.000   0.517   0.555
register clock pins      5.485   0.382   1.310   1.812
all                      21.017  1.293   5.543   10.644
======================== ======= ======= ======= =======

At full load the clock splits by direction as given in the next table, in
mW. The ``clk`` column holds the trunk and everything on ``clk`` that no
level 1 gate passes. Places of less than 0.11 mW are left out.

======================== ======= ======= ======= =======
Place                    encap   decap   clk     pclk
======================== ======= ======= ======= =======
trunk, above level 1     0.000   0.000   0.812   0.052
between level 2 and 3    2.696   6.155   0.000   0.000
level 3 gates            0.705   1.680   0.044   0.001
below level 3            1.159   2.080   0.017   0.000
register clock pins      1.842   3.225   0.406   0.012
all places               6.482   13.190  1.279   0.065
======================== ======= ======= ======= =======

The largest single place is the distribution from the unit gates to the
2,971 level 3 gates, 8.85 mW at full load and 6.05 mW in the even window.
It has 682 buffers (205 BUFx12f, 380 BUFx6f, 92 BUFx8 and 5 BUFx24) and
drives a gate clock pin for every four to seven flops.

4 Buffers and gates
===================

The clock buffers are given by place and size in the next table, with
their power in mW (internal, switching and leakage).

===================== ======= ====== ======= ======= ======= =======
Place                 Cell    Count  full    idle    partial even
===================== ======= ====== ======= ======= ======= =======
trunk                 all     123    0.867   0.867   0.867   0.867
between level 1 and 2 all     9      0.104   0.000   0.015   0.039
between level 2 and 3 BUFx12f 205    4.200   0.017   1.385   3.808
between level 2 and 3 BUFx6f  380    3.573   0.015   0.824   2.143
between level 2 and 3 BUFx8   92     0.950   0.004   0.029   0.066
between level 2 and 3 BUFx24  5      0.146   0.001   0.021   0.062
below level 3         BUFx24  963    1.299   0.137   0.325   0.343
below level 3         BUFx6f  2,695  2.145   0.110   0.427   0.447
below level 3         other   64     0.044   0.004   0.013   0.012
all buffers                   4,536  13.329  1.156   3.906   7.787
===================== ======= ====== ======= ======= ======= =======

The gates are given by sink count in the next table. A sink is a flop,
macro or gate below the gate, before the next gate. Power is that of the
gates and the buffers below them, in mW.

======== ====== ======== ====== ======= ======= ======= =======
Sinks    Gates  Buffers  BUFx24 full    idle    partial even
======== ====== ======== ====== ======= ======= ======= =======
2 to 3   132    6        1      0.114   0.003   0.046   0.112
4 to 7   2,839  3,663    961    5.933   0.328   1.368   2.073
33 to 64 2      48       2      0.313   0.003   0.003   0.003
65 up    8      696      5      8.600   0.039   2.267   6.092
======== ====== ======== ====== ======= ======= ======= =======

No gate has one sink or 8 to 32, and none has no sink. The ten gates of 33
sinks and more are the eight unit gates and the two gates of ``u_regs``.
The level 1 gates have 3 (decap) and 5 (encap) sinks, their unit gates and
enable flops.

The level 3 gates are given by duty in the next table, with the power of
gates and buffers below them in mW for the full and even windows.

=========== ===== ======= ===== =======
Duty        full  full mW even  even mW
=========== ===== ======= ===== =======
0           594   0.352   1,799 0.676
0 to 1%     1,473 0.980   600   0.397
1 to 5%     182   0.174   304   0.345
5 to 10%    211   0.495   69    0.146
10 to 25%   92    0.274   198   0.583
25 to 50%   69    0.455   0     0.000
50 to 75%   350   3.229   0     0.000
75 to 99.9% 0     0.000   1     0.003
=========== ===== ======= ===== =======

The level 1 and 2 gates pass the clock in the share of cycles given in the
next table.

================================ ======= ======= ======= =======
Gate                             full    idle    partial even
================================ ======= ======= ======= =======
``u_gate_encap``, 4 of its units 100.0%  0.0%    0.0%    0.0%
``u_gate_tunnel_read``           4.4%    0.0%    0.0%    0.0%
``u_gate_decap``                 100.0%  0.0%    39.4%   98.7%
``u_gate_decap_ingress``         100.0%  0.0%    27.0%   97.0%
``u_gate_reasm``                 100.0%  0.0%    38.6%   98.7%
``u_gate_decap_convert``         100.0%  0.0%    39.4%   98.7%
================================ ======= ======= ======= =======

5 The even window
=================

The even window reads 12.09 mW, 44.4% of full load, and the power check now
fails on it:

.. code-block:: text

   even     partial        404   18584   20000     12.090     1.947     0.996     9.147    12.983     44.4%    40%     FAIL

   even window: 44.4% of full load, above its limit of 40%

Release 1.0's hand-off read the same 44.4% on R013. The gapped partial
window reads 24.9% over the same span. With beats spread one in 5.6 cycles the
decap root and unit gates stay open in 97 to 98.7% of cycles, against 27 to
39% with gaps, so the distribution between level 2 and 3 costs 6.05 mW
against 2.23 mW. The level 3 gates are open far less (1,799 of them never),
so most of that distribution drives gate clock pins whose gates stay shut.

In ``u_reasm`` one level 3 gate opens in 98.7% of even cycles: the one of
``free_ctx``, which loads whenever any context is free, although its value
seldom changes. Because a level 3 gate opens in every cycle, ``u_reasm``
always has a use for its unit clock as the enables stand. A flop of the
unit changes or one of its banks is enabled in only 7,916 of the 19,746
cycles that the unit gate passes.

6 Levers
========

The estimated saving of four changes to the clock tree is given in the next
table, in mW of standard-cell power, each taken alone on R018's activity.

============================================= ======= ======= ======= =======
Change                                        full    idle    partial even
============================================= ======= ======= ======= =======
(a) no buffers below gates of <= 16 sinks     3.403   0.248   0.750   0.787
(b) decap gates shut, as the enables stand    0.645   0.000   0.114   0.825
(b) decap gates shut, when no flop changes    0.752   0.000   0.748   4.200
(c) BUFx24 roots to BUFx6f                    0.977   0.098   0.244   0.282
(c) after (a)                                 0.066   0.001   0.015   0.040
(d) clock buffers that drive no sink          0.000   0.000   0.000   0.000
============================================= ======= ======= ======= =======

(a) 2,317 level 3 gates of 2 to 7 sinks have buffers below them. Removing
those buffers saves their whole power (3.468 mW at full load). The gate
then drives its flops over a new net, whose switching is estimated from a
fit over the 6,397 leaf nets of the tree: 0.235 fJ per sink and 0.060 fJ
per um of the spanning tree over gate and flops, per cycle. The gate's old
output net is no longer driven. The gate's own internal energy of an open
cycle was fitted for the gates that drive flops today (1.34 fJ) and for
those that drive a buffer (1.64 fJ), and the difference is taken in. The
new nets add 0.065 mW at full load. The slew at the flops and the skew of
the unbuffered gates were not estimated, and an ICGx1 driving seven flops
may need a larger gate cell.

(b) The first row closes a decap level 1 or 2 gate in each cycle in which
no level 3 gate below it opens and no flop directly below it changes or
macro is enabled. The second row closes it in each cycle in which no flop
anywhere below it changes and no macro is enabled, which is the bound that
an enable could reach. The saving per closed cycle is the gate's stage
(its output net and the buffers down to the next gates) less the energy of
its clock input, plus the clock edges of the flops directly below it and,
in the second row, of the level 3 gates that opened needlessly. In the even
window the second row saves 3.37 mW in ``u_reasm`` alone (11,830 cycles),
0.42 mW in ``u_decap_ingress`` and 0.41 mW in ``u_decap_convert``. The
first row saves nothing in ``u_reasm`` because of ``free_ctx``.

(c) 969 BUFx24 are driven straight by a gate. Each is replaced by a BUFx6f
of the median internal energy of the BUFx6f below level 3 (3.88 fJ per
cycle) and leakage, and the gate net loses 1.25 fF of input pin (0.61 fJ
per cycle at 0.7 V). The higher load on the smaller root and its slower
output were not estimated. Lever (a) removes most of these roots, so after
(a) the lever saves only 0.07 mW at full load.

(d) Every clock buffer of R018 drives at least one sink, in the netlist and
in the DEF, so there is nothing to remove.

The levers overlap and do not add exactly. Together, (a), the second row of
(b) and (c) after (a) come to about 4.2 mW at full load, just over the
4.0 mW that release 1.2 needs, and about 5.0 mW in the even window, which
would bring that window to about 7.1 mW, 31% of the reduced full load.

7 Checks of the scripts and not done
====================================

Each of these inputs made ``scripts/power_breakdown.py`` fail, and ``make
power-breakdown-failing-runs`` runs the first two:

- an instance report with one line deleted (``1 instances of the netlist
  have no power``);
- an instance report with one line given an extra word (``unparsed line``);
- the instance report of an earlier ECO build, not R018 (``instance eco_414
  is not in the netlist``);
- release 1.0's DEF with R018's netlist (``component ... does not match
  the netlist``);
- a dump with one gate net renamed (``1 nets are not in the dump``).

A lever that cannot be estimated is listed with its reason and named on
the first line of the report: with the idle window alone, (a) and (c) read
``not estimated`` because no clock buffer below level 3 toggles. The
breakdown's own check that its parts add to the cells' power was not seen
to fail, nor were its checks of the clock tree's structure.

For the power check, the even window judged on the gapped partial dump
passed at 24.9%, and on its own dump failed at 44.4%, as shown above. The
new failing run of ``make check-failing-runs`` ties the enables of the four
decap level 1 and 2 gates high. On R018 it failed with idle at 35.4%,
partial at 43.6% and even at 44.8% of full load.

Not done or weak:

- R018 already fails the even window, so the new failing run of ``make
  check-failing-runs`` (decap level 1 and 2 gate enables tied high) cannot
  show on R018 that the fault alone makes the check fail.
- The existing failing run of the power check (full-load dump swapped for
  the idle one) fails because the dump's span does not match the full-load
  window, before any ratio is judged.
- The register clock pins hold all internal power of the flops. The clock
  edge share of it rests on flops whose output never changed in the window.
- The estimates use the typical corner's power only. None of them was tried
  in a layout, and no timing, slew or IR effect was estimated.
- Glitch power is not in the power reports, and 8.8 to 11.7% of the changes
  in the dumps are to or from an unknown value.
