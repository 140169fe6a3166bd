# ----------------------------------------------------------------------------
# corners.tcl : single-corner sessions for the views and the ECO's probes
# ----------------------------------------------------------------------------

# One corner per session, for views and for checks whose forwarded clocks
# would mix corners: standard cells, pads and SRAMs of that corner.
#
# The standard cells' Liberty is the platform's, which the flow's other
# sessions and sign-off read (revision 0.1.3). The kit's copy under
# libs.ref is a later revision (0.1.4) with other capacitances and delays:
# on run R26's database the ECO's judge read u_cpl.ahead_word[15] at
# -0.014 ns in func at slow with the kit's copy, and +0.095 ns, as
# sign-off does, with the platform's, on the same SPEF.
set corners {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

proc read_corner {name} {
  global corners kit_ref platform_dir sram_cells
  lassign [dict get $corners $name] cells pads srams
  set ::env(FLOW_CORNER_ROLE) [dict get {slow slow typ typical fast fast} $name]
  define_corners $name
  read_liberty $platform_dir/lib/sg13g2_stdcell_$cells.lib
  read_liberty $kit_ref/sg13g2_io/lib/sg13g2_io_$pads.lib
  foreach cell $sram_cells {
    read_liberty $kit_ref/sg13g2_sram/lib/${cell}_$srams.lib
  }
  return $cells
}

# Sign-off times with on-chip variation, recovery and removal checks and
# gated clock checks. A session that judges timing as sign-off does turns
# them on after its constraints.
proc signoff_analysis {} {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}
