set netlist $::env(NETLIST)
set tech_lef $::env(TECH_LEF)
set cell_lefs $::env(SC_LEF)
set macro_lefs $::env(ADDITIONAL_LEFS)
set macro_name $::env(MACRO)
set lib_files $::env(LIB_FILES)
set make_tracks $::env(MAKE_TRACKS)
set floorplan_vars $::env(FLOORPLAN_VARS)
set results_dir $::env(RESULTS_DIR)

set flow_dir [file dirname [file normalize [info script]]]
source $floorplan_vars

# READ DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_verilog $netlist
link_design cpr_slice

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# OUTLINE
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $make_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# NOTCH
# In the L the top-right quarter belongs to the neighbouring slice. Cells keep the core margin from its
# edges, and wires keep out of the quarter itself on every layer.
if {![info exists outline]} {
  set outline L
}
if {$outline eq "L"} {
  set keepout_x [expr {$notch_x - $core_margin}]
  set keepout_y [expr {$notch_y - $core_margin}]
  odb::dbBlockage_create $block [dbu $keepout_x] [dbu $keepout_y] [dbu $die_width] [dbu $die_height]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [regexp {^M[1-9]$} [$layer getName]]} {
      odb::dbObstruction_create $block $layer [dbu $notch_x] [dbu $notch_y] [dbu $die_width] [dbu $die_height]
    }
  }

  # rows stop short of the keep-out
  foreach row [$block getRows] {
    set origin [$row getOrigin]
    if {[lindex $origin 1] + [[$row getSite] getHeight] <= [dbu $keepout_y]} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {([dbu $keepout_x] - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}

# SRAM CLUSTER
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_name} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != [llength $macro_slots]} {
  error "found [llength $srams] $macro_name instances for [llength $macro_slots] slots"
}
foreach name $srams slot $macro_slots {
  lassign $slot x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set halo [dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts "sram $name at [$inst getLocation] [$inst getOrient]"
}

# PINS
# Each interface keeps bus order along its edge, at an even pitch, so the abutting blocks see the
# lanes in sequence.
proc place_edge_pins {names edge layer from to} {
  set pitch [expr {double($to - $from) / [llength $names]}]
  set position [expr {$from + $pitch / 2}]
  foreach name $names {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $::die_width $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

set symbol_in {sym_in_valid sym_in_start}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend symbol_in "sym_in_data\[$bit\]"
}
set symbol_out {sym_out_valid sym_out_start}
for {set lane 0} {$lane < 4} {incr lane} {
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend symbol_out "sym_out_data\[$bit\]"
  }
  for {set bit [expr {10 * $lane}]} {$bit < 10 * $lane + 10} {incr bit} {
    lappend symbol_out "sym_out_phase\[$bit\]"
  }
}
set ring_and_scan {ring_clk ring_rst_n ring_in ring_shift ring_update ring_capture ring_out scan_en}
for {set chain 0} {$chain < 9} {incr chain} {
  lappend ring_and_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set arm_bottom [expr {$core_margin + 2}]
if {[info exists symbol_pins]} {
  lassign $symbol_pins symbol_bottom symbol_top
} else {
  set symbol_bottom $arm_bottom
  set symbol_top [expr {$keepout_y - 2}]
}
place_edge_pins $symbol_in west M4 $symbol_bottom $symbol_top
place_edge_pins $symbol_out east M4 $symbol_bottom $symbol_top
place_edge_pins $ring_and_scan south M5 $arm_bottom [expr {$die_width / 4}]
place_edge_pins {clk rst_n} south M5 [expr {$die_width / 2 - 2}] [expr {$die_width / 2 + 2}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the edge"
  }
}

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS AND GRID
source $flow_dir/scan_swap.tcl
source $flow_dir/pdn.tcl

# OUTPUT
write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
