# Dorado-OFM sign-off

include = "signoff/dorado_ofm.limits.toml"
design = "design.json"

# At about 380,000 routed cells the gate-level builds of the power workload
# run past the checks' own time limits, so each limit is tripled.
patience = 3

[files]
synth = "build/synth/dorado_ofm.v"
def = "build/flow/9_final.def"
gds = "build/flow/9_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dorado_ofm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dorado_ofm_shift.sdc"]

# Port budgets in the modes that the specification leaves open
# Scan ends are timed like the shim's pins in functional mode, and the
# functional ports keep their budgets in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Frame buffer banks
[[macro]]
name = "fakeram_256x64"
lef = "build/flow/fakeram_256x64.lef"
model = ["tb/models/fakeram_256x64.v"]

# Crossings
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so in shift the resets drive every register directly"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer in each domain that uses the reset, and seen by the other domain's half of the register handshake only through two more flops of that half's clock, so every flop of the handshake takes a reset at the same edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request$*", "u_apb.ack$*", "u_core_regs.core_irq$*"]
reason = "four-phase request and acknowledge levels of the register handshake, and the registered interrupt, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr*", "u_apb.hold_write$*", "u_apb.hold_wdata*", "u_apb.return_rdata*", "u_apb.return_err$*"]
reason = "held stable from before the request or acknowledge is raised until it is seen dropped on the far side"

# Unused write data
[[allow]]
what = "unread_input"
names = ["apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]"]
reason = "no register has a writable field in bits 26 to 30 (the interface description's register map), so these write-data bits are never stored"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after the floorplan, and scan_out is tied low in the RTL"

# Coverage
[[coverage.exclude]]
module = "ofm_calendars"
text = ["else if (load)"]
reason = "the list base registers are clocked through a gate that only reset or load opens, so an edge with neither comes only when scan_mode forces the gate open, and scan_mode is held low in functional operation"

[[coverage.exclude]]
module = "ofm_gmp"
text = ["end else if (armed[client]) begin"]
reason = "a start period is chosen at the commit one period before it and its tables are ready 76 cycles later, so the client is always released in rounds 40 to 63 of that period and is never still armed with a chosen start when the start period itself is committed"

[[coverage.exclude]]
module = "ofm_writer"
text = ["remaining_small = remaining[13] ? 4'd0"]
reason = "used grows only by words taken below the remaining count, and the count of the writer's period changes only when its table set is rebuilt for two periods later, by which time the unwritten positions of that period have underflowed and armed the client, which clears the context"

[[coverage.exclude]]
module = "ofm_writer"
text = ["reach_room_small = reach_room[13] ? 4'd0"]
reason = "used grows only by words taken below the reach bound, which never shrinks while the writer is in its period and is cleared only where used is zero as well, at a restart, after an exhausted period or before the writer may enter the period"
