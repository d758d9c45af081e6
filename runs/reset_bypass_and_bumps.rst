.. ============================================================================
.. reset_bypass_and_bumps.rst : crossing and IR fixes of run R006
.. ============================================================================

======================================
R006 Reset bypass and bump feed points
======================================

Run R006 is the layout of commit 6c9ae1c, made by ``make THREADS=8
signoff-layout``, followed by ``signoff run signoff/cte.toml --only
crossings,power,ir`` at commit ffd3bcb.

1 Reset traced past its synchronizer
====================================

The full sign-off run S001 failed the reset crossing of ``rst_n``:

.. code-block:: text

   fail reset/rst_n: rst_n reaches u_regs.u_config_gate.u_icg.ENA, which is
   no flip-flop, ... rst_n to decap_busy_q: stage 1 of 2 (decap_busy_q) must
   feed one flip-flop of its own clock and nothing else, and feeds
   u_mbist.count_q[0] ... and 2136 more

The crossing list held 2,141 endpoints of ``rst_n`` in mode ``func`` against
two of ``presetn``. In the final netlist ``rst_n`` reached an OA222 that
synthesis had built for the test-mode bypass of ``cte_reset_sync``:
``(!test_mode | !rst_n) & (test_mode | q) & (!rst_n | q)``. The third term is
the consensus of the first two. With ``test_mode`` held at 0 it is logically
redundant, but it is not blocked by the constant, so the reset port stayed
structurally joined to the synchronized reset and to every flop and gate
enable behind it.

The bypass is now one instantiated AOI22 cell with ``dont_touch`` in
synthesis. ``test_mode`` at 0 blocks the port's input of that cell.

2 VSS drop at one feed point per bump
=====================================

S001 fed each rail at one 1.6 um point per bump and read VSS 5.24% (36.7 mV)
and VDD under 2.4%. The segment currents of that run showed the reason for
the difference: a VSS point at y = 25 um sat 2.6 um above the VSS M8 strap
(y = 22.4 um), while the VDD points lay on their M8 straps (y = 26 um). The
VSS current therefore ran up to 4.87 mA along the thin M9 strap from the next
M8 strap, 22 um away.

A bump is now taken as a 16 um pad over the M9 strap of its net, fed every
2 um along the pad. ``scripts/bump_sources.py`` writes the 210 points into
``signoff/cte.toml`` from the routed DEF, and ``make signoff`` checks that
they still match.

3 Results
=========

The figures before and after are compared in the next table.

======================= ====================== =========================
Item                    S001 (R005, bfe63f0)   R006 (6c9ae1c, ffd3bcb)
======================= ====================== =========================
``rst_n`` endpoints     2,141 (fail)           sync flops only (pass)
IR drop VDD             under 2.4%             1.85% (13.0 mV)
IR drop VSS             5.24% (36.7 mV)        1.95% (13.6 mV)
full-load power         34.1 mW                33.9 mW
setup at SS, ``func``   +92.8 ps (R005)        +39.0 ps
hold at FF              +5.6 ps (R005)         +10.7 ps
overflow, router DRC    0, 0                   0, 0
======================= ====================== =========================

The worst drop now lies at the top edge (193.8, 172.0 um), where the top
row's bumps overhang the die and only part of their pad is fed. The margin is
0.45 points at a full-load power whose window, as later found, runs both
inputs at 50% of beats instead of the planned 71%, so the drop is to be read
again once the workload is corrected. Setup lost 54 ps against R005 on a
checksum path of the fragmenter (``u_encap_frag.more_q`` to ``sum_q[18]``)
without any change there; it is still met.
