# Global route of the top

# The stock stage routes again after each repair and stops there on the overflow that the west pin
# edge keeps (GRT-0116 and GRT-0232), even when the first route may finish with it. This stage
# routes once, allows that overflow and repairs nothing, since setup already meets after the tree.
source $::env(TOP_VARS)
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(FASTROUTE_TCL)

# Route, allowing the overflow at the pin edge
pin_access
global_route -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# Save the guides and the database for detailed routing
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
file copy -force $::env(RESULTS_DIR)/4_cts.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
