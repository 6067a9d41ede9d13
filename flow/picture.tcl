set tech_lef $::env(TECH_LEF)
set cell_lefs $::env(SC_LEF)
set macro_lefs $::env(ADDITIONAL_LEFS)
set def_file [file normalize $::env(PICTURE_DEF)]
set picture [file normalize $::env(PICTURE)]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# DISPLAY
# The grid and the upper layers are hidden so that the placement reads at 600 pixels. At that width a
# cell is under a pixel high, and only the detailed view still draws it.
set display {}
foreach layer {M5 M6 M7 M8 M9 V5 V6 V7 V8 V9} {
  lappend display -display_option [list Layers/$layer false]
}
lappend display -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend display -display_option {Instances/Physical/* false}
lappend display -display_option [list "Misc/Detailed view" true]

# SPARE CELLS
# Cells whose names match a pattern of PICTURE_MARK are highlighted. Highlights exist only in the GUI, so that
# picture is drawn inside a hidden GUI session.
proc save_marked_image {} {
  foreach name $::marked {
    select -type Inst -name $name -highlight 0
  }
  gui::clear_selections
  save_image -width 600 {*}$::area {*}$::display $::picture
}

if {![info exists ::env(PICTURE_MARK)]} {
  save_image -width 600 {*}$display $picture
} else {
  set ::marked {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::env(PICTURE_MARK) {
      if {[string match $pattern [$inst getName]]} {
        lappend ::marked [$inst getName]
        break
      }
    }
  }
  puts "picture: [llength $::marked] cells marked"
  if {[llength $::marked] == 0} {
    error "no cell matches $::env(PICTURE_MARK)"
  }

  # PICTURE_ZOOM draws only the marked cells' bounding box with that margin in microns.
  set ::area {}
  if {[info exists ::env(PICTURE_ZOOM)]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes [lmap name $::marked {[$block findInst $name] getBBox}]
    set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($dbu) - $::env(PICTURE_ZOOM)}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / double($dbu) - $::env(PICTURE_ZOOM)}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($dbu) + $::env(PICTURE_ZOOM)}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / double($dbu) + $::env(PICTURE_ZOOM)}]
    set ::area [list -area [list $x0 $y0 $x1 $y1]]
  }
  lappend display -display_option {Layers/M2 false} -display_option {Layers/M3 false} \
    -display_option {Layers/M4 false}
  set ::display $display
  set ::picture $picture
  gui::show save_marked_image false
}
