# A bank as placed, with every SRAM clock pin moved from its gate onto clk,
# as the SRAMs were clocked before they had gates. The tree stage must stop
# on it.
set skip_netlist 1
source [file join [file dirname [info script]] ../../flow/setup.tcl]
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set clock [$block findNet clk]
set moved 0
foreach inst [$block getInsts] {
  set pins [dict get {fakeregfile_128x64 {rclk wclk} fakeram_256x64 {clk} other {}} \
    [expr {[[$inst getMaster] getName] in {fakeregfile_128x64 fakeram_256x64} ? [[$inst getMaster] getName] : "other"}]]
  foreach name $pins {
    set iterm [$inst findITerm $name]
    $iterm disconnect
    $iterm connect $clock
    incr moved
  }
}
if {$moved == 0} {
  error "no SRAM clock pin found in $::env(FAULT_SOURCE)"
}
puts "moved $moved SRAM clock pins onto clk"
write_db $out_dir/place.odb
