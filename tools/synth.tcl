lassign $argv out_dir n_orders
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
# LVT is read first, so it sets the units and wins every tie. SLVT is there for the paths that need it.
foreach vt {LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty build/kit/fakeram_256x64.lib build/kit/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# CELL CHOICE
# DFFHQx4 has no scan twin, so every plain register maps to DFFHQNx*, which the layout swaps for SDFHx*. Registers
# with an asynchronous reset can only map to DFFASRHQNx1 and get their scan multiplexer in the layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_fabric_n}

# DESIGN
read_rtl -top fbc -parameter N_ORDERS=$n_orders {*}$sources
# The speed grade's functional constraints, the 1.1 GHz grade's unless SYNTH_SDC names another.
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
    read_sdc $::env(SYNTH_SDC)
} else {
    read_sdc constraints/fbc_func.sdc
}

# Instantiated clock gates stay even where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/fbc.v
write_register_record $out_dir/registers.tsv

# SIZE AND SLVT SHARE
set kit_cells 0
set slvt_cells 0
set cell_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} continue
    incr kit_cells
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt_cells
    }
}

set slvt_percent [expr {100.0 * $slvt_cells / $kit_cells}]
set summary [open $out_dir/summary.txt w]
puts $summary "n_orders $n_orders"
puts $summary "cells $kit_cells"
puts $summary "slvt_cells $slvt_cells"
puts $summary [format "slvt_percent %.1f" $slvt_percent]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
close $summary

# SLVT LIMIT
set slvt_limit 25.0
if {$slvt_percent > $slvt_limit} {
    puts stderr [format "synthesis: SLVT is %.1f%% of the cells, over the %.0f%% limit" $slvt_percent $slvt_limit]
    exit 1
}
