# Motueka-TSD top level: sign-off configuration
include = "signoff/motueka_tsd.limits.toml"
design = "designs/motueka_tsd.json"

[files]
synth = "build/motueka_tsd/1_synth.v"
def = "build/motueka_tsd/6_final.def"
gds = "build/motueka_tsd/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/motueka_tsd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/motueka_tsd_shift.sdc"]

# HRESETn is released on a fabric edge and timed like the other AHB inputs
[[timing.port]]
name = ["fabric_rst_n"]
modes = ["func"]
input_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"

# Scan ports, idle in functional mode and timed at half the period of their
# chain's clock, as in the tile
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Hardened tile, timed by its own views
[[macro]]
name = "acs_tile"
lef = "build/acs_tile/views/acs_tile.lef"
gds = "build/acs_tile/6_final.gds"
lib = { slow = "build/acs_tile/views/acs_tile_ss.lib", typical = "build/acs_tile/views/acs_tile_tt.lib", fast = "build/acs_tile/views/acs_tile_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released through the two-flop reset synchronizers of each clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_enable", "u_regs.ctrl_bypass"]
reason = "enable and bypass cross as levels, each through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.count_request", "u_input.count_acknowledge"]
reason = "four-phase request and acknowledge of the counter handshake"

[[crossing]]
scheme = "qualified"
from = ["u_input.count_snapshot", "u_regs.count_clear", "u_regs.count_select"]
reason = "held while the synchronized request or acknowledge is high"

# Scan is added by the layout flow and compared in functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "a burst is taken as single transfers, and protection and locking do not apply to this slave"

[[coverage.exclude]]
module = "ahb_regs"
text = ["default: begin"]
reason = "seven transfer states use eight codes; no input leads from reset to the unused code"
