// Table slice with two cuckoo ways in four SRAM banks, a stash and a maintenance engine.
module lb_slice #(
  parameter int STASH_DEPTH = 21
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [95:0] req_key,
  input  logic [8:0]  req_bucket0,
  input  logic [8:0]  req_bucket1,
  input  logic [7:0]  map_cur_blade,
  input  logic [7:0]  map_prev_blade,
  input  logic        cfg_aging_en,
  input  logic [1:0]  cfg_age_limit,
  input  logic [15:0] cfg_aging_interval,
  input  logic        cfg_inject,
  output logic        rsp_valid,
  output logic [7:0]  rsp_blade,
  output logic        rsp_hit,
  output logic        rsp_ready,
  output logic        evt_hit,
  output logic        evt_miss,
  output logic        evt_learn,
  output logic        evt_drop,
  output logic [1:0]  evt_check_error,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // The chains are stitched in the layout, so scan_in has no load here
  assign scan_out = '0;

  // RESET
  // The reset pin arrives late in the cycle like every other west input, so
  // it is registered here before it fans out to the control flip-flops.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic ready;

  // REQUEST, EDGE 5
  logic        valid_s1;
  logic [95:0] key_s1;
  logic [8:0]  bucket0_s1;
  logic [8:0]  bucket1_s1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_s1 <= 1'b0;
    end else begin
      valid_s1 <= req_valid & ready;
    end
    key_s1 <= req_key;
    bucket0_s1 <= req_bucket0;
    bucket1_s1 <= req_bucket1;
  end

  // TABLE SRAMS
  logic                 ram_request;
  logic                 ram_write;
  logic                 ram_clearing;
  logic [9:0]           ram_address;
  logic [127:0]         ram_wdata;
  logic [3:0][127:0]    ram_rdata;

  for (genvar way = 0; way < 2; way++) begin : g_way
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic [8:0]   lookup_bucket;
      logic         lookup;
      logic         engine;
      logic [127:0] wdata;

      assign lookup_bucket = (way == 0) ? bucket0_s1 : bucket1_s1;
      assign lookup = valid_s1 & (lookup_bucket[0] == 1'(bank));
      assign engine = ram_request & (ram_clearing | (ram_address[9:8] == {1'(way), 1'(bank)}));

      // Clearing writes the four banks at once, so check bits 0 and 1 take the bank and way here
      assign wdata = {ram_wdata[127:122], ram_wdata[121] ^ (ram_clearing & 1'(way)), ram_wdata[120] ^ (ram_clearing & 1'(bank)), ram_wdata[119:0]};

      lb_sram_256x128 u_sram (
        .clk  (clk),
        .ce   (lookup | engine),
        .we   (~lookup & engine & ram_write),
        .addr (lookup ? lookup_bucket[8:1] : ram_address[7:0]),
        .wdata(wdata),
        .rdata(ram_rdata[2*way+bank])
      );
    end
  end

  // SRAM ACCESS, EDGE 6
  logic        valid_s2;
  logic [95:0] key_s2;
  logic [8:0]  bucket0_s2;
  logic [8:0]  bucket1_s2;
  logic        gclk_s2;

  lb_clock_gate u_gate_s2 (
    .clk        (clk),
    .enable     (valid_s1 | ~reset_n),
    .test_enable(scan_en),
    .gclk       (gclk_s2)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_s2 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
    end
  end

  always_ff @(posedge gclk_s2) begin
    key_s2 <= key_s1;
    bucket0_s2 <= bucket0_s1;
    bucket1_s2 <= bucket1_s1;
  end

  // READ DATA, EDGE 7
  logic         valid_s3;
  logic [95:0]  key_s3;
  logic [8:0]   bucket0_s3;
  logic [8:0]   bucket1_s3;
  logic [127:0] row0_s3;
  logic [127:0] row1_s3;
  logic         gclk_s3;

  lb_clock_gate u_gate_s3 (
    .clk        (clk),
    .enable     (valid_s2 | ~reset_n),
    .test_enable(scan_en),
    .gclk       (gclk_s3)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_s3 <= 1'b0;
    end else begin
      valid_s3 <= valid_s2;
    end
  end

  always_ff @(posedge gclk_s3) begin
    key_s3 <= key_s2;
    bucket0_s3 <= bucket0_s2;
    bucket1_s3 <= bucket1_s2;
    row0_s3 <= ram_rdata[{1'b0, bucket0_s2[0]}];
    row1_s3 <= ram_rdata[{1'b1, bucket1_s2[0]}];
  end

  // COMPARE, EDGE 8
  logic [7:0]  check0;
  logic [7:0]  check1;
  logic        good0;
  logic        good1;
  logic        hit0;
  logic        hit1;
  logic        engine_hit;
  logic [7:0]  engine_blade;
  logic        engine_written_hit;
  logic        engine_written_late_hit;
  logic [9:0]  engine_written_address;
  logic [9:0]  engine_cand_source;

  lb_slice_check u_check0 (
    .data   (row0_s3[119:0]),
    .address({1'b0, bucket0_s3[0], bucket0_s3[8:1]}),
    .check  (check0)
  );

  lb_slice_check u_check1 (
    .data   (row1_s3[119:0]),
    .address({1'b1, bucket1_s3[0], bucket1_s3[8:1]}),
    .check  (check1)
  );

  assign good0 = check0 == row0_s3[127:120];
  assign good1 = check1 == row1_s3[127:120];
  assign hit0 = good0 & row0_s3[104] & (row0_s3[95:0] == key_s3);
  assign hit1 = good1 & row1_s3[104] & (row1_s3[95:0] == key_s3);

  logic        valid_s4;
  logic [95:0] key_s4;
  logic [8:0]  bucket0_s4;
  logic [8:0]  bucket1_s4;
  logic        hit0_s4;
  logic        hit1_s4;
  logic        error0_s4;
  logic        error1_s4;
  logic [7:0]  blade0_s4;
  logic [7:0]  blade1_s4;
  logic        engine_hit_s4;
  logic        written_hit_s4;   // the engine's written entry, whose row is set
  logic [7:0]  engine_blade_s4;
  logic        same_key_s4;      // same key as the lookup one cycle ahead
  logic [7:0]  cur_s4;
  logic [7:0]  prev_s4;
  logic        gclk_s4;

  lb_clock_gate u_gate_s4 (
    .clk        (clk),
    .enable     (valid_s3 | ~reset_n),
    .test_enable(scan_en),
    .gclk       (gclk_s4)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_s4 <= 1'b0;
      hit0_s4 <= 1'b0;
      hit1_s4 <= 1'b0;
      error0_s4 <= 1'b0;
      error1_s4 <= 1'b0;
      engine_hit_s4 <= 1'b0;
      written_hit_s4 <= 1'b0;
      same_key_s4 <= 1'b0;
    end else begin
      valid_s4 <= valid_s3;
      hit0_s4 <= valid_s3 & hit0;
      hit1_s4 <= valid_s3 & hit1;
      error0_s4 <= valid_s3 & ~good0;
      error1_s4 <= valid_s3 & ~good1;
      engine_hit_s4 <= valid_s3 & engine_hit;
      written_hit_s4 <= valid_s3 & engine_written_hit;
      same_key_s4 <= valid_s3 & (key_s3 == key_s4);
    end
    cur_s4 <= map_cur_blade;
    prev_s4 <= map_prev_blade;
  end

  always_ff @(posedge gclk_s4) begin
    key_s4 <= key_s3;
    bucket0_s4 <= bucket0_s3;
    bucket1_s4 <= bucket1_s3;
    blade0_s4 <= row0_s3[103:96];
    blade1_s4 <= row1_s3[103:96];
    engine_blade_s4 <= engine_blade;
  end

  // SELECT AND DECIDE, EDGE 9
  logic        stash_hit;
  logic [7:0]  stash_blade;
  logic        stash_full;
  logic        learn_q;
  logic [7:0]  learn_blade_q;
  logic        bypass_hit;
  logic        hit;
  logic [7:0]  blade;
  logic        learn_wanted;
  logic        learn;
  logic        drop;
  logic        engine_error;

  assign bypass_hit = same_key_s4 & learn_q;
  assign hit = hit0_s4 | hit1_s4 | engine_hit_s4 | bypass_hit | stash_hit;

  // Priority is way 0, way 1, engine registers, last learn, stash. A miss gives prev, which equals cur when no learn is due.
  always_comb begin
    if (hit0_s4) begin
      blade = blade0_s4;
    end else if (hit1_s4) begin
      blade = blade1_s4;
    end else if (engine_hit_s4) begin
      blade = engine_blade_s4;
    end else if (bypass_hit) begin
      blade = learn_blade_q;
    end else if (stash_hit) begin
      blade = stash_blade;
    end else begin
      blade = prev_s4;
    end
  end

  assign learn_wanted = valid_s4 & ~hit & (cur_s4 != prev_s4);
  assign learn = learn_wanted & ~stash_full;
  assign drop = learn_wanted & stash_full;

  logic [9:0]  row0_address_s4;
  logic [9:0]  row1_address_s4;
  logic        used_pending;
  logic        used_late;
  logic        rsp_valid_q;
  logic        rsp_hit_q;
  logic [7:0]  rsp_blade_q;
  logic        evt_miss_q;
  logic        evt_learn_q;
  logic        evt_drop_q;
  logic [1:0]  evt_check_error_q;
  logic        used_set_q;
  logic [9:0]  used_set_address_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid_q <= 1'b0;
      rsp_hit_q <= 1'b0;
      rsp_blade_q <= '0;
      evt_miss_q <= 1'b0;
      evt_learn_q <= 1'b0;
      evt_drop_q <= 1'b0;
      evt_check_error_q <= '0;
      learn_q <= 1'b0;
      used_set_q <= 1'b0;
    end else begin
      rsp_valid_q <= valid_s4;
      rsp_hit_q <= valid_s4 & hit;
      rsp_blade_q <= blade & {8{valid_s4}};
      evt_miss_q <= valid_s4 & ~hit;
      evt_learn_q <= learn;
      evt_drop_q <= drop;
      evt_check_error_q <= 2'(error0_s4) + 2'(error1_s4) + 2'(engine_error);
      learn_q <= learn;
      used_set_q <= hit0_s4 | hit1_s4 | written_hit_s4 | engine_written_late_hit;
    end
    learn_blade_q <= prev_s4;
    if (hit0_s4) begin
      used_set_address_q <= row0_address_s4;
    end else if (hit1_s4) begin
      used_set_address_q <= row1_address_s4;
    end else begin
      used_set_address_q <= engine_written_address;
    end
  end

  // Way hits that have not yet reached their row, for the engine's moves

  assign row0_address_s4 = {1'b0, bucket0_s4[0], bucket0_s4[8:1]};
  assign row1_address_s4 = {1'b1, bucket1_s4[0], bucket1_s4[8:1]};
  assign used_pending = (used_set_q & (used_set_address_q == ram_address))
                      | (hit0_s4 & (row0_address_s4 == ram_address))
                      | (hit1_s4 & (row1_address_s4 == ram_address))
                      | ((written_hit_s4 | engine_written_late_hit) & (engine_written_address == ram_address));
  assign used_late = (hit0_s4 & (row0_address_s4 == engine_cand_source))
                   | (hit1_s4 & (row1_address_s4 == engine_cand_source));

  assign rsp_valid = rsp_valid_q;
  assign rsp_hit = rsp_hit_q;
  assign rsp_blade = rsp_blade_q;
  assign rsp_ready = ready;
  assign evt_hit = rsp_hit_q;
  assign evt_miss = evt_miss_q;
  assign evt_learn = evt_learn_q;
  assign evt_drop = evt_drop_q;
  assign evt_check_error = evt_check_error_q;

  // STASH
  logic        stash_nonempty;
  logic [95:0] head_key;
  logic [7:0]  head_blade;
  logic [8:0]  head_bucket0;
  logic [8:0]  head_bucket1;
  logic        head_used;
  logic        stash_pop;
  logic        stash_park;
  logic [95:0] park_key;
  logic [7:0]  park_blade;
  logic [8:0]  park_bucket0;
  logic [8:0]  park_bucket1;
  logic        park_used;
  logic        stash_park_done;
  logic        stash_release;
  logic        stash_drop_walk_slot;

  lb_slice_stash #(
    .DEPTH(STASH_DEPTH)
  ) u_stash (
    .clk           (clk),
    .rst_n           (reset_n),
    .scan_en       (scan_en),
    .search_valid  (valid_s3),
    .search_key    (key_s3),
    .bypass_hit    (bypass_hit),
    .hit_any       (stash_hit),
    .hit_blade     (stash_blade),
    .full          (stash_full),
    .learn         (learn),
    .learn_key     (key_s4),
    .learn_blade   (prev_s4),
    .learn_bucket0 (bucket0_s4),
    .learn_bucket1 (bucket1_s4),
    .nonempty      (stash_nonempty),
    .head_key      (head_key),
    .head_blade    (head_blade),
    .head_bucket0  (head_bucket0),
    .head_bucket1  (head_bucket1),
    .head_used     (head_used),
    .pop           (stash_pop),
    .park          (stash_park),
    .park_key      (park_key),
    .park_blade    (park_blade),
    .park_bucket0  (park_bucket0),
    .park_bucket1  (park_bucket1),
    .park_used     (park_used),
    .park_done     (stash_park_done),
    .release_slot  (stash_release),
    .drop_walk_slot(stash_drop_walk_slot)
  );

  // USED BITS
  logic        used_bit;
  logic        used_write;
  logic        used_write_armed;
  logic        used_value;

  lb_slice_used u_used (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .set_valid    (used_set_q),
    .set_address  (used_set_address_q),
    .write_valid  (used_write),
    .write_armed  (used_write_armed),
    .write_address(ram_address),
    .write_value  (used_value),
    .read_bit     (used_bit)
  );

  // MAINTENANCE ENGINE
  lb_slice_engine u_engine (
    .clk                 (clk),
    .rst_n                 (reset_n),
    .scan_en             (scan_en),
    .cfg_aging_en        (cfg_aging_en),
    .cfg_age_limit       (cfg_age_limit),
    .cfg_aging_interval  (cfg_aging_interval),
    .cfg_inject          (cfg_inject),
    .lookup_valid        (valid_s1),
    .lookup_bank0        (bucket0_s1[0]),
    .lookup_bank1        (bucket1_s1[0]),
    .ram_request         (ram_request),
    .ram_write           (ram_write),
    .ram_clearing        (ram_clearing),
    .ram_address         (ram_address),
    .ram_wdata           (ram_wdata),
    .ram_rdata           (ram_rdata),
    .ready               (ready),
    .stash_nonempty      (stash_nonempty),
    .head_key            (head_key),
    .head_blade          (head_blade),
    .head_bucket0        (head_bucket0),
    .head_bucket1        (head_bucket1),
    .head_used           (head_used),
    .stash_pop           (stash_pop),
    .stash_park          (stash_park),
    .park_key            (park_key),
    .park_blade          (park_blade),
    .park_bucket0        (park_bucket0),
    .park_bucket1        (park_bucket1),
    .park_used           (park_used),
    .stash_park_done     (stash_park_done),
    .stash_release       (stash_release),
    .stash_drop_walk_slot(stash_drop_walk_slot),
    .used_bit            (used_bit),
    .used_pending        (used_pending),
    .used_late           (used_late),
    .used_write          (used_write),
    .used_write_armed    (used_write_armed),
    .used_value          (used_value),
    .search_valid        (valid_s3),
    .search_key          (key_s3),
    .search_hit          (engine_hit),
    .search_blade        (engine_blade),
    .written_hit         (engine_written_hit),
    .written_late_hit    (engine_written_late_hit),
    .written_address     (engine_written_address),
    .cand_source         (engine_cand_source),
    .check_error         (engine_error)
  );

endmodule
