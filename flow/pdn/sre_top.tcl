# ============================================================================
# sre_top.tcl: top power grid, M1 to M9
# ============================================================================
# Rails on M1 and M2, M5 and M6 straps between the blocks, and an M7, M8 and
# M9 mesh over everything, fed from bumps on M9. The partitions bring their
# grid up to M6 pins, which the M7 straps cross; the banks bring theirs on M4.

proc define_level_grid {} {
  global m6_strap_width m6_strap_spacing m6_strap_pitch m6_strap_offset
  global m7_strap_width m7_strap_spacing m7_strap_pitch m7_strap_offset
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
  add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $m7_strap_offset
  add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 21.600 -offset 4.000
  add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.600 -offset 4.000
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Vias above M6 at the default cut pitch break the deck's spacing rules,
  # so those between M6 and M7 and between M8 and M9 get wider pitches.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # partitions: the M7 straps join their M6 supply pins
  define_pdn_grid -name partition -macro -cells sre_channel -voltage_domains CORE \
    -halo {0 0 0 0} -grid_over_boundary
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

  # banks: M5 straps of their own over the M4 supply pins
  define_pdn_grid -name bank -macro -cells fakeram_256x128 -voltage_domains CORE \
    -halo {0 0 0 0} -grid_over_boundary
  add_pdn_stripe -grid bank -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 1.000
  add_pdn_connect -grid bank -layers {M4 M5}
  add_pdn_connect -grid bank -layers {M5 M6}
}

# pdngen draws core straps over a block unless something stops it, and the
# partitions' own M5 and M6 lie there. Obstructions over each partition on
# those layers hold the top's straps off while the grid is built, and go
# again afterwards so that the top can route its buses in the M6 bands.
proc level_before_pdngen {} {
  global partition_obstructions
  set block [ord::get_db_block]
  set partition_obstructions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sre_channel"} { continue }
    set box [$inst getBBox]
    foreach layer {M5 M6} {
      lappend partition_obstructions [odb::dbObstruction_create $block \
        [[ord::get_db_tech] findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc level_after_pdngen {} {
  global partition_obstructions
  foreach obstruction $partition_obstructions { odb::dbObstruction_destroy $obstruction }
}
