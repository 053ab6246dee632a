set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lef_dir $platform_dir/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat [glob $lef_dir/fakeregfile_128x64.lef $lef_dir/fakeram_256x64.lef] $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# signal and clock wires over the macros; supply nets and fill left out
set options {}
foreach group {Nets/Power Nets/Ground "Instances/Physical/Fill cell"} {
  lappend options -display_option [list $group false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)
