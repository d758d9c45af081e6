# -----------------------------------------------------------------------------
# cte.toml : sign-off configuration of the CAPWAP tunnel engine
# -----------------------------------------------------------------------------

include = ["signoff/cte.limits.toml", "signoff/cte_base.toml"]
design  = "design.json"

# -----------------------------------------------------------------------------
# Targets of release 1.2
# -----------------------------------------------------------------------------

# IR drop at full load at most 2.0% per rail, so that the block takes 2.5%
# of the 3% that block and chip share at 1.25 times full-load power
[[goal]]
figure = "ir_drop_pct"
max    = 2.0

# Full-load power at least 13% below release 1.1's 30.00 mW
[[goal]]
figure = "power_mw"
max    = 26.0

# Hold at least 10 ps at FF in every mode
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_mbist_FF_ns"
min    = 0.010

[files]
synth = "build/flow/synth/cte.v"
def   = "build/flow/final/cte.def"
gds   = "build/flow/final/cte.gds"

# -----------------------------------------------------------------------------
# Clock gate probes
# -----------------------------------------------------------------------------

# The probes are bound into the kit's clock gate cell, by its name, and read
# the bench by its own. They serve the RTL alone (the mutant and coverage
# checks) and stay out of the main bench that the netlists run. The idle run
# has an idle window and encap frames that leave the tunnel-read gate closed
# while the encap root gate is open.
[[extra_bench]]
top       = "cte_tb"
files     = ["tb/cte_tb_pkg.sv", "tb/cte_tb_model.sv", "tb/cte_tb_source.sv", "tb/cte_tb_sink.sv", "tb/cte_tb_dscp.sv", "tb/cte_tb.sv",
             "tb/cte_tb_gate_probe.sv"]
plusargs  = ["+test=idle"]
timescale = "1ns/1ps"

# -----------------------------------------------------------------------------
# Faults of the readout turns and the whole-frame route
# -----------------------------------------------------------------------------

# The mixed run catches the first four by the throughput goal and by the
# readout turns seen on decap_out. The fifth overtakes only a one-beat frame
# that conversion drops, so the reasm run catches it by the ingress assertion.
[[fault]]
patch = "tests/cases/faults/credit_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/no_full_priority.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/credit_wraps.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/whole_beats_floor.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/pending_no_own_term.patch"
fails = "bench"

# -----------------------------------------------------------------------------
# Faults of the DSCP map
# -----------------------------------------------------------------------------

# Each is a wrong implementation of the map, its checksum, the ID or the APB
# rules of a map write, and fails run dscp. The first two also fail every
# run that sends encap frames.

# TOS of priority p from the field of priority 7 - p
[[fault]]
patch = "tests/cases/faults/dscp_map_reversed.patch"
fails = "bench"

# IPv4 sum formed without the TOS
[[fault]]
patch = "tests/cases/faults/checksum_no_tos.patch"
fails = "bench"

# Map read as each packet leaves, not once per frame
[[fault]]
patch = "tests/cases/faults/tos_at_issue.patch"
fails = "bench"

# Fields read back packed into bits 23:0
[[fault]]
patch = "tests/cases/faults/readback_packed.patch"
fails = "bench"

# No settle flag, so the sum of an idle SRC_IP or TTL change is stale
[[fault]]
patch = "tests/cases/faults/settle_removed.patch"
fails = "bench"

# ID of release 1.0
[[fault]]
patch = "tests/cases/faults/id_release_1_0.patch"
fails = "bench"

# Refusal after rst_n ends two pclk periods early. The reads at the end of the
# reset window catch it, while the refused map write at 17.3 ns is still
# refused.
[[fault]]
patch = "tests/cases/faults/refusal_tail_short.patch"
fails = "bench"

# Request raised in the access phase, so the launch edge comes one pclk
# period late and the presetn trials lose writes that must land
[[fault]]
patch = "tests/cases/faults/launch_in_access_phase.patch"
fails = "bench"
