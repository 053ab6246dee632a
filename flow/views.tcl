set level $::env(FLOW_LEVEL)
set top $::env(FLOW_TOP)
set layout_dir $::env(FLOW_LAYOUT)
set out_dir $::env(FLOW_OUT)
set corner $::env(FLOW_CORNER)
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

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
set block_lefs [expr {[info exists ::env(FLOW_BLOCK_LEFS)] ? $::env(FLOW_BLOCK_LEFS) : {}}]
foreach lef $block_lefs {
  read_lef $lef
}

# Liberty of one corner only
# With two corners in one session the fast view takes the slow corner's
# clock-to-output times, which would hide hold misses at the top.
set lib_dir $platform_dir/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach family {AO OA INVBUF SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2*.lib*] 0]
  }
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}
foreach lef $block_lefs {
  read_liberty [file rootname $lef]_$corner.lib
}

read_db $layout_dir/final.odb
source $platform_dir/setRC.tcl

# constraints without the port drivers
# A driving cell at the clock port would be counted into every arc of the
# view, and the top would then read hold from the block some 25 ps better
# than the flat netlist has it.
set sdc_in [open $::env(FLOW_SDC)]
set sdc_out [open $out_dir/$top.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
# the revision's clock: 0.943 ns, or the speed grade's 0.909 ns
set CLK_PERIOD [expr {[info exists ::env(FLOW_PERIOD_PS)] ? $::env(FLOW_PERIOD_PS) : 943}]
read_sdc $out_dir/$top.sdc
read_spef $layout_dir/final.spef

write_timing_model -library_name ${top}_$corner $out_dir/${top}_$corner.lib

# abstract, netlist and parasitics once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef.bloated

  # The obstructions are bloated past the outline, which shuts in every pin
  # on the edge: the top's router then shorts each wire into a pin with the
  # obstruction (some 7,000 markers on the router's north and south edges).
  # They are clipped to the outline, so a wire reaches the pin from outside,
  # and the router keeps its spacing from the obstruction's edge as from metal.
  # The metal that the layout draws past the outline (the supply rails on the
  # outline's rows, and the via stacks and straps on them) is added to the
  # obstructions afterwards from the GDS, by scripts/abstract_overhang.py.
  set die [[ord::get_db_block] getDieArea]
  set width [expr {double([$die dx]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set height [expr {double([$die dy]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set lef_in [open $out_dir/$top.lef.bloated]
  set lef_out [open $out_dir/$top.lef w]
  set in_obstruction 0
  foreach line [split [read $lef_in] "\n"] {
    if {[string trim $line] eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && [string trim $line] eq "END"} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x0 y0 x1 y1]} {
      set line [format "%s%.3f %.3f %.3f %.3f ;" $head [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] \
        [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    }
    puts $lef_out $line
  }
  close $lef_in
  close $lef_out
  file delete $out_dir/$top.lef.bloated
  file copy -force $layout_dir/final.v $out_dir/$top.v
  file copy -force $layout_dir/final.spef $out_dir/$top.spef
}

# mean clock arrival at the registers, for the top's tree
source /opt/signoff/sdc.tcl
set latencies [dict get [::clock_arrival::sinks clk] [lindex [dict keys [::clock_arrival::sinks clk]] 0]]
set channel [open $out_dir/insertion_$corner.txt w]
puts $channel [format "%.1f" [::clock_arrival::mean $latencies]]
close $channel
