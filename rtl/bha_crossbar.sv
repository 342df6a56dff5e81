// Read crossbar: each port takes the response of the bank that answers it this cycle.
// A bank answers at most one port per cycle and a port has one bank answering at a
// time, so every output is an AND-OR of the eight banks. There is no register here.
// The port's FIFO entries capture the result.
module bha_crossbar (
  input  logic [1023:0] bank_data,
  input  logic [15:0]   bank_status,
  input  logic [31:0]   bank_port,
  input  logic [7:0]    bank_tag,
  input  logic [23:0]   bank_index,
  output logic [3:0]    port_valid,
  output logic [511:0]  port_data,
  output logic [7:0]    port_status,
  output logic [3:0]    port_tag,
  output logic [11:0]   port_index
);

  for (genvar p = 0; p < 4; p++) begin : port
    always_comb begin
      port_valid[p] = 1'b0;
      port_data[128*p +: 128] = 128'd0;
      port_status[2*p +: 2] = 2'd0;
      port_tag[p] = 1'b0;
      port_index[3*p +: 3] = 3'd0;
      for (int j = 0; j < 8; j++) begin
        if (bank_port[4*j + p]) begin
          port_valid[p] = 1'b1;
          port_data[128*p +: 128] = port_data[128*p +: 128] | bank_data[128*j +: 128];
          port_status[2*p +: 2] = port_status[2*p +: 2] | bank_status[2*j +: 2];
          port_tag[p] = port_tag[p] | bank_tag[j];
          port_index[3*p +: 3] = port_index[3*p +: 3] | bank_index[3*j +: 3];
        end
      end
    end
  end

endmodule
