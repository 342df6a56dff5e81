// Sample encoding, plan entries and the reference model of the beam buffers
package bha_tb_pkg;

  localparam int BEAMS = 16;
  localparam int PORTS = 4;
  localparam int BLOCK = 64;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Every beam sample names its beam, block and index, and is never zero
  function automatic logic [4:0] sample_check(logic [3:0] beam, logic [15:0] seq, logic [5:0] index);
    logic [25:0] body;
    body = {beam, seq, index};
    return body[4:0] ^ body[9:5] ^ body[14:10] ^ body[19:15] ^ body[24:20] ^ {4'b0, body[25]} ^ 5'h0b;
  endfunction

  function automatic logic [31:0] sample_value(int beam, logic [15:0] seq, int index);
    logic [3:0] beam_field;
    logic [5:0] index_field;
    beam_field = beam[3:0];
    index_field = index[5:0];
    return {beam_field, seq, index_field, 1'b1, sample_check(beam_field, seq, index_field)};
  endfunction

  function automatic bit sample_legal(logic [31:0] value);
    if (value == 32'h0)
      return 1'b1;
    return value[5] && (value[4:0] == sample_check(value[31:28], value[27:12], value[11:6]));
  endfunction

  function automatic string sample_name(logic [31:0] value);
    if (value == 32'h0)
      return "zero";
    if (!sample_legal(value))
      return $sformatf("garbage %08h", value);
    return $sformatf("beam %0d block %04h sample %0d", value[31:28], value[27:12], value[11:6]);
  endfunction

  // Serial-number arithmetic on block numbers
  function automatic bit seq_ahead(logic [15:0] later, logic [15:0] earlier);
    logic [15:0] distance;
    distance = later - earlier;
    return distance != 16'h0 && distance < 16'h8000;
  endfunction

  // Plan entry fields
  function automatic logic [63:0] plan_entry(logic [3:0] enable, logic [15:0] beams, int length, int guard);
    logic [63:0] entry;
    entry = '0;
    for (int p = 0; p < PORTS; p++) begin
      entry[5*p +: 4] = beams[4*p +: 4];
      entry[5*p + 4] = enable[p];
    end
    entry[35:20] = length[15:0];
    entry[51:36] = guard[15:0];
    return entry;
  endfunction

  function automatic bit entry_enable(logic [63:0] entry, int port);
    return entry[5*port + 4];
  endfunction

  function automatic int entry_beam(logic [63:0] entry, int port);
    return int'(entry[5*port +: 4]);
  endfunction

  function automatic int entry_length(logic [63:0] entry);
    return int'(entry[35:20]);
  endfunction

  function automatic int entry_guard(logic [63:0] entry);
    return int'(entry[51:36]);
  endfunction

  // A block for a beam source to send
  class BlockOrder;
    logic [15:0] seq;
    int first_index;
    int count;
    int slot_start_index;
    real offer;
    real rate;

    function new(logic [15:0] seq_value, int count_value, int slot_start_at, real offer_edge, real rate_value);
      seq = seq_value;
      first_index = 0;
      count = count_value;
      slot_start_index = slot_start_at;
      offer = offer_edge;
      rate = rate_value;
    endfunction

    // edge from which sample number of this block may be offered
    function longint offer_edge(int number);
      return longint'($floor(offer + real'(number) / rate));
    endfunction
  endclass

  // One block as the beam input took it
  class BlockRecord;
    logic [15:0] seq;
    longint start;
    int count;
    bit cut;
    bit reference;
    longint word_done[16];
    longint death_early[16];
    longint death_late[16];

    function new(logic [15:0] seq_value, longint start_cycle, bit reference_flag);
      seq = seq_value;
      start = start_cycle;
      count = 0;
      cut = 1'b0;
      reference = reference_flag;
      for (int w = 0; w < 16; w++) begin
        word_done[w] = -1;
        death_early[w] = NEVER;
        death_late[w] = NEVER;
      end
    endfunction

    function void kill_all(longint early, longint late);
      for (int w = 0; w < 16; w++) begin
        if (death_early[w] > early)
          death_early[w] = early;
        if (death_late[w] > late)
          death_late[w] = late;
      end
    endfunction

    function void kill_word(int w, longint early, longint late);
      if (death_early[w] > early)
        death_early[w] = early;
      if (death_late[w] > late)
        death_late[w] = late;
    endfunction

    function bit whole();
      return count == BLOCK && !cut;
    endfunction
  endclass

endpackage
