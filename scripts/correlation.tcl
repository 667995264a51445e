# Gomti-TCU timing correlation: the flow's own extraction against sign-off's
#
# openroad -no_init -exit scripts/correlation.tcl with CORR_DB (database), CORR_SDC (a mode's
# constraints), CORR_CORNER (slow, typ or fast), CORR_SPEF (the flow's SPEF for that corner) and
# CORR_ENDPOINTS (a file with one endpoint pin or port a line). Prints "slack ENDPOINT VALUE" for
# each, one corner in the session as sign-off times it. An endpoint that is not found or has no
# path stops the script.

set ::stage_corners [list $::env(CORR_CORNER)]
source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(CORR_DB)
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CORR_SPEF)
set file [open $::env(CORR_ENDPOINTS)]
set endpoints [split [string trim [read $file]] \n]
close $file
foreach endpoint $endpoints {
  set pin [sta::find_pin $endpoint]
  if {$pin eq "NULL"} {
    set pin [sta::find_port $endpoint]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    error "no endpoint $endpoint"
  }
  set slack [get_property [expr {[string first / $endpoint] >= 0 ? [get_pins $endpoint] : [get_ports $endpoint]}] slack_max]
  if {$slack eq "INF" || $slack eq ""} {
    error "no timed path to $endpoint"
  }
  puts "slack $endpoint $slack"
}
