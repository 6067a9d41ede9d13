set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set sdc_file $::env(SDC_FILE)
file mkdir $reports_dir

# READ DESIGN
# The slow corner is read first, since the first Liberty file sets the units.
define_corners ss tt ff
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(TT_LIB_FILES) {
  read_liberty -corner tt $lib
}
foreach lib $::env(FF_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $results_dir/3_4_clone.odb
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)

set block [ord::get_db_block]

# CLOCK WIRES
# Clock nets are routed on M4 to M7, so their estimate takes M5 instead of the platform's average.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, apart from the registers that
# launch into them. Their clock pins are taken off here and hung on the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    lappend srams [list $inst [$clock_pin getNet]]
    $clock_pin disconnect
  }
}
set sram_domain {}
foreach sram $srams {
  foreach iterm [[lindex $sram 1] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sram_domain [$iterm getInst]
    }
  }
}
puts "cts: [llength $srams] SRAM clock pins taken off, [llength $sram_domain] flops share their net"

# TREES
set tree_buffer BUFx12f_ASAP7_75t_L
# A layout may also bound the way between two cells of the tree (CTS_BUFFER_DISTANCE, um). The
# released layout sets none.
set tree_options {}
if {[info exists ::env(CTS_BUFFER_DISTANCE)] && $::env(CTS_BUFFER_DISTANCE) ne ""} {
  lappend tree_options -distance_between_buffers $::env(CTS_BUFFER_DISTANCE)
}
# A layout may also give the largest span of a leaf cluster (CTS_CLUSTER_DIAMETER, um). The released
# layout keeps 40.
set cluster_diameter 40
if {[info exists ::env(CTS_CLUSTER_DIAMETER)] && $::env(CTS_CLUSTER_DIAMETER) ne ""} {
  set cluster_diameter $::env(CTS_CLUSTER_DIAMETER)
}
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer -max_skew 40 \
  -sink_clustering_size 24 -sink_clustering_max_diameter $cluster_diameter {*}$tree_options
set_propagated_clock [all_clocks]

# CLOCK ROOT
# The wire from the clk pin to the root buffer is most of the pin's capacitance, which a top balanced
# for another layout of the block reads. A layout may set where that buffer stands
# (CTS_CLOCK_ROOT, x and y in um) before the tree is legalized. The released layout sets none.
if {[info exists ::env(CTS_CLOCK_ROOT)] && $::env(CTS_CLOCK_ROOT) ne ""} {
  lassign $::env(CTS_CLOCK_ROOT) root_x root_y
  set root [$block findInst clkbuf_0_clk]
  if {$root eq "NULL"} {
    error "cts: no root buffer clkbuf_0_clk to move"
  }
  set dbu [$block getDbUnitsPerMicron]
  $root setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
  $root setPlacementStatus PLACED
  puts "cts: clkbuf_0_clk moved to $root_x $root_y"
}

# SLEW AT TT
# The worst slew on a net's pins at the typical corner, or nothing if the report gives none.
proc tt_slew {net report} {
  report_check_types -max_slew -scenes tt -net $net -verbose > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  file delete $report
  if {![regexp -line {^slew\s+([0-9.]+)} $text -> slew]} {
    return {}
  }
  return $slew
}

# LEAF BUFFERS
# The tree is built from BUFx12f alone. On a leaf net of up to 24 flops BUFx6f keeps the clock pins near
# 30 ps at TT at half the buffer's internal power, and its smaller input lightens the level above, so
# the insertion delay moves by less than 4 ps at SS and FF. A leaf steps back up a size where its net
# would pass 40 ps at TT. The SRAM taps below copy the leaf buffer, so this comes first.
set leaf_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set leaf_slew_aim 40.0
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tree_buffer} {
    continue
  }
  set flops_only 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set flops_only 0
    }
  }
  if {$flops_only} {
    dict set leaf_buffers [$inst getName] 0
  }
}
set pending [dict keys $leaf_buffers]
while {[llength $pending] > 0} {
  foreach name $pending {
    replace_cell $name [lindex $leaf_sizes [dict get $leaf_buffers $name]]
  }
  estimate_parasitics -placement
  set next {}
  foreach name $pending {
    set slew [tt_slew [get_nets -of_objects [get_pins $name/Y]] $reports_dir/4_cts_leaf_slew.txt]
    if {$slew eq {}} {
      error "no slew reported for the leaf net of $name"
    }
    if {$slew > $leaf_slew_aim} {
      set size [expr {[dict get $leaf_buffers $name] + 1}]
      if {$size >= [llength $leaf_sizes]} {
        error "$name drives its leaf net at $slew ps at TT even as [lindex $leaf_sizes end]"
      }
      dict set leaf_buffers $name $size
      lappend next $name
    }
  }
  set pending $next
}
set leaf_count [dict create]
foreach size [dict values $leaf_buffers] {
  dict incr leaf_count [lindex $leaf_sizes $size]
}
puts "cts: [dict size $leaf_buffers] leaf buffers sized: $leaf_count"

# SRAM TAPS
# Each SRAM is clocked through one buffer at its 25 fF clock pin, fed from the input net of the leaf
# closest to the pin, so that it sits as deep in the tree as the flops of that leaf. Release 1.0 fed
# two buffers from the net one level higher, which broke the clock slew limit at TT once the tree
# had few levels there: all four feeds landed on a 40 x 65 um net with three clock gates and four
# branch buffers (67.5 ps). On the leaf's own net the SRAMs were clocked 25 ps after their write
# registers at the fast corner.
set leaves {}
set tap_nets {}
foreach inst $sram_domain {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
foreach sram $srams {
  set inst [lindex $sram 0]
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest NULL
  set best Inf
  foreach leaf [dict values $leaves] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq "NULL"} {
    error "no leaf of the register tree for [$inst getName]"
  }
  set feed_net [[$nearest findITerm A] getNet]
  lappend tap_nets [$feed_net getName]
  set name [string map {. _ \\ {} [ {} ] {}} [$inst getName]]
  set tap [odb::dbInst_create $block [$nearest getMaster] clock_tap_$name]
  set tap_net [odb::dbNet_create $block clock_tap_${name}_net]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $feed_net
  [$tap findITerm Y] connect $tap_net
  $clock_pin connect $tap_net
  $tap setLocation $pin_x $pin_y
  $tap setPlacementStatus PLACED
  puts "cts: [$inst getName] clocked beside [$nearest getName] from [$feed_net getName],\
    [expr {$best / [$block getDbUnitsPerMicron]}] um from that leaf"
}
global_connect
detailed_placement

# TAP NET DRIVERS
# The driver of each net that feeds a tap takes the smallest buffer size that keeps the net under
# 50 ps at TT.
set driver_sizes {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
  lappend driver_sizes BUFx${size}_ASAP7_75t_L
}
set driver_slew_aim 50.0
estimate_parasitics -placement
foreach net_name [lsort -unique $tap_nets] {
  set driver NULL
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "no buffer drives the tap net $net_name"
  }
  set size [lsearch -exact $driver_sizes [[$driver getMaster] getName]]
  while 1 {
    set slew [tt_slew [get_nets $net_name] $reports_dir/4_cts_tap_slew.txt]
    if {$slew eq {}} {
      error "no slew reported for the tap net $net_name"
    }
    if {$slew <= $driver_slew_aim} {
      break
    }
    incr size
    if {$size <= 0 || $size >= [llength $driver_sizes]} {
      error "[$driver getName] ([[$driver getMaster] getName]) drives the tap net $net_name at $slew ps at TT,\
        and has no larger size here"
    }
    replace_cell [$driver getName] [lindex $driver_sizes $size]
    estimate_parasitics -placement
  }
  puts [format "cts: tap net %s driven by %s, %.1f ps at TT" $net_name [[$driver getMaster] getName] $slew]
}
detailed_placement

# CLOCK GATE SIZES
# With the larger sizes allowed, the tree builder sizes most gates itself. Each gate still takes the
# smallest plain size whose worst load pin stays under 40 ps at TT, which leaves room below the 60 ps
# check at the end of this stage. An ICGx1 behind four leaf buffers gave 64 to 66 ps there.
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set gate_slew_aim 40.0
set gate_report $reports_dir/4_cts_gate_sizes.rpt
set gate_log [open $gate_report w]
estimate_parasitics -placement
foreach inst [$block getInsts] {
  set size [lsearch -exact $gate_sizes [[$inst getMaster] getName]]
  if {$size < 0} {
    continue
  }
  set name [$inst getName]
  set net [[$inst findITerm GCLK] getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  set sizes [list [lindex $gate_sizes $size]]
  while 1 {
    set slew [tt_slew [get_nets -of_objects [get_pins $name/GCLK]] $reports_dir/4_cts_gate_slew.txt]
    if {$slew eq {}} {
      error "no slew reported for the loads of $name"
    }
    if {$slew <= $gate_slew_aim} {
      break
    }
    incr size
    if {$size >= [llength $gate_sizes]} {
      error "$name drives $loads loads at $slew ps at TT even as [lindex $gate_sizes end]"
    }
    replace_cell $name [lindex $gate_sizes $size]
    lappend sizes [lindex $gate_sizes $size]
    estimate_parasitics -placement
  }
  puts $gate_log [format "%-44s %2d loads %6.1f ps  %s" $name $loads $slew [join $sizes " -> "]]
  if {[llength $sizes] > 1} {
    puts [format "cts: %s sized %s for %d loads, %.1f ps at TT" $name [lindex $sizes end] $loads $slew]
  }
}
close $gate_log
detailed_placement

# SCAN ORDER BY LEAF
# Placement stitched the chains by location alone, so a chain crossed from one leaf of the tree to
# another about 4,000 times, and hold repair put buffers on some 1,450 of those hops. A hop inside one
# leaf never needed one. Each chain now takes the flops of a leaf in a row, goes on to the nearest leaf
# it has not visited, and keeps its last flop, which is never a synchronizer's first stage.
proc scan_next {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc crossings {chain} {
  set count 0
  foreach previous [lrange $chain 0 end-1] inst [lrange $chain 1 end] {
    if {[leaf_of $previous] ne [leaf_of $inst]} {
      incr count
    }
  }
  return $count
}

proc scan_length {chain} {
  set length 0
  foreach previous [lrange $chain 0 end-1] inst [lrange $chain 1 end] {
    lassign [$previous getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# The index of the instance nearest to the given point, the first of equals.
proc nearest {x y members} {
  set best 0
  set best_distance Inf
  set index 0
  foreach inst $members {
    lassign [$inst getLocation] mx my
    set distance [expr {abs($mx - $x) + abs($my - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Nearest neighbour first, from the given point.
proc walk_from {x y members} {
  set order {}
  while {[llength $members] > 0} {
    set best [nearest $x $y $members]
    set inst [lindex $members $best]
    lappend order $inst
    set members [lreplace $members $best $best]
    lassign [$inst getLocation] x y
  }
  return $order
}

set scan_heads {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan_flops
  set driver NULL
  foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match SDFH* [[$driver getMaster] getName]]} {
    lappend scan_heads $inst
  }
}
set before 0
set after 0
set length_before 0
set length_after 0
set stitched 0
foreach head $scan_heads {
  set chain [list $head]
  while {[set next [scan_next [lindex $chain end]]] ne {}} {
    lappend chain $next
  }
  incr stitched [llength $chain]
  set last [lindex $chain end]
  set groups [dict create]
  foreach inst [lrange $chain 0 end-1] {
    dict lappend groups [leaf_of $inst] $inst
  }
  set tail [leaf_of $last]
  set tail_members {}
  if {[dict exists $groups $tail]} {
    set tail_members [dict get $groups $tail]
    dict unset groups $tail
  }
  lassign [$head getLocation] x y
  set order {}
  while {[dict size $groups] > 0} {
    set remaining [concat {*}[dict values $groups]]
    set leaf [leaf_of [lindex $remaining [nearest $x $y $remaining]]]
    set walked [walk_from $x $y [dict get $groups $leaf]]
    dict unset groups $leaf
    lappend order {*}$walked
    lassign [[lindex $walked end] getLocation] x y
  }
  lappend order {*}[walk_from $x $y $tail_members]
  lappend order $last
  incr before [crossings $chain]
  incr after [crossings $order]
  incr length_before [scan_length $chain]
  incr length_after [scan_length $order]
  set previous [[$head findITerm SI] getNet]
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
}
if {$stitched != $scan_flops} {
  error "the scan chains hold $stitched of $scan_flops scan flops"
}
set dbu [$block getDbUnitsPerMicron]
puts [format "cts: %d scan chains reordered by leaf, %d leaf crossings before and %d after, %.0f um between\
  neighbours before and %.0f after" [llength $scan_heads] $before $after [expr {double($length_before) / $dbu}]\
  [expr {double($length_after) / $dbu}]]

# TREE REPORT
estimate_parasitics -placement
report_cts -out_file $reports_dir/4_cts_tree.rpt
report_clock_skew -digits 1 > $reports_dir/4_cts_skew.rpt
report_clock_latency -digits 1 >> $reports_dir/4_cts_skew.rpt
foreach sram $srams {
  set pin [get_pins "[[lindex $sram 0] getName]/clk"]
  puts [format "cts: %s clock arrival %.1f" [[lindex $sram 0] getName] [get_property $pin arrival_max_rise]]
}
report_clock_skew -digits 1

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Setup repair rebuilds no cones of logic. A rebuilt select cone read the cloned registers twice over
# and broke their load limit.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_remap -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
improve_placement
check_placement -verbose

# SCAN ENABLE TREE
set scan_enable [[$block findBTerm scan_en] getNet]
set direct 0
foreach iterm [$scan_enable getITerms] {
  if {![$iterm isOutputSignal]} {
    incr direct
  }
}
if {$direct > 16} {
  error "scan_en drives $direct pins without a buffer tree"
}
puts "cts: scan_en drives $direct pins, the rest through its buffer tree"

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1 >> $reports_dir/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports_dir/4_cts_hold.rpt
foreach corner {ss tt ff} {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# CLOCK PIN SLEW
# The limit of 60 ps holds at the typical corner. It is set for this check alone, so that no repair
# chases it at the slow corner.
set_max_transition -clock_path 60 [all_clocks]
set slew_report $reports_dir/4_cts_clock_slew.rpt
report_check_types -max_slew -scenes tt -violators > $slew_report
report_check_types -max_slew -scenes tt -max_count 5
set channel [open $slew_report]
set slew_misses [regexp -all {VIOLATED} [read $channel]]
close $channel
if {$slew_misses > 0} {
  write_db $results_dir/4_cts_failed.odb
  error "$slew_misses pins break the clock slew limit at the typical corner, see $slew_report"
}

report_design_area

write_db $results_dir/4_cts.odb
