// Stash of learned entries waiting for the insert engine, searched by every lookup.
module lb_slice_stash #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // search, edge 8
  input  logic        search_valid,
  input  logic [95:0] search_key,
  input  logic        bypass_hit,     // hit on the learn of the last cycle

  // select, edge 9
  output logic        hit_any,
  output logic [7:0]  hit_blade,
  output logic        full,

  // learn, edge 9
  input  logic        learn,
  input  logic [95:0] learn_key,
  input  logic [7:0]  learn_blade,
  input  logic [8:0]  learn_bucket0,
  input  logic [8:0]  learn_bucket1,

  // insert engine
  output logic        nonempty,
  output logic [95:0] head_key,
  output logic [7:0]  head_blade,
  output logic [8:0]  head_bucket0,
  output logic [8:0]  head_bucket1,
  output logic        head_used,
  input  logic        pop,
  input  logic        park,
  input  logic [95:0] park_key,
  input  logic [7:0]  park_blade,
  input  logic [8:0]  park_bucket0,
  input  logic [8:0]  park_bucket1,
  input  logic        park_used,
  output logic        park_done,
  input  logic        release_slot,   // walk ended without parking
  input  logic        drop_walk_slot  // the walk's own entry has left the slot
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [95:0] entry_key [DEPTH];
  logic [7:0]  entry_blade [DEPTH];
  logic [8:0]  entry_bucket0 [DEPTH];
  logic [8:0]  entry_bucket1 [DEPTH];
  logic [DEPTH-1:0] search_valid_q;
  logic [DEPTH-1:0] hit_q;
  logic [DEPTH-1:0] head_q;          // one-hot, oldest entry
  logic [DEPTH-1:0] tail_q;          // one-hot, next free position
  logic [DEPTH-1:0] head_mask_q;     // positions at or after the head
  logic [DEPTH-1:0] walk_slot_q;     // one-hot, slot reserved by the running walk
  logic [DEPTH-1:0] learn_slot_q;    // one-hot, slot of the last learn
  logic [DEPTH-1:0] used_q;
  logic [DEPTH-1:0] used_set;
  logic [DEPTH-1:0] key_match;
  logic [COUNT_WIDTH-1:0] count_q;   // entries waiting in insert order
  logic [COUNT_WIDTH-1:0] occupied_q;  // waiting entries plus the reserved slot
  logic [COUNT_WIDTH-1:0] count_next;
  logic [COUNT_WIDTH-1:0] occupied_next;
  logic        nonempty_q;
  logic        full_q;
  logic        write;
  logic [95:0] write_key;
  logic [7:0]  write_blade;
  logic [8:0]  write_bucket0;
  logic [8:0]  write_bucket1;

  // WRITE PORT
  // A learn cannot wait, so a park yields to it and retries next cycle.
  assign park_done = park & ~learn;
  assign write = learn | park;
  assign write_key = learn ? learn_key : park_key;
  assign write_blade = learn ? learn_blade : park_blade;
  assign write_bucket0 = learn ? learn_bucket0 : park_bucket0;
  assign write_bucket1 = learn ? learn_bucket1 : park_bucket1;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        gclk;
    logic [95:0] key_q;
    logic [7:0]  blade_q;
    logic [8:0]  bucket0_q;
    logic [8:0]  bucket1_q;

    // The free slot at the tail loads the write port in every cycle, so the
    // gate's enable comes from registers alone and not from the late learn
    // decision. The slot becomes searchable only when a write lands in it.
    lb_clock_gate u_gate (
      .clk        (clk),
      .enable     ((tail_q[i] & ~search_valid_q[i]) | ~rst_n),
      .test_enable(scan_en),
      .gclk       (gclk)
    );

    always_ff @(posedge gclk) begin
      key_q <= write_key;
      blade_q <= write_blade;
      bucket0_q <= write_bucket0;
      bucket1_q <= write_bucket1;
    end

    assign entry_key[i] = key_q;
    assign entry_blade[i] = blade_q;
    assign entry_bucket0[i] = bucket0_q;
    assign entry_bucket1[i] = bucket1_q;
  end

  // SEARCH
  for (genvar i = 0; i < DEPTH; i++) begin : g_match
    assign key_match[i] = search_valid_q[i] & (entry_key[i] == search_key);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= '0;
    end else begin
      hit_q <= key_match;
    end
  end

  // USED BITS
  // A learned entry starts clear, a parked one keeps the candidate's bit.
  assign used_set = (key_match & {DEPTH{search_valid}}) | (learn_slot_q & {DEPTH{bypass_hit}});
  assign head_used = |(head_q & (used_q | used_set));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
      learn_slot_q <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write && tail_q[i]) begin
          used_q[i] <= ~learn & park_used;
        end else begin
          used_q[i] <= used_q[i] | used_set[i];
        end
      end
      if (learn) begin
        learn_slot_q <= tail_q;
      end
    end
  end

  // OLDEST HIT
  logic [DEPTH-1:0] hit_upper;
  logic [DEPTH-1:0] hit_pool;
  logic [DEPTH-1:0] hit_first;
  logic [DEPTH-1:0] hit_below;

  assign hit_upper = hit_q & head_mask_q;
  assign hit_pool = (|hit_upper) ? hit_upper : hit_q;
  assign hit_below[0] = 1'b0;
  for (genvar i = 1; i < DEPTH; i++) begin : g_below
    assign hit_below[i] = |hit_pool[i-1:0];
  end
  assign hit_first = hit_pool & ~hit_below;

  always_comb begin
    hit_blade = '0;
    for (int i = 0; i < DEPTH; i++) begin
      hit_blade = hit_blade | (entry_blade[i] & {8{hit_first[i]}});
    end
  end

  assign hit_any = |hit_q;

  // HEAD ENTRY
  always_comb begin
    head_key = '0;
    head_blade = '0;
    head_bucket0 = '0;
    head_bucket1 = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_key = head_key | (entry_key[i] & {96{head_q[i]}});
      head_blade = head_blade | (entry_blade[i] & {8{head_q[i]}});
      head_bucket0 = head_bucket0 | (entry_bucket0[i] & {9{head_q[i]}});
      head_bucket1 = head_bucket1 | (entry_bucket1[i] & {9{head_q[i]}});
    end
  end

  // ORDER AND OCCUPANCY
  // The running walk keeps its place counted in occupied_q, so a parked entry always finds
  // the tail position free and lands behind every waiting entry.
  assign count_next = count_q + COUNT_WIDTH'(write) - COUNT_WIDTH'(pop);
  assign occupied_next = occupied_q + COUNT_WIDTH'(learn) - COUNT_WIDTH'(release_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= DEPTH'(1);
      tail_q <= DEPTH'(1);
      head_mask_q <= '1;
      walk_slot_q <= '0;
      count_q <= '0;
      occupied_q <= '0;
      nonempty_q <= 1'b0;
      full_q <= 1'b0;
      search_valid_q <= '0;
    end else begin
      if (write) begin
        tail_q <= {tail_q[DEPTH-2:0], tail_q[DEPTH-1]};
      end
      if (pop) begin
        head_q <= {head_q[DEPTH-2:0], head_q[DEPTH-1]};
        head_mask_q <= head_q[DEPTH-1] ? '1 : (head_mask_q & ~head_q);
        walk_slot_q <= head_q;
      end
      count_q <= count_next;
      occupied_q <= occupied_next;
      nonempty_q <= count_next != '0;
      full_q <= occupied_next == COUNT_WIDTH'(DEPTH);
      search_valid_q <= (search_valid_q & ~(walk_slot_q & {DEPTH{drop_walk_slot}})) | (tail_q & {DEPTH{write}});
    end
  end

  assign nonempty = nonempty_q;
  assign full = full_q;

endmodule
