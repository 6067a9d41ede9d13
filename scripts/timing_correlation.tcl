set reading $::env(READING)
set result_file $::env(RESULT_FILE)
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
set endpoint_file [expr {[info exists ::env(ENDPOINT_FILE)] ? $::env(ENDPOINT_FILE) : ""}]
set hook_file [expr {[info exists ::env(TIMING_HOOK)] ? $::env(TIMING_HOOK) : ""}]
set count [expr {[info exists ::env(ENDPOINT_COUNT)] ? $::env(ENDPOINT_COUNT) : 20}]

# READ DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set_thread_count $::env(THREADS)

# TIMING SETUP
# The flow reading is set up as the Vt recovery stage sets up its SS sessions. The corrected reading
# takes the functional constraints and the given parasitics, and the hook, which holds the layout
# tool's own settings, runs last.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}
if {$hook_file ne ""} {
  source $hook_file
}

proc slack_ps {path_end} {
  return [format %.2f [sta::time_sta_ui [$path_end slack]]]
}

set channel [open $result_file w]
puts $channel "reading $reading"
puts $channel [format "worst %.2f" [sta::worst_slack -max]]

# WORST ENDPOINTS
# Scan pins are left out, since shift mode times them.
set seen [dict create]
foreach path_end [sta::find_timing_paths -path_delay max -group_path_count [expr {$count * 20}] \
    -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_full_name [$path_end pin]]
  if {[regexp {/(SI|SE)$} $pin] || [dict exists $seen $pin]} {
    continue
  }
  dict set seen $pin 1
  puts $channel "worst_endpoint $pin [slack_ps $path_end] [get_full_name [get_property $path_end startpoint]]"
  if {[dict size $seen] >= $count} {
    break
  }
}

# LISTED ENDPOINTS
if {$endpoint_file ne ""} {
  set list [open $endpoint_file]
  foreach name [split [string trim [read $list]] "\n"] {
    set pin [sta::find_pin $name]
    set paths {}
    if {$pin ne "NULL" && $pin ne ""} {
      set paths [sta::find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $paths] == 0} {
      puts $channel "endpoint $name none"
      continue
    }
    set path_end [lindex $paths 0]
    puts $channel "endpoint $name [slack_ps $path_end] [get_full_name [get_property $path_end startpoint]]"
  }
  close $list
}
close $channel
