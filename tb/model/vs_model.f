rtl/vs_scalar_table_pkg.sv
model/vs_model_pkg.sv
