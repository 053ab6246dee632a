set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set scan_en_term [$block findBTerm scan_en]
set scan_en_net [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

# Synchronizer stages stay plain flops: a scan mux ahead of a first stage
# would put logic into the crossing.
set sync_pattern {sync[^./]*[./]stage[12](\\?\[[0-9]+\\?\])?(\$[^./]*)?$}

set swapped 0
set inverted 0
set kept_sync 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN?(x[0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $sync_pattern $name]} {
    incr kept_sync
    continue
  }

  # keep the register's name on its scan twin
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  set scan_inst [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  if {$status ne "NONE"} {
    $scan_inst setLocation {*}$location
    $scan_inst setOrient $orient
    $scan_inst setPlacementStatus $status
  }
  foreach pin {CLK D QN} {
    if {[dict exists $nets $pin]} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net

  # SDFH has only QN: a flop that drove Q gets an inverter behind QN
  if {[dict exists $nets Q]} {
    set qn_net [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $qn_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q_inv]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }

  # Until the chains are stitched, each flop shifts its own output, which
  # keeps scan-in wires off the placement.
  set own_output [[$scan_inst findITerm QN] getNet]
  if {$own_output eq "NULL"} {
    set own_output [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $own_output
  }
  [$scan_inst findITerm SI] connect $own_output
  incr swapped
}
puts "scan swap: $swapped flops to SDFH, $inverted with an output inverter, $kept_sync synchronizer stages kept"
