# ----------------------------------------------------------------------------
# common.tcl : paths, libraries and database loading
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_ref      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build_dir    $::env(FLOW_BUILD)
set sdc_file     $::env(FLOW_SDC)

set sram_cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set dont_use   {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# ============================================================================
# Libraries
# ============================================================================

proc read_lefs {} {
  global platform_dir kit_ref sram_cells
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  foreach cell $sram_cells {
    read_lef $kit_ref/sg13g2_sram/lef/$cell.lef
  }
}

proc read_libraries {} {
  global platform_dir kit_ref sram_cells
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner slow $kit_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_liberty -corner fast $kit_ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  foreach cell $sram_cells {
    read_liberty -corner slow $kit_ref/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit_ref/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
  }
}

# ============================================================================
# Stage databases
# ============================================================================

proc load_stage {name} {
  global build_dir platform_dir dont_use
  read_libraries
  read_db $build_dir/$name.odb
  set_dont_use $dont_use
  source $platform_dir/setRC.tcl
}

proc read_constraints {} {
  global sdc_file
  read_sdc $sdc_file
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# Cells added after the grid (scan lockups, repair buffers) need the same
# supply connections, so every stage that adds cells calls this again.
proc connect_supplies {} {
  add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
  add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
  add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
  add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
  add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
  add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
  add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
  add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
  global_connect
}

# Wrapper cells are instances in the RTL. They are held while buffers are
# removed or repaired, and released again, because global_connect skips
# do-not-touch instances.
proc hold_wrappers {flag} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_cell [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}
