set raw_report $::env(RULE_RAW_REPORT)
file delete $raw_report

# READ DESIGN
# A DEF is read into a fresh session with the LEFs, as a database read back from it would be.
if {$::env(RULE_DEF) ne ""} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(RULE_DEF)
  set source $::env(RULE_DEF)
} else {
  read_db $::env(RULE_DB)
  set source $::env(RULE_DB)
}
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# A placed database without wiring would check clean.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "rule check: $source holds no routed net"
}

# ROUTER RULES
# OpenROAD's check_drc leaves out wires and pin shapes in some windows (R43), so the layout tool checks.
drt::check_drc -output_file $raw_report -marker_name rule_check
if {![file exists $raw_report]} {
  error "rule check: the router wrote no report $raw_report"
}

set violations ""
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "rule_check"} {
    set violations [$category getMarkerCount]
  }
}
if {$violations eq ""} {
  error "rule check: the router stored no markers for $source"
}

# The closing line carries the router's own count, so that an empty or cut report never reads clean.
set channel [open $raw_report a]
puts $channel "# rule check of $source: $violations violations"
close $channel
puts "rule check: $routed routed nets, $violations violations"
