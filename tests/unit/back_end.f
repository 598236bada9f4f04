models/kit_cells.sv
models/fakeram_256x128.sv
rtl/clock_gate.sv
rtl/sync_cell.sv
rtl/stg_ram.sv
rtl/band_stats.sv
rtl/eg_coder.sv
rtl/bit_packer.sv
rtl/out_stage.sv
rtl/out_cdc.sv
rtl/axis_out.sv
tests/unit/back_end_tb.sv
