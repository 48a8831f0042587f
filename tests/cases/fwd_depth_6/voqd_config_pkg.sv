// Test build of the configuration at FWD_DEPTH = 6
package voqd_config_pkg;

  // Forwarding window depth, the enqueue read-to-write distance. A build at
  // another depth swaps this file, because the hardened partition is
  // instantiated without parameter overrides.
  localparam int FWD_DEPTH = 6;

endpackage
