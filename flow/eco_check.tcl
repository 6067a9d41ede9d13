set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir

# READ DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  error "eco check: the placement check failed: $message"
}

# ROUTER RULES
set drc_report $reports_dir/eco_check_drc.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
  error "eco check: the router wrote no report $drc_report"
}
set channel [open $drc_report]
set violations [regexp -all {violation type} [read $channel]]
close $channel
if {$violations > 0} {
  error "eco check: the spliced layout has $violations router violations, see $drc_report"
}
puts "eco check: [llength [$block getNets]] nets, [llength [$block getInsts]] instances, 0 router violations"
write_db $::env(ECO_SPLICED_DB)
