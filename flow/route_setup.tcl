source flow/setup.tcl
set_thread_count $::env(ROUTE_THREADS)

# CONSTRAINTS WITH THE TREE
# Once an input delay names a reference pin, the router's timer lists the
# input ports that drive nothing as unconstrained endpoints, which the
# sign-off timer does not. Those ports alone are let pass, and any other
# entry of the report still stops the stage.
proc read_tree_constraints {sdc} {
  set ::clock_tree_built 1
  if {![catch {read_constraints $sdc} message]} {
    return
  }
  if {![string match "*unconstrained endpoints*" $message]} {
    error $message
  }
  set block [ord::get_db_block]
  set stream [open $::env(REPORTS_DIR)/unconstrained.rpt]
  set lines [lrange [split [string trim [read $stream]] \n] 1 end]
  close $stream
  set unused 0
  foreach line $lines {
    set port [$block findBTerm [string trim $line]]
    if {$port eq "NULL" || [$port getIoType] ne "INPUT" ||
        [llength [[$port getNet] getITerms]] > 0} {
      error $message
    }
    incr unused
  }
  if {$unused == 0} {
    error $message
  }
  puts "constraints: $unused unused input ports left out of the endpoint check"
}
