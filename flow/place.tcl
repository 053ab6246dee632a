set skip_netlist 1
source [file join [file dirname [info script]] setup.tcl]
read_db [expr {[info exists ::env(FLOW_FLOORPLAN)] ? $::env(FLOW_FLOORPLAN) : "$out_dir/floorplan.odb"}]
source $flow_dir/timing.tcl

# SRAM gates
# With ideal clocks a gate and its SRAM share one edge, but the tree clocks
# each gate ahead of its SRAM by the gate's own delay. The gates' clock pins
# take that lead here, so that the enables are placed and repaired against
# the edge that they will meet. The bank's gates ran 65 to 126 ps ahead of
# their SRAMs at the tree stage (route-4).
set sram_gate_lead_ps 130
proc sram_gate_lead {lead} {
  foreach gate [dict keys [sram_clock_gates [ord::get_db_block]]] {
    set_clock_latency [expr {-$lead}] [get_pins $gate/CLK]
  }
}
sram_gate_lead $sram_gate_lead_ps

# placement settings
# Cells are spread to 0.62 so that the tree, repair and hold buffers
# (design review R11) still find room near their loads.
set place_density 0.62
set report_file $out_dir/place_report.txt
set start [clock seconds]

proc report_stage {stage} {
  upvar report_file report_file start start
  set wns [worst_slack -max -corner ss]
  set tns [total_negative_slack -max -corner ss]
  set line [format "%-22s wns_ss_ps %8.1f  tns_ss_ps %10.1f  elapsed_s %d" $stage $wns $tns \
    [expr {[clock seconds] - $start}]]
  puts $line
  set channel [open $report_file a]
  puts $channel $line
  close $channel
}
file delete $report_file

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_stage global_placement

# Repair buffers land on the Steiner trees, some over macros and
# partitions, where legalizing alone moved them tens of microns and cost
# the top some 190 ps. An incremental timed placement spreads them first.
repair_design
global_placement -incremental -timing_driven -density $place_density

# Chains are stitched by location once the cells have their places, so
# that scan wires do not pull the placement, and repaired before legalizing.
source $flow_dir/scan_stitch.tcl
repair_design

# scan_en is held by case analysis in function mode, which hides its tree
# from repair; its slew and fanout are repaired with the hold lifted. The
# wires are estimated again first, because the estimate leaves out nets
# held constant: the top's scan enable nets read 79 ps at the loader's SE
# pins without their wires and 476 ps with them.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
report_stage legalized

# figures
set channel [open $report_file a]
puts $channel "clock period [get_property [get_clocks clk] period] ps"
close $channel
report_design_area >> $report_file
report_cell_usage >> $report_file
report_checks -corner ss -path_delay max -group_path_count 10 -format end >> $report_file
report_checks -corner ss -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $report_file

check_placement

# summary: slack by stage, then cells and area as placed
set cells 0
set cell_area 0.0
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set channel [open $out_dir/place_summary.txt w]
puts $channel [exec grep -E "wns_ss_ps|clock period" $report_file]
puts $channel [format "cells %d (%.1f um2), taps %d, macros %.1f um2" $cells $cell_area $taps [macro_area]]
puts $channel [exec grep -E "^Design area" $report_file]
close $channel

# Timing views of a partition for the top's placement. Written from one
# session with both corners loaded, the fast view carries slow clock-to-output
# times, so it serves the top's setup estimates and not its hold.
if {$level ne "top"} {
  foreach corner {ss ff} {
    write_timing_model -corner $corner $out_dir/$::env(FLOW_TOP)_$corner.lib
  }
}

# the SRAM enables against the timing ECO's clock
set CLK_PERIOD 943
read_sdc $::env(FLOW_SDC)
sram_gate_lead $sram_gate_lead_ps
set gates [dict keys [sram_clock_gates [ord::get_db_block]]]
if {[llength $gates]} {
  set channel [open $report_file a]
  puts $channel "sram enables at 943 ps, ss, gate clocks $sram_gate_lead_ps ps ahead"
  foreach gate $gates {
    set slack [get_property [get_pins $gate/ENA] slack_max]
    puts $channel [format "enable %s/ENA slack_ps %.1f" $gate $slack]
  }
  close $channel
  report_checks -corner ss -path_delay max -to [get_pins [lmap gate $gates {set gate $gate/ENA}]] -group_path_count 3 >> $report_file
}

write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v
