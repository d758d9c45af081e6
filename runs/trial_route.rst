.. ============================================================================
.. trial_route.rst : first clock tree, route and GDS of the full netlist
.. ============================================================================

=========================================
R003 Trial route, clock tree to GDS
=========================================

The placed database of R002 was taken through the clock tree, repair at the
slow and fast corners, global and detailed routing on M2 to M7 (M1 inside
pins only), filler and the GDS merge (``make ROUTE_OVERFLOW_LIMIT=4
routed-timing gds`` on six threads, uncommitted scripts on top of commit
9b445c3). Timing is from extracted wires with propagated clocks, setup at SS
and hold at FF.

Each stage's run time is given in the next table.

================ ========
Stage            Time (s)
================ ========
clock tree       30
global route     13
detailed route   13
finish           6
GDS merge        9
================ ========

The results are given in the next table.

=============================== ==========================================
Item                            Result
=============================== ==========================================
clk tree                        2,504 buffers, 387 to 402 ps at SS, 14 ps
register clock arrival, SS      347 to 406 ps, mean 360 ps
register clock arrival, FF      225 to 259 ps, mean 235 ps
port registers from the mean    -12.5 to +8.5 ps at SS, none beyond 30 ps
pclk tree                       10 delay buffers at the root, mean 387 ps
hold buffers                    4,606 after the tree, 2,125 on routes
global route overflow           4 gcell edges, one track each
router violations               8 (4 pins at macro seams)
wire length                     707 mm, M3 26%, M4 19%, M5 18%
func setup SS / hold FF         -97.0 ps (TNS -323 ps) / +5.9 ps
mbist setup SS / hold FF        -97.0 ps / +5.9 ps
shift setup SS / hold FF        -96.9 ps / -19.1 ps
rows left without filler        0 sites
=============================== ==========================================

Every failing setup end in each mode is one of the four ports that
``rst_n`` closes (``encap_in_tready`` -97.0 ps, ``encap_out_tvalid``,
``decap_out_tvalid``, ``decap_in_tready``). The ``set_max_delay 909`` from
``rst_n`` to them has no ``-ignore_clock_latency``, while the input delay of
``rst_n`` counts from the mean clock arrival, so the tree's 360 ps come off
the bound and about 100 ps remain for a path from the south edge to the
north edge::

   rst_n (in)                                  421.2 (input external delay)
   encap_in_tready (out)                       742.2
   data required time                          524.0
   slack (VIOLATED)                           -218.2   (after the tree)

The same input delay leaves 484 ps of the crossing bound for the reset paths
into the gate enable flops, which repair met. A path from the ``rst_n`` pin
on the south edge to the north ports cannot fit in about 100 ps, so the
constraint has to change.

The first routed run timed shift with ``pclk`` about 250 ps earlier than
``clk`` at the registers, so every crossing missed hold by up to 144 ps at
FF. The clock tree stage now buffers the ``pclk`` root to the mean ``clk``
arrival. The worst shift hold miss fell to -19.1 ps, on
``u_apb.reset_seen_p`` into the first stage of ``u_apb.u_sync_to_clk``.
The same run missed setup in shift by up to 139 ps at ``u_apb.apb_prdata``
under the 909 ps bound, on paths that ``test_mode`` opens and that repair did
not see with it held at 0. Repair now runs with ``test_mode`` free, and those
ends meet.

The 256x64 macros of the west column are stacked without a gap, and the
pins nearest the seam (``rd_out[0]`` of ``u_station_lookup.u_station0`` and
``u_station1`` and of the tunnel macros below them) can only be reached
through the macro above. That gives all eight router violations and most of
the global-route overflow. A gap of a few tracks between the rows in the
floorplan is expected to remove both. It was not tried here.

The kit has no antenna rules or diode cell, so ``check_antennas`` found
nothing and no repair ran. The fake SRAMs have no layout in the kit, so the
GDS carries their LEF pins on M4 and no metal. The sign-off command's slack
and electrical groups, DRC and LVS were not judged in this run.

``signoff run --only slack,electrical`` on this DEF agreed within 4 ps: setup
-100.9 ps in func and mbist and -101.2 ps in shift (the same four ports),
shift hold -17.1 ps at FF (7 ends, the synchronizer above) and -12.7 ps at
SS (``scan_en`` into ``u_apb.hold_wdata_p[6]``, a pclk input delay that
repair did not see). Electrical failed ``port_buffers``: 75 ports meet logic
with no buffer between.
