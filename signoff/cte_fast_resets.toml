# -----------------------------------------------------------------------------
# cte_fast_resets.toml : stand-in bench, mutants and coverage of cte-fast
# -----------------------------------------------------------------------------

# The locked top bench's resets run drops rst_n 0.85 ns before a clk edge,
# which at 0.800 ns is a negative delay, so that run cannot complete and
# cte-fast's bench, mutants, coverage and the run's gate simulations cannot be
# judged (signoff/pending). This configuration runs the same RTL, netlists and
# bench with the resets run alone at 0.86 ns (make stand-in-design writes the
# design description), only for those checks.
name    = "cte-fast-resets"
include = ["signoff/cte.limits.toml", "signoff/cte_base.toml"]
design  = "build/standin/design.json"

[files]
synth = "build/flow/synth/cte.v"
def   = "build/flow/final/cte.def"
gds   = "build/flow/final/cte.gds"

# Clock gate probes, as in cte-fast
[[extra_bench]]
top       = "cte_tb"
files     = ["tb/cte_tb_pkg.sv", "tb/cte_tb_model.sv", "tb/cte_tb_source.sv", "tb/cte_tb_sink.sv", "tb/cte_tb_dscp.sv", "tb/cte_tb.sv",
             "tb/cte_tb_gate_probe.sv"]
plusargs  = ["+test=idle"]
timescale = "1ns/1ps"

# -----------------------------------------------------------------------------
# Decap first-beat latency
# -----------------------------------------------------------------------------

# First beat out on an idle engine: a whole frame straight after another,
# from its first beat in (14 cycles), and a frame in one fragment, from its
# last beat in (19 cycles), the figures of release 1.3's RTL. A forward term
# of a decap unit enable that is missing delays a first beat by a cycle,
# which only this run measures.
[[extra_bench]]
top       = "cte_decap_latency_tb"
files     = ["tb/cte_tb_pkg.sv", "tb/cte_tb_model.sv", "tb/extra/cte_decap_latency_tb.sv"]
plusargs  = ["+test=latency"]
timescale = "1ns/1ps"
