module dmap_sram_256x64 (
  input  wire        clk,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0] addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  // memory clock, open in the cycles of an access only: the macro does nothing and holds
  // rd_out while ce is low, so the gate changes no result; the macro is in no scan chain,
  // so the gate is not forced open in shift
  wire gclk;

  dmap_clock_gate u_gate (
    .clk     (clk),
    .enable  (ce),
    .scan_en (1'b0),
    .gclk    (gclk)
  );

  fakeram_256x64 u_macro (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
