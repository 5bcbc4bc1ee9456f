{
  "top": "acs_tile",
  "files": ["rtl/acs_unit.v", "rtl/clock_gate.v", "rtl/acs_tile.v"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.86, "target_ns": 0.86}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {"top": "tb_acs_tile", "files": ["tb/tb_acs_tile.sv"], "inc": [],
            "data": ["tests/cases/tile_in.hex", "tests/cases/tile_out.hex"], "seconds": 10,
            "plusargs": ["+test=random +seed=1", "+test=corners +seed=2", "+test=vectors"]},
  "spec": "doc/interface.rst",
  "model": "model/tsd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/acs_tile/level.mk", "sdc": ["constraints/acs_tile_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
