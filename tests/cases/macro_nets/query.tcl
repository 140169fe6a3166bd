# ----------------------------------------------------------------------------
# query.tcl : nets held on one SRAM with bracketed names
# ----------------------------------------------------------------------------

source $::env(REPO)/flow/macro_nets.tcl
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(REPO)/tests/cases/macro_nets/bank.def

# The name match that the detailed route stage used before
if {[info exists ::env(MACRO_NETS_BY_NAME)]} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend names [$net getName]
      }
    }
  }
  set nets [get_nets -quiet [lsort -unique $names]]
} else {
  set nets [macro_signal_nets]
}
foreach net $nets {
  puts "held [get_full_name $net]"
}
