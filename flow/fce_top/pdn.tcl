add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap pairs, offsets from the core's lower left corner
# the M5 straps keep the partitions' 5.4 um pitch and phase, which keeps the
# lanes' south pins clear of them; a few of the order partition's north pins
# still fall under a strap, and the router reaches them by a detour
set straps {
  M5 {axis x width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {axis y width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
  M7 {axis x width 0.544 spacing 0.32 pitch 5.4 offset 2.0}
}
# M7 at 5.4 um: at 10.8 um the order partition's supply entered its M6 pins
# up to 5.2 um from the nearest M7 strap, and the top's drop read 1.01% (VDD)
# and 1.04% (VSS) at its pins against the 1% share

proc strap_options {strap} {
  return [list -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch]]
}

# standard cells, and M7 over the whole die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options [dict get $straps M5]] \
  -offset [dict get $straps M5 offset]
add_pdn_stripe -grid core -layer M6 {*}[strap_options [dict get $straps M6]] \
  -offset [dict get $straps M6 offset]
add_pdn_stripe -grid core -layer M7 {*}[strap_options [dict get $straps M7]] \
  -offset [dict get $straps M7 offset] -extend_to_boundary

# blocks of rows
# rows of one extent, stacked without a break, make one block (a strip, the
# channel, a gap beside a lane or the top's own region)
set block [ord::get_db_block]
set core [$block getCoreArea]
set extents {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend extents [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set areas {}
dict for {extent spans} $extents {
  set spans [lsort -integer -index 0 $spans]
  lassign [lindex $spans 0] bottom top
  foreach span [lrange $spans 1 end] {
    if {[lindex $span 0] > $top} {
      lappend areas [list {*}$extent $bottom $top]
      set bottom [lindex $span 0]
    }
    set top [lindex $span 1]
  }
  lappend areas [list {*}$extent $bottom $top]
}

# a pair of every strap layer inside every block
# a block narrower than a pitch can fall between the regular pairs, and its
# rails then reach M7 only through the next block. Such a block gets one more
# pair, clear of the others. It runs the length of the core, and an extra M5
# pair can end under a partition's edge pins, which the regular phase avoids.
set added [dict create M5 {} M6 {} M7 {}]
foreach area $areas {
  lassign $area x_min x_max y_min y_max
  dict for {layer strap} $straps {
    if {[dict get $strap axis] eq "x"} {
      lassign [list $x_min $x_max [$core xMin]] low high origin
    } else {
      lassign [list $y_min $y_max [$core yMin]] low high origin
    }
    set width [ord::microns_to_dbu [dict get $strap width]]
    set spacing [ord::microns_to_dbu [dict get $strap spacing]]
    set pitch [ord::microns_to_dbu [dict get $strap pitch]]
    set length [expr {2 * $width + $spacing}]
    set first [expr {$origin + [ord::microns_to_dbu [dict get $strap offset]] - $width / 2}]

    # pairs near the block, regular and added
    set starts [dict get $added $layer]
    set index [expr {($low - $first - $length - $spacing) / $pitch - 1}]
    for {} {$first + $index * $pitch <= $high + $spacing} {incr index} {
      lappend starts [expr {$first + $index * $pitch}]
    }
    set inside 0
    foreach start $starts {
      if {$start >= $low && $start + $length <= $high} {
        set inside 1
      }
    }
    if {$inside} {
      continue
    }

    # the free place nearest the middle of the block
    set middle [expr {($low + $high - $length) / 2}]
    set candidates [list $middle]
    foreach start $starts {
      lappend candidates [expr {$start - $spacing - $length}] [expr {$start + $length + $spacing}]
    }
    set best {}
    foreach candidate $candidates {
      if {$candidate < $low || $candidate + $length > $high} {
        continue
      }
      set clear 1
      foreach start $starts {
        if {$candidate < $start + $length + $spacing && $start < $candidate + $length + $spacing} {
          set clear 0
        }
      }
      if {$clear && ($best eq {} || abs($candidate - $middle) < abs($best - $middle))} {
        set best $candidate
      }
    }
    set rows "([ord::dbu_to_microns $x_min], [ord::dbu_to_microns $y_min]) to\
      ([ord::dbu_to_microns $x_max], [ord::dbu_to_microns $y_max])"
    if {$best eq {}} {
      utl::error FLW 975 "grid: no room for an $layer pair in the rows from $rows"
    }
    dict lappend added $layer $best
    set centre [expr {$best + $width / 2}]
    utl::info FLW 976 "grid: extra $layer pair from [dict get $strap axis] =\
      [ord::dbu_to_microns $centre] um, for the rows from $rows"
    add_pdn_stripe -grid core -layer $layer {*}[strap_options $strap] \
      -offset [ord::dbu_to_microns [expr {$centre - $origin}]] -number_of_straps 1
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart, under the deck's 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# partitions: their supply pins are their M6 straps, joined to the M7 straps
# above them
# the core grid stops at half the rows' halo from each partition. At the full
# halo its straps ended on the outermost rail of each strip and of the channel,
# pdngen made no vias on those rails, and they were fed from up to 81 um away.
set halo_x [expr {$::env(MACRO_ROWS_HALO_X) / 2.0}]
set halo_y [expr {$::env(MACRO_ROWS_HALO_Y) / 2.0}]
define_pdn_grid -name partitions -macro -cells {fce_lane fce_order} -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
