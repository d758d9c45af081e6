# -----------------------------------------------------------------------------
# cte.toml : sign-off configuration of the CAPWAP tunnel engine
# -----------------------------------------------------------------------------

include = "signoff/cte.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/cte.v"
def   = "build/flow/final/cte.def"
gds   = "build/flow/final/cte.gds"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Alternating VDD and VSS bumps at 50 um pitch, each fed on the M9 strap of its
# net under the bump. The bumps of the top row sit over the die edge, past the
# strap ends, so their feed points are put just inside the ends.
#
# SRAM power is an estimate: 4 mW per 256x256 and 1.2 mW per 256x64 at full
# enable, scaled by an estimated enable duty at full load of 0.25 for each
# bank and 0.02 for the station and tunnel macros, which share one master.
# The duties are to be replaced by the bench's measured enable counts.
[power]
sources.VDD = [
  ["M9", 26.000, 25.000], ["M9", 26.000, 125.000], ["M9", 76.000, 75.000],
  ["M9", 76.000, 171.500], ["M9", 126.000, 25.000], ["M9", 126.000, 125.000],
  ["M9", 176.000, 75.000], ["M9", 176.000, 171.500], ["M9", 226.000, 25.000],
  ["M9", 226.000, 125.000], ["M9", 276.000, 75.000], ["M9", 276.000, 171.500],
  ["M9", 326.000, 25.000], ["M9", 326.000, 125.000],
]
sources.VSS = [
  ["M9", 22.400, 75.000], ["M9", 22.400, 171.500], ["M9", 72.400, 25.000],
  ["M9", 72.400, 125.000], ["M9", 122.400, 75.000], ["M9", 122.400, 171.500],
  ["M9", 172.400, 25.000], ["M9", 172.400, 125.000], ["M9", 222.400, 75.000],
  ["M9", 222.400, 171.500], ["M9", 272.400, 25.000], ["M9", 272.400, 125.000],
  ["M9", 322.400, 75.000], ["M9", 322.400, 171.500],
]
macro_mw.fakeram7_256x256 = 1.0
macro_mw.fakeram_256x64   = 0.024

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cte_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cte_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/cte_mbist.sdc"]

# -----------------------------------------------------------------------------
# Port budgets of the test ports and of the shift mode
# -----------------------------------------------------------------------------

[[timing.port]]
name      = ["scan_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.18]
output_ns = [0.0, 0.18]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["encap_*", "decap_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = ["apb_*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement, so scan_out has no RTL driver"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in test_mode both synchronized resets are taken straight from their pins, which the tester drives on the test clocks"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func", "mbist"]
reason = "each reset asserts asynchronously and releases through the cte_reset_sync of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_p", "u_apb.reset_seen_p", "u_apb.acknowledge_c", "u_apb.busy_c", "u_apb.link_reset_c", "u_regs.irq_q"]
reason = "APB four-phase handshake flags, reset handshake and interrupt level, each through a cte_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.hold_addr_p*", "u_apb.hold_write_p", "u_apb.hold_wdata_p*", "u_apb.response_rdata_c*", "u_apb.response_error_c"]
reason = "access and response words are held stable and read only after the synchronized request or acknowledge is seen"

# -----------------------------------------------------------------------------
# Inputs that the function leaves unread
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "encap_in_tkeep", "decap_in_tkeep",
          "encap_in_tuser[12]", "encap_in_tuser[13]", "encap_in_tuser[14]", "encap_in_tuser[15]",
          "decap_in_tuser[12]", "decap_in_tuser[13]", "decap_in_tuser[14]", "decap_in_tuser[15]"]
reason = "registers are word-aligned, so the two low address bits are ignored; input frames are framed by the length in tuser and by tlast, so tkeep is not needed; tuser bits 15:12 of the inputs are defined as 0"
