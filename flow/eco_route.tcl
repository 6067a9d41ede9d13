set eco_def $::env(ECO_DEF)
set routed_def $::env(ECO_ROUTED_DEF)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir
source $::env(FLOORPLAN_VARS)

# READ DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $eco_def
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# NETS TO ROUTE
set channel [open $::env(ECO_NETS)]
set eco_nets [dict create]
foreach name [split [read $channel] "\n"] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: the DEF has no net $name"
  }
  if {[$net isSpecial]} {
    error "eco route: $name is a special net"
  }
  dict set eco_nets $name $net
}
close $channel
if {[dict size $eco_nets] == 0} {
  error "eco route: no nets to route in $::env(ECO_NETS)"
}
puts "eco route: [dict size $eco_nets] nets to route"

# HELD NETS
# The router may move any regular wire that stands in its way, whatever its type or dont_touch. Every
# other net therefore becomes special, with each shape of its wire, patches and vias alike, as a
# special box, so that the router sees it as a fixed obstruction of that net.
set held_nets 0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco route: [$net getName] has pins but no wiring, and is not in the list"
    }
  } else {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held_nets
}
puts "eco route: $held_nets nets held as special wiring, $held_shapes shapes"
set instances [llength [$block getInsts]]

# GLOBAL ROUTE
# Layers and adjustment as in the route stage. Overflow is reported but does not stop the run, because
# the detailed route's violation report decides.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
set congestion_report $reports_dir/eco_grt_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
if {[file exists $congestion_report]} {
  puts "eco route: global route overflows, see $congestion_report"
}

# DETAILED ROUTE
set drc_report $reports_dir/eco_route_drc.rpt
file delete $drc_report
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
if {![file exists $drc_report]} {
  error "eco route: the router wrote no report $drc_report"
}
set channel [open $drc_report]
set violations [regexp -all {violation type} [read $channel]]
close $channel
if {$violations > 0} {
  error "eco route: detailed routing left $violations violations, see $drc_report"
}

# RESULT
set unrouted {}
dict for {name net} $eco_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "eco route: no wiring on [join $unrouted {, }]"
}
if {[llength [$block getInsts]] != $instances} {
  error "eco route: the router changed the instance count from $instances to [llength [$block getInsts]]"
}
puts "eco route: [dict size $eco_nets] nets routed, 0 violations"
write_def $routed_def
