# REFINE-PATH REGISTERS
# The clone stage, the router's load check, the layout figures and the two hand-off reports take the
# registers from this list. It holds the read side's registers too, because the coarse phase, sine,
# cosine and read select that they hold are broadcast to the lanes.
set ::max_loads 24
set ::refine_patterns {
  u_derotator.* u_test_rotator.* u_metric.* u_window.* u_min_select.* u_output.*
  u_interpolator.rd_* u_buffer.read_* u_buffer.bank_*
}

# A layout whose read side holds other registers gives its whole list in a file (REFINE_LIST), as
# whitespace-separated patterns.
if {[info exists ::env(REFINE_LIST)] && $::env(REFINE_LIST) ne ""} {
  set channel [open $::env(REFINE_LIST)]
  set ::refine_patterns [string trim [read $channel]]
  close $channel
  if {[llength $::refine_patterns] == 0} {
    error "$::env(REFINE_LIST) names no refine-path registers"
  }
}

# LOAD TRACING
# The clone stage moves the pins that a register's output reaches through a tree of buffers and
# inverters, and rebuilds that tree. A repeater in front of an output port is kept and moved as one
# load. Parity 1 marks a load that sees the output inverted.
# Placement repair may also pick a clock inverter (CKINVDC) as a repeater. The tracing and the load
# count below take the same cells, or a load tree behind such a cell stays whole on one copy.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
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
      set next [expr {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]] ? 1 - $parity : $parity}]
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

# LOAD COUNT
# The load checks and the reports count this way. The count passes through every buffer and
# inverter, hold and clock cells included, and on past a repeater in front of a port, where the clone
# stage's tracing stops.
proc net_loads {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [output_iterm $inst]
    if {[is_repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      incr count [net_loads [$output getNet]]
    } else {
      incr count
    }
  }
  return $count
}

proc load_count {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [net_loads $net]
}

# REGISTER LIST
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

# LOAD CHECK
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
