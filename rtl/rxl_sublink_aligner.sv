// Block aligner of one lane. Every valid word it compares the alignment marker
// against the window of the current and previous valid words at all 64 bit
// offsets and reports the lowest offset that matches. The sublink's lock
// decides which of those hits is the lane's marker and loads its offset here.
// Once loaded, every valid word is presented realigned to that offset.
module rxl_sublink_aligner (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [63:0] lane_data,
  input  logic        word_valid,
  input  logic        load,
  input  logic [5:0]  load_offset,
  output logic        hit,
  output logic [5:0]  hit_offset,
  output logic [63:0] block
);

  localparam logic [63:0] MARKER = 64'h4B1E_D2C3_87A5_F069;

  logic [63:0]  word;
  logic [63:1]  previous_word_n;
  logic         previous_seen;
  logic [126:0] window;
  logic [63:0]  match;
  logic         found;
  logic [5:0]   offset;
  logic [63:0]  realigned;
  logic         word_clk;

  // Lowest set bit of a 64-bit vector, as a balanced tree
  function automatic logic [6:0] lowest_set(input logic [63:0] bits);
    logic [63:0] any;
    logic [5:0]  index [64];
    any = bits;
    for (int leaf = 0; leaf < 64; leaf++) begin
      index[leaf] = 6'd0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        index[node] = any[2*node] ? index[2*node] : (index[2*node+1] | 6'(1 << level));
        any[node]   = any[2*node] | any[2*node+1];
      end
    end
    return {any[0], index[0]};
  endfunction

  // Input register
  always_ff @(posedge clk) begin
    word <= lane_data;
  end

  // An offset of at most 63 never reaches bit 0 of the previous word
  assign window = {word, ~previous_word_n};

  // Marker search
  always_comb begin
    for (int candidate = 0; candidate < 64; candidate++) begin
      match[candidate] = window[63-candidate +: 64] == MARKER;
    end
  end

  assign {found, hit_offset} = lowest_set(match);
  assign hit = word_valid && previous_seen && found;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_seen <= 1'b0;
    end else if (word_valid) begin
      previous_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      offset <= load_offset;
    end
  end

  // Realigned block
  assign realigned = 64'((window << offset) >> 63);

  rxl_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  // The previous word is held as its complement, which the input register's
  // inverting output gives without an inverter
  always_ff @(posedge word_clk) begin
    previous_word_n <= ~word[63:1];
    block           <= realigned;
  end

endmodule
