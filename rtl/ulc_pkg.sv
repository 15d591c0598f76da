package ulc_pkg;

  // sizing
  parameter int LANES = 3;

  // carrier
  parameter int SUBCARRIERS_PER_RB = 12;
  parameter int RB_MAX = 273;
  parameter int BUNDLE_RBS = 6;
  parameter int MAP_WORDS = 137;

  // formats
  parameter int ACC_BITS = 28;

  // register file
  parameter int RF_ENTRIES = 64;
  parameter int RF_ROW_BITS = 384;

  // detector-to-weight loop bound, cycles
  parameter int LOOP_BOUND = 20;

endpackage
