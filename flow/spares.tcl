# SPARE CELLS
# Sourced by place.tcl after global placement and before the scan stitch. Each cluster is one row
# segment of small gates, a scan flop and a tie cell, at the points of a square grid that lie in the
# standard-cell area, clear of the SRAMs' halos and channel and of the L's notch. The
# specification's floorplan section gives the class of fix, the mix and the pitch.
#
# Every gate input and the flop's data input are tied low. The flop takes clk and scan_en here, and
# its scan input from the stitch that follows. Gates and tie cells are dont_touch, so that repair
# leaves them as they are; the flop is not, since the tree builder connects it. Every cell is fixed.

set spare_prefix spare_
set spare_pitch 15.12
# In placement order along the row. The flop comes last, away from the tie cell.
set spare_mix {
  tie   TIELOx1_ASAP7_75t_L
  inv0  INVx2_ASAP7_75t_L
  inv1  INVx2_ASAP7_75t_L
  buf   BUFx4_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L
  nand1 NAND2x1_ASAP7_75t_L
  nor0  NOR2x1_ASAP7_75t_L
  nor1  NOR2x1_ASAP7_75t_L
  aoi   AOI21x1_ASAP7_75t_L
  oai   OAI21x1_ASAP7_75t_L
  xor   XOR2x2_ASAP7_75t_L
  flop  SDFHx1_ASAP7_75t_L
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu_per_um [$block getDbUnitsPerMicron]
proc spare_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

if {![info exists outline]} {
  set outline L
}
set spare_settings {die_width die_height core_margin macro_halo macro_slots}
if {$outline eq "L"} {
  lappend spare_settings notch_x notch_y
}
foreach name $spare_settings {
  if {![info exists $name]} {
    error "spares: the floorplan variables give no $name"
  }
}

# MASTERS
set spare_width 0
foreach {kind master_name} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set spare_master($kind) $master
  incr spare_width [$master getWidth]
}

# KEEP-OUTS
# The SRAM cluster with its halo, which holds the channel between the two columns, and the notch with
# the core margin around it.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $sram_boxes] == 0} {
  error "spares: no SRAM is placed"
}
set halo [spare_dbu $macro_halo]
set cluster_x0 [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 0}]]
set cluster_y0 [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 1}]]
set cluster_x1 [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 2}]]
set cluster_y1 [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 3}]]
set keepouts [list [list [expr {$cluster_x0 - $halo}] [expr {$cluster_y0 - $halo}] \
  [expr {$cluster_x1 + $halo}] [expr {$cluster_y1 + $halo}]]]
if {$outline eq "L"} {
  lappend keepouts [list [spare_dbu [expr {$notch_x - $core_margin}]] [spare_dbu [expr {$notch_y - $core_margin}]] \
    [spare_dbu $die_width] [spare_dbu $die_height]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# FIXED CELLS BY ROW
# Taps and end caps are fixed before placement; a cluster slides along its row off them.
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A row beside the SRAMs is cut into segments, so the one under the point is taken where there is one.
proc row_at {x y} {
  set found NULL
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} {
      if {[$box xMin] <= $x && $x < [$box xMax]} {
        return $row
      }
      if {$found eq "NULL"} {
        set found $row
      }
    }
  }
  return $found
}

# Slides a span of the cluster's width along the row, a site at a time and up to a micron either way,
# to the free start nearest the nominal one.
proc free_start {row x_nominal width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x_nominal [expr {$origin + round(double($x_nominal - $origin) / $site) * $site}]
  set reach [expr {[spare_dbu 1.0] / $site}]
  for {set step 0} {$step <= $reach} {incr step} {
    foreach x [list [expr {$x_nominal + $step * $site}] [expr {$x_nominal - $step * $site}]] {
      set span [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
      if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        continue
      }
      set clear 1
      foreach other [concat $::fixed_boxes $::keepouts] {
        if {[overlaps $span $other]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $x
      }
    }
  }
  return {}
}

# GRID
set pitch [spare_dbu $spare_pitch]
set origin [spare_dbu $core_margin]
set columns [expr {int(([spare_dbu $die_width] - 2 * $origin) / $pitch)}]
set rows [expr {int(([spare_dbu $die_height] - 2 * $origin) / $pitch)}]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "spares: clk or scan_en has no net"
}

set spare_clusters 0
set spare_cells 0
set spare_area 0
set skipped {}
for {set row_index 0} {$row_index < $rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$origin + $pitch / 2 + $column * $pitch}]
    set y [expr {$origin + $pitch / 2 + $row_index * $pitch}]
    set tag [format "c%02d_r%02d" $column $row_index]
    set row [row_at $x $y]
    if {$row eq "NULL"} {
      lappend skipped "$tag (no row)"
      continue
    }
    set start [free_start $row [expr {$x - $spare_width / 2}] $spare_width]
    if {$start eq {}} {
      lappend skipped "$tag (keep-out)"
      continue
    }
    set y_row [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set tie_net [odb::dbNet_create $block "${spare_prefix}${tag}_low"]
    set cursor $start
    foreach {kind master_name} $spare_mix {
      set master $spare_master($kind)
      set inst [odb::dbInst_create $block $master "${spare_prefix}${tag}_$kind"]
      $inst setOrient $orient
      $inst setLocation $cursor $y_row
      $inst setPlacementStatus FIRM
      incr cursor [$master getWidth]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          if {$kind eq "tie"} {
            $iterm connect $tie_net
          }
        } elseif {[$iterm isInputSignal]} {
          switch $pin {
            CLK { $iterm connect $clock_net }
            SE { $iterm connect $scan_enable }
            SI {}
            default { $iterm connect $tie_net }
          }
        }
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      incr spare_cells
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
    }
    $tie_net setDoNotTouch 1
    incr spare_clusters
  }
}
global_connect

# SUPPLIES AND REPORT
foreach inst [$block getInsts] {
  if {![string match "${spare_prefix}*" [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spares: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
set spare_area [expr {$spare_area / $dbu_per_um / $dbu_per_um}]
puts [format "spares: %d clusters of %d cells at a pitch of %.2f um, %d cells, %.1f um2" \
  $spare_clusters [expr {[llength $spare_mix] / 2}] $spare_pitch $spare_cells $spare_area]
puts "spares: grid points left out: [join $skipped {, }]"
