// Maintenance engine that clears the table, inserts stash entries by cuckoo walks and sweeps the ages.
module lb_slice_engine (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // configuration
  input  logic                 cfg_aging_en,
  input  logic [1:0]           cfg_age_limit,
  input  logic [15:0]          cfg_aging_interval,
  input  logic                 cfg_inject,

  // banks taken by the lookup in this cycle
  input  logic                 lookup_valid,
  input  logic                 lookup_bank0,
  input  logic                 lookup_bank1,

  // table SRAM port, all from registers
  output logic                 ram_request,
  output logic                 ram_write,
  output logic                 ram_clearing,   // write every bank
  output logic [9:0]           ram_address,    // {way, bank, row}
  output logic [127:0]         ram_wdata,
  input  logic [3:0][127:0]    ram_rdata,      // index {way, bank}
  output logic                 ready,

  // stash
  input  logic                 stash_nonempty,
  input  logic [95:0]          head_key,
  input  logic [7:0]           head_blade,
  input  logic [8:0]           head_bucket0,
  input  logic [8:0]           head_bucket1,
  input  logic                 head_used,
  output logic                 stash_pop,
  output logic                 stash_park,
  output logic [95:0]          park_key,
  output logic [7:0]           park_blade,
  output logic [8:0]           park_bucket0,
  output logic [8:0]           park_bucket1,
  output logic                 park_used,
  input  logic                 stash_park_done,
  output logic                 stash_release,
  output logic                 stash_drop_walk_slot,

  // used bit of the row at ram_address, and way hits still on their way to it
  input  logic                 used_bit,
  input  logic                 used_pending,
  input  logic                 used_late,      // way hit on cand_source, compared before the candidate left the row
  output logic                 used_write,
  output logic                 used_write_armed,
  output logic                 used_value,

  // lookup search of the engine registers, edge 8
  input  logic                 search_valid,
  input  logic [95:0]          search_key,
  output logic                 search_hit,
  output logic [7:0]           search_blade,
  output logic                 written_hit,
  output logic                 written_late_hit, // the candidate was hit in the cycle of its write
  output logic [9:0]           written_address,
  output logic [9:0]           cand_source,

  output logic                 check_error
);

  localparam logic [2:0] LAST_MOVE = 3'd7;

  // Row address {way, bank, row} of a bucket, whose bit 0 is the bank
  function automatic logic [9:0] row_address(input logic way, input logic [8:0] bucket);
    return {way, bucket[0], bucket[8:1]};
  endfunction

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    READ,
    WAIT1,
    WAIT2,
    DECIDE,
    WRITE,
    HOLD,
    PARK
  } state_t;

  state_t       state_q;
  logic         ready_q;
  logic         aging_op_q;      // the current operation is an aging visit
  logic         second_read_q;   // first step: way 0 still to be read
  logic         first_step_q;
  logic [2:0]   moves_q;
  logic         displace_q;
  logic         first_write_q;

  // SRAM request
  logic         request_q;
  logic         write_q;
  logic         clearing_q;
  logic [9:0]   address_q;
  logic [127:0] wdata_q;
  logic         grant;

  // candidate entry
  logic [95:0]  cand_key_q;
  logic [7:0]   cand_blade_q;
  logic [1:0]   cand_age_q;
  logic         cand_used_q;
  logic [8:0]   cand_bucket0_q;
  logic [8:0]   cand_bucket1_q;
  logic         cand_live_q;
  logic [9:0]   cand_source_q;   // row that the candidate was displaced from
  logic         cand_fresh_q;    // displaced at the last edge
  logic         cand_hit;
  logic         cand_search_hit; // a lookup of this cycle hits the candidate

  // written entry, searched until two cycles after its write
  logic         written_live_q;
  logic         written_old_q;
  logic         written_first_q;
  logic [9:0]   written_address_q;
  logic         hold_expire;

  // read pipeline
  logic         read_p1_q;
  logic [9:0]   read_address_p1_q;
  logic         read_p2_q;
  logic [9:0]   read_address_p2_q;
  logic [127:0] read_row_q;
  logic [1:0]   row_good_q;      // per way: check bits pass
  logic [1:0]   row_valid_q;
  logic [1:0]   row_match_q;     // holds the candidate key
  logic [8:0]   row_bucket0_q;   // rehash of the row read last
  logic [8:0]   row_bucket1_q;
  logic         check_error_q;

  // aging
  logic         aging_en_q;
  logic [1:0]   age_limit_q;
  logic [15:0]  interval_q;
  logic [15:0]  timer_q;
  logic         aging_pending_q;
  logic [9:0]   aging_row_q;
  logic         aging_last_q;    // the last operation started was an aging visit

  // injection
  logic         inject_q;
  logic         inject_done_q;

  // CONFIGURATION
  always_ff @(posedge clk) begin
    aging_en_q <= cfg_aging_en;
    age_limit_q <= cfg_age_limit;
    interval_q <= cfg_aging_interval;
    inject_q <= cfg_inject;
  end

  // BANK GRANT
  // The engine gets a bank only when the lookup of this cycle leaves it free.
  assign grant = request_q & (clearing_q | ~(lookup_valid & ((address_q[9] ? lookup_bank1 : lookup_bank0) == address_q[8])));

  assign ram_request = request_q;
  assign ram_write = write_q;
  assign ram_clearing = clearing_q;
  assign ram_address = address_q;

  // An aging write takes the used bit as it stood one cycle before, so a hit
  // that lands after the decision still keeps the entry. The row's bit and
  // the way hits on their way to it are read a cycle ahead, since the
  // 1,024-bit read and the address compares are too slow for the SRAM's
  // write data.
  logic         aging_write;
  logic         used_bit_q;
  logic         live_used;
  logic [2:0]   live_fields;

  always_ff @(posedge clk) begin
    used_bit_q <= used_bit | used_pending;
  end

  assign aging_write = (state_q == WRITE) & aging_op_q;
  assign live_used = used_bit_q;
  assign live_fields = live_used ? 3'b001 : wdata_q[106:104];

  always_comb begin
    ram_wdata = wdata_q;
    if (aging_write) begin
      ram_wdata[106:104] = live_fields;
      ram_wdata[122:120] = wdata_q[122:120] ^ wdata_q[106:104] ^ live_fields;
    end
  end
  assign ready = ready_q;

  // READ PIPELINE
  logic         read_gclk;
  logic [7:0]   read_check;
  logic         read_good;
  logic [8:0]   read_bucket0;
  logic [8:0]   read_bucket1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_p1_q <= 1'b0;
      read_p2_q <= 1'b0;
    end else begin
      read_p1_q <= grant & ~write_q;
      read_p2_q <= read_p1_q;
    end
    read_address_p1_q <= address_q;
    read_address_p2_q <= read_address_p1_q;
  end

  lb_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_p1_q | ~rst_n),
    .test_enable(scan_en),
    .gclk       (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    read_row_q <= ram_rdata[read_address_p1_q[9:8]];
  end

  lb_slice_check u_read_check (
    .data   (read_row_q[119:0]),
    .address(read_address_p2_q),
    .check  (read_check)
  );

  lb_slice_hash u_rehash (
    .key    (read_row_q[95:0]),
    .bucket0(read_bucket0),
    .bucket1(read_bucket1)
  );

  assign read_good = read_check == read_row_q[127:120];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_error_q <= 1'b0;
    end else begin
      check_error_q <= read_p2_q & ~read_good;
    end
    if (read_p2_q) begin
      row_good_q[read_address_p2_q[9]] <= read_good;
      row_valid_q[read_address_p2_q[9]] <= read_row_q[104];
      row_match_q[read_address_p2_q[9]] <= read_row_q[95:0] == cand_key_q;
      row_bucket0_q <= read_bucket0;
      row_bucket1_q <= read_bucket1;
    end
  end

  assign check_error = check_error_q;

  // INSERT DECISION
  logic         way0_taken;
  logic         way1_taken;
  logic         duplicate;
  logic         target_taken;
  logic [9:0]   insert_address;
  logic         insert_final;
  logic         inject_now;
  logic [119:0] insert_data;
  logic [7:0]   insert_check;

  assign way0_taken = row_good_q[0] & row_valid_q[0];
  assign way1_taken = row_good_q[1] & row_valid_q[1];
  assign duplicate = first_step_q & ((way0_taken & row_match_q[0]) | (way1_taken & row_match_q[1]));
  assign target_taken = row_good_q[address_q[9]] & row_valid_q[address_q[9]];

  // The first step prefers way 0, then way 1, and displaces from way 0 when both are taken
  always_comb begin
    if (!first_step_q) begin
      insert_address = address_q;
      insert_final = ~target_taken;
    end else if (!way0_taken) begin
      insert_address = row_address(1'b0, cand_bucket0_q);
      insert_final = 1'b1;
    end else if (!way1_taken) begin
      insert_address = row_address(1'b1, cand_bucket1_q);
      insert_final = 1'b1;
    end else begin
      insert_address = row_address(1'b0, cand_bucket0_q);
      insert_final = 1'b0;
    end
  end

  assign inject_now = inject_q & ~inject_done_q;
  assign insert_data = {13'b0, cand_age_q, 1'b1, cand_blade_q, cand_key_q};

  lb_slice_check u_insert_check (
    .data   (insert_data),
    .address(insert_address),
    .check  (insert_check)
  );

  // AGING DECISION
  logic         aging_live;
  logic [2:0]   age_next;
  logic [2:0]   age_limit;
  logic [2:0]   aged_fields;     // {age, valid} written back
  logic [127:0] aged_row;

  assign aging_live = row_good_q[address_q[9]] & row_valid_q[address_q[9]];
  assign age_next = {1'b0, read_row_q[106:105]} + 3'd1;
  assign age_limit = (age_limit_q == 2'd0) ? 3'd1 : {1'b0, age_limit_q};

  always_comb begin
    if (live_used) begin
      aged_fields = 3'b001;
    end else if (age_next >= age_limit) begin
      aged_fields = 3'b000;
    end else begin
      aged_fields = {age_next[1:0], 1'b1};
    end
  end

  // The row passed its check, so the check bits are updated for the three changed bits only
  always_comb begin
    aged_row = read_row_q;
    aged_row[106:104] = aged_fields;
    aged_row[122:120] = read_row_q[122:120] ^ read_row_q[106:104] ^ aged_fields;
  end

  // AGING TIMER
  logic         aging_tick;
  logic [15:0]  interval;

  assign interval = (interval_q == 16'd0) ? 16'd1 : interval_q;
  assign aging_tick = aging_en_q & ({1'b0, timer_q} + 17'd1 >= {1'b0, interval});

  // OPERATION SELECT
  logic         start_aging;
  logic         start_insert;

  assign start_aging = (state_q == IDLE) & aging_pending_q & (~stash_nonempty | ~aging_last_q);
  assign start_insert = (state_q == IDLE) & stash_nonempty & ~start_aging;

  // STASH AND USED BIT HANDSHAKES
  assign hold_expire = written_live_q & written_old_q;
  assign stash_pop = start_insert;
  assign stash_park = state_q == PARK;
  assign park_key = cand_key_q;
  assign park_blade = cand_blade_q;
  assign park_bucket0 = cand_bucket0_q;
  assign park_bucket1 = cand_bucket1_q;
  assign park_used = cand_used_q | cand_search_hit;
  assign stash_release = ((state_q == HOLD) & hold_expire) | ((state_q == DECIDE) & ~aging_op_q & duplicate);
  assign stash_drop_walk_slot = (hold_expire & written_first_q) | ((state_q == DECIDE) & ~aging_op_q & duplicate);
  assign used_write = used_write_armed & grant;
  assign used_write_armed = state_q == WRITE;
  assign used_value = ~aging_op_q & cand_used_q;

  // SEARCH
  assign cand_hit = cand_live_q & (cand_key_q == search_key);
  assign cand_search_hit = search_valid & cand_hit;
  assign written_hit = written_live_q & (wdata_q[95:0] == search_key);
  assign written_address = written_address_q;
  assign cand_source = cand_source_q;
  assign search_hit = cand_hit | written_hit;
  assign search_blade = cand_hit ? cand_blade_q : wdata_q[103:96];

  // WRITE DATA
  logic         wdata_gclk;
  logic         wdata_load;
  logic [127:0] wdata_next;

  always_comb begin
    wdata_load = 1'b1;
    wdata_next = wdata_q;
    if (!rst_n) begin
      wdata_next = '0;
    end else if (state_q == CLEAR) begin
      wdata_next = {address_q[7:0] + 8'd1, 120'b0};
    end else if (state_q == DECIDE && aging_op_q) begin
      wdata_next = aged_row;
    end else if (state_q == DECIDE) begin
      wdata_next = {insert_check ^ {7'b0, inject_now}, insert_data};
    end else begin
      wdata_load = 1'b0;
    end
  end

  lb_clock_gate u_wdata_gate (
    .clk        (clk),
    .enable     (wdata_load),
    .test_enable(scan_en),
    .gclk       (wdata_gclk)
  );

  always_ff @(posedge wdata_gclk) begin
    wdata_q <= wdata_next;
  end

  // CANDIDATE
  logic         cand_gclk;
  logic         cand_from_stash;
  logic         cand_from_row;

  assign cand_from_stash = start_insert;
  assign cand_from_row = (state_q == WRITE) & ~aging_op_q & grant & displace_q;

  lb_clock_gate u_cand_gate (
    .clk        (clk),
    .enable     (cand_from_stash | cand_from_row | ~rst_n),
    .test_enable(scan_en),
    .gclk       (cand_gclk)
  );

  always_ff @(posedge cand_gclk) begin
    if (cand_from_stash) begin
      cand_key_q <= head_key;
      cand_blade_q <= head_blade;
      cand_age_q <= 2'd0;
      cand_bucket0_q <= head_bucket0;
      cand_bucket1_q <= head_bucket1;
    end else begin
      cand_key_q <= read_row_q[95:0];
      cand_blade_q <= read_row_q[103:96];
      cand_age_q <= read_row_q[106:105];
      cand_bucket0_q <= row_bucket0_q;
      cand_bucket1_q <= row_bucket1_q;
      cand_source_q <= address_q;
    end
  end

  // CANDIDATE USED BIT
  // The row address stays the same from the read to the write of a step, so
  // the bit read a cycle ahead serves the displaced entry too, and the
  // 1,024-bit read feeds no other register.
  // A hit on the candidate in the cycle of its write is too late for the
  // 1,024 used bits, so it sets the written row one edge later instead.
  logic         written_late_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_late_q <= 1'b0;
    end else begin
      written_late_q <= cand_search_hit & used_write & ~aging_op_q;
    end
  end

  assign written_late_hit = written_late_q;

  // A displaced entry takes the row's bit and every way hit on the row that
  // has not reached it yet. A lookup that compared in the cycle of the
  // displacement is seen one edge later through used_late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_fresh_q <= 1'b0;
    end else begin
      cand_fresh_q <= cand_from_row;
    end
    if (cand_from_stash) begin
      cand_used_q <= head_used;
    end else if (cand_from_row) begin
      cand_used_q <= used_bit_q | used_pending;
    end else begin
      cand_used_q <= cand_used_q | cand_search_hit | (cand_fresh_q & used_late);
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= CLEAR;
      ready_q <= 1'b0;
      request_q <= 1'b1;
      write_q <= 1'b1;
      clearing_q <= 1'b1;
      address_q <= '0;
      cand_live_q <= 1'b0;
      written_live_q <= 1'b0;
      written_old_q <= 1'b0;
      written_first_q <= 1'b0;
      aging_op_q <= 1'b0;
      second_read_q <= 1'b0;
      first_step_q <= 1'b0;
      moves_q <= '0;
      displace_q <= 1'b0;
      timer_q <= '0;
      aging_pending_q <= 1'b0;
      aging_row_q <= '0;
      aging_last_q <= 1'b0;
      inject_done_q <= 1'b0;
    end else begin

      // aging timer
      if (!aging_en_q) begin
        timer_q <= '0;
      end else if (aging_tick) begin
        timer_q <= '0;
      end else begin
        timer_q <= timer_q + 16'd1;
      end
      if (!aging_en_q) begin
        aging_pending_q <= 1'b0;
      end else if (aging_tick) begin
        aging_pending_q <= 1'b1;
      end else if (start_aging) begin
        aging_pending_q <= 1'b0;
      end

      // injection arms again when the request falls
      if (!inject_q) begin
        inject_done_q <= 1'b0;
      end else if (state_q == DECIDE && !aging_op_q && !duplicate) begin
        inject_done_q <= 1'b1;
      end

      // A lookup that read the row just before the write compares after it, so the written
      // entry stays searchable for two cycles and its stash slot is dropped only then.
      if (hold_expire) begin
        written_live_q <= 1'b0;
      end else if (written_live_q) begin
        written_old_q <= 1'b1;
      end

      case (state_q)
        CLEAR: begin
          address_q[7:0] <= address_q[7:0] + 8'd1;
          if (address_q[7:0] == 8'hFF) begin
            request_q <= 1'b0;
            write_q <= 1'b0;
            clearing_q <= 1'b0;
            ready_q <= 1'b1;
            state_q <= IDLE;
          end
        end

        IDLE: begin
          if (start_aging) begin
            aging_op_q <= 1'b1;
            aging_last_q <= 1'b1;
            first_step_q <= 1'b0;
            second_read_q <= 1'b0;
            address_q <= aging_row_q;
            request_q <= 1'b1;
            write_q <= 1'b0;
            state_q <= READ;
          end else if (start_insert) begin
            aging_op_q <= 1'b0;
            aging_last_q <= 1'b0;
            first_step_q <= 1'b1;
            second_read_q <= 1'b1;
            moves_q <= '0;
            cand_live_q <= 1'b1;
            address_q <= row_address(1'b1, head_bucket1);
            request_q <= 1'b1;
            write_q <= 1'b0;
            state_q <= READ;
          end
        end

        READ: begin
          if (grant && second_read_q) begin
            second_read_q <= 1'b0;
            address_q <= row_address(1'b0, cand_bucket0_q);
          end else if (grant) begin
            request_q <= 1'b0;
            state_q <= WAIT1;
          end
        end

        WAIT1: begin
          state_q <= WAIT2;
        end

        WAIT2: begin
          state_q <= DECIDE;
        end

        DECIDE: begin
          if (aging_op_q && !aging_live) begin
            aging_row_q <= aging_row_q + 10'd1;
            state_q <= IDLE;
          end else if (aging_op_q) begin
            request_q <= 1'b1;
            write_q <= 1'b1;
            state_q <= WRITE;
          end else if (duplicate) begin
            cand_live_q <= 1'b0;
            state_q <= IDLE;
          end else begin
            address_q <= insert_address;
            displace_q <= ~insert_final;
            first_write_q <= first_step_q;
            request_q <= 1'b1;
            write_q <= 1'b1;
            state_q <= WRITE;
          end
        end

        WRITE: begin
          if (grant && aging_op_q) begin
            request_q <= 1'b0;
            write_q <= 1'b0;
            aging_row_q <= aging_row_q + 10'd1;
            state_q <= IDLE;
          end else if (grant) begin
            written_live_q <= 1'b1;
            written_address_q <= address_q;
            written_old_q <= 1'b0;
            written_first_q <= first_write_q;
            first_step_q <= 1'b0;
            moves_q <= moves_q + 3'd1;
            write_q <= 1'b0;
            if (!displace_q) begin
              cand_live_q <= 1'b0;
              request_q <= 1'b0;
              state_q <= HOLD;
            end else if (moves_q == LAST_MOVE) begin
              request_q <= 1'b0;
              state_q <= PARK;
            end else begin
              // the displaced entry goes to its bucket in the other way
              address_q <= address_q[9] ? row_address(1'b0, row_bucket0_q) : row_address(1'b1, row_bucket1_q);
              state_q <= READ;
            end
          end
        end

        HOLD: begin
          if (hold_expire) begin
            state_q <= IDLE;
          end
        end

        PARK: begin
          if (stash_park_done) begin
            cand_live_q <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
