add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# partition grid
# rails on M1, M5 and M6 straps; the supply pins are the M6 straps
if {$level ne "top"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins

  # Rails are doubled on M2, as the platform's grid does. A via stack on a
  # bare M1 rail has 2 nm of M2 beyond its end cuts, so the deck's 30 nm
  # corner rule (V1.S.3) applies there, and the flops' own V1 and the
  # router's pin vias in the next row stand 27 nm off (signoff-bank-1).
  # Under an M2 rail every cut has its end cap, and the rail's resistance
  # falls to two fifths.
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

  # The first strap pair stands 0.3 um inside the west end of the rows.
  # The bank's rows start beside its SRAM block, where straps counted from
  # the core edge left 4.4 um of rail before the first strap, under the
  # SRAM clock buffers, and the drop there reached 2%.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_x [tcl::mathfunc::min {*}[lmap row [[ord::get_db_block] getRows] {[$row getBBox] xMin}]]
  set strap_offset [format %.3f [expr {fmod(double($row_x) / $dbu, 5.4) + 0.3}]]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $strap_offset
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # SRAM supply pins are M4 rails across the macro, reached by M5 straps
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x64} \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

# top grid, in a file of its own that only the top's floorplan reads
if {$level eq "top"} {
  source $flow_dir/top_pdn.tcl
}

pdngen

# The rails reach the partition's edge and come out as M1 pins too: the
# top joins the partition on its M6 pins alone, so only those stay.
if {$level ne "top"} {
  foreach net {VDD VSS} {
    foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}
