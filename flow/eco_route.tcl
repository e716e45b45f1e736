# ==============================================================================
# eco_route.tcl : port buffers, stronger drivers and split nets
# ==============================================================================

# An input port whose net reaches logic other than a buffer gets a buffer at
# its pin for that logic. A driver whose pins stay over their slew limit
# after the flavour swaps gets the next stronger size of its cell where its
# own pin is over, and has its net split where only its loads are. The new
# and wider cells are legalized alone and their nets are routed again by an
# incremental global and detailed route, while every other wire stays as it
# is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_swap.odb 5_4_swap.sdc
source $::env(TDEC_FLOW_DIR)/eco_util.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# Input ports whose net reaches a cell other than a buffer. The placement
# stage's rec_tready tree hangs the ready's decode gates on the port itself,
# beside the tree's root buffer.
proc ports_on_logic {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
      lappend loads $iterm
    }
    if {[llength $loads]} {
      lappend ports [list $bterm $loads]
    }
  }
  return $ports
}

set drivers [slew_drivers]
set ports [ports_on_logic]
puts "ECO route: [llength $drivers] drivers of pins over their slew limit"
puts "ECO route: [llength $ports] input ports on logic without a buffer"
if {![llength $drivers] && ![llength $ports]} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# The next drive strength of the same cell and flavour, with or without the
# f of the ASAP7 names (BUFx5 is followed by BUFx6f)
proc stronger {master} {
  if {![regexp {^(.+)x(\d+)f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> base drive flavour]} {
    return NULL
  }
  set best NULL
  set best_drive 0
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      if {![regexp "^${base}x(\\d+)f?_ASAP7_75t_${flavour}\$" [$other getName] -> other_drive]} continue
      if {$other_drive <= $drive} continue
      if {$best eq "NULL" || $other_drive < $best_drive} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}

source $::env(TDEC_FLOW_DIR)/global_route.tcl
remove_fillers
global_route -start_incremental
set resized {}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Each input port reaches its logic through a buffer (TDEC_ECO_PORT_BUFFER)
# at the pin, which takes the port's logic loads. The port's buffers stay on
# the port, so the rec_tready tree keeps its root's load and its paths, and
# only the decode gates' paths gain the new buffer's delay.
foreach entry $ports {
  lassign $entry bterm loads
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set name [$bterm getName]_eco_input
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TDEC_ECO_PORT_BUFFER)] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  lappend resized $buffer
  puts "ECO route: $name ($::env(TDEC_ECO_PORT_BUFFER)) drives [llength $loads] loads of [$bterm getName]:\
    [join [lmap iterm $loads {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] {, }]"
}
if {[llength [ports_on_logic]]} {
  error "input ports still on logic: [lmap entry [ports_on_logic] {[[lindex $entry 0] getName]}]"
}

# ------------------------------------------------------------------------------
# Split nets
# ------------------------------------------------------------------------------
# Where the driver's own pin is within its limit, the wire makes the slow
# edges and no size helps, so the net is split instead. Its loads are halved
# along the longer side of their box until no group has more than
# TDEC_ECO_SPLIT_LOADS loads. The group nearest the driver stays on the net,
# and every other group gets a buffer of the driver's flavour at its centre.
proc load_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [load_groups [lrange $sorted $half end] $limit]]
}

proc split_net {inst} {
  set block [ord::get_db_block]
  set net [[$inst getFirstOutput] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set groups [load_groups $loads $::env(TDEC_ECO_SPLIT_LOADS)]
  if {[llength $groups] < 2} {
    error "[$inst getName] is over the slew limit on a net of [llength $loads] loads"
  }

  # The group whose centre is nearest the driver keeps it
  lassign [$inst getLocation] driver_x driver_y
  set centres {}
  set nearest 0
  set best -1
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest [llength $centres]
    }
    lappend centres [list $x $y]
  }

  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$flavour]
  set buffers {}
  set index -1
  foreach group $groups centre $centres {
    incr index
    if {$index == $nearest} continue
    set name eco_split[incr ::split_count]
    set buffer [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $new_net
    }
    $buffer setLocation {*}$centre
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    lappend buffers $buffer
  }
  puts "ECO route: [$inst getName] net of [llength $loads] loads split into [llength $groups] groups, [llength $buffers] buffers"
  return $buffers
}

# Output pins over their limit, whose drivers are upsized instead
proc driver_pins_over {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [get_property $pin direction] eq "output"} {
        lappend pins [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  return $pins
}

set split_count 0
set over [driver_pins_over]
set upsize {}
foreach name $drivers {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  if {$name in $over} {
    lappend upsize $name
  } else {
    lappend resized {*}[split_net $inst]
    lappend resized $inst
  }
}

# ------------------------------------------------------------------------------
# Stronger sizes
# ------------------------------------------------------------------------------
set drivers $upsize
for {set pass 0} {$pass < 3 && [llength $drivers]} {incr pass} {
  foreach name $drivers {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set next [stronger [$inst getMaster]]
    if {$next eq "NULL"} {
      error "no stronger size for [$inst getName] ([[$inst getMaster] getName])"
    }
    puts "ECO route: [$inst getName] [[$inst getMaster] getName] -> [$next getName]"
    $inst swapMaster $next
    if {$inst ni $resized} {
      lappend resized $inst
    }
  }
  set still {}
  foreach name [slew_drivers] {
    if {$name in $upsize} {
      lappend still $name
    }
  }
  set drivers $still
}
if {[llength $drivers]} {
  error "drivers still over the slew limit after three sizes: $drivers"
}

# ------------------------------------------------------------------------------
# Placement and routing of the resized drivers
# ------------------------------------------------------------------------------
# Every other cell is locked while the placement is legalized, so that only
# the resized drivers move
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $resized || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Nets of pins that stopped an earlier attempt are routed again as well
set retry_file $::env(RESULTS_DIR)/5_4_eco_route_pins.txt
if {[file exists $retry_file]} {
  set file [open $retry_file]
  set retry_pins [split [string trim [read $file]] \n]
  close $file
  foreach pin $retry_pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "ECO route: no instance for pin $pin"
    }
    set net [[$inst findITerm $pin_name] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "ECO route: net [$net getName] of $pin is routed again"
  }
}
global_route -end_incremental

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt -verbose 1} message]
set route_text [utl::teeStringEnd]

# The router finds every pin's access again, and an untouched pin can come
# out without an access point (DRT-1231) and stop it. Such pins are kept for
# the next attempt, which the Makefile starts from the swapped database.
if {$failed} {
  set pins [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_text] {set pin}]
  if {$message eq "DRT-1231" && [llength $pins]} {
    set file [open $::env(RESULTS_DIR)/5_4_eco_route_pins.txt a]
    puts $file [join $pins \n]
    close $file
  }
  error "ECO route: detailed route failed ($message) at [join $pins {, }]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
