.. ============================================================================
.. full_load_window.rst : power and IR drop over the full-load window
.. ============================================================================

=============================================
S004 and S005 Power over the full-load window
=============================================

S003 passed with power and IR drop averaged over the whole workload run,
because the configuration set no window. A comparison of the own power
engine with sign-off's, instance by instance, showed that both agree within
1% over the same interval (own engine 15.38 mW of standard cells over the
whole run against sign-off's 15.53 mW) and that sign-off had averaged
24.7 us of reset, table loading, throughput phases and drain. The
specification asks for the drop at full-load power, so ``[power]`` now takes
``from_ns`` and ``to_ns`` from the bench's ``power_from_ns`` and
``power_to_ns``.

1 S004: the window with the kit's SRAM views
=============================================

S004 (``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` at commit 0b12a63,
layout R007) read 52.33 mW over the 3,636 ns window, of
which 27.93 mW in the macros, and failed only ``ir``:

.. code-block:: text

   fail drop/VDD: 3.0217 % (at most 2.4), 21.2 mV at u_station_lookup.u_station0.u_macro (12.68, 69.648)
   fail drop/VSS: 3.6566 % (at most 2.4), 25.6 mV at u_station_lookup.u_station2.u_macro (12.68, 113.424)

Each station way and bank read about 3 mW from the kit's Liberty alone. Its
tables charge 1.3 pJ on every clock edge whether the macro is enabled or
not, and 129 uW of leakage, and sign-off adds ``macro_mw`` on top. Those
tables are placeholders of the fake SRAMs, and the specification fixes SRAM
power at its stated figures scaled by the enable duty. ``make macro-views``
now writes run-time copies of the two views with every power value at zero,
and sign-off reads them.

2 With the run-time SRAM views
==============================

``signoff run --only power,ir`` on the same layout then read 27.08 mW
(macros 2.68 mW, clock 13.19 mW) and:

.. code-block:: text

   fail drop/VDD: 2.6739 % (at most 2.4), 18.7 mV at input5689 (193.86, 171.99)
   fail drop/VSS: 2.8867 % (at most 2.4), 20.2 mV at input5689 (193.86, 172.26)

The worst drop is at the top edge. The top row of bumps lies at y = 175 um
on a die 176.6 um tall, so its pads overhang the die and only their part
over the M9 straps (y = 167 to 172.3 um) is fed. The nearest M8 straps of
those nets lie at 151.0 um (VDD) and 147.4 um (VSS), so the current runs
about 20 um along the thin M9 straps before it reaches the grid below.

S005 (``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` at commit a9ba738,
layout R007) ended in ``SIGNOFF OPEN cte: 27 passed; open: ir`` with these
figures, and every own check passed.

3 R008: one more M8 pair at the top edge
========================================

The grid script now adds one VSS and one VDD strap on M8 at 166.26 and
169.86 um, just inside the core's top edge, where the top row's pair would
have fallen outside the core. The layout was rebuilt from the floorplan with
``make THREADS=8 signoff-layout`` (run R008, commit 253a454), and ``signoff
run --only power,ir`` on it read 27.10 mW and:

.. code-block:: text

   drop/VDD pass 1.8451 % (at most 2.4), 12.9 mV at clkbuf_4_5__f__019734_ (194.022, 97.47)
   drop/VSS pass 1.749 % (at most 2.4), 12.2 mV at clkbuf_4_5__f__019734_ (194.022, 97.2)

The figures before and after are compared in the next table.

=============================== ================= =================
Figure                          R007              R008
=============================== ================= =================
IR drop VDD, full-load window   2.67% (18.7 mV)   1.85% (12.9 mV)
IR drop VSS, full-load window   2.89% (20.2 mV)   1.75% (12.2 mV)
worst place                     top edge          mid-die, x = 194
setup at SS, hold at FF         +104.2, +11.1 ps  +103.6, +11.2 ps
global-route overflow           0                 0
=============================== ================= =================

4 S006
======

S006 is ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` at commit 253a454
on layout R008, run in a second checkout of that commit whose build folder
held R008. It ended in ``SIGNOFF PASS cte: 27 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record``. The lock comparison had
no reference in that checkout; ``signoff run --only lock`` passed at the
same commit in the main checkout, as did CI. Its main figures are given in
the next table.

=========== ====================================================================
Check       Result
=========== ====================================================================
slack       63 of 63 items; worst setup +110.8 ps, worst hold +10.9 ps
clocks      24 of 24 items; clock-pin slew 32.1 ps, skew 29.1 ps, port skew
            19.7 ps, latency 340 ps
power       27.10 mW over the full-load window (macros 2.68, clock 13.19,
            leakage 0.19)
ir          VDD 1.85% (12.9 mV), VSS 1.75% (12.2 mV), bar 2.4%
drc, lvs    pass; no marker beyond the stock classes
coverage    99.58% of lines, 99.18% of branches
mutants     29 of 30 caught
gatesim     every run on both netlists from four starts, MBIST included
placement   utilisation 48.77%; 65,458 placed cells; 52,390 synthesized
=========== ====================================================================

The own checks passed: clock gating 98.26%, SLVT 8.54%, no control output
unknown after reset, 16 of 16 chains, no SRAM enable without an access, and
the power ratios given in the README.
