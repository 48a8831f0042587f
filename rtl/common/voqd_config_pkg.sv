// Build configuration shared by the top and the partition
package voqd_config_pkg;

  // Forwarding window depth, the enqueue read-to-write distance. A build at
  // another depth swaps this file, because the hardened partition is
  // instantiated without parameter overrides.
  localparam int FWD_DEPTH = 8;

endpackage
