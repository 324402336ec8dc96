# ============================================================================
# timing_setup.tcl: netlists, parasitics and constraints of one corner
# ============================================================================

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

set check_top      [env_value CHECK_TOP]
set check_corner   [env_value CHECK_CORNER]
set check_clocks   [env_value CHECK_CLOCKS propagated]
set check_out      [env_value CHECK_OUT]
set platform       [env_value PLATFORM_DIR]

if {$check_corner ni {SS FF TT}} { check_fail "corner $check_corner is not SS, FF or TT" }
if {$check_clocks ni {propagated ideal}} { check_fail "clocks must be propagated or ideal, not $check_clocks" }

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
foreach vt {R L SL} {
  foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty [input_file $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT $check_corner] Liberty]
  }
}

# The SRAM macros have a typical view only, used at both corners
foreach lib [env_value CHECK_MACRO_LIBS {}] {
  read_liberty [input_file $lib "macro Liberty"]
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
set netlists [env_value CHECK_NETLISTS]
foreach netlist $netlists {
  read_verilog [input_file $netlist netlist]
}

# Linked from Liberty alone, the design keeps its hierarchy, so each
# partition instance can take its own parasitics by read_spef -path. A cell
# that no netlist or Liberty defines must stop the check, not become an
# empty box.
if {[catch {link_design -no_black_boxes $check_top} linked] || !$linked} {
  check_fail "$check_top does not link from [join $netlists {, }]: a module or cell is missing"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A parasitics file that names nets the design lacks belongs to another
# netlist, so a warning while it is read fails the check. The one exception
# is a port net that the file names after its port (STA-3499), which the
# timer finds by its pins.
proc read_parasitics {path args} {
  input_file $path parasitics
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $path} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} { check_fail "parasitics $path: $message" }
  foreach line [split $text \n] {
    if {[regexp -nocase {^\s*\[?(warning|error)} $line] && ![string match *STA-3499* $line]} {
      check_fail "parasitics $path do not fit the netlist: $line"
    }
  }
}

read_parasitics [env_value CHECK_SPEF]

set block_instances [env_value CHECK_BLOCK_INSTANCES {}]
if {[llength $block_instances]} {
  set block_spef [env_value CHECK_BLOCK_SPEF]
  foreach instance $block_instances {
    if {[llength [get_cells -quiet $instance]] != 1} { check_fail "no instance $instance in $check_top" }
    read_parasitics $block_spef -path $instance
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets of the sign-off constraints follow the built tree
set ::clock_tree_built [expr {$check_clocks eq "propagated"}]

foreach sdc [env_value CHECK_SDC] {
  if {[catch {read_sdc [input_file $sdc constraints]} message]} { check_fail "constraints $sdc: $message" }
}
if {$check_clocks eq "propagated"} { set_propagated_clock [all_clocks] }

# ----------------------------------------------------------------------------
# Shared procedures
# ----------------------------------------------------------------------------
proc picoseconds {time} { return [format %.1f $time] }

# A register sink counts as behind a clock tree when its clock net is driven
# by a buffer, an inverter or a clock gate. A sink driven straight from a
# port or a clock mux has no tree in front of it.
proc on_clock_tree {clock_pin} {
  set net [get_nets -quiet -of_objects $clock_pin]
  if {[llength $net] == 0} { return 0 }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    if {[get_property $driver is_hierarchical]} { continue }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
      return 1
    }
  }
  return 0
}

# Register clock pins of a clock, macros left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} { lappend pins $pin }
  }
  return $pins
}

proc open_table {columns} {
  global check_out
  file mkdir [file dirname $check_out]
  set table [open $check_out w]
  puts $table [join $columns \t]
  return $table
}
