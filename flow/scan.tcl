# ============================================================================
# scan.tcl: swap plain flops for their scan twins
# ============================================================================
# Every DFFHQNx<n> becomes SDFHx<n> of the same Vt, with D, CLK and QN kept
# and SE on scan_en. Flops with an asynchronous clear (the lane reset group)
# have no scan twin and stay as they are. SI is left open here, so chains can
# be stitched by location once the cells are placed.

source $::env(FLOW_DIR)/common.tcl

read_db $build_dir/pdn/pdn.odb
read_timing_views SS

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} { error "no scan_en port" }
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set swapped [dict create]
set kept    [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} { dict incr kept $master_name }
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "no scan twin for $master_name" }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setOrient $orientation
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  dict incr swapped SDFHx${size}_ASAP7_75t_$vt
}

global_connect

set scan_count 0
dict for {master count} $swapped {
  puts [format "Scan: %6d %s" $count $master]
  incr scan_count $count
}
dict for {master count} $kept {
  puts [format "Scan: %6d %s kept without scan" $count $master]
}
puts "Scan: $scan_count flops swapped"
if {$scan_count == 0} { error "no flop was swapped" }

save_stage scan
