include = "signoff/tjd.limits.toml"
design = "design.json"
patience = 3

# The 850 MHz grade. The layout is the all-layer layout of the RTL, closed at the 950 MHz grade
# (make flow), which signoff/tjd_950.toml signs off too. synth is the synthesized netlist that equiv
# holds the layout to.
[files]
synth = "build/synth/tjd.v"
def = "build/flow/final/tjd.def"
gds = "build/flow/final/tjd.gds"

# POWER OF THE 850 MHZ GRADE
# Release 2.1's target, met: release 2.0's 38.22 mW on the workload less the 0.76 mW that its clock
# network added over release 1.3's. The specification's limit is 38.9 mW (release 1.1's target).
[[goal]]
figure = "power_mw"
max = 37.46

# RESET RUNS BEYOND THE TWELVE
# design.json may list twelve bench runs, all taken. The runs of the AHB reset against a STATUS read
# and of samples at a core reset release run as a second list of the same bench.
[[extra_bench]]
top = "tjd_tb"
files = ["tb/tjd_tb.sv"]
plusargs = ["+test=ahb_reset_status", "+test=core_reset_samples", "+test=zone_lookup"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.sv"]

# SCAN AND SPARE FLOPS
# The spare flops are not in the RTL. In functional mode their cluster's gate is closed (enable and
# test enable on scan_en), so they keep their power-up value, which equiv cannot decide against any
# register of the synthesized netlist: 65 of the 118 spare flops were left undecided when only
# scan_en was held. Holding the spare gates' enable at 1 in the comparison lets each spare flop load
# its tied-low D, a constant, as on release 2.0, where the spare flops ran on the ungated clock.
# A spare flop feeds only the next scan input, which scan_en = 0 deselects, so a spare flop that
# reached functional logic would still fail the comparison. That the gates stay closed in functional
# mode and open in shift is checked by the spare check and by the scan shift run.
[[inserted]]
hold = { scan_en = 0, "spare_*_gate/ENA" = 1 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and spare cells are added in the layout; the RTL has the scan ports with scan_out tied low, and the spare gates are held open so that the spare flops load their constant D"

# SCAN PORTS IN FUNC
# In func the chains are stitched but scan_en is held at 0; the scan ports keep the shift mode's tester
# budget of 40% of their chain's clock so that no path through them is left unconstrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asynchronous core reset pin into its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_q", "u_cdc.ack_q", "u_regs.core_reset_flag"]
reason = "handshake request, acknowledge and the stretched core-reset flag, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.hold_address", "u_cdc.hold_write", "u_cdc.hold_wdata", "u_cdc.hold_rdata"]
reason = "holding registers load only as a handshake starts and stay stable while the synchronized request or acknowledge that enables their capture is up"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS bit 0 only tells SEQ from NONSEQ and BUSY from IDLE, which the slave treats alike: every transfer is single, and BUSY gets OKAY like IDLE"

# COVERAGE
# The slave decodes the map from the address phase and starts a handshake only for a mapped word, so
# the core-side read mux never sees words 5 to 7, 16 to 31 or 96 and above.
[[coverage.exclude]]
module = "tjd_regs"
text = ["if (address[4:3] == 2'd1) begin"]
reason = "unmapped words in the first block (5 to 7 and 16 to 31) get ERROR on the AHB side and never cross to the core"

[[coverage.exclude]]
module = "tjd_regs"
text = ["default: ;"]
reason = "words 96 and above are unmapped, get ERROR on the AHB side and never cross to the core"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/tjd.lef"
built = "build/handoff/tjd.lef"

[[rebuilt]]
committed = "views/tjd_ss.lib"
built = "build/handoff/tjd_ss.lib"

[[rebuilt]]
committed = "views/tjd_tt.lib"
built = "build/handoff/tjd_tt.lib"

[[rebuilt]]
committed = "views/tjd_ff.lib"
built = "build/handoff/tjd_ff.lib"
