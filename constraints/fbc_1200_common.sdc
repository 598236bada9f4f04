# The 1.2 GHz grade's margins, derates, drive, load and crossing bounds: those of fbc_common.sdc, with the
# crossing bounds at one core period of this grade.
# CLOCK MARGINS
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram Liberty has only a typical view, so its own delays take a 10% derate each way.
set fakerams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $fakerams
set_timing_derate -late -cell_delay 1.10 $fakerams

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# CROSSINGS
set sync_first [get_pins -of_objects [get_cells -hierarchical *u_sync_*.meta*] -filter "name == D"]
set fifo_words [get_cells -hierarchical {u_out_cdc.mem*.word* u_out_cdc.mem*.last*}]

# Every signal between the clocks enters a sync_cell first stage or is a crossing FIFO word. One core period keeps
# the skew between the bits of a Gray pointer under a capture period, and lands a FIFO word long before the
# synchronized pointer shows it. Hold is cut because the two clocks have no phase relation.
set_max_delay 833 -ignore_clock_latency -to $sync_first
set_false_path -hold -to $sync_first
set_max_delay 833 -ignore_clock_latency -from $fifo_words -to [get_clocks clk_fabric]
set_false_path -hold -from $fifo_words -to [get_clocks clk_fabric]
