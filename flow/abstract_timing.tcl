# ============================================================================
# abstract_timing.tcl: partition timing view of one corner
# ============================================================================
# One corner a session, since a session with several corners loaded gives
# every view the slow clock-to-output. The view constraints leave out the
# port drivers, whose delay would otherwise enter every arc.

source $::env(FLOW_DIR)/common.tcl

set corner $::env(ABSTRACT_CORNER)
read_db $build_dir/final/final.odb
read_timing_views $corner
set ::clock_tree_built 1
read_constraints $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

# The view is the functional one. With test_mode free, the bypass of the
# reset synchronizers would charge core_rst_n with a setup arc to every
# core-group register, which the top's functional mode never sees.
set_case_analysis 0 [get_ports test_mode]

read_spef $build_dir/final.spef

write_timing_model -library_name ${top_module}_$corner -cell_name $top_module \
  $build_dir/abstract/${top_module}_$corner.lib
