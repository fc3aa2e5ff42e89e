# Bump feed points on the M9 straps for the static drop analysis

set bump_pitch 50.0
set rail_offset 25.0
set pad_size 16.0
set points_per_pad 5

read_db $::env(SSF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# M9 straps of each rail
# The bump columns are found across the straps, so the layer must run
# vertically as it does in this kit.
set layer [[ord::get_db_tech] findLayer M9]
if {[$layer getDirection] ne "VERTICAL"} {
  puts stderr "Error: M9 is not a vertical layer"
  exit 1
}
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $straps($net)] == 0} {
    puts stderr "Error: $net has no M9 strap"
    exit 1
  }
}

# Bump grid origin
# The block must be placed in the chip so that every bump column falls
# midway between a VDD strap and its VSS neighbour. Each pad then covers
# straps of both rails, whichever rail it carries, because the strap pitch
# divides the 25 um column spacing. The columns of both rails together are
# centred on the die, and a VDD row lies on the die's centre line. We centre
# the whole array rather than one column, because a VDD column at the centre
# can push the last VSS column off the die.
set die_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
proc strap_centre {strap} {
  expr {([lindex $strap 0] + [lindex $strap 2]) / 2.0}
}
proc nearest_strap {strap_list x} {
  set best {}
  foreach strap $strap_list {
    set distance [expr {abs([strap_centre $strap] - $x)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $strap
      set best_distance $distance
    }
  }
  return $best
}
set column_spacing [expr {$bump_pitch / 2.0 * $dbu}]
set column_count [expr {int(floor(([$die xMax] - [$die xMin] - $pad_size * $dbu) / $column_spacing)) + 1}]
set first_column_x [expr {$die_x - ($column_count - 1) * $column_spacing / 2.0}]
set best_distance {}
foreach strap $straps(VDD) {
  set vdd_x [strap_centre $strap]
  set vss_x [strap_centre [nearest_strap $straps(VSS) $vdd_x]]
  set column_x [expr {($vdd_x + $vss_x) / 2.0}]
  set distance [expr {abs($column_x - $first_column_x)}]
  if {$best_distance eq {} || $distance < $best_distance} {
    set best_distance $distance
    set origin_x $column_x
  }
}
set origin(VDD) [list $origin_x $die_y]
set origin(VSS) [list [expr {$origin_x + $rail_offset * $dbu}] \
  [expr {$die_y + $rail_offset * $dbu}]]

# Feed points under each pad
set errors {}
set pitch [expr {$bump_pitch * $dbu}]
set half_pad [expr {$pad_size * $dbu / 2.0}]
foreach net {VDD VSS} {
  lassign $origin($net) origin_x origin_y
  set first_column [expr {int(ceil(([$die xMin] + $half_pad - $origin_x) / $pitch))}]
  set last_column [expr {int(floor(([$die xMax] - $half_pad - $origin_x) / $pitch))}]
  set first_row [expr {int(ceil(([$die yMin] + $half_pad - $origin_y) / $pitch))}]
  set last_row [expr {int(floor(([$die yMax] - $half_pad - $origin_y) / $pitch))}]
  set bumps($net) {}
  set point_count($net) 0
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set bump_x [expr {$origin_x + $column * $pitch}]
      set bump_y [expr {$origin_y + $row * $pitch}]
      set points {}
      foreach strap $straps($net) {
        lassign $strap strap_xmin strap_ymin strap_xmax strap_ymax
        set xmin [expr {max($strap_xmin, $bump_x - $half_pad)}]
        set xmax [expr {min($strap_xmax, $bump_x + $half_pad)}]
        set ymin [expr {max($strap_ymin, $bump_y - $half_pad)}]
        set ymax [expr {min($strap_ymax, $bump_y + $half_pad)}]
        if {$xmin >= $xmax || $ymin >= $ymax} {
          continue
        }

        # Points lie on the covered part of the strap's centre line, at the
        # middles of equal slices of the pad's span, so each is on the wire.
        set x [expr {int(round(($xmin + $xmax) / 2.0))}]
        for {set slice 0} {$slice < $points_per_pad} {incr slice} {
          set y [expr {int(round($ymin + ($slice + 0.5) * ($ymax - $ymin) / $points_per_pad))}]
          lappend points [list $x $y]
        }
      }
      set location [format "(%.3f, %.3f)" [expr {$bump_x / $dbu}] [expr {$bump_y / $dbu}]]
      if {[llength $points] == 0} {
        lappend errors "$net bump at $location covers no $net strap on M9"
        continue
      }
      lappend bumps($net) [list $location $points]
      incr point_count($net) [llength $points]
    }
  }
  if {$point_count($net) == 0} {
    lappend errors "$net gets no feed point"
  }
}

if {[llength $errors] > 0} {
  foreach message $errors {
    puts stderr "Error: $message"
  }
  exit 1
}

# Sign-off settings
# Coordinates are written in microns with as many decimals as the database
# unit needs, so every point stays exactly on its strap.
proc microns {value} {
  set text [string trimright [format %.6f [expr {$value / double($::dbu)}]] 0]
  if {[string index $text end] eq "."} {
    append text 0
  }
  return $text
}
if {[info exists ::env(SSF_POWER_TOML)]} {
  set output_path $::env(SSF_POWER_TOML)
} else {
  set output_path [file join [file dirname [info script]] .. signoff ssf_power.toml]
}
set output [open $output_path w]
puts $output "# Generated by scripts/power_sources.tcl from the power grid; do not edit by hand."
puts $output "\[power\]"
foreach net {VDD VSS} {
  set lines {}
  foreach bump $bumps($net) {
    lassign $bump location points
    set entries {}
    foreach point $points {
      lappend entries "\[\"M9\", [microns [lindex $point 0]], [microns [lindex $point 1]]\]"
    }
    lappend lines "  [join $entries {, }]"
  }
  puts $output "sources.$net = \["
  puts $output [join $lines ",\n"]
  puts $output "\]"
  puts [format "%s: %d bumps, %d feed points" $net [llength $bumps($net)] $point_count($net)]
}
close $output
