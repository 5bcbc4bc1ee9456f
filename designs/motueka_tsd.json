{
  "top": "motueka_tsd",
  "files": ["rtl/acs_unit.v", "rtl/clock_gate.v", "rtl/acs_tile.v", "rtl/sync_2ff.v", "rtl/reset_sync.v", "rtl/ready_sync.v",
            "rtl/sram_256x128.v", "rtl/sram_256x32.v", "rtl/bmu.v", "rtl/survivor_bank.v", "rtl/traceback.v",
            "rtl/reorder.v", "rtl/sym_input.v", "rtl/ahb_regs.v", "rtl/motueka_tsd.v"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.952, "target_ns": 0.952},
             {"port": "fabric_clk", "period_ns": 2.5, "target_ns": 2.5}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": true}],
  "bench": {"top": "tb_motueka_tsd", "files": ["tb/tb_motueka_tsd.sv"], "inc": [],
            "data": ["tests/cases/frames_in.hex", "tests/cases/lab_out.hex", "tests/cases/frames_counts.hex"],
            "seconds": 10,
            "plusargs": ["+test=workload +seed=1", "+test=gaps +seed=2", "+test=framing +seed=3",
                         "+test=control +seed=4", "+test=resets +seed=5", "+test=ties +seed=6",
                         "+test=ahb +seed=7", "+test=vectors", "+test=saturate +seed=9"]},
  "spec": "doc/interface.rst",
  "model": "model/tsd_model.py",
  "macros": ["acs_tile", "fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/motueka_tsd/level.mk", "sdc": ["constraints/motueka_tsd_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
