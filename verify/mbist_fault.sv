// ============================================================================
// mbist_fault.sv -- stuck-at-1 read bit on one SRAM macro
// ============================================================================

`timescale 1ns/1ps

// Bank 2, macro 2 (previous-window history), port B, bit 13. The fail flag
// that must rise alone is bit 8b + 2m + p = 21 of the status register.
module dsb_mbist_fault;

  initial
    force dsb_tb.dut.u_bank2.u_history.u_previous.u_macro.B_DOUT[13] = 1'b1;

endmodule
