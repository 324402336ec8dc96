# ============================================================================
# joined_paths.tcl: timing of the paths that the change joins
# ============================================================================

# Worst setup at SS and hold at FF through each net, with the endpoint
proc report_joined_paths {nets file_name} {
  set file [open $file_name w]
  puts $file [format "%-28s %9s  %9s  %s" net "setup SS" "hold FF" "endpoints of setup | hold (ps)"]
  foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} { error "joined paths: no net $name" }
    set row [list $name]
    foreach {delay corner} {max SS min FF} {
      # one path a group: the worst of them all is kept
      set path ""
      foreach candidate [find_timing_paths -through $net -path_delay $delay -corner $corner -group_path_count 1] {
        if {$path eq "" || [$candidate slack] < [$path slack]} { set path $candidate }
      }
      if {$path eq ""} {
        lappend row - -
        continue
      }
      set end [get_full_name [$path pin]]
      lappend row [format %.1f [expr {[$path slack] * 1e12}]] $end
    }
    lassign $row name setup setup_end hold hold_end
    puts $file [format "%-28s %9s  %9s  %s | %s" $name $setup $hold $setup_end $hold_end]
  }
  close $file
}
