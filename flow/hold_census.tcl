set corner $::env(CENSUS_CORNER)
set database $::env(CENSUS_DB)
set spef $::env(CENSUS_SPEF)
set sdc $::env(CENSUS_SDC)
set out_file $::env(CENSUS_FILE)
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

proc census_fail {message} {
  puts stderr "HOLD CENSUS FAIL: $message"
  exit 1
}

# every input must be there, or the census would time a partial design
set block_lefs [expr {[info exists ::env(FLOW_BLOCK_LEFS)] ? $::env(FLOW_BLOCK_LEFS) : {}}]
set block_libs [expr {[info exists ::env(FLOW_BLOCK_LIBS)] ? $::env(FLOW_BLOCK_LIBS) : {}}]
set cell_table [expr {[info exists ::env(CENSUS_CELLS)] ? $::env(CENSUS_CELLS) : ""}]
foreach file [list $database $spef $sdc {*}$block_lefs {*}$block_libs {*}$cell_table] {
  if {![file isfile $file] || [file size $file] == 0} {
    census_fail "missing or empty $file"
  }
}
if {$corner ni {ss ff}} {
  census_fail "corner $corner is neither ss nor ff"
}
file mkdir [file dirname $out_file]

# technology and cells
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_masters {fakeregfile_128x64 fakeram_256x64}
foreach master $sram_masters {
  read_lef $lef_dir/$master.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

# liberty of this corner alone
set lib_dir $platform_dir/lib/NLDM
set tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach family {AO OA INVBUF SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2*.lib*] 0]
  }
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}
foreach lib $block_libs {
  read_liberty $lib
}

# routed database, constraints and parasitics
read_db $database
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
set CLK_PERIOD $::env(CENSUS_PERIOD)
read_sdc $sdc
read_spef $spef

# worst hold slack of each end, in function mode and with scan_en free
set census_limit 1000
proc hold_slacks {ends} {
  upvar #0 census_limit census_limit
  with_output_to_variable text {report_checks -path_delay min -format end -slack_max $census_limit \
    -group_path_count 1000000 -endpoint_path_count 1}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \((\S+)\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> pin cell slack]} {
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
  }
  return $ends
}

set hold [hold_slacks {}]
set function_ends [dict size $hold]
unset_case_analysis [get_ports scan_en]
set hold [hold_slacks $hold]
set_case_analysis 0 [get_ports scan_en]
if {$function_ends == 0} {
  census_fail "no hold end reported at $corner"
}

set from_inputs {}
foreach pin [get_fanout -from [all_inputs] -endpoints_only] {
  dict set from_inputs [get_full_name $pin] 1
}

set channel [open $out_file.part w]
puts $channel [list census $corner $CLK_PERIOD [file normalize $database] [file normalize $spef]]
dict for {pin slack} $hold {
  puts $channel [list hold $pin $slack [dict exists $from_inputs $pin]]
}

# the hold cells: their early delay, their ends, and the walk back from every end
if {$cell_table ne ""} {
  set hold_cells {}
  set table [open $cell_table]
  gets $table header
  while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] < 5} {
      census_fail "$cell_table: line not parsed: $line"
    }
    dict set hold_cells [lindex $fields 0] 1
  }
  close $table
  if {![dict size $hold_cells]} {
    census_fail "$cell_table holds no cells"
  }

  set block [ord::get_db_block]
  proc early_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    return [regexp -all -inline {[rf] (-?[0-9.]+):} $text]
  }
  dict for {name flag} $hold_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      census_fail "$name of $cell_table is not in $database"
    }
    set delay 0.0
    set input [get_pins -quiet $name/A]
    set output [get_pins -quiet $name/Y]
    if {![llength $input] || ![llength $output]} {
      census_fail "$name ([[$inst getMaster] getName]) has no A or Y pin"
    }
    foreach {match start} [early_arrival $input] {match end} [early_arrival $output] {
      if {$start ne "" && $end ne ""} {
        set delay [expr {max($delay, $end - $start)}]
      }
    }
    set drives_port [llength [[[$inst findITerm Y] getNet] getBTerms]]
    set ends {}
    foreach end [get_fanout -from $output -endpoints_only] {
      lappend ends [get_full_name $end]
    }
    puts $channel [list cell $name [format %.3f $delay] $drives_port $ends]
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return NULL
  }
  set walked 0
  dict for {pin slack} $hold {
    if {[string first / $pin] < 0} {
      set net [[$block findBTerm $pin] getNet]
    } else {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        census_fail "end $pin is not in $database"
      }
      set net [$iterm getNet]
    }
    set chain {}
    while {$net ne "NULL"} {
      set inst [driver_of $net]
      if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      if {[dict exists $hold_cells [$inst getName]]} {
        lappend chain [$inst getName]
      }
      set net [[$inst findITerm A] getNet]
    }
    if {[llength $chain]} {
      puts $channel [list walk $pin $chain]
      incr walked
    }
  }
  puts "census at $corner: [dict size $hold_cells] hold cells, $walked ends with hold cells in front"
}
close $channel
file rename -force $out_file.part $out_file
puts "census at $corner, $CLK_PERIOD ps: [dict size $hold] hold ends ($function_ends in function mode)"
