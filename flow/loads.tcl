# REFINE-PATH REGISTERS
set ::max_loads 24
set ::refine_patterns {
  u_derotator.* u_test_rotator.* u_metric.* u_window.* u_min_select.* u_output.*
  u_interpolator.rd_* u_buffer.read_* u_buffer.bank_*
}

# LOAD TRACING
# A register's loads are the pins that its output reaches through buffers and inverters, so a repair
# buffer tree never hides a broadcast. Parity 1 marks a load that sees the output inverted.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc trace_loads {net parity} {
  set loads {}
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [output_iterm $inst]
    if {[is_repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL"
        && [llength [[$output getNet] getBTerms]] == 0} {
      set next [expr {[string match INV* [[$inst getMaster] getName]] ? 1 - $parity : $parity}]
      lassign [trace_loads [$output getNet] $next] more_loads more_repeaters
      lappend loads {*}$more_loads
      lappend repeaters $inst {*}$more_repeaters
    } else {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      lappend loads [list $iterm $parity $x $y]
    }
  }
  return [list $loads $repeaters]
}

proc load_count {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [lindex [trace_loads $net 0] 0]] + [llength [$net getBTerms]]}]
}

# LOAD CHECK
proc refine_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $::refine_patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc check_refine_loads {} {
  set over 0
  set most 0
  foreach inst [refine_registers] {
    set count [load_count $inst]
    set most [expr {max($most, $count)}]
    if {$count > $::max_loads} {
      puts "[$inst getName] drives $count loads"
      incr over
    }
  }
  if {$over > 0} {
    error "$over refine-path registers drive more than $::max_loads loads"
  }
  puts "refine-path registers drive $most loads at most"
}
