# =============================================================================
# reasm_eco.toml
# Sign-off configuration of the ECN revision
# =============================================================================

include = ["signoff/reasm.limits.toml", "signoff/reasm.power.toml"]

# The timing audit of 139,000 endpoints used its whole 60 minutes in
# signoff-4, and ran out of them in whole-eco-1, so every time-out is doubled
patience = 6
name    = "reasm_eco"

# The patched tree, which make eco-src writes; its design description names
# the copy's RTL, testbench and model
design  = "build/eco/src/design.json"

# The patched synthesis is the equivalence reference. The layout files are
# written by the ECO on the frozen routed database.
[files]
synth = "build/eco/synth/reasm.v"
def   = "build/reasm_eco/final/reasm.def"
gds   = "build/reasm_eco/final/reasm.gds"

# -----------------------------------------------------------------------------
# Layout against the frozen routed database
# -----------------------------------------------------------------------------
[frozen]
start  = "build/reasm/final/reasm.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
except = [
  # Changed next-state functions, same names
  "u_lookup.s1_fields[53]",
  "u_lookup.s1_fields[54]",
  "u_lookup.s6_mismatch",
  "u_lookup.u_queue.head_n[67]",
  "u_lookup.u_queue.head_n[68]",
  "u_lookup.u_queue.head_n[69]",
  "u_lookup.u_queue.head_n[70]",
  "u_lookup.u_queue.head_n[71]",
  "u_update.u3_drop_cause[0]",
  "u_update.u3_drop_cause[1]",
  "u_update.u5_state[0]",
  "u_update.u5_state[1]",
  "u_update.u5_state[56]",
  "u_update.u5_state[57]",
  "u_update.u5_state[58]",
  "u_update.u5_discard",
  "u_update.u5_complete",
  "u_update.u5_key_valid",
  "u_update.event_valid",
  "u_update.event_code[2]",
  # The CE patch of return lane 0 reaches every lane through the rotation
  "u_gather.g_item*.entry[12]", "u_gather.g_item*.entry[13]", "u_gather.g_item*.entry[76]", "u_gather.g_item*.entry[77]",
  "u_gather.g_item*.entry[140]", "u_gather.g_item*.entry[141]", "u_gather.g_item*.entry[204]", "u_gather.g_item*.entry[205]",
  "u_gather.g_item*.entry[268]", "u_gather.g_item*.entry[269]", "u_gather.g_item*.entry[332]", "u_gather.g_item*.entry[333]",
  "u_gather.g_item*.entry[396]", "u_gather.g_item*.entry[397]", "u_gather.g_item*.entry[460]", "u_gather.g_item*.entry[461]",
  # Scan inputs now taken from a new flip-flop stitched ahead of them, on
  # the same leaf net (eco-19)
  "u_gather.g_job[0].entry[4]", "u_gather.g_job[1].entry[4]", "u_gather.g_job[2].entry[6]",
  "u_gather.g_job[3].entry[6]", "u_gather.u_reads.head_data[26]", "u_gather.u_reads.store[0][23]",
  "u_gather.u_reads.store[1][27]", "u_update.u_send_fifo.g_entry[0].value_n[44]",
  "u_update.u_send_fifo.g_entry[10].value_n[44]", "u_update.u_send_fifo.g_entry[11].value_n[45]",
  "u_update.u_send_fifo.g_entry[12].value_n[24]", "u_update.u_send_fifo.g_entry[13].value_n[40]",
  "u_update.u_send_fifo.g_entry[14].value_n[47]", "u_update.u_send_fifo.g_entry[15].value_n[44]",
  "u_update.u_send_fifo.g_entry[1].value_n[39]", "u_update.u_send_fifo.g_entry[2].value_n[25]",
  "u_update.u_send_fifo.g_entry[3].value_n[47]", "u_update.u_send_fifo.g_entry[4].value_n[48]",
  "u_update.u_send_fifo.g_entry[5].value_n[53]", "u_update.u_send_fifo.g_entry[6].value_n[40]",
  "u_update.u_send_fifo.g_entry[7].value_n[48]", "u_update.u_send_fifo.g_entry[8].value_n[48]",
  "u_update.u_send_fifo.g_entry[9].value_n[47]",
  # New flip-flops, each a new sink of an existing gated clock net; the
  # trailing * takes the suffix of the inferred type in the instance name
  "u_update.u_send_fifo.g_entry*.value_n[74]*",
  "u_gather.g_job*.entry[64]*",
  "u_gather.read_desc[62]*",
  "u_gather.u_reads.store*[62]*",
  "u_gather.u_reads.head_data[62]*",
  # Gates of the change, placed and routed by the ECO
  "eco_*",
]
reason = "the ECN revision changes these registers' next-state logic and adds 25 flip-flops on existing gated clock nets, each stitched into a scan chain just ahead of the nearest flip-flop on its own leaf net, whose scan input it then drives"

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
