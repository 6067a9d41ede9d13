set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# PLAIN FLOPS
# The kit's DFFHQNx1 to x3 have a scan twin with the same QN output. Any other register (Q output,
# asynchronous set or reset, latch) has none, so it stops the flow here.
set swapped 0
set unmatched {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_$flavour]
    if {$scan_master eq "NULL"} {
      lappend unmatched "[$inst getName] ($master)"
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL|SDFL)} $master]} {
    lappend unmatched "[$inst getName] ($master)"
  }
}

if {[llength $unmatched] > 0} {
  puts [join $unmatched "\n"]
  error "[llength $unmatched] registers have no scan twin"
}
puts "scan swap: $swapped flops now SDFH, SI left open for stitching"
