# ==============================================================================
# scan_replace.tcl : swap every plain flop for its scan twin
# ==============================================================================

# DFFHQNx1 to x3 become SDFHx1 to x3, which keep the same QN output. The scan
# flops are LVT whatever Vt the plain flop had. Flops with an asynchronous
# reset (the reset synchronizers) have no scan twin and stay as they are.
#
# The swap rewrites the synthesized database in a session without constraints.
# Once an SDC is read, deleting a flop would leave its exceptions empty.
set synthesized $::env(RESULTS_DIR)/1_synth.odb
read_db $synthesized
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_} [[$inst getMaster] getName] -> drive]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable

  # Until the chains are stitched, each flop shifts its own output back in,
  # so that no scan input floats.
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_out]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  incr swapped
}

# No plain flop without a reset may remain
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Q} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
puts "Scan replacement: $swapped flops swapped to SDFH"
write_db $synthesized
