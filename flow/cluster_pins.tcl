# pin order of a cluster port, west to east on the north and south edges
proc cluster_pin_order {cluster} {
  set names [list cluster${cluster}_in_valid cluster${cluster}_in_ready]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "cluster${cluster}_in_data\[$bit\]"
  }
  lappend names cluster${cluster}_out_credit cluster${cluster}_out_valid
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "cluster${cluster}_out_data\[$bit\]"
  }
  return $names
}
