.. ============================================================================
.. clock_tree_1_4.rst : clock tree of the 1.25 GHz layout
.. ============================================================================

=========================================
Clock tree of the 1.25 GHz layout
=========================================

The 1.25 GHz layout builds its clock tree as *Kowmung-CTE block
specification*, section 2.4, plans it: the level 3 gate clock pins are
clustered by span under drivers placed before the tree is built, BUFx6f
stays the smallest tree buffer, the ``pclk`` root keeps its RVT BUFx4f
delay buffers, a tree net still over 45 ps at SS is clustered again and
the tree built again, three builds at most, and the tree-input step only
checks. One finding changes the reason behind that plan: the clock skew of
121.4 ps in S023 came from one register group gate hung on a late leaf, not
from the nine upsized tree drivers (section 2).

Every run below used commit 71c6007's sources at the clk period of
0.800 ns, with the flow scripts of this record as they stood at the time of
the run, and one build folder with ``make THREADS=4``. The folder was
reused, so only the last run's files
remain in it. The routed layout of section 4 was made with the scripts of
commit 0c5a52c less two comment edits and the removal of an unused
variable. ``make cts`` at commit 0c5a52c then gave the same ``cts.txt``,
``clock_tree.txt``, ``tree_inputs.txt`` and ``gate_clocks.txt``, byte for
byte, and at 11:46 the whole chain from the tree to the routed timing
gave the same reports again, as did the own power check at 11:55, so the
layout is that commit's.
Figures named "placement wires" are the flow's estimate at SS
with clock nets on M5, "flow extraction" is the flow's own extraction of
the routed database, and "sign-off" is the partial run of section 5.

1 The tree as built
===================

The tree step (``flow/cts.tcl``) runs in this order:

#. Each direction and unit gate keeps its placed site, with its enable flop
   and any inverter before ``ENA`` beside it.
#. The macro clock pins are taken off the tree, and register group gates
   with at most 32 registers within 25 um become leaves of the tree.
#. The gate clock pins of each gated clock (grouped by the gate or port
   that drives their net) are halved along the longer side until every part
   fits the span of its count: 43 um up to 8 pins, falling linearly to 17 um
   at 16 pins, none beyond. Each part of two pins or more gets a BUFx12f at
   its centre, marked dont_touch (``gate_clusters.txt``).
#. The tree is built. Every tree input (each gate ``CLK`` pin and each
   buffer input) is read at SS on placement wires. Where a net driven by a
   buffer exceeds 45 ps, the clusters below it are split to three quarters
   of their span, the tree and the cluster drivers are taken out, and the
   tree is built again, at most three times (``tree_builds.txt``).
#. The macro clocks are hung on the register tree, the ``pclk`` delay
   buffers are added, and register group gates far from their driver move
   to a nearer leaf only if its arrival is within 10 ps (``gate_clocks.txt``).
#. The gate drive step gives a gate the SLVT flavour, then the next size,
   where its output exceeds 54 ps or its net reaches a tree input over
   45 ps (``gate_drive.txt``).
#. The tree-input check lists every net still over 45 ps
   (``tree_inputs.txt``) and no driver is resized. ``cts.txt`` gives the
   count as ``tree_inputs_over``, and ``make route`` refuses a tree with a
   net over unless ``TREE_INPUTS_OVER_LIMIT`` is given.

The tree builder copies a buffer that is not dont_touch and shares its
pins out anew (82 copies in the first run), and it moves direction and
unit gates to the middle of their trees. With dont_touch also on the
cluster nets, it could not balance the clusters: its own skew estimate rose
from 18.8 to 97.0 ps and cluster nets reached 101.4 ps. The drivers are
therefore dont_touch and their nets free, so the builder may add buffers
below a cluster.

2 Cause of the skew of R024
===========================

The step that moves a register group gate to a nearer leaf took the leaf
with the closest arrival, however far it was. In R024 it hung
``clockgate$_312`` on ``clknet_leaf_195__020195_``, 100.9 ps later than the
gate's own leaf (R024's ``flow/cts/gate_clocks.txt``). The gate
clocks the 64 bank compare registers ``u_reasm.u_buffer.u_bank*.mismatch_q``.
In S023's timing of ``func`` at SS these 64 sinks are the only ones above
0.460 ns (0.509 to 0.512 ns), and without them the ``clk`` sinks span
0.3904 to 0.4297 ns, 39.3 ps, against the 121.4 ps reported. The nine
drivers upsized after balancing therefore added little to the skew of
R024, and the records that give them the rise from 60.6 to 121.4 ps
(*Kowmung-CTE block specification*, section 2.4, and the README) need
correcting. The same move came back in the run of 10:00 (+103.7 ps, spread
122.9 ps on placement wires). The step now keeps a gate where the best leaf
differs by more than ``clock_gate_move_ps`` (10 ps) and marks it ``kept``.

3 Runs at the tree stage
========================

The runs that decided the steps above are listed in the next table. Spread
is the ``clk`` register clock-pin arrival, maximum less minimum, at SS on
placement wires after repair. Over is the count of tree nets above 45 ps
and the worst of them.

===== ================================== ======== ========== ===============
Time  Change                             Spread   Over       Result
===== ================================== ======== ========== ===============
09:42 commit 71c6007, drivers upsized    40.9 ps  3 (48.8)   18 drivers
      after balancing                                        upsized
09:46 clusters, drivers free             not read 2 (48.9)   82 copies of
                                                             drivers
09:50 drivers and nets dont_touch        not read 16 (59.7)  builder cannot
                                                             balance
09:52 drivers dont_touch, 3 builds       not read 5 (59.6)   legs of 80 to
                                                             96 um over
09:53 BUFx16f in the buffer list         not read 8 (53.1)   not kept
09:54 builder load derate 0.15           not read 6 (58.0)   not kept
09:57 check reports only, full repair    39.9 ps  6 (53.5)   enable wakes
                                                             bind
10:00 direction gates at placed site     122.9 ps 9 (59.7)   gate move
                                                             +103.7 ps
10:03 gate move within 10 ps             44.8 ps  10 (59.7)  taken to route
11:13 buffer distance 40 um              55.2 ps  10 (56.3)  setup -39.9 ps,
                                                             not kept
11:29 smaller cluster drivers            55.7 ps  13 (57.1)  section 6,
                                                             not kept
===== ================================== ======== ========== ===============

Every net still over after three builds is a leg of the builder's own tree
that crosses the banks (80 to 96 um, BUFx6f to BUFx12f), for example
``clkbuf_3_1_0_clk`` (BUFx8, 95.2 um, 59.7 ps). No cluster is over after
the second build. A cluster split cannot shorten such a leg, and the
builder reports that it cannot keep the buffer distance of 60 um there
(CTS-0945, cells up to 96 um apart). A larger buffer in the builder's list,
a lower load limit or a buffer distance of 40 um moved the legs without
clearing them, and the shorter distance put the tree 63 ps later.

4 Routed layout
===============

The layout was routed from the tree of 10:03 with ``make THREADS=4
ROUTE_OVERFLOW_LIMIT=1 TREE_INPUTS_OVER_LIMIT=10 route hold final
routed-timing``: global routing left one gcell over by one track at
(212.0, 12.5) um, and the tree had 10 nets over the bound. Detailed routing
took 21 s and left no router violation. The flow's routed timing reads
setup +47.0 ps at SS in ``func`` and ``mbist`` (+91.4 ps in ``shift``) and
hold +15.0 ps at FF in every mode.

``make check-clock-slew`` (the own clock-slew check, on sign-off's
extraction) passed on this layout: SS worst 52.2 ps, FF 42.0 ps, TT 44.9 ps,
all at ``clkbuf_3_2_0__020749_/A``, a builder leg, and none over 60 ps. Its
report gives, by kind of pin at SS: buffer inputs 52.2 ps, gate inputs
40.8 ps, gate outputs 50.0 ps, register pins 50.1 ps, macro pins 22.8 ps.

The check's edge at every tree input (buffer and gate inputs) is compared
with the tree stage's placement wires in the next table, as the plan asks
for setting the bound. R024 is compared the same way, its tree stage
against its own clock-slew check in S023's clean-clone build, which reads
52.5 ps worst as S023 reported.

=========================== ================ ================
Tree inputs at SS           New layout       R024
=========================== ================ ================
inputs compared             3,378            3,323
check less placement, worst +0.2 ps          +14.7 ps
check less placement, mean  -1.5 ps          -1.5 ps
worst in the check          52.2 ps          52.5 ps
=========================== ================ ================

The worst excess in R024 is a ``pclk`` leg (``clkbuf_2_0__f__020203_/A``)
that its tree stage read at 37.8 ps. The margin of 15 ps between the bound
of 45 ps and the limit therefore stands. The 20 inputs over 45 ps on
placement wires in the new layout read at most 52.2 ps in the check, and
``clkbuf_4_1_0_clk/A`` falls from 59.7 to 44.1 ps.

5 Sign-off timing
=================

``signoff run signoff/cte_fast.toml --only timing`` read the final layout of section 4 (about 55 minutes
on a loaded machine). It passed ``clocks`` (24 of 24), ``slack``,
``electrical``, ``constrained``, ``exceptions``, ``corners`` and
``parasitics``, and failed ``sdc`` on four items that this work does not
touch: the scan ports' delays in ``func`` and ``mbist`` are [0, 0.16] ns,
where the limits ask for a maximum of at least 0.18 ns. Its clock skew is
the spread of the ``clk`` sink arrivals, which the flow's report of the
same layout gives within 0.5 ps, and which the flow read within 1.2 ps of
sign-off at the tree stage of R024 (122.6 against 121.4 ps). The next table
compares the new layout with R024 (S023, at its own clk period of
0.909 ns). Figures are from sign-off unless marked.

================================= ============= =============
Figure                            New layout    R024 (S023)
================================= ============= =============
``clock_skew_ns``                 0.04497       0.12137
``port_skew_ns``                  0.03022       0.09686
``clock_slew_ps`` (TT)            35.6          37.3
``clk`` skew, SS, every mode      45.0 ps       121.4 ps
``clk`` skew, FF, every mode      28.9 ps       81.2 ps
``clk`` sinks at SS               379.3 to      390.4 to
                                  424.2 ps      511.8 ps
``pclk`` skew, SS / FF            3.1 / 3.8 ps  24.6 / 23.5 ps
setup at SS, ``func``             +47.7 ps      +57.5 ps
hold at FF, every mode            +13.8 ps      +13.0 ps
================================= ============= =============

The port registers' arrival against the mean of their own clock is given
in the next table, from the flow's report of the routed layout
(``final/clock_func.txt``; the same in ``mbist`` and ``shift``). The
``clk`` port registers are those on stream port paths (1,918), the ``pclk``
ones those on APB and interrupt paths (79).

============ ====== ============== ============== ==================
Clock        Corner New layout     R024           Outside +-30 ps
============ ====== ============== ============== ==================
``clk``      SS     -17.9 to +9.9  -18.8 to +5.6  none
``clk``      FF     -13.6 to +6.5  -8.8 to +2.7   none
``pclk``     SS     -1.0 to +1.2   not reported   none
``pclk``     FF     -1.6 to +1.4   not reported   none
============ ====== ============== ============== ==================

6 Tree cells, power and hold cells
===================================

The cells of the tree and of the hold repairs are counted by name in the
DEF of each stage, in the next table. Hold buffers are those of the layout
tool's repair (``hold<n>``) and of the hold ECO (``hold_eco_<n>``).

=============================== ============= =============
Cells                           New layout    R024
=============================== ============= =============
clock buffers                   2,740         2,685
clock gates                     638           638
hold buffers after the tree     6,132         4,720
hold buffers after global route 9,846         8,304
hold ECO buffers                259           226
hold buffers in all             10,105        8,530
=============================== ============= =============

The hold buffers rose by 1,412 at the tree stage. They were not broken
down by endpoint here, and the scan-link and input-port hold work of this
release changes both repairs.

The own power check (``make check-power`` with ``CHECK_NETLIST`` and
``CHECK_DEF`` on the final layout, 593 s) gives the next table. Its
workloads are per cycle, so the new layout's figures are at 1.25 GHz and
R024's (S023's clean-clone build) at 1.1 GHz, a ratio of
1.136 in clock power for the same tree.

=============================== ============= =============
Standard-cell power, typical    New layout    R024
=============================== ============= =============
full load                       23.38 mW      19.69 mW
clock group, full load          10.12 mW      8.14 mW
clock group, evenly spread      6.11 mW       4.87 mW
idle, share of full             6.9%          6.9%
partial, share of full          24.9%         24.8%
evenly spread, share of full    40.6% (fail)  39.8%
=============================== ============= =============

The clock group is 0.87 mW above R024's scaled by 1.136 at full load and
0.58 mW above it in the evenly spread window, which now fails its limit of
40%. The 110 cluster drivers draw 1.72 mW at full load and 1.36 mW in that
window, as the per-instance reports show, while the builder's own buffers
draw 7.65 and 4.29 mW (R024: 7.44 and 4.43 mW). So the clusters cost about
what review case T4 warned of for larger tree buffers. Smaller
drivers for small clusters (BUFx6f up to 4 pins within 20 um, BUFx8 up to
8 pins within 30 um) were tried at 11:29: the 117 drivers drew 1.34 and
1.07 mW, but the builder added buffers below them, the clock group rose to
6.16 mW in the window (41.1%), the spread at the tree stage rose to
55.7 ps and routed setup fell to +33.0 ps. That change was not kept.

7 Gate enables
==============

``make gate-enables`` reports the wake-to-flop path (worst path into the
enable flop) and the flop-to-gate path (enable flop to ``ENA``) of each
direction and unit gate, at SS in ``func``. At placement the clocks are
ideal with the insertion delays of ``clock_latency_estimates`` (direction
gates 160 ps, unit gates 260 ps, enable flops 440 ps, registers 437 ps).
The worst of each kind is given in the next table.

=========================== ============ ============ ============
Layout and stage            Wake to flop Flop to gate Enable flops
=========================== ============ ============ ============
new, placement (estimates)  +201.2 ps    +276.4 ps    at 440 ps
new, after the tree         +91.8 ps     +181.0 ps    434 to 444 ps
new, routed (flow           +68.1 ps     +225.1 ps    397 to 412 ps
extraction)
R024 at 0.800 ns (flow      +14.1 ps     +155.9 ps    393 to 401 ps
extraction)
=========================== ============ ============ ============

In every case the wake path binds and the flop-to-gate path has at least
155 ps, because a direction gate is clocked some 270 ps ahead of its flop
and its enable has most of the period. The worst wake paths start at the
stream inputs (``encap_in_tvalid`` to ``encap_ingress_enable_q``, +68.1 ps
routed). An enable flop clocked earlier than the registers would take that
time from the wake path, and every ``clk`` sink counts in the skew, of
which 25 ps remain under 70 ps. The enable flops are therefore left at the
registers' arrival. Keeping the direction gates' enable flops at their
placed sites, rather than at the ``clk`` pin, raised the worst direction
wake path after the tree from +21.3 to +95.1 ps (decap) and from +28.9 to
+156.4 ps (encap).

8 Open items
============

- Ten tree nets, all builder legs across the banks, read 45.2 to 59.7 ps at
  SS on placement wires after three builds, so the flow stops before
  detailed routing unless told otherwise. On the flow extraction the worst
  of them reads 52.2 ps in the own check, which passes. The bound keeps its
  15 ps margin, because R024's check read one ``pclk`` leg 14.7 ps above
  its placement estimate. Next to try: let the builder place a buffer in
  the bank channels so that no leg crosses a bank, or judge the legs on a
  global route of the tree. Upsizing the legs after balancing, as in
  commit 71c6007, cleared all but three nets and left a spread of 40.9 ps
  (09:42), so it is no longer known to cost skew.
- The evenly spread window reads 40.6% of full load against its limit of
  40%, and the cluster drivers draw 1.36 mW of it. It depends also on the
  decap unit gate enables of this release. Next to try: cluster only the
  gate pins of nets that the builder leaves over the bound, and leave the
  rest to the builder.
- Sign-off's ``sdc`` item fails on the scan port delays of ``func`` and
  ``mbist`` (0.16 ns, 20% of the new period, against at least 0.18 ns).
- Global routing left one overflowed gcell, so the route used
  ``ROUTE_OVERFLOW_LIMIT=1``.
- The hold buffers (10,105) are far over the release goal of 3,500. The
  tree does not cause that rise by itself; it depends on the scan and
  input-port hold work in ``flow/scan.tcl``, ``flow/place.tcl`` and
  ``flow/groute.tcl``.
- Specification 2.4 and the README still give the nine upsized drivers as
  the cause of R024's skew; section 2 shows the cause.
