.. ============================================================================
.. trial_placement.rst : first placement of the full netlist
.. ============================================================================

=================================
R002 Trial placement, 13 contexts
=================================

The netlist of 52,172 cells (R001, 13 contexts) was swapped to scan flops,
floorplanned at 46% utilization, placed, buffered and repaired at the slow
corner, and timed in each mode with ideal clocks, 5% derates and the
specification's uncertainty (``make ci-flow`` at commit 380f52f). The
outline came out larger than planned because the cells take 10,602 um2
against the plan's 7,700, so the core is 336.4 x 167.9 um and the die
345.1 x 176.6 um.

The results are given in the next table.

============================ =================================================
Item                         Result
============================ =================================================
utilization, scan netlist    46.00% (cells 10,602 um2, macros 15,385 um2)
utilization, placed          47.14% with taps and repair buffers
worst setup slack, func      +37.7 ps (gate -45 ps), TNS 0
worst setup slack, mbist     +37.7 ps
worst setup slack, shift     +94.9 ps
scan flops                   18,314 in 16 chains (15 of clk flops, 1 of pclk)
floorplan check              0 failed (a copy with a macro in R90 fails three)
equivalence, placed to RTL   equal (scan_en held at 0, control rule off)
early sign-off               lock, placement taps, exceptions, constrained,
                             sdc all pass
============================ =================================================

The worst path in ``func`` runs inside the reassembly decision pipeline,
from ``u_reasm.stage1_valid`` to ``u_reasm.stage2_join_error``, through a
buffer of fanout 38 and about 17 gate levels::

   u_reasm.stage1_valid$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)   0.0
   rebuffer1749/Y (BUFx5_ASAP7_75t_L)                        238.8
   u_reasm.stage2_join_error$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL) 827.9
   slack (MET)                                                 37.7

An earlier run without ``repair_timing`` at placement left this path 262 ps
short, so the placement script repairs setup after buffering. The clocks
are ideal at this stage, so clock skew, the tree's insertion delay and hold
are not yet judged. The layout picture in this folder (``cte_place.png``,
drawn by ``scripts/layout_picture.py`` from the placed DEF) colours cells by
unit: the encap front and header sit in the north-west under ``encap_in``,
the decap ingress in the north-east under ``decap_in``, reassembly east of
the banks, and the six 256x64 macros and four banks in black.
