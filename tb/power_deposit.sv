// ============================================================================
// power_deposit.sv : hierarchical deposit into the power sums
// ============================================================================

`timescale 1ns/1ps

// Test scaffolding, not a function of the design. The counter bench binds
// this module into power and overwrites both 64-bit sums while the channels
// are held, so that the low word starts close to its carry into the high
// word. A flattened netlist has no power instance, so there the bind places
// nothing and power_done stays at zero.
module power_deposit;

  import bbc_scaffold_pkg::*;

  initial begin
    int served = 0;
    forever begin
      wait (power_request != served);
      served = power_request;
      power.usb_low  = power_sum[31:0];
      power.usb_high = power_sum[63:32];
      power.lsb_low  = power_sum[31:0];
      power.lsb_high = power_sum[63:32];
      power_done++;
    end
  end

endmodule
