# ============================================================================
# report.tcl: placed timing at SS in functional mode
# ============================================================================
# Estimated parasitics from the placement, ideal clocks, and the SDC's
# uncertainty and OCV derates, with scan flops and clock gates in place.

source $::env(FLOW_DIR)/common.tcl

set stage $::env(REPORT_STAGE)
set reports $build_dir/reports
file mkdir $reports

read_db $build_dir/$stage/$stage.odb
read_timing_views SS
read_constraints $::env(REPORT_SDC)

# The layout SDC leaves the test controls free; functional mode holds them
foreach port {test_mode scan_en} {
  if {[llength [get_ports -quiet $port]]} { set_case_analysis 0 [get_ports $port] }
}
source $platform/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt

# Worst endpoints with their depth in cells, for the RTL owners
set summary [open $reports/${stage}_worst.txt w]
puts $summary [format "%-9s %-6s %-60s %s" slack_ps levels startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  set levels 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr levels }
  }
  puts $summary [format "%-9.1f %-6d %-60s %s" [get_property $path_end slack] $levels \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
close $summary

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# SI pins of scan flops have no driver until the chains are stitched, so
# they are counted apart. Pins of a partition's timing view are listed as
# unconstrained by their checks against scan_clk, which has no clock in
# functional mode, so they are counted apart too; their functional checks
# are timed and reported with the other paths.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained 0
set open_scan_inputs 0
set block_pins 0
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match -nocase "*unconstrained endpoints*" $line]} { continue }
  if {[string match */SI $line]} { incr open_scan_inputs; continue }
  set pin [get_pins -quiet $line]
  if {[llength $pin] && [[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
    incr block_pins
    continue
  }
  if {$unconstrained < 20} { puts "Unconstrained endpoint: $line" }
  incr unconstrained
}

sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]
set file [open $reports/${stage}_checks.rpt w]
puts $file $setup_text
close $file

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set cells 0
set spares 0
set cell_area 0.0
set macro_area 0.0
set vt_count [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} { continue }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr vt_count $vt }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# The timer answers in seconds
proc picoseconds {seconds} { return [format %.1f [expr {$seconds * 1e12}]] }
set worst_setup [sta::worst_slack_cmd max]

set figures [dict create \
  wns_ps          [picoseconds [expr {min(0.0, $worst_setup)}]] \
  worst_slack_ps  [picoseconds $worst_setup] \
  tns_ps          [picoseconds [sta::total_negative_slack_cmd max]] \
  hold_ps         [picoseconds [sta::worst_slack_cmd min]] \
  cells           $cells \
  spare_cells     $spares \
  area_um2        [format %.1f $cell_area] \
  macro_area_um2  [format %.1f $macro_area] \
  core_area_um2   [format %.1f $core_area] \
  utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
  slvt_pct        [format %.1f [expr {100.0 * [dict get $vt_count SL] / max(1, $cells)}]] \
  lvt_pct         [format %.1f [expr {100.0 * [dict get $vt_count L] / max(1, $cells)}]] \
  unconstrained   $unconstrained \
  open_scan_inputs $open_scan_inputs \
  block_pins_in_scan_checks $block_pins]

set file [open $reports/${stage}.figures w]
dict for {key value} $figures {
  puts $file "$key $value"
  puts [format "Figure %-17s %s" $key $value]
}
close $file

set worst_ps [expr {$worst_setup * 1e12}]
set setup_target_ps [expr {-$setup_target_share * $::core_period}]
puts [format "Target: worst setup slack %.1f ps against %.1f ps, %s" $worst_ps $setup_target_ps \
  [expr {$worst_ps >= $setup_target_ps ? "met" : "missed"}]]

set slvt [expr {100.0 * [dict get $vt_count SL] / max(1, $cells)}]
if {$slvt > $max_slvt_pct} { error [format "SLVT cells are %.1f%% of the cells, over %.0f%%" $slvt $max_slvt_pct] }
if {$unconstrained > 0 && $unconstrained_is_error} { error "$unconstrained unconstrained endpoints" }
