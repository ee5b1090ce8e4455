// Single-port 256 x 128 window or energy memory with its clock gated to the cycles it is enabled.
module rach_sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // CLOCK GATE
  // The macro draws its clock pin's energy on every edge, enabled or not, so it sees only enabled edges.
  logic memory_clk;

  rach_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gclk        (memory_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (memory_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
