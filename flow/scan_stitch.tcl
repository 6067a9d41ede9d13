set block [ord::get_db_block]

# CHAIN PLAN
set core_chains 8
set ring_chain 8
set ::asynchronous_ports {rst_n ring_rst_n}

# NET TRACING
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {}
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Follows a net back through buffers and inverters, and through a clock gate to its clock input.
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {[llength $driver] == 0 || [lindex $driver 0] eq "port"} {
      return $driver
    }
    set inst [lindex $driver 1]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK DOMAINS
set domains [dict create clk {} ring_clk {}]
set stray {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set root [source_of [[$inst findITerm CLK] getNet]]
  if {[lindex $root 0] eq "port" && [dict exists $domains [lindex $root 1]]} {
    dict lappend domains [lindex $root 1] $inst
    set ::domain_of([$inst getName]) [lindex $root 1]
  } else {
    lappend stray [$inst getName]
  }
}
if {[llength $stray] > 0} {
  puts [join [lrange $stray 0 19] "\n"]
  error "[llength $stray] scan flops are clocked by neither clk nor ring_clk"
}

# SYNCHRONIZER FIRST STAGES
# A first stage samples a reset port or the other domain, through whatever reset gating its register
# has, and its output must reach only the second stage. Any register whose data cone holds such a
# source is kept off the chain ends, which also spares the qualified crossings.
proc cone_tags {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[info exists ::cone_tags($key)]} {
    return $::cone_tags($key)
  }
  set ::cone_tags($key) {}
  set tags {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in $::asynchronous_ports} {
      lappend tags asynchronous
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[info exists ::domain_of([$inst getName])]} {
      lappend tags $::domain_of([$inst getName])
    } elseif {[[$inst getMaster] isBlock]} {
      lappend tags [lindex [source_of [[$inst findITerm clk] getNet]] 1]
    } else {
      foreach input [signal_inputs $inst] {
        lappend tags {*}[cone_tags [$input getNet]]
      }
    }
  }
  set ::cone_tags($key) [lsort -unique $tags]
  return $::cone_tags($key)
}

set first_stages {}
dict for {domain flops} $domains {
  foreach inst $flops {
    foreach tag [cone_tags [[$inst findITerm D] getNet]] {
      if {$tag ne $domain} {
        lappend first_stages [$inst getName]
        break
      }
    }
  }
}
puts "scan stitch: [llength $first_stages] registers sample a reset port or the other domain"

# ORDER BY LOCATION
# Each chain snakes up and down columns of its own region, and the even column count brings it back
# to the south edge, where its scan ports are.
proc snake {flops} {
  set count [llength $flops]
  if {$count == 0} {
    return {}
  }
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set width [expr {max(1, $x_max - $x_min)}]
  set height [expr {max(1, $y_max - $y_min)}]
  # Column width sqrt(3 A / n) balances the sideways and the upward step between neighbours.
  set column_width [expr {sqrt(3.0 * $width * $height / $count)}]
  set columns [expr {max(2, 2 * round($width / (2.0 * $column_width)))}]
  set keyed {}
  foreach inst $flops x $xs y $ys {
    set column [expr {min($columns - 1, int(($x - $x_min) * $columns / ($width + 1)))}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set result {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $item 2]
  }
  return $result
}

proc by_x {flops} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [centre $inst] 0] $inst]
  }
  set result {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend result [lindex $item 1]
  }
  return $result
}

set chains {}
set core_flops [by_x [dict get $domains clk]]
set total [llength $core_flops]
set start 0
for {set n 0} {$n < $core_chains} {incr n} {
  set length [expr {$total / $core_chains + ($n < $total % $core_chains ? 1 : 0)}]
  lappend chains [snake [lrange $core_flops $start [expr {$start + $length - 1}]]]
  incr start $length
}
lappend chains [snake [dict get $domains ring_clk]]

# CHAIN ENDS
set moved 0
set fixed_chains {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  if {$last >= 0 && [[lindex $chain $last] getName] in $first_stages} {
    for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
      if {[[lindex $chain $k] getName] ni $first_stages} {
        set swap [lindex $chain $k]
        lset chain $k [lindex $chain $last]
        lset chain $last $swap
        incr moved
        break
      }
    }
  }
  lappend fixed_chains $chain
}
set chains $fixed_chains

# STITCH
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The scan outputs come tied low from synthesis, through a buffer or straight from a tie cell. Each
# port leaves that net, and the buffers and tie cells left with nothing to drive are removed.
proc free_output_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      lappend drivers [$iterm getInst]
    }
    if {[llength $drivers] != 1} {
      return
    }
    set inst [lindex $drivers 0]
    set master [[$inst getMaster] getName]
    set next "NULL"
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set next [[lindex [signal_inputs $inst] 0] getNet]
    } elseif {![string match TIE* $master]} {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set wire_length 0
for {set n 0} {$n < [llength $chains]} {incr n} {
  set chain [lindex $chains $n]
  set previous [port_net "scan_in\[$n\]"]
  set previous_inst {}
  foreach inst $chain {
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $previous
    if {$previous_inst ne {}} {
      lassign [centre $previous_inst] x0 y0
      lassign [centre $inst] x1 y1
      set wire_length [expr {$wire_length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous [output_net $inst]
    set previous_inst $inst
  }
  free_output_port "scan_out\[$n\]"
  [[ord::get_db_block] findBTerm "scan_out\[$n\]"] connect $previous
}

# REPORT
set dbu [$block getDbUnitsPerMicron]
for {set n 0} {$n < [llength $chains]} {incr n} {
  set chain [lindex $chains $n]
  set domain [expr {$n == $ring_chain ? "ring_clk" : "clk"}]
  puts [format "scan chain %d: %5d flops on %-8s last %s" $n [llength $chain] $domain [[lindex $chain end] getName]]
}
puts [format "scan stitch: %d ends moved off first stages, %.0f um between neighbours" $moved [expr {double($wire_length) / $dbu}]]
