.. ============================================================================
.. eco_release_1_1.rst : R014 to R018, the DSCP map ECO of release 1.1
.. ============================================================================

==============================================
R014 to R018: the DSCP map ECO of release 1.1
==============================================

1 Change and method
===================

Release 1.1 takes the outer DSCP from the registers ``DSCP_MAP0`` and
``DSCP_MAP1`` (*Kowmung-CTE interface*, sections 3.3 and 5.5). The review of
the change (*Kowmung-CTE design review*, section 6) added two more RTL
changes: the ID reads 0x43544502, and a register write keeps the encap
header clock running for three edges, so that the IPv4 sum of ``SRC_IP`` and
``TTL`` settles while encap is idle. The RTL of release 1.0 stays as it is.
The change is ``eco/rtl.patch``, which ``make eco-source`` applies to a copy
in ``build/eco/src/``. Synthesis of the copy gives 54,021 cells.

The ECO stage (``flow/eco.tcl``, ``make eco-layout``) starts from the routed
database of release 1.0 as ``make`` rebuilds it (layout R013) and does the
following in one layout session:

1. ``scripts/eco_patch.py`` reads the patched netlist and the routed one.
   For the 74 changed registers of ``eco/changed_registers.txt`` and the 50
   registers that only the patched netlist has, it copies the fan-in cones
   back to registers, macros, clock gates, ports and named kept cells, and
   writes the edits. The cones hold 632 cells.
2. The changed registers take their new cones. Cells whose outputs drive
   nothing any more are swept, 265 of them.
3. Each new cell is placed at the mean of the old cells it joins, new
   neighbours counted at their present estimate, and new loads of a
   buffered old net join the branch nearest them.
4. The new flops become scan flops of the same size and threshold. Each
   hangs on a leaf of its clock gate's routed tree, a net that drives
   registers and no buffer, at most three on one leaf. The flops and their
   cones are then placed again with the leaf buffer as a further anchor of
   each flop, of four times the weight of a data neighbour. All 50 join scan
   chain 2 at the link nearest their centre.
5. Old cells are locked. The new cells are legalized, the new logic is
   repaired for setup, and hold is repaired at FF with the delay cells in
   ``func`` and ``shift`` to 14 ps on global routes (``mbist`` has the
   constraints of ``func``). Old cells keep their size and place.
6. The nets whose pins changed or whose cells moved lose their wires and
   are routed again. Filler goes back, and the database, DEF, netlist and
   GDS are written.

2 Runs
======

2.1 R014: loops from the nearest branch
---------------------------------------

The first build (commit 2ba4cc2, sign-off S009 started at bc848f3) failed
three items, which were read before the run was stopped:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 71 s
           fail loop: 6 combinational loops not listed under [[allow]] what = "loop": (eco_1), (eco_146), (eco_167), (eco_169), (eco_537) and 1 more
   FAIL  equiv        5 of 7 items passed, 313 s
           fail registers: 27 of 18787 registers' next states differ from the synthesised netlist: encap_enable_q, encap_header_enable_q, ...
   ERROR power        0 of 1 items passed, 651 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL [workload] ... byte 15 20 expected 60 ...

``eco_1`` is a buffer of a copied cone that reads an old net. The search
for the nearest branch of that net followed every buffer among its loads,
the copied buffer too, and offered the buffer its own output. Only the old
tree's buffers are followed since commit 06bc4e3.

2.2 R015: one clock leaf overloaded
-----------------------------------

Sign-off S010 (commit b838725, layout R015) passed 29 items and failed only
the record check, since ``runs/signoff.csv`` had no row for ``cte-eco`` yet.
The own clock-tree slew check failed:

.. code-block:: text

   FAIL clock_slew: SS worst 69.8 ps (clk, func) of 60; FF worst 43.6 ps (clk, func) of 60; TT worst 50.3 ps (clk, func) of 60; 171 pins over
   SS     func   clk    buffer_out      69.7  clkbuf_leaf_1__020142_/Y

The stage had hung all 48 map flops on the leaf of the configuration clock
that lay nearest them. The same leaf showed in sign-off as a clock skew of
70.0 ps (44.1 ps in release 1.0) and a clock-pin slew at TT of 52.4 ps
(26.3 ps). Since commit bc429cd a leaf takes at most three new flops, and
the 50 new flops spread over 19 leaves.

2.3 R016 and R017: a pass, and two faults of the stage
-------------------------------------------------------

R016 is the layout of commit bc429cd. The release run of both releases, one
``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a clean clone of that
commit (12:30 to 13:37 UTC), ended in ``SIGNOFF PASS`` for ``cte`` (S011)
and for ``cte-eco`` (S012), with every own check passed for each. Its
figures showed two faults of the stage, though no limit was missed:

- The clone's R016 had 848 repair cells and this checkout's 847. The edits
  named the nets of a cell's outputs in the order of a Python set, which
  follows the interpreter's hash seed. They are taken in sorted order since
  commit 8b26d4a (R017), and three seeds then gave the same edits.
- Sign-off read a clock skew of 70.1 ps (44.1 ps in release 1.0) and a
  clock-pin slew at TT of 40.9 ps on ``u_regs.dscp_map_q[3]`` (26.3 ps).
  The registers' clock arrivals at SS spread over 72.0 ps, against 32.4 ps.
  Spread three to a leaf, some new flops hung on nets that also drive clock
  gates, and some up to 57 um from their leaf buffer. Since commit 49b0173
  only nets that drive registers and no buffer count as leaves, and each
  flop is pulled to its leaf (R018): the flops lie within 18.3 um of their
  leaf buffers, and the arrivals spread over 31.2 ps.

The sign-off of R017 (S013) was stopped for R018.

2.4 R018: the release layout
----------------------------

R018 is the layout of commit 49b0173, built in this checkout and again in
the clean clone by ``make THREADS=8 eco-signoff SIGNOFF_FLAGS=--record``
(S014, section 4). The ECO's own figures, from ``build/eco/layout/eco.txt``,
are given in the next table.

============================== ======= ======= =======
Figure                         R015    R016    R018
============================== ======= ======= =======
changed registers              74      74      74
new registers                  50      50      50
cells of the copied cones      632     632     632
cells added by repair          823     847     765
cells added in all             1,452   1,478   1,396
cells swept                    265     265     265
old cells moved or resized     0       0       0
nets routed again              2,640   2,706   2,586
new loads moved to a branch    65      65      65
clock leaves with new flops    1       19      19
router violations              0       0       0
============================== ======= ======= =======

The R016 column is this checkout's build of R016. Of the 765 repair cells of R018, 688 are ``HB1xp67`` and ``HB2xp67``
delay cells of the hold repair and the rest buffers and inverters of the new
nets. Sign-off counts the nets whose wiring differs from the start, which is
more than the stage's count of nets that it routed again.

3 Timing before and after
=========================

The routed timing of the stage's own extraction (``make eco-timing``) is
given in the next table against release 1.0's from the same scripts.

=================================== =========== ===========
Figure (own extraction)             R013        R018
=================================== =========== ===========
setup at SS, ``func`` and ``mbist``  +46.2 ps    +46.0 ps
setup at SS, ``shift``              +139.1 ps   +134.8 ps
hold at FF, every mode              +2.0 ps     +11.5 ps
hold at SS, ``func``                +12.5 ps    +31.8 ps
setup through the copied cones      n/a         +72.6 ps
setup from the new flops            n/a         +74.4 ps
hold through the copied cones       n/a         +33.0 ps
=================================== =========== ===========

The worst paths of R018 (``scripts/worst_paths.py``) are those of release
1.0. The three worst setup paths in ``func`` run from the encap beat
counter and the decap checksum accumulator (+46.0, +46.1 and +46.2 ps), as
in R013. The worst hold path at FF is now a scan link in the ``clk`` group,
from ``u_apb.state_c[1]`` to the scan input of
``u_reasm.u_buffer.slot_data[227]`` (+11.5 ps). In the ``pclk`` group the
APB write data inputs, the worst in R013 at +2.0 ps, gave way to
``apb_paddr[10]`` at +13.9 ps. The paths through the copied cones have
26 ps more setup slack than the worst path of the block.

4 Sign-off
==========

The release run of both releases was made in a clean clone with an empty
``build/`` and the locked files beside it. ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record`` at commit bc429cd signed off release 1.0 (S011)
and then R016 (S012). After the two faults of section 2.3 were mended, the
clone was brought to commit 49b0173, whose release 1.0 inputs are the same,
and ``make THREADS=8 eco-signoff SIGNOFF_FLAGS=--record`` rebuilt the ECO
and signed off R018 (S014), from 13:42 to 14:14 UTC. The verdicts were:

.. code-block:: text

   S011  SIGNOFF PASS cte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   S012  SIGNOFF PASS cte-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   S014  SIGNOFF PASS cte-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``record`` item is not applicable in a run that writes the record, and
``runs/signoff.csv`` holds the rows that S011 and S014 wrote. The ``faults``
item of S011 planted the five faults of ``tests/cases/faults/`` and saw the
bench fail on each (5 of 5). For the ECO, S014's ``frozen`` check reported:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 250 s
           note: placement: frozen.except allows 265 changes
           note: clock_tree: frozen.except allows 50 changes

The sign-off figures before and after the ECO are given in the next table.

=================================== ============ ============
Figure                              S011 (R013)  S014 (R018)
=================================== ============ ============
setup, worst mode at SS             +51.4 ps     +50.0 ps
hold at FF, every mode              +3.0 ps      +11.4 ps
hold at TT                          +8.2 ps      +20.5 ps
hold at SS                          +13.8 ps     +31.2 ps
clock skew                          44.1 ps      45.3 ps
clock-pin slew at TT                26.3 ps      29.3 ps
port skew, worst clock              37.5 ps      38.4 ps
power at full load                  29.96 mW     30.00 mW
IR drop, worst rail                 2.28%        2.25%
placed cells                        69,405       70,536
synthesized cells                   53,101       54,021
cells added, removed                n/a          1,396, 265
nets with new wiring                n/a          2,993
wire length                         729,498 um   741,509 um
=================================== ============ ============

The own checks of S014 printed the following lines.

.. code-block:: text

   PASS clock_gating: 98.30% of 18782 flops gated (limit at least 92%), depth {0: 320, 1: 1914, 2: 686, 3: 15862}, 0 problems
   PASS slvt_share: 9.89% of 70536 standard cells are SLVT (limit at most 32%)
   PASS reset_xprop: rtl 0 unknown of 5289 samples, netlist 0 unknown of 5289 samples
   PASS scan_shift: 16 of 16 chains shift (18778 flops)
   PASS sram_enable: harness 0 counts differ, 0 idle enables; 0 enables or faults in 3000 idle cycles; 0 faults in the idle and workload runs; full-load duty 256x256 0.1487, 256x64 0.0067; macro_mw 0.594
   PASS power: idle 6.1% of full load (limit 15%), partial 24.9% of full load (limit 40%), full 27.25 mW
   PASS clock_slew: SS worst 56.7 ps (clk, func) of 60; FF worst 43.6 ps (clk, func) of 60; TT worst 47.6 ps (clk, func) of 60; none over

The hand-off of release 1.1 (``make THREADS=8 eco-handoff``, in the clone
after S014, 27 minutes) printed the following first lines of its reports.

.. code-block:: text

   PASS handoff_power: idle 6.1%, partial 24.9% of full load; full-load IR at 1.25x VDD 2.64%, VSS 2.66% (limit 3%)
   PASS standalone_sdc: 6 mode and corner files, every port group within the tolerance
   PASS timing_models: 24 arcs, all within the tolerance of the layout
   PASS abstract: 774 pins, size and obstructions agree with the DEF and GDS

5 Picture
=========

The picture shows R018 (``make eco-picture``): the placement in grey,
macros in black, the copied cones and new flops in red and the repair
cells in blue. The cones lie in the register file's region west of the
first bank and along the top of that bank. The hold cells are spread over
the block, a fifth of them (161) within 27 um of the north edge, where the
stream inputs arrive.

.. image:: cte_eco_layout.png
   :width: 700

6 Not run and weak
==================

- ``eco/changed_registers.txt`` is written from the RTL change, not found
  by a tool. A register left out would fail sign-off's ``equiv`` and
  ``rtl`` checks; one listed needlessly only adds cells.
- The map flops lie between the register file and the first bank, each
  within 18.3 um of its clock leaf buffer; their paths have +74.4 ps of
  setup.
- The mutant draw on the patched RTL (30 of 30, 20 of 20) includes mutants
  in ``cte_regs`` and ``cte_encap_header`` but none in the changed lines.
  The wrong-RTL copies of run ``dscp`` (TOS from the wrong priority, the
  checksum without the TOS, the TOS read at issue, a wrong readback, the
  settle flag removed, the ID, the refusal window, the launch edge) each
  fail the run; they are scratch copies and not committed.
- The hold margin at FF rests on 1.3 ps above the ECO's goal of 10 ps in
  sign-off.
