.. ============================================================================
.. runs.rst : table of the runs that decided something
.. ============================================================================

================
Kowmung-CTE runs
================

1 Run table
===========

Each run that decided something is listed in the next table. WNS and TNS are
the worst and total setup slack at SS in mode ``func``, hold is the worst
hold slack at FF, overflow is the global-route overflow and DRC the router's
violation count. A dash marks a figure that the stage reached does not give.
The record of each run is the file of that name in this folder.

==== ======= ========= ======== ======== ========= ======== === =========== =======================
Run  Commit  Stage     WNS (ps) TNS (ps) Hold (ps) Overflow DRC Area (um2)  Record
==== ======= ========= ======== ======== ========= ======== === =========== =======================
R001 3813fda synthesis n/a      n/a      n/a       n/a      n/a 24,402      trial_synthesis
R002 380f52f placement +37.7    0        n/a       n/a      n/a 56,498 core trial_placement
R003 8017a50 GDS       -97.0    -323     -19.1     4        8   56,498 core trial_route
R004 05e638e GDS       +42.3    0        +6.5      0        0   56,489 core route_closure
R005 f73f8ed GDS       +92.8    0        +5.6      0        0   56,489 core route_closure
R006 6c9ae1c GDS       +39.0    0        +10.7     0        0   56,489 core reset_bypass_and_bumps
R007 5a0acf0 GDS       +104.2   0        +11.1     0        0   56,489 core clock_slew_and_drc
R008 253a454 GDS       +103.6   0        +11.2     0        0   56,489 core full_load_window
R009 13b6a95 groute    +77.3    0        +11.6     0        n/a 56,489 core output_registers
R010 9cd0253 routed    +83.5    0        +10.7     0        0   56,489 core whole_frames
R011 8ae493b placement +45.2    0        n/a       n/a      n/a 56,489 core whole_frames
R012 fc49f31 GDS       +50.5    0        +11.4     0        0   56,489 core clock_path_transition
R013 41c5d93 GDS       +46.2    0        +2.0      0        0   56,489 core closing_signoff
R014 2ba4cc2 ECO, GDS  +46.2    0        +11.3     n/a      0   56,489 core eco_release_1_1
R015 06bc4e3 ECO, GDS  +46.2    0        +11.4     n/a      0   56,489 core eco_release_1_1
R016 bc429cd ECO, GDS  +46.2    0        +11.3     n/a      0   56,489 core eco_release_1_1
R017 8b26d4a ECO, GDS  +46.2    0        +11.3     n/a      0   56,489 core eco_release_1_1
R018 49b0173 ECO, GDS  +46.0    0        +11.5     n/a      0   56,489 core eco_release_1_1
R019 4d185eb GDS       +36.6    0        +20.2     1        0   56,489 core release_1_2
R020 c78f267 GDS       +105.6   0        +12.1     0        0   56,489 core release_1_2
R021 87c92dc GDS       +43.0    0        +12.4     0        0   56,489 core release_1_2
R022 8e359ff groute    +56.5    0        +13.3     1        n/a 56,489 core release_1_2
R023 a145653 GDS       +57.5    0        +9.5      0        0   56,489 core release_1_2
R024 2a73edd hold ECO  +57.5    0        +13.0     0        0   56,489 core release_1_2
R025 68b945d metal ECO +57.5    0        +13.0     n/a      0   56,489 core release_1_3
R026 b4d8609 metal ECO +57.5    0        +13.0     n/a      0   56,489 core release_1_3
R027 71c6007 placement +19.2    0        n/a       n/a      n/a 56,489 core release_1_4
R028 71c6007 GDS       +38.0    0        +14.9     0        0   56,489 core grid_1_4
R029 1e32055 GDS       +42.2    0        +15.0     0        0   56,489 core grid_1_4
R030 2a13cc0 GDS       +36.9    0        +14.5     0        0   56,489 core release_1_4
R031 d53d153 GDS       +38.8    0        +9.7      0        0   56,489 core release_1_4
R032 cf15875 GDS       +40.5    0        +13.4     0        0   56,489 core release_1_4
R033 2f3f99a GDS       +30.9    0        +15.0     0        0   56,489 core hold_and_scan_1_4
R034 0c5a52c GDS       +47.7    0        +13.8     1        0   56,489 core clock_tree_1_4
R035 454f5fe GDS       +35.6    0        +15.0     0        0   56,489 core release_1_5
R036 eeaf564 GDS       +27.3    0        +15.0     0        0   56,489 core release_1_5
R037 9c96a83 GDS       +26.3    0        +14.9     0        0   56,489 core release_1_5
R038 none    groute    +32.6    0        +11.8     3        n/a 56,489 core release_1_5
R039 238a122 GDS       +30.6    0        +14.4     0        0   56,489 core release_1_5
R040 8eb390d GDS       +22.3    0        +12.9     0        0   56,489 core release_1_6
R041 d7d4db2 GDS       +48.6    0        +12.8     0        0   56,489 core release_1_6
R042 a95b712 GDS       +48.6    0        +15.0     0        0   56,489 core release_1_6
R043 3c6b4dc GDS       +48.6    0        +15.0     0        0   56,489 core release_1_6
==== ======= ========= ======== ======== ========= ======== === =========== =======================

2 Sign-off runs
===============

The full sign-off runs are listed in the next table. Each is a whole ``make
signoff`` on the layout named, with the own checks. S003 took power and IR
drop over the whole workload run; S004 and later take them over the
full-load window.

==== ======= ====== ============= ========================================= ===============
Run  Commit  Layout Verdict       Open or failed                            Record
==== ======= ====== ============= ========================================= ===============
S001 bfe63f0 R005   SIGNOFF FAIL  coverage, crossings, IR, DRC, clock slew,  first_signoff
                                  record, pending rows out of date
S002 20ce671 R007   SIGNOFF FAIL  design: 13 bench runs (at most 12)        second_signoff
S003 0a4c338 R007   SIGNOFF PASS  none; own checks all pass                 second_signoff
S004 0b12a63 R007   SIGNOFF FAIL  IR over the full-load window, with the     full_load_window
                                  kit's SRAM power tables: 3.66%
S005 a9ba738 R007   SIGNOFF OPEN  IR listed: 2.89% at the top edge          full_load_window
S006 253a454 R008   SIGNOFF PASS  none; own checks all pass                 full_load_window
S007 41c5d93 R013   SIGNOFF PASS  none; own checks all pass, lock judged    closing_signoff
S008 da9e6f3 R013   SIGNOFF PASS  none at the release bars; release 1.0,     release_1_0
                                  clean clone, own checks all pass
S009 bc848f3 R014   stopped       cte-eco: loops, equiv and rtl (27         eco_release_1_1
                                  registers), workload on the netlist
S010 b838725 R015   SIGNOFF FAIL  cte-eco: record (no row yet); own check   eco_release_1_1
                                  clock_slew 69.8 ps at SS
S011 bc429cd R013   SIGNOFF PASS  cte, release 1.0 again, clean clone, own   eco_release_1_1
                                  checks all pass
S012 bc429cd R016   SIGNOFF PASS  cte-eco, same make signoff as S011, own    eco_release_1_1
                                  checks all pass; clock skew 70.1 ps
S013 8b26d4a R017   stopped       cte-eco, stopped for R018                 eco_release_1_1
S014 49b0173 R018   SIGNOFF PASS  cte-eco, release 1.1, clean clone, own     eco_release_1_1
                                  checks all pass
S015 9b40070 R013,  stopped       export of release 1.1 (2870ccc): cte      release_1_2
             R018                 passed; own power check without
                                  FLOW_HOME; cte-eco gate simulation timed
                                  out at 40 jobs on 15 cores
S016 c2924d1 R013   SIGNOFF PASS  cte of the export of release 1.1, as      release_1_2
                                  S011; own checks all pass
S017 c2924d1 R018   SIGNOFF PASS  cte-eco of the same export, as S014; own  release_1_2
                                  checks all pass
S018 6521993 R021   SIGNOFF PASS  own check clock_slew 69.8 ps at SS (21    release_1_2
                                  pins); clock sink check on spare flops
S019 a145653 R023   SIGNOFF FAIL  goals: hold at FF +9.5 ps against the     release_1_2
                                  release's 10 ps (now listed); own checks
                                  all pass
S020 3000f34 R024   SIGNOFF PASS  none; release 1.2, clean clone, own       release_1_2
                                  checks all pass; a first call with
                                  --release and --record together was
                                  refused
S021 5349d81 R024   SIGNOFF PASS  none at the release bars, record item     release_1_2
                                  passed; second clean clone, empty
                                  build, own checks all pass
S022 1280e5f R025   SIGNOFF FAIL  cte-metal in the working build: equiv,    release_1_3
                                  rtl and gate simulation on counter 1
                                  (a second copy of the clear term), and
                                  record (no row yet); own checks all pass
S023 9fe66a4 R024,  SIGNOFF PASS  none for cte and cte-metal; release 1.3,   release_1_3
             R026                 clean clone; own power and clock-slew
                                  checks could not run without FLOW_HOME,
                                  passed when run again in the clone
S024 d7c6c72 R024,  SIGNOFF PASS  none at the release bars for cte and       release_1_3
             R026                 cte-metal, record items 33 of 33; second
                                  clean clone, own checks all pass
S025 d53d153 R031   SIGNOFF FAIL  cte-fast: hold in shift at SS -12.4 ps    release_1_4
                                  and at FF 9.7 ps (goal), fault
                                  pending_no_own_term, record; own check
                                  clock_slew 75.2 ps; bench, mutants,
                                  coverage open (locked resets run)
S026 cf15875 R032   SIGNOFF OPEN  cte-fast: bench, coverage, mutants and    release_1_4
                                  gate simulation open for the locked
                                  resets run; 25 passed, goals 13 of 13,
                                  faults 21 of 21, own checks all pass
S027 4ce15fc R024,  SIGNOFF PASS  none for cte and cte-metal; release 1.3   release_1_4
             R026                 rebuilt by make release-signoff from its
                                  export (second call; the first was
                                  stopped by the kernel for memory), own
                                  checks all pass
S028 2ba5cd7 none   SIGNOFF       cte-fast --only lock, design, bench,      release_1_4
                    PARTIAL       mutants, coverage, faults: all six pass;
                                  resets run at 0.800 ns, faults 22 of 22
S029 2ba5cd7 R032   SIGNOFF PASS  none; cte-fast, clean clone, record item  release_1_4
                                  wrote S026's figures again, DEF and
                                  netlist equal R032's, own checks all pass
S030 a747ce1 R032   SIGNOFF PASS  none at the release bars for cte-fast,    release_1_4
                                  record 33 of 33, mutants 29 of 30; clean
                                  clone, emptied environment, own checks
                                  all pass
S031 eeaf564 R036   SIGNOFF FAIL  exceptions (bound to the handshake ports  release_1_5
                                  matches no path), sdc (no shift budget of
                                  the reset pins), record (new figures)
S032 238a122 R039   SIGNOFF PASS  none; cte-fast, clean clone, record item  release_1_5
                                  wrote 36 figures, DEF equals the working
                                  build's R039, own checks all pass
S033 30e5c9c R039   SIGNOFF PASS  none at the release bars for cte-fast,    release_1_5
                                  record 38 of 38, mutants 29 of 30; clean
                                  clone, emptied environment, own checks
                                  all pass
S034 8eb390d R040   SIGNOFF FAIL  electrical: port_buffers, decap_in_tvalid release_1_6
                                  meets logic with no buffer (the placement
                                  repair took it off); 28 passed
S035 d7d4db2 R041   SIGNOFF FAIL  goals: hold at FF +9.6 ps in every mode   release_1_6
                                  (goal 10 ps), at two write-data pins of
                                  bank 1; 28 passed
S037 a95b712 R042   stopped       hold at FF in shift +9.9 ps (pclk to clk) release_1_6
                                  in its reports; 19 passed, goals not yet
                                  judged
S039 3c6b4dc R043   SIGNOFF FAIL  faults could not run: no space left on    release_1_6
                                  the disk to copy the project; 28 passed,
                                  goals 13 of 13; record wrote 41 figures;
                                  own checks all pass
S040 2f800ba R043   SIGNOFF PASS  none at the release bars for cte-fast,    release_1_6
                                  record 43 of 43, faults 30 of 30, mutants
                                  29 of 30; clean clone, emptied
                                  environment, own checks all pass
==== ======= ====== ============= ========================================= ===============

3 Probe runs
============

The probe runs are listed in the next table. A probe is a simulation of the
RTL kept in ``runs/probes/`` that measures what no test bounds; make and CI
do not run it, and it passes or fails nothing.

==== ======= ================================= ======================================= ========================
Run  Commit  Probe                             Worst                                   Record
==== ======= ================================= ======================================= ========================
P001 2d49168 47,872 whole frames after one     14, or 15 after a fragment; one or two  latency_and_refusal_1_5
             packet, 0 to 16 idle cycles       more after IHL 9 to 15
P002 2d49168 104 whole frames after one        14, or 15 after a fragment              latency_and_refusal_1_5
             packet, 12 to 60 idle cycles
P003 2d49168 70,000 runs of 2 to 20 packets    19 (no bound derived)                   latency_and_refusal_1_5
             and 8 patterns
P004 2d49168 266,919 reassembled frames,       22, or 24 with a completing fragment    latency_and_refusal_1_5
             random pieces                     of fewer than eight beats
P005 2d49168 68,306 reassembled frames, every  22 and 24                               latency_and_refusal_1_5
             order of set sizes
P006 2d49168 P001 and P005 on release 1.4's    1.4 equal; 1.3 one cycle less after a   latency_and_refusal_1_5
             and release 1.3's RTL             fragment
P007 2d49168 33,600 reads after both resets    none against interface 5.1              latency_and_refusal_1_5
P008 f97b544 P001 to P005 and P007 on the      whole frame 14 after a fragment, IHL    release_1_6
             repaired RTL                      rule as before; runs of packets 16;
                                               reassembled 22 and 24
P009 f97b544 P001 and P005 on release 1.3's    equal to P008                           release_1_6
             RTL
==== ======= ================================= ======================================= ========================
