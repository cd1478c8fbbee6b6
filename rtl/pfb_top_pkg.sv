// Register map constants and voted state widths of the top's domain units
package pfb_top_pkg;

  parameter logic [31:0] ID_VALUE = 32'h5046_4201;

  // Event counters in read order: SCRUB_FIXES, TOP_UPSETS, then per slice
  // SLICE_UPSETS, MISSING, EXTRA and DROPPED
  parameter int COUNTERS = 18;
  parameter int COUNTER_SCRUB_FIXES = 0;
  parameter int COUNTER_TOP_UPSETS = 1;
  parameter int COUNTER_SLICE_FIRST = 2;

  // Voted register bits of each unit, one copy
  parameter int RESET_STATE_BITS = 8;
  parameter int DIVIDER_STATE_BITS = 1;
  parameter int AXI_STATE_BITS = 82;
  parameter int REGISTERS_STATE_BITS = 76 + 16 * COUNTERS;
  parameter int STORE_STATE_BITS = 45;
  parameter int SEQUENCER_STATE_BITS = 14;
  parameter int CAPTURE_STATE_BITS = 16;
  parameter int MERGE_STATE_BITS = 92;
  parameter int OUTPUT_STATE_BITS = 39;

  parameter int DOMAIN_STATE_BITS = RESET_STATE_BITS + DIVIDER_STATE_BITS + AXI_STATE_BITS
                                    + REGISTERS_STATE_BITS + STORE_STATE_BITS
                                    + SEQUENCER_STATE_BITS + CAPTURE_STATE_BITS
                                    + MERGE_STATE_BITS + OUTPUT_STATE_BITS;

endpackage
