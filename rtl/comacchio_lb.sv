// Top level of Comacchio-LB with the header pipeline, blade maps, AHB slave and four table slices.
module comacchio_lb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hdr_valid,
  input  logic [15:0]  hdr_handle,
  input  logic [511:0] hdr_data,
  output logic         res_valid,
  output logic [15:0]  res_handle,
  output logic [7:0]   res_blade,
  output logic         res_hit,
  output logic         res_error,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  logic            core_rst_n;
  logic            ahb_rst_n;
  logic [3:0]      slice_rst_n;
  logic            core_ready;

  logic            in_valid;
  logic [15:0]     in_handle;
  logic [511:0]    in_data;
  logic            s1_valid;
  logic [15:0]     s1_handle;
  logic            s1_outer_ok;
  logic [1:0]      s1_options;
  logic [287:0]    s1_gtp;
  logic [63:0]     s1_outer_addr;
  logic            s2_valid;
  logic [15:0]     s2_handle;
  logic            s2_ok;
  logic [1:0]      s2_inner_offset;
  logic [31:0]     s2_teid;
  logic [159:0]    s2_inner;
  logic [3:0]      s2_inner_ipv4;
  logic [3:0]      s2_inner_ipv6;
  logic [63:0]     s2_outer_addr;
  logic            s3_valid;
  logic [15:0]     s3_handle;
  logic            s3_exception;
  logic [95:0]     s3_key;
  logic [11:0]     map_index;
  logic            d4_valid;
  logic            d4_exception;
  logic [15:0]     d4_handle;

  logic [3:0]       req_valid;
  logic [3:0][95:0] req_key;
  logic [3:0][8:0]  req_bucket0;
  logic [3:0][8:0]  req_bucket1;
  logic [7:0]       map_cur_blade;
  logic [7:0]       map_prev_blade;
  logic [3:0]       rsp_valid;
  logic [3:0][7:0]  rsp_blade;
  logic [3:0]       rsp_hit;
  logic [3:0]       rsp_ready;
  logic [3:0]       evt_hit;
  logic [3:0]       evt_miss;
  logic [3:0]       evt_learn;
  logic [3:0]       evt_drop;
  logic [3:0][1:0]  evt_check_error;

  logic            core_req;
  logic [10:0]     core_addr;
  logic            core_write;
  logic [31:0]     core_wdata;
  logic            core_ack;
  logic [31:0]     core_rdata;
  logic            cmd_swap;
  logic            cmd_retire;
  logic            map_req;
  logic            map_write;
  logic [9:0]      map_word;
  logic [31:0]     map_wdata;
  logic            map_done;
  logic [31:0]     map_rdata;
  logic [5:0]      roles;
  logic            clear_done;
  logic [1:0]      count_slice;
  logic [2:0]      count_index;
  logic [31:0]     count_value;
  logic            count_pending;
  logic            cfg_aging_en;
  logic [1:0]      cfg_age_limit;
  logic [15:0]     cfg_aging_interval;
  logic            cfg_inject;

  // RESETS
  lb_reset_sync u_reset_core (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  lb_reset_sync u_reset_ahb (
    .clk      (hclk),
    .rst_in_n (hresetn),
    .test_mode(test_mode),
    .rst_out_n(ahb_rst_n)
  );

  // One register per slice, placed beside its reset pin. The keep attribute
  // stops synthesis from merging the four copies.
  for (genvar s = 0; s < 4; s++) begin : g_slice_reset
    logic copy_q;

    (* keep *)
    always_ff @(posedge clk) begin
      copy_q <= core_rst_n;
    end

    assign slice_rst_n[s] = copy_q;
  end

  // SLICE READY
  // Each slice's ready is registered at the top, next to the slice, so that
  // the AND of the four into core_ready starts from top registers. Taken
  // straight from the slices' outputs, that path crossed the die and missed
  // the bound on slice port paths (runs/top_r1.rst). STATUS.ready rises one
  // cycle later for it.
  logic [3:0] slice_ready_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slice_ready_q <= '0;
    end else begin
      slice_ready_q <= rsp_ready;
    end
  end

  // HEADER PIPELINE
  lb_header_in u_header_in (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .core_ready(core_ready),
    .hdr_valid (hdr_valid),
    .hdr_handle(hdr_handle),
    .hdr_data  (hdr_data),
    .in_valid  (in_valid),
    .in_handle (in_handle),
    .in_data   (in_data)
  );

  lb_parse_outer u_parse_outer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_handle    (in_handle),
    .in_data      (in_data),
    .s1_valid     (s1_valid),
    .s1_handle    (s1_handle),
    .s1_outer_ok  (s1_outer_ok),
    .s1_options   (s1_options),
    .s1_gtp       (s1_gtp),
    .s1_outer_addr(s1_outer_addr)
  );

  lb_parse_gtpu u_parse_gtpu (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .s1_valid       (s1_valid),
    .s1_handle      (s1_handle),
    .s1_outer_ok    (s1_outer_ok),
    .s1_options     (s1_options),
    .s1_gtp         (s1_gtp),
    .s1_outer_addr  (s1_outer_addr),
    .s2_valid       (s2_valid),
    .s2_handle      (s2_handle),
    .s2_ok          (s2_ok),
    .s2_inner_offset(s2_inner_offset),
    .s2_teid        (s2_teid),
    .s2_inner       (s2_inner),
    .s2_inner_ipv4  (s2_inner_ipv4),
    .s2_inner_ipv6  (s2_inner_ipv6),
    .s2_outer_addr  (s2_outer_addr)
  );

  lb_parse_inner u_parse_inner (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .s2_valid       (s2_valid),
    .s2_handle      (s2_handle),
    .s2_ok          (s2_ok),
    .s2_inner_offset(s2_inner_offset),
    .s2_teid        (s2_teid),
    .s2_inner       (s2_inner),
    .s2_inner_ipv4  (s2_inner_ipv4),
    .s2_inner_ipv6  (s2_inner_ipv6),
    .s2_outer_addr  (s2_outer_addr),
    .s3_valid       (s3_valid),
    .s3_handle      (s3_handle),
    .s3_exception   (s3_exception),
    .s3_key         (s3_key)
  );

  lb_dispatch u_dispatch (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .s3_valid    (s3_valid),
    .s3_handle   (s3_handle),
    .s3_exception(s3_exception),
    .s3_key      (s3_key),
    .map_index   (map_index),
    .req_valid   (req_valid),
    .req_key     (req_key),
    .req_bucket0 (req_bucket0),
    .req_bucket1 (req_bucket1),
    .d4_valid    (d4_valid),
    .d4_exception(d4_exception),
    .d4_handle   (d4_handle)
  );

  // BLADE MAPS
  lb_map_path u_map_path (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lookup_valid  (s3_valid),
    .map_index     (map_index),
    .cmd_swap      (cmd_swap),
    .cmd_retire    (cmd_retire),
    .map_req       (map_req),
    .map_write     (map_write),
    .map_word      (map_word),
    .map_wdata     (map_wdata),
    .map_done      (map_done),
    .map_rdata     (map_rdata),
    .roles         (roles),
    .clear_done    (clear_done),
    .map_cur_blade (map_cur_blade),
    .map_prev_blade(map_prev_blade)
  );

  // TABLE SLICES
  lb_slice u_slice0 (
    .clk               (clk),
    .rst_n             (slice_rst_n[0]),
    .req_valid         (req_valid[0]),
    .req_key           (req_key[0]),
    .req_bucket0       (req_bucket0[0]),
    .req_bucket1       (req_bucket1[0]),
    .map_cur_blade     (map_cur_blade),
    .map_prev_blade    (map_prev_blade),
    .cfg_aging_en      (cfg_aging_en),
    .cfg_age_limit     (cfg_age_limit),
    .cfg_aging_interval(cfg_aging_interval),
    .cfg_inject        (cfg_inject),
    .rsp_valid         (rsp_valid[0]),
    .rsp_blade         (rsp_blade[0]),
    .rsp_hit           (rsp_hit[0]),
    .rsp_ready         (rsp_ready[0]),
    .evt_hit           (evt_hit[0]),
    .evt_miss          (evt_miss[0]),
    .evt_learn         (evt_learn[0]),
    .evt_drop          (evt_drop[0]),
    .evt_check_error   (evt_check_error[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  lb_slice u_slice1 (
    .clk               (clk),
    .rst_n             (slice_rst_n[1]),
    .req_valid         (req_valid[1]),
    .req_key           (req_key[1]),
    .req_bucket0       (req_bucket0[1]),
    .req_bucket1       (req_bucket1[1]),
    .map_cur_blade     (map_cur_blade),
    .map_prev_blade    (map_prev_blade),
    .cfg_aging_en      (cfg_aging_en),
    .cfg_age_limit     (cfg_age_limit),
    .cfg_aging_interval(cfg_aging_interval),
    .cfg_inject        (cfg_inject),
    .rsp_valid         (rsp_valid[1]),
    .rsp_blade         (rsp_blade[1]),
    .rsp_hit           (rsp_hit[1]),
    .rsp_ready         (rsp_ready[1]),
    .evt_hit           (evt_hit[1]),
    .evt_miss          (evt_miss[1]),
    .evt_learn         (evt_learn[1]),
    .evt_drop          (evt_drop[1]),
    .evt_check_error   (evt_check_error[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  lb_slice u_slice2 (
    .clk               (clk),
    .rst_n             (slice_rst_n[2]),
    .req_valid         (req_valid[2]),
    .req_key           (req_key[2]),
    .req_bucket0       (req_bucket0[2]),
    .req_bucket1       (req_bucket1[2]),
    .map_cur_blade     (map_cur_blade),
    .map_prev_blade    (map_prev_blade),
    .cfg_aging_en      (cfg_aging_en),
    .cfg_age_limit     (cfg_age_limit),
    .cfg_aging_interval(cfg_aging_interval),
    .cfg_inject        (cfg_inject),
    .rsp_valid         (rsp_valid[2]),
    .rsp_blade         (rsp_blade[2]),
    .rsp_hit           (rsp_hit[2]),
    .rsp_ready         (rsp_ready[2]),
    .evt_hit           (evt_hit[2]),
    .evt_miss          (evt_miss[2]),
    .evt_learn         (evt_learn[2]),
    .evt_drop          (evt_drop[2]),
    .evt_check_error   (evt_check_error[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  lb_slice u_slice3 (
    .clk               (clk),
    .rst_n             (slice_rst_n[3]),
    .req_valid         (req_valid[3]),
    .req_key           (req_key[3]),
    .req_bucket0       (req_bucket0[3]),
    .req_bucket1       (req_bucket1[3]),
    .map_cur_blade     (map_cur_blade),
    .map_prev_blade    (map_prev_blade),
    .cfg_aging_en      (cfg_aging_en),
    .cfg_age_limit     (cfg_age_limit),
    .cfg_aging_interval(cfg_aging_interval),
    .cfg_inject        (cfg_inject),
    .rsp_valid         (rsp_valid[3]),
    .rsp_blade         (rsp_blade[3]),
    .rsp_hit           (rsp_hit[3]),
    .rsp_ready         (rsp_ready[3]),
    .evt_hit           (evt_hit[3]),
    .evt_miss          (evt_miss[3]),
    .evt_learn         (evt_learn[3]),
    .evt_drop          (evt_drop[3]),
    .evt_check_error   (evt_check_error[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[20:16] = 5'd0;

  // RESULTS
  lb_return u_return (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .d4_valid      (d4_valid),
    .d4_exception  (d4_exception),
    .d4_handle     (d4_handle),
    .map_cur_blade (map_cur_blade),
    .rsp_valid     (rsp_valid),
    .rsp_blade     (rsp_blade),
    .rsp_hit       (rsp_hit),
    .res_valid     (res_valid),
    .res_handle    (res_handle),
    .res_blade     (res_blade),
    .res_hit       (res_hit),
    .res_error     (res_error)
  );

  lb_counters u_counters (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .evt_hit        (evt_hit),
    .evt_miss       (evt_miss),
    .evt_learn      (evt_learn),
    .evt_drop       (evt_drop),
    .evt_check_error(evt_check_error),
    .read_slice     (count_slice),
    .read_index     (count_index),
    .read_count     (count_value),
    .read_pending   (count_pending)
  );

  // AHB
  lb_ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .hrst_n       (ahb_rst_n),
    .scan_en      (scan_en),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .core_req     (core_req),
    .core_addr    (core_addr),
    .core_write   (core_write),
    .core_wdata   (core_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata),
    .core_ready   (core_ready)
  );

  lb_core_regs u_core_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ahb_req           (core_req),
    .ahb_addr          (core_addr),
    .ahb_write         (core_write),
    .ahb_wdata         (core_wdata),
    .ahb_ack           (core_ack),
    .ahb_rdata         (core_rdata),
    .clear_done        (clear_done),
    .slice_ready       (slice_ready_q),
    .core_ready        (core_ready),
    .cmd_swap          (cmd_swap),
    .cmd_retire        (cmd_retire),
    .map_req           (map_req),
    .map_write         (map_write),
    .map_word          (map_word),
    .map_wdata         (map_wdata),
    .map_done          (map_done),
    .map_rdata         (map_rdata),
    .roles             (roles),
    .count_slice       (count_slice),
    .count_index       (count_index),
    .count_value       (count_value),
    .count_pending     (count_pending),
    .cfg_aging_en      (cfg_aging_en),
    .cfg_age_limit     (cfg_age_limit),
    .cfg_aging_interval(cfg_aging_interval),
    .cfg_inject        (cfg_inject)
  );

endmodule
