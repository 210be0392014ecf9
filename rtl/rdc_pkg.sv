package rdc_pkg;

  // Sizing
  parameter int EQ_TAPS = 14;

  // Sync mark and restart
  parameter int SYNC_LEN = 16;
  parameter int REFILL_CYCLES = 32;

  // Coarse code history, port register included
  parameter int PI_HIST_DEPTH = 11;

endpackage
