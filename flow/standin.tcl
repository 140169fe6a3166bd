# ----------------------------------------------------------------------------
# standin.tcl : final database without the analog pad nets
# ----------------------------------------------------------------------------

# Sign-off models sg13g2_IOPadAnalog as "assign pad = pad", so its power,
# IR and final gate-level benches do not build once the analog pads are
# joined to their bond pads. This copy drops those two nets, which carry
# no digital signal, and stands in for those checks.
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

# The bond pad nets are made by the finishing stage, so a trial database
# of an earlier stage (STANDIN_TRIAL=1) may be copied without them.
set trial [expr {[info exists ::env(STANDIN_TRIAL)] && $::env(STANDIN_TRIAL)}]

foreach name {pad_ana_s0_bond pad_ana_s1_bond} {
  set net [$block findNet $name]
  if {$net eq "NULL" && $trial} {
    continue
  }
  if {$net eq "NULL"} {
    error "standin: no net $name"
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
}

write_db $::env(STANDIN_ODB)
