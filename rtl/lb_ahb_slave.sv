// AHB-Lite slave on hclk with the request side of the core handshake.
module lb_ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        core_req,
  output logic [10:0] core_addr,   // byte address bits 12 to 2
  output logic        core_write,
  output logic [31:0] core_wdata,
  input  logic        core_ack,    // from the clk domain
  input  logic [31:0] core_rdata,  // from the clk domain, stable while core_ack
  input  logic        core_ready   // from the clk domain
);

  typedef enum logic [2:0] {
    IDLE,
    ERROR,
    CAPTURE,
    REQUEST,
    WAIT
  } state_t;

  localparam logic [31:0] ID_VALUE = 32'h434C4201;

  // Kept in this encoding: recoded one-hot by synthesis, the state register
  // has no partner in the RTL, and the register-by-register comparison of
  // the final netlist with the RTL fails on every register that reads it.
  (* fsm_encoding = "none" *) state_t state_q;
  logic        ack_sync;
  logic        ready_sync;
  logic        start;
  logic        word_access;
  logic        hclk_register;
  logic        core_register;
  logic        count_register;
  logic        mapped;
  logic        scratch_write_q;
  logic [31:0] scratch_q;
  logic        scratch_gclk;
  logic [31:0] hclk_read_value;

  lb_sync u_sync_ack (
    .clk(hclk),
    .d  (core_ack),
    .q  (ack_sync)
  );

  lb_sync u_sync_ready (
    .clk(hclk),
    .d  (core_ready),
    .q  (ready_sync)
  );

  // ADDRESS DECODE
  assign start = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word_access = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'd0);
  assign hclk_register = (ahb_haddr[15:4] == 12'h000) & (ahb_haddr[3:2] != 2'd3);
  assign count_register = (ahb_haddr[15:7] == 9'h002) & (ahb_haddr[4:2] <= 3'd4);
  assign core_register = (ahb_haddr[15:4] == 12'h001) | count_register | (ahb_haddr[15:12] == 4'h1);
  assign mapped = word_access & (hclk_register | core_register);

  always_comb begin
    case (ahb_haddr[3:2])
      2'd0: hclk_read_value = ID_VALUE;
      2'd1: hclk_read_value = {31'd0, ready_sync};
      default: hclk_read_value = scratch_write_q ? ahb_hwdata : scratch_q;
    endcase
  end

  // TRANSFER CONTROL
  // The core side is reached only while the synchronized ready bit is set.
  // If it falls during the wait, the request is withdrawn and the transfer
  // ends with ERROR.
  // In reset the slave still owns the data phases that the bus gives it, so
  // IDLE gets a zero-wait OKAY, and an address phase taken in reset, or a
  // transfer that reset cuts short, ends with ERROR and no effect.
  always_ff @(posedge hclk) begin
    scratch_write_q <= 1'b0;
    if (!hrst_n) begin
      core_req <= 1'b0;
      if ((state_q == IDLE && start) || state_q == CAPTURE || state_q == REQUEST || state_q == WAIT) begin
        state_q <= ERROR;
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else begin
        state_q <= IDLE;
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= (state_q == ERROR);
      end
    end else begin
      case (state_q)
        IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (start) begin
            if (!mapped || (core_register && !ready_sync)) begin
              state_q <= ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (core_register && ahb_hwrite) begin
              state_q <= CAPTURE;
              ahb_hreadyout <= 1'b0;
            end else if (core_register) begin
              state_q <= REQUEST;
              ahb_hreadyout <= 1'b0;
            end else begin
              scratch_write_q <= ahb_hwrite & (ahb_haddr[3:2] == 2'd2);
            end
          end
        end
        ERROR: begin
          state_q <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          if (!ready_sync) begin
            state_q <= ERROR;
            ahb_hresp <= 1'b1;
            core_req <= 1'b0;
          end else if (state_q == CAPTURE) begin
            state_q <= REQUEST;
          end else if (state_q == REQUEST) begin
            if (!ack_sync) begin
              state_q <= WAIT;
              core_req <= 1'b1;
            end
          end else if (ack_sync) begin
            state_q <= IDLE;
            ahb_hreadyout <= 1'b1;
            core_req <= 1'b0;
          end
        end
      endcase
    end
  end

  // REQUEST PAYLOAD
  // The payload is complete one hclk cycle before the request rises and
  // stays unchanged until the acknowledge returns.
  always_ff @(posedge hclk) begin
    if (state_q == IDLE && start) begin
      core_addr <= ahb_haddr[12:2];
      core_write <= ahb_hwrite;
    end
    if (state_q == CAPTURE) begin
      core_wdata <= ahb_hwdata;
    end
  end

  // READ DATA
  always_ff @(posedge hclk) begin
    if (state_q == IDLE && start && hclk_register) begin
      ahb_hrdata <= hclk_read_value;
    end else if (state_q == WAIT && ack_sync) begin
      ahb_hrdata <= core_rdata;
    end
  end

  // SCRATCH
  lb_clock_gate u_gate_scratch (
    .clk        (hclk),
    .enable     (scratch_write_q | ~hrst_n),
    .test_enable(scan_en),
    .gclk       (scratch_gclk)
  );

  always_ff @(posedge scratch_gclk) begin
    if (!hrst_n) begin
      scratch_q <= 32'd0;
    end else begin
      scratch_q <= ahb_hwdata;
    end
  end

endmodule
