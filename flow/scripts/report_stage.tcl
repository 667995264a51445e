# Gomti-TCU timing of a stage's database at one corner in one mode
#
# Usage: REPORT_DB=<odb> REPORT_MODE=func|shift REPORT_CORNER=slow|typ|fast openroad ... report_stage.tcl
# One corner a session, as sign-off times: with several corners loaded, a divided or forwarded
# clock's latency mixes them. Parasitics are placement estimates, so the figures are estimates.

set ::stage_corners [list $::env(REPORT_CORNER)]
source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_DIR)/sdc/gomti_tcu_$::env(REPORT_MODE).sdc
source $::env(KIT_DIR)/setRC.tcl
estimate_parasitics -placement
puts "$::env(REPORT_DB): mode $::env(REPORT_MODE) at the $::env(REPORT_CORNER) corner, placement parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -sort_by_slack -group_path_count 1 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -sort_by_slack -group_path_count 1 -fields {fanout cap slew} -digits 3
