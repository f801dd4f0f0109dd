// Used bits of the 1,024 table rows, in 32 clock-gated groups.
module lb_slice_used (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       set_valid,      // hit on a table entry
  input  logic [9:0] set_address,
  input  logic       write_valid,    // engine places an entry or refreshes a row
  input  logic       write_armed,    // engine may write this cycle, from registers only
  input  logic [9:0] write_address,
  input  logic       write_value,
  output logic       read_bit        // used bit at write_address
);

  logic [31:0]   set_group;
  logic [31:0]   set_lane;
  logic [31:0]   write_group;
  logic [31:0]   write_lane;
  logic [31:0]   write_open;
  logic [1023:0] used_q;

  // ADDRESS PREDECODE
  for (genvar g = 0; g < 32; g++) begin : g_decode
    assign set_group[g] = set_valid & (set_address[9:5] == 5'(g));
    assign set_lane[g] = set_address[4:0] == 5'(g);
    assign write_group[g] = write_valid & (write_address[9:5] == 5'(g));
    assign write_lane[g] = write_address[4:0] == 5'(g);
    assign write_open[g] = write_armed & (write_address[9:5] == 5'(g));
  end

  // GROUPS
  for (genvar g = 0; g < 32; g++) begin : g_group
    logic        gclk;
    logic        reset_q;
    logic [31:0] bits_q;

    // A register of the reset for each group, beside its gate: one register
    // feeding all 32 gates through a buffer tree missed setup at the gates'
    // enables by 17 ps (runs/signoff_r4.rst). It holds the group in reset one
    // cycle longer than rst_n, while the engine still clears the table. The
    // keep attribute stops synthesis merging the 32 equal registers.
    (* keep *) always_ff @(posedge clk) begin
      reset_q <= rst_n;
    end

    // The gate opens on the engine's registered state alone, because the
    // bank grant comes late and the gate's clock arrives early in the tree
    lb_clock_gate u_gate (
      .clk        (clk),
      .enable     (set_group[g] | write_open[g] | ~reset_q),
      .test_enable(scan_en),
      .gclk       (gclk)
    );

    // A hit sets the bit even when the engine clears it on the same edge
    always_ff @(posedge gclk) begin
      if (!reset_q) begin
        bits_q <= '0;
      end else begin
        for (int j = 0; j < 32; j++) begin
          if (set_group[g] && set_lane[j]) begin
            bits_q[j] <= 1'b1;
          end else if (write_group[g] && write_lane[j]) begin
            bits_q[j] <= write_value;
          end
        end
      end
    end

    assign used_q[32*g +: 32] = bits_q;
  end

  assign read_bit = used_q[write_address];

endmodule
