.. ============================================================================
.. first_signoff.rst : first whole sign-off run on the routed block
.. ============================================================================

===================================
S001 First full sign-off, R005
===================================

``make THREADS=8 signoff`` was run at commit bfe63f0 on the routed layout of
R005. It rebuilt nothing (every stage's inputs were unchanged), ran the whole
``signoff run signoff/cte.toml`` in every mode at the slow, typical and fast
corners, then the own checks on the final netlist. The sign-off took 20 min
7 s. Its verdict was SIGNOFF FAIL, mostly because the pending list still held
rows for checks that now pass; those rows were removed afterwards.

The checks that passed on their own merits are listed in the next table,
with the figures that the run gave.

=========== =====================================================================
Check       Result
=========== =====================================================================
bench       16 of 16 items; encap and decap 1,000 beats per 1,000 cycles, latency 9
gatesim     every run on the synthesized and the final netlist, four starts
equiv, rtl  final netlist equal to the synthesized one and to the RTL
slack       63 of 63 items; worst setup +104.4 ps, worst hold +10.0 ps
electrical  19 of 19 items
clocks      skew 57.3 ps, latency 352 ps, port skew 40.5 ps (slew fails, below)
routing     0 router violations, 706 mm of wire, 692,376 vias
lvs         every pin and port on its net
power       34.1 mW on the full-load window (clock 8.3, macros 18.5, leakage 1.5)
placement   utilisation 48.9% with taps, filler aside; 65,951 placed cells
size        51,906 synthesized cells against a ceiling of 156,000
goals       the three bench goals met
=========== =====================================================================

The checks that stay open are listed in the next table, as the report gave
them.

=========== =====================================================================
Check       Report
=========== =====================================================================
mutants     25 of 30 caught (83.3%, bar 85%); the control-logic draw passed
coverage    the coverage build of the bench fails ``encap_in: data changed while
            tvalid was waiting`` in the workload run, a race in the bench
crossings   ``rst_n reaches u_regs.u_config_gate.u_icg.ENA, which is no
            flip-flop``, and through ``decap_busy_q`` into the MBIST controller
ir          ``drop/VSS: 5.2441 % (at most 2.4), 36.7 mV``; VDD passed
drc         248 markers of M4.S.2 (M4 horizontal spacing, 40 nm) near
            (225.6, 17.8) um; 44,954 markers of rules that stock blocks break
            are not judged
clocks      clock-pin slew 90.9 ps at TT (bar 60 ps) on 5 of 18,321 pins, worst
            ``u_reasm.events[5]``
structure   42 unread inputs not listed; listed since, and the check passes
            (``--only structure`` after the allow entry)
record      no ``runs/signoff.csv``
=========== =====================================================================

The own checks on the final netlist all passed: clock gating 98.26% of
18,321 flops, SLVT 8.43% of cells, no control output unknown after reset,
all 16 scan chains shift, and no SRAM enabled without an access. The idle
and partial-load power ratios have no script yet and were not measured.
The SRAM timing and power figures rest on the typical-only fake SRAM views
and are estimates.
