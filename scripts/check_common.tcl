set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
set report [open $::env(CHECK_REPORT) w]
set failures 0

proc line {text} {
  global report
  puts $text
  puts $report $text
}

proc fail {text} {
  global failures
  line "FAIL: $text"
  incr failures
}

if {![file exists $database]} {
  fail "database '$database' is missing"
  exit 1
}
source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $database
read_constraints
set_flow_rc
set block [ord::get_db_block]
