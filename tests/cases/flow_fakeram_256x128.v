// ---------------------------------------------------------------------------
// flow_fakeram_256x128.v: netlist naming the withdrawn SRAM
// ---------------------------------------------------------------------------
// The build must stop on this netlist, because the run-time platform holds
// no view of fakeram_256x128.

module auction_scheduler (clk, addr, wdata, rdata);
  input clk;
  input [7:0] addr;
  input [127:0] wdata;
  output [127:0] rdata;

  fakeram_256x128 u_sram (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );
endmodule
