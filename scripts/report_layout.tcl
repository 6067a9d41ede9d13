set layout_db $::env(LAYOUT_DB)
set dump_file $::env(LAYOUT_DUMP)
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : ""}]
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]

# READ DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $layout_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

file mkdir [file dirname $dump_file]
set dump [open $dump_file w]
puts $dump "database $layout_db"

# CELLS
# Cells without a Liberty view (taps, end caps, fill) are physical only and count nowhere.
set counts [dict create]
set logic_area 0.0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {![dict exists $counts $name]} {
    set timed [expr {[get_lib_cells -quiet */$name] ne ""}]
    dict set counts $name [list 0 [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}] $timed]
  }
  lassign [dict get $counts $name] count area timed
  dict set counts $name [list [incr count] $area $timed]
  if {$timed} {
    set logic_area [expr {$logic_area + $area}]
  }
}
dict for {name entry} $counts {
  lassign $entry count area timed
  puts $dump [format "master %s %d %.5f %d" $name $count $area $timed]
}

puts $dump [format "spares %d %.3f" $spare_count $spare_area]

# FREE AREA
# The core less the notch keep-out and the SRAMs with their halos. Overlaps are counted once on a
# grid cut at every box edge.
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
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

lassign $core_box core_x0 core_y0 core_x1 core_y1
set xs [list $core_x0 $core_x1]
set ys [list $core_y0 $core_y1]
foreach box $blocked {
  lassign $box x0 y0 x1 y1
  foreach x [list $x0 $x1] {
    if {$x > $core_x0 && $x < $core_x1} {
      lappend xs $x
    }
  }
  foreach y [list $y0 $y1] {
    if {$y > $core_y0 && $y < $core_y1} {
      lappend ys $y
    }
  }
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set blocked_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set x0 [lindex $xs $i]
  set x1 [lindex $xs [expr {$i + 1}]]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [lindex $ys [expr {$j + 1}]]
    foreach box $blocked {
      lassign $box bx0 by0 bx1 by1
      if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
        set blocked_area [expr {$blocked_area + double($x1 - $x0) * ($y1 - $y0)}]
        break
      }
    }
  }
}
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts $dump [format "area %.3f %.3f %.3f" [expr {$core_area / $dbu / $dbu}] \
  [expr {($core_area - $blocked_area) / $dbu / $dbu}] $logic_area]

# A floorplan database is read for its area alone.
if {$sdc_file eq ""} {
  puts $dump "end"
  close $dump
  exit
}

# CLOCK TREE
# Before the tree is built one clock net reaches thousands of flops, and propagated latencies mean
# nothing. The clocks stay ideal until the largest clock net is small.
set largest_clock_net 0
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    set largest_clock_net [expr {max($largest_clock_net, [llength [$net getITerms]])}]
  }
}
set tree_built [expr {$largest_clock_net <= 200}]
puts $dump "clock_tree $tree_built $largest_clock_net"
set ::clock_tree_built $tree_built

# TIMING SETUP
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
# A layout may give settings of the timer that bring this report to sign-off's reading (TIMING_HOOK).
if {[info exists ::env(TIMING_HOOK)] && $::env(TIMING_HOOK) ne ""} {
  source $::env(TIMING_HOOK)
}
puts $dump [format "worst_slack %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]

# CLOCK SKEW
# The spread of clock arrival over the flops of each clock, clock gates included on their way.
if {$tree_built} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set early ""
    set late ""
    foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "INF" || $arrival eq "-INF"} {
        continue
      }
      if {$early eq "" || $arrival < $early} {
        set early $arrival
      }
      if {$late eq "" || $arrival > $late} {
        set late $arrival
      }
    }
    if {$early ne ""} {
      puts $dump [format "skew %s %.1f" $name [expr {$late - $early}]]
      puts $dump [format "arrival %s %.1f %.1f" $name $early $late]
    }
  }

  # SRAM CLOCK PINS
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [get_property [get_pins [get_full_name [sta::db_inst_to_sta $inst]]/clk] arrival_max_rise]
    puts $dump [format "sram_clock %s %.1f" [$inst getName] $arrival]
  }
}

# REFINE-PATH REGISTERS
# The registers and their load count come from the flow's list and rule, so the figures and the
# hand-off reports cover the same registers, counted the same way, as the clone stage and the
# router's check. The pins on a register's own net are given beside the count. The scan pins are left
# out of the slack, since the shift mode times them.
source [file join [file dirname [info script]] .. flow loads.tcl]
puts $dump "refine_patterns [join $::refine_patterns]"

set scan_pins {SI SE}
foreach inst [refine_registers] {
  set cell [sta::db_inst_to_sta $inst]
  set slack INF
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock] || [get_property $pin name] in $scan_pins} {
      continue
    }
    set value [get_property $pin slack_max]
    if {$value ne "INF" && ($slack eq "INF" || $value < $slack)} {
      set slack $value
    }
  }
  set net [[$inst findITerm QN] getNet]
  set direct 0
  if {$net ne "NULL"} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr direct
      }
    }
  }
  puts $dump [format "register %s %s %d %d" [get_full_name $cell] $slack $direct [load_count $inst]]
}

puts $dump "end"
close $dump
