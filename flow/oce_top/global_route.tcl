# Global route of the top

# The stock stage routes again after each repair and stops on any overflow there (GRT-0116 and
# GRT-0232), so this stage routes once and repairs nothing. Setup already meets after the tree,
# and the last hold misses are mended on the routed database.
source $::env(TOP_VARS)
read_db $::env(RESULTS_DIR)/4_cts.odb
source [file join [file dirname [file normalize [info script]]] route_reserve.tcl]

# Route, and stop on any overflow
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 10 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# Save the guides and the database for detailed routing
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
file copy -force $::env(RESULTS_DIR)/4_cts.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
