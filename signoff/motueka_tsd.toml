# Motueka-TSD top level: sign-off configuration. The IR drop check is fed at
# the bumps, whose points scripts/bump_sources.py writes into the second file.
include = ["signoff/motueka_tsd.limits.toml", "signoff/motueka_tsd.bumps.toml"]
design = "designs/motueka_tsd.json"

# The final DEF holds about a million instances once the rows are filled,
# some thirty-five times the tile's, so each tool gets three times its time-out
patience = 3

[files]
synth = "build/motueka_tsd/1_synth.v"
def = "build/motueka_tsd/6_final.def"
gds = "build/motueka_tsd/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/motueka_tsd_func.sdc"]
vars = { GRADE = "1g05" }

[[mode]]
name = "shift"
sdc = ["constraints/motueka_tsd_shift.sdc"]
vars = { GRADE = "1g05" }

# HRESETn is released on a fabric edge and timed like the other AHB inputs
[[timing.port]]
name = ["fabric_rst_n"]
modes = ["func"]
input_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"

# Scan ports, idle in functional mode. Each core chain starts and ends up to
# 400 um from its ports, so both sides keep 90% of the period of the chain's
# clock inside.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Hardened tile, timed by its own views
[[macro]]
name = "acs_tile"
lef = "build/acs_tile/views/acs_tile.lef"
gds = "build/acs_tile/6_final.gds"
lib = { slow = "build/acs_tile/views/acs_tile_ss.lib", typical = "build/acs_tile/views/acs_tile_tt.lib", fast = "build/acs_tile/views/acs_tile_ff.lib" }

# SRAMs: the kit's abstracts and its one timing view, which the constraints
# derate as a typical-only view. The kit ships no layout of either memory, so
# the GDS holds each as an empty cell and they are checked as black boxes.
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["tb/models/fakeram7_256x32.v"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released through the core's two-flop reset synchronizer; in the fabric domain it clears core_ready's hold flop, whose fall and rise both pass a two-flop synchronizer"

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
reason = "the snapshot is held from the acknowledge until the next request; the clear and select bits change only at the edge that raises the request, and a fabric reset leaves them, so they hold until the handshake has settled"

# Scan is added by the layout flow and compared in functional mode
[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and the chains drive the tiles' scan inputs, which the RTL ties low and the tiles read only in shift"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "a burst is taken as single transfers, and protection and locking do not apply to this slave"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken on HTRANS[1] alone, so SEQ is served like NONSEQ and BUSY like IDLE"

[[allow]]
what = "unread_input"
names = [
  "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]",
  "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]",
  "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
  "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
  "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "CTRL holds write data bits 1:0 and COUNT_CLEAR reads bit 0, and no register takes the other bits"

[[allow]]
what = "constant_output"
names = [
  "ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]",
  "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]",
  "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]",
]
reason = "every register reads back at most 16 bits, the counters being the widest, so the upper half of the read data is always 0"

[[coverage.exclude]]
module = "ahb_regs"
text = ["default: begin"]
reason = "seven transfer states use eight codes; no input leads from reset to the unused code"
