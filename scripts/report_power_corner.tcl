set corner $::env(CORNER)
set dump_file $::env(POWER_DUMP)

# READ DESIGN
foreach lib $::env(POWER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_spef $::env(SPEF_FILE)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS_SDC)

# WORKLOAD ACTIVITY
# The activity file calls sta::set_power_pin_activity and sta::set_power_input_port_activity, which
# the layout tool lacks, so both are defined here on set_power_activity. The file keeps its array in
# the namespace so. The file gives densities per second, and set_power_activity takes them per user
# time unit.
set seconds_per_unit [sta::time_ui_sta 1.0]

proc sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * $::seconds_per_unit}] -duty $duty
}

proc sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * $::seconds_per_unit}] -duty $duty
}

namespace eval ::so {}
source $::env(ACTIVITY_FILE)

# INSTANCE POWER
# Each line also gives the wire and pin capacitance (pF) of the nets on the instance's outputs, which
# split a clock driver's switching power.
set scene [sta::cmd_scene]
set dump [open $dump_file w]
puts $dump "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\twire_pf\tpin_pf"
set flops {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set wire 0.0
  set pin_load 0.0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin direction] ne "output"} {
      continue
    }
    set net [$pin net]
    if {$net ne "NULL"} {
      set wire [expr {$wire + [$net wire_capacitance $scene max]}]
      set pin_load [expr {$pin_load + [$net pin_capacitance $scene max]}]
    }
  }
  puts $dump [join [list [string map {\\ {}} [get_full_name $inst]] $cell \
    {*}[sta::instance_power $inst $scene] $wire $pin_load] \t]
  if {[string match SDFH* $cell]} {
    lappend flops $inst
  }
}
close $dump
puts "$corner: [llength $flops] flops"

# FLOP CLOCK PIN SHARE
# Clock-pin part of flop internal power = internal power with D, SI, SE and the QN net held (density 0, workload duty kept).
if {[info exists ::env(HELD_DUMP)]} {
  set held {}
  foreach inst $flops {
    foreach pin [get_pins -quiet -of_objects $inst] {
      set name [get_property $pin lib_pin_name]
      if {$name in {D SI SE}} {
        lappend held $pin
      } elseif {$name eq "QN" && [$pin net] ne "NULL"} {
        lappend held {*}[get_pins -quiet -of_objects [$pin net]]
      }
    }
  }

  # Duties come from the activity file's array, because reading a pin's activity between settings
  # makes the tool propagate activities again for every pin.
  foreach pin $held {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($name)]} {
      error "$name has no workload activity"
    }
    set_power_activity -pins $pin -density 0 -duty [lindex $::so::activity($name) 1]
  }

  set dump [open $::env(HELD_DUMP) w]
  puts $dump "instance\tcell\tinternal_w"
  foreach inst $flops {
    puts $dump [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
      [lindex [sta::instance_power $inst $scene] 0]] \t]
  }
  close $dump
}
puts "$corner: power written"
