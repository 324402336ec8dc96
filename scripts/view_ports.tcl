# ============================================================================
# view_ports.tcl: slack at every port, flat or as a view
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Flat timing reads the level's netlists and parasitics as every check
# does. A view is placed alone in a wrapper that has the level's ports, and
# is timed with the same constraints.
set view_cell [expr {[info exists ::env(CHECK_VIEW_CELL)] ? $::env(CHECK_VIEW_CELL) : ""}]

if {$view_cell eq ""} {
  source [file join [file dirname [info script]] checks timing_setup.tcl]
} else {
  proc check_fail {message} {
    puts "FAIL: $message"
    exit 1
  }

  proc env_value {name {default __none__}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne "__none__"} { return $default }
    check_fail "$name is not set"
  }

  proc input_file {path what} {
    if {![file isfile $path]} { check_fail "$what $path does not exist" }
    return $path
  }

  set check_top    [env_value CHECK_TOP]
  set check_corner [env_value CHECK_CORNER]
  set check_out    [env_value CHECK_OUT]
  set platform     [env_value PLATFORM_DIR]
  if {$check_corner ni {SS FF TT}} { check_fail "corner $check_corner is not SS, FF or TT" }

  foreach vt {R L SL} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty [input_file $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT $check_corner] Liberty]
    }
  }
  foreach lib [env_value CHECK_MACRO_LIBS {}] {
    read_liberty [input_file $lib "macro Liberty"]
  }
  read_liberty [input_file [env_value CHECK_VIEW] "view Liberty"]

  # Ports of the wrapper, as the level's netlist declares them
  set netlist [open [input_file [env_value CHECK_NETLISTS] netlist] r]
  set names {}
  set declarations {}
  set in_module 0
  while {[gets $netlist line] >= 0} {
    if {[regexp "^\\s*module\\s+$view_cell\\M" $line]} { set in_module 1; continue }
    if {!$in_module} { continue }
    if {[regexp {^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?(\S+)\s*;} $line -> direction range name]} {
      lappend names $name
      lappend declarations "  $direction $range$name;"
    } elseif {[llength $declarations] && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $netlist
  if {![llength $declarations]} { check_fail "no port of $view_cell in [env_value CHECK_NETLISTS]" }

  set wrapper_file [file rootname $check_out].wrapper.v
  file mkdir [file dirname $wrapper_file]
  set wrapper [open $wrapper_file w]
  puts $wrapper "module $check_top ([join $names {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  $view_cell u_view ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper

  read_verilog $wrapper_file
  if {[catch {link_design -no_black_boxes $check_top} linked] || !$linked} {
    check_fail "$check_top does not link with the view of $view_cell"
  }

  # Constraints that name pins inside the level, the reset bounds at the
  # partition pins, find nothing in the wrapper and are dropped with a
  # warning. Their ports are not compared (below).
  set ::clock_tree_built 0
  foreach sdc [env_value CHECK_SDC] {
    if {[catch {read_sdc [input_file $sdc constraints]} message]} { check_fail "constraints $sdc: $message" }
  }

  proc picoseconds {time} { return [format %.1f $time] }

  proc open_table {columns} {
    global check_out
    file mkdir [file dirname $check_out]
    set table [open $check_out w]
    puts $table [join $columns \t]
    return $table
  }
}

# The port budgets count from the clock edge at the port on both sides.
# The sign-off constraints take them from the mean arrival at the level's
# registers, which a view does not have. Only the difference is compared.
if {[env_value CHECK_CLOCKS] ne "ideal"} {
  check_fail "the port check needs CHECK_CLOCKS=ideal, so that the port budgets start at the clock edge"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Clock ports have no data slack. A port that no path reaches on this side
# is left out, and the comparison reports it if the other side times it.
# Reset ports are left out as well: they are bounded by set_max_delay up to
# the partition pins, which a view does not keep (LPN-0006).
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set table [open_table {path side corner slack_ps startpoint endpoint}]
set timed 0
set ports [lmap object [concat [all_inputs] [all_outputs]] { get_full_name $object }]
foreach port [lsort -dictionary -unique $ports] {
  if {$port in $clock_ports || [string match *_rst_n $port]} { continue }
  set object [get_ports $port]
  set option [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} label {setup hold} {
    set slack [get_property $object slack_$side]
    if {$slack eq "" || abs($slack) > 1e20} { continue }
    set path [find_timing_paths $option $object -path_delay $side -group_path_count 1]
    if {[llength $path] != 1} { check_fail "$port: no $label path, with slack $slack ps" }
    puts $table [join [list $port $label $check_corner [picoseconds $slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    incr timed
  }
}
close $table
if {$timed == 0} { check_fail "no port of $check_top is timed" }
puts "Timed $timed port checks of $check_top at $check_corner"
