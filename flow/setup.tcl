set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_OUT)
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $out_dir
source $flow_dir/query.tcl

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
if {[info exists ::env(FLOW_BLOCK_LEFS)]} {
  foreach lef $::env(FLOW_BLOCK_LEFS) {
    read_lef $lef
  }
}

# liberty, slow and fast, or one of them
# Repair runs in a session of one corner, as sign-off and flat timing do,
# since each corner's port budgets then count from its own reference.
set lib_dir $platform_dir/lib/NLDM
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {ss ff}}]
define_corners {*}$flow_corners
foreach {corner tag} {ss SS ff FF} {
  if {$corner ni $flow_corners} {
    continue
  }
  foreach vt {RVT LVT SLVT} {
    foreach family {AO OA INVBUF SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2*.lib*] 0]
    }
  }
  # the SRAM views are typical only
  foreach master $sram_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
  set block_libs FLOW_BLOCK_LIBS_[string toupper $corner]
  if {[info exists ::env($block_libs)]} {
    foreach lib $::env($block_libs) {
      read_liberty -corner $corner $lib
    }
  }
}

# netlist
if {![info exists skip_netlist]} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(FLOW_TOP)
}
