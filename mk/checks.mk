# =============================================================================
# checks.mk : own checks that the sign-off command does not cover
# =============================================================================
# The simulator command comes from the tool include: SIM_COMMAND holds the
# run line with {files} and {top}, SIM_NETLIST_OPTIONS the options for gate
# netlists and SIM_ZERO_START_OPTIONS those for a start with registers at 0.

CHECKS          ?= build/checks
CHECK_DESIGN    ?= design.json
CHECK_NETLIST   ?= build/flow/place/cte.v
CHECK_DEF       ?= build/flow/place/cte.def
CHECK_CHAINS    ?= build/flow/place/scan_chains.txt
CHECK_PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
CHECK_ROUTED    ?= build/flow/final/cte.def
CHECK_ROUTED_NETLIST ?= $(basename $(CHECK_ROUTED)).v
CHECK_USED_SPARES ?=
USED_SPARES      = $(if $(CHECK_USED_SPARES),--used-spares $(CHECK_USED_SPARES))
CHECK_SIM        = SIM_COMMAND='$(SIM_COMMAND)' SIM_NETLIST_OPTIONS='$(SIM_NETLIST_OPTIONS)' \
                   SIM_ZERO_START_OPTIONS='$(SIM_ZERO_START_OPTIONS)'

.PHONY: checks check-gating check-slvt check-reset-xprop check-scan-shift check-sram-enable \
        check-power check-clock-slew check-reset-ports check-failing-runs

checks: check-gating check-slvt check-reset-xprop check-scan-shift check-sram-enable check-power \
        check-clock-slew check-reset-ports
.PHONY: check-clock-sinks check-pins
checks: check-clock-sinks check-pins

# -----------------------------------------------------------------------------
# Netlist checks
# -----------------------------------------------------------------------------

check-gating:
	python3 scripts/check_clock_gating.py --netlist $(CHECK_NETLIST) --platform $(CHECK_PLATFORM) \
	  --report $(CHECKS)/clock_gating.txt --excluded $(CHECKS)/excluded_spares_gating.txt $(USED_SPARES)

check-slvt:
	python3 scripts/check_slvt.py --input $(CHECK_NETLIST) --report $(CHECKS)/slvt_share.txt

# -----------------------------------------------------------------------------
# Simulations
# -----------------------------------------------------------------------------

check-reset-xprop:
	$(CHECK_SIM) python3 scripts/check_reset_xprop.py --netlist $(CHECK_NETLIST) --design $(CHECK_DESIGN) \
	  --platform $(CHECK_PLATFORM) --work $(CHECKS)/reset_xprop --report $(CHECKS)/reset_xprop.txt

check-scan-shift:
	$(CHECK_SIM) python3 scripts/check_scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --platform $(CHECK_PLATFORM) --work $(CHECKS)/scan_shift --report $(CHECKS)/scan_shift.txt \
	  --excluded $(CHECKS)/excluded_spares_scan.txt $(USED_SPARES)

check-sram-enable:
	$(CHECK_SIM) python3 scripts/check_sram_enable.py --design $(CHECK_DESIGN) --work $(CHECKS)/sram_enable \
	  --report $(CHECKS)/sram_enable.txt

# -----------------------------------------------------------------------------
# Power of the bench windows on the routed layout
# -----------------------------------------------------------------------------

check-power:
	$(CHECK_SIM) python3 scripts/check_power.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --design $(CHECK_DESIGN) \
	  --platform $(CHECK_PLATFORM) --jobs $(THREADS) --work $(CHECKS)/power --report $(CHECKS)/power.txt

# -----------------------------------------------------------------------------
# Clock-tree slew of the routed layout
# -----------------------------------------------------------------------------

check-clock-slew:
	python3 scripts/check_clock_slew.py --def $(CHECK_ROUTED) --jobs $(THREADS) \
	  --work $(CHECKS)/clock_slew --report $(CHECKS)/clock_slew.txt

# -----------------------------------------------------------------------------
# Reset paths through the synchronizers
# -----------------------------------------------------------------------------

# rst_n to the handshake ports through the clear arc in func, and no timed
# path out of a synchronizer in shift
check-reset-ports:
	python3 scripts/check_reset_ports.py --def $(CHECK_ROUTED) --work $(CHECKS)/reset_ports \
	  --report $(CHECKS)/reset_ports.txt

# -----------------------------------------------------------------------------
# Outline and pins, clock cells that drive no register or macro
# -----------------------------------------------------------------------------

# Outline, pins and pin order stay those of release 1.0
check-pins:
	python3 scripts/check_pins.py --def $(CHECK_ROUTED) --reference tests/cases/pins_release_1_0.txt \
	  --report $(CHECKS)/pins.txt

check-clock-sinks:
	python3 scripts/check_clock_sinks.py --netlist $(CHECK_ROUTED_NETLIST) --platform $(CHECK_PLATFORM) \
	  --report $(CHECKS)/clock_sinks.txt --excluded $(CHECKS)/excluded_spares_sinks.txt $(USED_SPARES)

# -----------------------------------------------------------------------------
# Spare cells of the final layout
# -----------------------------------------------------------------------------

# The floorplan, placed timing, clock-gating, scan shift and clock-sink checks
# each leave out the spare flops and list them, so those runs come first. The
# floorplan and timing lists are those of the placed design, made before any
# metal change, so they keep every spare flop. The spare check judges the
# layout that the other checks read.
SPARES_DEF      ?= $(CHECK_ROUTED)
SPARES_NETLIST  ?= $(CHECK_ROUTED_NETLIST)
SPARES_PLAN     ?= build/flow/place/spare_cells.txt
SPARES_TIMING   := $(foreach mode,func shift mbist,build/flow/timing/timing_$(mode).txt)
SPARES_PLACED    = floorplan=build/flow/place/excluded_spares.txt \
                   $(foreach mode,func shift mbist,timing_$(mode)=build/flow/timing/excluded_spares_$(mode).txt)
SPARES_CHECKED   = gating=$(CHECKS)/excluded_spares_gating.txt scan_shift=$(CHECKS)/excluded_spares_scan.txt \
                   clock_sinks=$(CHECKS)/excluded_spares_sinks.txt
SPARES_EXCLUDED  = $(foreach entry,$(SPARES_PLACED),--excluded-placed $(entry)) \
                   $(foreach entry,$(SPARES_CHECKED),--excluded $(entry))
SPARES_CHECK     = python3 scripts/check_spares.py --def $(SPARES_DEF) --netlist $(SPARES_NETLIST) \
                   --plan $(SPARES_PLAN) --settings flow/settings.tcl --platform $(CHECK_PLATFORM) $(USED_SPARES)

.PHONY: check-spares
checks: check-spares

check-spares: check-floorplan check-gating check-scan-shift check-clock-sinks $(SPARES_TIMING)
	$(SPARES_CHECK) $(SPARES_EXCLUDED) --report $(CHECKS)/spares.txt

# -----------------------------------------------------------------------------
# Failing runs on faulty inputs
# -----------------------------------------------------------------------------

# Each check must fail on its faulty input. The run passes only when every
# check does, and the shift check must also pass on the copy whose clock
# gates take scan_en, so that its failure on the faulty chain means something.
BAD := $(CHECKS)/bad

define expect_failure
	if $(1); then echo "check passed on a faulty input: $(2)"; exit 1; else echo "failed as expected: $(2)"; fi
endef

# The grade's clk period: settings of the 1.1 GHz grade, and an mbist
# timing summary whose SDC ran clk at 909 ps
.PHONY: grade-failing-runs
grade-failing-runs:
	mkdir -p $(BAD)/grade_timing
	sed 's/^set clk_period_ps .*/set clk_period_ps   909/' flow/settings.tcl > $(BAD)/settings_909.tcl
	! cmp -s flow/settings.tcl $(BAD)/settings_909.tcl
	$(call expect_failure,python3 scripts/floorplan_check.py --def $(BUILD)/place/cte.def \
	  --floorplan-def $(BUILD)/floorplan/cte.def --chains $(BUILD)/place/scan_chains.txt --timing $(BUILD)/timing \
	  --settings $(BAD)/settings_909.tcl --platform $(CHECK_PLATFORM) \
	  --report $(BAD)/floorplan_grade_settings.txt,flow settings of the 1.1 GHz grade)
	grep -q '^FAIL flow settings clk_period_ps 909 ' $(BAD)/floorplan_grade_settings.txt
	cp $(BUILD)/timing/timing_func.txt $(BAD)/grade_timing/
	sed 's/clk_period_ps [0-9.]*/clk_period_ps 909.0/' $(BUILD)/timing/timing_mbist.txt > $(BAD)/grade_timing/timing_mbist.txt
	$(call expect_failure,python3 scripts/floorplan_check.py --def $(BUILD)/place/cte.def \
	  --floorplan-def $(BUILD)/floorplan/cte.def --chains $(BUILD)/place/scan_chains.txt --timing $(BAD)/grade_timing \
	  --settings flow/settings.tcl --platform $(CHECK_PLATFORM) \
	  --report $(BAD)/floorplan_grade_mbist.txt,mbist clk at 909 ps)
	grep -q '^FAIL clk period in mode mbist is 800 ps (909.0 ps)' $(BAD)/floorplan_grade_mbist.txt

check-failing-runs:
	python3 scripts/check_bad_inputs.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --out $(BAD)
	$(call expect_failure,python3 scripts/check_clock_gating.py --netlist $(BAD)/gate_removed.v \
	  --platform $(CHECK_PLATFORM) --report $(BAD)/clock_gating.txt,level 1 gate removed)
	$(call expect_failure,python3 scripts/check_slvt.py --input $(BAD)/slvt_swapped.v \
	  --report $(BAD)/slvt_share.txt,RVT cells swapped to SLVT)
	$(call expect_failure,$(CHECK_SIM) python3 scripts/check_reset_xprop.py --netlist $(BAD)/reset_cut.v \
	  --platform $(CHECK_PLATFORM) --work $(BAD)/reset_xprop --report $(BAD)/reset_xprop.txt,core reset synchronizer cut)
	$(CHECK_SIM) python3 scripts/check_scan_shift.py --netlist $(BAD)/scan_enable_tied.v --chains $(CHECK_CHAINS) \
	  --platform $(CHECK_PLATFORM) --work $(BAD)/scan_tied --report $(BAD)/scan_shift_tied.txt
	$(call expect_failure,$(CHECK_SIM) python3 scripts/check_scan_shift.py --netlist $(BAD)/chain_broken.v \
	  --chains $(CHECK_CHAINS) --platform $(CHECK_PLATFORM) --work $(BAD)/scan_broken \
	  --report $(BAD)/scan_shift.txt,chain 3 skips a flop)
	$(call expect_failure,$(CHECK_SIM) python3 scripts/check_sram_enable.py --plusargs +force_ce \
	  --work $(BAD)/sram_enable --report $(BAD)/sram_enable.txt,station way 2 enable forced in every run)
	@test -s $(CHECKS)/power/idle.vcd || { echo "no idle dump in $(CHECKS)/power: run make check-power first"; exit 1; }
	$(call expect_failure,$(CHECK_SIM) python3 scripts/check_power.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) \
	  --platform $(CHECK_PLATFORM) --jobs $(THREADS) --activity full=$(CHECKS)/power/idle.vcd \
	  --work $(BAD)/power --report $(BAD)/power.txt,full-load dump swapped for the idle one)
	sed -E '/u_gate_(decap|decap_ingress|reasm|decap_convert)\.u_icg /s/\.ENA\([^)]*\)/.ENA(1'\''b1)/' \
	  $(CHECK_NETLIST) > $(BAD)/decap_gates_open.v
	test $$(grep -c "ENA(1'b1)" $(BAD)/decap_gates_open.v) -eq 4
	$(call expect_failure,$(CHECK_SIM) python3 scripts/check_power.py --netlist $(BAD)/decap_gates_open.v \
	  --def $(CHECK_DEF) --platform $(CHECK_PLATFORM) --jobs $(THREADS) --work $(BAD)/power_even \
	  --report $(BAD)/power_even.txt,decap level 1 and 2 gates held open)
	grep -q '^even window: .* above its limit' $(BAD)/power_even.txt
	sed 's/^set utilization .*/set utilization     0.40/' flow/settings.tcl > $(BAD)/settings_low.tcl
	$(call expect_failure,python3 scripts/floorplan_check.py --def $(BUILD)/place/cte.def \
	  --floorplan-def $(BUILD)/floorplan/cte.def --chains $(BUILD)/place/scan_chains.txt --timing $(BUILD)/timing \
	  --settings $(BAD)/settings_low.tcl --platform $(CHECK_PLATFORM) \
	  --report $(BAD)/floorplan_check.txt,utilization target set to 40%)
	$(MAKE) --no-print-directory grade-failing-runs
	mkdir -p $(BAD)/constraints
	for mode in func shift mbist; do \
	  sed 's|constraints/cte_common.sdc|$(BAD)/constraints/cte_common.sdc|' constraints/cte_$$mode.sdc \
	    > $(BAD)/constraints/cte_$$mode.sdc; done
	sed 's/-clock_path 60 /-clock_path 40 /' constraints/cte_common.sdc > $(BAD)/constraints/cte_common.sdc
	! cmp -s constraints/cte_common.sdc $(BAD)/constraints/cte_common.sdc
	$(call expect_failure,python3 scripts/check_clock_slew.py --def $(CHECK_ROUTED) --constraints $(BAD)/constraints \
	  --jobs $(THREADS) --work $(BAD)/clock_slew --report $(BAD)/clock_slew.txt,clock-path limit set to 40 ps)
	grep -q '^FAIL clock_slew: .* pins over$$' $(BAD)/clock_slew.txt
	$(call expect_failure,python3 scripts/check_reset_ports.py --def $(CHECK_ROUTED) --grade-period-ps 600 \
	  --work $(BAD)/reset_ports_fast --report $(BAD)/reset_ports_fast.txt,port bound of a 600 ps grade)
	grep -q '^FAIL reset_ports: .* port paths over 240.0 ps' $(BAD)/reset_ports_fast.txt
	sed 's/^set test_mode_value 1/set test_mode_value 0/' constraints/cte_shift.sdc > $(BAD)/constraints/cte_shift.sdc
	! cmp -s constraints/cte_shift.sdc $(BAD)/constraints/cte_shift.sdc
	$(call expect_failure,python3 scripts/check_reset_ports.py --def $(CHECK_ROUTED) --constraints $(BAD)/constraints \
	  --work $(BAD)/reset_ports_bypass --report $(BAD)/reset_ports_bypass.txt,shift with test_mode at 0)
	grep -q '^FAIL reset_ports: .* timed paths leave a synchronizer in shift' $(BAD)/reset_ports_bypass.txt
	python3 scripts/cut_clock_leaf.py --netlist $(CHECK_ROUTED_NETLIST) --out $(BAD)/clock_leaf_cut.v \
	  --name $(BAD)/clock_leaf_cut.txt
	$(call expect_failure,python3 scripts/check_clock_sinks.py --netlist $(BAD)/clock_leaf_cut.v \
	  --platform $(CHECK_PLATFORM) --report $(BAD)/clock_sinks.txt,registers of one clock leaf moved to its sibling)
	grep -q "^problem: buffer $$(cat $(BAD)/clock_leaf_cut.txt) .* has no load$$" $(BAD)/clock_sinks.txt
	awk '/^    - encap_in_tdata\[5\] / { moved = 1 } moved && /FIXED|PLACED/ { sub(/\( [0-9]+ /, "( 1000 "); moved = 0 } { print }' \
	  $(CHECK_ROUTED) > $(BAD)/pin_moved.def
	! cmp -s $(CHECK_ROUTED) $(BAD)/pin_moved.def
	$(call expect_failure,python3 scripts/check_pins.py --def $(BAD)/pin_moved.def \
	  --reference tests/cases/pins_release_1_0.txt --report $(BAD)/pins.txt,pin encap_in_tdata[5] moved)
	@test -s $(CHECKS)/spares.txt || { echo "no spare report in $(CHECKS): run make check-spares first"; exit 1; }
	sed 's/\bspare_r0c0_sdfh_1\b/lost_r0c0_sdfh_1/g' $(BUILD)/place/cte.def > $(BAD)/spare_renamed.def
	sed 's/\bspare_r0c0_sdfh_1\b/lost_r0c0_sdfh_1/g' $(CHECK_NETLIST) > $(BAD)/spare_renamed.v
	grep -q lost_r0c0_sdfh_1 $(BAD)/spare_renamed.def && grep -q lost_r0c0_sdfh_1 $(BAD)/spare_renamed.v
	$(call expect_failure,python3 scripts/floorplan_check.py --def $(BAD)/spare_renamed.def --timing $(BUILD)/timing \
	  --floorplan-def $(BUILD)/floorplan/cte.def --chains $(BUILD)/place/scan_chains.txt \
	  --settings flow/settings.tcl --platform $(CHECK_PLATFORM) \
	  --report $(BAD)/floorplan_spare.txt,spare flop without its prefix in the placed DEF)
	grep -q '^FAIL each of the .* scan flops is in exactly one chain' $(BAD)/floorplan_spare.txt
	mkdir -p $(BAD)/timing
	$(call expect_failure,$(call layout_run,flow/report_timing.tcl,$(BAD)/timing/timing_func.log,FLOW_OUT=$(BAD)/timing \
	  FLOW_MODE=func FLOW_PLACED_DEF=$(BAD)/spare_renamed.def),spare flop without its prefix in placed timing)
	grep -q '^  lost_r0c0_sdfh_1/CLK' $(BAD)/timing/check_setup_func.rpt
	grep -q '^check_setup is not clean' $(BAD)/timing/timing_func.log
	$(call expect_failure,python3 scripts/check_clock_gating.py --netlist $(BAD)/spare_renamed.v \
	  --platform $(CHECK_PLATFORM) --report $(BAD)/clock_gating_spare.txt,spare flop without its prefix in clock gating)
	grep -q 'TIELO' $(BAD)/clock_gating_spare.txt
	$(call expect_failure,$(CHECK_SIM) python3 scripts/check_scan_shift.py --netlist $(BAD)/spare_renamed.v \
	  --chains $(CHECK_CHAINS) --platform $(CHECK_PLATFORM) --work $(BAD)/scan_spare \
	  --report $(BAD)/scan_shift_spare.txt,spare flop without its prefix in scan shift)
	grep -q '^FAIL scan_shift: 1 scan flops outside every chain' $(BAD)/scan_shift_spare.txt
	$(SPARES_CHECK) $(SPARES_EXCLUDED) --report $(BAD)/spares_good.txt
	{ cat $(CHECKS)/excluded_spares_gating.txt; awk 'NR == 2 { print $$1 }' $(CHECK_CHAINS); } > $(BAD)/excluded_extra.txt
	$(call expect_failure,$(SPARES_CHECK) $(SPARES_EXCLUDED) \
	  --excluded gating_extra=$(BAD)/excluded_extra.txt --report $(BAD)/spares_excluded.txt,a functional flop left out)
	grep -q '^problem: gating_extra left out 65 instances' $(BAD)/spares_excluded.txt
	sed '/ spare_r0c0_nand2_1 (/s/\.A(tie_spare_r0c0_low)/.A(scan_en)/' $(SPARES_NETLIST) > $(BAD)/spare_untied.v
	$(call expect_failure,$(SPARES_CHECK) --netlist $(BAD)/spare_untied.v $(SPARES_EXCLUDED) \
	  --report $(BAD)/spares_untied.txt,spare NAND2 input on scan_en)
	grep -q '^problem: 1 spare inputs are not on a tie cell, first spare_r0c0_nand2_1/A' $(BAD)/spares_untied.txt
	sed -E 's/^(    - spare_r0c0_nand2_1 \S+ \+ PLACED) \( [0-9]+ [0-9]+ \)/\1 ( 60542 24840 )/' $(SPARES_DEF) > $(BAD)/spare_moved.def
	$(call expect_failure,$(SPARES_CHECK) --def $(BAD)/spare_moved.def $(SPARES_EXCLUDED) \
	  --report $(BAD)/spares_moved.txt,spare NAND2 moved 35 um east)
	grep -q '^problem: spare_r0c0_nand2_1 lies .* um from its cluster point' $(BAD)/spares_moved.txt
	sed 's/^set spare_reach .*/set spare_reach         20.0/' flow/settings.tcl > $(BAD)/settings_reach.tcl
	$(call expect_failure,$(SPARES_CHECK) --settings $(BAD)/settings_reach.tcl $(SPARES_EXCLUDED) \
	  --report $(BAD)/spares_reach.txt,reach of a cluster set to 20 um)
	grep -q '^problem: .* from the farthest cell of its nearest cluster (at most 20)' $(BAD)/spares_reach.txt

# -----------------------------------------------------------------------------
# Failing runs of the checks that read a list of used spares
# -----------------------------------------------------------------------------

# After a metal-only change the clock-gating, scan shift, clock-sink and spare
# checks read CHECK_USED_SPARES. Each must fail on the list without its first
# used flop, and on the list with an unused spare flop (CHECK_UNUSED_FLOP)
# added, for the reason named. Run after make checks with the same variables;
# the reports go to $(BAD) and the passing reports stay as they are. The
# spare check reads the left-out lists of the passing runs.
CHECK_UNUSED_FLOP ?= spare_r2c2_sdfh_2

# $(1) list name, $(2) pattern that each of the four reports must hold, in
# the order gating, scan shift, clock sinks, spares
define used_spares_fault
	$(call expect_failure,python3 scripts/check_clock_gating.py --netlist $(CHECK_NETLIST) --platform $(CHECK_PLATFORM) \
	  --report $(BAD)/clock_gating_$(1).txt --excluded $(BAD)/excluded_gating_$(1).txt \
	  --used-spares $(BAD)/used_$(1).txt,clock gating with the used spares list $(1))
	grep -q '$(word 1,$(2))' $(BAD)/clock_gating_$(1).txt
	$(call expect_failure,$(CHECK_SIM) python3 scripts/check_scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --platform $(CHECK_PLATFORM) --work $(BAD)/scan_$(1) --report $(BAD)/scan_shift_$(1).txt \
	  --excluded $(BAD)/excluded_scan_$(1).txt --used-spares $(BAD)/used_$(1).txt,scan shift with the used spares list $(1))
	grep -q '$(word 2,$(2))' $(BAD)/scan_shift_$(1).txt
	$(call expect_failure,python3 scripts/check_clock_sinks.py --netlist $(CHECK_ROUTED_NETLIST) --platform $(CHECK_PLATFORM) \
	  --report $(BAD)/clock_sinks_$(1).txt --excluded $(BAD)/excluded_sinks_$(1).txt \
	  --used-spares $(BAD)/used_$(1).txt,clock sinks with the used spares list $(1))
	grep -q '$(word 3,$(2))' $(BAD)/clock_sinks_$(1).txt
	$(call expect_failure,python3 scripts/check_spares.py --def $(SPARES_DEF) --netlist $(SPARES_NETLIST) \
	  --plan $(SPARES_PLAN) --settings flow/settings.tcl --platform $(CHECK_PLATFORM) \
	  --used-spares $(BAD)/used_$(1).txt $(SPARES_EXCLUDED) --report $(BAD)/spares_$(1).txt,spares with the used spares list $(1))
	grep -q '$(word 4,$(2))' $(BAD)/spares_$(1).txt
endef

# Patterns: words of the reports, with '.' standing for a space
WITHOUT_FLOP_REASONS := has.a.clock.but.is.not.in.the.list.of.used.spares ^spare.in.a.chain: \
                        tree.but.not.in.the.list.of.used.spares wired.spares.are.not.in.the.list.of.used.spares
EXTRA_FLOP_REASONS   := still.has.its.clock.on.the.tie.net ^outside.every.chain:.$(CHECK_UNUSED_FLOP) \
                        $(CHECK_UNUSED_FLOP).*not.reached.from.clk.or.pclk listed.used.spares.are.still.tied.and.open

.PHONY: used-spares-failing-runs
used-spares-failing-runs:
	@test -n "$(CHECK_USED_SPARES)" || { echo "used-spares-failing-runs: no CHECK_USED_SPARES given"; exit 1; }
	@test -s $(CHECKS)/spares.txt || { echo "no spare report in $(CHECKS): run the checks with the list first"; exit 1; }
	mkdir -p $(BAD)
	flop=$$(awk '!/^#/ && $$1 ~ /_sdfh_/ { print $$1; exit }' $(CHECK_USED_SPARES)); \
	  test -n "$$flop" || { echo "no used flop in $(CHECK_USED_SPARES)"; exit 1; }; \
	  awk -v flop=$$flop '$$1 != flop' $(CHECK_USED_SPARES) > $(BAD)/used_without_flop.txt
	! cmp -s $(CHECK_USED_SPARES) $(BAD)/used_without_flop.txt
	! grep -q '^$(CHECK_UNUSED_FLOP)\b' $(CHECK_USED_SPARES)
	grep -q ' $(CHECK_UNUSED_FLOP) ' $(CHECK_ROUTED_NETLIST)
	{ cat $(CHECK_USED_SPARES); echo '$(CHECK_UNUSED_FLOP)        unused spare flop, added as a fault'; } > $(BAD)/used_extra_flop.txt
	$(call used_spares_fault,without_flop,$(WITHOUT_FLOP_REASONS))
	$(call used_spares_fault,extra_flop,$(EXTRA_FLOP_REASONS))
