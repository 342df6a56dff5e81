// Port reader: word requests for one hop port's dwell.
// At a hop boundary it takes the port's command and asks its beam's bank for the
// dwell's words in position order, one request per cycle while its credits last.
// A credit is one FIFO entry, taken when a request is loaded and given back by the
// port for every word it pops or drops. On a retry it goes back to the word that
// was not yet written and asks again from there.
module bha_port_reader #(
  parameter int OUT_FIFO_DEPTH = 4
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        hop_boundary,
  input  logic        command_enable,
  input  logic [3:0]  command_beam,
  input  logic [21:0] command_position,
  input  logic [15:0] command_length,
  input  logic        command_tag,
  input  logic        read_grant,
  input  logic [1:0]  credit_return,
  input  logic        retry,
  input  logic [2:0]  retry_index,
  output logic [7:0]  request_bank,
  output logic        request_beam,
  output logic [19:0] request_position,
  output logic [2:0]  request_index,
  output logic        request_tag
);

  localparam int CREDIT_WIDTH = $clog2(OUT_FIFO_DEPTH + 1);
  localparam logic [CREDIT_WIDTH-1:0] FULL_CREDIT = CREDIT_WIDTH'(OUT_FIFO_DEPTH);

  logic [7:0]              bank_select;
  logic [19:0]             issue_position;
  logic [2:0]              issue_index;
  logic [14:0]             issue_left;
  logic [CREDIT_WIDTH-1:0] credit;

  logic                    dwell_start;
  logic                    request_valid;
  logic                    slot_free;
  logic                    load;
  logic                    unissued;
  logic [2:0]              back_low;
  logic [3:0]              back;
  logic [14:0]             last_word;
  logic [CREDIT_WIDTH-1:0] credit_in;

  assign dwell_start = command_enable & (command_length != 16'd0);
  assign request_valid = |request_bank;
  assign slot_free = ~request_valid | read_grant;
  assign load = slot_free & (issue_left != 15'd0) & (credit != '0);
  assign unissued = request_valid & ~read_grant;

  // A retry target is 1 to 8 words behind the next word to issue.
  assign back_low = issue_index - retry_index;
  assign back = {back_low == 3'd0, back_low};

  assign last_word = 15'(({15'd0, command_position[1:0]} + {1'b0, command_length} - 17'd1) >> 2);
  assign credit_in = CREDIT_WIDTH'(credit_return) + CREDIT_WIDTH'(retry & unissued);

  always_ff @(posedge clock) begin
    if (reset) begin
      bank_select <= 8'd0;
      issue_left <= 15'd0;
    end else if (hop_boundary) begin
      bank_select <= 8'd1 << command_beam[3:1];
      issue_left <= dwell_start ? last_word : 15'd0;
    end else if (retry) begin
      issue_left <= issue_left + {11'd0, back};
    end else if (load) begin
      issue_left <= issue_left - 15'd1;
    end
  end

  // request register
  always_ff @(posedge clock) begin
    if (reset) begin
      request_bank <= 8'd0;
    end else if (hop_boundary) begin
      request_bank <= dwell_start ? 8'd1 << command_beam[3:1] : 8'd0;
    end else if (retry) begin
      request_bank <= 8'd0;
    end else if (load) begin
      request_bank <= bank_select;
    end else if (read_grant) begin
      request_bank <= 8'd0;
    end
  end

  always_ff @(posedge clock) begin
    if (hop_boundary) begin
      request_beam <= command_beam[0];
      request_tag <= command_tag;
      request_position <= command_position[21:2];
      request_index <= 3'd0;
    end else if (load) begin
      request_position <= issue_position;
      request_index <= issue_index;
    end
  end

  // next word and credit
  always_ff @(posedge clock) begin
    if (hop_boundary) begin
      issue_position <= command_position[21:2] + 20'd1;
      issue_index <= 3'd1;
    end else if (retry) begin
      issue_position <= issue_position - {16'd0, back};
      issue_index <= retry_index;
    end else if (load) begin
      issue_position <= issue_position + 20'd1;
      issue_index <= issue_index + 3'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      credit <= '0;
    end else if (hop_boundary) begin
      credit <= FULL_CREDIT - CREDIT_WIDTH'(dwell_start);
    end else if (load & ~retry) begin
      credit <= credit + credit_in - 1'b1;
    end else begin
      credit <= credit + credit_in;
    end
  end

endmodule
