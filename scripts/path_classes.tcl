# ============================================================================
# path_classes.tcl: worst setup slack of each path class
# ============================================================================

source [file join [file dirname [info script]] checks timing_setup.tcl]

# Class of a path by its start and end, first match wins. The classes are
# those of the specification, section on the 1.2 GHz grade.
set classes {
  tag_sum          {.*}                       {.*tag_sum.*}
  allocator_loop   {u_allocator\..*}          {u_allocator\..*}
  command_inputs   {cmd_.*}                   {.*}
  drain_tready     {m_axis_tready}            {.*}
  status_ready     {sts_ready}                {.*}
  stream_outputs   {.*}                       {(m_axis_|sts_|cmd_ready).*}
  push_to_group    {u_scoreboard\..*}         {u_drain\..*group_count.*}
  drain_internal   {u_drain\..*}              {u_drain\..*}
  slot_timer       {.*}                       {u_scoreboard\..*(timer|fill|age).*}
  status_internal  {u_status_queue\..*}       {u_status_queue\..*}
  source_to_bank   {u_(source|rebuild)_queue.*} {g_bank.*}
  bank_to_drain    {g_bank.*}                 {u_drain\..*}
}

set limit_ps [env_value CLASS_SLACK_PS 130]
# Path slacks are in ps, the Liberty unit. The timer's own worst slack is in
# seconds.
set paths [find_timing_paths -path_delay max -slack_max $limit_ps \
             -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]

proc point_name {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]+$} $name {} instance
  if {[llength [get_ports -quiet $name]]} { return [regsub {\[.*} $name {}] }
  return $instance
}

array set count {}
array set worst {}
array set example {}
foreach path $paths {
  set slack [get_property $path slack]
  set from [point_name [get_property $path startpoint]]
  set to   [point_name [get_property $path endpoint]]
  set class other
  foreach {name from_pattern to_pattern} $classes {
    if {[regexp "^$from_pattern\$" $from] && [regexp "^$to_pattern\$" $to]} { set class $name; break }
  }
  incr count($class)
  if {![info exists worst($class)] || $slack < $worst($class)} {
    set worst($class) $slack
    set example($class) "$from -> $to"
  }
}

set table [open_table {class endpoints worst_ps example}]
puts $table [join [list all [llength $paths] [picoseconds [expr {[sta::worst_slack_cmd max] * 1e12}]] -] \t]
foreach class [lsort [array names count]] {
  puts $table [join [list $class $count($class) [picoseconds $worst($class)] $example($class)] \t]
}
close $table
