# ==============================================================================
# report_grade.tcl : core_clk timing by unit and loop stage
# ==============================================================================

source $::env(TDEC_FLOW_DIR)/report_util.tcl

set period [setting TDEC_CORE_PERIOD_PS 1250]
set clocks [setting TDEC_CLOCKS propagated]
set stem grade_[setting TDEC_CORNER slow]_$period
if {$clocks ne "propagated"} {
  append stem _$clocks
}
set folder [setting TDEC_GRADE_DIR $::env(REPORTS_DIR)]
file mkdir $folder
set report [open $folder/$stem.rpt w]

# Lines go to the report and to the log
proc line {{text ""}} {
  puts $::report $text
  puts $text
}

proc title {text} {
  line ""
  line [string repeat - 78]
  line $text
  line [string repeat - 78]
}

proc fail {text} {
  failure $text
  puts $::report "FAIL: $text"
}

# Columns aligned, the first one to the left
proc table {rows} {
  set widths {}
  foreach row $rows {
    for {set column 0} {$column < [llength $row]} {incr column} {
      set width [string length [lindex $row $column]]
      if {$column >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
    }
  }
  foreach row $rows {
    set cells {}
    for {set column 0} {$column < [llength $row]} {incr column} {
      set width [lindex $widths $column]
      if {$column == 0} {
        lappend cells [format "%-*s" $width [lindex $row $column]]
      } else {
        lappend cells [format "%*s" $width [lindex $row $column]]
      }
    }
    line [string trimright [join $cells "  "]]
  }
}

if {[catch {open_corner_session} corner]} {
  fail "no timing session: $corner"
  close $report
  finish_report report_grade $stem
}

set clock_period [get_property [get_clocks core_clk] period]
line "Session      [file tail [setting TDEC_DB 6_final.odb]], corner $corner, parasitics [file tail [setting TDEC_SPEF estimated]], $clocks clocks"
line "Constraints  [file tail [setting TDEC_SDC constraints/tweed_tdec_func.sdc]], core_clk [format %.1f $clock_period] ps"
if {abs($clock_period - $period) > 0.01} {
  fail "core_clk period is $clock_period ps, TDEC_CORE_PERIOD_PS asks for $period"
}
figure grade corner $corner period $clock_period

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
# An endpoint belongs to the first unit whose pattern matches its name. A unit
# without a label of its own is named by the text that its pattern matched.
set units {
  synchronizers  {^(g_lane\[\d+\]\.u_lane\.u_\w+_sync|g_rx_reset\[\d+\]\.u_rx_reset_sync|u_core_reset_sync)\.}
  {}             {^g_engine\[\d+\]\.u_clock_gate\.}
  {}             {^g_engine\[\d+\]\.u_entry_gate\.}
  {}             {^g_engine\[\d+\]\.g_record\[\d+\]\.u_record_gate\.}
  {}             {^g_engine\[\d+\]\.u_engine\.u_hart_queue\.}
  {}             {^g_engine\[\d+\]\.u_engine\.u_return_stack\.}
  {}             {^g_engine\[\d+\]\.u_engine\.}
  {}             {^g_lane\[\d+\]\.u_lane\.}
  {}             {^u_deskew\.}
  {}             {^u_parser\.}
  {}             {^u_codemap_xbar\.}
  {}             {^g_bank\[\d+\]\.u_bank\.}
  {}             {^u_formatter\.}
  {}             {^u_config\.}
  ports          {^(rec_t\w+|cfg_tready|scan_out)(\[\d+\])?$}
}

proc unit_of {name} {
  set rank 0
  foreach {label pattern} $::units {
    if {[regexp $pattern $name match]} {
      if {$label eq ""} {
        set label [string trimright $match .]
      }
      return [list $label $rank $pattern]
    }
    incr rank
  }
  return {}
}

# Endpoints of each unit, units in the order of their patterns
set unit_pins {}
set unit_rank {}
set matched {}
# The tree builder's dummy loads end no data path.
foreach pin [sta::endpoints] {
  if {[regexp {^clkload\d+/} [get_full_name $pin]]} continue
  set found [unit_of [get_full_name $pin]]
  if {![llength $found]} {
    fail "endpoint [get_full_name $pin] belongs to no unit"
    continue
  }
  lassign $found unit rank pattern
  dict lappend unit_pins $unit $pin
  dict set unit_rank $unit $rank
  dict set matched $pattern 1
}
foreach {label pattern} $units {
  if {![dict exists $matched $pattern]} {
    fail "unit pattern $pattern matches no endpoint"
  }
}
set unit_order [lsort -dictionary -index 1 [lmap {unit rank} $unit_rank {list $rank $unit}]]
set unit_order [lmap entry [lsort -integer -index 0 $unit_order] {lindex $entry 1}]

# ------------------------------------------------------------------------------
# Paths as the timer reports them
# ------------------------------------------------------------------------------
# The timer's own report of one path is read back, since the path objects do
# not give the arrival at each pin along it.
proc path_text {args} {
  sta::redirect_string_begin
  catch {report_checks {*}$args -group_path_count 1 -endpoint_path_count 1 \
           -format full_clock_expanded -digits 1} message
  set text [sta::redirect_string_end]
  if {$message ne ""} {
    append text "\n$message"
  }
  return $text
}

# Start, end, slack, arrival, the clock arrival at each end counted from its
# edge, the port delay and the data stages of one reported path. An empty
# result means that the text holds no path that can be read.
proc parse_path {text} {
  if {![regexp {Startpoint: (\S+)} $text -> start]
      || ![regexp {Endpoint: (\S+)} $text -> end]
      || ![regexp {(-?\d+\.\d+)\s+slack \(} $text -> slack]
      || ![regexp {(-?\d+\.\d+)\s+data arrival time} $text -> arrival]} {
    return {}
  }
  set launch {}
  set capture {}
  set side launch
  foreach text_line [split $text \n] {
    if {[string match "*data arrival time*" $text_line]} {
      set side capture
      continue
    }
    if {$side eq "capture" && [string match "*data required time*" $text_line]} break
    if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[v^]\s+)?(.*\S)\s*$} $text_line -> delay time description]} {
      lappend $side [list $delay $time $description]
    }
  }

  set path [dict create start $start end $end slack $slack arrival $arrival \
              port_delay "" from_port 0 launch_clock "" capture_clock "" \
              uncertainty 0.0 setup 0.0 stages {}]

  # Launch side: the clock tree to the launch register, or to the reference
  # register of an input budget, then the data stages
  set edge 0.0
  set data_from -1
  set index 0
  foreach row $launch {
    lassign $row delay time description
    if {[regexp {^clock \S+ \((rise|fall) edge\)} $description]} {
      set edge $time
    } elseif {$description eq "input external delay"} {
      dict set path launch_clock [expr {$time - $delay - $edge}]
      dict set path port_delay $delay
      dict set path from_port 1
    } elseif {[dict get $path from_port] && [regexp {^\S+ \(in\)$} $description]} {
      set data_from [expr {$index + 1}]
    } elseif {$data_from < 0 && [string first "$start/" $description] == 0} {
      dict set path launch_clock [expr {$time - $edge}]
      set data_from [expr {$index + 1}]
    }
    incr index
  }
  if {$data_from < 0 || $data_from >= [llength $launch]} {
    return {}
  }
  set data [lrange $launch $data_from end-1]
  foreach row $data {
    lassign $row delay time description
    if {[regexp {^(\S+)/\S+ \((\S+)\)$} $description -> instance cell]} {
      dict lappend path stages [list $delay $instance $cell]
    }
  }

  # Capture side: the last pin of the clock tree is the capture register's
  # clock pin, or the reference register of an output budget
  set edge 0.0
  foreach row $capture {
    lassign $row delay time description
    if {[regexp {^clock \S+ \((rise|fall) edge\)} $description]} {
      set edge $time
    } elseif {[string match "clock network delay (ideal)" $description]} {
      dict set path capture_clock [expr {$time - $edge}]
    } elseif {[regexp {^\S+/\S+ \(\S+\)$} $description]} {
      dict set path capture_clock [expr {$time - $edge}]
    } elseif {$description eq "clock uncertainty"} {
      dict set path uncertainty [expr {-$delay}]
    } elseif {$description eq "library setup time"} {
      dict set path setup [expr {-$delay}]
    } elseif {$description eq "output external delay"} {
      dict set path port_delay [expr {-$delay}]
    }
  }
  if {[dict get $path capture_clock] eq ""} {
    return {}
  }
  return $path
}

# The largest stage delays of a path, largest first
proc largest_stages {path count} {
  set stages [lsort -real -decreasing -index 0 [dict get $path stages]]
  set words {}
  foreach stage [lrange $stages 0 $count-1] {
    lassign $stage delay instance cell
    lappend words "$instance ($cell) $delay"
  }
  return [join $words ", "]
}

proc format_ps {value} {
  if {$value eq ""} {
    return -
  }
  return [format "%.1f" $value]
}

# ------------------------------------------------------------------------------
# Endpoints with negative slack
# ------------------------------------------------------------------------------
set bands {-25 -50 -100 -150 -200 -250}
set failing {setup {} hold {}}
set band_names {"0..-25" "-25..-50" "-50..-100" "-100..-150" "-150..-200" "-200..-250" "< -250"}

foreach check {setup hold} {
  set delay_kind [expr {$check eq "setup" ? "max" : "min"}]
  title "[string totitle $check] endpoints of core_clk with negative slack at $corner"

  set ends [find_timing_paths -path_delay $delay_kind -path_group core_clk \
              -group_path_count [sta::endpoint_count] -endpoint_path_count 1 -slack_max 0]
  set counts {}
  set total_count 0
  set total_negative 0.0
  set total_worst 0.0
  set unassigned {}
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    if {$slack >= 0} continue
    set name [get_full_name [$end pin]]
    dict set failing $check $name $slack
    set unit [lindex [unit_of $name] 0]
    if {$unit eq ""} {
      lappend unassigned $name
      continue
    }
    set band [llength $bands]
    for {set index 0} {$index < [llength $bands]} {incr index} {
      if {$slack >= [lindex $bands $index]} {
        set band $index
        break
      }
    }
    set entry [list 0 {0 0 0 0 0 0 0} 0.0 0.0]
    if {[dict exists $counts $unit]} {
      set entry [dict get $counts $unit]
    }
    lassign $entry count by_band negative worst
    incr count
    lset by_band $band [expr {[lindex $by_band $band] + 1}]
    dict set counts $unit [list $count $by_band [expr {$negative + $slack}] [expr {min($worst, $slack)}]]
    incr total_count
    set total_negative [expr {$total_negative + $slack}]
    set total_worst [expr {min($total_worst, $slack)}]
  }
  if {[llength $unassigned]} {
    fail "[llength $unassigned] $check endpoints with negative slack belong to no unit, first [lindex $unassigned 0]"
  }

  set rows [list [list Unit Endpoints Failing {*}$band_names "Worst ps" "TNS ps"]]
  set band_totals {0 0 0 0 0 0 0}
  foreach unit $unit_order {
    set entry [list 0 {0 0 0 0 0 0 0} 0.0 0.0]
    if {[dict exists $counts $unit]} {
      set entry [dict get $counts $unit]
    }
    lassign $entry count by_band negative worst
    for {set index 0} {$index < [llength $by_band]} {incr index} {
      lset band_totals $index [expr {[lindex $band_totals $index] + [lindex $by_band $index]}]
    }
    set worst_text [expr {$count ? [format "%.1f" $worst] : "-"}]
    lappend rows [list $unit [llength [dict get $unit_pins $unit]] $count {*}$by_band \
                    $worst_text [format "%.1f" $negative]]
    figure $check corner $corner unit $unit failing $count worst $worst tns $negative
  }
  set worst_text [expr {$total_count ? [format "%.1f" $total_worst] : "-"}]
  lappend rows [list Total "" $total_count {*}$band_totals $worst_text [format "%.1f" $total_negative]]
  table $rows
  figure ${check}_total corner $corner failing $total_count tns $total_negative

  # All path groups, as the timer counts them, to set beside the table
  line ""
  line [format "All path groups: worst %.1f ps, TNS %.1f ps, %d endpoints with negative slack" \
          [worst_slack -$delay_kind] [total_negative_slack -$delay_kind] \
          [sta::endpoint_violation_count $delay_kind]]
  line "Endpoints are the timing endpoints of each unit (data, scan and enable pins)."
  line "Bands are in ps. A band holds the slacks from its first bound down to, but not including, its second."
}

# ------------------------------------------------------------------------------
# Worst path of each unit
# ------------------------------------------------------------------------------
# The loop stage of a path between engine, crossbar and bank registers is
# named by the register that captures it: stage I ends in the bank pins and
# the R registers, R in the bank output and T registers, T in the N registers,
# and N in the hart state, request, record, queue and stack registers. The
# queue entries are written from the parser's side and belong to no stage.
proc register_of {name} {
  regsub {^(g_engine\[\d+\]\.u_engine|u_codemap_xbar|g_bank\[\d+\]\.u_bank)\.} $name {} name
  regsub {/.*$} $name {} name
  regsub {\$.*$} $name {} name
  regsub -all {\[\d+\]} $name {} name
  return $name
}

proc loop_stage {start end} {
  set loop {^(g_engine\[\d+\]\.u_engine|u_codemap_xbar|g_bank\[\d+\]\.u_bank)\.}
  if {![regexp $loop $start] || ![regexp $loop $end]} {
    return -
  }
  set register [register_of $end]
  switch -regexp -- $register {
    {^u_hart_queue\.entry$}                        { return - }
    {^(r_\w+|granted_read|u_ram)$}                 { return I }
    {^(t_\w+|granted_transfer|rdata|read_done)$}   { return R }
    {^(n_\w+|age)$}                                { return T }
    {^(i_valid|i_kind|req_\w+|address|hart_sync|started|position|run|remaining|blocks|record|record_level|group|u_hart_queue\.\w+|u_return_stack\.\w+)$} {
      return N
    }
  }
  return -
}

title "Worst setup path of each unit at $corner"
set rows [list [list Unit "Slack ps" "Arrival ps" Stages Loop Startpoint Endpoint]]
set details {}
foreach unit $unit_order {
  set text [path_text -path_delay max -path_group core_clk -to [dict get $unit_pins $unit]]
  set path [parse_path $text]
  if {![dict size $path]} {
    fail "no readable core_clk setup path to $unit"
    continue
  }
  set start [dict get $path start]
  set end [dict get $path end]
  set stage [loop_stage $start $end]
  lappend rows [list $unit [dict get $path slack] [dict get $path arrival] \
                  [llength [dict get $path stages]] $stage $start $end]
  lappend details $unit $path
  figure worst corner $corner unit $unit slack [dict get $path slack] \
    arrival [dict get $path arrival] stages [llength [dict get $path stages]] loop $stage \
    start $start end $end
}
table $rows
line ""
line "Stages count every cell on the data path, the launch register included."
line "Clock arrivals are counted from the clock edge."
foreach {unit path} $details {
  line ""
  line $unit
  line "  launch clock  [format_ps [dict get $path launch_clock]] ps   capture clock  [format_ps [dict get $path capture_clock]] ps"
  line "  largest       [largest_stages $path 3]"
}

# ------------------------------------------------------------------------------
# Engine registers by loop stage
# ------------------------------------------------------------------------------
# An engine register is counted in the stage that its name gives: i_valid,
# i_kind and the req_ registers in I, r_ in R, t_ in T, and n_ in N together
# with the hart state that stage N writes and the return stack. The first
# record slot and the sync flags keep the names of the output ports that they
# drive (group, hart_sync). Any other engine register is listed under -. The
# loop column of each worst path names the stage of its logic, as in the
# table of each unit's worst path.
proc register_stage {name} {
  set register [register_of $name]
  switch -regexp -- $register {
    {^(i_valid|i_kind|req_valid|req_index|req_age)$} { return I }
    {^r_}                                            { return R }
    {^t_}                                            { return T }
    {^n_}                                            { return N }
    {^(address|in_sync|hart_sync|started|remaining|position|run|blocks|record|group|record_level)$} { return N }
    {^u_return_stack\.}                              { return N }
  }
  return -
}

set stage_units {}
foreach unit $unit_order {
  if {[regexp {^g_engine\[\d+\]\.u_engine(\.u_return_stack)?$} $unit]} {
    lappend stage_units $unit
  }
}

title "Setup endpoints of the engine registers by loop stage at $corner"
set rows [list [list Unit Stage Endpoints Failing {*}$band_names "Worst ps" "TNS ps"]]
set stage_pins {}
foreach unit $stage_units {
  set by_stage {}
  foreach pin [dict get $unit_pins $unit] {
    dict lappend by_stage [register_stage [get_full_name $pin]] $pin
  }
  foreach stage {I R T N -} {
    if {![dict exists $by_stage $stage]} continue
    set pins [dict get $by_stage $stage]
    dict set stage_pins [list $unit $stage] $pins
    set by_band {0 0 0 0 0 0 0}
    set count 0
    set negative 0.0
    set worst 0.0
    foreach pin $pins {
      set name [get_full_name $pin]
      if {![dict exists $failing setup $name]} continue
      set slack [dict get $failing setup $name]
      set band [llength $bands]
      for {set index 0} {$index < [llength $bands]} {incr index} {
        if {$slack >= [lindex $bands $index]} {
          set band $index
          break
        }
      }
      lset by_band $band [expr {[lindex $by_band $band] + 1}]
      incr count
      set negative [expr {$negative + $slack}]
      set worst [expr {min($worst, $slack)}]
    }
    set worst_text [expr {$count ? [format "%.1f" $worst] : "-"}]
    lappend rows [list $unit $stage [llength $pins] $count {*}$by_band $worst_text [format "%.1f" $negative]]
    figure stage corner $corner unit $unit stage $stage endpoints [llength $pins] failing $count \
      worst $worst tns $negative
  }
}
table $rows

title "Worst setup path of each engine stage at $corner"
set rows [list [list Unit Stage "Slack ps" "Arrival ps" Stages Loop Startpoint Endpoint]]
set details {}
dict for {key pins} $stage_pins {
  lassign $key unit stage
  set path [parse_path [path_text -path_delay max -path_group core_clk -to $pins]]
  if {![dict size $path]} {
    lappend rows [list $unit $stage - - - - "no core_clk path" -]
    continue
  }
  set start [dict get $path start]
  set end [dict get $path end]
  lappend rows [list $unit $stage [dict get $path slack] [dict get $path arrival] \
                  [llength [dict get $path stages]] [loop_stage $start $end] $start $end]
  lappend details "$unit $stage" $path
  figure stage_worst corner $corner unit $unit stage $stage slack [dict get $path slack] \
    arrival [dict get $path arrival] start $start end $end
}
table $rows
foreach {label path} $details {
  line ""
  line $label
  line "  launch clock  [format_ps [dict get $path launch_clock]] ps   capture clock  [format_ps [dict get $path capture_clock]] ps"
  line "  largest       [largest_stages $path 3]"
}

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
# Each budget counts from the reference register's clock arrival. Inside is the
# data path from that arrival plus the port delay, or from the launch clock.
title "Port groups at $corner"
set groups {
  "rec_tready to skid registers"     rec_tready  {}  u_formatter.skid_*
  "rec_tready to output registers"   rec_tready  {}  {u_formatter.rec_t* u_formatter.output_valid*}
  "cfg_tready"                       {}  cfg_tready  {}
  "cfg_tdata, cfg_tlast, cfg_tvalid" {cfg_tdata* cfg_tlast cfg_tvalid}  {}  {}
  "rec_tdata, tkeep, tuser, tlast, tvalid" {}  {rec_tdata* rec_tkeep* rec_tuser* rec_tlast rec_tvalid}  {}
}
set rows [list [list Group "Slack ps" "Launch clock" "Port delay" "Inside" "Capture clock" \
                  "Uncertainty" "Setup" Startpoint Endpoint]]
foreach {group from_ports to_ports to_cells} $groups {
  set selection {}
  if {$from_ports ne ""} {
    lappend selection -from [get_ports $from_ports]
  }
  if {$to_ports ne ""} {
    lappend selection -to [get_ports $to_ports]
  }
  if {$to_cells ne ""} {
    lappend selection -to [get_cells $to_cells]
  }
  set text [path_text -path_delay max -path_group core_clk {*}$selection]
  set path [parse_path $text]
  if {![dict size $path]} {
    fail "no readable core_clk setup path for $group"
    continue
  }
  if {[dict get $path port_delay] eq ""} {
    fail "no port delay on the path for $group"
    continue
  }
  set launch [dict get $path launch_clock]
  set arrival [dict get $path arrival]
  if {[dict get $path from_port]} {
    set inside [expr {$arrival - $launch - [dict get $path port_delay]}]
  } else {
    set inside [expr {$arrival - $launch}]
  }
  lappend rows [list $group [dict get $path slack] [format_ps $launch] \
                  [format_ps [dict get $path port_delay]] [format_ps $inside] \
                  [format_ps [dict get $path capture_clock]] [format_ps [dict get $path uncertainty]] \
                  [format_ps [dict get $path setup]] [dict get $path start] [dict get $path end]]
  figure port corner $corner group $group slack [dict get $path slack] launch_clock $launch \
    port_delay [dict get $path port_delay] inside $inside capture_clock [dict get $path capture_clock]
}
table $rows
line ""
line "An input's launch clock is its reference register's arrival, and an output's capture clock is its own."
line "Inside runs from the launch clock, plus the port delay at an input, to the data arrival."

# ------------------------------------------------------------------------------
# Clock gate enables
# ------------------------------------------------------------------------------
title "Clock gate enables at $corner"
set gates [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {get_full_name $cell}]]
if {![llength $gates]} {
  fail "no clock gate cell found"
}
set rows [list [list Gate "Slack ps" "Gate clock" "Launch clock" "Registers" "Register clock" \
                  "Earlier by" Stages Startpoint]]
set details {}
foreach gate $gates {
  set enable [get_pins -quiet $gate/ENA]
  set output [get_pins -quiet $gate/GCLK]
  set clock_pin [get_pins -quiet $gate/CLK]
  if {$enable eq "" || $output eq "" || $clock_pin eq ""} {
    fail "$gate lacks an ENA, CLK or GCLK pin"
    continue
  }
  set path [parse_path [path_text -path_delay max -path_group core_clk -to $enable]]
  if {![dict size $path]} {
    fail "no readable core_clk setup path to $gate/ENA"
    continue
  }

  # Late arrivals at the gate and at its registers, as a launch would see them
  set registers [gated_clock_pins $output]
  if {![llength $registers]} {
    fail "$gate clocks no register"
    continue
  }
  # Ideal clocks arrive at their latency, and the pins' own arrivals would
  # count the unbuffered clock nets as wires
  if {$clocks eq "propagated"} {
    set arrivals {}
    foreach pin $registers {
      set arrival [get_property $pin arrival_max_rise]
      if {[finite $arrival]} {
        lappend arrivals $arrival
      }
    }
    set gate_clock [get_property $clock_pin arrival_max_rise]
  } else {
    set latencies {0.0 0.0}
    if {[dict exists $::applied_latencies $gate]} {
      set latencies [dict get $::applied_latencies $gate]
    }
    lassign $latencies gate_clock register_clock
    set arrivals [list $register_clock]
  }
  if {![llength $arrivals] || ![finite $gate_clock]} {
    fail "$gate or its registers have no clock arrival"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set spread [format "%.1f (%.1f..%.1f)" $mean [tcl::mathfunc::min {*}$arrivals] \
                [tcl::mathfunc::max {*}$arrivals]]
  lappend rows [list $gate [dict get $path slack] [format "%.1f" $gate_clock] \
                  [format_ps [dict get $path launch_clock]] [llength $registers] $spread \
                  [format "%.1f" [expr {$mean - $gate_clock}]] [llength [dict get $path stages]] \
                  [dict get $path start]]
  lappend details $gate $path
  figure gate corner $corner gate $gate slack [dict get $path slack] gate_clock $gate_clock \
    registers [llength $registers] register_clock $mean start [dict get $path start]
}
table $rows
line ""
line "Gate and register clocks are late arrivals. The check itself captures on the gate's early arrival."
foreach {gate path} $details {
  line ""
  line $gate
  line "  path     [dict get $path start] to [dict get $path end], arrival [dict get $path arrival] ps"
  line "  capture  [format_ps [dict get $path capture_clock]] ps, setup [format_ps [dict get $path setup]] ps"
  line "  largest  [largest_stages $path 3]"
}

close $report
finish_report "report_grade ($corner, $period ps)" $stem
