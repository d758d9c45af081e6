# -----------------------------------------------------------------------------
# cte_fast.toml : sign-off configuration of the 1.25 GHz grade
# -----------------------------------------------------------------------------

# Release 1.5, laid out at clk 0.800 ns in release 1.0's outline, pins and
# bumps, as release 1.4 was. The locked limits stay the ceiling of every grade
# (clk 0.909 ns); the goals below are this grade's own targets
# (Kowmung-CTE block specification, section 1.4).
name    = "cte-fast"
include = ["signoff/cte.limits.toml", "signoff/cte_base.toml"]
design  = "design.json"

# -----------------------------------------------------------------------------
# Targets of the 1.25 GHz grade
# -----------------------------------------------------------------------------

# clk period of func and mbist, set by the modes' grade_clk_period
[[goal]]
figure = "period_clk_ns"
max    = 0.800

# Full-load power at the faster clock within release 1.2's budget
[[goal]]
figure = "power_mw"
max    = 26.0

# IR drop at full load at most 2.0% per rail, so that the block keeps its
# share of the chip's 3% at 1.25 times full load
[[goal]]
figure = "ir_drop_pct"
max    = 2.0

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

# clk skew at SS in func from a tree whose inputs are sized before balancing
[[goal]]
figure = "clock_skew_ns"
max    = 0.070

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

# -----------------------------------------------------------------------------
# Faults of the readout turns and the whole-frame route
# -----------------------------------------------------------------------------

# The mixed run catches the first four by the throughput goal and by the
# readout turns seen on decap_out. The fifth overtakes only a one-beat frame
# that conversion drops, which release 1.3's reasm run caught by the ingress
# assertion.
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

# With release 1.4's decap enables the top bench's stimulus no longer brings
# a stored one-beat frame out ahead of a straight one (S025 on R031), so the
# ingress unit bench, whose assertion and order check see it, catches the
# fifth.
[[fault]]
patch   = "tests/cases/faults/pending_no_own_term.patch"
command = "python3 scripts/run_tests.py --simulator tools/simulate.sh --only ^unit_cte_decap_ingress_tb$ --out build/fault_tests"
says    = "FAIL  unit_cte_decap_ingress_tb"

# -----------------------------------------------------------------------------
# Fault of the decap forward terms
# -----------------------------------------------------------------------------

# Release 1.5's forward terms, which announce a whole frame's beats to the
# route of the frame before. The mixed run's pairs of a fragment and a whole
# packet then fall to 933 beats per 1,000 cycles, and their whole frames leave
# up to 19 cycles after their first beat.
[[fault]]
patch = "tests/cases/faults/forward_terms_route_before.patch"
fails = "bench"

# -----------------------------------------------------------------------------
# Faults of the reassembly timer, the MBIST drain and the readout queue
# -----------------------------------------------------------------------------

# The first three fail run timeouts: TIMEOUT 0 times every context out, a
# TICK_DIV of 1 written with a context open loses its ticks, and the drain
# never ends at TICK_DIV 5, 2 and 1 with a live context. The fourth fails the
# mixed run, whose order a of the 1,480-byte workload falls below the goal.
[[fault]]
patch = "tests/cases/faults/timeout_zero_expires.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/tick_every_cycle_removed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/drain_busy_with_tick.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/queue_depth_contexts.patch"
fails = "bench"

# -----------------------------------------------------------------------------
# Faults of the encap acceptance rule
# -----------------------------------------------------------------------------

# With an estimate of n beats the frame behind a 110-byte frame leaves its
# first beat 13 cycles after its first beat in, which the latency run's mixed
# sequences catch. Without the last-beat condition the latency and
# encap_short runs see up to 13 cycles. Without the frame count the missed
# frames behind held fragments in the backpressure run overflow the frame
# queue and corrupt the packets after them.
[[fault]]
patch = "tests/cases/faults/encap_estimate_without_five.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/encap_accept_without_last_beat.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/encap_accept_without_frame_count.patch"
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

# ID of release 1.0 in place of release 1.3's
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

# Reset synchronizer of one flop, so the pclk side leaves presetn an edge
# early. Only run resets catches it: its presetn trial sets an access up on
# the first pclk edge after presetn rises, which is then answered after one
# edge, before the pclk side may leave reset.
[[fault]]
patch = "tests/cases/faults/reset_sync_one_stage.patch"
fails = "bench"

# -----------------------------------------------------------------------------
# Faults of the clear-on-read counters (release 1.3)
# -----------------------------------------------------------------------------

# Each is a wrong copy of release 1.3's change and fails run tables, which
# goes on with clear_on_read. The first four and the sixth also fail other
# runs.

# Clear of a clear-on-read read one clk edge after its value edge, so an
# event is lost
[[fault]]
patch = "tests/cases/faults/clear_on_read_clear_late.patch"
fails = "bench"

# Every counter read clears, whatever CTRL.CLEAR_ON_READ holds
[[fault]]
patch = "tests/cases/faults/clear_on_read_clear_with_bit_at_0.patch"
fails = "bench"

# CTRL.CLEAR_ON_READ without reset, so it survives rst_n
[[fault]]
patch = "tests/cases/faults/clear_on_read_bit_kept_by_core_reset.patch"
fails = "bench"

# CTRL bit 2 missing from the read multiplexer
[[fault]]
patch = "tests/cases/faults/clear_on_read_no_readback.patch"
fails = "bench"

# Counter gate enable keeps the write-only term, so a read clear needs
# another event
[[fault]]
patch = "tests/cases/faults/clear_on_read_gate_without_read.patch"
fails = "bench"

# ID keeps the release 1.2 value 0x43544502 in place of 0x43544503
[[fault]]
patch = "tests/cases/faults/clear_on_read_id_unchanged.patch"
fails = "bench"

# A clear drops an event of the same edge instead of counting it
[[fault]]
patch = "tests/cases/faults/clear_on_read_clear_drops_event.patch"
fails = "bench"

# A clear leaves a pending carry, which lands in the cleared high half
[[fault]]
patch = "tests/cases/faults/clear_on_read_carry_kept_by_clear.patch"
fails = "bench"
