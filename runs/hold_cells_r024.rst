.. ============================================================================
.. hold_cells_r024.rst : the hold buffers of release 1.2's layout R024
.. ============================================================================

==============================================================
R024 hold buffers: endpoints, clock gates and scan links
==============================================================

This record is a measurement only. It reads the routed database of R024 as
the release run S020 built it, changes nothing in the layout, the flow or
the sign-off, and gives figures for the next layout to plan with.

1 Inputs and method
===================

The build read is that of S020, the clean clone of commit 3000f34 with its
own-check outputs (R024). Its final DEF has the
same SHA-256 as the project's ``build/flow/final/cte.def`` (39521b3b...),
and so do the final netlist, the CTS netlist, the hold ECO list and the
full-load instance report. The files read are:

- the final netlist ``flow/final/cte.v`` (226,979 instances);
- the per-instance power reports of the own power check,
  ``checks/power/instances_full.rpt`` (full load, the workload window of
  4,000 cycles) and ``instances_idle.rpt``, ``instances_partial.rpt`` and
  ``instances_even.rpt``;
- the hold ECO list ``flow/hold/hold_eco_cells.txt``;
- the CTS netlist ``flow/cts/cte.v``, to tell the two hold repairs apart;
- the leaf gate list ``flow/cts/leaf_gates.txt`` and the scan chain list
  ``flow/place/scan_chains.txt`` (R024 writes no ``scan_chains.txt`` in
  ``flow/final/``);
- the kit's LEF files, for pin directions.

The report was written by ``scripts/hold_cell_report.py`` (about 18 s, one
thread). ``make hold-cell-report`` (``mk/reports.mk``) runs it on
``build/`` and writes ``build/reports/hold_cells.txt``. For this record the
target was run with ``REPORT_FLOW`` and ``REPORT_POWER`` pointing at the
build above and ``REPORTS`` at a scratch folder. Every figure below comes
from that report, unless it is marked as read from a log or as an
estimate.

Hold cells are found by name. The layout tool's hold repair
(``repair_timing -hold``) names its buffers ``hold<n>``, and the hold ECO
stage (``flow/hold_eco.tcl``) renames each of its buffers ``hold_eco_<n>``.
The script checks that every such cell is a buffer and that the
``hold_eco_<n>`` cells of the netlist are exactly the 226 of the ECO list.
A ``hold<n>`` cell that is already in the CTS netlist was placed by the
repair in ``flow/cts.tcl``. The others were placed by the repair on global
routes in ``flow/groute.tcl``.

Each hold cell is followed forward to the pins its chain ends at (the
endpoints). The walk goes through further hold cells and through other
buffers and inverters, but only hold cells are counted. It is also followed
back to the register, macro, port, tie or logic cell that starts its chain
(the launch). The clock gate of a register or macro is the last clock gate
cell on its clock path. A flop with no gate on its path is marked with its
clock port and "no gate". A cell whose endpoints fall in more than one
class is counted as mixed. Where a cell feeds endpoints of several gate
pairs, its count and power are split evenly over its endpoint pins. Power
is the total column of the instance reports (internal, switching and
leakage, typical corner, no glitch).

2 Hold cells by stage
=====================

The next table gives the hold cells by the stage that placed them, with
their power in mW in the four windows of the own power check.

===================== ====== ======= ======= ======= =======
Stage                 Cells  Full    Idle    Partial Even
===================== ====== ======= ======= ======= =======
CTS repair            4,720  0.7878  0.0020  0.0948  0.1242
global-route repair   3,584  0.4590  0.0006  0.0680  0.0871
hold ECO              226    0.0039  0.0000  0.0009  0.0010
all hold cells        8,530  1.2507  0.0026  0.1637  0.2123
standard cells        67,177 19.692  1.363   4.874   7.839
share of cells        12.7%  6.4%    0.2%    3.4%    2.7%
===================== ====== ======= ======= ======= =======

Standard cells are every instance but filler, decap, tap cells and the ten
macros; these are the 67,177 placed cells of the release record. The 8,304
``hold<n>`` cells alone are 12.4% of them and take 1.2468 mW at full load,
which matches the 1.25 mW of the release record. All 8,530 are 12.7%. They
are 5,529 ``BUFx2_ASAP7_75t_R`` and 3,001 ``BUFx4_ASAP7_75t_R``. In the
idle window they draw only their leakage.

The 8,304 ``hold<n>`` cells did not all come from the repair on global
routes, as the release record says. 4,720 are already in the CTS netlist,
and none of those has gone from the final netlist. The logs agree. The CTS
log reports 85 hold buffers inserted within the setup repair and 4,635 by
the hold repair, 4,720 in all. The global-route log reports 193 within the
setup repair, then 2,317, 760 and 314 in the three hold repairs of
``flow/groute.tcl``, 3,584 in all. By their order in the script, the three
are ``func``, the input ports with 12 ps taken off their minimum delay, and
``shift``.

3 Cells and power by endpoint class
===================================

The next table gives the hold cells by the class of the endpoint pins that
their chain ends at, with their power in mW. The last two columns split the
mixed cells evenly over their endpoint pins.

============================== ====== ======= ====== ======= ====== ===== ============ ============
Endpoint class                 Cells  Full    Idle   Partial Even   Share Apportioned  Apportioned
                                                                          cells        full
============================== ====== ======= ====== ======= ====== ===== ============ ============
scan link (SI)                 6,006  0.2891  0.0021 0.0388  0.0414 23.1% 6,014.5      0.2894
register data (D)              2,066  0.7826  0.0004 0.1182  0.1630 62.6% 2,244.2      0.8661
macro input (SRAM ``wd_in``)   94     0.0243  0.0000 0.0048  0.0059 1.9%  94.0         0.0243
output port                    5      0.0030  0.0000 0.0000  0.0000 0.2%  5.5          0.0032
other: scan enable (SE)        22     0.0000  0.0000 0.0000  0.0000 0.0%  22.0         0.0000
other: logic gate input        47     0.0197  0.0000 0.0000  0.0000 1.6%  149.9        0.0676
mixed                          290    0.1319  0.0001 0.0020  0.0020 10.5% n/a          n/a
all                            8,530  1.2507  0.0026 0.1637  0.2123 100%  8,530.0      1.2507
============================== ====== ======= ====== ======= ====== ===== ============ ============

Share is the share of the hold cells' full-load power. Of the 290 mixed
cells, 271 reach a register D pin and a logic gate input, and 19 reach a
scan input together with another class. The logic gate inputs are mostly
``AO32x1`` (B1, A2, A3) and the E pins of ``AND5x1`` and ``OR5x1``. The
scan enable cells are 22 cells on the ``scan_en`` net and its buffer tree.
Each of the 19,416 SE pins of flops and gates lies behind 7 to 12 of them
(8 for 13,278 pins, 11 for 6,084). The macro inputs are the ``wd_in`` pins
of the four reassembly banks (``u_bank0`` 24, ``u_bank1`` 24, ``u_bank2``
55, ``u_bank3`` 52 pins).

The stages differ, as the next table shows in cells per class.

========================== ========== ============ ========
Endpoint class             CTS repair global-route hold ECO
                                      repair
========================== ========== ============ ========
scan link (SI)             3,433      2,351        222
register data (D)          1,066      998          2
macro input                20         72           2
output port                0          5            0
scan enable (SE)           11         11           0
logic gate input           36         11           0
mixed                      154        136          0
========================== ========== ============ ========

A first reading of the netlist had found 5,784 cells at scan inputs and
1,810 at register data pins. The script gives the same 5,784 when it
leaves out the hold ECO's 222 and follows hold cells only. It gives 2,064
``hold<n>`` cells at D pins, because it also follows chains through the
other buffers and inverters, which brings 254 more cells to a D pin.

The hold cells per endpoint pin are given in the next table. A cell shared
by several endpoints counts for each of them.

================= ====== ===== ===== ===== ===== ===== ===== ===========
Endpoint class    Pins   Mean  1     2     3     4     5     6 or more
================= ====== ===== ===== ===== ===== ===== ===== ===========
scan link (SI)    4,657  1.29  3,529 953   155   3     6     11
register data (D) 1,875  3.77  265   61    115   902   478   54
macro input       155    1.34  102   53    0     0     0     0
output port       6      1.00  6     0     0     0     0     0
logic gate input  395    1.83  166   169   30    21    9     0
================= ====== ===== ===== ===== ===== ===== ===== ===========

The 8,530 cells form 5,474 chains, each from one launch. 3,839 chains
have one cell, 1,025 have two, and 610 have three or more. 5,145 chains
end at a single pin.

4 Start of the chains
=====================

The next table gives the hold cells by what starts their chain, with their
power in mW.

=========== ====== ===== ======= ======= ======= =======
Start       Chains Cells Full    Idle    Partial Even
=========== ====== ===== ======= ======= ======= =======
register    4,860  6,305 0.3127  0.0022  0.0438  0.0464
input port  363    1,763 0.8083  0.0003  0.1126  0.1564
logic       251    462   0.1297  0.0001  0.0073  0.0095
=========== ====== ===== ======= ======= ======= =======

Chains from input ports hold 21% of the cells and 65% of the hold cells'
full-load power. Of their 1,763 cells, 1,441 end at D pins, 246 are mixed
D and logic inputs, 22 are on ``scan_en`` and 13 on ``scan_in``. The ports
with the most cells are given in the next table, with power in mW.

================== ==== ===== ========== ============ ======= =======
Port               Bits Cells CTS repair global-route Full    Even
                                         repair
================== ==== ===== ========== ============ ======= =======
``decap_in_tdata`` 128  819   486        333          0.4496  0.1560
``encap_in_tdata`` 128  671   433        238          0.3560  0.0001
``apb_pwdata``     28   78    50         28           0.0000  0.0000
``encap_in_tuser`` 12   60    43         17           0.0006  0.0000
``decap_in_tuser`` 12   47    24         23           0.0006  0.0002
``apb_paddr``      10   33    23         10           0.0000  0.0000
================== ==== ===== ========== ============ ======= =======

The two data buses alone have 1,490 cells and 0.806 mW at full load. Most
of their D endpoints lie behind four or five hold cells (902 D pins with
four, 478 with five). 1,080 of the 1,763 port cells were already placed by
the CTS repair, before the second port repair of ``flow/groute.tcl``.

Chains from logic cells (mostly ``AO32x1`` and ``AO21x1``) hold 462 cells.
Of these, 367 end at D pins and 94 at the ``wd_in`` pins of the reassembly
banks. Every scan-link chain starts at a register, a ``scan_in`` port or a
tie cell.

5 Launch and capture clock gates
================================

Cells are counted for a pair of the launch's gate and the capture's gate.
They are split evenly where a chain reaches several gates. There are 3,368
pairs. 11 cells have launch and capture on one gate, and the other 8,519
are between different gates, ports or logic. The 20 pairs with the most
cells are given in the next table, with full-load power in mW. A port
launch is named by its port, and "(logic)" is a logic start or a logic gate
endpoint.

========================== ================================ ===== ====== ========================
Launch                     Capture                          Cells Full   Endpoints
========================== ================================ ===== ====== ========================
port ``encap_in_tdata``    ``clockgate$_455``               130.8 0.0723 D
port ``encap_in_tdata``    ``clockgate$_459``               130.5 0.0628 D
port ``encap_in_tdata``    (logic)                          119.5 0.0618 logic gate inputs
(logic)                    ``pclk``, no gate                119.0 0.0000 D
port ``decap_in_tdata``    ``clockgate$_497``               118.8 0.0612 D
port ``encap_in_tdata``    ``clockgate$_456``               101.2 0.0553 D
port ``encap_in_tdata``    ``clockgate$_457``               100.7 0.0552 D
(logic)                    ``u_gate_reasm.u_icg``           95.0  0.0243 94 macro, 1 D
port ``decap_in_tdata``    ``clockgate$_498``               92.2  0.0445 D
port ``encap_in_tdata``    ``clockgate$_458``               88.3  0.0486 D
port ``apb_pwdata``        ``clockgate$_1``                 78.0  0.0000 D
(logic)                    ``clockgate$_462``               75.0  0.0371 D
(logic)                    ``clockgate$_461``               63.0  0.0304 D
(logic)                    ``clockgate$_460``               62.0  0.0278 D
port ``encap_in_tuser``    ``clockgate$_456``               60.0  0.0006 D
``clockgate$_12``          ``clockgate$_312``               52.0  0.0000 SI
``clockgate$_456``         ``clockgate$_19``                50.0  0.0001 46 D, 4 SI
port ``decap_in_tuser``    ``clockgate$_499``               47.0  0.0006 D
``clockgate$_1``           ``clockgate$_12``                41.0  0.0000 D
port ``decap_in_tdata``    ``clockgate$_505``               38.8  0.0173 D
other 3,348 pairs                                           6,867 0.6508
========================== ================================ ===== ====== ========================

Pairs with a clocked register or macro at both ends are spread thin. The
ten largest are given in the next table. Together, such pairs hold about
6,278 cells.

========================== ================================ ===== ====== ================
Launch                     Capture                          Cells Full   Endpoints
========================== ================================ ===== ====== ================
``clockgate$_12``          ``clockgate$_312``               52.0  0.0000 SI
``clockgate$_456``         ``clockgate$_19``                50.0  0.0001 46 D, 4 SI
``clockgate$_1``           ``clockgate$_12``                41.0  0.0000 D
``clockgate$_544``         ``u_gate_reasm.u_icg``           36.0  0.0128 SI
``clockgate$_6``           ``clockgate$_14``                36.0  0.0000 SI
``clockgate$_624``         ``u_regs.u_config_gate.u_icg``   32.0  0.0000 SI
``clk``, no gate           ``clockgate$_621``               28.0  0.0000 SI
``clk``, no gate           ``u_regs.u_config_gate.u_icg``   26.0  0.0011 SI
``clockgate$_488``         ``clockgate$_168``               24.5  0.0000 20 D, 4 SI
``clockgate$_455``         ``clockgate$_18``                23.5  0.0001 21 D, 2 SI
========================== ================================ ===== ====== ================

``clockgate$_312`` stands out. It is the one gate that ``flow/cts.tcl``
moved to another leaf. ``flow/cts/gate_clocks.txt`` gives +100.9 ps for
it: the new leaf's driver arrives that much later than the gate's clock pin
did before the move, at SS on placement estimates. The chains enter its 64 flops by 20 links, and 19 of them are
buffered with 120 cells, 6.3 a link. None of the 20 links that leave its
flops is buffered. This was read in a scratch run with the script's
functions and is not a section of the report.

6 Scan links
============

A scan link joins a scan flop's ``QN``, a ``scan_in`` port or a tie cell to
the next flop's SI pin. The 18,842 SI pins have 18,762 links from a flop,
16 from ``scan_in`` and 64 from tie cells (the spare flops). The links
between flops are exactly the 18,762 pairs of the placement stage's chain
list (15 ``clk`` chains of 1,245 or 1,246 flops and one ``pclk`` chain of
90). 6,025 hold cells lie on scan links, none of them shared by two links,
and they take 0.2896 mW at full load.

The next table gives the links by the clock gates of their two flops.
Buffered links have at least one hold cell. Cells per link are given over
all links and over the buffered ones, and power is at full load in mW.

======================== ====== ======== ===== ===== ======== ======== ======
Link                     Links  Buffered Share Cells Per link Per      Full
                                                              buffered
======================== ====== ======== ===== ===== ======== ======== ======
different gates          14,356 4,642    32.3% 6,002 0.42     1.29     0.2896
same gate                4,267  8        0.2%  8     0.00     1.00     0.0000
same clock port, no gate 139    2        1.4%  2     0.01     1.00     0.0000
from ``scan_in``         16     5        31.2% 13    0.81     2.60     0.0000
from a tie cell          64     0        0.0%  0     0.00     n/a      0.0000
all                      18,842 4,657    24.7% 6,025 0.32     1.29     0.2896
======================== ====== ======== ===== ===== ======== ======== ======

Links between two flops of one gate need hold cells almost never (8 of
4,267). 99.6% of the hold cells on scan links are on the 14,356 links that
change gate, three in four of all links. The 638 gates and ungated clock
ports of the scan flops are thus entered by the chains 22 times each on
average. The hold ECO's 222 scan-input buffers follow the same pattern: 220
are on links that change gate.

The clock net (the leaf) matters much less than the gate, as the next table
shows. It sorts the links between flops by clock net and by how each end is
clocked. "Direct" is a flop under a gate of the leaf gate list, which
drives its flops with no buffer below it. "Tree" is a flop under clock
buffers below a gate, and "port" a flop under buffers from the clock port
with no gate.

================================== ====== ======== ===== ===== ========
Link                               Links  Buffered Share Cells Per link
================================== ====== ======== ===== ===== ========
same gate, same clock net          2,852  1        0.0%  1     0.00
same gate, other clock net         1,415  7        0.5%  7     0.00
same clock port, same clock net    71     0        0.0%  0     0.00
same clock port, other clock net   68     2        2.9%  2     0.03
different gates, tree to tree      11,602 3,754    32.4% 4,845 0.42
different gates, direct to direct  1,214  93       7.7%  93    0.08
different gates, direct to tree    594    381      64.1% 497   0.84
different gates, tree to direct    593    211      35.6% 295   0.50
different gates, tree to port      176    85       48.3% 116   0.66
different gates, port to tree      175    118      67.4% 156   0.89
different gates, port to direct    2      0        0.0%  0     0.00
================================== ====== ======== ===== ===== ========

The report also sorts the links by the count of clock cells (buffers,
inverters and gates) from the port to the capture flop, less those to the
launch flop. Links at equal count were buffered in 19.2% of cases (16,533
links, 3,795 cells). Links one cell apart were buffered in 57 to 70%, and
links two apart in 76 to 93%, in both directions. The count of cells is not
a delay, and no clock arrival was read for this record.

Over all 18,842 links the hold cells per link are 0 for 14,185 links, 1
for 3,529, 2 for 953, 3 for 155 and 4 or more for 20, two of which have
10 or more. The mean is 0.32 cells a link, 0.42 a link that changes
gate, and 1.29 a buffered link.

7 What the next layout could do
===============================

These are options drawn from the figures above. None of them was tried.
The savings are estimates that assume the rest of the layout stays as it
is.

(a) Stitch the chains by clock gate. ``stitch_scan_chains`` in
``flow/scan.tcl`` orders flops in a serpentine over 20 um bands without
regard to their clock. If each gate's flops were kept together in a chain
(serpentine within the gate's group, and groups in placement order), the
chains would change gate about 640 times (638 groups, plus a cut at each
of the 15 ``clk`` chain ends) instead of 14,356. At today's 0.42 cells per
gate-changing link that is about 270 cells instead of 6,002: about 5,700
fewer hold cells (8.5% of the standard cells) and about 0.28 mW less at
full load. The gates are in the netlist when the chains are stitched after
global placement, so this order can be chosen there. The clock leaves are
built later by CTS, but the figures above show that ordering by leaf within
a gate is not needed (0.5% of same-gate links on different clock nets are
buffered). Not estimated: longer scan wires between groups, the routing
this adds, and the chain-length balance.

(b) Choose the order of the groups, or add a lockup latch, where a link
crosses into a late gate. Links from a direct gate into a tree, or from an
ungated port into a tree, are buffered in 64 to 67% of cases. The 20 links
into ``clockgate$_312`` took 120 cells. With ordering by gate there are
only about 640 such crossings. A negative-level lockup latch would cost one
cell per crossing, so it pays only where a crossing would otherwise take
two or more hold cells, and the shift timing of the latch would need its
own check.

(c) Look again at the input ports' hold budget. The largest share of hold
power is not on scan links. 1,763 cells on chains from input ports take
0.81 mW at full load (65%), most of it on ``decap_in_tdata`` and
``encap_in_tdata``, with four to five cells in front of most of their
registers. These ports are timed from the mean clock arrival at their
registers with a minimum input delay of 0, and the second repair in
``flow/groute.tcl`` takes 12 ps more off. Ordering the scan chains does not
change these cells. What the upstream block really guarantees at these
ports would decide how many are needed.

(d) Keep the stage split in view. 4,720 of the 8,304 ``hold<n>`` cells come
from the hold repair in ``flow/cts.tcl`` on placement estimates, not from
the repair on global routes. A change to the hold margins or to the port
budget acts in both stages.

8 Checks of the script and what was not done
============================================

The script failed, with a message and exit code 1, on each of these inputs.
In each case it left no report behind.

- A full-load instance report cut after 8,000,000 bytes, in the middle of
  a line (``head -c 8000000``):

  .. code-block:: text

     python3 scripts/hold_cell_report.py --netlist build/flow/final/cte.v \
       --platform /opt/orfs/flow/platforms/asap7 \
       --power full=bad/instances_full_cut.rpt \
       --hold-eco-cells build/flow/hold/hold_eco_cells.txt \
       --report bad/report_truncated.txt
     hold_cells: cannot report (bad/instances_full_cut.rpt:112966: last line has no line end; the report is truncated)

  The same file as ``instances_full.rpt`` under ``make hold-cell-report``
  made make stop with ``Error 1``.
- The same report cut after 100,000 whole lines: ``126982 instances of the
  netlist have no power``.
- The report with one line given an extra word: ``unparsed line``.
- No ``--power full=``, and a netlist path that does not exist.

The report of R024 was the same under three hash seeds. The script also
checks what it reads. The ECO cells of the netlist match the ECO list. Each
instance report covers every instance once, and its columns add up. The
links found in the netlist match the chain list, and every leaf gate of the
list is a clock gate. Its stage split agrees with the counts in the CTS and
global-route logs.

Not done:

- No timing was read. Clock arrival, skew and hold slack per link are not
  in the report. The clock-cell count of section 6 is structural only, and
  the +100.9 ps of ``clockgate$_312`` comes from the CTS stage's own list.
- Power is the own power check's, at the typical corner and without glitch
  power. The scan-link cells toggle with their launch flop's output in
  functional operation, and no shift-mode power was measured.
- The savings of section 7 are estimates. No layout was built, and the
  length of the scan wires was not estimated.
- ``make hold-cell-report`` was run through a wrapper makefile that
  includes ``tools/tools.mk`` and ``mk/reports.mk``. The project
  ``Makefile`` does not include ``mk/reports.mk`` yet.
