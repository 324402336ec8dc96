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
  if {$faults > 0} { error "constraints $sdc: $faults lines did not apply" }
}

proc save_stage {name} {
  global build_dir
  file mkdir $build_dir/$name
  write_db  $build_dir/$name/$name.odb
  write_def $build_dir/$name/$name.def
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
