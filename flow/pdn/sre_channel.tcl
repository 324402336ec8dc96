# ============================================================================
# sre_channel.tcl: partition power grid, M1 to M6
# ============================================================================
# Rails on M1 and M2, upright M5 straps and M6 straps, whose pins the top
# joins from M7. The FIFO macros bring their supply on M4 under the M5 straps.

proc define_level_grid {} {
  global m6_strap_width m6_strap_spacing m6_strap_pitch m6_strap_offset
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # M5 straps of the macro's own, clear of its pin ends, in place of the
  # core straps, which could end half over a pin and get no via
  define_pdn_grid -name fifo -macro -cells fakeregfile_64x64 -voltage_domains CORE \
    -halo {0 0 0 0} -grid_over_boundary
  add_pdn_stripe -grid fifo -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 1.000
  add_pdn_connect -grid fifo -layers {M4 M5}
  add_pdn_connect -grid fifo -layers {M5 M6}
}
