# ACS tile partition, speed grade 1g16 (0.860 ns): sign-off configuration
include = "signoff/acs_tile_1g16.limits.toml"
design = "designs/acs_tile_1g16.json"

[files]
synth = "build/1g16/acs_tile/1_synth.v"
def = "build/1g16/acs_tile/6_final.def"
gds = "build/1g16/acs_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acs_tile_func.sdc"]
vars = { GRADE = "1g16" }

[[mode]]
name = "shift"
sdc = ["constraints/acs_tile_shift.sdc"]
vars = { GRADE = "1g16" }

# Port budgets, from the grade's path metric loop (plan, Speed grade 0.860
# ns) and the neighbours of the tile at the top
[[timing.port]]
name = ["pm_even_in*", "pm_odd_in*"]
modes = ["func"]
input_ns = [0.02, 0.35]            # launch 130 ps and shuffle wire 220 ps
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["pm_lo_out*", "pm_hi_out*"]
modes = ["func"]
output_ns = [0.0, 0.7042]          # leaves 130 ps for the launch after 25.8 ps of uncertainty
load_ff = 10.0

[[timing.port]]
name = ["bm_in*", "ctl_*", "cfg_origin", "core_rst_n"]
modes = ["func"]
input_ns = [0.02, 0.5]             # BMU registers in the facing band, the reset synchronizer and the strap
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["dec_out*"]
modes = ["func"]
output_ns = [0.0, 0.55]            # decision registers in the memory spine
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# every port in scan shift: half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Scan is added by the layout flow and compared in functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"
