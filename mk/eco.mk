# =============================================================================
# eco.mk : release 1.1, the DSCP map as an ECO on release 1.0
# =============================================================================

# The sources of release 1.0 stay as they are. The patches in eco/ are applied
# to a copy, which is synthesized, and the ECO stage carries the changed logic
# into the routed database of release 1.0.
ECO          := build/eco
ECO_SRC      := $(ECO)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-source eco-synth test-eco

# -----------------------------------------------------------------------------
# Patched copy of the RTL and the bench
# -----------------------------------------------------------------------------

$(ECO_SRC)/inputs.sha: FORCE
	$(call content_stamp,$@,$(sort $(wildcard rtl/*.sv)) $(sort $(shell find tb -type f)) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	touch $@

eco-source: $(ECO_SRC)/applied

# -----------------------------------------------------------------------------
# Tests of the patched copy
# -----------------------------------------------------------------------------

# The extra benches stay those of the release 1.0 configuration.
test-eco: eco-source
	python3 scripts/run_tests.py --simulator $(SIM_RUN) --jobs $(THREADS) --design eco/design.json \
	  --unit-dir $(ECO_SRC)/tb/unit --out $(ECO)/tests

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

$(ECO)/synth/inputs.sha: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$@,$(ECO_RTL) $(ALL_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(ECO_RTL) $(TOOL_VERSIONS))

$(ECO)/synth/cte.v: $(ECO)/synth/inputs.sha
	rm -rf $(@D)/stages $(@D)/hints
	SECONDS=0; $(call synth_run,$(@D),$(ECO_RTL),$(FUNC_SDC)); echo "synthesis $$SECONDS s" | tee $(@D)/time.txt

$(ECO)/synth/ref.v: $(ECO)/synth/inputs.sha
	$(call reference_run,$@,$(ECO_RTL)) > $(@D)/ref.log 2>&1

eco-synth: $(ECO)/synth/cte.v
