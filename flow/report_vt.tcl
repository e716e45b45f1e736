# ==============================================================================
# report_vt.tcl : threshold-voltage mix and utilization
# ==============================================================================

source $::env(TDEC_FLOW_DIR)/report_util.tcl

set slvt_limit [setting TDEC_SLVT_LIMIT 35]
set utilization_limit [setting TDEC_UTILIZATION_LIMIT 70]
figure limits slvt $slvt_limit utilization $utilization_limit

set database $::env(RESULTS_DIR)/[setting TDEC_DB 6_final.odb]
if {![file exists $database]} {
  error "no database $database"
}
read_db $database
figure session database [file tail $database]
set block [ord::get_db_block]
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cells by Vt
# ------------------------------------------------------------------------------
# Fill, decap and tap cells carry no logic and are left out of the share.
# Every other standard cell must name its Vt in the library suffix.
set counts [dict create LVT 0 RVT 0 SLVT 0]
set areas [dict create LVT 0.0 RVT 0.0 SLVT 0.0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^TAPCELL} $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
    failure "[$inst getName] ($name) has no Vt suffix"
    continue
  }
  set vt [dict get {L LVT R RVT SL SLVT} $suffix]
  dict incr counts $vt
  dict set areas $vt [expr {[dict get $areas $vt] + $area}]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
  failure "no standard cell found"
  finish_report report_vt vt
}

puts ""
puts [format "%-5s %8s %8s %10s" Vt Cells Share "Area"]
foreach vt {LVT RVT SLVT} {
  set share [expr {100.0 * [dict get $counts $vt] / $total}]
  puts [format "%-5s %8d %7.1f%% %7.0f um2" $vt [dict get $counts $vt] $share [dict get $areas $vt]]
  figure vt name $vt cells [dict get $counts $vt] share $share area [dict get $areas $vt]
}
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$slvt_share > $slvt_limit} {
  failure [format "SLVT share %.1f%% is over %s%%" $slvt_share $slvt_limit]
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
# Standard cells with taps, and macros, over the core area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $microns / $microns}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts ""
puts [format "Core %.0f um2, standard cells %.0f um2, macros %.0f um2, utilization %.1f%% (limit %s%%)" \
  $core_area $cell_area $macro_area $utilization $utilization_limit]
figure area core $core_area cells $cell_area macros $macro_area utilization $utilization
if {$utilization > $utilization_limit} {
  failure [format "utilization %.1f%% is over %s%%" $utilization $utilization_limit]
}

finish_report report_vt vt
