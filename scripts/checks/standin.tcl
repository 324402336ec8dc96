# ============================================================================
# standin.tcl: netlist and estimated parasitics of a placed level
# ============================================================================
# Until the sign-off run extracts the routed levels, the checks can read
# these in place of the final netlist and SPEF. The parasitics are estimated
# from the placement, and the clocks have no tree yet.

set database $::env(STANDIN_DB)
set out_dir  $::env(STANDIN_OUT)
set platform $::env(PLATFORM_DIR)

if {![file isfile $database]} {
  puts "FAIL: placed database $database does not exist"
  exit 1
}

read_db $database
foreach vt {R L SL} {
  foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT SS]
  }
}
foreach lib $::env(STANDIN_LIBS) { read_liberty $lib }

file mkdir $out_dir
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $out_dir/estimated.spef
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $out_dir/netlist.v
