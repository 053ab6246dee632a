proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER ss]
set out_dir [setting FLAT_OUT build/signoff/flat]/${mode}_$corner
set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set estimate_wires [setting FLAT_ESTIMATE 0]
set spread_limit_ps [setting FLAT_SPREAD_PS 50]
set_thread_count [setting FLOW_THREADS 4]
file mkdir $out_dir
set summary_file $out_dir/summary.txt
file delete $summary_file

set failures {}
set notes {}
proc summary_line {line} {
  puts $line
  set channel [open $::summary_file a]
  puts $channel $line
  close $channel
}
proc fail {message} {
  lappend ::failures $message
  summary_line "FAIL $message"
}
proc finish {} {
  foreach note $::notes {
    summary_line "note: $note"
  }
  if {[llength $::failures]} {
    summary_line "FLAT TIMING FAIL $::mode $::corner ([llength $::failures] failures)"
    exit 1
  }
  summary_line "FLAT TIMING PASS $::mode $::corner"
  exit 0
}

# inputs
set partitions {u_bank0 bank u_bank1 bank u_bank2 bank u_bank3 bank u_router router}
set netlist(top) [setting FLAT_TOP_NETLIST build/top/views/nrx_top.v]
set netlist(bank) [setting FLAT_BANK_NETLIST build/bank/views/nrx_bank.v]
set netlist(router) [setting FLAT_ROUTER_NETLIST build/router/views/nrx_router.v]
set spef(top) [setting FLAT_TOP_SPEF build/top/views/nrx_top.spef]
set spef(bank) [setting FLAT_BANK_SPEF build/bank/views/nrx_bank.spef]
set spef(router) [setting FLAT_ROUTER_SPEF build/router/views/nrx_router.spef]
set sdc_file [setting FLAT_SDC constraints/top.sdc]
if {$corner ni {ss ff}} {
  fail "corner $corner is neither ss nor ff"
  finish
}
if {$mode ni {func shift}} {
  fail "mode $mode is neither func nor shift"
  finish
}
foreach file [list $netlist(top) $netlist(bank) $netlist(router) $sdc_file] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
set estimated {}
foreach level {top bank router} {
  if {![file readable $spef($level)]} {
    if {$estimate_wires} {
      lappend estimated $level
      lappend notes "no SPEF for $level ($spef($level)): its nets carry pin loads only, so its figures are estimates"
    } else {
      fail "missing $spef($level)"
    }
  }
}
if {[llength $failures]} {
  finish
}

# cells
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_masters {fakeregfile_128x64 fakeram_256x64}
foreach master $sram_masters {
  read_lef $lef_dir/$master.lef
}

# liberty of the one corner; the SRAM views are typical only
set lib_dir $platform_dir/lib/NLDM
set tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach family {AO OA INVBUF SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2*.lib*]
    if {![llength $found]} {
      fail "no $family $vt $tag Liberty in $lib_dir"
      finish
    }
    read_liberty [lindex $found 0]
  }
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

# netlists of the three levels
# The partitions come from their own netlists, never from their timing
# views, which are not read here. The hierarchy is kept for read_spef -path.
foreach level {top bank router} {
  read_verilog $netlist($level)
}
link_design -hier nrx_top

foreach {instance level} $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    fail "$instance is not linked to the netlist of $level"
  }
}
set physical_only {^(FILLER|TAPCELL|DECAP)}
set unlinked {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $physical_only $master]} {
    continue
  }
  if {![llength [get_lib_cells -quiet */$master]]} {
    lappend unlinked "[$inst getName] ($master)"
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances without a Liberty cell, such as [lrange $unlinked 0 4]"
}
if {[llength $failures]} {
  finish
}

# parasitics of each level
proc read_parasitics {} {
  upvar #0 spef spef partitions partitions estimated estimated
  if {"top" ni $estimated} {
    read_spef $spef(top)
  }
  foreach {instance level} $partitions {
    if {$level ni $estimated} {
      read_spef -path $instance $spef($level)
    }
  }
}
read_parasitics

# constraints of the mode
# The SDC sets propagated clocks once the tree is built, and measures the
# port budgets from the mean clock arrival, so it is read with wires in
# place. Port loads set after a SPEF are timed wrongly until the SPEF is
# read again.
set ::SIGNOFF_MODE $mode
if {[info exists ::env(CLK_PERIOD)]} {
  set ::CLK_PERIOD $::env(CLK_PERIOD)
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_parasitics

# annotation
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set channel [open $out_dir/annotation.txt w]
puts $channel $annotation
close $channel

# Drivers without loads (unused SRAM outputs, the carry outputs of adders)
# need no wires. With a level's wires estimated, a net that reaches into
# it is only partly annotated, so those are not counted either.
set unannotated {}
set partial 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[string match "Found * partially *" $name]} {
    set partial 1
  }
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set level top
  foreach {instance partition} $partitions {
    if {[string match $instance/* $name]} {
      set level $partition
    }
  }
  if {$level in $estimated || ($partial && [llength $estimated])} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    continue
  }
  lappend unannotated $name
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "annotation report not parsed, see $out_dir/annotation.txt"
} elseif {[llength $unannotated]} {
  fail "[llength $unannotated] loaded drivers without extracted parasitics, such as [lrange $unannotated 0 4]"
}

# slack
set period_ps [get_property [get_clocks clk] period]
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    fail "slack not parsed or nothing timed ($setup_wns, $setup_tns, $hold_wns)"
    finish
  }
}
summary_line [format "flat %-5s %s  period_ps %4.0f  setup_wns_ps %7.1f  setup_tns_ps %9.1f  hold_wns_ps %7.1f" \
  $mode $corner $period_ps $setup_wns $setup_tns $hold_wns]
if {$setup_wns < 0} {
  fail [format "setup slack %.1f ps in $mode at $corner" $setup_wns]
}
if {$hold_wns < 0} {
  fail [format "hold slack %.1f ps in $mode at $corner" $hold_wns]
}

set report_file $out_dir/paths.txt
report_checks -path_delay max -group_path_count 20 -format end > $report_file
report_checks -path_delay min -group_path_count 20 -format end >> $report_file
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $report_file
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} >> $report_file

# hold ends under 40 ps, each with its worst slack, to compare with every
# level's own timing
if {[setting FLAT_HOLD_ENDS 0] eq "1"} {
  report_checks -path_delay min -format end -slack_max 40 -group_path_count 1000000 \
    -endpoint_path_count 1 > $out_dir/hold_ends.txt
}

# hold at the ends that each ECO round touched, as the round listed them in
# its level's names (FLAT_TOUCHED: LEVEL:ROUND:FILE ...); a partition's
# ends are read in every placement of it
foreach entry [setting FLAT_TOUCHED ""] {
  lassign [split $entry :] level round file
  if {![file isfile $file]} {
    fail "no list of touched ends $file for $level round $round"
    continue
  }
  set channel [open $file]
  set names [lsearch -all -inline -not [split [read $channel] "\n"] ""]
  close $channel
  set prefixes {}
  if {$level eq "top"} {
    set prefixes {""}
  } else {
    foreach {instance partition} $partitions {
      if {$partition eq $level} {
        lappend prefixes $instance/
      }
    }
  }
  set pins {}
  set missing 0
  foreach name $names {
    foreach prefix $prefixes {
      set pin [get_pins -quiet $prefix$name]
      if {![llength $pin] && $prefix eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {[llength $pin]} {
        lappend pins {*}$pin
      } else {
        incr missing
      }
    }
  }
  if {$missing} {
    fail "$missing touched ends of $level round $round not found in the flat netlist"
  }
  if {![llength $pins]} {
    summary_line [format "touched %-6s round %s  ends 0" $level $round]
    continue
  }
  set worst [find_timing_paths -path_delay [expr {$corner eq "ff" ? "min" : "max"}] -to $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    fail "no timed path to the touched ends of $level round $round"
    continue
  }
  set path [lindex $worst 0]
  summary_line [format "touched %-6s round %s  ends %d  worst_%s_ps %7.2f  at %s" $level $round [llength $pins] \
    [expr {$corner eq "ff" ? "hold" : "setup"}] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# port budgets and the register they count from
# A port's figure moves with the register that a session picks near the
# mean arrival, and with the clock path that it shares with the launch
# (the reconvergence credit), so both are listed for the worst ports.
write_sdc $out_dir/constraints.sdc
set channel [open $out_dir/constraints.sdc]
set written [read $channel]
close $channel
foreach clock {clk pclk} {
  set pattern [format {set_output_delay [^\n]*-clock \[get_clocks \{%s\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
  if {![regexp $pattern $written -> reference]} {
    fail "no reference pin of $clock in the constraints as read, see $out_dir/constraints.sdc"
    continue
  }
  with_output_to_variable text {report_arrival -digits 3 [get_pins $reference]}
  if {![regexp [format {\(%s \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $clock] $text -> early late]} {
    fail "no $clock arrival at the reference $reference"
    continue
  }
  summary_line [format "reference %-4s %s  arrival_ps %.2f" $clock $reference [expr {($early + $late) / 2.0}]]
}
proc port_ends {kind args} {
  with_output_to_variable text {report_checks -path_delay $kind -format end -group_path_count 5 \
    -endpoint_path_count 1 {*}$args}
  set ends {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \((\S+)\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> pin cell slack]} {
      lappend ends $pin $slack
    }
  }
  return $ends
}
foreach kind {max min} {
  set check [expr {$kind eq "max" ? "setup" : "hold"}]
  foreach {from ends} [list output [port_ends $kind -to [all_outputs]] input [port_ends $kind -from [all_inputs]]] {
    foreach {pin slack} $ends {
      set through [expr {$from eq "output" ? [list -to [get_ports $pin]] : [list -from [all_inputs] -to [get_pins $pin]]}]
      with_output_to_variable text {report_checks -path_delay $kind {*}$through -format full -digits 2}
      set credit 0.0
      regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit
      summary_line [format "port %-6s %-5s %-48s slack_ps %7.2f  credit_ps %6.2f" $from $check $pin $slack [expr {abs($credit)}]]
    }
  }
}

# clock arrival at the port registers
# A partition's port registers are those that its input pins reach and
# those that drive its output pins. The clock, scan enable and reset inputs
# are left out, since they reach every register. The arrivals are the same
# in both modes, so they are taken in func alone.
if {$mode ne "func"} {
  finish
}
set clock_pins {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set gated 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gated 1
    }
  }
  if {!$gated && ![get_property $cell is_macro]} {
    dict set clock_pins [get_full_name $cell] [get_full_name $pin]
  }
}

proc arrival_ps {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc arrival_group {name cells} {
  upvar #0 clock_pins clock_pins
  set times {}
  foreach cell [lsort -unique $cells] {
    if {![dict exists $clock_pins $cell]} {
      continue
    }
    set time [arrival_ps [dict get $clock_pins $cell]]
    if {$time eq ""} {
      fail "no clk arrival at [dict get $clock_pins $cell]"
      continue
    }
    lappend times $time
  }
  if {![llength $times]} {
    fail "no clk registers found for $name"
    return ""
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  summary_line [format "arrival %-10s registers %5d  mean_ps %6.1f  min_ps %6.1f  max_ps %6.1f" \
    $name [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  return $mean
}

set group_means {}
set skip_inputs {clk scan_en rst_n}
foreach {instance level} $partitions {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $instance/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {[regsub {\[.*} $port {}] in $skip_inputs} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set cells {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    set name [get_full_name $pin]
    if {[string match $instance/* $name]} {
      lappend cells [file dirname $name]
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    set name [get_full_name $pin]
    if {[string match $instance/* $name]} {
      lappend cells [file dirname $name]
    }
  }
  set mean [arrival_group $instance $cells]
  if {$mean ne ""} {
    dict set group_means $instance $mean
  }
}

set own {}
dict for {cell pin} $clock_pins {
  set inside 0
  foreach {instance level} $partitions {
    if {[string match $instance/* $cell]} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend own $cell
  }
}
set mean [arrival_group top $own]
if {$mean ne ""} {
  dict set group_means top $mean
}

if {[dict size $group_means] == 6} {
  set means [dict values $group_means]
  set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  summary_line [format "arrival spread_ps %.1f (limit %s) at %s" $spread $spread_limit_ps $corner]
  if {$spread > $spread_limit_ps} {
    fail [format "clock arrival spread %.1f ps over %s ps between the port registers and the top's registers" \
      $spread $spread_limit_ps]
  }
}
if {[llength $estimated]} {
  fail "wires of [join $estimated {, }] are estimated, so this is no sign-off result"
}
finish
