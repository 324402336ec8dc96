# ============================================================================
# abstract_timing.tcl: partition timing view of one corner
# ============================================================================
# One corner a session, since a session with several corners loaded gives
# every view the slow clock-to-output. The view constraints leave out the
# port drivers, whose delay would otherwise enter every arc.

source $::env(FLOW_DIR)/common.tcl

set corner $::env(ABSTRACT_CORNER)
read_db $build_dir/place/place.odb
read_timing_views $corner
read_constraints $::env(ABSTRACT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${top_module}_$corner -cell_name $top_module \
  $build_dir/abstract/${top_module}_$corner.lib
