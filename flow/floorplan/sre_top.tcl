# ============================================================================
# sre_top.tcl: top floorplan from the stripe buffer data flow
# ============================================================================
# The four partitions stand in a row on the south edge, facing the channel
# engines. Source queues and the allocator sit above them, the banks behind
# those in mirrored pairs with the crossbar logic between the two banks of a
# pair, and the drain, command and status ports on the north edge.

proc level_outline {cell_area macro_area} {
  global die_width die_height core_margin
  return [list [expr {$die_width - 2 * $core_margin}] [expr {$die_height - 2 * $core_margin}]]
}

# Index of an instance from its name: u_channel2 gives 2, g_bank[5] gives 5
proc index_of {pattern name} {
  if {![regexp $pattern $name -> index]} { error "cannot tell the index of $name" }
  return $index
}

proc instances_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [index_of $pattern [$inst getName]] $inst]
    }
  }
  return [lsort -integer -index 0 $found]
}

# Macro grids end at the macro outlines, so a supply strap across an
# outline edge would be cut short and lose its vias. Banks step down a row at
# a time until their top and bottom edges fall between M6 strap sets, and the
# row of partitions steps east a site at a time until its edges fall between
# M7 strap sets.
proc edges_clear {edges phase pitch set} {
  set margin 0.1
  foreach edge $edges {
    set within [expr {fmod($edge - $phase, $pitch)}]
    if {$within < 0} { set within [expr {$within + $pitch}] }
    if {$within < $set + $margin || $within > $pitch - $margin} { return 0 }
  }
  return 1
}

proc clear_of_m6_straps {y height} {
  global core_lly row_height m6_strap_pitch m6_strap_offset m6_strap_set
  set phase [expr {$core_lly + $m6_strap_offset}]
  for {set step 0} {$step * $row_height < 2 * $m6_strap_pitch} {incr step} {
    set low [expr {$y - $step * $row_height}]
    if {[edges_clear [list $low [expr {$low + $height}]] $phase $m6_strap_pitch $m6_strap_set]} {
      return $low
    }
  }
  error "no bank position clear of the M6 straps below $y"
}

proc clear_of_m6_straps_above {y height} {
  global core_lly row_height m6_strap_pitch m6_strap_offset m6_strap_set
  set phase [expr {$core_lly + $m6_strap_offset}]
  for {set step 0} {$step * $row_height < 2 * $m6_strap_pitch} {incr step} {
    set low [expr {$y + $step * $row_height}]
    if {[edges_clear [list $low [expr {$low + $height}]] $phase $m6_strap_pitch $m6_strap_set]} {
      return $low
    }
  }
  error "no partition position clear of the M6 straps above $y"
}

proc clear_of_m7_straps {x width count channel grid} {
  global core_llx m7_strap_pitch m7_strap_offset m7_strap_set
  set phase [expr {$core_llx + $m7_strap_offset}]
  for {set step 0} {$step * $grid < 2 * $m7_strap_pitch} {incr step} {
    set start [expr {$x + $step * $grid}]
    set edges {}
    for {set i 0} {$i < $count} {incr i} {
      set left [expr {$start + $i * ($width + $channel)}]
      lappend edges $left [expr {$left + $width}]
    }
    if {[edges_clear $edges $phase $m7_strap_pitch $m7_strap_set]} { return $start }
  }
  error "no partition row position clear of the M7 straps from $x"
}

# ----------------------------------------------------------------------------
# Partitions and banks
# ----------------------------------------------------------------------------
proc place_level_macros {} {
  global core_llx core_lly core_urx core_ury core_width
  global partition_master partition_channel partition_south_gap bank_pair_gap bank_north_margin

  # partitions along the south core edge, centred, in channel order, raised
  # over a few rows that the halo leaves free beneath them: the top's lane
  # port buffers stand there, between each lane pin and its partition pin
  set partitions [instances_of $partition_master {u_channel([0-9]+)}]
  if {[llength $partitions] != 4} { error "expected four partitions, found [llength $partitions]" }
  set master [[lindex $partitions 0 1] getMaster]
  set width [microns [$master getWidth]]

  # place_macro puts a partition on a 48 nm grid and the rows are of 54 nm
  # sites, so partitions step by whole 432 nm, rounded down, and no channel
  # grows past its width
  set grid 0.432
  set step [expr {floor(($width + $partition_channel) / $grid + 1e-6) * $grid}]
  set channel [expr {$step - $width}]
  set row_width [expr {4 * $width + 3 * $channel}]
  if {$row_width > $core_width} { error "the partitions need $row_width um, the core has $core_width" }
  set x [expr {round(($core_llx + ($core_width - $row_width) / 2.0) / $grid) * $grid}]
  set x [clear_of_m7_straps $x $width 4 $channel $grid]
  set height [microns [$master getHeight]]
  set y [clear_of_m6_straps_above [expr {$core_lly + $partition_south_gap}] $height]
  foreach entry $partitions {
    set inst [lindex $entry 1]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    set x [expr {$x + $step}]
  }

  # banks in mirrored pairs under the north margin, pins facing each other
  set banks [instances_of fakeram_256x128 {g_bank\\?\[([0-9]+)\\?\]}]
  set bank_count [llength $banks]
  if {$bank_count < 8 || $bank_count % 2} { error "expected an even number of banks from 8, found $bank_count" }
  set pair_count [expr {$bank_count / 2}]
  set master [[lindex $banks 0 1] getMaster]
  set width  [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set y [clear_of_m6_straps [expr {$core_ury - $bank_north_margin - $height}] $height]
  for {set pair 0} {$pair < $pair_count} {incr pair} {
    set centre [expr {$core_llx + $core_width * ($pair + 0.5) / $pair_count}]
    # the west bank is mirrored so that its pins, on the west edge of the
    # master, face east
    set west [lindex $banks [expr {2 * $pair}] 1]
    set east [lindex $banks [expr {2 * $pair + 1}] 1]
    place_macro -macro_name [$west getName] -orientation MY \
      -location [list [expr {$centre - $bank_pair_gap / 2.0 - $width}] $y]
    place_macro -macro_name [$east getName] -orientation R0 \
      -location [list [expr {$centre + $bank_pair_gap / 2.0}] $y]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc bus {name high {low 0}} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

proc place_north_row {ports x_start pitch} {
  global pin_layer_v die_height
  set x $x_start
  foreach port $ports {
    place_pin -pin_name $port -layer $pin_layer_v -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc place_level_pins {} {
  global partition_master die_width die_height north_pin_pitch pin_layer_v pin_layer_h core_llx

  # each lane pin straight below the partition pin that it feeds
  foreach entry [instances_of $partition_master {u_channel([0-9]+)}] {
    lassign $entry partition inst
    set origin [$inst getOrigin]
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {![regexp {^lane([0-3])_(.*)$} $name -> lane field]} { continue }
      set box [$mterm getBBox]
      set x [expr {[microns [lindex $origin 0]] + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      set top_port "lane[expr {4 * $partition + $lane}]_$field"
      place_pin -pin_name $top_port -layer $pin_layer_v -location [list $x 0] -force_to_die_boundary
    }
  }

  # north edge: command and status west of the core clock, drain east of it
  set middle [expr {$die_width / 2.0}]
  set west [concat cmd_valid [bus cmd_data 63] cmd_ready sts_valid [bus sts_data 31] sts_ready core_rst_n]
  set east [concat m_axis_tvalid m_axis_tready m_axis_tlast [bus m_axis_tuser 7] [bus m_axis_tdata 255]]
  set longest [expr {max([llength $west], [llength $east])}]
  if {$north_pin_pitch * ($longest + 1) > $middle - $core_llx} {
    error "the north ports need [expr {$north_pin_pitch * ($longest + 1)}] um on each side of the clock"
  }
  place_north_row core_clk $middle $north_pin_pitch
  place_north_row $west [expr {$middle - $north_pin_pitch * [llength $west]}] $north_pin_pitch
  place_north_row $east [expr {$middle + $north_pin_pitch}] $north_pin_pitch

  # test pins on the west edge
  set test_ports [concat scan_clk test_mode scan_en [bus scan_in 9] [bus scan_out 9]]
  set y [expr {$die_height / 2.0 - [llength $test_ports] * 0.384 / 2.0}]
  foreach port $test_ports {
    place_pin -pin_name $port -layer $pin_layer_h -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + 0.384}]
  }
}

proc level_blockages {} {}
