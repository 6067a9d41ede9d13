set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $reports_dir
source $::env(FLOORPLAN_VARS)

# READ DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $results_dir/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)

# SUPPLIES
set block [ord::get_db_block]
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  error "$unpowered supply pins have no net"
}

# GLOBAL PLACEMENT
# The target density sits a little above the floorplan's starting utilization, so the data path stays
# compact and the repairs still find room near their drivers.
global_placement -timing_driven -density 0.65
write_db $results_dir/3_1_place_global.odb

# SPARE CELLS
source $flow_dir/spares.tcl
write_db $results_dir/3_1_place_spares.odb

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl
write_db $results_dir/3_2_place_scan.odb

# REPAIR
# The placer already buffers scan_en by load while it places. The fanout limit on the port makes the
# repair split that net even where the placer did not, and the tree is reported below.
estimate_parasitics -placement
set_max_fanout 16 [get_ports scan_en]
repair_design
buffer_ports
repair_design
write_db $results_dir/3_3_place_repair.odb

# DETAILED PLACEMENT
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# OUTPUT
write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def

# Taps and end caps have no function, so the netlist for the equivalence check leaves them out.
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[get_lib_cells -quiet */$master] eq "" && $master ni $physical} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $results_dir/3_place.v

# CONSTRAINTS
check_setup -verbose > $reports_dir/3_place_check_setup.rpt
check_setup -unconstrained_endpoints -verbose > $reports_dir/3_place_unconstrained.rpt
set channel [open $reports_dir/3_place_unconstrained.rpt]
set unconstrained [read $channel]
close $channel
if {[string match "*unconstrained endpoint*" $unconstrained]} {
  puts $unconstrained
  error "the constraints leave endpoints untimed"
}

# TIMING WITH SCAN ENABLE FREE
set summary $reports_dir/3_place_summary.rpt
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports_dir/3_place_setup_flow.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports_dir/3_place_hold_flow.rpt
puts "scan enable free"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# TIMING IN FUNCTIONAL MODE
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 50 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports_dir/3_place_setup_func.rpt
report_checks -path_delay max -group_path_count 1000 -sort_by_slack -format end -digits 1 \
  > $reports_dir/3_place_endpoints_func.rpt
puts "functional mode"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -digits 1 >> $summary

# SCAN ENABLE TREE
set level [list [[$block findBTerm scan_en] getNet]]
set depth 0
set buffers 0
set widest 0
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr buffers
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set level $next
  incr depth
}
set tree "scan_en tree: $buffers buffers and inverters in [expr {$depth - 1}] levels, at most $widest loads on a net"
puts $tree
set channel [open $summary a]
puts $channel $tree
close $channel

# AREA AND CELLS
report_design_area
report_cell_usage -verbose > $reports_dir/3_place_cells.rpt
