# ============================================================================
# write_sdc.tcl: hand-off constraints of one level and mode
# ============================================================================

source [file join [file dirname [file normalize [info script]]] level_session.tcl]

set project_sdc [file normalize [input_file [env_value HANDOFF_SDC] constraints]]
set output_sdc  [env_value HANDOFF_OUT]
set description [env_value HANDOFF_DESCRIPTION]

# ----------------------------------------------------------------------------
# Recording the project's constraints
# ----------------------------------------------------------------------------
# Every constraint command that a constraint file runs is recorded with its
# words after substitution, its file and its line. Commands that the sign-off
# helper runs for itself are left out. Object queries are not written as
# such, but give a recorded object list back the patterns it was found by.
set constraint_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
  set_clock_transition set_propagated_clock set_clock_sense set_sense set_case_analysis
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_data_check group_path set_timing_derate set_driving_cell set_drive
  set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout
  set_min_pulse_width set_ideal_network set_ideal_net set_logic_zero set_logic_one set_logic_dc
  set_units set_operating_conditions set_wire_load_model set_max_area set_fanout_load
}
set query_commands {get_ports get_pins get_cells get_clocks get_lib_cells get_nets all_inputs all_outputs}

set records {}
set queries [dict create]

# File and line of the command in the innermost file being read
proc caller_line {} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file] && [dict exists $frame line]} {
      return [list [file normalize [dict get $frame file]] [dict get $frame line]]
    }
  }
  return {}
}

proc from_constraints {where} {
  return [expr {[llength $where] == 2 && [string match *.sdc [lindex $where 0]]}]
}

proc record_command {words operation} {
  set where [caller_line]
  if {[from_constraints $where]} { lappend ::records [list {*}$where $words] }
}

# Only a query by patterns alone is kept. The objects of one with options,
# such as a filter, are written out by name.
proc record_query {words code result operation} {
  if {$code != 0 || ![from_constraints [caller_line]]} { return }
  foreach word [lrange $words 1 end] {
    if {[string match -* $word]} { return }
  }
  dict set ::queries $result $words
}

foreach command $constraint_commands {
  if {[llength [info commands ::$command]]} { trace add execution ::$command enter record_command }
}
foreach command $query_commands {
  trace add execution ::$command leave record_query
}

if {[catch {source $project_sdc} message]} { fail "constraints $project_sdc: $message" }

foreach command $constraint_commands {
  if {[llength [info commands ::$command]]} { trace remove execution ::$command enter record_command }
}
foreach command $query_commands {
  trace remove execution ::$command leave record_query
}
if {![llength $records]} { fail "no constraint was recorded from $project_sdc" }

foreach clock [all_clocks] {
  foreach corner $corners {
    puts [format "Mean arrival of %s at %s: %.2f ps" [get_name $clock] $corner \
      [mean_clock_arrival [get_name $clock] $corner]]
  }
}

# ----------------------------------------------------------------------------
# Words as written in the hand-off file
# ----------------------------------------------------------------------------
proc object_kind {word} {
  if {$word eq "" || [catch {llength $word}]} { return "" }
  set kind ""
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> item_kind]} { return "" }
    if {$kind ne "" && $item_kind ne $kind} { return "" }
    set kind $item_kind
  }
  return $kind
}

proc braced_names {names} {
  if {[llength $names] == 1} { return [list [lindex $names 0]] }
  return "{[list {*}$names]}"
}

# Cells are always written by name: the project finds some by a filter
proc object_text {word kind} {
  if {[dict exists $::queries $word] && $kind ne "Instance"} {
    return "\[[dict get $::queries $word]\]"
  }
  set names {}
  foreach item $word {
    if {$kind eq "LibertyCell"} {
      lappend names "*/[get_name $item]"
    } else {
      lappend names [get_full_name $item]
    }
  }
  switch -- $kind {
    Port        { set query get_ports }
    Pin         { set query get_pins }
    Instance    { set query get_cells }
    Clock       { set query get_clocks }
    Net         { set query get_nets }
    LibertyCell { set query get_lib_cells }
    default     { fail "objects of kind $kind can't be written" }
  }
  return "\[$query [braced_names [lsort -unique $names]]\]"
}

proc command_words {words} {
  set written [list [lindex $words 0]]
  set previous ""
  foreach word [lrange $words 1 end] {
    set kind [object_kind $word]
    if {$previous eq "-clock" && $kind eq "Clock" && [llength $word] == 1} {
      lappend written [get_name $word]
    } elseif {$kind ne ""} {
      lappend written [object_text $word $kind]
    } else {
      lappend written [list $word]
    }
    set previous $word
  }
  return $written
}

# ----------------------------------------------------------------------------
# Comments and section titles of the project's files
# ----------------------------------------------------------------------------
set file_lines [dict create]

proc source_lines {path} {
  if {![dict exists $::file_lines $path]} {
    set file [open $path r]
    dict set ::file_lines $path [split [read $file] \n]
    close $file
  }
  return [dict get $::file_lines $path]
}

proc is_rule {line} { return [regexp {^\s*#\s*[-=]{10,}\s*$} $line] }
proc is_comment {line} { return [string match #* [string trim $line]] }

# Title of the ruled section that holds a line
proc section_title {path line_number} {
  set lines [source_lines $path]
  for {set index [expr {$line_number - 2}]} {$index > 0} {incr index -1} {
    if {[is_rule [lindex $lines [expr {$index - 1}]]] && [is_rule [lindex $lines [expr {$index + 1}]]] &&
        [regexp {^\s*#\s*(\S.*?)\s*$} [lindex $lines $index] -> title]} {
      return $title
    }
  }
  return ""
}

# The comment that a command takes, and the line that it starts at: the
# comment lines right above the command, or else those that open its
# paragraph. A comment above an if explains the condition, which the
# hand-off file does not keep, so a command inside one takes no such comment.
proc command_comment {path line_number} {
  set lines [source_lines $path]
  set index [expr {$line_number - 2}]
  if {$index >= 0 && [is_comment [lindex $lines $index]]} {
    set first $index
    while {$first > 0 && [is_comment [lindex $lines [expr {$first - 1}]]]} { incr first -1 }
  } else {
    set first $index
    set conditional 0
    while {$first >= 0 && [string trim [lindex $lines $first]] ne ""} {
      if {[regexp {^\s*if\s} [lindex $lines $first]]} { set conditional 1 }
      incr first -1
    }
    incr first
    if {$conditional} { return [list $first {}] }
  }
  set comment {}
  for {set index $first} {$index < $line_number - 1} {incr index} {
    set line [string trim [lindex $lines $index]]
    if {![is_comment $line]} { break }
    if {[is_rule $line]} { set comment {}; continue }
    lappend comment $line
  }
  return [list $first $comment]
}

# ----------------------------------------------------------------------------
# Layout of the lines
# ----------------------------------------------------------------------------
set line_limit 110

# Runs of one command with as many words are aligned in columns, numbers to
# the right, unless a line of the run is too long to stay on one line
proc aligned_lines {commands} {
  set lines {}
  set run {}
  foreach words [concat $commands [list {}]] {
    set first [lindex $run 0]
    if {[llength $run] && ([lindex $words 0] ne [lindex $first 0] || [llength $words] != [llength $first])} {
      lappend lines {*}[aligned_run $run]
      set run {}
    }
    if {[llength $words]} { lappend run $words }
  }
  return $lines
}

proc aligned_run {run} {
  set widths {}
  foreach words $run {
    if {[string length [join $words]] > $::line_limit} { return [lmap words $run { wrapped_line $words }] }
    for {set column 0} {$column < [llength $words] - 1} {incr column} {
      set width [string length [lindex $words $column]]
      if {$column >= [llength $widths]} { lappend widths $width }
      if {$width > [lindex $widths $column]} { lset widths $column $width }
    }
  }
  set lines {}
  foreach words $run {
    set line {}
    for {set column 0} {$column < [llength $words] - 1} {incr column} {
      set word [lindex $words $column]
      if {[string is double -strict $word]} {
        lappend line [format "%*s" [lindex $widths $column] $word]
      } else {
        lappend line [format "%-*s" [lindex $widths $column] $word]
      }
    }
    lappend line [lindex $words end]
    lappend lines [join $line " "]
  }
  return $lines
}

# A long command is broken before an option, each option kept with its value
proc wrapped_line {words} {
  set pieces {}
  set index 0
  while {$index < [llength $words]} {
    set piece [lindex $words $index]
    set next [lindex $words [expr {$index + 1}]]
    if {[string match -* $piece] && $next ne "" && ![string match -* $next]} {
      append piece " $next"
      incr index
    }
    lappend pieces $piece
    incr index
  }
  set lines {}
  set line ""
  foreach piece $pieces {
    if {$line ne "" && [string length "$line $piece"] > $::line_limit - 2} {
      lappend lines $line
      set line "    $piece"
    } elseif {$line eq ""} {
      set line $piece
    } else {
      append line " $piece"
    }
  }
  lappend lines $line
  return [join $lines " \\\n"]
}

# ----------------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------------
# Records stay in the order of their sections. Within a section the passes
# of a loop are gathered by comment, so that each comment stands once above
# its commands, and a loop that runs several commands a pass gets a blank
# line between passes.
set sections {}
set section {}
set section_key ""
foreach record $records {
  lassign $record path line_number words
  set key [list $path [section_title $path $line_number]]
  if {$key ne $section_key && [llength $section]} {
    lappend sections [list $section_key $section]
    set section {}
  }
  set section_key $key
  lappend section [list {*}[command_comment $path $line_number] $line_number $words]
}
lappend sections [list $section_key $section]

set banner "# [string repeat = 76]"
set rule   "# [string repeat - 76]"
set text "$banner\n# [file tail $output_sdc]: $description\n$banner\n"
append text "# Generated by scripts/handoff/write_sdc.tcl from constraints/[file tail $project_sdc]\n"
append text "\n$rule\n# Units\n$rule\n\n"
append text "# Units of the ASAP7 Liberty\n"
append text "set_units -time ps -capacitance fF\n"

set last_title ""
foreach item $sections {
  lassign $item key section
  set title [lindex $key 1]
  if {$title ne "" && $title ne $last_title} {
    append text "\n$rule\n# $title\n$rule\n"
  }
  set last_title $title

  set groups [dict create]
  foreach entry $section {
    dict lappend groups [lindex $entry 0] $entry
  }
  foreach first [lsort -integer [dict keys $groups]] {
    set entries [dict get $groups $first]
    append text "\n"
    foreach line [lindex $entries 0 1] { append text "$line\n" }
    set block {}
    set last_line 0
    foreach entry $entries {
      lassign $entry first comment line_number words
      if {$line_number < $last_line} {
        append text "[join [aligned_lines $block] \n]\n\n"
        set block {}
      }
      set last_line $line_number
      lappend block [command_words $words]
    }
    append text "[join [aligned_lines $block] \n]\n"
  }
}

file mkdir [file dirname $output_sdc]
set file [open $output_sdc w]
puts -nonewline $file $text
close $file
puts "Wrote $output_sdc: [llength $records] constraint commands from [file tail $project_sdc]"
