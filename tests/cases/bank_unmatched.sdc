source constraints/bank.sdc

# deliberately names a port that the bank does not have
set_false_path -from [get_ports port_that_does_not_exist]
