# =============================================================================
# release.mk : rebuild and sign off an earlier release
# =============================================================================

# Each release is a commit of this repository. Its tree is exported into
# build/releases/NAME/cte and its own make signoff runs there, so the result
# depends on nothing in the present sources.
RELEASES        := 1.0=da9e6f3 1.1=2870ccc 1.3=4ce15fc
RELEASE         ?= 1.3
RELEASE_COMMIT   = $(patsubst $(RELEASE)=%,%,$(filter $(RELEASE)=%,$(RELEASES)))
RELEASE_DIR      = build/releases/$(RELEASE)
RELEASE_FLAGS   ?=

# Files that were locked when each release was signed off. The sign-off
# command compares them with ../shared/lock beside the project, so the export
# puts that release's own copies there. Release 1.3 (whose make signoff also
# rebuilds and signs off release 1.2 as configuration cte) had the top bench
# locked too, with a pending list that holds the one row '*'.
RELEASE_LOCKED  := rtl constraints signoff/cte.limits.toml
RELEASE_LOCKED_BENCH := $(if $(filter 1.0 1.1,$(RELEASE)),,tb/*.sv tb/checks tb/models)

.PHONY: release-export release-signoff
release-export:
	@test -n "$(RELEASE_COMMIT)" || { echo "RELEASE must be one of $(RELEASES)"; exit 1; }
	@if [ "$$(cat $(RELEASE_DIR)/commit.txt 2>/dev/null)" = "$$(git rev-parse $(RELEASE_COMMIT))" ]; then \
	  echo "release $(RELEASE) is exported in $(RELEASE_DIR)"; \
	else \
	  rm -rf $(RELEASE_DIR); \
	  mkdir -p $(RELEASE_DIR)/cte $(RELEASE_DIR)/shared/lock; \
	  git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_DIR)/cte; \
	  (cd $(RELEASE_DIR)/cte && cp -r --parents $(RELEASE_LOCKED) $(RELEASE_LOCKED_BENCH) ../shared/lock/); \
	  if [ -n "$(RELEASE_LOCKED_BENCH)" ]; then echo '*' > $(RELEASE_DIR)/shared/lock/tb/pending; fi; \
	  git rev-parse $(RELEASE_COMMIT) > $(RELEASE_DIR)/commit.txt; \
	fi

# The release's make reads FLOW_HOME from its environment in some steps, so
# it is passed on. A second call reuses the export and its build.
release-signoff: release-export
	SECONDS=0; status=0; \
	env FLOW_HOME=$(FLOW_HOME) $(MAKE) -C $(RELEASE_DIR)/cte THREADS=$(THREADS) signoff SIGNOFF_FLAGS="$(RELEASE_FLAGS)" \
	  > $(RELEASE_DIR)/signoff.log 2>&1 || status=$$?; \
	echo "release $(RELEASE) at $(RELEASE_COMMIT): make signoff exit $$status, $$SECONDS s" | tee -a $(RELEASE_DIR)/result.txt; \
	grep -h "^SIGNOFF \|^PASS [a-z_]*:\|^FAIL [a-z_]*:" $(RELEASE_DIR)/signoff.log | tee -a $(RELEASE_DIR)/result.txt; \
	exit $$status
