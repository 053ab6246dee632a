module nrx_lane_desc_wb #(
  parameter int DEPTH = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        sweep,
  input  logic [1:0]  read_ram,
  input  logic        push_candidate,
  input  logic        push,
  input  logic [8:0]  push_entry,
  input  logic [39:0] push_word,
  input  logic [8:0]  lookup_entry,
  output logic        lookup_hit,
  output logic [39:0] lookup_word,
  output logic        full,
  output logic [1:0]  drain,
  output logic [7:0]  drain_address [2],
  output logic [39:0] drain_word [2]
);

  logic [DEPTH-1:0] slot_valid;
  logic [8:0]       slot_entry [DEPTH];
  logic [39:0]      slot_word [DEPTH];
  logic [DEPTH-1:0] slot_drained;
  logic [DEPTH-1:0] slot_match;
  logic [DEPTH-1:0] slot_hit;
  logic [DEPTH-1:0] slot_load;
  logic [DEPTH-1:0] slot_push;
  logic             placed;

  // drain, lowest slot first, into a memory that is not read this cycle
  always_comb begin
    slot_drained = '0;
    for (int s = 0; s < 2; s++) begin
      drain[s] = 1'b0;
      drain_address[s] = '0;
      drain_word[s] = '0;
      for (int k = 0; k < DEPTH; k++) begin
        if (!drain[s] && !sweep && !read_ram[s] && slot_valid[k] && slot_entry[k][0] == s[0]) begin
          drain[s] = 1'b1;
          drain_address[s] = slot_entry[k][8:1];
          drain_word[s] = slot_word[k];
          slot_drained[k] = 1'b1;
        end
      end
    end
  end

  // push replaces a write to the same entry, else takes a free slot
  // A slot is always free when a push comes, because no descriptor read is
  // admitted while the buffer is full, so one slot drains at that edge.
  // The slot is loaded for every candidate, and only marked valid on a push,
  // to keep the value compare off the clock gate enable. A candidate that
  // does not push rewrites a free slot or the same entry's slot with the
  // value that it already holds.
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      slot_match[k] = slot_valid[k] && slot_entry[k] == push_entry;
    end
    slot_load = '0;
    placed = 1'b0;
    if (push_candidate && slot_match != '0) begin
      slot_load = slot_match;
      placed = 1'b1;
    end
    for (int k = 0; k < DEPTH; k++) begin
      if (push_candidate && !placed && (!slot_valid[k] || slot_drained[k])) begin
        slot_load[k] = 1'b1;
        placed = 1'b1;
      end
    end
  end

  assign slot_push = push ? slot_load : '0;

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic        slot_clk;
    logic [8:0]  entry;
    logic [39:0] word;

    nrx_clkgate u_gate (
      .clk(clk),
      .enable(slot_load[k]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= push_entry;
      word <= push_word;
    end

    assign slot_entry[k] = entry;
    assign slot_word[k] = word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~slot_drained) | slot_push;
    end
  end

  // lookup for the read in the first descriptor stage
  always_comb begin
    lookup_word = '0;
    for (int k = 0; k < DEPTH; k++) begin
      slot_hit[k] = slot_valid[k] && slot_entry[k] == lookup_entry;
      lookup_word = lookup_word | ({40{slot_hit[k]}} & slot_word[k]);
    end
  end

  assign lookup_hit = slot_hit != '0;
  assign full = &slot_valid;

endmodule
