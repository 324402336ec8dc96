# ============================================================================
# abstract_timing.tcl: timing view of one corner and mode
# ============================================================================
# One corner a session, since a session with several corners loaded gives
# every view the slow clock-to-output. The view constraints leave out the
# port drivers, whose delay would otherwise enter every arc.

source $::env(FLOW_DIR)/common.tcl

set corner $::env(ABSTRACT_CORNER)
set mode   $::env(ABSTRACT_MODE)

# A shift view takes the shift views of the blocks inside it, because their
# functional views hold test_mode low and lose the lane chains
if {$mode eq "shift"} {
  dict for {block_corner libraries} $block_liberty {
    dict set block_liberty $block_corner \
      [lmap library $libraries { regsub {_([A-Z]+)\.lib$} $library {_shift_\1.lib} }]
  }
}

read_db $build_dir/final/final.odb
read_timing_views $corner
set ::clock_tree_built 1

if {$mode eq "func"} {
  set view_name ${top_module}_$corner
  read_constraints $::env(ABSTRACT_SDC)
} elseif {$mode eq "shift"} {
  set view_name ${top_module}_shift_$corner

  # Shift mode holds every reset by case analysis, so at the top the reset
  # bounds on the partition pins reach no path (STA-1551, STA-3441), and
  # the scan clock reaches both clock pins of each partition, which its
  # model cannot tie together (STA-3792). Any other warning stops the view.
  set sdc $::env(ABSTRACT_SHIFT_SDC)
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} { error "constraints $sdc: $message" }
  set faults [regexp -all -line -nocase {^\s*\[?(warning|error)} $text]
  incr faults -[regexp -all -line {^\[WARNING STA-(1551|3441)\] .* 'u_channel\d+/\w+_rst_n'} $text]
  incr faults -[regexp -all -line {^\[WARNING STA-379[23]\] } $text]
  if {$faults > 0} { error "constraints $sdc: $faults lines did not apply" }
} else {
  error "view mode $mode is neither func nor shift"
}
set_propagated_clock [all_clocks]

# The functional view holds test_mode low. With it free, the bypass of the
# reset synchronizers would charge core_rst_n with a setup arc to every
# core-group register, which the top's functional mode never sees.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Constraints of the view
# ----------------------------------------------------------------------------
# Kept beside the view. A port driver in them stops the view.
set view_sdc $build_dir/abstract/$view_name.sdc
write_sdc $view_sdc
set file [open $view_sdc r]
set drivers [regexp -all -line {^\s*set_driving_cell} [read $file]]
close $file
if {$drivers > 0} {
  error "$drivers input ports of $view_name have a driving cell: the view would carry its delay"
}

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
read_spef $build_dir/final.spef

write_timing_model -library_name $view_name -cell_name $top_module \
  $build_dir/abstract/$view_name.lib
