// Engine configuration

package oce_config_pkg;

  // Failed sectors held for soft recovery, 3 to 6
  localparam int FAILED_SLOTS = 4;

endpackage
