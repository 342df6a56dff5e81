// Integrated clock gate for the four-state simulation
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  // An unknown enable gives no edge. A gate that reset does not open then
  // leaves its region unknown, where an X clock would have hidden it.
  assign GCLK = (open === 1'b1) ? CLK : 1'b0;

endmodule
