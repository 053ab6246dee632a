# the timing ECO's clock is given to the constraints as CLK_PERIOD
if {[info exists ::env(FLOW_PERIOD_PS)]} {
  set CLK_PERIOD $::env(FLOW_PERIOD_PS)
}
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

# the platform gives the thick power layers no resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform's narrow and pass-gate cells stay barred, and SLVT is left
# to the timing ECO, which may swap threshold within the 25% cap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4_ASAP7_75t_*}
