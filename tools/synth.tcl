# words name=value, then the sources
set options [dict create threads 3 blackbox {} slvt 1 aim 0.92 effort high eco_period 943]
set files {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        dict set options $key $value
    } else {
        lappend files $word
    }
}
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]

# slow corner, rvt first so that flops and ties come from it
set lib_dir [dict get $options platform]/lib/NLDM
set flavours {RVT LVT}
if {[dict get $options slvt]} {
    lappend flavours SLVT
}
foreach flavour $flavours {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}

# srams last, as their files are in ns and pF
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# barred cells
# Flops without a scan twin are barred so that the layout can swap every flop for SDFH, and weak
# x1p/xp cells as in the platform. Clock gates come only from the RTL wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module [split [dict get $options blackbox] ,] {
    read_rtl -blackbox $module
}
read_rtl -top [dict get $options top] {*}$files

# margin for the layout and the later 0.943 ns clock
# Port budgets count from the mean clock arrival at the registers, so the estimate must not give
# the ports the depth of the clock tree.
set_layout_estimate -figures [list aim [dict get $options aim] latency 0]

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# instantiated clock gates stay, also those whose enable is constant, and the SRAM gates keep
# the drive that their branch needs
set gates [get_cells -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_R" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort [dict get $options effort] -stages $out/stages

# cells by kind and threshold
set count [dict create cells 0 flops 0 clock_gates 0 macros 0 SL 0 L 0 R 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        set area [expr {$area + $cell_area}]
    }
    dict incr count cells
    if {[regexp {^(DFF|SDF)} $master]} {
        dict incr count flops
    } elseif {[regexp {^ICG} $master]} {
        dict incr count clock_gates
    } elseif {[regexp {^(fake|nrx_)} $master]} {
        dict incr count macros
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        dict incr count $flavour
    }
}
set slvt_share [expr {100.0 * [dict get $count SL] / [dict get $count cells]}]
set lvt_share [expr {100.0 * [dict get $count L] / [dict get $count cells]}]

# The libraries put no bound on the share of a threshold, so the run stops above the cap of 25%,
# before a netlist is written.
if {$slvt_share > 25.0} {
    error [format "SLVT cells are %.1f%% of the netlist, over 25%%: build again with slvt=0" $slvt_share]
}

write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
set slack [worst_slack -max]

# the same netlist against the clock of the timing ECO
set CLK_PERIOD [dict get $options eco_period]
read_sdc -read_dir /opt/signoff [dict get $options sdc]
report_checks -path_count 20 > $out/paths_eco.txt
set eco_slack [worst_slack -max]

set summary [open $out/summary.txt w]
foreach key {cells flops clock_gates macros} {
    puts $summary [format "%-16s %d" $key [dict get $count $key]]
}
puts $summary [format "%-16s %.1f" area_um2 $area]
puts $summary [format "%-16s %.1f" slvt_pct $slvt_share]
puts $summary [format "%-16s %.1f" lvt_pct $lvt_share]
puts $summary [format "%-16s %.1f" slack_ps $slack]
puts $summary [format "%-16s %.1f" slack_eco_ps $eco_slack]
close $summary
