.. ============================================================================
.. trial_synthesis.rst : context count from the first full synthesis
.. ============================================================================

===================================
R001 Trial synthesis, context count
===================================

The full RTL was synthesized at the slow corner with the real 909 ps clock,
three Vt flavours and inferred clock gates, once for each candidate value of
``REASM_CONTEXTS``. The cell counts are given in the next table, from the
synthesis log's summary line (runs in ``build/ctx12`` to ``build/ctx16`` on
the RTL of commit 3813fda with the package value changed).

========== ======= ========= ============ ======================
Contexts   Cells   Registers Area (um2)   Estimated clock miss
========== ======= ========= ============ ======================
12         51,397  18,009    24,227.0     24 ps
13         52,172  18,318    24,402.5     16 ps
14         52,347  18,627    24,504.5     5 ps
16         54,087  19,246    24,828.9     10 ps
========== ======= ========= ============ ======================

Thirteen contexts come nearest the planned 52,000 cells, so the package sets
``REASM_CONTEXTS`` to 13. Each context costs about 430 cells. The
reassembly unit alone is about 24,800 cells at 16 contexts against the plan's
14,500 for reassembly and fragment buffer, because the block list keeps a
128-entry link table and an owner tag for each block in flops. The decap
ingress (about 9,250 cells against 4,000) holds an 8-beat window for the
header checks. Both are over their plan, and the smaller encap front and
decap conversion bring the total back near the plan.

The estimated clock misses are synthesis estimates before placement and
buffering. The placed result is in R002. The reassembly unit test passes at
13 contexts (four seeds, run from ``build/reasm/run.sh``).
