// Bench settings that the macro models read
package ssf_bench_pkg;

  // A macro whose %m contains this string reads bit 0 of every word as 0
  string planted_fault = "";

endpackage
