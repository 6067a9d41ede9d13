set results_dir $::env(RESULTS_DIR)
set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
file mkdir $views_dir

# READ DESIGN
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $results_dir/6_final.odb
set block [ord::get_db_block]
set top [$block getName]

# BLOCK VIEWS
# The abstract, the netlist and the constraints come from sessions with the slow corner. The abstract
# covers the whole bounding box here, and flow/lef_outline.py cuts it to the L.
if {$view eq "block"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/${top}_box.lef

  set physical {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[get_lib_cells -quiet */$master] eq "" && $master ni $physical} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $views_dir/$top.v
}

if {$view in {block constraints}} {
  # MODE CONSTRAINTS
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -map_hpins $views_dir/${top}_$::env(VIEW_MODE).sdc
} else {
  # TIMING CONSTRAINTS
  # The timing model leaves out set_driving_cell. A driving cell on the clock port would be counted
  # into every arc of the model, and the top drives the ports with cells of its own.
  set source [open $::env(VIEW_SDC)]
  set constraints {}
  foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      lappend constraints $line
    }
  }
  close $source
  set model_sdc $views_dir/${top}_model.sdc
  set copy [open $model_sdc w]
  puts $copy [join $constraints "\n"]
  close $copy

  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  # PARASITICS
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  write_spef $views_dir/${top}_$view.spef

  # TIMING MODEL
  puts "timing at $view"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_timing_model -library_name ${top}_$view $views_dir/${top}_$view.lib
}
