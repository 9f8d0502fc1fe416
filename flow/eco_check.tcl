# The router's rule check on the areas of the nets that the ECO routed again (flow/eco_rounds.py)
#
# It runs in a session of its own on the database that the round wrote, so that every net is a
# regular routed net to the checker, the held ones too.

read_db $::env(ECO_CHECK_DB)
set_thread_count $::env(ROUTE_THREADS)

set source [open $::env(ECO_CHECK_BOXES)]
set lines [split [read $source] \n]
close $source
set report [open $::env(ECO_CHECK_REPORT) w]
set index 0
foreach line $lines {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 4} {
    utl::error FLW 57 "unreadable area in $::env(ECO_CHECK_BOXES): $line"
  }
  set part $::env(ECO_CHECK_REPORT).$index
  drt::check_drc -box $line -output_file $part
  set partial [open $part]
  puts -nonewline $report [read $partial]
  close $partial
  file delete $part
  incr index
}
close $report
utl::info FLW 58 "rule check of $index areas written to $::env(ECO_CHECK_REPORT)"
