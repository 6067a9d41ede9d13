set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir

# READ DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $results_dir/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] loads.tcl]

set block [ord::get_db_block]

# CLONE PROCEDURES
# The next flop of a scan chain, or the buffer in front of a scan output.
proc is_chain_load {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set output [output_iterm [$iterm getInst]]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach bterm [[$output getNet] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

# Splits the loads into groups of near neighbours, cutting across the longer side of their box in
# proportion to the groups on either side.
proc split_loads {loads groups} {
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 2 }]
  set ys [lmap load $loads { lindex $load 3 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 2 : 3}] $loads]
  set low_groups [expr {$groups / 2}]
  set cut [expr {round(double([llength $loads]) * $low_groups / $groups)}]
  return [concat [split_loads [lrange $sorted 0 $cut-1] $low_groups] \
    [split_loads [lrange $sorted $cut end] [expr {$groups - $low_groups}]]]
}

proc centre_of {loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 2]}]
    set y [expr {$y + [lindex $load 3]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

proc new_net {name} {
  set block [ord::get_db_block]
  set base $name
  for {set n 1} {[$block findNet $name] ne "NULL"} {incr n} {
    set name ${base}_$n
  }
  return [odb::dbNet_create $block $name]
}

proc slack_of {inst pin} {
  set slack [get_property [get_pins "[$inst getName]/$pin"] slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e6
  }
  return $slack
}

# TIMING BEFORE
estimate_parasitics -placement
puts "placed timing"
report_worst_slack -max -digits 1
report_tns -digits 1

# CANDIDATES
set candidates {}
foreach inst [refine_registers] {
  if {[load_count $inst] > $max_loads} {
    lappend candidates $inst
  }
}
puts "clone: [llength $candidates] refine-path registers drive more than $max_loads loads"

# CLONE PLACES
# Slack is read for every register first, on the placement as it stands. A copy goes from its
# register towards its group's centre, the further the more slack its input has against its output.
set plans {}
foreach inst $candidates {
  set input_slack [expr {max(1.0, [slack_of $inst D])}]
  set output_slack [expr {max(1.0, [slack_of $inst QN])}]
  set pull [expr {min(1.0, max(0.2, $input_slack / ($input_slack + $output_slack)))}]
  lappend plans [list $inst $pull $input_slack $output_slack]
}

# CLONING
# A copy shares the clock, data and scan enable of its register, so the two hold the same state in
# functional mode. Each copy joins the scan chain right behind its register, which keeps full scan and
# keeps the chain's next flop on one driver. Every driver keeps one load free for that link and two
# for the repairs to come.
set report [open $reports_dir/3_4_clone.rpt w]
puts $report [format "%-64s %5s %6s %8s %8s" register loads copies "D slack" "Q slack"]
set clones 0
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
foreach plan $plans {
  lassign $plan inst pull input_slack output_slack
  set name [$inst getName]
  set master [$inst getMaster]
  set output_net [[$inst findITerm QN] getNet]
  lassign [trace_loads $output_net 0] loads repeaters
  set chain_loads {}
  set data_loads {}
  foreach load $loads {
    if {[is_chain_load [lindex $load 0]]} {
      lappend chain_loads $load
    } else {
      lappend data_loads $load
    }
  }
  set groups [expr {int(ceil(double([llength $data_loads]) / ($max_loads - 3)))}]
  puts $report [format "%-64s %5d %6d %8.1f %8.1f" $name [llength $loads] [expr {$groups - 1}] \
    $input_slack $output_slack]

  # free the loads and take out the repeater tree
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  foreach repeater $repeaters {
    set net [[output_iterm $repeater] getNet]
    odb::dbInst_destroy $repeater
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  # the group nearest the register stays on it
  lassign [$inst getLocation] home_x home_y
  set parts [split_loads $data_loads $groups]
  set nearest 0
  set best Inf
  for {set k 0} {$k < [llength $parts]} {incr k} {
    lassign [centre_of [lindex $parts $k]] x y
    set distance [expr {abs($x - $home_x) + abs($y - $home_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $k
    }
  }
  set parts [linsert [lreplace $parts $nearest $nearest] 0 [lindex $parts $nearest]]

  # the chain's next flop moves to the last copy
  set last [expr {[llength $parts] - 1}]
  lset parts $last [concat [lindex $parts $last] $chain_loads]

  set copy 0
  foreach part $parts {
    if {$copy == 0} {
      set driver $inst
      set net $output_net
    } else {
      set driver [odb::dbInst_create $block $master ${name}_clone$copy]
      foreach pin {CLK D SE} {
        [$driver findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$driver findITerm SI] connect $net
      set net [new_net ${name}_clone${copy}_qn]
      [$driver findITerm QN] connect $net
      lassign [centre_of $part] x y
      set x [expr {round($home_x + $pull * ($x - $home_x))}]
      set y [expr {round($home_y + $pull * ($y - $home_y))}]
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      incr clones
    }
    set inverted {}
    foreach load $part {
      if {[lindex $load 1]} {
        lappend inverted [lindex $load 0]
      } else {
        [lindex $load 0] connect $net
      }
    }
    if {[llength $inverted] > 0} {
      set suffix [expr {$copy == 0 ? "" : "_clone$copy"}]
      set inverter [odb::dbInst_create $block $inverter_master ${name}${suffix}_inv]
      [$inverter findITerm A] connect $net
      set inverted_net [new_net ${name}${suffix}_q]
      [$inverter findITerm Y] connect $inverted_net
      foreach iterm $inverted {
        $iterm connect $inverted_net
      }
      lassign [$driver getLocation] x y
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
    }
    incr copy
  }
}
close $report
puts "clone: $clones copies added"

# LEGALIZE AND REPAIR
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# LOAD CHECK
check_refine_loads

# TIMING AFTER
estimate_parasitics -placement
puts "cloned timing"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $results_dir/3_4_clone.odb
