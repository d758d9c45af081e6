.. ============================================================================
.. release_note.rst : release 1.0 of the block
.. ============================================================================

==============================
Kowmung-CTE release 1.0
==============================

1 Release
=========

Release 1.0 of ``cte`` is commit da9e6f3. It was signed off by run S008, one
``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` in a clean clone of that
commit with an empty ``build/``, started at 08:35 UTC on 2026-12-26 and ended at 09:13 UTC after
2,289 s, with the verdict ``SIGNOFF PASS`` at the release bars and every
own check passed. ``make THREADS=8 handoff`` then wrote the hand-off views and
reports from the same database (*Kowmung-CTE runs*, record of the release
run). The block is the layout R013 of the closing sign-off S007, rebuilt
from the committed files.

2 Deliverables
==============

The deliverables and the make target that builds each are listed in the
next table. The hand-off files are written into ``build/flow/handoff/`` and
listed with their checksums in ``handoff.txt``.

=================================== ================= ===========================================
Deliverable                         Target            File or folder
=================================== ================= ===========================================
RTL and testbench                   ``make test``     ``rtl/``, ``tb/``, ``model/``
constraints by mode                 (committed)       ``constraints/cte_*.sdc``
standalone constraints              ``make handoff``  ``constraints/cte_MODE_CORNER.sdc``
GDS                                 ``make handoff``  ``cte.gds``
LEF abstract                        ``make handoff``  ``cte.lef``
final netlist                       ``make handoff``  ``cte.v``
Liberty at SS and FF                ``make handoff``  ``cte_slow.lib``, ``cte_fast.lib``
SPEF                                ``make handoff``  ``cte_slow.spef``, ``cte_fast.spef``
pin order                           ``make handoff``  ``cte_pins.txt``
power and IR, idle, partial, full   ``make handoff``  ``cte_power.txt``, ``cte_power_*.txt``
checks of the views                 ``make handoff``  ``cte_constraints_check.txt``,
                                                      ``cte_timing_models.txt``,
                                                      ``cte_abstract_check.txt``
sign-off report                     ``make signoff``  ``build/signoff/cte/report.json``
=================================== ================= ===========================================

3 Figures of the release run
============================

The figures of S008 and of the hand-off reports of the same database are
given in the next table. They equal those of S007 (layout R013) in every
digit that the two runs print.

============================== ================ ===============================
Target                         Limit            Release run
============================== ================ ===============================
setup at SS, all modes         no miss          +51.4 ps
hold at FF and SS              no miss          +3.0 ps
port skew                      within limits    9.6 ps (clk), 37.5 ps (pclk)
clock-pin slew at TT           60 ps            26.3 ps
clock-tree slew, every pin     60 ps            56.7 ps at SS (own check)
encap, decap throughput        >= 990 / 1,000   1,000 and 1,000 beats
mixed decap throughput         >= 990 / 1,000   999 beats
encap latency                  <= 11 cycles     9 cycles
SLVT share                     <= 32%           9.79%
flops behind clock gates       >= 92%           98.30%, three levels
SRAM enables                   on access only   0 faults
full-load power                reported         29.96 mW (SRAMs 2.65, estimate)
idle power                     <= 15% of full   6.1%
partial-load power             <= 40% of full   24.9%
IR drop at full load           <= 2.4%          VDD 2.28%, VSS 2.22%
IR drop at 1.25 times          <= 3%            VDD 2.85%, VSS 2.78% (from
                                                sign-off); 2.67%, 2.66% (own)
DRC, LVS                       stock classes    pass, 0 router violations
coverage                       90%              99.60% lines, 99.22% branches
mutants at the release bars    85%              29 of 30 (96.7%)
MBIST on the final netlist     passes           passes, planted fault found
die area                       60,920 to 60,922 60,921 um2
============================== ================ ===============================

The power and IR drop of the three workloads (``make handoff``, same
database) are given in the next table. SRAM power is an estimate.

========= ========= ========= ========= ======== ======== ========
Workload  Cells     SRAMs     Total     Of full  IR VDD   IR VSS
========= ========= ========= ========= ======== ======== ========
idle      1.653 mW  0.000 mW  1.653 mW  6.1%     0.81%    0.85%
partial   6.777 mW  0.504 mW  7.281 mW  24.9%    0.83%    0.88%
full      27.212 mW 2.428 mW  29.640 mW 100%     2.14%    2.13%
========= ========= ========= ========= ======== ======== ========

4 Open items
============

No limit is missed and ``signoff/pending`` is empty. The items below are
open or thin, each with its figure and cause.

* Hold at FF has 3.0 ps left on the APB write data inputs. The hold repair
  at global route inserted two buffers there and took them back, because
  the repair step timed the whole design worse afterwards.
* The IR drop leaves the chip 0.15% on ``VDD`` at 1.25 times full-load
  power. The clock tree built to the 60 ps clock-path limit added 2.7 mW.
* The clock-tree slew reads 56.7 ps of 60 at SS on one leaf buffer input,
  by the own check's extraction, which read up to 7% below sign-off's on a
  long wire of an earlier layout.
* Partial load spread evenly over every cycle, instead of frames at line
  rate with gaps, reads 44.4% of full load, above 40%. It is not the
  specification's case.
* The mixed decap goal holds for 12 to 18 reassembly contexts; the build has
  13.
* At the release bars the clock-gate probe of the extra bench does not
  count, so one mutant (the tunnel-read gate's test enable stuck at 1)
  counts as surviving. Five hand-made faults in the new readout turns and
  route flag are caught by the unit benches, not by the top bench.
* Every SRAM timing and power figure is an estimate from typical-only
  abstract views.

Since this release its top bench has gained cases that catch the five
hand-made faults, and release 1.1 mends the checksum of the first frame
after an idle ``SRC_IP`` or ``TTL`` change (*Kowmung-CTE release 1.1*).
