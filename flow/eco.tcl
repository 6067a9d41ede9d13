set results_dir $::env(RESULTS_DIR)
set eco_dir $::env(ECO_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir
source $::env(FLOORPLAN_VARS)

# READ DESIGN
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
read_db $results_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] loads.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25

proc report_timing_figures {stage} {
  foreach corner {ss ff} {
    puts "eco: $stage timing at $corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Pins on the net itself. The name differs from net_loads of loads.tcl, which counts through
# repeaters and serves the load check at the end.
proc direct_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc router_violations {report} {
  set channel [open $report]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# RELEASED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_timing_figures released

# FILL
# Fill goes for the patch and is placed again at the end. Its cells are named by row and site, so the
# rows that the patch leaves alone get the same fill back.
remove_fillers
global_route -start_incremental

# START STATE
set start_status [dict create]
set start_location [dict create]
set start_pins [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_location [$inst getName] [$inst getLocation]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# NEW CELLS
# The plan names the new cells, their pins' nets (new ones or nets of this layout) and the register
# inputs that move to the new cones.
source $::env(ECO_PLAN)
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master pins
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name is already in the layout"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL" && [string match eco_net_* $net_name]} {
      set net [odb::dbNet_create $block $net_name]
    } elseif {$net eq "NULL"} {
      error "eco: $name/$pin reads $net_name, which the layout does not have"
    }
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
}
puts "eco: [llength $new_cells] cells added"

# REGISTER INPUTS
# A register's data pin may sit behind hold buffers that serve it alone. The new cone drives the
# first of them, so that the hold repair stays.
proc exclusive_head {iterm} {
  while 1 {
    set net [$iterm getNet]
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {[direct_loads $net] != 1 || $driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $iterm
    }
    set iterm [$driver findITerm A]
  }
}

set freed {}
foreach register $eco_registers {
  lassign $register name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name in the layout"
  }
  set head [exclusive_head [$inst findITerm $pin]]
  lappend freed [[$head getNet] getName]
  $head disconnect
  $head connect [$block findNet $net_name]
}
puts "eco: [llength $eco_registers] register inputs moved to the new cones"

# DEAD GATES
# A gate whose outputs drive nothing goes, and the nets that fed it are looked at in turn. Nets are
# kept by name, since a net met twice may be gone by then.
set removed 0
while {[llength $freed] > 0} {
  set net [$block findNet [lindex $freed 0]]
  set freed [lrange $freed 1 end]
  if {$net eq "NULL" || [direct_loads $net] > 0} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL"
      || [$driver isDoNotTouch]} {
    continue
  }
  set inputs {}
  set outputs {}
  set used 0
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
      incr used [direct_loads $pin_net]
    } else {
      lappend inputs [$pin_net getName]
    }
  }
  if {$used > 0} {
    continue
  }
  dict unset start_status [$driver getName]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  lappend freed {*}$inputs
  incr removed
}
puts "eco: $removed cells removed"
if {[llength $new_cells] != [dict get $eco_expected added] || $removed != [dict get $eco_expected removed]} {
  error "eco: the plan expects [dict get $eco_expected added] cells added and [dict get $eco_expected removed] removed"
}

# PLACEMENT
# Every cell of the released layout is locked, so the placers move only the new cells. Each starts
# at the mean of the placed pins that it connects to, and global placement then spreads the new
# cells into the free sites with a site of room on either side for their wires.
proc pin_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_cells {
    set centre [pin_centre $inst]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

global_connect
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus LOCKED
}
global_placement -incremental -density 0.6 -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0
detailed_placement
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}

# GLOBAL ROUTE
set congestion_report $reports_dir/eco_grt_congestion.rpt
# The router writes the congestion report only where gcells overflow.
proc route_changed_nets {report} {
  file delete $report
  global_route -end_incremental -congestion_report_file $report
  if {![file exists $report]} {
    return
  }
  set overflows [router_violations $report]
  if {$overflows > 0} {
    error "global route left $overflows overflowing gcells, see $report"
  }
}
route_changed_nets $congestion_report
estimate_parasitics -global_routing
report_timing_figures "global route"

# LOCAL REPAIR
# The new cones load nets of the layout whose drivers were sized for their old loads. Repair may size
# the new cells and add buffers, while the released cells keep their masters and places. Hold repair
# takes a margin just under 0, so that it mends real misses only: at 0 it also padded 167 endpoints
# that meet hold narrowly.
set touch_marks [dict create]
dict for {name status} $start_status {
  set inst [$block findInst $name]
  dict set touch_marks $name [$inst isDoNotTouch]
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental
repair_design
repair_timing -setup -skip_remap -skip_cell_moves -setup_margin 5
repair_timing -hold -skip_cell_moves -hold_margin -0.1

# SCAN-ENABLE HOLD
# Release 1.0 timed scan_en on clk alone, so the SE pins of the ring_rst_n synchronizer, which run on
# ring_clk, got no hold repair and miss hold in shift mode by up to 6.7 ps. The repair above sees
# only the functional mode, so one buffer goes in front of the two pins, about 11 ps at FF.
# The two flops are freed from dont_touch for the insertion alone.
set scan_hold_pins {}
set scan_hold_flops {}
foreach inst [$block getInsts] {
  if {[string match u_ring_reset.* [$inst getName]] && [$inst findITerm SE] ne "NULL"} {
    lappend scan_hold_pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/SE]
    lappend scan_hold_flops $inst
  }
}
if {[llength $scan_hold_pins] != 2} {
  error "eco: the ring reset synchronizer has [llength $scan_hold_pins] SE pins, not 2"
}
foreach inst $scan_hold_flops {
  $inst setDoNotTouch 0
}
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $scan_hold_pins -buffer_name scan_hold \
  -net_name scan_hold
foreach inst $scan_hold_flops {
  $inst setDoNotTouch 1
}
puts "eco: scan_en buffered in front of the ring reset synchronizer"

global_connect
detailed_placement
dict for {name marked} $touch_marks {
  [$block findInst $name] setDoNotTouch $marked
}
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
route_changed_nets $congestion_report
estimate_parasitics -global_routing
report_timing_figures repaired

set moved 0
dict for {name status} $start_status {
  if {[[$block findInst $name] getLocation] ne [dict get $start_location $name]} {
    incr moved
  }
}
if {$moved > 0} {
  error "eco: $moved cells of the released layout moved"
}

# ANTENNAS
# As in the routing stage, the kit's LEF has no antenna rules and the check is expected to find
# nothing. It stays for a change of LEF.
if {[check_antennas -report_file $reports_dir/eco_grt_antenna.rpt] > 0} {
  repair_antennas -jumper_only
  global_route -start_incremental
  route_changed_nets $congestion_report
}

# NETS WITH OTHER PINS
# Their old wires go, and the router takes them up again.
set rerouted 0
set added_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $start_pins [$net getName]]} {
    incr added_nets
  } elseif {[net_pins $net] ne [dict get $start_pins [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco: $rerouted released nets to route again, $added_nets new nets"

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
file delete $reports_dir/eco_route_drc.rpt
detailed_route -output_drc $reports_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set violations [router_violations $reports_dir/eco_route_drc.rpt]
if {$violations > 0} {
  error "detailed routing left $violations violations, see $reports_dir/eco_route_drc.rpt"
}

# FILL
set fill_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLERxp5|FILLER|DECAPx(1|2|4|6|10))_ASAP7_75t_(L|SL|R)$} [$master getName]]} {
      lappend fill_cells [$master getName]
    }
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ROUTED DATABASE
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def

# FINAL CHECKS
file delete $reports_dir/eco_final_drc.rpt
detailed_route -check_only -output_drc $reports_dir/eco_final_drc.rpt
set violations [router_violations $reports_dir/eco_final_drc.rpt]
if {$violations > 0} {
  error "the patched layout has $violations router violations, see $reports_dir/eco_final_drc.rpt"
}
check_antennas -report_file $reports_dir/eco_final_antenna.rpt
check_refine_loads
report_design_area
report_cell_usage -verbose > $reports_dir/eco_final_cells.rpt

# ROUTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_timing_figures patched
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports_dir/eco_hold.rpt
