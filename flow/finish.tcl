set skip_netlist 1
source [file join [file dirname [info script]] setup.tcl]
read_db $out_dir/route.odb
source $flow_dir/timing.tcl
set ::clock_tree_built 1
set CLK_PERIOD 943
read_sdc $::env(FLOW_SDC)

set summary_file $out_dir/final_summary.txt
file delete $summary_file

proc summary_line {line} {
  upvar #0 summary_file summary_file
  puts $line
  set channel [open $summary_file a]
  puts $channel $line
  close $channel
}

# fill and supplies
# Fillers carry no metal but their rails, so they go in after routing, one
# kind for each threshold's implant. Decap cells are left out, since they
# can break spacing to routed wires.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# database and netlist before extraction, which drops the router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# stream out with the partitions' own layouts; the SRAMs have none
set gds_dir $platform_dir/gds
set layouts [glob $gds_dir/asap7sc7p5t_28_*_220121a.gds]
if {[info exists ::env(FLOW_BLOCK_GDS)]} {
  lappend layouts {*}$::env(FLOW_BLOCK_GDS)
}
if {[catch {write_gds -tech $platform_dir/KLayout/asap7.lyt -cells $layouts \
    -allow_empty {fakeram.*|fakeregfile.*} $out_dir/final.gds} message]} {
  summary_line "gds not written: $message"
  error "gds not written: $message"
}

# figures on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $out_dir/final.spef
proc timing_line {stage} {
  summary_line [format "%-16s period_ps %4.0f  wns_ss_ps %7.1f  tns_ss_ps %9.1f  hold_ff_ps %7.1f  hold_ss_ps %7.1f" \
    $stage [get_property [get_clocks clk] period] [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
    [worst_slack -min -corner ff] [worst_slack -min -corner ss]]
}
timing_line extracted
set report_file $out_dir/final_report.txt
report_checks -corner ss -path_delay max -group_path_count 10 -format end > $report_file
report_checks -corner ff -path_delay min -group_path_count 10 -format end >> $report_file
report_checks -corner ss -path_delay max -fields {fanout cap slew} >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file
summary_line [exec grep -E "^Design area" $report_file]

set CLK_PERIOD 980
read_sdc $::env(FLOW_SDC)
timing_line extracted_base
