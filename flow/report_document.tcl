# ==============================================================================
# report_document.tcl : clock, Gray-bus and Vt report as a document
# ==============================================================================

set figures_dir $::env(TDEC_FIGURES_DIR)
set document $::env(TDEC_REPORT_DOC)
set corner_names {slow SS fast FF}

# ------------------------------------------------------------------------------
# Figures of the report sessions
# ------------------------------------------------------------------------------
# A figures file without its closing result line comes from a session that
# stopped early, and no document is written from it.
proc read_figures {stem} {
  set path $::figures_dir/$stem.figures
  if {![file exists $path]} {
    puts "FAIL: no figures from the $stem session ($path)"
    exit 1
  }
  set in [open $path]
  set lines {}
  foreach line [split [read $in] \n] {
    if {[string trim $line] ne ""} {
      lappend lines $line
    }
  }
  close $in
  if {[lindex $lines end 0] ne "result"} {
    puts "FAIL: the $stem session did not finish ($path)"
    exit 1
  }
  return $lines
}

# Records of one kind, each as a dict of its fields
proc records {lines kind} {
  set found {}
  foreach line $lines {
    if {[lindex $line 0] eq $kind} {
      lappend found [lrange $line 1 end]
    }
  }
  return $found
}

proc record {lines kind} {
  set found [records $lines $kind]
  if {[llength $found] != 1} {
    puts "FAIL: expected one '$kind' line in the figures, found [llength $found]"
    exit 1
  }
  return [lindex $found 0]
}

set figures {}
foreach stem {clocks_slow clocks_fast gray_slow gray_fast vt} {
  dict set figures $stem [read_figures $stem]
}

# ------------------------------------------------------------------------------
# Run and commit
# ------------------------------------------------------------------------------
set run ""
if {[info exists ::env(TDEC_RUN)]} {
  set run [string trim $::env(TDEC_RUN)]
}
if {[catch {exec git rev-parse --short HEAD} commit]
    || [catch {exec git rev-parse --show-toplevel} top]
    || [catch {exec git status --porcelain} status]} {
  puts "FAIL: the commit cannot be read"
  exit 1
}

# The document itself is left out, because its copy from an earlier run
# would otherwise count as a change.
set own_path [file normalize $document]
set changes {}
foreach line [split $status \n] {
  if {"$top/[string range $line 3 end]" ne $own_path} {
    lappend changes $line
  }
}

# ------------------------------------------------------------------------------
# Formatting
# ------------------------------------------------------------------------------
proc ps {value} {
  return [format "%.1f ps" $value]
}

proc percent {value} {
  return [format "%.1f%%" $value]
}

# Limits as they were set, without added decimals
proc limit {value unit} {
  return "[format %g $value]$unit"
}

proc thousands {value} {
  set text [format %.0f $value]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

proc judged {value limit} {
  return [expr {$value > $limit ? "over" : "within"}]
}

proc emit {line} {
  append ::text $line \n
}

proc heading {text mark} {
  emit $text
  emit [string repeat $mark [string length $text]]
  emit ""
}

# Lines are filled to 79 columns, keeping literals and figures with their
# units on one line
proc paragraph {text} {
  set line ""
  foreach word [regexp -all -inline {``[^`]*``\S*|[\d.,]+ (?:ps|um2)\S*|\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 79} {
      emit $line
      set line $word
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " $word"
    }
  }
  emit $line
  emit ""
}

# A simple table with its caption. Columns marked r are aligned right.
proc table {caption header alignment rows} {
  set widths {}
  foreach title $header {
    lappend widths [string length $title]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule " "
  foreach width $widths {
    append rule "  [string repeat = $width]"
  }
  emit ".. table:: $caption"
  emit ""
  emit $rule
  emit [table_line $header $widths {}]
  emit $rule
  foreach row $rows {
    emit [table_line $row $widths $alignment]
  }
  emit $rule
  emit ""
}

proc table_line {cells widths alignment} {
  set line " "
  foreach cell $cells width $widths side $alignment {
    set flag [expr {$side eq "r" ? "" : "-"}]
    append line "  [format "%${flag}${width}s" $cell]"
  }
  return [string trimright $line]
}

# ------------------------------------------------------------------------------
# Worst figures
# ------------------------------------------------------------------------------
set clock_limits [record [dict get $figures clocks_slow] limits]
set gray_limits [record [dict get $figures gray_slow] limits]
set vt_limits [record [dict get $figures vt] limits]

proc worst {rows field} {
  set best_row ""
  foreach row $rows {
    if {$best_row eq "" || [dict get $row $field] > [dict get $best_row $field]} {
      set best_row $row
    }
  }
  return $best_row
}

set failures {}
dict for {stem lines} $figures {
  foreach failure [records $lines failure] {
    lappend failures [dict get $failure text]
  }
}

# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------
set text ""
set title "Tweed-TDEC Trace Decoder: Clock, Gray-Bus and Vt Report"
emit "..  Generated by flow/report_document.tcl (make reports) from the final database. Do not edit."
emit ""
emit [string repeat = [string length $title]]
emit $title
emit [string repeat = [string length $title]]
emit ""

set session [record [dict get $figures clocks_slow] session]
set run_cell "not named"
set run_text "a run that was not named"
if {$run ne ""} {
  set run_cell $run
  set run_text "run $run"
}
set commit_cell $commit
set tree_text ""
if {$changes ne ""} {
  append commit_cell ", with uncommitted changes"
  set tree_text "The working tree had uncommitted changes."
}

paragraph "This report gives the clock trees, the Gray pointer buses and the cell
  mix of ``tweed_tdec`` as measured on the final layout. It is written by
  ``make reports``, which ``make signoff`` also runs, and each figure over its
  limit fails both."

heading "1 Source" =
paragraph "The figures were measured on the final database of $run_text by the
  scripts of commit $commit. $tree_text Each corner was loaded in a timing session of
  its own, with the extracted parasitics and the functional constraints, whose
  on-chip variation derates apply. SS stands for the kit's slow Liberty views
  and FF for its fast ones. The SRAM macros have typical timing views only,
  which serve both corners, so figures at their clock pins are estimates."
paragraph "The source of the figures is given below."

set findings [llength $failures]
set result [expr {$findings ? "FAIL, $findings findings (section 6)" : "PASS"}]
table "Source of the figures" {Item Value} {l l} [list \
  [list Run $run_cell] \
  [list Commit $commit_cell] \
  [list Database [dict get $session database]] \
  [list Parasitics [dict get $session parasitics]] \
  [list Constraints [dict get $session constraints]] \
  [list Reports "flow/report_clocks.tcl, flow/report_gray.tcl, flow/report_vt.tcl"] \
  [list Generator flow/report_document.tcl] \
  [list Result $result]]

# Summary
set summary {}
foreach corner {slow fast} {
  set clocks [records [dict get $figures clocks_$corner] clock]
  set row [worst $clocks latest]
  lappend summary [list "Insertion delay at [dict get $corner_names $corner]" \
    [limit [dict get $clock_limits insertion] " ps"] "[ps [dict get $row latest]] ([dict get $row name])" \
    [judged [dict get $row latest] [dict get $clock_limits insertion]]]
  set row [worst $clocks skew]
  lappend summary [list "Skew at [dict get $corner_names $corner]" \
    [limit [dict get $clock_limits skew] " ps"] "[ps [dict get $row skew]] ([dict get $row name])" \
    [judged [dict get $row skew] [dict get $clock_limits skew]]]
}
foreach corner {slow fast} {
  set buses [records [dict get $figures gray_$corner] bus]
  set row [worst $buses worst]
  lappend summary [list "Gray bus delay at [dict get $corner_names $corner]" \
    [limit [dict get $gray_limits delay] " ps"] "[ps [dict get $row worst]] (lane [dict get $row lane] [dict get $row pointer])" \
    [judged [dict get $row worst] [dict get $gray_limits delay]]]
  set row [worst $buses spread]
  lappend summary [list "Gray bus spread at [dict get $corner_names $corner]" \
    [limit [dict get $gray_limits spread] " ps"] "[ps [dict get $row spread]] (lane [dict get $row lane] [dict get $row pointer])" \
    [judged [dict get $row spread] [dict get $gray_limits spread]]]
}
foreach corner {slow fast} {
  set row [worst [records [dict get $figures clocks_$corner] clock] slew]
  lappend summary [list "Clock tree slew at [dict get $corner_names $corner]" none \
    "[ps [dict get $row slew]] ([dict get $row name])" reported]
}
set slvt [lsearch -inline -index 1 [records [dict get $figures vt] vt] SLVT]
set area [record [dict get $figures vt] area]
lappend summary [list "SLVT share of cells" [limit [dict get $vt_limits slvt] %] \
  [percent [dict get $slvt share]] [judged [dict get $slvt share] [dict get $vt_limits slvt]]]
lappend summary [list "Utilization" [limit [dict get $vt_limits utilization] %] \
  [percent [dict get $area utilization]] [judged [dict get $area utilization] [dict get $vt_limits utilization]]]

heading "2 Summary" =
paragraph "The worst figure of each kind is given below against its limit, with
  the clock or bus that sets it."
table "Worst figures" {Figure Limit Measured Result} {l r l l} $summary

# Clocks
heading "3 Clocks" =
paragraph "The latency of a sink is the arrival of the rising clock edge at its
  clock pin, counted from the clock port, late and early. Sinks are the clock
  pins of registers and SRAM macros, and the clock gates are part of the tree.
  The latest insertion delay is the largest late latency, the earliest the
  smallest early latency, and the mean is taken over the late latencies of
  every sink. Skew is the spread of the late latencies or of the early ones
  over the domain, whichever is larger."

heading "3.1 Insertion delay and skew" -
set section_rows {}
foreach corner {slow fast} {
  set name [dict get $corner_names $corner]
  paragraph "The insertion delay and skew of each clock at $name are given below,
    against [limit [dict get $clock_limits insertion] " ps"] and [limit [dict get $clock_limits skew] " ps"]."
  set rows {}
  foreach row [records [dict get $figures clocks_$corner] clock] {
    set over [expr {[dict get $row latest] > [dict get $clock_limits insertion]
                    || [dict get $row skew] > [dict get $clock_limits skew]}]
    lappend rows [list [dict get $row name] [thousands [dict get $row sinks]] [dict get $row macros] \
      [ps [dict get $row latest]] [ps [dict get $row earliest]] [ps [dict get $row mean]] \
      [ps [dict get $row skew]] [expr {$over ? "over" : "within"}]]
    lappend section_rows [list [dict get $row name] $name \
      "``[dict get $row latest_sink]``" "``[dict get $row earliest_sink]``"]
  }
  table "Clock insertion delay and skew at $name" \
    {Clock Sinks Macros Latest Earliest Mean Skew Result} {l r r r r r r l} $rows
}
paragraph "The sinks that set the latest and earliest figures are given below."
table "Latest and earliest sinks" {Clock Corner "Latest sink" "Earliest sink"} {l l l l} \
  [lsort -index 0 $section_rows]

heading "3.2 Trunk and subtree starts" -
paragraph "core_clk runs from its port through one trunk buffer to the head of
  each subtree: a clock gate for each gated subtree and a root buffer for
  the ungated registers and SRAMs. The trunk buffer's delay is its output's
  late arrival less its input's, and a subtree starts at its head's output.
  The figures at both corners are given below."
foreach corner {slow fast} {
  set trunk [record [dict get $figures clocks_$corner] trunk]
  set rows [list [list "``core_clk_trunk`` ([dict get $trunk cell])" \
    [ps [dict get $trunk input]] [ps [dict get $trunk output]]]]
  foreach row [records [dict get $figures clocks_$corner] subtree] {
    lappend rows [list "``[dict get $row head]``" [ps [dict get $row input]] [ps [dict get $row start]]]
  }
  table "Trunk and subtree heads of core_clk at [dict get $corner_names $corner]" \
    {Cell Input Output} {l r r} $rows
}

heading "3.3 Slew in the clock trees" -
paragraph "The slew of a clock tree is the worst rise or fall slew over every pin
  that the clock reaches, from the tree buffers and clock gates to the sinks.
  The constraints set no limit on it, so it is reported here and not judged.
  The sign-off judges the slew at register clock pins at the typical corner.
  The worst slew of each tree is given below."
set rows {}
set slow_rows [records [dict get $figures clocks_slow] clock]
set fast_rows [records [dict get $figures clocks_fast] clock]
foreach slow_row $slow_rows {
  set fast_row [lsearch -inline -index 1 $fast_rows [dict get $slow_row name]]
  if {$fast_row eq ""} {
    puts "FAIL: [dict get $slow_row name] has figures at SS only"
    exit 1
  }
  lappend rows [list [dict get $slow_row name] [thousands [dict get $slow_row tree_pins]] \
    [ps [dict get $slow_row slew]] [ps [dict get $fast_row slew]] "``[dict get $slow_row slew_pin]``"]
}
table "Worst slew in each clock tree" {Clock Pins SS FF "Worst pin at SS"} {l r r r l} $rows

# Gray buses
heading "4 Gray Pointer Buses" =
paragraph "Each lane has a write pointer bus from ``rx_clkN`` into ``core_clk`` and
  a read pointer bus from ``core_clk`` into ``rx_clkN``. A bit's delay runs from
  the clock pin of its source flop to the D pin of its first synchronizer flop,
  so the clock latency at both ends is left out. The worst delay is the largest
  late delay of any bit of the bus, and the spread is the worst delay less the
  smallest early delay, because a bit can see either."
foreach corner {slow fast} {
  set name [dict get $corner_names $corner]
  paragraph "The delay and spread of every bus at $name are given below, against
    [limit [dict get $gray_limits delay] " ps"] and [limit [dict get $gray_limits spread] " ps"]."
  set rows {}
  foreach row [lsort -command {apply {{a b} {
      expr {[dict get $a lane] != [dict get $b lane] ? [dict get $a lane] - [dict get $b lane]
            : [string compare [dict get $b pointer] [dict get $a pointer]]}}}} \
      [records [dict get $figures gray_$corner] bus]] {
    set over [expr {[dict get $row worst] > [dict get $gray_limits delay]
                    || [dict get $row spread] > [dict get $gray_limits spread]}]
    lappend rows [list [dict get $row lane] [dict get $row pointer] [dict get $row launch] \
      [dict get $row capture] [dict get $row bits] [ps [dict get $row worst]] \
      [ps [dict get $row best]] [ps [dict get $row spread]] [expr {$over ? "over" : "within"}]]
  }
  table "Gray bus delay and spread at $name" \
    {Lane Pointer From To Bits Worst Best Spread Result} {l l l l r r r r l} $rows
}

# Vt mix and utilization
heading "5 Vt Mix and Utilization" =
paragraph "The Vt mix counts every standard cell except fill, decap and tap
  cells, and the share is taken by cell count. The cells of each Vt are given
  below, against an SLVT share of [limit [dict get $vt_limits slvt] %]."
set rows {}
foreach row [records [dict get $figures vt] vt] {
  lappend rows [list [dict get $row name] [thousands [dict get $row cells]] \
    [percent [dict get $row share]] "[thousands [dict get $row area]] um2"]
}
table "Cells by Vt" {Vt Cells Share Area} {l r r r} $rows
paragraph "Utilization counts the standard cells with the tap cells, and the
  macros, against the core area. The report fails above
  [limit [dict get $vt_limits utilization] %], a bound of the flow. The
  starting utilization is checked by the floorplan check on the placed
  design. The areas are given below."
table "Utilization" {Item Value} {l r} [list \
  [list "Core area" "[thousands [dict get $area core]] um2"] \
  [list "Standard cells" "[thousands [dict get $area cells]] um2"] \
  [list "Macros" "[thousands [dict get $area macros]] um2"] \
  [list "Utilization" [percent [dict get $area utilization]]]]

# Findings
heading "6 Findings" =
if {$findings} {
  paragraph "The reports found $findings faults, listed below as they were
    printed. Each fails ``make reports`` and ``make signoff``."
  emit "::"
  emit ""
  foreach failure $failures {
    emit "   $failure"
  }
  emit ""
} else {
  paragraph "Every figure is within its limit, and the reports found no other
    fault."
}
file mkdir [file dirname $document]
set out [open $document w]
puts $out [string trimright $text]
close $out

puts "Report document: $document ($result)"
