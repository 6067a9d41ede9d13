set layout_db $::env(LAYOUT_DB)
set stage $::env(PLACEMENT_STAGE)
set dump_file $::env(PLACEMENT_DUMP)
set scratch_dir $::env(PLACEMENT_SCRATCH)
if {$stage ni {place route}} {
  error "PLACEMENT_STAGE must be place or route, not $stage"
}
file mkdir $scratch_dir [file dirname $dump_file]

# READ DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $layout_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# The timing follows the stage's own script: ideal clocks and placement estimates after placement,
# the built tree and the global routes after global route.
if {$stage eq "route"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "route"} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}
set_case_analysis 0 [get_ports scan_en]

set dump [open $dump_file w]
puts $dump "database $layout_db"
puts $dump "stage $stage"

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_line {name x0 y0 x1 y1} {
  puts $::dump [format "box %s %.3f %.3f %.3f %.3f" $name [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

# CLUSTER AND CHANNEL
# The channel lies between the pin edges of the two columns. Every box below is in database units.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set srams {}
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margins {0 0 0 0}
    if {$halo ne "NULL"} {
      set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lassign $margins left bottom right top
    lappend blocked [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
      [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
  }
}
if {[llength $srams] == 0} {
  error "$layout_db holds no SRAM"
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set west_edge [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] xMin}]]
set east_edge [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] xMax}]]
set channel_x0 [tcl::mathfunc::max {*}[lmap inst $srams {
  expr {[[$inst getBBox] xMin] == $west_edge ? [[$inst getBBox] xMax] : $west_edge}
}]]
set channel_x1 [tcl::mathfunc::min {*}[lmap inst $srams {
  expr {[[$inst getBBox] xMax] == $east_edge ? [[$inst getBBox] xMin] : $east_edge}
}]]
if {$channel_x1 <= $channel_x0} {
  error "the SRAMs of $layout_db form no channel between two columns"
}
set halo [[lindex $srams 0] getHalo]
set halo_width [expr {$halo eq "NULL" ? 0 : [$halo xMax]}]
set sram_bottom [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] yMin}]]
set cluster_x0 [expr {$west_edge - $halo_width}]
set cluster_x1 [expr {$east_edge + $halo_width}]
set cluster_y0 [expr {$sram_bottom - $halo_width}]
box_line core $core_x0 $core_y0 $core_x1 $core_y1
box_line cluster $cluster_x0 $cluster_y0 $cluster_x1 $core_y1
box_line channel $channel_x0 $cluster_y0 $channel_x1 $core_y1

# REGIONS
# The lower half is cut into three equal widths. Above it, the strips beside the cluster and the
# channel between the halos. In the L the notch's keep-out counts as blocked.
set third [expr {($core_x1 - $core_x0) / 3}]
set regions [list \
  lower_west [list $core_x0 $core_y0 [expr {$core_x0 + $third}] $cluster_y0] \
  lower_middle [list [expr {$core_x0 + $third}] $core_y0 [expr {$core_x1 - $third}] $cluster_y0] \
  lower_east [list [expr {$core_x1 - $third}] $core_y0 $core_x1 $cluster_y0] \
  strip_west [list $core_x0 $cluster_y0 $cluster_x0 $core_y1] \
  channel [list [expr {$channel_x0 + $halo_width}] $cluster_y0 [expr {$channel_x1 - $halo_width}] $core_y1] \
  strip_east [list $cluster_x1 $cluster_y0 $core_x1 $core_y1]]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

# Blocked boxes may overlap (a halo and the notch), so the free area is counted on a grid cut at
# every box edge.
proc free_area {region} {
  lassign $region x0 y0 x1 y1
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach box $::blocked {
    lassign $box bx0 by0 bx1 by1
    foreach x [list $bx0 $bx1] {
      if {$x > $x0 && $x < $x1} {
        lappend xs $x
      }
    }
    foreach y [list $by0 $by1] {
      if {$y > $y0 && $y < $y1} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
      set covered 0
      foreach box $::blocked {
        if {[overlap $cell $box] == [overlap $cell $cell]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set area [expr {$area + [overlap $cell $cell]}]
      }
    }
  }
  return $area
}

# Cells with a timing view count, spares included. Taps and end caps have none. A cell across a
# region's edge counts in each region by its share. Only registers keep their unit in their names after
# synthesis, so the units of a region are given by the registers whose centre it holds.
set cell_area [dict create]
set unit_registers [dict create]
set sequential [dict create]
foreach {name region} $regions {
  dict set cell_area $name 0.0
}
set timed_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {![dict exists $timed_masters $master_name]} {
    set lib_cell [get_lib_cells -quiet */$master_name]
    dict set timed_masters $master_name [expr {$lib_cell ne ""}]
    dict set sequential $master_name [expr {$lib_cell ne "" && [get_property [lindex $lib_cell 0] is_sequential]}]
  }
  if {![dict get $timed_masters $master_name]} {
    continue
  }
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set unit ""
  if {[dict get $sequential $master_name]} {
    set unit [lindex [split [$inst getName] .] 0]
    if {![string match u_* $unit]} {
      set unit [expr {[string match spare_* $unit] ? "spares" : "top"}]
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {name region} $regions {
    set share [overlap $cell $region]
    if {$share > 0} {
      dict set cell_area $name [expr {[dict get $cell_area $name] + $share}]
    }
    lassign $region x0 y0 x1 y1
    if {$unit ne "" && $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set unit_registers $name $unit [expr {[dict exists $unit_registers $name $unit] ?
        [dict get $unit_registers $name $unit] + 1 : 1}]
    }
  }
}
set square [expr {double($dbu) * $dbu}]
foreach {name region} $regions {
  lassign $region x0 y0 x1 y1
  puts $dump [format "region %s %.3f %.3f %.3f %.3f %.1f %.1f" $name [microns $x0] [microns $y0] [microns $x1] \
    [microns $y1] [expr {[free_area $region] / $square}] [expr {[dict get $cell_area $name] / $square}]]
  set units {}
  if {[dict exists $unit_registers $name]} {
    set units [lsort -integer -decreasing -stride 2 -index 1 [dict get $unit_registers $name]]
  }
  foreach {unit count} $units {
    puts $dump "registers $name $unit $count"
  }
}

# STREAMS
# A stream bit is the net on an SRAM data pin with every net behind it through buffers and
# inverters: back to the write data register for wd_in, on to the read select for rd_out.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc repeater_tree {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[repeater_tree [$output getNet]]
      }
    }
  }
  return $nets
}

proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

set streams {}
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[string match wd_in* $pin]} {
      set root $net
      set driver [net_driver $root]
      while {$driver ne "NULL" && [is_repeater $driver]} {
        set root [[$driver findITerm A] getNet]
        set driver [net_driver $root]
      }
      set bit "write [expr {$driver eq "NULL" ? [$root getName] : [$driver getName]}]"
    } elseif {[string match rd_out* $pin]} {
      set root $net
      set bit "read [$sram getName]/$pin"
    } else {
      continue
    }
    if {![dict exists $streams $bit]} {
      dict set streams $bit [repeater_tree $root]
    }
  }
}

# Global route lengths come from the router's own measure of its guides, read back from its file.
proc measure_streams {} {
  set routed [dict create]
  if {$::stage eq "route"} {
    set all_nets {}
    dict for {bit nets} $::streams {
      lappend all_nets {*}[lmap net $nets {$net getName}]
    }
    set lengths_file $::scratch_dir/stream_lengths.txt
    file delete $lengths_file
    report_wire_length -net [lsort -unique $all_nets] -global_route -file $lengths_file
    set channel [open $lengths_file]
    foreach line [split [read $channel] \n] {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] >= 3 && [string is double -strict [lindex $fields 2]]} {
        dict set routed [lindex $fields 1] [lindex $fields 2]
      }
    }
    close $channel
  }
  dict for {bit nets} $::streams {
    lassign $bit side name
    set hpwl 0.0
    set length 0.0
    foreach net $nets {
      set hpwl [expr {$hpwl + [net_hpwl $net]}]
      if {$::stage eq "route"} {
        if {![dict exists $routed [$net getName]]} {
          error "no global route length for [$net getName]"
        }
        set length [expr {$length + [dict get $routed [$net getName]]}]
      }
    }
    puts $::dump [format "stream %s %s %d %.2f %s" $side $name [llength $nets] $hpwl \
      [expr {$::stage eq "route" ? [format %.2f $length] : "-"}]]
  }
}

# PATH GROUPS
# The worst paths to distinct endpoints, functional mode at SS. A path's length adds the distance
# from each driver to the load that the path takes.
proc pin_location {pin} {
  if {[get_property $pin is_port]} {
    set box [[$::block findBTerm [get_full_name $pin]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc path_length {path_end} {
  set length 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set location [pin_location $pin]
    if {$previous ne "" && [get_property $previous direction] eq "output"} {
      lassign [pin_location $previous] x0 y0
      lassign $location x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $pin
  }
  return [microns $length]
}

set path_count [expr {[info exists ::env(PLACEMENT_PATHS)] ? $::env(PLACEMENT_PATHS) : 5}]
# Paths into a scan input are left out. The shift mode times those.
proc group_paths {name args} {
  foreach {option objects} $args {
    if {[llength $objects] == 0} {
      puts $::dump "group $name none"
      return
    }
  }
  set paths [find_timing_paths -path_delay max -group_path_count [expr {$::path_count * 8}] \
    -endpoint_path_count 1 -sort_by_slack {*}$args]
  set rank 0
  foreach path_end $paths {
    set endpoint [get_property $path_end endpoint]
    if {[get_property $endpoint is_port] == 0 && [get_property $endpoint lib_pin_name] in {SI SE}} {
      continue
    }
    incr rank
    puts $::dump [format "path %s %d %.1f %.1f %s %s" $name $rank [get_property $path_end slack] \
      [path_length $path_end] [get_full_name [get_property $path_end startpoint]] [get_full_name $endpoint]]
    if {$rank == $::path_count} {
      break
    }
  }
  if {$rank == 0} {
    puts $::dump "group $name none"
  }
}

# An empty list of registers would leave find_timing_paths unbounded, so such a group is given as
# none, and the summary fails it.
proc registers {args} {
  return [get_cells -quiet $args]
}

proc measure_paths {} {
  puts $::dump [format "worst_slack %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $::dump [format "total_negative_slack %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  set sram_cells [get_cells [lmap inst $::srams {string map {[ \\[ ] \\]} [$inst getName]}]]
  set base [registers u_interpolator.phase_base* u_interpolator.phase_step*]
  set table [registers u_interpolator.rd_sin* u_interpolator.rd_cos*]
  set coarse [registers u_interpolator.rd_coarse* u_interpolator.rd_sin* u_interpolator.rd_cos*]
  set selected [registers u_output.lane_sin* u_output.lane_cos*]
  set unwrapped [registers u_output.phase_pipe* u_output.quadrant_pipe*]
  set products [registers u_test_rotator.*product*]
  set window [registers u_window.accumulator*]
  set residual [registers u_min_select.previous_residual*]
  group_paths all_paths
  group_paths sram_read -from $sram_cells
  group_paths sram_write -to $sram_cells
  group_paths coarse_base -to $base
  group_paths coarse_table -to $table
  group_paths coarse_lanes -from $coarse
  group_paths test_phase_table -to $products
  group_paths test_phase_select -to [concat $selected $unwrapped]
  group_paths test_phase_lanes -from $selected
  group_paths window_sums -to $window
  group_paths window_loop -from $window -to $window
  group_paths unwrap_cycle -to $residual
  group_paths unwrap_loop -from $residual -to $residual
}

# PLACEMENT
if {$stage eq "place"} {
  estimate_parasitics -placement
  measure_streams
  measure_paths
}

# GLOBAL ROUTE
# The gcell grid holds each layer's tracks and their use, blockages included, so a gcell under an
# SRAM reads full. The boxes are the channel's mouth (from 10 um below the cluster to 10 um into the
# channel, 5 um either side of the pin edges), the channel itself and the core.
if {$stage eq "route"} {
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [regexp {^M[2-7]$} [$layer getName]]} {
      lappend layers $layer
    }
  }
  set margin [expr {5 * $dbu}]
  set depth [expr {10 * $dbu}]
  set boxes [list \
    mouth [list [expr {$channel_x0 - $margin}] [expr {$cluster_y0 - $depth}] [expr {$channel_x1 + $margin}] \
      [expr {$sram_bottom + $depth}]] \
    channel [list $channel_x0 $cluster_y0 $channel_x1 $core_y1] \
    core [list $core_x0 $core_y0 $core_x1 $core_y1]]

  # The wires of a gcell are the guides that run through it on that layer, one track each. Guides of
  # a single gcell only hold vias and pins and are left out.
  proc wire_tracks {grid} {
    array unset ::wires
    foreach net [$::block getNets] {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set i0 [$grid getXIdx [$box xMin]]
        set i1 [$grid getXIdx [expr {[$box xMax] - 1}]]
        set j0 [$grid getYIdx [$box yMin]]
        set j1 [$grid getYIdx [expr {[$box yMax] - 1}]]
        if {$i0 == $i1 && $j0 == $j1} {
          continue
        }
        set layer [[$guide getLayer] getName]
        for {set i $i0} {$i <= $i1} {incr i} {
          for {set j $j0} {$j <= $j1} {incr j} {
            incr ::wires($layer,$i,$j)
          }
        }
      }
    }
  }

  proc grid_fill {layers label boxes} {
    set grid [$::block getGCellGrid]
    if {$grid eq "NULL"} {
      error "no global route grid for the $label reading"
    }
    wire_tracks $grid
    foreach {name box} $boxes {
      lassign $box x0 y0 x1 y1
      set i0 [$grid getXIdx $x0]
      set i1 [$grid getXIdx [expr {$x1 - 1}]]
      set j0 [$grid getYIdx $y0]
      set j1 [$grid getYIdx [expr {$y1 - 1}]]
      foreach layer $layers {
        set layer_name [$layer getName]
        set capacity 0.0
        set usage 0.0
        set wires 0
        set fullest 0.0
        set wire_fullest 0.0
        set over 0.0
        set cells 0
        for {set i $i0} {$i <= $i1} {incr i} {
          for {set j $j0} {$j <= $j1} {incr j} {
            set tracks [$grid getCapacity $layer $i $j]
            set used [$grid getUsage $layer $i $j]
            set wired [expr {[info exists ::wires($layer_name,$i,$j)] ? $::wires($layer_name,$i,$j) : 0}]
            incr cells
            set capacity [expr {$capacity + $tracks}]
            set usage [expr {$usage + $used}]
            incr wires $wired
            if {$tracks > 0} {
              set fullest [expr {max($fullest, double($used) / $tracks)}]
              set wire_fullest [expr {max($wire_fullest, double($wired) / $tracks)}]
            }
            if {$used > $tracks} {
              set over [expr {$over + $used - $tracks}]
            }
          }
        }
        puts $::dump [format "fill %s %s %s %d %.0f %.0f %.3f %.0f %d %.3f" $label $name $layer_name $cells \
          $capacity $usage $fullest $over $wires $wire_fullest]
      }
    }
  }

  # A database from the route stage holds its routes, which are read as they are. A database before
  # it is timed on the new route below.
  set stored 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
      set stored 1
      break
    }
  }
  if {$stored} {
    puts $dump "routes stored"
    grid_fill $layers stored $boxes
    estimate_parasitics -global_routing
    measure_streams
    measure_paths
  } else {
    puts $dump "routes rerouted"
  }

  # A new global route of the same placement by length alone, first without rounds against
  # overflow and then with them, gives comparable overflow on every database. The route stage
  # weighs nets by their slack.
  source $::env(FLOORPLAN_VARS)
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -critical_nets_percentage 0 -congestion_iterations 0 -allow_congestion \
    -congestion_report_file $scratch_dir/first_route_congestion.rpt
  grid_fill $layers first $boxes
  global_route -critical_nets_percentage 0 -allow_congestion \
    -congestion_report_file $scratch_dir/rerouted_congestion.rpt
  grid_fill $layers rerouted $boxes
  if {!$stored} {
    estimate_parasitics -global_routing
    measure_streams
    measure_paths
  }
}

puts $dump "end"
close $dump
