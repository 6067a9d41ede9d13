set top $::env(TOP)
set out $::env(SYNTH_DIR)

# LIBRARIES
# The first Liberty file sets the units (ps, fF), so the SRAM's view, in ns and pF, comes last.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef -library $lef }
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $::env(THREADS)

# SOURCES
read_rtl -top $top -parameter TEST_PHASES=$::env(TEST_PHASES) -no_guesses {*}$::env(RTL_FILES)

# REGISTERS
# Every register of the RTL keeps its flop and its polarity, so that the RTL check and the equivalence
# check pair them by name. Constant and duplicated registers stay as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_reset_inputs {rst_n ring_rst_n}
if {[info exists ::env(KEEP_UNITS)] && $::env(KEEP_UNITS) ne ""} {
    set_keep_hierarchy $::env(KEEP_UNITS)
}

link_design $top
set clock_gates [get_cells -hierarchical *u_icg]
puts "keeping [llength $clock_gates] clock gates"
set_dont_touch $clock_gates
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ESTIMATE
# SLVT counts 30% larger than its LVT twin, which keeps SLVT to the critical paths and leaves room
# under the 25% cap for the repairs of layout.
set_layout_estimate -figures {leak_price 0.3}

# BUILD
synthesize -stages $out/stages

# NETLIST AND REPORTS
write_netlist $out/$top.v
write_register_record $out/registers.txt
report_cell_usage > $out/cells.rpt
report_design_area >> $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns >> $out/timing.rpt
report_tns >> $out/timing.rpt
report_estimate -path_count 4 > $out/estimate.rpt
