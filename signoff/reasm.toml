# =============================================================================
# reasm.toml
# Sign-off configuration of the reassembly block
# =============================================================================

include = ["signoff/reasm.limits.toml", "signoff/reasm.power.toml"]

# The timing audit of 139,000 endpoints used its whole 60 minutes in
# signoff-4, and ran out of them in whole-eco-1, so every time-out is doubled
patience = 6
design  = "design.json"

[files]
synth = "build/reasm/synth/reasm.v"
def   = "build/reasm/final/reasm.def"
gds   = "build/reasm/final/reasm.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/reasm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/reasm_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros, with the project's own simulation models
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Scan, added after synthesis
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# -----------------------------------------------------------------------------
# Structures that the final netlist holds on purpose
# -----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "lockup latch between the reg_clk flip-flops that lead scan chain 0 and its clk flip-flops"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "both resets pass through two-flop synchronizers in each domain that uses them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_port.request_level", "u_regs.u_port.hold_addr", "u_regs.u_port.hold_wdata",
          "u_regs.u_port.hold_write", "u_regs.u_access.ack_level", "u_regs.u_access.hold_rdata"]
modes  = ["func"]
reason = "register port handshake: each level and each held bit has its own two-flop synchronizer, and the held bits stay stable from before the request level rises until the acknowledge level has returned"

[[crossing]]
scheme = "reset"
from   = ["u_regs.u_port.ack_closed_n"]
modes  = ["func"]
reason = "the configuration reset follows the core reset through reg_clk and back into clk through a two-flop synchronizer, so the configuration is cleared only after reg_ack has closed"
