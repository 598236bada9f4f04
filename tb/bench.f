models/kit_cells.sv
models/fakeram_256x64.sv
models/fakeram_256x128.sv
rtl/clock_gate.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/lb_ram.sv
rtl/stg_ram.sv
rtl/tile_asm.sv
rtl/haar_xform.sv
rtl/tile_buf.sv
rtl/band_stats.sv
rtl/eg_coder.sv
rtl/bit_packer.sv
rtl/out_stage.sv
rtl/out_cdc.sv
rtl/axis_out.sv
rtl/fbc.sv
tb/fbc_model_pkg.sv
tb/fbc_tb.sv
