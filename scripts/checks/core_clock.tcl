# ============================================================================
# core_clock.tcl: core clock insertion and skew across the hierarchy
# ============================================================================

source [file join [file dirname [info script]] timing_setup.tcl]

set clock [get_clocks -quiet core_clk]
if {[llength $clock] == 0} { check_fail "no clock core_clk" }
set sinks [register_clock_pins $clock]
if {[llength $sinks] == 0} { check_fail "core_clk reaches no register" }

# Sinks by partition instance, the top's own under "top"
set groups [dict create]
foreach pin $sinks {
  set name [get_full_name $pin]
  set group top
  foreach instance $block_instances {
    if {[string match $instance/* $name]} { set group $instance }
  }
  dict lappend groups $group $pin
}
foreach instance $block_instances {
  if {![dict exists $groups $instance]} { check_fail "core_clk reaches no register of $instance" }
}
dict set groups all $sinks

set table [open_table {group sinks insertion_ps insertion_min_ps skew_ps sinks_off_tree clocks}]
dict for {group pins} $groups {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  set latest   [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set off_tree 0
  foreach pin $pins {
    if {![on_clock_tree $pin]} { incr off_tree }
  }
  puts $table [join [list $group [llength $pins] [picoseconds $latest] [picoseconds $earliest] \
    [picoseconds [expr {$latest - $earliest}]] $off_tree $check_clocks] \t]
}
close $table
