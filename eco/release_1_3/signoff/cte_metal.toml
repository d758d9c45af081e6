# -----------------------------------------------------------------------------
# cte_metal.toml : sign-off of release 1.3, a metal-only change
# -----------------------------------------------------------------------------

include = ["signoff/cte.limits.toml", "signoff/cte_base.toml"]
name    = "cte-metal"
design  = "eco/design.json"

[files]
synth = "build/eco/synth/cte.v"
def   = "build/eco/final/cte.def"
gds   = "build/eco/final/cte.gds"

# -----------------------------------------------------------------------------
# Start of the change
# -----------------------------------------------------------------------------

# The change starts from release 1.2's routed database as make rebuilds it.
# Spare pins are on M1, signals route on M2 to M7 and clocks on M4 to M7, and
# the router may move the neighbouring wires of a touched net, so the change
# may use M1 to M7. M8, M9 and the vias that reach them carry the supply and
# stay as they are.
[frozen]
start  = "build/flow/final/cte.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9"]
except = ["spare_r2c2_sdfh_1"]
reason = "spare_r2c2_sdfh_1, a spare scan flop of release 1.2, becomes CTRL bit 2 (clear_on_read_q) and joins the leaf net clknet_leaf_10__020192_ of the configuration gate as a new clock sink; no tree cell is added, moved or resized."

# -----------------------------------------------------------------------------
# Goals of the change
# -----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# As release 1.2
[[goal]]
figure = "power_mw"
max    = 26.0

[[goal]]
figure = "ir_drop_pct"
max    = 2.0

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_mbist_FF_ns"
min    = 0.010

# -----------------------------------------------------------------------------
# Clock gate probes
# -----------------------------------------------------------------------------

# As in release 1.2, on the patched copy of the bench
[[extra_bench]]
top       = "cte_tb"
files     = ["build/eco/src/tb/cte_tb_pkg.sv", "build/eco/src/tb/cte_tb_model.sv", "build/eco/src/tb/cte_tb_source.sv",
             "build/eco/src/tb/cte_tb_sink.sv", "build/eco/src/tb/cte_tb_dscp.sv", "build/eco/src/tb/cte_tb.sv",
             "build/eco/src/tb/cte_tb_gate_probe.sv"]
plusargs  = ["+test=idle"]
timescale = "1ns/1ps"

# -----------------------------------------------------------------------------
# Faults of the change
# -----------------------------------------------------------------------------

# Each is a wrong copy of the change in the patched RTL, which
# make eco-source writes, and fails run tables, which goes on with
# clear_on_read. The first four and the sixth also fail other runs.

# Clear of a clear-on-read read one clk edge after its value edge, so an
# event is lost
[[fault]]
patch = "tests/cases/faults/metal_clear_late.patch"
fails = "bench"

# Every counter read clears, whatever CTRL.CLEAR_ON_READ holds
[[fault]]
patch = "tests/cases/faults/metal_clear_with_bit_at_0.patch"
fails = "bench"

# CTRL.CLEAR_ON_READ without reset, so it survives rst_n
[[fault]]
patch = "tests/cases/faults/metal_bit_kept_by_core_reset.patch"
fails = "bench"

# CTRL bit 2 missing from the read multiplexer
[[fault]]
patch = "tests/cases/faults/metal_no_readback.patch"
fails = "bench"

# Counter gate enable keeps the write-only term, so a read clear needs
# another event
[[fault]]
patch = "tests/cases/faults/metal_gate_without_read.patch"
fails = "bench"

# ID keeps the release 1.2 value 0x43544502
[[fault]]
patch = "tests/cases/faults/metal_id_unchanged.patch"
fails = "bench"

# A clear drops an event of the same edge instead of counting it
[[fault]]
patch = "tests/cases/faults/metal_clear_drops_event.patch"
fails = "bench"

# A clear leaves a pending carry, which lands in the cleared high half
[[fault]]
patch = "tests/cases/faults/metal_carry_kept_by_clear.patch"
fails = "bench"
