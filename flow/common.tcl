# ============================================================================
# common.tcl: kit files, corners and shared procedures of the flow
# ============================================================================

set level       $::env(LEVEL)
set flow_dir    $::env(FLOW_DIR)
set build_dir   $::env(BUILD_DIR)
set platform    $::env(PLATFORM_DIR)
set thread_count $::env(FLOW_THREADS)

set_thread_count $thread_count
source $flow_dir/settings/$level.tcl

# Settings that only the layout tool in use has come from its own file
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set site       asap7sc7p5t
set row_height 0.270
set site_width 0.054
set vt_tags    {R L SL}

proc cell_lefs {} {
  global platform vt_tags
  set files {}
  foreach vt $vt_tags {
    lappend files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

# Liberty of one corner: SS is the slow corner, FF the fast one
proc cell_liberty {corner} {
  global platform vt_tags
  set files {}
  foreach vt $vt_tags {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT $corner]
    }
  }
  return $files
}

# The SRAM macros have a typical view only, used at every corner
proc macro_lefs {} {
  global platform macro_masters
  set files {}
  foreach master $macro_masters { lappend files $platform/lef/$master.lef }
  return $files
}

proc macro_liberty {} {
  global platform macro_masters
  set files {}
  foreach master $macro_masters { lappend files $platform/lib/NLDM/$master.lib }
  return $files
}

# ----------------------------------------------------------------------------
# Reading a stage
# ----------------------------------------------------------------------------
proc read_physical {} {
  global tech_lef block_lefs
  read_lef $tech_lef
  foreach lef [cell_lefs] { read_lef $lef }
  foreach lef [macro_lefs] { read_lef $lef }
  foreach lef $block_lefs { read_lef $lef }
}

proc read_timing_views {corner} {
  global block_liberty
  foreach lib [cell_liberty $corner] { read_liberty $lib }
  foreach lib [macro_liberty] { read_liberty $lib }
  if {[dict exists $block_liberty $corner]} {
    foreach lib [dict get $block_liberty $corner] { read_liberty $lib }
  }
}

# The database carries the LEF views, so only Liberty is read beside it
proc load_stage {name} {
  global build_dir platform
  read_db $build_dir/$name/$name.odb
  read_timing_views SS
  read_constraints $::env(FLOW_SDC)
  source $platform/setRC.tcl
}

# Every line of the constraints must apply, so any warning while they are
# read stops the stage
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} { error "constraints $sdc: $message" }
  set faults [regexp -all -line -nocase {^\s*\[?(warning|error)} $text]
  # Reading the constraints again once the tree is built defines the clocks
  # anew, which is the purpose of that reading. A port delay read again
  # without -add_delay also replaces those that later lines add once more.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    incr faults -[regexp -all -line {^\[WARNING STA-973[58]\]} $text]
  }
  # The port budgets time the design while the constraints are read. With
  # both corners loaded, the FF library's XOR cells lack an arc of the SS
  # ones, which the timer reports then and passes by.
  incr faults -[regexp -all -line {^\[WARNING STA-1122\] \S+_FF_\S+/X(N?)OR2x[12]_} $text]
  # Case analysis on a partition's pins, as the top's functional mode sets
  # it, is not traced inside the partition's timing model
  incr faults -[regexp -all -line {^\[WARNING STA-3793\] tied pins may make gates within a model} $text]
  if {$faults > 0} { error "constraints $sdc: $faults lines did not apply" }
}

# Both corners, for stages whose repairs must hold at each: SS for setup,
# FF for hold, every view read at both
set corners {SS FF}

proc read_corner_views {} {
  global corners block_liberty
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [cell_liberty $corner] { read_liberty -corner $corner $lib }
    foreach lib [macro_liberty] { read_liberty -corner $corner $lib }
    if {[dict exists $block_liberty $corner]} {
      foreach lib [dict get $block_liberty $corner] { read_liberty -corner $corner $lib }
    }
  }
}

# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's average clock wire, which has more than twice M5's resistance
proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# A stage after the clock tree: port budgets count from the built tree, so
# the constraints are read with the tree marked as built
proc load_built_stage {name} {
  global build_dir
  read_db $build_dir/$name/$name.odb
  read_corner_views
  set ::clock_tree_built 1
  read_constraints $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set_wire_values
}

proc save_stage {name} {
  global build_dir
  file mkdir $build_dir/$name
  write_db  $build_dir/$name/$name.odb
  write_def $build_dir/$name/$name.def
}

# ----------------------------------------------------------------------------
# Reports after the tree
# ----------------------------------------------------------------------------
# Insertion and skew of every clock at each corner, at register clock pins
proc report_clock_figures {file_name} {
  global corners
  file mkdir [file dirname $file_name]
  set text ""
  foreach corner $corners {
    append text "Corner $corner\n"
    sta::redirect_string_begin
    report_clock_latency -corner $corner -digits 1 -include_internal_latency
    report_clock_skew -corner $corner -digits 1
    report_clock_skew -hold -corner $corner -digits 1
    append text [sta::redirect_string_end]
  }
  set file [open $file_name w]
  puts -nonewline $file $text
  close $file
  puts -nonewline $text
}

# Core registers by the clock gate above them, with their clock arrival at
# the slow corner: gated and free registers must arrive together
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return $driver }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc report_clock_gates {file_name clock_name} {
  set groups [dict create]
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} { continue }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set gate [clock_gate_of $iterm]
    set key [expr {$gate eq "" ? "free" : [$gate getName]}]
    dict lappend groups $key [get_property $pin arrival_max_rise]
  }
  if {![dict exists $groups free]} { error "no free register on $clock_name" }

  set lines [list [format "%-60s %-22s %6s %9s %9s %9s  %s" group cell sinks min_ps max_ps mean_ps drives]]
  set all {}
  dict for {key arrivals} $groups {
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set cell -
    set drives -
    if {$key ne "free"} {
      set gate [[ord::get_db_block] findInst $key]
      set cell [[$gate getMaster] getName]
      set buffers 0
      set registers 0
      foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isOutputSignal]} { continue }
        if {[[[$load getInst] getMaster] isSequential]} { incr registers } else { incr buffers }
      }
      set drives "$buffers buffers, $registers registers"
    }
    lappend lines [format "%-60s %-22s %6d %9.1f %9.1f %9.1f  %s" $key $cell [llength $arrivals] $low $high $mean $drives]
    lappend all {*}$arrivals
  }
  set free [dict get $groups free]
  lappend lines [format "gates %d, gated registers %d, free registers %d" [expr {[dict size $groups] - 1}] \
    [expr {[llength $all] - [llength $free]}] [llength $free]]
  lappend lines [format "arrival of all registers %.1f to %.1f ps, skew %.1f ps; free registers %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
    [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free]]
  set file [open $file_name w]
  puts $file [join $lines \n]
  close $file
  puts [join [lrange $lines end-1 end] \n]
  return [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
}

# Hold repair. A shift path from a flop to the next flop's scan input mostly
# stays on one clock leaf, where the full hold margin would buy a buffer for
# nearly every one. The scan inputs are therefore left out of a first repair
# with the full margin, and repaired afterwards with a margin of their own.
proc repair_hold {} {
  global hold_margin scan_hold_margin
  set scan_cells [get_cells -quiet -filter "ref_name =~ SDFH*" *]
  if {[llength $scan_cells]} { set_disable_timing -from CLK -to SI $scan_cells }
  repair_timing -hold -hold_margin $hold_margin
  if {[llength $scan_cells]} { unset_disable_timing -from CLK -to SI $scan_cells }
  repair_timing -hold -hold_margin $scan_hold_margin
}

# Worst and total slack at each corner in ps, written as figures of the stage
proc report_stage_timing {stage} {
  global build_dir corners
  set reports $build_dir/reports
  file mkdir $reports
  set figures [dict create]
  foreach corner $corners {
    set setup [worst_slack -max -corner $corner]
    set hold  [worst_slack -min -corner $corner]
    dict set figures setup_slack_${corner}_ps [format %.1f $setup]
    dict set figures setup_tns_${corner}_ps   [format %.1f [total_negative_slack -max -corner $corner]]
    dict set figures hold_slack_${corner}_ps  [format %.1f $hold]
    dict set figures hold_tns_${corner}_ps    [format %.1f [total_negative_slack -min -corner $corner]]
  }
  # Spare cells are counted apart from the design's own
  set cells 0
  set spares 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
      incr spares
      continue
    }
    if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  dict set figures cells $cells
  dict set figures spare_cells $spares
  dict set figures area_um2 [format %.1f $area]

  set file [open $reports/$stage.figures w]
  dict for {key value} $figures {
    puts $file "$key $value"
    puts [format "Figure %-18s %s" $key $value]
  }
  close $file

  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $reports/${stage}_hold.rpt
}

# Global routing overflow, from the congestion report, stops a stage: its
# wires would only be guesses
proc check_route_overflow {report} {
  if {![file exists $report]} { error "no congestion report $report" }
  set file [open $report r]
  set text [read $file]
  close $file
  set overflows [regexp -all -line -nocase {overflow} $text]
  if {$overflows > 0} { error "global route overflows, see $report" }
  puts "Global route: no overflow"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Thin cells crowd the lower metals; flops without a scan twin, and scan
# flops, latches and clock gates outside the scan stage, are not added
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* ICG*}

# Fillers of every row, with the decaps among them. Each threshold voltage
# has its own implant, so a gap next to a cell is filled from its own set.
set fill_cells {}
foreach vt $vt_tags {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}

set port_buffer_cell BUFx2_ASAP7_75t_R

# Clock pins of the kit's SRAM views, whose LEF marks them as signals
set macro_clock_pins {clk wclk rclk}

# Every cell must reach both supplies once it is inserted
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 10} { puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
        incr open
      }
    }
  }
  if {$open > 0} { error "$open supply pins are unconnected" }
}
