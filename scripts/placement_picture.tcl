set def_file [file normalize $::env(PICTURE_DEF)]
set picture [file normalize $::env(PICTURE)]
set dump_file $::env(PLACEMENT_DUMP)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $def_file

# REGIONS
# The regions and their density come from the placement report's dump of the same placement.
set channel [open $dump_file]
set regions {}
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "region"} {
    lassign $line kind name x0 y0 x1 y1 core cells
    lappend regions [list $name $x0 $y0 $x1 $y1 [expr {$cells / $core}]]
  }
}
close $channel
if {[llength $regions] == 0} {
  error "$dump_file gives no regions, so the placement report has not run on this placement"
}

# UNITS
# The registers of eight units are drawn in the highlight colours, in this order: green, yellow,
# cyan, magenta, red, dark green, purple, blue.
set units {u_window u_test_rotator u_output u_derotator u_interpolator u_queue u_metric u_min_select}

proc draw {} {
  set display {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend display -display_option [list Layers/$layer false]
  }
  lappend display -display_option {Nets/Power false} -display_option {Nets/Ground false}
  lappend display -display_option {Instances/Physical/* false} -display_option {Instances/StdCells/* false}

  set group 0
  foreach unit $::units {
    select -type Inst -name $unit.* -highlight $group
    incr group
  }
  gui::clear_selections

  # Each region's label gives its placed cell area over its free core, at its centre: LW, LM and LE
  # for the lower half's west, middle and east, SW and SE for the strips, C for the channel.
  foreach region $::regions {
    lassign $region name x0 y0 x1 y1 ratio
    set short [dict get {lower_west LW lower_middle LM lower_east LE strip_west SW channel C strip_east SE} $name]
    gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [format "%s %.2f" $short $ratio]
  }
  save_image -width 450 {*}$display $::picture
}

gui::show draw false
