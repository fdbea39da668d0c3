rtl/eq_pkg.sv
rtl/eq_clock_gate.sv
rtl/eq_sync.sv
rtl/eq_reset_sync.sv
rtl/eq_tile_window.sv
rtl/eq_tile_tap.sv
rtl/eq_tile_ffe.sv
rtl/eq_tile_slicer.sv
rtl/eq_tile_gradient.sv
rtl/eq_tile.sv
rtl/eq_sample_in.sv
rtl/eq_gradient_sum.sv
rtl/eq_tap_update.sv
rtl/eq_tap_broadcast.sv
rtl/eq_output_assembly.sv
rtl/eq_reg_bridge.sv
rtl/eq_reg_block.sv
rtl/eq_core_reset.sv
rtl/eq_top.sv
model/eq_model.sv
tb/eq_tb.sv
