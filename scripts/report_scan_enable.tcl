set corner $::env(CORNER)
set report_file $::env(REPORT_FILE)

# READ DESIGN
foreach lib $::env(REPORT_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Instance names hold brackets, which get_pins would read as a pattern.
proc pin_of {inst pin_name} {
  return [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin_name]
}

# SCAN-ENABLE TREE
# The tree is every net that scan_en reaches through buffers and inverters. Its end pins are the SE
# pins of the scan flops and of the clock gates.
set tree_nets {}
set flop_pins {}
set gate_pins {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[regexp {^ICG} $master] && $pin_name eq "SE"} {
      lappend gate_pins [pin_of $inst SE]
    } elseif {[regexp {^SDF} $master] && $pin_name eq "SE"} {
      lappend flop_pins [pin_of $inst SE]
    } else {
      error "scan_en reaches [$inst getName]/$pin_name ($master), which is neither a buffer nor an SE pin"
    }
  }
}
if {[llength $flop_pins] == 0 || [llength $gate_pins] == 0} {
  error "no SE pins found behind scan_en"
}

# SLACK
proc worst {pins property} {
  set worst INF
  set where ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value eq "INF" || $value eq "-INF"} {
      error "[get_full_name $pin] has no $property"
    }
    if {$worst eq "INF" || $value < $worst} {
      set worst $value
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

# SLEW
set slew 0.0
set slew_pin ""
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    set pin [pin_of [$iterm getInst] [[$iterm getMTerm] getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value > $slew} {
        set slew $value
        set slew_pin [get_full_name $pin]
      }
    }
  }
}

set report [open $report_file w]
puts $report "corner $corner"
puts $report "tree [llength $tree_nets] nets, [llength $flop_pins] flop SE pins, [llength $gate_pins] clock-gate SE pins"
foreach {label pins} [list flop $flop_pins gate $gate_pins] {
  lassign [worst $pins slack_max] value where
  puts $report [format "setup to %s SE %.1f ps at %s" $label $value $where]
  lassign [worst $pins slack_min] value where
  puts $report [format "hold to %s SE %.1f ps at %s" $label $value $where]
}
puts $report [format "largest slew %.1f ps at %s" $slew $slew_pin]
close $report

report_checks -from [get_ports scan_en] -path_delay max -group_path_count 2 -fields {slew cap fanout}
report_checks -from [get_ports scan_en] -path_delay min -group_path_count 2
