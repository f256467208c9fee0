# DETAILED ROUTE WITH RETRY
# The router can stop on a pin that it finds no access point for (DRT-1231), next to the changes, and a route that
# resumes from such a stop in the same session keeps the stopped route's markers: its later iterations take no time
# and change nothing (run records "Top ECO 1" and "Layout repairs 4"). After the first stop the pin's instance's nets
# lose their wires, and the route runs again; after a later stop, which came on another pin each time, every signal
# net loses its wires and the whole level is routed again from its global route's guides. Markers left after an
# attempt take the wires of every signal net at a marker. Markers left after the last attempt fail the stage.
proc eco_markers {block report} {
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
    # The report gives names as the database holds them, brackets escaped, so they are split as plain text.
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets $name $net
        }
      }
    }
  }
  return [list [regexp -all -line {^violation type:} $text] $nets]
}

# The wires of every signal net, for a route of the whole level from its guides; a net without guides stops it.
proc eco_destroy_all_signal_wires {block} {
  set nets {}
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      incr unguided
    }
    lappend nets $net
  }
  if {$unguided > 0} {
    error "$unguided routed signal nets have no global route guides, so the level cannot be routed again from them"
  }
  eco_destroy_wires $nets
  return [llength $nets]
}

# One attempt: returns clean when the route ends without markers, and stop or markers when it stopped on a pin
# without an access point or ended with markers, after the wires of the nets concerned are destroyed. stops counts the
# earlier attempts that stopped on a pin without an access point; from the second such stop on, every signal net
# loses its wires. last marks the final attempt, after which either case is an error.
proc eco_detailed_route_attempt {block report last {stops 0}} {
  file delete -force $report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]
  set output [utl::teeStringEnd]

  # no access point
  if {$failed} {
    if {$last || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      error $message
    }
    # The router prints the name as the database holds it, with its brackets escaped.
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "$message: no instance for $pin_name"
    }
    if {$stops == 0} {
      eco_destroy_wires [dict values [eco_touched_nets [list $inst]]]
      utl::warn FLW 955 "No access point on $pin_name; its instance's nets are routed again."
    } else {
      set count [eco_destroy_all_signal_wires $block]
      utl::warn FLW 913 "No access point on $pin_name, stop [expr {$stops + 1}]; all $count signal nets are\
        routed again from their guides."
    }
    return stop
  }

  # markers left
  if {![file exists $report]} {
    error "the detailed route wrote no marker report ($report)"
  }
  lassign [eco_markers $block $report] count nets
  if {$count == 0} {
    return clean
  }
  if {$last || [dict size $nets] == 0} {
    error "the detailed route ends with $count markers ($report)"
  }
  eco_destroy_wires [dict values $nets]
  utl::warn FLW 998 "The detailed route ends with $count markers; [dict size $nets] nets at them are routed again."
  return markers
}

# Up to five attempts in this session.
proc eco_detailed_route {block report} {
  set stops 0
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    set result [eco_detailed_route_attempt $block $report [expr {$attempt == 5}] $stops]
    if {$result eq "clean"} {
      return
    }
    if {$result eq "stop"} {
      incr stops
    }
  }
}
