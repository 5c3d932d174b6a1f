package spu_pkg;

  // datapath width in bytes per cycle (16 or 32)
  localparam int DATAPATH_BYTES = 32;

  // block organisation
  localparam int SLICE_COUNT = 8;
  localparam int SLOT_BITS = 5;
  localparam int LINE_BITS = 6;
  localparam int TAG_BITS = 12;
  localparam int ADDR_BITS = 14;
  localparam int BEAT_BITS = 256;
  localparam int BEAT_BYTES = 32;

  // slice buffering
  localparam int INPUT_LINES = 5;
  localparam int BASE_LINES = 2;

  // page area and records
  localparam int AREA_WORDS = 8;
  localparam int STORE_RESERVE_WORDS = 3;
  localparam int WORD0_BYTES = 24;
  localparam int WORD1_BYTES = 32;

  // fold trigger
  localparam logic [3:0] FOLD_THRESHOLD_RESET = 4'd5;
  localparam int FOLD_THRESHOLD_FLOOR = 3;

  // fold-line write to base update, in cycles
  localparam int BASE_DELAY_K = 3;

endpackage
