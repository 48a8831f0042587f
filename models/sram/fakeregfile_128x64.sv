// Behavioural model of the ASAP7 fakeregfile_128x64 macro, pins as in its LEF
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        wclk
);

  logic [63:0] memory [0:127];

  // Read port
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Test hook for the parity checks. +regfile_flip=PATH:WORD:BIT:EDGE, with
  // more entries after commas, inverts one stored bit just after rising edge
  // EDGE of wclk (the first edge is 1) in every instance whose path holds the
  // parts of PATH between its * wildcards, in that order. A flattened netlist
  // may rename the instance (u_u_enqueue_array.u_macro for the RTL's
  // u_enqueue_array.u_macro), so one PATH with a wildcard serves both.
  // Without the plusarg the model is unchanged.
  localparam int FLIPS = 4;

  string instance_path;
  int flip_count = 0;
  int flip_word [FLIPS];
  int flip_bit [FLIPS];
  int flip_edge [FLIPS];
  int edge_count = 0;

  function automatic int find_text(string text, string part, int from);
    for (int i = from; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit path_matches(string text, string pattern);
    int from;
    int start;
    from = 0;
    start = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern.getc(i) == "*") begin
        if (i > start) begin
          from = find_text(text, pattern.substr(start, i - 1), from);
          if (from < 0) begin
            return 0;
          end
          from += i - start;
        end
        start = i + 1;
      end
    end
    return 1;
  endfunction

  function automatic void take_flip(string entry);
    string field [4];
    int count;
    int start;
    count = 0;
    start = 0;
    for (int i = 0; i <= entry.len(); i++) begin
      if (i == entry.len() || entry.getc(i) == ":") begin
        if (count < 4) begin
          field[count] = entry.substr(start, i - 1);
        end
        count++;
        start = i + 1;
      end
    end
    if (count != 4 || field[0].len() == 0 || field[1].atoi() > 127 || field[2].atoi() > 63 || field[3].atoi() < 1) begin
      $error("%s: regfile_flip entry '%s' is not PATH:WORD:BIT:EDGE", instance_path, entry);
      return;
    end
    if (!path_matches(instance_path, field[0])) begin
      return;
    end
    if (flip_count == FLIPS) begin
      $error("%s: more than %0d regfile_flip entries", instance_path, FLIPS);
      return;
    end
    flip_word[flip_count] = field[1].atoi();
    flip_bit[flip_count] = field[2].atoi();
    flip_edge[flip_count] = field[3].atoi();
    flip_count++;
  endfunction

  function automatic void read_flips();
    string list;
    int start;
    if (!$value$plusargs("regfile_flip=%s", list)) begin
      return;
    end
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        take_flip(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  initial begin
    instance_path = $sformatf("%m");
    read_flips();
  end

  // Word after this edge's write, for a flip at the same edge
  function automatic logic [63:0] written_word(int word);
    if (wen_in && waddr_in == 7'(word)) begin
      return (memory[word] & ~wmask_in) | (wdata_in & wmask_in);
    end
    return memory[word];
  endfunction

  function automatic logic [63:0] flip_mask(int word, int at_edge);
    logic [63:0] mask;
    mask = '0;
    for (int i = 0; i < flip_count; i++) begin
      if (flip_word[i] == word && flip_edge[i] == at_edge) begin
        mask[flip_bit[i]] = ~mask[flip_bit[i]];
      end
    end
    return mask;
  endfunction

  // Write port with per-bit mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    edge_count <= edge_count + 1;
    for (int i = 0; i < flip_count; i++) begin
      if (flip_edge[i] == edge_count + 1) begin
        memory[flip_word[i]] <= written_word(flip_word[i]) ^ flip_mask(flip_word[i], flip_edge[i]);
      end
    end
  end

endmodule
