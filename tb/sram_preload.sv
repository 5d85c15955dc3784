// ============================================================================
// sram_preload.sv : backdoor write into the SRAM model's array
// ============================================================================

`timescale 1ns/1ps

// Test scaffolding, not a function of the design. The counter bench binds
// this module into every fakeregfile_64x64 and writes histogram words
// straight into the model's array while the channels are held, so that a
// count starts close to a carry or to saturation. The bind names the model
// by its module, so it reaches the banks in a flattened netlist as well.
module sram_preload;

  import bbc_scaffold_pkg::*;

  initial begin
    int served = 0;
    forever begin
      wait (sram_request != served);
      served = sram_request;
      for (int word = 0; word < WORDS; word++)
        fakeregfile_64x64.mem[sram_address[word]] = sram_data[word];
      sram_done++;
    end
  end

endmodule
