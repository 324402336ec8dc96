# ============================================================================
# sre_channel.tcl: partition floorplan from the lane data flow
# ============================================================================
# Lane k owns the k-th quarter from the west. Its pins sit at the middle of
# that quarter's south edge, its capture registers next to them and its FIFO
# macro above them. The core-clock ports, staging queue and port register
# run along the north edge.

proc level_outline {cell_area macro_area} {
  global target_utilization aspect_ratio
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set width [expr {sqrt($core_area * $aspect_ratio)}]
  return [list $width [expr {$width / $aspect_ratio}]]
}

# Lane number of an instance, from its name in the netlist
proc lane_of {name} {
  if {![regexp {lane[^0-9/.]*([0-3])} $name -> lane]} {
    error "cannot tell the lane of $name"
  }
  return $lane
}

# ----------------------------------------------------------------------------
# FIFO macros
# ----------------------------------------------------------------------------
# The two macros of lanes 0 and 1, and of lanes 2 and 3, stand back to back
# at the quarter boundary, pin edge towards the middle of their own quarter.
# A pair moves inwards where the row piece between it and the core edge would
# be under the minimum row width (with 1 um to spare for the end caps), which
# would leave that piece without rows.
set fifo_bottom_offset 6.0

proc place_level_macros {} {
  global core_llx core_lly core_urx core_width macro_halo min_row_width fifo_bottom_offset
  set block [ord::get_db_block]
  set quarter [expr {$core_width / 4.0}]
  set placed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeregfile_64x64"} { continue }
    set lane [lane_of [$inst getName]]
    set width [microns [$master getWidth]]

    set boundary [expr {$core_llx + $quarter * (1 + 2 * ($lane / 2))}]
    set reach [expr {$macro_halo + $width + $macro_halo + $min_row_width + 1.0}]
    set boundary [expr {max($boundary, $core_llx + $reach)}]
    set boundary [expr {min($boundary, $core_urx - $reach)}]

    set y [expr {$core_lly + $fifo_bottom_offset}]
    if {$lane % 2 == 0} {
      # pins on the west edge, facing the middle of the quarter
      set x [expr {$boundary - $macro_halo - $width}]
      set orientation R0
    } else {
      set x [expr {$boundary + $macro_halo}]
      set orientation MY
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    incr placed
  }
  if {$placed != 4} { error "expected four FIFO macros, found $placed" }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Places a list of ports in a row along the south or north edge, centred on
# x_centre, at the given pitch
proc place_edge_row {ports edge x_centre pitch} {
  global pin_layer_v die_height
  set y [expr {$edge eq "south" ? 0.0 : $die_height}]
  set count [llength $ports]
  set x [expr {$x_centre - ($count - 1) * $pitch / 2.0}]
  foreach port $ports {
    place_pin -pin_name $port -layer $pin_layer_v -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# The widest pitch up to the preferred one at which a group of pins fits in
# a span, on whole M5 tracks; a group that fits at no pitch stops the stage
proc fitting_pitch {preferred span count} {
  set track 0.048
  set pitch [expr {min($preferred, floor($span / ($count + 1) / $track) * $track)}]
  if {$pitch < 2 * $track} { error "$count pins do not fit in $span um" }
  return $pitch
}

proc bus {name high {low 0}} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

proc place_level_pins {} {
  global core_llx core_width die_width die_height lane_pin_pitch north_pin_pitch
  global pin_layer_h
  set quarter [expr {$core_width / 4.0}]

  # lane groups, clock at the centre of each
  for {set lane 0} {$lane < 4} {incr lane} {
    set centre [expr {$core_llx + $quarter * ($lane + 0.5)}]
    set west [concat lane${lane}_rst_n lane${lane}_valid lane${lane}_first [bus lane${lane}_data 31]]
    set east [concat [bus lane${lane}_data 63 32] lane${lane}_last lane${lane}_credit]
    set group [concat $west lane${lane}_clk $east]
    place_edge_row $group south $centre [fitting_pitch $lane_pin_pitch $quarter [llength $group]]
  }

  # north edge: slot state west of the core clock, write port east of it,
  # both at the pitch at which the longer one fits in its half of the edge
  set middle [expr {$die_width / 2.0}]
  set slot_state [concat core_rst_n [bus slot_open 1] [bus slot_gen 1] \
    [bus slot_tag0 31] [bus slot_tag1 31] [bus cfg_seed 31]]
  set write_port [concat wr_credit wr_valid [bus wr_kind 1] [bus wr_addr 11] [bus wr_data 127]]
  set west_count [llength $slot_state]
  set east_count [llength $write_port]
  set pitch [fitting_pitch $north_pin_pitch [expr {$middle - $core_llx}] [expr {max($west_count, $east_count)}]]
  place_edge_row core_clk north $middle $pitch
  place_edge_row $slot_state north [expr {$middle - $pitch * ($west_count + 1) / 2.0}] $pitch
  place_edge_row $write_port north [expr {$middle + $pitch * ($east_count + 1) / 2.0}] $pitch

  # test pins on the west edge
  set test_ports [concat scan_clk test_mode scan_en [bus scan_in 1] [bus scan_out 1]]
  set y [expr {$die_height / 2.0 - [llength $test_ports] * 0.384 / 2.0}]
  foreach port $test_ports {
    place_pin -pin_name $port -layer $pin_layer_h -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + 0.384}]
  }
}

# ----------------------------------------------------------------------------
# M6 bands for the top
# ----------------------------------------------------------------------------
# Routing obstructions on M6 in horizontal bands hold a third of its tracks
# free. A band edge that would fall on a set of M6 supply straps moves out to
# the edge of that set, so no strap is cut along its length and loses vias.
proc clear_of_straps {y direction} {
  global core_lly m6_strap_pitch m6_strap_offset m6_strap_set
  set margin 0.1
  set phase [expr {$core_lly + $m6_strap_offset}]
  set k [expr {floor(($y - $phase + $margin) / $m6_strap_pitch)}]
  set set_low  [expr {$phase + $k * $m6_strap_pitch - $margin}]
  set set_high [expr {$phase + $k * $m6_strap_pitch + $m6_strap_set + $margin}]
  if {$y <= $set_low || $y >= $set_high} { return $y }
  return [expr {$direction < 0 ? $set_low : $set_high}]
}

proc m6_bands {} {
  global die_height m6_band_count m6_band_share
  set period [expr {$die_height / $m6_band_count}]
  set band_height [expr {$die_height * $m6_band_share / $m6_band_count}]
  set bands {}
  for {set i 0} {$i < $m6_band_count} {incr i} {
    set centre [expr {$period * ($i + 0.5)}]
    set low  [clear_of_straps [expr {$centre - $band_height / 2.0}] -1]
    set high [clear_of_straps [expr {$centre + $band_height / 2.0}] 1]
    lappend bands [list $low $high]
  }
  return $bands
}

proc level_blockages {} {
  global die_width
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M6]
  set dbu [$block getDbUnitsPerMicron]
  foreach band [m6_bands] {
    lassign $band y_low y_high
    odb::dbObstruction_create $block $layer 0 [expr {round($y_low * $dbu)}] \
      [expr {round($die_width * $dbu)}] [expr {round($y_high * $dbu)}]
  }
}
