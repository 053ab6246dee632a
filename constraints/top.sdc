# mode and periods (ps)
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
set apb_period 10000

# clk and pclk
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk pclk}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the srams, inside the banks, have a typical view only
set srams [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
if {[llength $srams]} {
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late 1.10 -cell_delay $srams
}

# scan enable
if {$mode eq "func"} {
    # scan_en is held low in function mode, so the scan enables of the flops and the test pins of
    # the clock gates are timed in the shift mode alone
    set_case_analysis 0 [get_ports scan_en]
}

# tied router outputs
# The router ties the lane numbers of its forward words, the final flag of its cluster words and the
# reserved bit. Its timing view has no arc to those pins, so their values are given here.
set_case_analysis 0 [get_pins {u_router/fwd*_data[63] u_router/cluster*_out_data[63] u_router/link_out_data[63]}]
set_case_analysis 1 [get_pins {u_router/cluster*_out_data[62]}]
foreach lane {0 1 2 3 4 5 6 7} {
    foreach bit {0 1 2} {
        set_case_analysis [expr {($lane >> $bit) & 1}] [get_pins "u_router/fwd${lane}_data\[$bit\]"]
    }
}

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 80 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside(clk) [at_mean_arrival clk]
set outside(pclk) [at_mean_arrival pclk]
# The layout flow may name the registers that a session of one corner
# picks, so that a session with both corners loaded times that corner's
# hold against its own references. Sign-off names none.
foreach clock {clk pclk} {
    if {[info exists ::flow_reference($clock)]} {
        set outside($clock) [list -clock $clock -reference_pin [get_pins $::flow_reference($clock)]]
    }
}

proc budget {clock share patterns {add {}}} {
    upvar 1 outside outside
    set period [get_property [get_clocks $clock] period]
    set delay [expr {round($share * $period)}]
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    # The layout flow may ask its hold repair for more than the budget at the ports, to cover the
    # move of the reference between this level's session and flat timing. Sign-off asks for none.
    set input_extra [expr {[info exists ::flow_input_hold] ? $::flow_input_hold : 0}]
    set output_extra [expr {[info exists ::flow_output_hold] ? $::flow_output_hold : 0}]
    if {[llength $inputs]} {
        set_input_delay {*}$outside($clock) -max $delay {*}$add $inputs
        set_input_delay {*}$outside($clock) -min [expr {-$input_extra}] {*}$add $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside($clock) -max $delay {*}$add $outputs
        set_output_delay {*}$outside($clock) -min [expr {-$output_extra}] {*}$add $outputs
    }
}

# In shift mode every port has half of the 10 ns period.
set function [expr {$mode eq "func"}]

# clusters and link
budget clk [expr {$function ? 0.40 : 0.50}] {cluster*}
budget clk 0.50 {link_*}

# step and status
budget clk [expr {$function ? 0.45 : 0.50}] {step_* status_*}

# apb
budget pclk 0.50 {apb_*}

# scan: chains 0 to 7 are clk flops, chain 8 the pclk flops
budget clk 0.50 {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
budget clk 0.50 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
budget pclk 0.50 {scan_in[8] scan_out[8]}
budget pclk 0.50 {scan_en} -add_delay

# The scan flops' library times SI for setup whatever scan_en holds, and in function mode no chain is
# captured, so setup along the chains is cut there and timed in shift mode. Hold stays timed in both.
if {$mode eq "func"} {
    set chain_inputs [get_pins -quiet {*/SI u_router/scan_in* u_bank*/scan_in*}]
    if {[llength $chain_inputs]} {
        set_false_path -setup -to $chain_inputs
    }
    set_false_path -setup -to [get_ports scan_out*]
}

# clock domain crossing
# clk and pclk are asynchronous. Every signal that crosses enters a two-flop synchronizer or is
# held stable while a synchronized control qualifies it, so only its delay is bounded, to one
# clk period, and it has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# resets
# rst_n and presetn are asynchronous and reach only the first stages of the reset synchronizers,
# so each has a bound and no hold check. rst_n crosses the die to the link pins' own synchronizer
# and has a whole period, since the two may assert and release a cycle apart in any case. presetn has half
# of its period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
set_max_delay -ignore_clock_latency -from [get_ports presetn] [expr {round(0.5 * $apb_period)}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# core reset through the banks
# The banks' ready and valid outputs pass an AND with their rst_n, and the registers behind it stay
# cleared for two edges after rst_n rises, so the release has two cycles through those outputs. The
# fall may take two cycles as well, since the router, the loader and the step and drop counters that
# take those outputs are reset by then.
set reset_pins [get_pins -quiet {u_bank*/rst_n}]
set gated_pins [get_pins -quiet {u_bank*/cfg_ready u_bank*/cfg_rvalid u_bank*/ret*_valid
    u_bank*/done*_valid u_bank*/err*_valid}]
if {[llength $reset_pins] && [llength $gated_pins]} {
    set_multicycle_path -setup 2 -through $reset_pins -through $gated_pins
    # the hold check of both edges stays at the launching edge
    set_multicycle_path -hold 1 -through $reset_pins -through $gated_pins
}
