# ECO ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch, far from any new buffer. A second route in the
# same session then took up every net again (74 and 90 minutes on the
# partition), so each attempt runs in a process of its own from the placed
# database, and the nets named in the failed attempts' logs lose their wires
# before the next.
set results $::env(RESULTS_DIR)
set round 1
if {[info exists ::env(ECO_ROUND)]} { set round $::env(ECO_ROUND) }
set suffix [expr {$round > 1 ? "_$round" : ""}]
set summary [lindex [split [exec cat $::env(REPORTS_DIR)/9_eco_hold$suffix.rpt] "\n"] 0]
if {![regexp {new cells ([0-9]+), resized ([0-9]+)} $summary -> new resized]} {
  error "no cell counts in 9_eco_hold$suffix.rpt"
}
set count [expr {$new + $resized}]
# In the first round, ECO_ROUTE_PINS may name the pins that the failed
# attempts of an earlier run of this stage on the same placed database named,
# so that the first attempt starts where that run's last one did.
set pins {}
if {$round == 1 && [info exists ::env(ECO_ROUTE_PINS)]} { set pins [regexp -all -inline {\S+} $::env(ECO_ROUTE_PINS)] }
set routed 0
if {$count == 0} {
  file copy -force $results/9_eco_placed.odb $results/9_eco.odb
  puts "ECO route: no new or resized cells, nothing to route"
  set routed 1
}
for {set attempt 1} {!$routed && $attempt <= 4} {incr attempt} {
  set log $::env(LOG_DIR)/9_eco_route${suffix}_$attempt.log
  set ::env(ECO_REROUTE_PINS) [join $pins " "]
  set failed [catch {
    exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      $::env(PROJECT_ROOT)/flow/eco_route_attempt.tcl >& $log
  }]
  if {!$failed} {
    puts "ECO route: attempt $attempt routed, [llength $pins] pins taken up again"
    set routed 1
    break
  }
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log]]
  if {![llength $found]} { error "ECO route: attempt $attempt failed without DRT-1231, see $log" }
  foreach {match pin} $found {
    puts "ECO route: attempt $attempt stopped on $pin"
    lappend pins $pin
  }
}
if {!$routed} { error "ECO route: no attempt routed" }
