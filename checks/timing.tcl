set check_name timing
source [file join [file dirname [info script]] load_flat.tcl]

set report $::env(CHECK_REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report

# an empty timing graph reports no slack at all, which is no pass
foreach {side flag} {setup -max hold -min} {
  set slack [worst_slack $flag]
  set paths [find_timing_paths -path_delay [string range $flag 1 end] -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0 || abs($slack) > 1e6} {
    result "$side $mode $corner" 0 "no timed path in $design"
    continue
  }
  set endpoint [get_full_name [[lindex $paths 0] pin]]
  result "$side $mode $corner" [expr {$slack >= 0}] \
    [format "worst slack %+.3f ns at %s, limit 0, paths in %s" $slack $endpoint $report]
}
finish "$level $mode $corner timing"
