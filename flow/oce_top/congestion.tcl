# Global route congestion map

# Take the flow's settings, for the layers and the routing adjustments
source $::env(TOP_VARS)

# Route the design again in this session, since the router's congestion grid is not kept
# in the database, then draw the map from a GUI session without a display
read_db $::env(TOP_ODB)
source [file join [file dirname [file normalize [info script]]] route_reserve.tcl]

# Let it finish with any overflow, so that the map shows where it stands
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $::env(TOP_CONGESTION_REPORT)
gui::show "source [file join [file dirname [info script]] congestion_view.tcl]" false
