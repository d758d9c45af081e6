.. ============================================================================
.. integration.rst : notes for chip integration of the block
.. ============================================================================

==============================
Kowmung-CTE integration notes
==============================

1 Block
=======

The block ``cte`` is one flat hard macro in ASAP7, 345.006 x 176.580 um. The
controller places four of them, one per 100GbE uplink, each with its own APB
slave window of 4 KB. Its ports, registers and resets are defined in
*Kowmung-CTE interface*. The views and reports of this document are written
by ``make handoff`` into ``build/flow/handoff/`` from the final layout in
``build/flow/final/`` and the sign-off run's outputs in ``build/signoff/cte/``
(section 9). Every figure below names the layout and sign-off run that it
comes from: the layout R013 and its sign-off run S007 (*Kowmung-CTE runs*,
record of R013 and S007). The release run S008 of release 1.0 rebuilt the
same layout from a clean clone and gave the same figures and views. Release
1.2 is laid out again; section 13 gives what differs for it, from its
release run S020 on the layout R024.

2 Pins
======

The stream ports lie on the north edge and alternate between M5 and M7 bit
by bit, about 0.5 um apart. West to east they run in the fabric's order,
``encap_in``, ``decap_out``, ``decap_in``, ``encap_out``, each bus
bit-ascending and followed by the port's ``tkeep``, ``tlast``, ``tuser``,
``tvalid`` and ``tready``. The core, test and APB pins lie on the south edge
in the same layers. ``VDD`` and ``VSS`` are M9 straps over the whole block.

The pin groups are given in the next table (R013).

========================= ===== ======= ================= =====================
Group                     Edge  Pins    x range (um)      Layers
========================= ===== ======= ================= =====================
``encap_in``              north 163     5.0 to 88.4       M5, M7 alternating
``decap_out``             north 163     88.9 to 172.2     M5, M7 alternating
``decap_in``              north 163     172.8 to 256.1    M5, M7 alternating
``encap_out``             north 163     256.7 to 340.0    M5, M7 alternating
core, test, APB, ``irq``  south 120     263.0 to 340.0    M5, M7 alternating
``VDD``, ``VSS``          area  13 + 13 21.6 to 326.8     M9, full height
========================= ===== ======= ================= =====================

The pin order file ``cte_pins.txt`` is written by ``scripts/pin_order.py``
from the pins of the routed DEF. It lists each signal pin with its edge,
index along the edge (west to east), direction, layer and centre in um, and
fails on a pin that does not lie on exactly one edge or that has more than
one shape. The pins themselves are placed by the floorplan script from the
port order above.

3 Clocks and port budgets
=========================

The clocks are given in the next table. The latency is the mean arrival of
the clock at the block's port registers, from the block's clock pin, as
sign-off S007 reads it on R013.

========== ================= ================= ================== ==================
Clock      Period            Relation          Mean latency, SS   Mean latency, FF
========== ================= ================= ================== ==================
``clk``    909 ps (1.1 GHz)                    380.9 ps           245.4 ps
``pclk``   5,000 ps          asynchronous      403.5 ps           235.5 ps
both       10,000 ps         mode ``shift``    as above           as above
========== ================= ================= ================== ==================

The port budgets are given in the next table. Each counts from the mean
arrival of its clock at the block's port registers, not from the clock pin,
so the chip's tree must deliver the clock to the block pin the latency above
earlier than to the chip's own registers of that interface. The port
registers of ``clk`` lie within 9.6 ps of that mean at SS, those of ``pclk``
within 37.5 ps (S007).

====================================== ========== ============== ==============
Ports                                  Clock      Input delay    Output delay
====================================== ========== ============== ==============
stream ports                           ``clk``    360 ps         360 ps
APB and ``irq``                        ``pclk``   2,500 ps       2,500 ps
``scan_in[14:0]``, ``scan_out[14:0]``  ``clk``    20% of period  20% of period
``scan_in[15]``, ``scan_out[15]``      ``pclk``   20% of period  20% of period
``scan_en``                            both       20% of period
``rst_n``, ``presetn`` in ``shift``    own clock  20% of period
====================================== ========== ============== ==============

The crossings between ``clk`` and ``pclk`` inside the block are bounded to
one ``clk`` period and carry no hold check. In ``func`` and ``mbist``
``rst_n`` and ``presetn`` are bounded the same way from their pins, and
``rst_n`` reaches the two input ``tready`` and the two output ``tvalid``
ports within 549 ps of falling at its pin. In ``shift`` the reset pins feed
the scan flops' synchronous resets directly and are timed as ``scan_in``.

4 Resets
========

Each clock domain has its own reset, asserted asynchronously and released
through a two-stage synchronizer. The minimum lengths and the effect of each
reset alone are given in the next table. The full rules are in
*Kowmung-CTE interface*, section 8.

=========== ===================== ================================================
Reset       Minimum low time      Effect when asserted alone
=========== ===================== ================================================
``rst_n``   40 ns (8 ``pclk`` and resets the ``clk`` domain at once. No stream port
            44 ``clk`` periods)   accepts or offers a transfer after a bounded
                                  delay, frames in flight are lost, registers and
                                  ``CTRL.ENCAP_EN`` return to reset and the
                                  tables must be loaded again. An APB access in
                                  flight completes with ``apb_pslverr``. The
                                  domain leaves reset only after the ``pclk`` side
                                  has seen the reset, so ``pclk`` must run.
``presetn`` 4 ``pclk`` periods    resets the ``pclk`` domain. An access in
                                  progress is abandoned. It takes effect where
                                  ``presetn`` falls more than 1 ns after its
                                  launch edge, and has none where it falls more
                                  than 1 ns before. Stream traffic and the
                                  ``clk`` registers are not affected.
both        40 ns                 resets the whole block
=========== ===================== ================================================

5 Power
=======

5.1 Rails and bumps
-------------------

The block has one supply, ``VDD`` and ``VSS``, 0.7 V at the typical corner.
Its grid reaches M9, where a ``VDD`` and a ``VSS`` strap, each 1.6 um wide
and 3.6 um apart, repeat every 12.5 um and run from 4.3 um to 172.3 um. M8
and M9 carry power only. The chip feeds the block from alternating ``VDD``
and ``VSS`` bumps at 50 um pitch over the whole block, the first (``VDD``)
at (25, 25) um from the block's origin, each a 16 um pad that joins the M9
straps of its net below it. The sign-off analysis feeds each such strap every
2 um along the pad's length (108 ``VDD`` and 102 ``VSS`` points).

5.2 Power and IR drop by workload
---------------------------------

The three workloads of the specification are given in the next table, from
R013 and sign-off S007. Cell power is at the typical corner on the final
netlist with the layout's extracted parasitics and the activity of the
bench's run on that netlist. SRAM power is 4 mW per 256x256 and 1.2 mW per
256x64 macro at full enable, scaled by each macro's enable duty in the same
window, and is an estimate because the macros have typical-only abstract
views. The IR drop is the static drop of each rail at that power, fed at the
bump points of section 5.1.

========= ================================= ======== ======== ======== ======== ======== ============
Workload  Bench window                      Cells    SRAMs    Total    Of full  IR VDD   IR VSS
                                            (mW)     (mW)     (mW)     (cells)
========= ================================= ======== ======== ======== ======== ======== ============
idle      run ``idle``, 3,000 cycles        1.653    0.000    1.653    6.1%     0.81%    0.85%
partial   run ``partial``, 20,000 cycles    6.777    0.504    7.281    24.9%    0.83%    0.88%
full      run ``workload``, 4,000 cycles    27.212   2.428    29.640   100%     2.14%    2.13%
========= ================================= ======== ======== ======== ======== ======== ============

The partial load is decap frames at line rate with gaps, 178 beats per 1,000
cycles. Idle and partial meet their limits of 15% and 40% of full load. The
cell power of each workload by group is given in the next table.

========= ========== ============= ======= ======== =======
Workload  Sequential Combinational Clock   Leakage  Cells
========= ========== ============= ======= ======== =======
idle      0.381      0.005         0.910   0.357    1.653
partial   1.427      0.772         4.232   0.347    6.777
full      6.145      5.218         15.529  0.320    27.212
========= ========== ============= ======= ======== =======

5.3 IR drop budget
------------------

The specification allows 3% static drop per rail at 1.25 times full-load
power for the chip and the block together, and their drops add. 2.4% at
full-load power is exactly 3% at 1.25 times, so a block that used 2.4% would
leave the chip's grid nothing. The block's own share is given in the next
table, at 1.25 times the full-load power of section 5.2.

============================================ ========= =========
Figure                                       VDD       VSS
============================================ ========= =========
block at full load, own analysis (R013)      2.14%     2.13%
block at 1.25 times, own analysis (R013)     2.67%     2.66%
block at full load, sign-off S007            2.28%     2.22%
block at 1.25 times, from sign-off S007      2.85%     2.78%
left for the chip at 1.25 times              0.15%     0.22%
============================================ ========= =========

The chip's budget is taken from the higher figure, sign-off's. Sign-off
reads 0.14% more on ``VDD`` and 0.09% more on ``VSS``. On R008 the same gap
(0.13% and 0.09%) was measured by solving the grid again with one input
changed at a time, and had three causes. Sign-off gives M8 and M9 the sheet
resistance of M7 (0.401 ohm), where the own analysis takes the extraction
rules' 0.338 and 0.356 ohm. Its cell powers come from its own activity and
include switching on the SRAM read-data nets, which the own power check does
not count (29.96 mW against 29.64 mW on R013). It feeds the grid through
square pins at the feed points, where the own analysis uses voltage sources
of the same size. The chip has little left: its own grid may drop at most
0.15% on ``VDD`` at 1.25 times the block's full-load power.

6 Bring-up and memory BIST
==========================

After both resets the tables are unknown, ``CTRL.DECAP_EN`` is 1 and
``CTRL.ENCAP_EN`` is 0. Bring-up runs in the order below.

1. Release ``presetn`` and ``rst_n`` with both clocks running, each reset
   held at least its minimum length, and wait nine ``pclk`` periods after
   the later of the two rises before the first register access, since
   accesses are refused until then (*Kowmung-CTE interface*, section 5.1).
2. Write the controller-wide registers: ``SRC_MAC_LO``, ``SRC_MAC_HI``,
   ``SRC_IP``, ``UDP_PORT``, ``TTL`` and the 16 ``NEXTHOP`` entries.
3. Load the station and tunnel tables through ``TABLE_DATA``,
   ``TABLE_ADDR`` and ``TABLE_CMD``, waiting for ``TABLE_CMD`` bit 0 to
   read 0 after each command.
4. Set ``TIMEOUT`` and ``TICK_DIV`` if the defaults do not suit, and
   ``IRQ_ENABLE``.
5. Set ``CTRL.ENCAP_EN``.

The memory BIST runs in the order below.

1. Write 1 to ``MBIST_CTRL``. The inputs finish the frames in progress and
   close, both directions drain, every live reassembly context is freed and
   counted, and ``CTRL.ENCAP_EN`` is cleared.
2. Poll ``MBIST_STATUS`` until it reads done, or wait for ``IRQ_STATUS``
   bit 6. Bit 2 is pass. Bits 4 to 13 name failing macros.
3. Load both tables again and set ``CTRL.ENCAP_EN``, because the March test
   leaves the macros overwritten. ``decap_in`` opens again by itself.

7 Scan
======

Every flop except the reset synchronizers is a scan flop. The chains are
given in the next table (R013). In mode ``shift`` ``test_mode`` and
``scan_en`` are 1, and the tester drives ``clk`` and ``pclk`` at 100 MHz.
Clock gates pass the clock while ``scan_en`` is 1. The kit's scan flops have
only an inverted output, so a chain inverts at every flop.

========== ======== ============== =================== ====================
Chains     Clock    Length         Input               Output
========== ======== ============== =================== ====================
0 to 14    ``clk``  1,242 (odd     ``scan_in[0]`` to   ``scan_out[0]`` to
                    chains and 14: ``scan_in[14]``     ``scan_out[14]``
                    1,243)
15         ``pclk`` 90             ``scan_in[15]``     ``scan_out[15]``
========== ======== ============== =================== ====================

8 Timing views
==============

8.1 Models
----------

Each Liberty model is written from the func constraints without
``set_driving_cell``, in a session that holds only its own corner, because
some writers count a driving cell on ``clk`` into every arc and give a fast
model written beside the slow corner the slow clock-to-output delays. The
router's writer was seen to do neither on R008. A slow model written with the
driving cells was the same file, and a fast model written with both corners
loaded had the same arcs. The models carry the block's derates inside their setup and hold
checks and none on their delay arcs, so the chip applies its cell derate
(5% early and late) to the model as to any cell. Exceptions given with
``-through`` or ``-to`` do not go into a model. These are the bounds of the
crossings inside the block and the bound from ``rst_n`` to the stream
handshake ports, which the chip must take from the constraints of section
8.2.

Each model is compared with the routed layout at its corner by
``scripts/compare_models.py``. Both sides are timed with zero port delays, no
uncertainty, no driving cell, a 4 fF load and the block's derates, and the
worst arc of each port group is given in the next table (R013, ps). A
positive difference is pessimism of the model, except in the minimum
clock-to-output delay, where it is optimism.

=============== ===================== ====== ====== ===== ====== ====== =====
Group           Arc                   SS     SS     Diff  FF     FF     Diff
                                      model  layout       model  layout
=============== ===================== ====== ====== ===== ====== ====== =====
stream inputs   input setup             17.6   17.5  +0.0  -24.8  -24.8  +0.1
stream inputs   input hold             288.1  288.3  -0.1  194.9  195.0  -0.0
stream outputs  clock to output, max   679.0  678.9  +0.1  418.3  418.3  -0.0
stream outputs  clock to output, min   454.6  454.9  -0.3  273.5  273.7  -0.2
APB inputs      input setup            174.3  174.3  -0.0   44.1   44.1  +0.1
APB inputs      input hold             349.9  350.0  -0.0  206.4  206.4  +0.0
APB outputs     clock to output, max   797.6  797.2  +0.4  415.8  415.4  +0.4
APB outputs     clock to output, min   570.2  570.5  -0.3  314.7  314.8  -0.2
scan inputs     input setup             20.3   20.2  +0.0  -15.6  -15.7  +0.1
scan inputs     input hold             269.5  269.7  -0.1  189.9  189.8  +0.1
scan outputs    clock to output, max   809.0  808.6  +0.4  450.3  450.0  +0.3
scan outputs    clock to output, min   533.7  534.0  -0.3  310.7  310.8  -0.1
=============== ===================== ====== ====== ===== ====== ====== =====

Every arc is within 0.4 ps of the layout on R013. On R008 the setup of the
stream inputs read up to 4.8 ps pessimistic, because some control inputs
(``decap_out_tready``, ``decap_in_tvalid``, ``tlast``) reach registers of
different clock arrival and a model keeps the worst of them.

The model session itself reads the worst hold below the routed report at SS
(8.1 ps against 12.5 ps on R013, and 7.8 ps below on R007). That figure is
not a model arc. Its worst path is an APB input timed without the driving
cell, where the routed report keeps the cell. This was traced on R008: one
corner with the driving cell read the routed report's 30.8 ps, and two
corners without it read the session's 23.7 ps, so neither the corners loaded
nor the reading of the SPEF change it.

8.2 Constraints
---------------

The committed constraints count the port budgets from the mean clock arrival
through procedures of the sign-off installation. The hand-off has instead
one file for each mode and corner, ``constraints/cte_MODE_CORNER.sdc``, with
the common constraints inlined and the reference register of each clock
named, as those procedures chose it for the routed layout at that corner.
The register differs between SS and FF, hence one file per corner. The files
need no other file. ``scripts/standalone_sdc.py`` times every mode and corner
with the committed constraints and with the standalone file, each in a
session of its own, and compares the worst setup and hold slack of each port
group. All groups agree to 0.05 ps (R013).

8.3 Abstract
------------

``scripts/check_abstract.py`` compares the LEF with the routed DEF and the
GDS. It checks that the LEF size, the DEF die and the GDS extent are the same,
that every pin has the DEF's direction, use, layer and shape, that each pin
has a pin shape and a label of its name on its layer in the GDS, that the
signal pins lie on M5 and M7 on the north and south edges and the supply
pins on M9, and that every metal that the layout uses (M1 to M9) is
obstructed over the whole die. On R013 all 774 pins and the size agree. The
obstruction covers M1 to M9 over the whole block, so the chip routes nothing
over it and reaches each pin from outside the block's edge.

9 Views
=======

The files of the hand-off are given in the next table. ``handoff.txt``
lists each with its size, SHA-256 and the command that wrote it.

============================== ===============================================
File                           Contents and source
============================== ===============================================
``cte.gds``                    merged layout, copied from the final GDS
``cte.v``                      final netlist without supply pins, copied from
                               the routed netlist
``cte.lef``                    abstract with signal pins on M5 and M7, supply
                               pins on M9 and M1 to M9 obstructed, written by
                               the router's abstract writer
``cte_slow.lib``               timing model at SS, 0.63 V, 100 C
``cte_fast.lib``               timing model at FF, 0.77 V, 0 C
``cte_slow.spef``              extracted parasitics, written in the slow
                               model's session
``cte_fast.spef``              the same extraction, written in the fast
                               model's session
``constraints/*.sdc``          standalone constraints of each mode and corner
                               (section 8.2)
``cte_pins.txt``               pin order (section 2)
``cte_power.txt``              power and IR drop of the three workloads, with
                               sign-off's figures beside them
``cte_power_idle.txt``,        each workload's window, load, cell power by
``cte_power_partial.txt``,     group, SRAM duty and power of every macro, and
``cte_power_full.txt``         drop and worst pin of each rail
``cte_constraints_check.txt``  standalone against committed constraints
``cte_timing_models.txt``      models against the layout (section 8.1)
``cte_abstract_check.txt``     LEF against DEF and GDS (section 8.3)
``cte_spare_cells.txt``        spare cells by cluster with master and
                               location, from the final DEF (section 12)
``handoff.txt``                manifest
============================== ===============================================

The kit's extraction rules hold one nominal set, so both SPEF files describe
the same wires. They can differ in the numbering of internal nodes. They come
from the router's extractor, which reads 5.2 ps less setup slack at SS than
sign-off's own extraction of the same layout (46.2 ps against 51.4 ps in
S007). ``make handoff-failing-runs`` runs each of the three checks on a
faulty input, which it must fail: a stream input delay of 350 ps in one
standalone file, a fast model that carries the slow corner's delays, and an
abstract whose first pin is on M7.

10 Known limits
===============

* Every SRAM timing and power figure is an estimate, since the macros have
  typical-only abstract views. Both models time the macros from the typical
  view with a 10% derate.
* The partial load with the same mean rate spread evenly over every cycle
  (0.178 of beats on every cycle, 178 beats per 1,000 cycles) keeps the decap
  gates open in most cycles and reads 44.4% of full load (R013), above the
  40% target. The specification's case is frames at line rate with gaps.
* The own power check counts no switching power on the SRAM read-data nets,
  so its totals are lower than sign-off's (29.64 mW against 29.96 mW at full
  load, R013 and S007).
* The IR analyses are static. Dynamic drop and current density are not
  analysed, and the kit gives no current limits.
* A model leaves out the exceptions of section 8.1.
* Hold at the fast corner has 3.0 ps left on the APB write data inputs
  (S007), and IR drop at 1.25 times full load leaves the chip 0.15% on
  ``VDD``.

11 Release 1.1
==============

Release 1.1 is an ECO on the layout of release 1.0, so the outline, pins,
pin order, rails, bumps, clock tree and placement of sections 2 to 5 stand.
Its views are written by ``make eco-handoff`` into ``build/eco/handoff/``
with the files of section 9, from the layout R018 in ``build/eco/final/`` and
sign-off S014 (*Kowmung-CTE runs*, record of R014 to R018). What differs for
integration is listed below.

* Software reads ``ID`` 0x43544502 and programs the DSCP map
  (``DSCP_MAP0``, ``DSCP_MAP1``) in step 2 of the bring-up of section 6, if
  the default of 8 times the priority does not suit. The map keeps its value
  through ``presetn`` and MBIST.
* Scan chain 2 holds 1,292 flops, the 50 new flops among them; the other
  chains are those of section 7.
* Hold at FF is +11.4 ps in every mode, against +3.0 ps in release 1.0.
* The power and IR drop of the three workloads are given in the next table
  (``make eco-handoff`` on R018 after S014; full load at 1.25 times reads VDD 2.64% and VSS 2.66%). SRAM power is an estimate.

========= ========= ========= ========= ======== ======== ========
Workload  Cells     SRAMs     Total     Of full  IR VDD   IR VSS
========= ========= ========= ========= ======== ======== ========
idle      1.658 mW  0.000 mW  1.658 mW  6.1%     0.83%    0.88%
partial   6.786 mW  0.504 mW  7.290 mW  24.9%    0.85%    0.91%
full      27.252 mW 2.428 mW  29.680 mW 100%     2.12%    2.13%
========= ========= ========= ========= ======== ======== ========

12 Spare cells
==============

The block carries spare cells so that a later change can be made in metal
only. They stand in 32 clusters on a grid of 8 columns by 4 rows over the
core, 42.046 um apart from west to east and 41.985 um from south to north,
with the outer points half a pitch inside the core edge. A cell therefore
lies at most 29.7 um, half the diagonal of one grid step, from a grid point.
Eight grid points fall on the fragment buffer banks and move to the nearest
row area where a whole cluster fits, which is the pin channel beside the
bank, 13.0 to 15.4 um away. The cells are placed after global placement and
legalized with the rest of the design.

Each cluster holds the cells in the next table, 12 spares and one tie cell.

======================== ===== ============================================
Cell                     Count Kind in the instance name
======================== ===== ============================================
``SDFHx1_ASAP7_75t_R``   2     ``sdfh``, scan flop with ``QN`` only
``NAND2x1_ASAP7_75t_R``  2     ``nand2``
``NOR2x1_ASAP7_75t_R``   2     ``nor2``
``INVx1_ASAP7_75t_R``    2     ``inv``
``BUFx2_ASAP7_75t_R``    2     ``buf``
``AOI22x1_ASAP7_75t_R``  1     ``aoi22``
``OAI22x1_ASAP7_75t_R``  1     ``oai22``
``TIELOx1_ASAP7_75t_R``  1     tie cell ``tie_spare_<cluster>``
======================== ===== ============================================

The kit has no multiplexer cell, so a change builds one from the AOI22 and
an inverter. A spare is named ``spare_<cluster>_<kind>_<number>``, where the
cluster is ``r<row>c<column>`` counted from the south-west corner, as in
``spare_r2c3_nand2_1``. A script finds every spare by the prefix
``spare_`` and a cluster by ``spare_r2c3_``. Every input of a spare, the
clock, scan input and scan enable of the flops among them, is on the net
``tie_spare_<cluster>_low`` of the cluster's tie cell, and every output is
open. The gates, tie cells and tie nets are kept from repair. The flops are
not, because the clock tree builder stops at a kept flop. A change takes the
inputs of a spare off the tie net before it wires them.

The spare check (``make check-spares``) reads the final DEF and netlist and
holds the spares to the rules below:

* the cluster points are the grid points above, or the nearest row area
  where a cluster fits, within 0.6 um;
* every spare lies within 3 um of its cluster point;
* every placed standard cell other than filler and decap lies within 40 um
  of every spare of some cluster;
* the spares are 0.4% to 0.7% of the placed cells other than spares, filler
  and decap;
* every spare input is driven by a tie cell and every output is open;
* the spare flops are exactly the instances that the scan and timing checks
  leave out (*Kowmung-CTE block specification*, section 6).

On a trial layout of this change, routed through the final stage but not
signed off, it read 384 spares, 0.50% of 77,231 cells, a worst distance of
30.5 um (an end cap at the east core edge) and a worst move of 1.33 um from
a cluster point.

After a metal-only change the spare, clock-gating, scan shift and clock-sink
checks read the change's list of used spares, which make passes to them as
``CHECK_USED_SPARES``. Spares that are still unused keep the rules above,
with the changes below:

* a used spare is logic, so it is not held to the tie and open rule, and a
  used gate may keep some inputs on the tie net;
* every listed name is a spare of the placement that is no longer tied and
  open, and every spare that is no longer tied and open is listed;
* a cluster with used spares serves the 40 um reach only while it still
  holds an unused flop, NAND2, NOR2 and INV, and the reach is measured to
  every unused spare of a serving cluster (*Kowmung-CTE block
  specification*, section 6.1);
* the share counts the unused spares, and the used ones count as placed
  cells;
* the clock-gating, scan shift and clock-sink checks count a used flop like
  any other, and their lists of left-out instances must equal the unused
  spare flops;
* the lists of the floorplan and placed timing checks were written before
  the change and must still equal every spare flop.

13 Release 1.2
==============

Release 1.2 has release 1.1's function and registers, laid out again from
the RTL within release 1.0's outline, pins and pin order, so sections 1 to
4, 5.1 and 6 stand. Its views are written by ``make handoff`` into
``build/flow/handoff/`` from the layout R024 and sign-off S020
(*Kowmung-CTE runs*, record of R019 to R024). What differs from the
figures above is listed below.

* Scan chains 0 to 14 hold 1,245 or 1,246 ``clk`` flops and chain 15 the
  90 ``pclk`` flops. The 64 spare flops are in no chain (section 12).
* The clock tree has one register group gate for up to 64 registers of one
  enable, and gates whose registers lie within 25 um drive them without a
  tree below (*Kowmung-CTE block specification*, section 5.2). Sign-off
  reads 121.4 ps of clock skew and 37.3 ps of clock-pin slew at
  TT (S020); the own clock-tree check reads 52.5 ps at SS over every tree pin.
* Hold at FF is +13.0 ps in every mode, setup at SS +57.5 ps (S020). A
  hold ECO stage on the routed database put 226 ``BUFx2`` cells, named
  ``hold_eco_*``, in front of short endpoints; the spare cells are not
  among them.
* The power and IR drop of the three workloads are given in the next table
  (``make handoff`` on R024 after S020). SRAM power is an estimate.

========= ========= ========= ========= ======== ======== ========
Workload  Cells     SRAMs     Total     Of full  IR VDD   IR VSS
========= ========= ========= ========= ======== ======== ========
idle      1.363 mW  0.000 mW  1.363 mW  6.9%     0.74%    0.80%
partial   4.874 mW  0.504 mW  5.378 mW  24.8%    0.79%    0.82%
full      19.692 mW 2.428 mW  22.120 mW 100%     1.78%    1.83%
========= ========= ========= ========= ======== ======== ========

At full load sign-off reads 22.40 mW with 2.66 mW of SRAM estimate and
an IR drop of 1.88% on ``VDD`` and 1.91% on ``VSS``, so the block
takes 2.35% of the 3% at 1.25 times full-load power and leaves the
chip 0.62%. The partial load spread evenly over every cycle reads
39.8% of full load.

14 Release 1.3
==============

Release 1.3 is release 1.2's layout with a metal-only change: ``CTRL`` bit
2, ``CLEAR_ON_READ``, and ``ID`` 0x43544503 (*Kowmung-CTE interface*,
sections 5.2 and 5.3). Every cell keeps its place and size, and the
outline, pins, pin order, supply grid and clock tree are release 1.2's, so
sections 1 to 6, 8 and 13 stand. Its views are written by ``make
eco-handoff`` into ``build/eco/handoff/`` from the layout R026 and
sign-off S023 (*Release 1.3: the metal-only change R025 and R026*). What
differs from section 13 is listed below.

* The spare scan flop ``spare_r2c2_sdfh_1`` holds ``CTRL`` bit 2. It is
  clocked from the ``clk`` leaf ``clknet_leaf_10__020192_`` behind the
  configuration gate and sits in scan chain 6 between
  ``u_regs.nexthop_q[125]`` and ``u_regs.nexthop_q[535]``. The chains are
  given in the next table.
* Chain 6 is one flop longer and has an odd length, so its output now
  inverts the pattern shifted in, where in release 1.2 it did not. Scan
  patterns must be generated again from release 1.3's netlist.
* Nine spares are used (``eco/used_spares.txt``), and the hand-off spare
  list marks them. 375 spares remain, and every cell lies within 30.7 um of
  a cluster that still holds an unused flop, NAND2, NOR2 and inverter
  (section 12).
* Setup at SS is +57.5 ps and hold at FF +13.0 ps in every mode, clock skew
  121.5 ps (S023).

The scan chains of release 1.3 are given in the next table.

========== ======== ============== =================== ====================
Chains     Clock    Length         Input               Output
========== ======== ============== =================== ====================
0, 7       ``clk``  1,245          ``scan_in[0]``,     ``scan_out[0]``,
                                   ``scan_in[7]``      ``scan_out[7]``
6          ``clk``  1,247          ``scan_in[6]``      ``scan_out[6]``
1 to 5,    ``clk``  1,246          ``scan_in[N]``      ``scan_out[N]``
8 to 14
15         ``pclk`` 90             ``scan_in[15]``     ``scan_out[15]``
========== ======== ============== =================== ====================

The power and IR drop of the three workloads are given in the next table
(``make THREADS=6 eco-handoff`` in the clone of S023, 05:53 to 06:31 UTC).
They equal release 1.2's to the microwatt, because the bench's workloads
leave ``CLEAR_ON_READ`` at 0. SRAM power is an estimate.

========= ========= ========= ========= ======== ======== ========
Workload  Cells     SRAMs     Total     Of full  IR VDD   IR VSS
========= ========= ========= ========= ======== ======== ========
idle      1.363 mW  0.000 mW  1.363 mW  6.9%     0.74%    0.80%
partial   4.874 mW  0.504 mW  5.378 mW  24.8%    0.79%    0.82%
full      19.692 mW 2.428 mW  22.120 mW 100%     1.78%    1.83%
========= ========= ========= ========= ======== ======== ========

At full load sign-off reads 22.40 mW and an IR drop of 1.88% on ``VDD``
and 1.91% on ``VSS`` (S023), and at 1.25 times full-load power the own
analysis reads 2.23% and 2.28%, so the chip keeps 0.62% of the 3%, as in
release 1.2. The view checks of the hand-off passed: 6 stand-alone mode
and corner constraint files, 24 model arcs against the layout and an
abstract of 774 pins.

15 Release 1.4
==============

Release 1.4 is the 1.25 GHz grade of release 1.3: the same function,
registers and ``ID``, laid out again with ``clk`` at 800 ps in the same
outline, pins, pin order and bump pattern, so the chip takes either grade in
the same slot. Its views are written by ``make handoff`` into
``build/flow/handoff/`` from the layout R032, which release 1.4's commit
a747ce1 builds and whose sign-off runs are S029 and S030 (*Release 1.4: the
1.25 GHz grade of release 1.3*, sections 9 and 10; S029's figures equal
those of the earlier run S026 on the same layout). Sections 1, 2 and 4
stand. What differs from sections 3, 5, 6 and 12 to 14 is listed below.

The clocks of release 1.4 are given in the next table. The latency is the
mean arrival of the clock at the block's registers, from the block's clock
pin, in the flow's report of R032 on extracted wires. The port registers
of ``clk`` lie from 17.6 ps before to 9.5 ps after that mean at SS, and
from 13.5 ps before to 6.7 ps after it at FF. Those of ``pclk`` lie within
10.7 ps. Sign-off reads 23.5 ps of port skew (S029).

========== ================= ================= ================== ==================
Clock      Period            Relation          Mean latency, SS   Mean latency, FF
========== ================= ================= ================== ==================
``clk``    800 ps (1.25 GHz)                   428.0 ps           277.4 ps
``pclk``   5,000 ps          asynchronous      447.4 ps           250.6 ps
both       10,000 ps         mode ``shift``    as above           as above
========== ================= ================= ================== ==================

* The chip's tree must deliver ``clk`` to the block pin that latency
  earlier than to its own registers of the stream interfaces, 47 ps more at
  SS and 32 ps more at FF than section 3 gives for release 1.0. The port budgets of
  section 3 stand, and the scan ports get 160 ps (20% of 800 ps).
* The block meets hold at FF with 13.4 ps in every mode (S029) on its ports
  too, with a minimum input delay of 0 counted from the mean above. The
  flow no longer repairs the input ports with an extra margin, so a chip
  that clocks the block later than that latency takes the difference off
  this hold margin.
* Crossings and both resets are bounded by one ``clk`` period of the grade
  (800 ps) in every mode, and ``rst_n`` reaches the two input ``tready``
  and the two output ``tvalid`` ports within 440 ps of falling at its pin.
* ``TICK_DIV`` resets to 1,100 cycles, which is 0.88 us at 1.25 GHz.
  Software that wants the 1.0 us tick of releases 1.0 to 1.3 writes 1,250
  (0x4E2). The reassembly timeout then equals that of the slower grade.
* Between the beats of a decap frame ``decap_in_tready`` can fall to 0 for
  a cycle, and ``STATUS`` bits 0 and 1 read the root gate enables, so they
  can read 0 between beats and while reassembly contexts wait (*Kowmung-CTE
  interface*, sections 2.2 and 5.2). ``DECAP_FRAMES_IN`` no longer counts a
  packet twice where ``tvalid`` rises as ``CTRL.DECAP_EN`` falls or the
  MBIST drain starts, which release 1.3 does.
* The ``VDD`` and ``VSS`` straps on M9 repeat every 12.5 um, and the bumps
  and their feed points are those of section 5.

The scan chains of release 1.4 are stitched by clock gate, so every chain
holds new flops in a new order. They are given in the next table. An
``SDFHx1`` gives only its inverted output, so a chain of odd length inverts
the pattern shifted in. Chain 14 inverts, where in release 1.3 chain 6 did.
Patterns must be generated again from release 1.4's netlist and the chain
list ``cte_scan_chains.txt`` of the hand-off.

========== ======== ============== =================== ====================
Chains     Clock    Length         Input               Output
========== ======== ============== =================== ====================
0 to 13    ``clk``  1,246          ``scan_in[N]``      ``scan_out[N]``
14         ``clk``  1,247          ``scan_in[14]``     ``scan_out[14]``
15         ``pclk`` 90             ``scan_in[15]``     ``scan_out[15]``
========== ======== ============== =================== ====================

The 384 spare cells of section 12 stand in the same 32 clusters, none used,
and every cell lies within 30.7 um of a full cluster (S029's own check).

The power and IR drop of the three workloads are given in the next table
(``make THREADS=4 handoff`` on R032 after S030). SRAM power is an estimate,
at 4.55 and 1.36 mW per macro at full enable at 1.25 GHz. The bench's loads
are defined per cycle, so these figures are pessimistic by up to about 14%
against an uplink at line rate.

========= ========= ========= ========= ======== ======== ========
Workload  Cells     SRAMs     Total     Of full  IR VDD   IR VSS
========= ========= ========= ========= ======== ======== ========
idle      1.485 mW  0.000 mW  1.485 mW  6.7%     0.41%    0.39%
partial   5.083 mW  0.573 mW  5.656 mW  23.1%    0.42%    0.41%
full      22.019 mW 2.761 mW  24.780 mW 100%     1.25%    1.19%
========= ========= ========= ========= ======== ======== ========

At full load sign-off reads 25.10 mW with 3.02 mW of SRAM estimate and an
IR drop of 1.30% on ``VDD`` and 1.26% on ``VSS`` (S029). At 1.25 times
full-load power the own analysis reads 1.56% and 1.49%, so the block takes
about half of the 3% and leaves the chip 1.44%. The partial load spread
evenly over every cycle reads 31.2% of full load. The view checks of the
hand-off passed: 6 stand-alone mode and corner constraint files, 24 model
arcs against the layout and an abstract of 774 pins.

Release 1.4 is signed off at commit a747ce1: its release run S030 gave
``SIGNOFF PASS`` for ``cte-fast`` at the release bars, and the record run
S029 gave the figures. Against release 1.3's release run S023, the grade
reads, at SS unless named:

============================ ======================== ========================
Figure                       Release 1.4 (S029, S030) Release 1.3 (S023)
============================ ======================== ========================
``clk`` period               0.800 ns                 0.909 ns
setup, every mode            +40.5 ps                 +57.5 ps
hold at FF, every mode       +13.4 ps                 +13.0 ps
full-load power              25.10 mW                 22.40 mW
IR drop at full load         1.30% / 1.26%            1.88% / 1.91%
``clk`` skew, port skew      39.8 ps, 23.5 ps         121.5 ps, 96.8 ps
clock-tree slew (own check)  56.1 ps                  52.5 ps
encap latency                9 cycles                 9 cycles
============================ ======================== ========================

What stays open, with its figures:

* 11 clock-tree nets stay over the tree-input step's 45 ps bound on
  placement wires (57.8 ps worst), admitted by count; on extracted wires
  every tree pin reads within 56.1 ps. Bank 0's clock buffer stands halfway
  to a feed 65 um away, and the bank's clock pin reads 60.0 ps in the
  flow's extraction and 55.9 ps in the own check (*Kowmung-CTE design
  review*, section 11, L1 and L2).
* The enable flops of the level 1 and level 2 gates keep the registers'
  arrival; their ``wake`` paths bind (+68.1 ps, and +225.1 ps from flop to
  gate; specification 5.1).
* The minor review cases L3 to L9, L14, L15, L17, L18 and L20 of design
  review section 11 stand, among them the ``pclk`` and ``clk`` relation in
  ``shift`` (L9), current density (L15) and the top bump row (L17), which
  concern the chip.
* At the release bars ``u_regs.u_config_gate.test_enable`` stuck at 1
  survives the design's own bench (29 of 30 mutants), as in every release,
  and mutants of the decap change's loads held at 1 would survive (review
  case U5).

16 Release 1.5
==============

Release 1.5 is release 1.4 with five repairs of its function and the reset
pins timed in ``shift``, laid out again as R039 in the same outline, pins,
pin order and bump pattern with ``clk`` at 800 ps (*Kowmung-CTE release
1.5*). Its views are written by ``make handoff`` from R039, which commit
238a122 and later build. Sections 1, 2, 4 and 15 stand, apart from what is
listed below.

The clocks of release 1.5 are given in the next table, from the flow's
report of R039 on extracted wires, as in section 15. The port registers of
``clk`` lie from 17.6 ps before to 10.4 ps after the mean at SS, and from
11.3 ps before to 6.0 ps after it at FF. Those of ``pclk`` lie within 1.6
ps. Sign-off reads 26.4 ps of port skew (S032).

========== ================= ================= ================== ==================
Clock      Period            Relation          Mean latency, SS   Mean latency, FF
========== ================= ================= ================== ==================
``clk``    800 ps (1.25 GHz)                   415.4 ps           266.2 ps
``pclk``   5,000 ps          asynchronous      435.4 ps           237.9 ps
both       10,000 ps         mode ``shift``    as above           as above
========== ================= ================= ================== ==================

* The block meets hold at FF with 13.5 ps in every mode (S032), with a
  minimum input delay of 0 counted from the mean above.
* In ``shift`` ``rst_n`` and ``presetn`` are tester inputs timed as
  ``scan_in``, with a fifth of the period late and 0 early from the mean
  clock arrival (section 3), so the tester must hold them as it holds the
  scan inputs. In ``func`` and ``mbist`` both resets and every crossing
  are bounded by one ``clk`` period of the grade, and ``rst_n`` closes the
  two input ``tready`` and the two output ``tvalid`` ports within 357.2 ps
  of falling at its pin at SS (own check ``reset_ports`` on R039).
* After both resets are released, accesses are refused for up to nine
  ``pclk`` periods from the later rise (section 6, step 1).
* ``TIMEOUT`` 0 now gives 65,536 ticks, a ``TICK_DIV`` of 1 is counted, and
  an MBIST start frees live contexts at every ``TICK_DIV``. While
  ``TICK_DIV`` is 1 and a context is open, the reassembly gate stays open
  and ``STATUS`` bit 1 reads 1.
* The readout queue holds ``REASM_CONTEXTS + 3`` completed frames (16), so
  ``decap_in_tready`` no longer falls where the access points take turns
  and blocks are free.
* ``encap_in_tready`` now stays 1 between back-to-back frames of 60 bytes,
  and the first-beat latency stays 9 cycles. The 11-cycle bound assumes
  ``encap_out_tready`` at 1 in the three cycles before a frame's first
  beat is taken (*Kowmung-CTE interface*, section 3.5).

The scan chains are stitched again, so patterns must be generated again
from release 1.5's netlist and the chain list of the hand-off. An
``SDFHx1`` gives only its inverted output, so a chain of odd length inverts
the pattern shifted in. The chains are given in the next table.

=========================== ======== ============== =============== ===============
Chains                      Clock    Length         Input           Output
=========================== ======== ============== =============== ===============
0, 3, 6, 9, 12              ``clk``  1,262          ``scan_in[N]``  ``scan_out[N]``
1, 2, 4, 5, 7, 8, 10, 11,   ``clk``  1,263, so the  ``scan_in[N]``  ``scan_out[N]``
13, 14                               chain inverts
15                          ``pclk`` 90             ``scan_in[15]`` ``scan_out[15]``
=========================== ======== ============== =============== ===============

The 384 spare cells stand in the same 32 clusters, none used, and every
cell lies within 31.1 um of a full cluster (S032's own check).

The power and IR drop of the three workloads are given in the next table
(``make THREADS=4 handoff`` on R039 after S032). SRAM power is an estimate,
as in section 15, and the bench's per-cycle loads make the figures
pessimistic by up to about 14% against an uplink at line rate.

========= ========= ========= ========= ======== ======== ========
Workload  Cells     SRAMs     Total     Of full  IR VDD   IR VSS
========= ========= ========= ========= ======== ======== ========
idle      1.744 mW  0.000 mW  1.744 mW  7.7%     0.41%    0.42%
partial   5.450 mW  0.573 mW  6.023 mW  24.1%    0.45%    0.48%
full      22.599 mW 2.761 mW  25.360 mW 100%     1.16%    1.42%
========= ========= ========= ========= ======== ======== ========

At full load sign-off reads 25.68 mW with 3.02 mW of SRAM estimate and an
IR drop of 1.22% on ``VDD`` and 1.51% on ``VSS`` (S032). At 1.25 times
full-load power the own analysis reads 1.45% and 1.78%, so the block leaves
the chip 1.22% of the 3%. The partial load spread evenly over every cycle
reads 32.3% of full load. The view checks of the hand-off passed: 6
stand-alone mode and corner constraint files, 24 model arcs against the
layout and an abstract of 774 pins.

Release 1.5 is signed off at commit 30e5c9c: its release run S033 gave
``SIGNOFF PASS`` for ``cte-fast`` at the release bars, and the record run
S032 gave the figures. Against release 1.4's S029 it reads setup +37.2 ps
(+40.5), hold at FF +13.5 ps (+13.4), full-load power 25.68 mW (25.10),
``clk`` skew 40.1 ps (39.8) and port skew 26.4 ps (23.5), at SS unless
named. What stays open is release 1.4's list of section 15 and the review
cases of *Kowmung-CTE design review*, section 12, that no run covers (K2,
K3, K6, K9, K10 and E1).

17 Release 1.6
==============

Release 1.6 is release 1.5 with one repair of the decap unit enables, laid
out again as R043 in the same outline, pins, pin order and bump pattern
with ``clk`` at 800 ps (*Kowmung-CTE release 1.6*). Its views are written
by ``make handoff`` from R043, which commit 3c6b4dc and later build.
Section 16 stands, apart from what is listed below.

The clocks of release 1.6 are given in the next table, from the flow's
report of R043 on extracted wires, as in section 15. The port registers of
``clk`` lie from 29.3 ps before to 13.2 ps after the mean at SS, and from
20.4 ps before to 14.1 ps after it at FF. Those of ``pclk`` lie within 5.6
ps. Sign-off reads 36.8 ps of port skew and 66.5 ps of ``clk`` skew (S039).

========== ================= ================= ================== ==================
Clock      Period            Relation          Mean latency, SS   Mean latency, FF
========== ================= ================= ================== ==================
``clk``    800 ps (1.25 GHz)                   424.6 ps           272.3 ps
``pclk``   5,000 ps          asynchronous      469.7 ps           250.8 ps
both       10,000 ps         mode ``shift``    as above           as above
========== ================= ================= ================== ==================

* The block meets hold at FF with 13.9 ps in every mode (S039), with a
  minimum input delay of 0 counted from the mean above.
* ``decap_in`` takes one beat per cycle also where whole packets come right
  behind fragments, and a whole frame leaves 14 cycles after its first
  beat, also behind a fragment. Releases 1.4 and 1.5 lost a cycle there.
* ``rst_n`` closes the two input ``tready`` and the two output ``tvalid``
  ports within 362.3 ps of falling at its pin at SS (own check
  ``reset_ports`` on R043).

The scan chains are stitched again from release 1.6's netlist, with the
lengths of section 16, so patterns must be generated again from the chain
list of the hand-off. The 384 spare cells stand in the same 32 clusters,
none used.

The power and IR drop of the three workloads are given in the next table
(``make THREADS=4 handoff`` on R043 in the working build, whose final DEF
equals S039's). SRAM power is an estimate, as in section 15, and the
bench's per-cycle loads make the figures pessimistic by up to about 14%
against an uplink at line rate.

========= ========= ========= ========= ======== ======== ========
Workload  Cells     SRAMs     Total     Of full  IR VDD   IR VSS
========= ========= ========= ========= ======== ======== ========
idle      1.612 mW  0.000 mW  1.612 mW  7.1%     0.42%    0.42%
partial   5.398 mW  0.573 mW  5.971 mW  23.8%    0.46%    0.45%
full      22.651 mW 2.761 mW  25.412 mW 100%     1.10%    1.25%
========= ========= ========= ========= ======== ======== ========

At full load sign-off reads 25.74 mW with 3.03 mW of SRAM estimate and an
IR drop of 1.19% on ``VDD`` and 1.34% on ``VSS`` (S039). At 1.25 times
full-load power the own analysis reads 1.38% and 1.57%, so the block leaves
the chip 1.43% of the 3%. The partial load spread evenly over every cycle
reads 32.2% of full load. The view checks of the hand-off passed: 6
stand-alone mode and corner constraint files, 24 model arcs against the
layout and an abstract of 774 pins.
