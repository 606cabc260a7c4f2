// Shared sizes of the engine
package hce_pkg;

  localparam int BANKS = 8;
  localparam int BANK_ROWS = 256;
  localparam int CONTEXT_BITS = 4;
  localparam int LOOKUP_LATENCY = 7;

endpackage
