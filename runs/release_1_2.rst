.. ============================================================================
.. release_1_2.rst : R019 to R024 and the release runs of release 1.2
.. ============================================================================

==============================================================
R019 to R024: the clock network and hold of release 1.2
==============================================================

1 Cause
=======

Release 1.1 (R018) drew 30.00 mW at full load in sign-off S014, 27.25 mW of
it in standard cells by the own power check, and the evenly spread partial
load read 44.4% of full load. The breakdown of R018 (*Kowmung-CTE runs*,
record of the R018 power breakdown) put 21.02 mW of the cells into the
clock. The largest part, 8.85 mW at full load and 6.05 mW in the evenly
spread window, was the distribution from the unit gates to 2,971 level 3
gates. Each gate's clock pin loads 2.2 fF and switches in every cycle in
which its unit gate is open, and 2,839 gates drove only four to seven flops,
most of them through a BUFx24 root and a leaf buffer. Synthesis had split
each wide register by the drive of ICGx1: 2,969 gates served 578 enables,
and a 128-bit register took 22 gates on one enable.

Release 1.1's sources were folded into ``rtl/`` and ``tb/`` first (commit
42d1516), so every run here is laid out from release 1.1's RTL. The outline,
pins and pin order are release 1.0's, which ``make check-pins`` compares
with a list written from R013's DEF.

2 Runs
======

2.1 R019: leaf gates
--------------------

Every register group gate with at most 16 registers within 20 um became a
leaf of the tree: the tree builder ends at the gate (tool hook
``tools/cts_leaf_gates.tcl``), the gate is placed at the middle of its
registers and sized by its sink count. A first try without the span limit
left gates driving flops 460 ps away at SS; with it the tree reached 23.8 ps
of skew at the registers and the clock buffers fell from 4,480 to about
1,000. The hold margin was raised from 12 to 22 ps at the same time, which
doubled the hold buffers to 12,935.

============================ ============ ============
Figure                       R018 (S014)  R019
============================ ============ ============
clock buffers                4,517        1,002
standard cells, own check    27.25 mW     23.74 mW
clock group, own check       15.83 mW     12.21 mW
sign-off power               30.00 mW     26.49 mW
sign-off IR drop, worst rail 2.25%        1.81%
hold buffers                 not counted  12,935
============================ ============ ============

R019 missed 26.0 mW by 0.49 mW, and its evenly spread window was not run.
The breakdown showed the tree above the gates still loaded by 2,969 gate
clock pins.

2.2 R020: one gate for up to 32 registers
-----------------------------------------

Synthesis took up to 32 registers of one enable behind one gate
(``set_clock_gating -max_bits`` in ``tools/synth.tcl``), which gave 814
gates. Leaf gates took up to 32 registers within 25 um, ICGx1 to ICGx5 by
sink count. The hold margin went back to 14 ps, and the input ports got a
second hold repair with 12 ps taken off their minimum input delay: the S011
report had shown the register paths at 10.4 ps and an APB input at 3.0 ps
for a 12 ps margin, so the global margin had been paid on every path for
one port. The hold buffers fell to 8,675.

An ICGx4 leaf with 32 registers over 24 um read 68 ps at SS after the tree
in the first build, so the sizes were moved up one step (ICGx5 for 25 to 32)
and a gate still slow in SLVT now takes the next size.

R020 read 19.40 mW of cells at full load, 7.76 mW of clock. Sign-off's
slack, electrical and clocks items passed on it (setup +105.6 ps, hold
+12.1 ps at FF, clock skew 47.0 ps, clock-pin slew at TT 40.8 ps). The
evenly spread window read 40.1% of full load, above the limit.

2.3 R021: one gate for up to 64 registers, spare cells
------------------------------------------------------

The R020 breakdown put 3.23 mW of the 7.78 mW evenly spread window into
the decap tree between level 2 and level 3, and 2.59 mW of it into the six
gates with more than 64 sinks, which are unit gates driving level 3 gate
clock pins. A saving that falls only at full load makes the ratio worse,
while one above level 3 falls in both windows. Synthesis therefore took up
to 64 registers behind one gate (638 gates). R021 also holds the spare cells
(384 cells in 32 clusters, ``flow/spares.tcl``).

R021's global route left one gcell at the south edge at exactly its
capacity (usage 28 of 28), which the route stage had counted as an
overflow. Only usage over capacity is counted now; the full gcell is
reported apart. Detailed routing ended with 0 violations.

The power of the three layouts is compared in the next table, in mW of
standard cells at the typical corner (own power check).

========================== ======== ======== ======== ========
Window                     R018     R020     R021     limit
========================== ======== ======== ======== ========
full load                  27.25    19.40    18.71
idle                       6.1%     7.3%     7.7%     15%
partial, frames with gaps  24.9%    24.7%    24.8%    40%
partial, evenly spread     44.4%    40.1%    38.5%    40%
========================== ======== ======== ======== ========

The clock power of R018 and R021 is compared by place in the tree in the
next table, in mW (``make power-breakdown``).

======================= ======= ======= ======= =======
Place                   R018    R021    R018    R021
                        full    full    even    even
======================= ======= ======= ======= =======
trunk, above level 1    0.864   0.878   0.864   0.878
between level 1 and 2   0.103   0.121   0.038   0.056
between level 2 and 3   8.851   3.791   6.054   2.589
level 3 gates           2.431   0.459   1.308   0.307
below level 3           3.255   2.148   0.555   0.336
register clock pins     5.485   5.489   1.812   1.819
all places              21.017  12.914  10.644  5.998
======================= ======= ======= ======= =======

R021 has 638 gates, 299 of them leaves, and 2,539 clock buffers. Its 7,946
hold buffers take 1.04 mW at full load.

.. image:: cte_layout_1_2.png
   :width: 700

The picture shows the release layout R024 (``make picture``, section 3.2),
which has R021's gates and spares: spare cells in red, leaf gates in
blue, everything else grey and the macros black. The leaf gates gather in
the north-east among the reassembly context registers, which hold 1,955 of
the 2,140 flops behind leaf gates in R023; the registers of one enable in the
other units spread wider than 25 um and keep a small tree below their gate.

3 Sign-off of R021 and the last two runs
========================================

3.1 S018: R021 passes sign-off, the own clock-slew check fails
--------------------------------------------------------------

The first release run, S018, was one ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record`` at commit 6521993 in a clean clone with an empty
``build/`` and the locked files beside it. It rebuilt R021 and ended in
``SIGNOFF PASS`` for ``cte`` (29 items, faults 13 of 13, goals 11 of 11):
power 21.66 mW, IR drop 1.605% (VDD) and 1.511% (VSS), setup +43.0 ps,
hold +12.4 ps at FF in every mode. The own clock-slew check failed:

.. code-block:: text

   FAIL clock_slew: SS worst 69.8 ps (clk, func) of 60; FF worst 51.5 ps (pclk, func) of 60; TT worst 53.9 ps (clk, func) of 60; 21 pins over
        69.8 SS  func   clk    buffer_in  clkbuf_4_4_0__020195_/A
        65.9 SS  func   clk    gate_in    clockgate$_241/CLK
        63.4 SS  func   clk    buffer_out clkbuf_leaf_5__020195_/Y

The register clock pins read 34.4 ps at TT in sign-off, but a few buffers
of the unit trees drive level 3 gate clock pins, 2.2 fF each, over long
wires, and the tree builder aims its slew at the registers only. The flow
now gives every tree input over 45 ps at SS on placement wires the next
size of its driving buffer or gate (26 cells in R022). The clock sink check
also failed on S018's netlist, because it took the 64 spare flops, whose
clock pins are tied low, for unreached registers. It now leaves them out by
their prefix and lists them, and the spare check compares that list with
the spare flops as it does the others. ``make signoff`` ran no own check
after the first failure; it now runs them all.

3.2 R022 and R023
-----------------

R022 met the tree inputs at CTS, but its global route left one gcell at
(205.2, 4.0) um, beside the APB pins, at 18 tracks of 17, and 200 rounds of
rerouting did not clear it. About 70 AO32 cells of the register readback
multiplexer stood within 3 by 4 um there. In R023 they keep a free site on
each side in placement, and the global route ends with no full or
overflowed gcell (setup +39.6 ps, hold +9.3 ps at FF on global routes on
an APB write-data input).

4 Releases 1.0 and 1.1 rebuilt from their commits
=================================================

``make release-signoff RELEASE=1.1`` exports commit 2870ccc into
``build/releases/1.1/cte``, puts that commit's ``rtl/``, ``constraints/``
and ``signoff/cte.limits.toml``, the files locked when release 1.1 was
signed off, into ``build/releases/1.1/shared/lock``, and runs the commit's
own ``make signoff`` there. It ran from a clean clone of main at c2924d1
with ``THREADS=8`` and an emptied environment.

The first call, at commit 9b40070 of the target (S015), built both layouts
and gave ``SIGNOFF PASS`` for ``cte``. Its own power check stopped at once,
because ``flow/power.tcl`` of that commit reads ``FLOW_HOME`` from the
environment, and ten gate simulations of ``cte-eco`` ran out of their
20-minute limit while the machine ran about 40 jobs on 15 cores:

.. code-block:: text

   FAIL power: cannot run (power tool step extract failed, exit 1 (log build/checks/power/extract.log))
   FAIL  gatesim      16 of 24 items passed, 4341 s
           fail synth/test=reasm: fails from seed2: no verdict after 20 minutes

The run was stopped. The target now passes ``FLOW_HOME`` on and reuses an
export of the same commit. The second call ran ``make signoff`` again in the
same export, which rebuilt nothing, and took 4,766 s:

.. code-block:: text

   release 1.1 at 2870ccc: make signoff exit 0, 4766 s
   SIGNOFF PASS cte: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS power: idle 6.1% of full load (limit 15%), partial 24.9% of full load (limit 40%), full 27.21 mW
   PASS clock_slew: SS worst 56.7 ps (clk, func) of 60; FF worst 43.6 ps (clk, func) of 60; TT worst 47.6 ps (clk, func) of 60; none over
   SIGNOFF PASS cte-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS power: idle 6.1% of full load (limit 15%), partial 24.9% of full load (limit 40%), full 27.25 mW
   PASS clock_slew: SS worst 56.7 ps (clk, func) of 60; FF worst 43.6 ps (clk, func) of 60; TT worst 47.6 ps (clk, func) of 60; none over

Every other own check passed for both. The figures are compared with the
release runs in the next table; both record items passed, so every main
figure lies within 2% of the commit's ``runs/signoff.csv``.

============================ ========== ========== ========== ==========
Figure                       S011 (1.0) S016 (1.0) S014 (1.1) S017 (1.1)
============================ ========== ========== ========== ==========
power, mW                    29.96      29.96      30.00      30.00
IR drop, worst rail          2.28%      2.28%      2.25%      2.25%
setup at SS, ps              +51.4      +51.4      +50.0      +50.0
hold at FF, ps               +3.0       +3.0       +11.4      +11.4
clock skew, ps               44.1       44.1       45.3       45.3
faults                       5 of 5     5 of 5     n/a        n/a
cells added by the ECO       n/a        n/a        1,396      1,396
============================ ========== ========== ========== ==========

The locked folder that the export writes is built from the exported commit
itself, so the lock item compares that commit's files with copies of
themselves. It shows that the export is whole, not that those files match
the lock of the day; the lock of release 1.1 held exactly these 30 files
(S014, lock item ``0 of 30 locked files are missing or changed``).

5 Release run S019
==================

S019 was one ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` at commit
a145653 in a clean clone with an empty ``build/`` and the locked files
beside it (20:40 to 21:17 UTC). It rebuilt R023. Every own check passed,
and sign-off failed only its three hold goals, by 0.5 ps:

.. code-block:: text

   FAIL  goals        8 of 11 items passed, 0 s
           fail hold_slack_func_FF_ns: 0.009492 (at least 0.01)
           fail hold_slack_shift_FF_ns: 0.009492 (at least 0.01)
           fail hold_slack_mbist_FF_ns: 0.009492 (at least 0.01)
   PASS  faults       13 of 13 items passed, 111 s
   SIGNOFF FAIL cte (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, record
   PASS power: idle 6.9% of full load (limit 15%), partial 24.8% of full load (limit 40%), even 39.8% of full load (limit 40%), full 19.69 mW
   PASS clock_slew: SS worst 52.5 ps (pclk, func) of 60; FF worst 47.3 ps (pclk, func) of 60; TT worst 48.5 ps (pclk, func) of 60; none over
   PASS clock_sinks: 3323 clock cells, 0 without load, 0 without a sink below, 0 off the tree, 0 clock pins unreached, 64 spare flops left out
   PASS pins: outline same, 0 pin shapes differ, north order same
   PASS spares: 384 spare cells in 32 clusters (0.53% of 73004 cells), worst reach 30.7 um, 7 exclusion lists, 0 problems

The tree-input step upsized nine drivers in R023 (26 in R022). It cleared
the clock-slew check (52.5 ps at SS, against 69.8 ps in S018), but the
upsized branches now reach their registers earlier: sign-off's clock skew
rose from 60.6 ps (S018) to 121.4 ps and the port skew to 96.9 ps, both
within their limits, and hold fell from +12.4 to +9.5 ps on two write-data
paths into the fragment bank ``u_bank3``, whose clock comes from a macro
clock buffer. The flow's routed report read +11.3 ps, on a scan path. The
full-load power rose by 0.74 mW (22.40 against 21.66 mW). This record first
gave all of it to the upsized buffers; a later estimate puts their share at
about 0.03 mW, and the rest was not broken down (*Kowmung-CTE design
review*, section 9, case T9). The worst IR drop, 1.91% on ``VSS``, lies at
the upsized root buffer ``clkbuf_0__020700_``. The three hold goals are listed in
``signoff/pending``. The next layout should repair hold on extracted wires
in the flow, or size the tree inputs before the tree is balanced rather
than after.

The figures of R018 (S014) and R023 (S019) are compared in the next table.

============================ ============ ============
Figure                       R018 (S014)  R023 (S019)
============================ ============ ============
sign-off power, mW           30.00        22.40
  clock group, mW            15.91        8.18
  sequential, mW             6.16         6.22
  combinational, mW          5.28         5.35
  SRAM estimate, mW          2.65         2.66
IR drop, VDD / VSS           2.25 / 2.22% 1.88 / 1.91%
setup at SS, ps              +50.0        +57.5
hold at FF, every mode, ps   +11.4        +9.5 (goal 10)
clock skew, ps               45.3         121.4
clock-pin slew at TT, ps     29.3         37.3
clock-tree slew at SS, ps    56.7         52.5
synthesized cells            54,021       50,849
placed cells                 70,536       66,951
SLVT share                   9.89%        6.10%
own power: idle, partial     6.1%, 24.9%  6.9%, 24.8%
own power: evenly spread     44.4%        39.8%
============================ ============ ============

The worst setup path of each mode at SS and the worst hold path at FF are
given in the next table, from S019's timing reports.

======= ============ ================================================ ========== ==============================================
Mode    Setup at SS  Worst setup path (flow's routed report)          Hold at FF Worst hold path (sign-off)
======= ============ ================================================ ========== ==============================================
func    +57.5 ps     ``u_reasm.u_queue.whole_head[1]`` to             +9.5 ps    ``u_reasm.u_buffer.write_line_data[150]`` to
                     ``u_reasm.u_queue.credit[4]`` (+49.9 ps)                    the data input of ``u_bank3``
shift   +112.5 ps    ``rst_n`` to ``decap_out_tvalid``, its maximum   +9.5 ps    as in ``func``
                     delay (+114.2 ps)
mbist   +57.5 ps     as in ``func``                                   +9.5 ps    as in ``func``
======= ============ ================================================ ========== ==============================================

``make THREADS=6 handoff`` ran in the same clone after S019 (23 minutes) and
its checks passed. It reads 19.69 mW of cells and 2.43 mW of SRAM estimate
at full load, idle 6.9% and partial 24.8% of full load, and an IR drop at
1.25 times full load of 2.23% on VDD and 2.28% on VSS in the own analysis.

6 Hold ECO and the release run S020
===================================

6.1 R024: hold on extracted wires
---------------------------------

Cause. S019 read +9.5 ps at FF on ``u_reasm.u_buffer.write_line_data[150]``
and ``[242]`` into the data inputs of ``u_bank3``. On R023's routed
database the flow's extraction read 12.4 and 13.3 ps on the same two
endpoints, so sign-off read 2.9 to 3.4 ps lower at the bank pins. At
register pins the gap was under 1 ps: ``u_reasm.ctx_block[12]`` 12.5
against 12.2 ps, ``u_reasm.u_queue.sorted_qwords[29]`` 13.6 against 12.6
ps, ``u_reasm.ctx_end[15]`` 13.5 against 12.6 ps. Global-route repair had
left +9.3 ps, which routing lifted to +11.3 ps in the flow's report.

Fix. A stage between detailed routing and the final database
(``flow/hold_eco.tcl``, ``make hold``) reads hold on extracted wires in
``func`` and then in ``shift``, and puts one ``BUFx2`` in front of each
endpoint pin below 15 ps whose setup slack at SS is at least 40 ps. Every
other cell is locked, legalization places only the new buffers, and only
the nets whose pins changed are routed again. 15 ps is the goal of 10 ps
with the largest gap seen (3.4 ps) and 1.6 ps more. The layout tool's own
hold repair was tried first on extracted wires of R023: it added 2,296
buffers for 34 endpoints below a 14 ps margin, nearly all on scan inputs
that were not short, and a trial stage built on it added 4,567 buffers in
``func`` and ``shift``. It was not kept.

Result. The stages before the new one gave R023 again, with the same
figures at global route (setup +39.6 ps, hold +9.3 ps, no overflow). The
stage took 12 to 15 s. It buffered 226 endpoints: 222 scan inputs, the data
inputs ``u_regs.misc_2q[6]`` and ``u_regs.nexthop_2q[22]``, and the two
bank inputs above; the least setup slack among them was 363.9 ps (bank
input ``wd_in[242]``). It routed 454 nets again with no router violation,
and every row stayed full. The flow's routed report then read +15.0 ps at FF
in every mode, setup unchanged at +49.9 ps in ``func``. R024 holds 8,530
hold buffers: 8,304 from the hold repair of the clock-tree stage (4,720) and
of the global-route stage (3,584), which take 1.25 mW at full load and 0.21
mW in the evenly spread window, and the stage's 226, which take 0.004 and
0.001 mW (instance power of S020's own power check). An earlier version of
this record gave all 8,304 to the global-route repair; the split is read
from the two stages' netlists (*R024 hold buffers*, section 2).

.. image:: cte_layout_hold_eco.png
   :width: 700

The picture shows R024 with the stage's 226 buffers in red (``make
picture``). They follow the scan chains through the register areas; the
two at the edge of ``u_bank3`` in the pin channel between ``u_bank2`` and
``u_bank3`` feed its data inputs.

6.2 S020: release run
---------------------

The release run was made in a clean clone of commit 3000f34 with an empty
``build/`` and the locked files beside it. The first call, ``make THREADS=8
signoff SIGNOFF_FLAGS="--release --record"`` (22:25 UTC on 2026-12-26),
built R024 from the RTL and then stopped at the sign-off command, which
refuses the two options together ("CI and releases compare figures with the
record; write it in a run of your own"); its own checks were stopped by
hand. The second call in the same clone, ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record`` (22:37 UTC), found the layout up to date and ran
the whole sign-off (22:37 to 23:08 UTC) and every own check:

.. code-block:: text

   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       13 of 13 items passed, 292 s
   SIGNOFF PASS cte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The figures of S019 and S020 are compared in the next table.

============================ ============ ============
Figure                       R023 (S019)  R024 (S020)
============================ ============ ============
sign-off power, mW           22.40        22.40
  clock group, mW            8.18         8.18
IR drop, VDD / VSS           1.88 / 1.91% 1.88 / 1.91%
setup at SS, ps              +57.5        +57.5
hold at FF, every mode, ps   +9.5         +13.0
clock skew, port skew, ps    121.4, 96.9  121.4, 96.9
clock-pin slew at TT, ps     37.3         37.3
placed cells                 66,951       67,177
SLVT share                   6.10%        6.08%
cell area, um2               11,921.9     11,938.3
============================ ============ ============

The worst hold path at FF is now ``u_reasm.u_buffer.write_line_data[234]``
into the data input of ``u_bank3`` (+13.0 ps, every mode), followed by two
paths into ``u_bank2`` (+13.4 and +13.6 ps); the stage did not buffer them,
because the flow's extraction read them above 15 ps. The worst setup paths
are those of S019.

``make THREADS=6 handoff`` ran in the same clone after S020 (23:22 to 23:59
UTC, while the next sign-off run used 8 more threads) and its checks passed:
6 stand-alone constraint files, 24 model arcs and an abstract of 774 pins.
It reads 19.69 mW of cells and 2.43 mW of SRAM estimate at full load, idle
6.9% and partial 24.8% of full load, and an IR drop at 1.25 times full load
of 2.23% on VDD and 2.28% on VSS in the own analysis, as after S019.

6.3 S021: the release bars from a second clean clone
----------------------------------------------------

S021 was one ``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` in a second
clean clone, of commit 5349d81, which adds S020's row to
``runs/signoff.csv`` and changes nothing that the flow reads, with an empty
``build/`` and the locked files beside it (23:29 UTC on 2026-12-26 to
00:19 UTC on 2026-12-27, own checks included). It rebuilt R024 from the RTL,
with the same 226 buffers from the hold ECO stage, and ended:

.. code-block:: text

   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       13 of 13 items passed, 162 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS cte: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure but one equals S020's (power 22.40 mW, IR drop 1.91%, setup
+57.5 ps, hold +13.0 ps, clock skew 121.4 ps, 67,177 placed cells), and
every own check passed with S020's figures. The mutant score differs. At the release bars the clock gate probes of
the extra bench do not count, so 29 of 30 mutants are killed and
``u_regs.u_config_gate.test_enable`` stuck at 1 survives, as in release 1.0.
That mutant changes only when the configuration registers are clocked, and
only the gate probes see it.

7 Not checked
=============

* The evenly spread window has 0.2 points of margin in R023 (1.5 in R021). The lever that the R020
  breakdown bounds at 2.4 mW in that window, closing the decap unit gates in
  cycles where no register below changes, needs RTL enables and was not
  built.
* MBIST enables every macro in every cycle (review case P7); no IR run
  covers it.
* The load bounds of the power windows are the locked bench's (review case
  P5); the ratios were not scaled to the nominal loads.
* No change has used a spare cell yet, and the ECO stage does not reconnect
  spares; a metal-only change needs a stage of its own.
