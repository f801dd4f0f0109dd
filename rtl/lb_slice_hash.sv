// Way buckets of a key from its CRC-32C (way 0) and CRC-32 (way 1).
module lb_slice_hash (
  input  logic [95:0] key,
  output logic [8:0]  bucket0,
  output logic [8:0]  bucket1
);

  localparam logic [31:0] POLY_CRC32C = 32'h82F63B78;  // reflected 0x1EDC6F41
  localparam logic [31:0] POLY_CRC32 = 32'hEDB88320;   // reflected 0x04C11DB7

  // Reflected CRC over the 12 key bytes, key[95:88] first and each byte LSB first
  function automatic logic [31:0] crc_run(input logic [95:0] data, input logic [31:0] poly, input logic [31:0] init);
    logic [31:0] crc;
    logic feedback;
    crc = init;
    for (int byte_index = 0; byte_index < 12; byte_index++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = crc[0] ^ data[88 - 8 * byte_index + bit_index];
        crc = {1'b0, crc[31:1]};
        if (feedback) begin
          crc = crc ^ poly;
        end
      end
    end
    return crc;
  endfunction

  // The CRC is affine in the key, so each bucket bit is the parity of a fixed key mask plus a constant.
  // Each bit has its own mask parameter, because Icarus takes no packed array parameters.
  function automatic logic [95:0] bucket_mask(input logic [31:0] poly, input int j);
    logic [95:0] mask;
    logic [31:0] column;
    for (int k = 0; k < 96; k++) begin
      column = crc_run(96'(1) << k, poly, 32'h0);
      mask[k] = column[j];
    end
    return mask;
  endfunction

  localparam logic [31:0] BASE0 = ~crc_run(96'h0, POLY_CRC32C, 32'hFFFFFFFF);
  localparam logic [31:0] BASE1 = ~crc_run(96'h0, POLY_CRC32, 32'hFFFFFFFF);

  for (genvar j = 0; j < 9; j++) begin : g_bit
    localparam logic [95:0] MASK0 = bucket_mask(POLY_CRC32C, j);
    localparam logic [95:0] MASK1 = bucket_mask(POLY_CRC32, j);
    assign bucket0[j] = ^(key & MASK0) ^ BASE0[j];
    assign bucket1[j] = ^(key & MASK1) ^ BASE1[j];
  end

endmodule
