rtl/dbg_pkg.sv
model/dbg_model_pkg.sv
model/dbg_top_model_pkg.sv
