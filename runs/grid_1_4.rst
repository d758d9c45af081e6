.. ============================================================================
.. grid_1_4.rst : power grid of release 1.4 and its IR drop
.. ============================================================================

===========================================
Power grid of release 1.4: IR drop at 26 mW
===========================================

Release 1.4 runs at 1.25 GHz within the same 26.0 mW budget, and its IR
drop at full load must stay at most 2.0% per rail with the bump pattern of
release 1.0. R024's grid read 1.88% (``VDD``) and 1.91% (``VSS``) at
22.40 mW in S023, which scales to about 2.2% at 26 mW. The grid now has M5
straps every 5.4 um in place of 10.8 um and M8 and M9 pairs every 12.5 um in
place of 25 um (``flow/pdn.tcl``, ``flow/settings.tcl``, commit 1e32055).
The feed points under the bumps are unchanged.

1 Where the drop lies
=====================

S023 named the worst pin of both rails on R024:

.. code-block:: text

   drop/VDD: 1.8791 % (at most 2.4), 13.2 mV at clkbuf_0__020700_ (204.768, 129.33)
   drop/VSS: 1.907 % (at most 2.4), 13.3 mV at clkbuf_0__020700_ (204.768, 129.6)

Its ``VDD`` voltage file gives a median drop of 4.2 mV and a 99th
percentile of 9.7 mV over the cell pins. The worst pins lie in three
clusters of clock buffers and flops: the root buffer ``clkbuf_0__020700_``
(23.0 uW) at (204.8, 129.3) um, ``clkbuf_0__020194_`` (33.6 uW) at (63.9,
112.1) um and the leaf ``clkbuf_leaf_0__020198_`` at (185.4, 119.6) um, each
12.3 to 13.2 mV. The first lies 21 um from the ``VDD`` bump at (225, 125) um
but midway between the M5 ``VDD`` straps at x = 199.99 and 210.79 um and
between the M6 straps at y = 124.85 and 135.65 um.

The share of each layer was measured with the flow's own analysis
(``flow/power.tcl``, step ``ir``) on R024's final DEF, with S023's power of
every instance and the sign-off feed points. It reads 12.51 mV (1.79%) and
12.82 mV (1.83%) where sign-off read 13.2 and 13.3 mV. The flow takes M8 and
M9 from the extraction rules (0.338 and 0.356 ohm per square), and sign-off
sets 0.401, so the flow reads about 5% low. Halving the resistance of one
group of layers moved the worst ``VDD`` drop as the next table gives. Since
halving removes about half of a group's share, the share is about twice the
fall.

========================= =============== ========= ==============
Layers halved             Worst VDD drop  Fall      Share, about
========================= =============== ========= ==============
none                      12.51 mV        n/a       n/a
M1 and M2 rails, V1       10.00 mV        2.51 mV   40%
V1 alone                  11.54 mV        0.97 mV   15%
V2, V3, V4 stacks         12.09 mV        0.42 mV   7%
M5, V5                    11.80 mV        0.71 mV   11%
M6, V6                    11.90 mV        0.61 mV   10%
M7, V7                    11.91 mV        0.60 mV   10%
M8, V8                    11.52 mV        0.99 mV   16%
M9                        11.70 mV        0.81 mV   13%
========================= =============== ========= ==============

The rails carry the largest share. A cell's current runs along the
0.018 um M1 and M2 rails (70.4 and 46.2 ohm/um, 27.9 ohm/um together) to
the nearest via stack under an M5 strap of its net, and these stood 10.8 um
apart. A 33 uA root buffer midway between two stacks drops about 2.5 mV on
the rails alone (33 uA times 27.9 ohm/um times a quarter of 10.8 um). The
rest is spread over M5 to M9, where the current of each ``VDD`` pad (14 pads,
about 2.3 mA each at 22.4 mW) fans out through the 25 um mesh of M8 and M9.

2 The change
============

Four grids were built on R024's placement and routing (the grid script
rebuilt on its final DEF) and solved with S023's instance power scaled to
26.0 mW (factor 1.16051) and the feed points that ``scripts/bump_sources.py``
writes from each grid's M9 straps. The results are given in the next table.

=============================== ========= ========= ===============================
Grid                            VDD       VSS       Worst VDD pin, um
=============================== ========= ========= ===============================
R024's (M5 10.8 um, M8/M9 25)   2.07%     2.13%     root buffer, (204.8, 129.3)
M8 and M9 pairs every 12.5 um   1.86%     1.91%     flop, (62.4, 112.1)
M5 every 5.4 um                 1.54%     1.55%     leaf buffer, (185.4, 119.6)
both (built)                    1.27%     1.37%     clock gate, (203.5, 129.3)
=============================== ========= ========= ===============================

Both changes were taken. Halving the M5 pitch doubles the stacks that lift
the rails (V2 and V3 arrays from 14,144 to 26,708) and halves the length of
rail that a cell's current runs. M8 and M9 carry no signals, so their extra
pairs cost no routing track, and each bump keeps exactly one pair centred
under it: the feed points are the same 108 ``VDD`` and 102 ``VSS`` points,
and ``bump_sources.py --check`` passes on the new layout. M6 and M7 keep
their pitch, because each took only about 10% of the drop and both carry
signals. On the new grid the rails still carry the largest share, about a
quarter of 8.87 mV (halving them falls 1.22 mV, M8 1.12 mV, M5 0.68 mV).

``make grid-trial`` repeats the built case: it rebuilds the grid of
``flow/pdn.tcl`` on a routed DEF (``flow/grid_trial.tcl``), writes the feed
points and solves both rails with a sign-off run's instance power scaled to
``GRID_MW`` (``scripts/grid_trial.py``). The other three rows were made by
the same steps with copies of the grid script edited outside the
repository, and are not kept as targets. Each grid was rebuilt under
R024's signal wires, so these trials judge the drop and not the routing.

3 Routing tracks
================

The grid takes M3 and M4 tracks at each via stack and M5 tracks under each
strap. The global router's resources on R024's clock-tree database with the
flow's layer adjustments (OpenROAD ``global_route -verbose``, the grid
rebuilt) are given in the next table. M2, M6 and M7 are unchanged.

======== ============= ============= ======== ==============
Layer    R024's grid   new grid      change   usage, new
======== ============= ============= ======== ==============
M3       1,606,397     1,575,132     -1.9%    32.2%
M4       1,224,172     1,211,066     -1.1%    19.1%
M5       1,371,967     1,344,623     -2.0%    9.4%
M2 to M7 7,970,419     7,898,704     -0.9%    16.0%
======== ============= ============= ======== ==============

The release 1.4 netlist (synthesis at 0.800 ns) was laid out with both
grids: R028 with R024's grid (commit 71c6007, built in a clone of it) and
R029 with the new grid (commit 1e32055), both by ``make THREADS=4 final
gds``. Their figures are given in the next table. Setup and hold are the
flow's figures at SS and FF in ``func``, after global routing and on the
final routed database (``make routed-timing``, mode ``func``).

================================= ============ ============
Figure                            R028          R029
================================= ============ ============
global route overflow             0            0
router violations                 0            0
wire length M2 to M7              716,468 um   719,307 um
setup at SS after global route    +33.9 ps     +35.5 ps
hold at FF after global route     +12.4 ps     +13.0 ps
setup at SS, routed               +38.0 ps     +42.2 ps
hold at FF, routed                +14.9 ps     +15.0 ps
hold ECO buffers                  278          293
================================= ============ ============

4 Sign-off
==========

SG2 was ``signoff run signoff/cte_fast.toml --only power,ir,drc`` on R029 (10:42 to 11:11 UTC, on a machine shared with
other runs). It ended in ``SIGNOFF PARTIAL`` with the three checks passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1347 s
         note: 61131 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  power        4 of 4 items passed, 1359 s
   PASS  ir           2 of 2 items passed, 1705 s
   drop/VDD pass 1.3713 % (at most 2.4), 9.6 mV at clkbuf_0__020693_ (192.024, 153.63)
   drop/VSS pass 1.5544 % (at most 2.4), 10.9 mV at clkbuf_0__020693_ (192.024, 153.9)
   figures: power_mw=25.078

SG1 had passed sign-off's ``grid`` check on R029 (7 of 7 items). SG3,
``--only routing,lvs`` on R029 (11:15 to 11:25
UTC), passed ``routing`` (6 of 6 items, no open or short) and ``lvs`` (7 of
7 items; the kit has no LVS deck, so sign-off traced the GDS's metal and
vias to the cells' pins). The figures of SG2 are compared with S023's in
the next table. The drop scales
with power, since the analysis is linear.

=============================== ========================= =========================
Figure                          S023 on R024 (1.1 GHz)    SG2 on R029 (1.25 GHz)
=============================== ========================= =========================
full-load power                 22.40 mW                  25.08 mW
IR drop VDD / VSS               1.88% / 1.91%             1.37% / 1.55%
the same, scaled to 26.0 mW     2.18% / 2.21%             1.42% / 1.61%
worst pin                       ``clkbuf_0__020700_``     ``clkbuf_0__020693_``
                                (204.8, 129.3)            (192.0, 153.6)
DRC                             pass, 45,821 markers in   pass, 61,131 markers in
                                15 stock rules            16 stock rules
=============================== ========================= =========================

The goal of at most 2.0% per rail is met with 0.39 points to spare at
26.0 mW. The stock-rule markers grew mostly in the via rules of the grid's
stacks (``V2.M3.AUX.2`` from 3,972 to 7,608, ``V4.M5.AUX.2`` from 8,100 to
15,400, ``V7.M8.AUX.2`` from 7,576 to 11,865), and the sixteenth rule is
``GATE.S.1`` (22 markers), a rule inside the cells. ``make grid-trial`` with
SG2's instance power reads 1.35% and 1.52% at 26.0 mW, so 1.30% and 1.47%
at 25.08 mW, where SG2 read 1.37% and 1.55%: the flow's analysis reads about
5% low on both grids. The trial fails as it must when the power is raised
to 45 mW on R024 (``FAIL grid_trial: VDD 2.19%, VSS 2.38% at 45.00 mW``)
and when the sign-off run belongs to another layout.

5 Picture
=========

``runs/grid_ir_map.png`` shows the drop at the cell pins, blue at 0 and
red at 15 mV, with the feed points in black. The top panel is R024 with
its grid and the middle panel R024 with the new grid, both ``VDD`` at
26.0 mW from the flow's analysis. The bottom panel is R029's ``VSS`` from
SG2 at 25.08 mW, with the ``VSS`` feed points. It was drawn by
``scripts/ir_map.py`` (``make ir-map`` draws a sign-off run's two rails).

.. image:: grid_ir_map.png
   :width: 600

6 Not checked
=============

The items below were not run or stay open.

* The clock tree of release 1.4 is rebuilt apart (tree inputs sized before
  balancing, BUFx6f smallest). The worst ``VDD`` pins sit at the clock
  buffers and gates, so the margin must be measured again on the merged
  layout, by ``make grid-trial`` or sign-off's ``power`` and ``ir``.
* The 26.0 mW figures scale S023's instance power of R024 evenly. The
  activity and SRAM power of 1.25 GHz shift the map, and the bench's
  per-cycle workloads make full load pessimistic at that clock.
* The worst ``VSS`` pin of the trial on R024 moved to the north edge
  (9.61 mV at ``input5727``, (224.2, 172.3) um), where the top row of bumps
  overhangs the die. It is the next place to strengthen if the margin
  shrinks.
* Only ``grid`` (in SG1), ``power``, ``ir``, ``drc`` (SG2), ``routing``
  and ``lvs`` (SG3) of sign-off ran on R029. Its timing and antenna items
  and the own checks were not run; the flow reported no antenna violation.
* SG1 (``--only power,ir,grid,routing,drc``) was
  stopped when the shell that started it ended, after ``grid`` had passed
  and 56 of its 126 DRC windows had finished. It gave no verdict and is not counted.
* The change was not put to a design review.
