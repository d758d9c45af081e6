# -----------------------------------------------------------------------------
# cte.toml : sign-off configuration of the CAPWAP tunnel engine
# -----------------------------------------------------------------------------

include = ["signoff/cte.limits.toml", "signoff/cte_base.toml"]
design  = "design.json"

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
