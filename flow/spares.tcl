# ============================================================================
# spares.tcl: spare cell clusters for metal-only ECOs
# ============================================================================

source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Cluster contents and grid
# ----------------------------------------------------------------------------

# Master, kind and count of each spare in one cluster
set mix {
  INVx2_ASAP7_75t_L   inv   2
  BUFx4_ASAP7_75t_L   buf   1
  NAND2x1_ASAP7_75t_L nand  2
  NOR2x1_ASAP7_75t_L  nor   2
  AOI21x1_ASAP7_75t_L aoi   1
  OAI21x1_ASAP7_75t_L oai   1
  AOI22x1_ASAP7_75t_L aoib  1
  XOR2x2_ASAP7_75t_L  xor   1
  SDFHx1_ASAP7_75t_L  flop  1
  TIEHIx1_ASAP7_75t_L high  1
}
set tie_master TIELOx1_ASAP7_75t_L

lassign [dict get $plan core] core_lx core_ly core_ux core_uy
lassign [dict get $plan bank_block] bank_lx bank_ly bank_ux bank_uy
set halo [dict get $plan halo]
set pitch_x $::env(SPARE_PITCH_X)
set pitch_y $::env(SPARE_PITCH_Y)
set reach $::env(SPARE_REACH)

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# ----------------------------------------------------------------------------
# Areas a cluster must stay out of
# ----------------------------------------------------------------------------

# Macros with their halos, hard keep-outs, the pass-through bands and every
# fixed cell (taps and end caps)
set blocked {}
set fixed_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [list [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
                          [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
    lappend fixed_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
                          [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]]
  }
}

proc overlaps {lx ly ux uy boxes} {
  foreach box $boxes {
    lassign $box blx bly bux buy
    if {$lx < $bux && $blx < $ux && $ly < $buy && $bly < $uy} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Row segments by their lower edge: x range and orientation
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width  [[$row getSite] getWidth]
  set row_height  [[$row getSite] getHeight]
}

proc segment {rows y lx ux} {
  if {![dict exists $rows $y]} {
    return {}
  }
  foreach segment [dict get $rows $y] {
    lassign $segment slx sux orient
    if {$lx >= $slx && $ux <= $sux} {
      return $segment
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Cluster layout
# ----------------------------------------------------------------------------

# The spares and the tie cell share two rows, widest first, each cell to the
# shorter row.
set cells {}
foreach {master kind count} $mix {
  for {set index 1} {$index <= $count} {incr index} {
    lappend cells [list $master $kind$index]
  }
}
lappend cells [list $tie_master tie]
set sized {}
foreach cell $cells {
  set width [[$db findMaster [lindex $cell 0]] getWidth]
  lappend sized [list {*}$cell $width]
}
set layout {{} {}}
set filled {0 0}
foreach cell [lsort -integer -decreasing -index 2 $sized] {
  set lane [expr {[lindex $filled 0] <= [lindex $filled 1] ? 0 : 1}]
  lset layout $lane end+1 [list {*}$cell [lindex $filled $lane]]
  lset filled $lane [expr {[lindex $filled $lane] + [lindex $cell 2]}]
}
set cluster_width [expr {max([lindex $filled 0], [lindex $filled 1])}]
set cluster_width [expr {$site_width * int(ceil(double($cluster_width) / $site_width))}]

# ----------------------------------------------------------------------------
# Grid points
# ----------------------------------------------------------------------------

# The base grid covers the core. A second grid, offset by half a pitch in
# each direction, doubles the points in the centre band between the bank
# rows and east of the bank block, where the logic is densest.
set band_ly $core_ly
set band_uy $core_uy
foreach macro [dict get $plan macros] {
  switch -glob [dict get $macro role] {
    "bank s*" { set band_ly [expr {max($band_ly, [dict get $macro y] + [dict get $macro height] + $halo)}] }
    "bank n*" { set band_uy [expr {min($band_uy, [dict get $macro y] - $halo)}] }
  }
}
set points {}
for {set x [expr {$core_lx + $pitch_x / 2.0}]} {$x < $core_ux} {set x [expr {$x + $pitch_x}]} {
  for {set y [expr {$core_ly + $pitch_y / 2.0}]} {$y < $core_uy} {set y [expr {$y + $pitch_y}]} {
    lappend points [list $x $y base]
  }
}
for {set x [expr {$core_lx + $pitch_x}]} {$x < $core_ux} {set x [expr {$x + $pitch_x}]} {
  for {set y [expr {$core_ly + $pitch_y}]} {$y < $core_uy} {set y [expr {$y + $pitch_y}]} {
    set in_band [expr {$x > $bank_lx && $x < $bank_ux && $y > $band_ly && $y < $band_uy}]
    set in_east [expr {$x > $bank_ux}]
    if {$in_band || $in_east} {
      lappend points [list $x $y dense]
    }
  }
}

# The hook is sourced inside a procedure, so the geometry is passed in.
proc legal_box {px py offsets geometry taken} {
  dict with geometry {}
  foreach offset $offsets {
    lassign $offset dx dy
    set lx [dbu [expr {$px + $dx - 0.5 * $cluster_width / [dbu 1.0]}]]
    set lx [expr {$lx - ($lx - [dbu $core_lx]) % $site_width}]
    set ly [dbu [expr {$py + $dy}]]
    set ly [expr {$ly - ($ly - [dbu $core_ly]) % $row_height}]
    set ux [expr {$lx + $cluster_width}]
    set uy [expr {$ly + 2 * $row_height}]
    set low  [segment $rows $ly $lx $ux]
    set high [segment $rows [expr {$ly + $row_height}] $lx $ux]
    if {$low eq {} || $high eq {}} continue
    if {[overlaps $lx $ly $ux $uy $blocked]} continue
    if {[overlaps $lx $ly $ux $uy $fixed_cells]} continue
    if {[overlaps $lx $ly $ux $uy $taken]} continue
    return [list $lx $ly $ux $uy [lindex $low 2] [lindex $high 2]]
  }
  return {}
}

# A strip between a macro's halo and the west or east edge of the core that
# can hold a cluster gets a point at its middle, since the grid points
# beside such a macro find their boxes on its far side (the strip west of
# context macro 0).
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set mid_y [expr {([$box yMin] + [$box yMax]) / 2.0 / [dbu 1.0]}]
  set west_gap [expr {[$box xMin] / double([dbu 1.0]) - $halo - $core_lx}]
  set east_gap [expr {$core_ux - [$box xMax] / double([dbu 1.0]) - $halo}]
  if {$west_gap >= $cluster_width / double([dbu 1.0]) && $west_gap < $pitch_x / 2.0} {
    lappend points [list [expr {$core_lx + $west_gap / 2.0}] $mid_y edge]
  }
  if {$east_gap >= $cluster_width / double([dbu 1.0]) && $east_gap < $pitch_x / 2.0} {
    lappend points [list [expr {$core_ux - $east_gap / 2.0}] $mid_y edge]
  }
}

# Each point takes the nearest legal two-row box within half a pitch: both
# rows present under it, clear of the blocked areas and fixed cells. A point
# with no such box, as in the keep-outs between the bank columns, looks as
# far as a whole pitch, because the channels beside those keep-outs are
# otherwise over the reach from every cluster.
proc box_offsets {reach_x reach_y} {
  set offsets {}
  for {set dx 0.0} {$dx <= $reach_x} {set dx [expr {$dx + 0.54}]} {
    for {set dy 0.0} {$dy <= $reach_y} {set dy [expr {$dy + 0.27}]} {
      foreach sx {1 -1} {
        foreach sy {1 -1} {
          lappend offsets [list [expr {$sx * $dx}] [expr {$sy * $dy}] [expr {hypot($dx, $dy)}]]
        }
      }
    }
  }
  return [lsort -real -index 2 $offsets]
}
set near_offsets [box_offsets [expr {$pitch_x / 2.0}] [expr {$pitch_y / 2.0}]]
set far_offsets  [box_offsets $pitch_x $pitch_y]

set geometry [dict create cluster_width $cluster_width core_lx $core_lx core_ly $core_ly \
  site_width $site_width row_height $row_height rows $rows blocked $blocked fixed_cells $fixed_cells]
set clusters {}
set dropped {}
set widened {}
foreach point $points {
  lassign $point px py grid
  set taken [lmap cluster $clusters { lindex $cluster 1 }]
  set found [legal_box $px $py $near_offsets $geometry $taken]
  if {$found eq {}} {
    set found [legal_box $px $py $far_offsets $geometry $taken]
    if {$found ne {}} {
      lappend widened [format "%.1f %.1f" $px $py]
    }
  }
  if {$found eq {}} {
    lappend dropped [format "%.1f %.1f" $px $py]
    continue
  }
  lappend clusters [list $grid [lrange $found 0 3] [lrange $found 4 5]]
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

set number 0
set created 0
foreach cluster $clusters {
  lassign $cluster grid box orients
  lassign $box lx ly
  set prefix [format "spare_c%02d" $number]
  incr number

  set net [odb::dbNet_create $block ${prefix}_low]
  foreach lane {0 1} {
    foreach cell [lindex $layout $lane] {
      lassign $cell master kind width offset
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
      $inst setOrient [lindex $orients $lane]
      $inst setLocation [expr {$lx + $offset}] [expr {$ly + $lane * $row_height}]
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {$kind eq "tie" && [$iterm isOutputSignal]} {
          $iterm connect $net
        } elseif {$kind ne "tie" && [$iterm isInputSignal]} {
          $iterm connect $net
        }
      }

      # Gates and ties are held from every repair; the flop stays free,
      # since the tree builder stops on a flop it may not touch.
      if {$kind ne "flop1"} {
        $inst setDoNotTouch 1
      }
      incr created
    }
  }
  $net setDoNotTouch 1
}
global_connect

puts [format "Spares: %d clusters (%d dense, %d at edges), %d cells, %.2f x %.2f um a cluster" \
  [llength $clusters] [llength [lsearch -all -index 0 $clusters dense]] \
  [llength [lsearch -all -index 0 $clusters edge]] $created \
  [expr {$cluster_width / double([dbu 1.0])}] [expr {2 * $row_height / double([dbu 1.0])}]]
if {[llength $widened]} {
  puts "Spares: boxes found within a whole pitch of [join $widened {, }]"
}
if {[llength $dropped]} {
  puts "Spares: no legal box near [join $dropped {, }]"
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Distance from every logic cell to the nearest cluster centre. Cells that
# global placement left in a keep-out or halo are skipped, since detailed
# placement moves them out.
set centres [lmap cluster $clusters {
  lassign [lindex $cluster 1] lx ly ux uy
  list [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]
}]
set farthest 0.0
set farthest_cell ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED}} continue
  lassign [$inst getLocation] x y
  if {[overlaps $x $y [expr {$x + 1}] [expr {$y + 1}] $blocked]} continue
  set nearest 1e12
  foreach centre $centres {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [format "%s at %.1f %.1f" [$inst getName] [expr {$x / double([dbu 1.0])}] [expr {$y / double([dbu 1.0])}]]
  }
}
set farthest [expr {$farthest / [dbu 1.0]}]
puts [format "Spares: every logic cell within %.1f um of a cluster (farthest %s)" $farthest $farthest_cell]
if {$farthest > $reach} {
  error [format "spares: %s is %.1f um from a cluster, over %.1f um" $farthest_cell $farthest $reach]
}
