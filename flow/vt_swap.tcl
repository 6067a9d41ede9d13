set step $::env(SWAP_STEP)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir
set start [clock milliseconds]

# FIGURES
# Each session leaves its figures in a file of key and value lines, and the report step reads them
# back. A missing file or key stops the report.
proc write_figures {name figures} {
  set channel [open [file join $::reports_dir vt_swap_$name.txt] w]
  dict for {key value} $figures {
    puts $channel [list $key $value]
  }
  close $channel
}

proc read_figures {name keys} {
  set path [file join $::reports_dir vt_swap_$name.txt]
  if {![file exists $path]} {
    error "no figures from the $name session ($path)"
  }
  set channel [open $path]
  set figures [dict create]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[catch {llength $line} length] || $length != 2} {
      close $channel
      error "cannot read line '$line' of $path"
    }
    dict set figures {*}$line
  }
  close $channel
  foreach key $keys {
    if {![dict exists $figures $key]} {
      error "$path gives no $key"
    }
  }
  return $figures
}

proc elapsed {} {
  return [format %.1f [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

# REPORT
# The report step reads no design, only the figures of the other sessions.
if {$step eq "report"} {
  set swap [read_figures swap {design floor guard setup_before tns_before failing_before slew_before cap_before
    candidates swapped seconds
    count_before_L count_before_SL count_before_R area_before_L area_before_SL area_before_R
    leakage_before_L leakage_before_SL leakage_before_R leakage_before_sram}]
  set applied [read_figures apply {setup_after tns_after failing_after touched_slack touched_cells slew_after
    cap_after seconds
    count_after_L count_after_SL count_after_R area_after_L area_after_SL area_after_R
    leakage_after_L leakage_after_SL leakage_after_R leakage_after_sram}]
  set hold [dict create]
  set seconds [expr {[dict get $swap seconds] + [dict get $applied seconds]}]
  foreach when {before after} {
    foreach mode {func shift} {
      set figures [read_figures hold_${mode}_$when {hold seconds}]
      dict set hold $mode $when [dict get $figures hold]
      set seconds [expr {$seconds + [dict get $figures seconds]}]
    }
  }

  set floor [dict get $swap floor]
  set guard [dict get $swap guard]
  set failures {}
  if {[dict get $applied touched_cells] != [dict get $swap swapped]} {
    lappend failures "the output database holds [dict get $applied touched_cells] swapped cells, the swap\
      session chose [dict get $swap swapped]"
  }
  if {[dict get $applied touched_slack] < $floor + $guard} {
    lappend failures [format "a path through a swapped cell has %.2f ps, below the floor of %.2f ps plus the\
      guard of %.2f ps" [dict get $applied touched_slack] $floor $guard]
  }
  if {[dict get $applied setup_after] < [dict get $swap setup_before]} {
    lappend failures [format "worst setup at SS fell from %.2f ps to %.2f ps" [dict get $swap setup_before] \
      [dict get $applied setup_after]]
  }
  if {[dict get $applied failing_after] > [dict get $swap failing_before]} {
    lappend failures "failing setup endpoints at SS rose from [dict get $swap failing_before] to\
      [dict get $applied failing_after]"
  }
  if {[dict get $applied tns_after] < [dict get $swap tns_before]} {
    lappend failures [format "total negative setup slack at SS fell from %.2f ps to %.2f ps" \
      [dict get $swap tns_before] [dict get $applied tns_after]]
  }
  foreach limit {slew cap} {
    if {[dict get $applied ${limit}_after] > [dict get $swap ${limit}_before]} {
      lappend failures "max $limit violations rose from [dict get $swap ${limit}_before] to\
        [dict get $applied ${limit}_after]"
    }
  }
  # A hold loss of up to 1 ps is accepted, and hold must stay met.
  foreach mode {func shift} {
    set before [dict get $hold $mode before]
    set after [dict get $hold $mode after]
    if {$after < $before - 1.0 || $after < 0} {
      lappend failures [format "worst hold at FF in %s mode went from %.2f ps to %.2f ps" $mode $before $after]
    }
  }

  set channel [open [file join $reports_dir vt_swap.rpt] w]
  puts $channel "Vt recovery of [dict get $swap design]"
  puts $channel ""
  puts $channel [format "%-26s %12s %12s" figure before after]
  foreach flavour {SL L R} {
    puts $channel [format "%-26s %12d %12d" "$flavour cells" \
      [dict get $swap count_before_$flavour] [dict get $applied count_after_$flavour]]
  }
  foreach flavour {SL L R} {
    puts $channel [format "%-26s %12.2f %12.2f" "$flavour area (um2)" \
      [dict get $swap area_before_$flavour] [dict get $applied area_after_$flavour]]
  }
  set total_before 0.0
  set total_after 0.0
  foreach flavour {SL L R} {
    set before [dict get $swap leakage_before_$flavour]
    set after [dict get $applied leakage_after_$flavour]
    set total_before [expr {$total_before + $before}]
    set total_after [expr {$total_after + $after}]
    puts $channel [format "%-26s %12.4f %12.4f" "$flavour leakage SS (mW)" $before $after]
  }
  puts $channel [format "%-26s %12.4f %12.4f" "cell leakage SS (mW)" $total_before $total_after]
  puts $channel [format "%-26s %12.4f %12.4f" "SRAM leakage SS (mW)" \
    [dict get $swap leakage_before_sram] [dict get $applied leakage_after_sram]]
  puts $channel [format "%-26s %12.2f %12.2f" "worst setup SS (ps)" \
    [dict get $swap setup_before] [dict get $applied setup_after]]
  puts $channel [format "%-26s %12.2f %12.2f" "total neg. setup SS (ps)" \
    [dict get $swap tns_before] [dict get $applied tns_after]]
  puts $channel [format "%-26s %12d %12d" "failing endpoints SS" \
    [dict get $swap failing_before] [dict get $applied failing_after]]
  foreach mode {func shift} {
    puts $channel [format "%-26s %12.2f %12.2f" "worst hold FF $mode (ps)" \
      [dict get $hold $mode before] [dict get $hold $mode after]]
  }
  puts $channel [format "%-26s %12d %12d" "max slew violations" \
    [dict get $swap slew_before] [dict get $applied slew_after]]
  puts $channel [format "%-26s %12d %12d" "max cap violations" \
    [dict get $swap cap_before] [dict get $applied cap_after]]
  puts $channel ""
  puts $channel [format "floor %.2f ps, guard %.2f ps, candidates %d, swapped %d" $floor $guard \
    [dict get $swap candidates] [dict get $swap swapped]]
  puts $channel [format "worst slack through swapped cells, their drivers and their loads %.2f ps" \
    [dict get $applied touched_slack]]
  puts $channel [format "sessions %.0f s" $seconds]
  foreach failure $failures {
    puts $channel "FAIL $failure"
  }
  if {[llength $failures] == 0} {
    puts $channel "PASS"
  }
  close $channel

  set channel [open [file join $reports_dir vt_swap.rpt]]
  puts [read $channel]
  close $channel
  if {[llength $failures] > 0} {
    error "Vt recovery broke [llength $failures] rules, see [file join $reports_dir vt_swap.rpt]"
  }
  exit 0
}

# READ DESIGN
foreach lib $::env(SWAP_LIB_FILES) {
  read_liberty $lib
}
if {$step eq "hold" && $::env(SWAP_WHEN) eq "after"} {
  read_db $::env(SWAP_OUTPUT_DB)
} else {
  read_db $::env(SWAP_INPUT_DB)
}
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# APPLY
# The output database is written from the routed input before any extraction, which would drop the
# router's patches. Each swap must find the master that the swap session saw.
if {$step eq "apply"} {
  set list_path [file join $reports_dir vt_swap_cells.txt]
  set channel [open $list_path]
  set swaps [split [string trim [read $channel]] "\n"]
  close $channel
  set swapped_cells {}
  foreach line $swaps {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 3} {
      error "cannot read line '$line' of $list_path"
    }
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$list_path names $name, which the database lacks"
    }
    if {[[$inst getMaster] getName] ne $from} {
      error "$name is [[$inst getMaster] getName], the swap list expects $from"
    }
    if {![replace_cell [sta::db_inst_to_sta $inst] $to]} {
      error "$name did not take $to"
    }
    lappend swapped_cells $inst
  }
  write_db $::env(SWAP_OUTPUT_DB)
  write_def $::env(SWAP_OUTPUT_DEF)
  puts "wrote [llength $swapped_cells] swaps into $::env(SWAP_OUTPUT_DB)"
}

# TIMING
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# HOLD
if {$step eq "hold"} {
  set hold [sta::worst_slack -min]
  puts [format "worst hold at FF, %s mode, %s the swaps: %.2f ps" $::env(SWAP_MODE) $::env(SWAP_WHEN) $hold]
  write_figures hold_$::env(SWAP_MODE)_$::env(SWAP_WHEN) [dict create hold $hold seconds [elapsed]]
  exit 0
}

# CENSUS
# Standard cells by flavour, with count, area and leakage from Liberty at this corner without activity.
# Fill, taps and decaps are left out, as are the SRAMs, whose leakage is given apart.
proc flavour_of {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

proc is_physical {master_name} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]
}

proc census {when} {
  set scene [sta::cmd_scene]
  set dbu [$::block getDbUnitsPerMicron]
  set figures [dict create leakage_${when}_sram 0.0]
  foreach flavour {L SL R} {
    dict set figures count_${when}_$flavour 0
    dict set figures area_${when}_$flavour 0.0
    dict set figures leakage_${when}_$flavour 0.0
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set flavour [flavour_of [$master getName]]
    if {![$master isBlock] && ($flavour eq "" || [is_physical [$master getName]])} {
      continue
    }
    set leakage [expr {[lindex [sta::instance_power [sta::db_inst_to_sta $inst] $scene] 2] * 1e3}]
    if {[$master isBlock]} {
      dict set figures leakage_${when}_sram [expr {[dict get $figures leakage_${when}_sram] + $leakage}]
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr figures count_${when}_$flavour
    dict set figures area_${when}_$flavour [expr {[dict get $figures area_${when}_$flavour] + $area}]
    dict set figures leakage_${when}_$flavour [expr {[dict get $figures leakage_${when}_$flavour] + $leakage}]
  }
  return $figures
}

# SLACK THROUGH A CELL
# A swap slows the paths through the cell and, by its input capacitance, every path through the cells
# that drive it. Its slower output slew also reaches the outputs of the logic cells that it drives,
# whose slew is the worst of all their inputs, so a path that only enters such a cell by another pin
# slows as well. The output pins of all three groups are watched. Flops and SRAMs among the loads
# are left out, since their outputs do not follow the data slew.
proc watch_pins {cell} {
  if {![info exists ::watch($cell)]} {
    set pins {}
    foreach pin [get_pins -of_objects $cell] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        lappend pins {*}[sta::net_driver_pins $net]
        continue
      }
      if {$direction ne "output"} {
        continue
      }
      lappend pins $pin
      foreach load [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction==input"]] {
        set lib_cell [get_lib_cells -quiet -of_objects $load]
        if {$lib_cell ne "" && ![get_property $lib_cell is_sequential] && ![get_property $lib_cell is_memory]
            && ![get_property $lib_cell is_macro]} {
          lappend pins {*}[get_pins -quiet -of_objects $load -filter "direction==output"]
        }
      }
    }
    set ::watch($cell) [lsort -unique $pins]
  }
  return $::watch($cell)
}

proc through_slack {cell} {
  set worst 1e30
  foreach pin [watch_pins $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc limit_violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Whether the design as it stands is no worse than before the stage in limits and setup at SS.
proc held {} {
  lassign [limit_violations] slew cap
  return [expr {$slew <= $::slew_before && $cap <= $::cap_before && [sta::worst_slack -max] >= $::setup_before
    && [sta::endpoint_violation_count max] <= $::failing_before
    && [sta::total_negative_slack -max] >= $::tns_before}]
}

# VERIFY
# The output database is timed anew with its own extraction. Every swapped cell is checked against
# the floor and guard that the swap session used.
if {$step eq "apply"} {
  set swap [read_figures swap {floor guard}]
  set touched 1e30
  foreach inst $swapped_cells {
    set slack [through_slack [sta::db_inst_to_sta $inst]]
    if {$slack < $touched} {
      set touched $slack
    }
  }
  lassign [limit_violations] slew cap
  set figures [census after]
  dict set figures setup_after [sta::worst_slack -max]
  dict set figures tns_after [sta::total_negative_slack -max]
  dict set figures failing_after [sta::endpoint_violation_count max]
  dict set figures touched_slack $touched
  dict set figures touched_cells [llength $swapped_cells]
  dict set figures slew_after $slew
  dict set figures cap_after $cap
  dict set figures seconds [elapsed]
  write_figures apply $figures
  puts [format "worst setup at SS after the swaps %.2f ps, through swapped cells %.2f ps" \
    [dict get $figures setup_after] $touched]
  exit 0
}

# FLOOR
# No swap may bring a path through its cell within the guard of the floor: the block's worst setup
# slack, or zero where that is negative, so that no passing path is slowed into failure. The worst
# slack, the failing endpoints and their total negative slack may not grow.
set guard $::env(SWAP_GUARD)
set setup_before [sta::worst_slack -max]
set tns_before [sta::total_negative_slack -max]
set failing_before [sta::endpoint_violation_count max]
set floor [expr {max($setup_before, 0.0)}]
set threshold [expr {$floor + $guard}]
lassign [limit_violations] slew_before cap_before
set figures [census before]
puts [format "floor %.2f ps, guard %.2f ps, max slew violations %d, max cap violations %d" $floor $guard \
  $slew_before $cap_before]

# CANDIDATES
# Each cell goes down a ladder of flavours, slowest first, that ends at its own.
#  - Cells on a clock net and the named clock-tree cells are left, so that insertion delay and skew
#    stay as the clock-tree stage built them.
#  - Flops, latches and clock gates are left because their clock-pin capacitance loads the tree.
#  - Spare cells are dont_touch and wait for a metal fix.
#  - Fill, taps, decaps and the SRAMs have no slower twin.
set ladders {SL {R L SL} L {R L}}
set candidates {}
set skipped [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    dict incr skipped macro
    continue
  }
  if {[is_physical $master_name]} {
    dict incr skipped physical
    continue
  }
  if {[string match spare_* $name] || [$inst isDoNotTouch]} {
    dict incr skipped spare
    continue
  }
  if {[regexp {^(clkbuf_|clock_feed_|clock_tap_)} $name]} {
    dict incr skipped clock
    continue
  }
  set cell [sta::db_inst_to_sta $inst]
  if {![dict exists $masters $master_name]} {
    set lib_cell [get_lib_cells -quiet */$master_name]
    set ladder {}
    if {$lib_cell ne "" && ![get_property $lib_cell is_sequential] && ![get_property $lib_cell is_clock_gate]
        && [regexp {^(.+)_ASAP7_75t_(SL|L)$} $master_name -> base flavour]} {
      foreach step_flavour [dict get $ladders $flavour] {
        set twin ${base}_ASAP7_75t_$step_flavour
        if {[get_lib_cells -quiet */$twin] ne "" && [[ord::get_db] findMaster $twin] ne "NULL"} {
          lappend ladder $twin
        }
      }
    }
    set sequential [expr {$lib_cell ne "" && ([get_property $lib_cell is_sequential]
      || [get_property $lib_cell is_clock_gate])}]
    dict set masters $master_name [list $sequential $ladder]
  }
  lassign [dict get $masters $master_name] sequential ladder
  if {$sequential} {
    dict incr skipped sequential
    continue
  }
  set on_clock 0
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      set on_clock 1
      break
    }
  }
  if {$on_clock} {
    dict incr skipped clock
    continue
  }
  if {[llength $ladder] < 2} {
    dict incr skipped no_twin
    continue
  }
  set slack [through_slack $cell]
  if {$slack < $threshold} {
    dict incr skipped slack
    continue
  }
  set ::rungs($cell) $ladder
  set ::level($cell) [expr {[llength $ladder] - 1}]
  lappend candidates [list $cell $slack $name]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
puts "[llength $candidates] candidates after [elapsed] s, left alone: $skipped"

# SWAPS
# A group is put on the slowest rung. Of the cells that break the floor rule, the half with the least
# slack before the swaps steps back one rung, and this repeats until none breaks it. Cells on one
# path break it together, so stepping all of them back at once would give up more than needed. Where
# the limit counts rise, or the block's worst slack, failing endpoints or total negative slack get
# worse than before the stage, the group is undone and tried in halves.
proc set_level {cell level} {
  set ::level($cell) $level
  if {![replace_cell $cell [lindex $::rungs($cell) $level]]} {
    error "[get_full_name $cell] did not take [lindex $::rungs($cell) $level]"
  }
}

proc settle {cells} {
  while 1 {
    set violators {}
    foreach cell $cells {
      if {$::level($cell) < [llength $::rungs($cell)] - 1 && [through_slack $cell] < $::threshold} {
        lappend violators $cell
      }
    }
    if {[llength $violators] == 0} {
      return
    }
    foreach cell [lrange $violators [expr {[llength $violators] / 2}] end] {
      set_level $cell [expr {$::level($cell) + 1}]
    }
  }
}

proc swap_group {cells} {
  foreach cell $cells {
    set_level $cell 0
  }
  settle $cells
  if {[held]} {
    return
  }
  foreach cell $cells {
    set_level $cell [expr {[llength $::rungs($cell)] - 1}]
  }
  if {[llength $cells] > 1} {
    set half [expr {[llength $cells] / 2}]
    swap_group [lrange $cells 0 [expr {$half - 1}]]
    swap_group [lrange $cells $half end]
  }
}

# Groups are small near the threshold, where their cells share paths, and large where the slack is
# wide enough that few of them step back.
set batch 20
if {[info exists ::env(SWAP_BATCH)] && $::env(SWAP_BATCH) ne ""} {
  set batch $::env(SWAP_BATCH)
}
set wide_batch [expr {$batch * 25}]
set wide_margin 300.0
set first 0
while {$first < [llength $candidates]} {
  set size $batch
  if {[lindex $candidates $first 1] > $threshold + $wide_margin} {
    set size $wide_batch
  }
  set group [lmap candidate [lrange $candidates $first [expr {$first + $size - 1}]] { lindex $candidate 0 }]
  swap_group $group
  incr first $size
}
set cells [lmap candidate $candidates { lindex $candidate 0 }]
puts "groups done after [elapsed] s"

# A later group can slow a path through an earlier one, so every swapped cell is checked once more.
settle $cells

set setup_after [sta::worst_slack -max]
lassign [limit_violations] slew_after cap_after
set swaps {}
foreach candidate $candidates {
  lassign $candidate cell slack name
  set top [expr {[llength $::rungs($cell)] - 1}]
  if {$::level($cell) < $top} {
    lappend swaps [list $name [lindex $::rungs($cell) $top] [lindex $::rungs($cell) $::level($cell)]]
  }
}
puts [format "%d of %d candidates swapped, worst setup %.2f ps, max slew violations %d, max cap violations %d" \
  [llength $swaps] [llength $candidates] $setup_after $slew_after $cap_after]
if {![held]} {
  error "the swaps broke the floor or a limit, no swap list is handed on"
}

# SWAP LIST
set channel [open [file join $reports_dir vt_swap_cells.txt] w]
puts $channel [join $swaps "\n"]
close $channel

dict set figures design [$block getName]
dict set figures floor $floor
dict set figures guard $guard
dict set figures setup_before $setup_before
dict set figures tns_before $tns_before
dict set figures failing_before $failing_before
dict set figures slew_before $slew_before
dict set figures cap_before $cap_before
dict set figures candidates [llength $candidates]
dict set figures swapped [llength $swaps]
dict set figures seconds [elapsed]
write_figures swap $figures
