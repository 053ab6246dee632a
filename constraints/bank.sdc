# mode and period (ps)
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set period 980
if {[info exists ::CLK_PERIOD]} {
    set period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
    set period $::env(CLK_PERIOD)
}
if {$mode eq "shift"} {
    set period 10000
}

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the srams have a typical view only
set srams [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# scan enable
if {$mode eq "func"} {
    # scan_en is held low in function mode, so the scan enables of the flops and the test pins of
    # the clock gates are timed in the shift mode alone
    set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 80 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# The layout flow may name the register that a session of one corner picks,
# so that a session with both corners loaded times that corner's hold
# against its own reference. Sign-off names none.
if {[info exists ::flow_reference(clk)]} {
    set outside [list -clock clk -reference_pin [get_pins $::flow_reference(clk)]]
}

proc budget {share patterns} {
    upvar 1 outside outside period period
    set delay [expr {round($share * $period)}]
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    # The layout flow may ask its hold repair for more than the budget at the ports, to cover the
    # move of the reference between this level's session and flat timing. Sign-off asks for none.
    set input_extra [expr {[info exists ::flow_input_hold] ? $::flow_input_hold : 0}]
    set output_extra [expr {[info exists ::flow_output_hold] ? $::flow_output_hold : 0}]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min [expr {-$input_extra}] $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min [expr {-$output_extra}] $outputs
    }
}

# lanes, configuration, events and scan: 30% of the period is left in each partition
budget 0.70 {fwd* ret* cfg_* done* err* sweep_done}
budget 0.70 {scan_en scan_in* scan_out*}

# core reset from the top's synchronizer, both edges timed like any lane input
budget 0.70 {rst_n}
set gated [get_ports -filter "direction == output" {*_ready *valid}]

# The ready and valid outputs pass an AND with rst_n. When rst_n rises, the registers behind the AND
# are still cleared at the next two edges, because they are reset by a copy of rst_n two edges later,
# so the rise has two cycles to reach these outputs. The fall may take two cycles as well, because
# every register that takes these outputs is reset by then.
set_multicycle_path -setup 2 -from [get_ports rst_n] -to $gated
# the hold check of both edges stays at the launching edge
set_multicycle_path -hold 1 -from [get_ports rst_n] -to $gated
