.. ============================================================================
.. power_breakdown_r024.rst : clock power of R024 by gate and window
.. ============================================================================

==============================================
R024 power breakdown: the decap unit gates
==============================================

1 Run
=====

The evenly spread partial load reads 39.8% of full load on R024, 0.2 points
under its limit, and the plan of release 1.4 closes the decap unit gates in
the cycles in which nothing below them changes (*Kowmung-CTE block
specification*, section 5.5). This breakdown gives the basis of that plan's
estimate.

``scripts/power_breakdown.py`` was run with four jobs on R024 as the release
run S024 rebuilt it in a clean clone of d7c6c72: its final netlist and DEF,
and the four instance reports and dumps of S024's own power check. The
design description of that clone was passed with ``--design``, so the
period is release 1.3's 0.909 ns, at which the dumps were made. The first
try stopped with a ``NameError`` before any lever was estimated, a fault of
the script since 71c6007 that commit f4b795c mends. The second try took
2 min 33 s and passed:

.. code-block:: text

   PASS power_breakdown: full 19.69 mW of cells, 13.47 of clock, idle 1.36 mW
   of cells, 1.17 of clock, partial 4.87 mW of cells, 3.77 of clock, even
   7.84 mW of cells, 6.53 of clock

The cell totals equal S024's own power check (19.692, 1.363, 4.874 and
7.839 mW).

2 Decap gates in the even window
================================

The clock of the decap direction takes 5.35 of the 7.84 mW in the even
window, 3.22 mW of it between the unit gates and the level 3 gates. The
decap gates pass the clock in the cycles given in the next table (20,000
``clk`` cycles). A gate counts as used in a cycle in which a flop anywhere
below it changes or a macro below it is enabled, and the saving is that of
closing it in every other cycle, as lever (b) of the breakdown estimates it.

============================ ======== ======== ==========
Gate                         open     used     saving, mW
============================ ======== ======== ==========
``u_gate_decap``             19,749   17,001   0.008
``u_gate_decap_ingress``     19,392   14,086   0.171
``u_gate_reasm``             19,746    7,916   2.049
``u_gate_decap_convert``     19,749    3,702   0.152
============================ ======== ======== ==========

Closing the decap gates in every unused cycle would save 2.380 mW in the
even window and 0.403 mW at full load, which bounds the window at
(7.839 - 2.380) / (19.692 - 0.403) = 28.3% of full load. Closing them only
in cycles in which no level 3 gate below opens and no flop directly below
changes saves 0.323 mW and nothing in ``u_gate_reasm``, whose
``free_ctx`` gate opens whenever a context is free, as in R018.

3 Not done
==========

The breakdown was not run on a layout at 0.800 ns, where the clock tree and
the hold buffers differ. The estimates use the typical corner and treat
every closed cycle of a gate alike.
