// Shared types and sizes

package gilia_pkg;

  // Code and window sizes
  localparam int CODE_CHIPS = 1023;
  localparam int TAPS = 1024;
  localparam int SEGMENTS = 8;
  localparam int SEGMENT_TAPS = 128;
  localparam int BINS = 16;
  localparam int LANE_SAMPLES = 4092;
  localparam int ENTRIES = 8;

  // Tags that travel with each counted window
  typedef struct packed {
    logic       entry_first;
    logic       pass_last;
    logic [2:0] entry;
    logic       offset;
    logic [1:0] round;
    logic [9:0] phase;
  } window_tag_t;

endpackage
