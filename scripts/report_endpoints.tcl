# SETUP
set check $::env(CHECK)
if {$check ni {setup hold}} {
  error "CHECK must be setup or hold, not $check"
}
set delay [expr {$check eq "setup" ? "max" : "min"}]

foreach lib $::env(REPORT_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
# The port budgets count from the clock's mean arrival at its sinks, which the routed tree gives. A
# placed database has no tree yet, so its clocks stay ideal.
set ideal_clocks [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1"}]
if {!$ideal_clocks} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
# Before detailed routing there is nothing to extract, so wires are estimated from the placement.
if {$::env(SPEF_FILE) eq ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF_FILE)
}
if {!$ideal_clocks} {
  set_propagated_clock [all_clocks]
}

set dump [open $::env(REPORT_FILE) w]
puts $dump "database $::env(LAYOUT_DB)"
puts $dump "constraints $::env(SDC_FILE)"
puts $dump "parasitics [expr {$::env(SPEF_FILE) eq "" ? "estimated from the placement" : $::env(SPEF_FILE)}]"
puts $dump "check $check"
puts $dump [format "worst %.1f" [expr {[sta::worst_slack_cmd $delay] * 1e12}]]
puts $dump [format "total %.1f" [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]]

# CELLS BY FLAVOUR
# Cells with a timing view, as the layout figures count them: taps and fill have none.
set flavours [dict create L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [get_lib_cells -quiet */[$master getName]] eq ""} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
dict for {flavour count} $flavours {
  puts $dump "flavour $flavour $count"
}

# FAILING ENDPOINTS
# One path to each endpoint under zero slack. A setup dump also lists the combinational cells on
# those paths once each, with their master, so that a Vt change can be counted against them.
set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set seen [dict create]
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set end_pin [get_full_name [get_property $path_end endpoint]]
  set start_pin [get_full_name [get_property $path_end startpoint]]
  puts $dump [format "endpoint %s %.1f %s" $end_pin $slack $start_pin]
  if {$check ne "setup"} {
    continue
  }
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} {
      continue
    }
    set lib_cell [get_property $cell ref_name]
    set db_inst [sta::sta_to_db_inst $cell]
    if {[[$db_inst getMaster] isBlock] || [get_property [get_lib_cells */$lib_cell] is_sequential]} {
      continue
    }
    dict set seen $name 1
    puts $dump "cell $name $lib_cell"
  }
}
puts $dump "endpoints [llength $ends]"

# PATH GROUPS
# The registers that failed first at 888 ps on release 1.3's database, the one-cycle loops, whose
# register feeds itself, the arctangent's stages, the SRAMs' sides and the ports under their absolute
# budgets.
proc group_slack {dump delay name args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts $dump "group $name none"
    return
  }
  set path_end [lindex $paths 0]
  puts $dump [format "group %s %.1f %s %s" $name [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

set window_sums [get_cells u_window.accumulator*]
set residual [get_cells u_min_select.previous_residual*]
set atan [get_cells u_correlator.u_atan.*_stage*]
set srams [get_cells -filter "ref_name =~ fakeram_*" *]
group_slack $dump $delay test_rotator_products -to [get_cells u_test_rotator.*product*]
group_slack $dump $delay interpolator -to [get_cells u_interpolator.*]
group_slack $dump $delay correlator -to [get_cells u_correlator.*]
group_slack $dump $delay window_sums -to $window_sums
group_slack $dump $delay window_running_sums -from $window_sums -to $window_sums
group_slack $dump $delay quadrant_unwrap -from $residual -to $residual
group_slack $dump $delay arctangent_stages -to $atan
group_slack $dump $delay sram_read -from $srams
group_slack $dump $delay sram_write -to $srams
group_slack $dump $delay symbol_in -from [get_ports sym_in_*]
group_slack $dump $delay symbol_out -to [get_ports sym_out_*]
group_slack $dump $delay scan_in -from [get_ports {scan_in* scan_en}]
group_slack $dump $delay scan_out -to [get_ports scan_out*]

puts $dump "end"
close $dump
