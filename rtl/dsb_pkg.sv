// ============================================================================
// dsb_pkg.sv -- Bluethroat-DSB sizes and word formats
// ============================================================================

package dsb_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  // Lanes per bank. The partition is hardened with no parameter override, so
  // the choice lives here (accepted range 1 to 2).
  localparam int LANES          = 2;
  localparam int BANKS          = 4;
  localparam int SLOTS          = 16;
  localparam int TAPS           = 32;
  localparam int USERS          = BANKS * LANES * SLOTS;
  localparam int TRAIN_SYMBOLS  = 32;

  // ---------------------------------------------------------------------------
  // Number formats
  // ---------------------------------------------------------------------------
  localparam int SAMPLE_BITS    = 8;
  localparam int TAP_BITS       = 16;
  localparam int ACC_BITS       = 30;
  localparam int ERROR_BITS     = 9;
  localparam int UPDATE_BITS    = 17;
  localparam int SOFT_SHIFT     = 14;
  localparam int QPSK_LEVEL     = 64;

  localparam int CHIP_BITS      = 8;
  localparam int PILOT_BITS     = 9;

  // ---------------------------------------------------------------------------
  // Configuration fields
  // ---------------------------------------------------------------------------
  localparam logic [1:0] MODE_OFF      = 2'd0;
  localparam logic [1:0] MODE_TRAINING = 2'd1;
  localparam logic [1:0] MODE_TRACKING = 2'd2;

  localparam int CFG_MASK_MODE   = 0;
  localparam int CFG_MASK_STEP   = 1;
  localparam int CFG_MASK_OFFSET = 2;

  // A word after chip c reaches windows that end at c + CONFIG_LEAD or later,
  // so a window's values are final once the chip CONFIG_LEAD - 1 before its
  // end has arrived. That leaves time for a whole job ahead of the last chip.
  localparam int CONFIG_LEAD     = 16;

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  localparam int MACROS_PER_BANK = 2 + LANES;
  localparam int BIST_ADDR_BITS  = 9;

endpackage
