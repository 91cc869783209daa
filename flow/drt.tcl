source flow/common.tcl

load_clocked_stage grt

# DETAILED ROUTE
set violations [stage_dir drt]/drt_violations.rpt
detailed_route -output_drc $violations -bottom_routing_layer $::env(DRT_BOTTOM_LAYER) \
  -top_routing_layer $::env(DRT_TOP_LAYER) -verbose 1

# The routed database is kept whatever the count, so that an ECO can start
# from it; the step itself fails on any violation left.
save_stage drt
set count 0
if {[file exists $violations]} {
  set report [open $violations]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $report
}
puts "detailed route: $count violations"
if {$count > 0} {
  error "detailed route left $count violations, listed in $violations"
}
