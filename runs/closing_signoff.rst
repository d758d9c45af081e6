.. ============================================================================
.. closing_signoff.rst : R013 and S007, sign-off after the whole-frame change
.. ============================================================================

=============================================
R013 and S007: sign-off of the closing layout
=============================================

1 Run
=====

S007 is one whole ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in the
main checkout at commit 41c5d93, with ``build/`` pointing to an empty folder,
so every stage from synthesis to GDS was built again (layout R013) before the
sign-off command and the own checks ran. It took 1,980 s. The lock check ran
against the locked limits beside the checkout and passed, so every item was
judged in this one run. The verdict was ``SIGNOFF PASS`` (28 checks passed,
frozen, antenna, rebuilt, levels, faults and record not applicable), and every
own check passed. ``runs/signoff.csv`` was written by this run.

R013 carries four changes against R008: whole frames stored in the fragment
buffer (``runs/whole_frames.rst``, R010 and R011), the output registers of
each stream held under their pins (``runs/output_registers.rst``, R009), the
clock-path transition limit of 60 ps with a tree built to it
(``runs/clock_path_transition.rst``, R012) and the mixed decap goal and die
area goal in the locked limits.

2 Figures
=========

The main figures of S006 (layout R008) and S007 (layout R013) are compared
in the next table.

=================================== ================ ================
Figure                              S006 (R008)      S007 (R013)
=================================== ================ ================
synthesized cells                   52,390           53,101
placed cells                        65,458           69,405
cell area                           11,976 um2       12,858 um2
setup slack, worst mode, SS         +110.8 ps        +51.4 ps
hold slack, worst mode, FF          +10.9 ps         +3.0 ps
clock-pin slew at TT                32.1 ps          26.3 ps
clock-tree slew, every pin, SS      not measured     56.7 ps (own)
clock skew                          29.1 ps          44.1 ps
port skew                           19.7 ps          37.5 ps
full-load power                     27.10 mW         29.96 mW
of which clock                      13.19 mW         15.91 mW
of which macros (estimate)          2.68 mW          2.65 mW
IR drop VDD / VSS                   1.85% / 1.75%    2.28% / 2.22%
wire length                         704,505 um       729,498 um
mixed decap, beats per 1,000        818              999
mixed decap at MTU 576              not run          1,000
coverage, lines / branches          99.58% / 99.18%  99.60% / 99.22%
mutants caught                      29 of 30         30 of 30
=================================== ================ ================

The own checks of the same run gave the following figures.

================ ===============================================================
Check            Result
================ ===============================================================
clock_gating     98.30% of 18,732 flops gated, three levels
slvt_share       9.79% of 69,405 cells
reset_xprop      0 unknown of 5,289 samples, RTL and netlist
scan_shift       16 of 16 chains (18,728 flops)
sram_enable      0 faults; full-load duty 0.1487 (banks), 0.0067 (tables)
power            idle 6.1%, partial 24.9% of 27.21 mW (own engine)
clock_slew       worst 56.7 ps at SS, 47.6 ps at TT, 43.6 ps at FF, limit 60
utilization      46.43% of the scan netlist, 47.56% placed
================ ===============================================================

3 Worst paths
=============

The worst paths of the routed layout, as the flow's extraction reads them
(``flow/report_routed.tcl``, tabled by ``scripts/worst_paths.py``), are
listed in the next table. Sign-off's own extraction reads setup +51.4 ps on
the first path and hold +3.0 ps on the last. Launch is the clock arrival at
the start register, arrival the data arrival at the end point.

===== ===== ====== ====== ======= ==============================================
Mode  Check Slack  Launch Arrival Start, end and largest steps
===== ===== ====== ====== ======= ==============================================
func  setup 46.2   414.1  1181.2  ``u_decap_ingress.acc_s_q[0]`` to
                                  ``check2_checksum_q[15]``: clock to output
                                  96.9, full adder 70.7 (IPv4 header sum)
func  setup 47.5   410.1  1186.5  ``u_encap_header.count_bound_q[4]`` to
                                  ``count_total_q[11]``: clock to output 103.9,
                                  XOR2 61.6
func  setup 47.8   401.4  1181.7  ``u_encap_header.count_rest_q[4]`` to
                                  ``count_total_q[10]``: clock to output 109.8,
                                  full adder 96.7
func  hold  2.0    218.8  263.1   ``apb_pwdata[0]`` to
                                  ``u_apb.hold_wdata_p[0]``: hold buffer 30.6,
                                  port buffer 12.7
mbist setup 46.2   414.1  1181.2  as in func
mbist hold  2.0    218.8  263.1   as in func
shift setup 139.1  0.0    409.9   ``rst_n`` to ``decap_out_tvalid`` (bounded
                                  reset-to-port delay): buffer 39.8, NOR2 39.8
shift setup 165.7  0.0    718.4   ``rst_n`` to ``u_regs.table_data_q[50]``
                                  (reset bypass in test mode)
shift setup 170.2  0.0    711.0   ``rst_n`` to ``u_regs.table_data_q[21]``
shift hold  2.0    218.8  263.1   as in func
===== ===== ====== ====== ======= ==============================================

4 Margins and weaknesses
========================

Hold at the fast corner has 3.0 ps left (sign-off) on the APB write data
inputs. The global-route hold repair found the two endpoints, inserted two
buffers and then took the repair back, because timed in full it read worse
than before; detailed routing then took the path from +5.6 to +2.0 ps. The
clock-tree slew check has 3.3 ps left at SS on one clk leaf buffer input,
and the check's own extraction read up to 7% less than sign-off's on a long
pclk leg in R012. IR drop has 0.12% left on ``VDD`` against the 2.4% that
the 3% target leaves at full-load power, after full-load power rose by
2.9 mW, most of it (2.7 mW) in the clock tree that the slew limit made
stronger. None of these fails a limit; each is listed in the README.

The hand-off views and the power and IR reports of the three workloads were
not part of S007 and were made afterwards from the same database with
``make handoff``.
