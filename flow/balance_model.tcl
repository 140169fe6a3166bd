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

# ----------------------------------------------------------------------------
# Macro feed
# ----------------------------------------------------------------------------

# Free point of a feed's path, given as a list of points in um from its
# driver to its load, that lies nearest the path's middle, with the
# lengths of the two halves along the path. Obstacles are boxes in um
# (macros and hard blockages, grown by a row). Empty when no point
# between a tenth and nine tenths of the path is free.
proc feed_split_point {path obstacles} {
  set lengths {0.0}
  for {set index 1} {$index < [llength $path]} {incr index} {
    lassign [lindex $path [expr {$index - 1}]] xa ya
    lassign [lindex $path $index] xb yb
    lappend lengths [expr {[lindex $lengths end] + abs($xb - $xa) + abs($yb - $ya)}]
  }
  set total [lindex $lengths end]
  if {$total <= 0.0} {
    return {}
  }
  set best ""
  for {set step 10} {$step <= 90} {incr step} {
    set along [expr {$step / 100.0 * $total}]
    set segment 1
    while {$segment < [llength $lengths] - 1 && [lindex $lengths $segment] < $along} {
      incr segment
    }
    lassign [lindex $path [expr {$segment - 1}]] xa ya
    lassign [lindex $path $segment] xb yb
    set span [expr {[lindex $lengths $segment] - [lindex $lengths [expr {$segment - 1}]]}]
    set t [expr {$span > 0.0 ? ($along - [lindex $lengths [expr {$segment - 1}]]) / $span : 0.0}]
    set x [expr {$xa + $t * ($xb - $xa)}]
    set y [expr {$ya + $t * ($yb - $ya)}]
    set free 1
    foreach box $obstacles {
      lassign $box bx0 by0 bx1 by1
      if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || abs($along - $total / 2.0) < abs([lindex $best 2] - $total / 2.0) - 1e-9)} {
      set best [list $x $y $along [expr {$total - $along}]]
    }
  }
  return $best
}

# Step at slow of a repeater that cuts a feed into two halves. The feed's
# measured wire delay goes with the square of its length, as Elmore's does,
# so the halves keep the share (a^2 + b^2) / L^2 of it, and the new
# buffer adds a stage as long as the driver's own. The driver's stage
# does not shrink, because the wire's resistance already shields it from
# most of the load. The sharper edge at the load is left out, so the
# step errs on the short side.
proc feed_split_step {wire first second buffer_delay} {
  set length [expr {$first + $second}]
  set kept [expr {($first * $first + $second * $second) / ($length * $length)}]
  return [expr {$buffer_delay - $wire * (1.0 - $kept)}]
}

# Of the candidate moves, each {kind step} with the step at the macro's
# pins, the one that advances the pins most, by at least the minimum
# gain, without carrying the offset past the window's top. Empty when
# none qualifies.
proc feed_choice {offset high min_gain moves} {
  set best ""
  foreach move $moves {
    lassign $move kind step
    if {$step > -$min_gain || $offset - $step > $high} {
      continue
    }
    if {$best eq "" || $step < [lindex $best 1]} {
      set best $move
    }
  }
  return $best
}
