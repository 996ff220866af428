package tsc_pkg;

  localparam int KERNEL_TAPS = 2;

  localparam logic [35:0] MARKER_PATTERN = 36'h9E3779B97;

  localparam int SYMBOL_WORDS = 2048;
  localparam int LANE_PAYLOAD_WORDS = 512;
  localparam int DESKEW_START_DELAY = 12;
  localparam int DESKEW_ALIGN_TIMEOUT = 24;

endpackage
