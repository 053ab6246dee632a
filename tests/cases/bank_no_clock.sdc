# deliberately defines no clock, so that every endpoint is unconstrained
set_load 10 [all_outputs]
