# ----------------------------------------------------------------------------
# balance_model.tcl : corner model of the clock balance's moves
# ----------------------------------------------------------------------------

# A move is timed at slow and split into a cell part and a wire part, and
# each part takes its own factor at typical and fast. The cell factors
# are the buffers' delay ratios in the kit's libraries, and the wire
# factors the extraction's capacitance scaling (1.12, 1.0, 0.88) with the
# resistance unscaled. The derivation is in the backend document's clock
# balance section.
set ::balance_corners {slow typ fast}
set ::cell_factors    {1.0 0.67 0.46}
set ::wire_factors    {1.0 0.893 0.786}

# Clock branch on Metal4 and Metal5 at slow, the tree stage's figures
set ::branch_resistance 2.486
set ::branch_capacitance [expr {0.1448e-15 * 1.12}]
set ::branch_drive 500.0

# Elmore delay of a branch at slow in ns, as a cell part (the driver's
# resistance into the wire) and a wire part (the wire's own RC).
proc branch_parts {length} {
  set c $::branch_capacitance
  set drive [expr {$::branch_drive * $c * $length * 1e9}]
  set wire  [expr {0.5 * $::branch_resistance * $c * $length * $length * 1e9}]
  return [list $drive $wire]
}

# A step at slow, split, as its shift at each corner
proc corner_steps {step wire} {
  set cell [expr {$step - $wire}]
  return [lmap kc $::cell_factors kw $::wire_factors {expr {$cell * $kc + $wire * $kw}}]
}

# Longest branch whose wire part, scaled to fast, parts from the trunk's
# cells by at most the given error. Longer branches scale too differently
# between corners to be balanced at all three: run R31's bypass of a tap
# at the end of an 819 um branch was predicted at -0.216 ns and moved its
# group by -0.002, +0.019 and +0.025 ns at slow, typical and fast.
proc wire_bar {error} {
  set worst 0.0
  foreach kc $::cell_factors kw $::wire_factors {
    set worst [expr {max($worst, abs($kw - $kc))}]
  }
  set rc [expr {0.5 * $::branch_resistance * $::branch_capacitance * 1e9}]
  return [expr {sqrt($error / ($rc * $worst))}]
}

# Largest deviation over the corners after a move, with its step scaled
# by the measured gain and taken at either end of its spread.
proc move_result {devs step wire gain spread} {
  set worst 0.0
  foreach factor [list [expr {1.0 - $spread}] [expr {1.0 + $spread}]] {
    set scale [expr {$gain * $factor}]
    foreach value $devs shift [corner_steps [expr {$step * $scale}] [expr {$wire * $scale}]] {
      set worst [expr {max($worst, abs($value + $shift))}]
    }
  }
  return $worst
}

# A move may not take a corner of its group further from the mean than
# it was, beyond the tolerance, so that a round trades no corner away.
proc move_keeps_corners {devs step wire gain tolerance} {
  foreach value $devs shift [corner_steps [expr {$step * $gain}] [expr {$wire * $gain}]] {
    if {abs($value + $shift) > max(abs($value), $tolerance) + 1e-9} {
      return 0
    }
  }
  return 1
}

# Deviations after a move
proc shifted {devs step wire gain} {
  return [lmap value $devs shift [corner_steps [expr {$step * $gain}] [expr {$wire * $gain}]] {expr {$value + $shift}}]
}

# A move may leave a point driven across a branch up to the bar's length
set ::branch_error 0.020
proc branch_allowed {length} {
  return [expr {$length <= [wire_bar $::branch_error]}]
}
