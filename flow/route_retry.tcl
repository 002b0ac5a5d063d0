# Detailed routing of a routed database after an incremental change.
#
# The detailed router can stop with DRT-1231 (a pin without an access point) on a net that the stage did not change:
# run 21's clock_repair stopped so on the SE pin of u_apb_regs/rot_inc_long[4] after five minutes. The nets of the
# pins that the router names lose their wires too, and the route runs again, three attempts at most. Any other error,
# or a DRT-1231 whose pins cannot be found in the log, stops the stage.
proc detailed_route_retrying {reports} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set route_log $reports/detailed_route_$attempt.log
    set command [list detailed_route -or_seed 42 -output_drc $reports/drc.rpt -drc_report_iter_step 10 -verbose 1]
    if {![catch {tee -file $route_log $command} message]} {
      return
    }
    set file [open $route_log r]
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} [read $file]]
    close $file
    if {$message ne "DRT-1231" || $attempt == 3 || ![llength $pins]} {
      error $message
    }
    foreach {line pin} $pins {
      regexp {^(.*)/([^/]+)$} $pin -> owner term
      if {$owner eq "PIN"} {
        set net [[$block findBTerm $term] getNet]
      } else {
        set inst [$block findInst $owner]
        if {$inst eq "NULL"} {
          error "DRT-1231 names $pin, which the database does not hold"
        }
        set net [[$inst findITerm $term] getNet]
      }
      if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
        puts "DRT-1231 at $pin: wires of [$net getName] taken up for attempt [expr {$attempt + 1}]"
      }
    }
  }
}
