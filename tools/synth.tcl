# ============================================================================
# synth.tcl: synthesis of one level at the slow corner
# ============================================================================
proc env_list {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set platform  $::env(PLATFORM_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set_thread_count $::env(SYNTH_THREADS)

# ASAP7 Liberty is in ps and fF, the macro views in ns and pF: the first
# file read sets the units, so the macros come last.
set liberty {}
foreach vt {R L SL} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz AO_%s_SS_nldm_211120.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    lappend liberty $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT]
  }
}
foreach lib $liberty { read_liberty $lib }
foreach lib [env_list SYNTH_MACRO_LIBS] { read_liberty $lib }

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef [env_list SYNTH_MACRO_LEFS] { read_lef $lef }
flow_source $platform/setRC.tcl

# Thin cells crowd the lower metals, and flops without a scan twin could not
# be swapped to SDFH after the floorplan. Scan and latch cells come later,
# and clock gates stand only where the RTL places them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*}

# Each Vt twin of a cell counts larger by this share of its leakage price,
# which holds SLVT under its share of the cells.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set rtl_options [list -top $top]
foreach name [env_list SYNTH_BLACKBOXES] { lappend rtl_options -blackbox $name }
foreach parameter [env_list SYNTH_PARAMETERS] { lappend rtl_options -parameter $parameter }
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# Registers keep their names and values, so the scan swap, the sign-off
# register check and the equivalence proof all pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The constraints take the sign-off helper for port budgets
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results          > $out_dir/results.rpt
report_estimate         > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_cell_usage -flat > $out_dir/cells.rpt
write_register_record   $out_dir/registers.tsv
write_netlist $out_dir/netlist.v
