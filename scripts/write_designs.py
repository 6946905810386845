"""Write designs/dbg_tile.json and designs/dbg_top.json from the RTL folders."""
import glob
import json

PACKAGES = ["rtl/dbg_pkg.sv"]
COMMON = sorted(glob.glob("rtl/common/*.sv"))
TILE_COMMON = ["rtl/common/dbg_clock_gate.sv", "rtl/common/dbg_sync.sv"]
TILE = sorted(glob.glob("rtl/tile/*.sv"))
TOP = sorted(glob.glob("rtl/top/*.sv"))
MODEL = ["model/dbg_model_pkg.sv", "model/dbg_top_model_pkg.sv"]
SRAM_MODELS = ["macros/fakeram7_64x256.sv", "macros/fakeram_256x64.sv"]

common = {
    "inc": [],
    "spec": "doc/specification.rst",
    "model": "model/dbg_model_pkg.sv",
    "platform": "asap7",
    "goal": {"figure": None, "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

tile = {
    "top": "dbg_tile",
    "files": PACKAGES + TILE_COMMON + TILE,
    "clocks": [{"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407}],
    "reset": {"port": "core_rst", "active": "high", "sync": True},
    "bench": {
        "top": "dbg_tile_tb",
        "files": ["model/dbg_model_pkg.sv", "tb/dbg_tb_pkg.sv", "tb/dbg_tile_tb.sv"],
        "inc": [],
        "data": [],
        "seconds": 20,
        "plusargs": ["+test=random", "+test=directed", "+test=rate", "+test=tokens"],
    },
    "macros": [],
    "flow": {"config": "Makefile", "sdc": ["constraints/dbg_tile.func.sdc"]},
    **common,
}

top = {
    "top": "dbg_top",
    "files": PACKAGES + COMMON + TILE + TOP,
    "clocks": [
        {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407},
        {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0},
    ],
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": False}],
    "bench": {
        "top": "dbg_top_tb",
        "files": MODEL + ["tb/dbg_tb_pkg.sv", "tb/dbg_top_tb.sv"],
        "inc": [],
        "data": [],
        "seconds": 40,
        "plusargs": [
            "+test=workload",
            "+test=edges",
            "+test=latency",
            "+test=random",
            "+test=flush",
            "+test=registers",
            "+test=resets",
            "+test=reset_writes",
            "+test=directed",
            "+test=hits",
            "+test=status",
        ],
    },
    "macros": ["fakeram7_64x256", "fakeram_256x64", "dbg_tile"],
    "flow": {"config": "Makefile", "sdc": ["constraints/dbg_top.func.sdc"]},
    **common,
}

for name, design in (("dbg_tile", tile), ("dbg_top", top)):
    with open(f"designs/{name}.json", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
