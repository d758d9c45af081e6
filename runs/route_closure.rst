.. ============================================================================
.. route_closure.rst : reset bound, west column gaps, shift hold, port buffers
.. ============================================================================

==========================================
R004 Route closure, synthesis to GDS
==========================================

The block was rebuilt from the synthesized netlist of R003 through placement,
clock tree, global and detailed routing, filler and the GDS merge (``make
THREADS=6 ROUTE_OVERFLOW_LIMIT=0 routed-timing gds check-floorplan``,
uncommitted scripts on top of commit 8017a50; synthesis was unchanged and
came from the cache). Timing is from extracted wires with propagated clocks,
setup at SS and hold at both SS and FF.

1 Causes and fixes
==================

Four causes found in R003 were mended at their root.

The reset bound to the four handshake ports started about 400 ps late. The
input delay of ``rst_n`` and ``presetn`` was given at the registers' mean
clock arrival, and ``-ignore_clock_latency`` does not remove the arrival of a
``-reference_pin``. A timing run on the R003 layout with only the flag added
still missed by 75.9 ps, with the path starting at 393.5 ps. Both resets now
take their input delay from the clock edge at the pin, and the port bound
carries ``-ignore_clock_latency`` like the other reset and crossing bounds.
The bound takes the 360 ps output delay off the 909 ps period, so each of
``encap_in_tready``, ``decap_in_tready``, ``encap_out_tvalid`` and
``decap_out_tvalid`` must close within 549 ps of ``rst_n`` falling at its
pin. On the R003 layout and parasitics the path then met by 317.6 ps. The
clk and pclk crossing bounds start at registers and were already correct.

The six 256x64 macros of the west column now stand 2.16 um (eight rows)
apart. The gap is narrower than two 2 um halos, so it holds wires and no
rows. The floorplan check gained a row-gap check against the halo, which
failed on the four seams of the R003 placement and passes on R004. With the
gaps, the first global route still overflowed by one track at the bank row,
where the wires between the two bank channels cross the banks on M6. The
global-route cut on M6 was lowered from 0.20 to 0.10, after which neither
route overflowed. The stage also routes the repaired design once in full at
its end, because an incremental route writes no congestion markers and the
gate had been reading the first route's report.

The global-route stage now repairs hold in a shift session after the func
repair, with the func crossing bounds and ``scan_en`` multicycles taken out
and the shift file read. Before this repair shift hold was -9.6 ps at SS and
-35.4 ps at FF on global routes, and after it +27.6 and +12.0 ps.

Placement buffers every switching port with ``buffer_ports`` (310 inputs and
377 outputs), and ``test_mode``, which is under case analysis there, gets
its own buffer.

2 Results
=========

The figures of both runs are given in the next table. R003 is from
the trial route record (its SS hold from the sign-off command), and R004
from the reports of this run.

=============================== ===================== =====================
Item                            R003                  R004
=============================== ===================== =====================
func setup WNS / TNS, SS        -97.0 ps / -323 ps    +42.3 ps / 0
func hold, FF / SS              +5.9 ps / n/a         +6.5 ps / +23.8 ps
mbist setup, SS                 -97.0 ps              +42.3 ps
mbist hold, FF / SS             +5.9 ps / n/a         +6.5 ps / +23.8 ps
shift setup, SS                 -96.9 ps              +121.1 ps
shift hold, FF / SS             -19.1 ps / -12.7 ps   +6.5 ps / +23.8 ps
global route overflow           4 gcell edges         0 (first route 0)
router violations               8                     0
wire length                     707 mm                710 mm
rows left without filler        0 sites               0 sites
register clock arrival, SS      347 to 406 ps         334 to 400 ps
=============================== ===================== =====================

The stage times were 15 s for placement, 32 s for the tree, 17 s for
global route, 10 s for detailed route, 4 s for the finish and 8 s for the
GDS merge. The routed netlist was proved equal to the RTL (``make
equiv-final``, exit 0) with ``scan_en`` held at 0, clock and reset
glitches unchecked, and 155,786 candidate instances without logic dropped.

3 Sign-off command
==================

``signoff run signoff/cte.toml --only slack,electrical,clocks --out
build/signoff-r004`` on the R004 DEF printed the following lines::

   FAIL  electrical   19 of 20 items passed, 181 s
           fail pending/*: nothing fails under the pending row cte:electrical: remove the row
   FAIL  slack        63 of 64 items passed, 182 s
           fail pending/*: nothing fails under the pending row cte:slack: remove the row

Every setup, hold, recovery and electrical item of the three modes and three
corners passed, ``port_buffers`` among them. The one failed item of each group
is the pending row that still names them open, which the pending list has to
drop. The clocks group had not finished when this record was written, so its
result is not given here.

4 Not checked
=============

The M6 cut of 0.10 leaves fewer spare tracks over the banks, and only this
one detailed route has shown that it routes clean. The overflow count is
taken as zero when the router writes no congestion report, which is how it
behaves here with no markers. The shift hold repair runs on global-route
parasitics and func setup is not watched while it adds buffers, so func was
judged only on the final extracted timing above. DRC, LVS, antenna, IR drop
and the remaining groups of the sign-off command were not run. The floorplan
document still gives the west column as 126 um tall, which is now 130.3 um.

4 Run R005
==========

R005 is the same flow on the RTL of commit f73f8ed, whose APB slave keeps
refusing accesses for four pclk edges after the synchronized release of the
core reset (``make THREADS=8 signoff-layout check-floorplan equiv-final``).
Its routed timing is given in the next table, setup at SS and hold at FF and
SS, all modes with propagated clocks on extracted wires.

====== ============ ========= =========== ===========
Mode   Setup (ps)   TNS (ps)  Hold FF     Hold SS
====== ============ ========= =========== ===========
func   +92.8        0         +11.2       +23.5
mbist  +92.8        0         +11.2       +23.5
shift  +168.5       0         +5.6        +23.5
====== ============ ========= =========== ===========

Global routing had no overflow, detailed routing left no violation, the
floorplan check passed and the routed netlist is proved equal to the RTL
(scan_en held at 0, clock and reset glitches not checked). The change in
setup slack against R004 comes from a different placement of a changed
netlist, not from a fix.
