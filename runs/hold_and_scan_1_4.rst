.. ============================================================================
.. hold_and_scan_1_4.rst : scan chains by clock gate and hold buffers, 1.25 GHz
.. ============================================================================

=====================================================
Release 1.4: scan chains by clock gate and hold cells
=====================================================

The 1.25 GHz layout stitches its scan chains by clock gate and repairs hold
to the margin and no further. Release 1.2's layout R024 held 8,530 hold
buffers, 12.7% of its placed cells (*R024 hold buffers*): 6,002 on scan
links that change clock gate and 1,763 on chains that start at an input
port. The layout of this record holds 1,705, against a limit of 3,500. The
clock tree and the power grid are those of commit 71c6007. Both are being
reworked, and the hold count follows the tree.

1 Runs
======

Every run used the 0.800 ns synthesis of commit 71c6007 (50,879 cells) and
its floorplan, and ``make THREADS=4`` with the target named. The next table
gives the runs. The commit is the one whose flow files the run read.

==== ======= =================== =========================
Run  Commit  Command             Content
==== ======= =================== =========================
base 71c6007 ``groute``          chains in 20 um bands and
                                 repair as in R024
A    097d202 ``place``, ``cts``, chains by clock gate,
             ``groute``          repair as in R024
B    a87306c ``groute``          A, with repair on global
                                 routes to the margin
C    a87306c ``routed-timing``   B, detailed route, hold
                                 ECO at FF, routed timing
D    2f3f99a ``routed-timing``   C, with the hold ECO at
                                 FF and SS
==== ======= =================== =========================

Runs A to D share one placement and one clock tree, so they differ only in
the stages named. The base run copied A's synthesis and floorplan and ran
placement, tree and global route with the flow of 71c6007. The hold cells
were counted with ``scripts/hold_cell_report.py``, which now also reads the
netlist of the tree or global-route stage without power (``make
hold-cell-report-cts``, ``make hold-cell-report-groute``). In that mode
it stopped with a message, as it must, on run D's final netlist without
the hold ECO list and on ``--no-power`` given with a power report. R024's figures
are those of *R024 hold buffers* unless a line of this record gives its
own source. Timing in sections 4 and 5 was read in layout-tool sessions of the
flow's own two-corner set-up on the databases named, with the kit's
extraction rules on routed databases.

2 Scan chains by clock gate
===========================

``stitch_scan_chains`` in ``flow/scan.tcl`` runs after global placement.
It groups the scan flops by the last clock gate on their clock path, or by
clock port where there is none, so that every flop of a group follows the
last one. The groups are taken in a serpentine over 20 um bands of their
centres. Each group is walked by nearest neighbour from the point where
the previous group ended. The ``clk`` order is then cut into chains 0 to
14 of equal length, and chain 15 holds the 90 ``pclk`` flops. A group cut
at a chain end leaves one chain and starts the next, with no link between
gates. The rule that no chain ends on a synchronizer's first stage is kept.

The chains of run A are 1,245 or 1,246 flops long (chain 15: 90). The
placement log reads ``scan groups 638, links that change gate 635``. The
next table compares the chains at the global-route stage.

============================================ ========== ========== ========
Figure                                       R024       base       A
============================================ ========== ========== ========
links between flops that change clock gate   14,356     14,470     635
hold cells on those links                    6,002 (1)  6,654      97 (2)
hold cells on every scan link                6,025 (1)  6,696      118 (2)
flop-to-flop scan wire, placed (um)          n/a        105,855    58,699
============================================ ========== ========== ========

(1) final layout, hold ECO included. (2) clock tree stage. Under run D's
final netlist the links that change gate carry 143 cells on 134 links, and
all scan links 175.

``make check-floorplan``, ``make check-scan-shift`` on the placed netlist
(``PASS scan_shift: 16 of 16 chains shift (18779 flops, 64 spare flops left
out)``), the same check on run D's final netlist, and the scan parts of
``make check-failing-runs`` passed on run A's placement. The failing runs
were made with the target's own commands: the copy whose gates take
``scan_en`` shifted, the chain with a skipped flop failed (``15 of 16
chains shift``), and a renamed spare flop failed both the floorplan check
(``FAIL each of the 18780 scan flops is in exactly one chain``) and the
scan shift check (``1 scan flops outside every chain``).

3 Input-port hold cells of R024
===============================

3.1 The path
------------

An input port is timed from a register at the mean clock arrival of the
port registers (``at_mean_arrival``), with a minimum input delay of 0,
which the limits fix. For hold, the data leaves that reference register's
clock arrival at its early derate and is captured at the capturing
register's arrival at its late derate, so 5% OCV acts on both insertion
delays and no common path is credited. The worst path from
``decap_in_tdata[5]`` on R024's final database (extracted, FF, ``func``)
shows every term:

.. code-block:: text

      Cap   Slew  Delay   Time   Description
             7.2    0.2  247.7 ^ u_decap_ingress.meta_q[43]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                    0.0  247.7 v input external delay
      0.8    6.8    0.7  248.4 v decap_in_tdata[5] (in)
      0.5    4.6   12.0  260.3 v hold10206/Y (BUFx2_ASAP7_75t_R)
      0.5    4.8   11.3  271.6 v hold10207/Y (BUFx2_ASAP7_75t_R)
      0.5    4.6   11.3  282.9 v hold10208/Y (BUFx2_ASAP7_75t_R)
      0.5    6.4   15.9  298.9 v hold13114/Y (BUFx4_ASAP7_75t_R)
      0.6    6.6   16.5  315.4 v hold13115/Y (BUFx4_ASAP7_75t_R)
     13.5   30.1   16.2  331.5 v input5809/Y (BUFx3_ASAP7_75t_R)
            41.1    9.1  340.7 v u_decap_ingress.fifo_q[3][5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
             9.8    0.8  289.4 ^ u_decap_ingress.fifo_q[3][5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                    8.0  297.4   clock uncertainty
                    0.0  297.4   clock reconvergence pessimism
                   -1.0  296.4   library hold time
                          44.3   slack (MET)

The reference register is clocked at 247.7 ps early (260.7 ps nominal) and
the capturing one at 289.4 ps late (275.6 ps nominal). Of the 41.7 ps
between them, 26.8 ps is OCV and 14.9 ps is the later arrival of the
capturing register. With 8 ps of uncertainty the path needs 48.7 ps of
data delay. The port, its input buffer and the wire give 26.0 ps and five
hold cells 67.0 ps, so 44.3 ps are left where 10 ps is the goal. The
lines between the two clock pins are left out above.

3.2 Over every port endpoint
----------------------------

The next table splits the worst path of each of the 1,691 endpoints
reached from the data inputs (APB and stream, worst path per endpoint) on
the same database. Need is the delay that hold cells must add for 10 ps of
slack.

================== ===== ===== ==== =========== ==== ==== ===== ===== =====
Port               Ends  Skew  OCV  Uncertainty Path Need Cells Hold  Slack
                                    and hold                    delay
================== ===== ===== ==== =========== ==== ==== ===== ===== =====
``decap_in_tdata`` 1,152 +13.1 26.7 8.3         20.2 37.9 4.43  74.0  46.1
``encap_in_tdata`` 368   +7.0  26.4 9.6         24.6 28.3 4.05  66.3  48.0
``apb_pwdata``     32    +7.2  24.9 6.7         29.3 19.5 2.44  41.6  32.1
every endpoint     1,691 +10.1 26.5 8.3         24.4 30.5 n/a   68.2  47.7
================== ===== ===== ==== =========== ==== ==== ===== ===== =====

Times are in ps. Skew is the capturing register's nominal arrival less the
reference's. The worst endpoint of all keeps 16.0 ps. The need is real:
OCV on about 265 ps of insertion delay alone takes 26.5 ps, which the
minimum input delay of 0 does not cover, and the port registers of
``decap_in`` sit behind three gate levels and are clocked 13 ps after the
mean. But the cells give more than twice the need: the worst endpoint of a
bit keeps 41.6 ps on average for ``decap_in_tdata`` and 42.9 ps for
``encap_in_tdata``.

3.3 Where the cells came from
-----------------------------

The repairs number their cells in order, so the counts of the logs give
the repair of each of R024's cells. The tree stage placed ``hold8141`` to
``hold12860``. The higher numbers follow in runs of 193, 2,317, 760 and
314 cells, which are the counts of the four repairs in the global-route
log. The next table gives the cells on chains from input ports by the
repair that placed them.

======================================================== ===== ===========
Repair                                                   All   From input
                                                               ports
======================================================== ===== ===========
tree stage, margin 14 ps on placement estimates          4,720 1,080
global route, within setup repair                        193   89
global route, ``func``, margin 14 ps                     2,317 311
global route, ports with 12 ps off their minimum delay   760   274
global route, ``shift``                                  314   9
hold ECO                                                 226   0
all                                                      8,530 1,763
======================================================== ===== ===========

Two things in the global-route stage added delay that no endpoint needed.
The layout tool's hold repair, left to its defaults, also pads ends that
already meet the margin (``-hold_missed_only`` turns that off). In a
session of the global-route stage's commands on run A's tree, the
``func`` repair placed 849 cells with padding and 79 without, for
the same worst slack of +14.0 ps. The mean worst slack of the 331 input
ports went from 17.6 ps to 30.7 ps with padding and to 19.0 ps without.
The second port repair then aimed at 26 ps and took that mean from 30.7 to
42.8 ps in the same session. It was added after release 1.0, which had no
hold ECO, because routing moved the ports' mean arrival and sign-off read
3.0 ps on an APB input where the flow had left 12 ps. The hold ECO of
``flow/hold_eco.tcl`` now reads the port budgets from the extracted mean
arrival and buffers every endpoint under 15 ps, so that repair only adds.

The reference register was also chosen before the wires were estimated,
because the mode file is read when the design is opened. On R024's
tree-stage database it was clocked 2.9 ps before the one chosen on the
placement estimate. The global-route stage now reads the mode file again
on its routes.

4 Fix and result
================

``flow/groute.tcl`` repairs hold in ``func`` and ``shift`` with
``-hold_missed_only``, drops the second port repair and its setting, and
reads the mode file again after the first route. ``flow/hold_eco.tcl``
reads both corners: run C, with the ECO at FF alone, left a crossing from
``clk`` to ``pclk`` in ``shift`` at -5.4 ps at SS, which had read +18.3 ps
on global routes:

.. code-block:: text

   Startpoint: u_apb.busy_c$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_apb.u_sync_to_pclk.meta[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by pclk)
                      399.5  399.5   clock network delay (propagated)
                      484.9  484.9   clock network delay (propagated)
                              -5.4   slack (VIOLATED)

On extracted wires the ``clk`` tree came out 30 ps faster at SS than on
global routes and the ``pclk`` tree 7 ps. Run D gave 32 of its 113 ECO
buffers to such endpoints at SS. The next table gives the hold cells on
chains from input ports.

===================================== ====== ====== ====== ======
Stage                                 R024   base   B      D
===================================== ====== ====== ====== ======
tree stage                            1,080  1,310  1,027  1,027
global route                          683    461    105    105
hold ECO                              0      n/a    n/a    31
all                                   1,763  1,771  1,132  1,163
===================================== ====== ====== ====== ======

Base and B are counted at global route. On run D's final database the 1,691
port endpoints keep +27.5 ps on average (R024: +47.7 ps) and +15.2 ps at
the worst (R024: +16.0 ps), and the worst endpoint of a ``decap_in_tdata``
bit keeps +22.7 ps on average (R024: +41.6 ps). The same split as in
section 3.2 gives OCV 27.1 ps, skew +7.9 ps, path 25.1 ps, a need of
28.1 ps and 45.5 ps of hold delay. The 1,027 tree-stage cells are the need
as seen on placement estimates: a trial of ``flow/cts.tcl`` with
``-hold_missed_only`` placed 1,319 hold cells instead of 1,353 and left
1,131 port cells at global route, so padding is not their cause there.

5 Hold buffers against R024
===========================

The next table gives the hold cells of the hold-cell report by stage.

=================== ====== ====== ====== ======
Stage               R024   base   B      D
=================== ====== ====== ====== ======
tree stage          4,720  5,678  1,397  1,397
global route        3,584  3,565  195    195
hold ECO            226    n/a    n/a    113
all                 8,530  9,243  1,592  1,705
share of cells      12.7%  13.6%  2.6%   2.8%
=================== ====== ====== ====== ======

Run A's tree stage placed 1,426 cells, 29 of which the global-route stage
removed. Run A's own global-route stage, with the repair of R024, added
1,466 (68, 840, 394 and 179 by its log). Run D's 1,705 cells are 172 on
scan links, 1,314 at register D pins, 186 mixed, 20 at logic inputs and 13
on ``scan_en``. By start they are 1,163 from input ports, 283 from
registers and 259 from logic cells.

Run D's power check (``make check-power`` on the final netlist and DEF,
572 s) passed, with 20.74 mW of standard-cell power at full load, and the
hold-cell report then read the power of the cells. The next table gives it
in mW, with R024's from *R024 hold buffers*. Both come from the bench's
windows at the grade's own clock, so R024's are at 1.1 GHz.

========================== ====== ====== ======= ======
Hold cells                 Full   Idle   Partial Even
========================== ====== ====== ======= ======
R024, 8,530 cells          1.2507 0.0026 0.1637  0.2123
run D, 1,705 cells         0.5865 0.0003 0.0684  0.0947
run D, 1,163 port cells    0.5198 0.0002 0.0674  0.0936
run D, share of cell power 2.8%   0.0%   1.4%    1.2%
========================== ====== ====== ======= ======

Run D's routed timing is given in the next table, in ps, from ``make
routed-timing``. The router reported no violation.

===== =========== ========== ==========
Mode  Setup at SS Hold at FF Hold at SS
===== =========== ========== ==========
func  +30.9       +15.0      +34.0
mbist +30.9       +15.0      +34.0
shift +91.8       +15.0      +19.0
===== =========== ========== ==========

At global route run B read +29.6 ps of setup, +7.5 ps of hold after its
last full route, and no overflow. The base run read +33.9 ps and +12.4 ps.
The hold ECO of run D started from +4.6 ps at FF and -5.4 ps at SS in
``shift``, buffered 113 endpoints and routed 227 nets again. Every short
endpoint had the setup slack to take its buffer.

6 Order by clock arrival
========================

On run A's tree, the arrivals at FF of two flops joined by a link between
gates differ by under 5 ps in 565 of the 635 links. In run D, 20% of those
565 are buffered, against 0.1% of the links within a gate at the same
difference.
What sets their need is where their clock paths part, since only the
common part is credited against OCV. The next table sorts run D's links
by that point, read from the clock cells of the netlist.

================================ ===== ======== =====
Clock paths part                 Links Buffered Cells
================================ ===== ======== =====
below one gate (same gate)       3,070 11       11
below a common unit gate         572   106      106
below a common root gate only    28    15       16
above every gate                 35    13       21
================================ ===== ======== =====

Links within a gate count here only where their two flops hang on
different clock nets.

A trial reordered the gate groups of each chain by falling mean arrival at
FF on run A's tree, removed the 115 hold cells on scan links and ran the
global-route stage of run B. Links between gates then took 12 hold cells,
but the first flop of each chain was now its latest group, and the
``scan_in`` links took 28. Hold cells at global route fell from 1,592 to
1,484, and all standard cells only from 60,298 to 60,226, because the scan
wire at global route grew from 59,424 to 75,895 um and the repair
buffered the long links, which the flow session times at the ``clk``
period (global route began at -333.9 ps of setup). The trial was not
adopted. It also needs a chain list written after the tree for the checks
of the final netlist.

7 Open items
============

These were not done or not checked:

- Order by clock arrival. An order that keeps each chain's walk and sorts
  only the groups under one unit gate, with the latest group away from
  ``scan_in``, was not tried. Its gain is bounded by the 143 cells on links
  between gates (section 2), less what the trial of section 6 lost to
  longer scan wire. It needs the new tree.
- The tree decides the rest of the port cells. OCV on about 270 ps of
  insertion delay takes 27 ps at every port endpoint, and the
  ``decap_in`` registers are clocked 11 ps after the mean. An earlier
  arrival of the input port registers, or a shorter insertion delay, would
  cut the tree-stage cells.
- The figures rest on the clock tree of 71c6007, which is being rebuilt,
  and the count must be read again on the new tree.
- The remaining input-port cells take 0.52 mW of the hold cells' 0.59 mW
  at full load, nearly all on ``decap_in_tdata`` and ``encap_in_tdata``.
- No sign-off run was completed. ``signoff run signoff/cte_fast.toml
  --early build/flow/place/cte.def`` on run
  A's placement passed its placement item (taps) and was stopped by a
  20-minute time limit in its timing items, on a machine loaded about
  three times over. Hold at FF and SS is the flow's own extraction, which
  read up to 3.4 ps above sign-off at the bank pins in S019.
- The runs have no rows in the run table.
