// Read crossbar: each port takes the response of the bank that answers it this cycle.
// A bank answers at most one port per cycle and a port has one bank answering at a
// time, so every output is an AND-OR of the eight banks. There is no register here.
// Every bank sends nine copies of its port select: copies 0 to 7 each steer 16 bits
// of the word and copy 8 steers the status, tag, index and valid.
module bha_crossbar #(
  parameter int SELECT_COPIES = 9
) (
  input  logic [1023:0] bank_data,
  input  logic [15:0]   bank_status,
  input  logic [8*4*SELECT_COPIES-1:0] bank_select,
  input  logic [7:0]    bank_tag,
  input  logic [23:0]   bank_index,
  output logic [3:0]    port_valid,
  output logic [511:0]  port_data,
  output logic [7:0]    port_status,
  output logic [3:0]    port_tag,
  output logic [11:0]   port_index
);

  localparam int SLICE = 128 / (SELECT_COPIES - 1);
  localparam int CONTROL_COPY = SELECT_COPIES - 1;

  for (genvar p = 0; p < 4; p++) begin : port
    logic [7:0]   select [SELECT_COPIES];
    logic [127:0] data;
    logic [1:0]   status;
    logic         tag;
    logic [2:0]   index;

    for (genvar c = 0; c < SELECT_COPIES; c++) begin : copy
      for (genvar j = 0; j < 8; j++) begin : bank
        assign select[c][j] = bank_select[4*SELECT_COPIES*j + 4*c + p];
      end
    end

    // data slices
    for (genvar c = 0; c < CONTROL_COPY; c++) begin : slice
      always_comb begin
        data[SLICE*c +: SLICE] = '0;
        for (int j = 0; j < 8; j++) begin
          data[SLICE*c +: SLICE] = data[SLICE*c +: SLICE]
                                   | ({SLICE{select[c][j]}} & bank_data[128*j + SLICE*c +: SLICE]);
        end
      end
    end

    // status, tag and index
    always_comb begin
      status = 2'd0;
      tag = 1'b0;
      index = 3'd0;
      for (int j = 0; j < 8; j++) begin
        status = status | ({2{select[CONTROL_COPY][j]}} & bank_status[2*j +: 2]);
        tag = tag | (select[CONTROL_COPY][j] & bank_tag[j]);
        index = index | ({3{select[CONTROL_COPY][j]}} & bank_index[3*j +: 3]);
      end
    end

    assign port_valid[p] = |select[CONTROL_COPY];
    assign port_data[128*p +: 128] = data;
    assign port_status[2*p +: 2] = status;
    assign port_tag[p] = tag;
    assign port_index[3*p +: 3] = index;
  end

endmodule
