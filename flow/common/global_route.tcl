# ============================================================================
# global_route.tcl
# Global route of the placed level and its congestion
# ============================================================================

set input_db 4_place.odb
source $::env(FLOW_DIR)/common/open.tcl

set reports $::env(RESULTS)/reports
file mkdir $reports

# The route is kept with its overflow, so that the congestion report and the
# layer table show where the floorplan runs short of tracks.
global_route -allow_congestion -verbose \
  -congestion_report_file $reports/5_groute_congestion.rpt

write_db $::env(RESULTS)/5_groute.odb

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/5_groute_slack.txt
report_tns -digits 1 >> $reports/5_groute_slack.txt
report_worst_slack -min -digits 1 >> $reports/5_groute_slack.txt
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {fanout capacitance} \
  -digits 1 > $reports/5_groute_paths.txt
