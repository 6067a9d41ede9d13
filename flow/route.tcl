set results_dir $::env(RESULTS_DIR)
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
read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] loads.tcl]

set block [ord::get_db_block]

# GLOBAL ROUTE
# Signals stay on M2 to M7. M8 and M9 carry the supply of the top.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
set congestion_report $reports_dir/5_1_grt_congestion.rpt

# The router writes the congestion report only where gcells overflow, and it may still end without
# an error, so the report decides.
proc stop_on_overflow {report} {
  if {![file exists $report]} {
    return
  }
  set channel [open $report]
  set overflows [regexp -all {violation type} [read $channel]]
  close $channel
  if {$overflows > 0} {
    write_db $::results_dir/5_1_grt_failed.odb
    error "global route left $overflows overflowing gcells, see $report"
  }
}

proc router_violations {report} {
  set channel [open $report]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose {*}$::env(GLOBAL_ROUTE_ARGS)
stop_on_overflow $congestion_report

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
puts "global route timing before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

global_route -start_incremental
repair_design
repair_timing -setup -skip_remap -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
stop_on_overflow $congestion_report

estimate_parasitics -global_routing
puts "global route timing after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports_dir/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports_dir/5_1_grt_hold.rpt

# ANTENNAS
# The kit's LEF has no antenna rules, so the check is expected to find nothing. It stays in the flow
# for a change of LEF.
set antennas [check_antennas -report_file $reports_dir/5_1_grt_antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}
write_db $results_dir/5_1_grt.odb

# DETAILED ROUTE GATE
# Detailed routing takes most of the run, so it starts only where setup is within a few ps.
set setup_floor -10
set worst [sta::worst_slack -max]
if {$worst < $setup_floor} {
  error "setup misses by [format %.1f $worst] ps on global routes, detailed routing not started"
}

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports_dir/5_2_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
write_db $results_dir/5_2_route.odb
set violations [router_violations $reports_dir/5_2_route_drc.rpt]
if {$violations > 0} {
  error "detailed routing left $violations violations, see $reports_dir/5_2_route_drc.rpt"
}

# FILL
# The filler placer matches each gap's implant, so fill comes in every flavour that the rows hold
# (the taps are RVT).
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

# ROW COVERAGE
# Every site of every row must hold a cell, a macro or fill.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
set spans [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set first [expr {([$box yMin] - $row_base) / $row_height}]
  set last [expr {([$box yMax] - $row_base + $row_height - 1) / $row_height}]
  for {set index $first} {$index < $last} {incr index} {
    dict lappend spans $index [list [$box xMin] [$box xMax]]
  }
}
set dbu [$block getDbUnitsPerMicron]
set gaps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set reach [$box xMin]
  set taken {}
  set index [expr {([$box yMin] - $row_base) / $row_height}]
  if {[dict exists $spans $index]} {
    set taken [lsort -integer -index 0 [dict get $spans $index]]
  }
  foreach span $taken {
    if {[lindex $span 1] <= $reach || [lindex $span 0] >= [$box xMax]} {
      continue
    }
    if {[lindex $span 0] > $reach} {
      lappend gaps [list [expr {double($reach) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
    set reach [lindex $span 1]
  }
  if {$reach < [$box xMax]} {
    lappend gaps [list [expr {double($reach) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
if {[llength $gaps] > 0} {
  puts "first gaps (x y): [lrange $gaps 0 9]"
  error "[llength $gaps] gaps are left in the rows after fill"
}

# ROUTED DATABASE
# Written before any extraction, which drops the router's patches.
write_db $results_dir/5_3_route.odb
write_def $results_dir/5_3_route.def

# FINAL CHECKS
detailed_route -check_only -output_drc $reports_dir/5_3_route_drc.rpt
set violations [router_violations $reports_dir/5_3_route_drc.rpt]
if {$violations > 0} {
  error "the filled layout has $violations router violations, see $reports_dir/5_3_route_drc.rpt"
}
check_antennas -report_file $reports_dir/5_3_route_antenna.rpt
check_refine_loads
report_design_area
report_cell_usage -verbose > $reports_dir/5_3_route_cells.rpt

# ROUTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
foreach corner {ss tt ff} {
  puts "routed timing at $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1 > $reports_dir/5_3_route_skew.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports_dir/5_3_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports_dir/5_3_route_hold.rpt
