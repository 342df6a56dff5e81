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
    logic [7:0]   select;
    logic [127:0] data;
    logic [1:0]   status;
    logic         tag;
    logic [2:0]   index;

    for (genvar j = 0; j < 8; j++) begin : bank
      assign select[j] = bank_port[4*j + p];
    end

    always_comb begin
      data = 128'd0;
      status = 2'd0;
      tag = 1'b0;
      index = 3'd0;
      for (int j = 0; j < 8; j++) begin
        data = data | ({128{select[j]}} & bank_data[128*j +: 128]);
        status = status | ({2{select[j]}} & bank_status[2*j +: 2]);
        tag = tag | (select[j] & bank_tag[j]);
        index = index | ({3{select[j]}} & bank_index[3*j +: 3]);
      end
    end

    assign port_valid[p] = |select;
    assign port_data[128*p +: 128] = data;
    assign port_status[2*p +: 2] = status;
    assign port_tag[p] = tag;
    assign port_index[3*p +: 3] = index;
  end

endmodule
