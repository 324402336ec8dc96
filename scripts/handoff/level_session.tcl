# ============================================================================
# level_session.tcl: routed level at SS and FF in one session
# ============================================================================

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc env_value {name {default __none__}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne "__none__"} { return $default }
  fail "$name is not set"
}

proc input_file {path what} {
  if {![file isfile $path]} { fail "$what $path does not exist" }
  return $path
}

set design_top [env_value HANDOFF_TOP]
set platform   [env_value PLATFORM_DIR]
set corners    {SS FF}

# ----------------------------------------------------------------------------
# Liberty of both corners
# ----------------------------------------------------------------------------
# Both corners stand in one session, as an integrator times one file per
# mode. The mean clock arrival then picks the register that lies nearest
# the mean at SS and FF together.
define_corners {*}$corners
foreach corner $corners {
  foreach vt {R L SL} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner \
        [input_file $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT $corner] Liberty]
    }
  }

  # The SRAM macros have a typical view only, read for each corner. At the
  # top the partition is its own timing view of the corner, as sign-off
  # times it.
  foreach lib [concat [env_value HANDOFF_MACRO_LIBS {}] [env_value HANDOFF_VIEWS_$corner {}]] {
    read_liberty -corner $corner [input_file $lib "view Liberty"]
  }
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------
read_verilog [input_file [env_value HANDOFF_NETLIST] netlist]
if {[catch {link_design -no_black_boxes $design_top} linked] || !$linked} {
  fail "$design_top does not link: a module or cell is missing"
}

# Parasitics that name nets the netlist lacks belong to another layout
sta::redirect_string_begin
set failed [catch {read_spef [input_file [env_value HANDOFF_SPEF] parasitics]} message]
set spef_text [sta::redirect_string_end]
puts -nonewline $spef_text
if {$failed} { fail "parasitics: $message" }
foreach line [split $spef_text \n] {
  if {[regexp -nocase {^\s*\[?(warning|error)} $line] && ![string match *STA-3499* $line]} {
    fail "parasitics do not fit the netlist: $line"
  }
}

# Port budgets count from the built tree
set ::clock_tree_built 1
