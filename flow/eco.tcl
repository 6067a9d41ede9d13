set output_def $::env(ECO_EDIT_DEF)
set nets_file $::env(ECO_NETS)
set record_file $::env(ECO_RECORD)

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set record [open $record_file w]

proc note {line} {
  puts $line
  puts $::record $line
}

proc fail {message} {
  error "eco: $message"
}

# NETLIST QUERIES
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]}]
}

proc register_name {inst} {
  set name [string map {\\ ""} [$inst getName]]
  regsub {\$.*$} $name "" name
  regsub {\[\d+\]$} $name "" name
  return $name
}

# Registers reached from a cell's output through combinational cells.
proc forward_registers {inst} {
  set registers [dict create]
  set seen [dict create]
  set stack [list $inst]
  while {[llength $stack] > 0} {
    set stack [lassign $stack current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    if {[is_register $current]} {
      dict set registers [register_name $current] 1
      continue
    }
    set net [output_net $current]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend stack [$iterm getInst]
      }
    }
  }
  return [dict keys $registers]
}

# Registers in the fan-in cone of a net.
proc backward_registers {net} {
  set registers [dict create]
  set seen [dict create]
  set stack [list $net]
  while {[llength $stack] > 0} {
    set stack [lassign $stack current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set driver [driver_of $current]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      dict set registers [register_name $inst] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }
  return [lsort [dict keys $registers]]
}

proc all_in {names pattern} {
  foreach name $names {
    if {![string match $pattern $name]} {
      return 0
    }
  }
  return [expr {[llength $names] > 0}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# START ACCEPTED
# The port's start flag passes through buffers to the gate that ANDs it with the port's valid word;
# that gate's output is start_accepted, and one inverter gives its complement.
set gates {}
set stack [list [[$block findBTerm sym_in_start] getNet]]
while {[llength $stack] > 0} {
  set stack [lassign $stack net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend stack [output_net $inst]
    } elseif {[regexp {^AND2} [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
}
if {[llength $gates] != 1} {
  fail "sym_in_start reaches [llength $gates] AND2 gates through its buffers"
}
set inst [lindex $gates 0]
set start_net [output_net $inst]
set start_n_net NULL
foreach iterm [$start_net getITerms] {
  if {[$iterm isInputSignal] && [regexp {^INV} [[[$iterm getInst] getMaster] getName]]} {
    if {$start_n_net ne "NULL"} {
      fail "start_accepted [$start_net getName] has two inverters"
    }
    set start_n_net [output_net [$iterm getInst]]
  }
}
if {$start_n_net eq "NULL"} {
  fail "start_accepted [$start_net getName] has no inverter"
}
note "start_accepted [$start_net getName] from [$inst getName] ([[$inst getMaster] getName])"
note "start_accepted_n [$start_n_net getName]"

# CONFIGURATION UNIT'S COPY
# A pin belongs to u_config's copy when every register behind its cell is u_config's.
set config_pins {}
set config_pins_n {}
foreach {net polarity} [list $start_net true $start_n_net inverted] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set registers [forward_registers [$iterm getInst]]
    if {[all_in $registers u_config.*]} {
      if {$polarity eq "true"} {
        lappend config_pins $iterm
      } else {
        lappend config_pins_n $iterm
      }
      note "u_config pin [pin_name $iterm] ($polarity, [[[$iterm getInst] getMaster] getName]) reaches [join $registers { }]"
    }
  }
}
if {[llength $config_pins] + [llength $config_pins_n] == 0} {
  fail "no pin of start_accepted reaches u_config's registers alone"
}

# STATE DECODE
# The code that an AND of the three state bits, each from a flop's QN or through one inverter, decodes;
# -1 for any other gate.
set armed_code 6

proc state_decode {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![regexp {^AND3} [[[$driver getInst] getMaster] getName]]} {
    return -1
  }
  set code 0
  set bits {}
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set source [driver_of [$iterm getNet]]
    set value 0
    if {[regexp {^INV} [[[$source getInst] getMaster] getName]]} {
      set value 1
      set source [driver_of [[[$source getInst] findITerm A] getNet]]
    }
    if {$source eq "NULL" || [[$source getMTerm] getName] ne "QN"
        || ![regexp {^u_config\.state\[(\d)\]} [string map {\\ ""} [[$source getInst] getName]] -> bit]} {
      return -1
    }
    lappend bits $bit
    set code [expr {$code | ($value << $bit)}]
  }
  if {[lsort $bits] ne {0 1 2}} {
    return -1
  }
  return $code
}

# TERM LITERALS
# The ARMED decode and drained are nets at the inputs of u_config's own gates. drop is the AND of
# the complements of the synchronized request and filling.
set armed_net NULL
set drained_net NULL
foreach iterm [concat $config_pins $config_pins_n] {
  foreach input [[$iterm getInst] getITerms] {
    set net [$input getNet]
    if {![$input isInputSignal] || $net eq "NULL" || $net eq $start_net || $net eq $start_n_net} {
      continue
    }
    set registers [backward_registers $net]
    if {$registers eq [list u_config.state] && [state_decode $net] == $armed_code} {
      set armed_net $net
    }
    if {[lsearch -glob $registers u_output.valid_pipe] >= 0 && [lsearch -glob $registers u_interpolator.*] >= 0
        && [lsearch -glob $registers u_config.*] < 0} {
      if {$drained_net ni [list NULL $net]} {
        fail "two candidates for drained: [$drained_net getName] and [$net getName]"
      }
      set drained_net $net
    }
  }
}
if {$armed_net eq "NULL"} {
  fail "no ARMED decode at the inputs of u_config's gates"
}
if {$drained_net eq "NULL"} {
  fail "no drained net at the inputs of u_config's gates"
}

set drop_net NULL
foreach inst [$block getInsts] {
  if {![regexp {^AND2} [[$inst getMaster] getName]]} {
    continue
  }
  set sources {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set driver [driver_of [$iterm getNet]]
      if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
        set sources {}
        break
      }
      lappend sources [register_name [$driver getInst]]
    }
  }
  if {[lsort $sources] eq [list u_config.filling u_config.u_request_sync.sync_out]} {
    if {$drop_net ne "NULL"} {
      fail "two drop gates"
    }
    set drop_net [output_net $inst]
  }
}
if {$drop_net eq "NULL"} {
  fail "no drop gate"
}
foreach {name net} [list armed $armed_net drained $drained_net drop $drop_net] {
  note "$name [$net getName] from [[[driver_of $net] getInst] getName] behind [join [lsort -unique [backward_registers $net]] { }]"
}

# SPARE CLUSTER
# The nearest cluster to u_config's pins whose gates are all still tied.
set config_insts [lsort -unique [lmap iterm [concat $config_pins $config_pins_n] {$iterm getInst}]]
set x_sum 0
set y_sum 0
foreach inst $config_insts {
  lassign [$inst getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
set x_pins [expr {$x_sum / [llength $config_insts]}]
set y_pins [expr {$y_sum / [llength $config_insts]}]

set spare_kinds {inv0 inv1 nor0 aoi}
set best ""
set best_distance 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c\d+_r\d+)_tie$} [$inst getName] -> cluster]} {
    continue
  }
  set tie [$block findNet ${cluster}_low]
  set free [expr {$tie ne "NULL"}]
  foreach kind $spare_kinds {
    set spare [$block findInst ${cluster}_$kind]
    if {$spare eq "NULL" || [output_net $spare] ne "NULL"} {
      set free 0
      break
    }
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
        set free 0
      }
    }
  }
  if {!$free} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $x_pins) + abs($y - $y_pins)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $cluster
    set best_distance $distance
  }
}
if {$best eq ""} {
  fail "no free spare cluster"
}
set dbu [$block getDbUnitsPerMicron]
note "cluster $best, [format %.2f [expr {double($best_distance) / $dbu}]] um from u_config's pins (Manhattan)"
set tie_net [$block findNet ${best}_low]

# BASE WIRING
# Every net whose pins change loses its wiring, and only these nets are routed again.
set touched [list $start_net $start_n_net $armed_net $drained_net $drop_net $tie_net]

# TERM
# ARMED & drained & ~drop is ORed into u_config's copy of start_accepted. The AOI takes drained, the
# latest of the literals, and start_accepted, which comes from the ports, one gate ahead of the pins.
# The spare gates and their tie nets are dont_touch, so each is released for its edit and marked again after it.
proc connect {cluster kind pin net} {
  set inst [[ord::get_db_block] findInst ${cluster}_$kind]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
  $inst setDoNotTouch 1
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    fail "net $name exists already"
  }
  $net setSigType SIGNAL
  lappend ::touched $net
  return $net
}

set armed_n [new_net eco_armed_n]
set armed_kept [new_net eco_armed_kept]
set config_start_n [new_net eco_config_start_n]
set config_start [new_net eco_config_start]

connect $best inv1 A $armed_net
connect $best inv1 Y $armed_n
connect $best nor0 A $armed_n
connect $best nor0 B $drop_net
connect $best nor0 Y $armed_kept
connect $best aoi A1 $armed_kept
connect $best aoi A2 $drained_net
connect $best aoi B $start_net
connect $best aoi Y $config_start_n
connect $best inv0 A $config_start_n
connect $best inv0 Y $config_start

foreach iterm $config_pins {
  $iterm disconnect
  $iterm connect $config_start
}
foreach iterm $config_pins_n {
  $iterm disconnect
  $iterm connect $config_start_n
}

foreach {kind logic} {
  inv1 "eco_armed_n = ~armed"
  nor0 "eco_armed_kept = ~(eco_armed_n | drop) = armed & ~drop"
  aoi "eco_config_start_n = ~((eco_armed_kept & drained) | start_accepted)"
  inv0 "eco_config_start = ~eco_config_start_n = start_accepted | (armed & drained & ~drop)"
} {
  set inst [$block findInst ${best}_$kind]
  set pins [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND} ? [continue] :
      "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"}
  }]
  note "cell [$inst getName] [[$inst getMaster] getName] [join $pins { }]: $logic"
}
foreach iterm $config_pins {
  note "moved [pin_name $iterm] to eco_config_start"
}
foreach iterm $config_pins_n {
  note "moved [pin_name $iterm] to eco_config_start_n"
}

# WIRES AND OUTPUTS
set channel [open $nets_file w]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $channel [$net getName]
  note "touched net [$net getName], [llength [$net getITerms]] pins"
}
close $channel
close $record
write_def $output_def
