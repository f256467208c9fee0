# DETAILED ROUTE WITH RETRY
# The router can stop on a pin that it finds no access point for (DRT-1231), next to the changes. That pin's
# instance's nets lose their wires as well, and the route runs again.
proc eco_detailed_route {block report} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt == 5 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      error $message
    }
    # The router prints the name as the database holds it, with its brackets escaped.
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "$message: no instance for $pin_name"
    }
    eco_destroy_wires [dict values [eco_touched_nets [list $inst]]]
    utl::warn FLW 955 "No access point on $pin_name; its instance's nets are routed again."
  }
}
