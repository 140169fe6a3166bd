# ----------------------------------------------------------------------------
# corners.tcl : single-corner sessions for the views and the ECO's probes
# ----------------------------------------------------------------------------

# One corner per session, for views and for checks whose forwarded clocks
# would mix corners: standard cells, pads and SRAMs of that corner.
set corners {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

proc read_corner {name} {
  global corners kit_ref sram_cells
  lassign [dict get $corners $name] cells pads srams
  set ::env(FLOW_CORNER_ROLE) [dict get {slow slow typ typical fast fast} $name]
  define_corners $name
  read_liberty $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  read_liberty $kit_ref/sg13g2_io/lib/sg13g2_io_$pads.lib
  foreach cell $sram_cells {
    read_liberty $kit_ref/sg13g2_sram/lib/${cell}_$srams.lib
  }
  return $cells
}
