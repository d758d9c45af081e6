.. ============================================================================
.. clock_slew_and_drc.rst : macro clock buffers and the GDS merge, run R007
.. ============================================================================

======================================
R007 Macro clock buffers and GDS merge
======================================

Run R007 is the layout of the RTL of commit 6c9ae1c with the layout scripts
of commits b0948fb and 5a0acf0, made in its own build folder with ``make
THREADS=8 signoff-layout`` and judged with ``signoff run --only`` for
``clocks``, ``slack,electrical``, ``drc`` (default draw and ``--seed 2``) and
``lvs``. The same RTL with the older scripts (the layout of R006) is the
reference.

1 Clock-pin slew
================

S001 reported ``slew/func/TT fail 90.868 ps (at most 60),
u_reasm.events[5]$_DFF_P_/CLK; 5 of 18321 pins over``. The clock tree script
took the macros off the tree before the tree was built and then joined each
macro clock pin straight onto the leaf net whose driver lay nearest. A macro
clock pin loads 25 fF, and with up to 45 um of wire those leaf nets carried
27 to 63 fF. The macro pins and the flops on the same leaves, among them
``u_reasm.events[0..3,5]``, reached 75 to 90 ps at TT.

Each macro now gets a BUFx12f of its own in the channel its pins face, hung
on the net above the nearest leaf buffer, so that the macro is clocked at
leaf depth. Two register-group clock gates that the tree builder had hung on
leaves up to 80 um away (one read 64.7 ps at its clock pin) are moved to a
leaf within 50 um whose arrival is nearest to theirs. Repair after the tree
had then removed the input buffer of ``presetn``, so the buffers that input
ports drive are now kept.

2 M4.S.2 markers
================

S001 reported 248 markers of M4.S.2 at (225.60, 17.77) um and around. The
shapes there were a fake SRAM's LEF pins, which the GDS merge drew into the
macro cell as metal. In that LEF every M4 supply rail starts 24 nm from the
signal pin on its track, against 40 nm, and sign-off took the drawn pins for
the macro's own layout. The merge now keeps only the outline of macros that
have no layout, so that sign-off treats them as black boxes and draws their
pins itself.

3 Results
=========

The figures before and after are compared in the next table.

================================= ================= ================ ==============
Figure                            S001 (bfe63f0)    R006 scripts     R007
================================= ================= ================ ==============
register clock-pin slew, TT       90.9 ps, 5 over   59.1 ps, 0 over  32.0 ps
macro clock-pin slew, TT          up to 87 ps       up to 83.0 ps    up to 18.2 ps
clock skew, port skew             57.3, 40.5 ps     55.5, 46.4 ps    27.2, 18.3 ps
setup, hold (all modes)           +104.4, +10.0 ps  +44.3, +10.7 ps  +110.0, +10.9 ps
electrical                        pass              pass             19 of 19
M4.S.2 markers                    248               200              0 (two draws)
LVS                               pass              not run          pass
overflow, router violations       0, 0              0, 0             0, 0
================================= ================= ================ ==============

Not judged by sign-off and still high: the input of the ``pclk`` trunk's
first leaf buffer reads 75 ps at TT (one sink 139 um from the root buffer),
and two ``clk`` trunk inputs read 51 to 53 ps. The flow's own clock report
reads lower than sign-off at TT on long branches (60.9 ps at the flow's slow
corner against 64.7 ps at sign-off's TT on one pin), so it does not stand in
for sign-off's check.
