# ============================================================================
# abstract.tcl: LEF abstract of a routed level
# ============================================================================
# Every routing layer in use is blocked over the whole level. A partition
# leaves open the M6 bands that it keeps free, where the top may route its
# buses; the bands are read from its own M6 obstructions.

source $::env(FLOW_DIR)/common.tcl

read_db $build_dir/final/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $build_dir/abstract
file mkdir $out_dir

# ----------------------------------------------------------------------------
# M6 bands
# ----------------------------------------------------------------------------
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} { continue }
  lappend bands [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  odb::dbObstruction_destroy $obstruction
}
set bands [lsort -real -index 0 $bands]
if {[info exists m6_band_count] && [llength $bands] != $m6_band_count} {
  error "expected $m6_band_count M6 bands in the partition, found [llength $bands]"
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
set raw_lef $out_dir/raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef
if {![llength $bands]} {
  file rename -force $raw_lef $out_dir/$top_module.lef
  puts "Abstract: no M6 bands, every layer in use blocked"
} else {
  set die [$block getDieArea]
  set die_width  [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]

  # M6 blockage between the bands
  set m6_rects {}
  set y 0.0
  foreach band $bands {
    lassign $band low high
    if {$low > $y} { lappend m6_rects [format "     RECT  0 %.3f %.3f %.3f ;" $y $die_width $low] }
    set y $high
  }
  if {$y < $die_height} { lappend m6_rects [format "     RECT  0 %.3f %.3f %.3f ;" $y $die_width $die_height] }

  set input [open $raw_lef r]
  set lines [split [read $input] "\n"]
  close $input

  set output_lines {}
  set in_obs 0
  set in_m6 0
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0; set in_m6 0 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set in_m6 [expr {$layer eq "M6"}]
      lappend output_lines $line
      if {$in_m6} {
        lappend output_lines {*}$m6_rects
        incr replaced
      }
      continue
    }
    if {$in_m6 && [regexp {^\s*RECT} $line]} { continue }
    lappend output_lines $line
  }
  if {$replaced != 1} { error "expected one M6 obstruction in the abstract, found $replaced" }

  set output [open $out_dir/$top_module.lef w]
  puts -nonewline $output [join $output_lines "\n"]
  close $output
  file delete $raw_lef

  set free 0.0
  foreach band $bands { set free [expr {$free + [lindex $band 1] - [lindex $band 0]}] }
  puts [format "Abstract: %d M6 bands open, %.1f%% of the height" [llength $bands] \
    [expr {100.0 * $free / $die_height}]]
}
