// Models for the scan shift simulation of cells whose Liberty gives no function

// Integrated clock gate: the enable latch is open while CLK is low
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;
endmodule

// Stronger gates of other thresholds
module ICGx5_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

// The clock-tree stage swaps the regional gates for a stronger SLVT gate.
module ICGx5_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

// The SRAMs hold no scan flop, so their outputs are tied low to stay known.
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input  [7:0]   addr_in;
  input          we_in;
  input  [127:0] wd_in;
  input          clk;
  input          ce_in;

  assign rd_out = 128'd0;
endmodule

module fakeregfile_128x64 (rdata_out, wclk, wen_in, waddr_in, wdata_in, wmask_in, rclk, ren_in, raddr_in);
  output [63:0] rdata_out;
  input         wclk;
  input         wen_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;
  input         rclk;
  input         ren_in;
  input  [6:0]  raddr_in;

  assign rdata_out = 64'd0;
endmodule
