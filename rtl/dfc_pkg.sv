// Shared widths
package dfc_pkg;

  localparam int RAW_WIDTH = 24;
  localparam int FEATURE_COUNT = 32;
  localparam int FEATURE_WIDTH = 16;

endpackage
