// Set index hash and lookup request register

module kl_flow_hash
  import kl_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst_n,

  input  logic                parse_valid,
  input  logic                parse_lookup,
  input  logic [KEY_W-1:0]    parse_key,
  input  logic [LEN_W-1:0]    parse_len,

  output logic [2:0]          ctx_tag,

  output logic                lk_valid,
  output logic                lk_lookup,
  output logic [SET_W-1:0]    lk_set,
  output logic [KEY_W-1:0]    lk_key,
  output logic [TAG_W-1:0]    lk_tag,
  output logic [LEN_W-1:0]    lk_len
);

  // CRC-9 as XOR masks over the key
  // Row i is the set of key bits that reach bit i of the CRC register after all 185 steps,
  // found by running the register on rows of key bits instead of single bits.
  typedef logic [SET_W-1:0][KEY_W-1:0] hash_matrix_t;

  function automatic hash_matrix_t crc_matrix();
    hash_matrix_t state;
    logic [KEY_W-1:0] feedback;
    state = '0;
    for (int b = KEY_W - 1; b >= 0; b--) begin
      feedback = state[SET_W-1];
      feedback[b] = ~feedback[b];
      for (int i = SET_W - 1; i > 0; i--) begin
        state[i] = state[i-1] ^ (HASH_POLY[i] ? feedback : '0);
      end
      state[0] = HASH_POLY[0] ? feedback : '0;
    end
    crc_matrix = state;
  endfunction

  localparam hash_matrix_t HASH_MASKS = crc_matrix();

  logic [SET_W-1:0]    set_next;
  logic [2:0]          tag_count;

  for (genvar i = 0; i < SET_W; i++) begin : g_hash
    assign set_next[i] = ^(parse_key & HASH_MASKS[i]);
  end

  // Context tag, one per header, in order
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tag_count <= 3'd0;
    end else if (parse_valid) begin
      tag_count <= tag_count + 3'd1;
    end
  end

  assign ctx_tag = tag_count;

  // Lookup request
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lk_valid <= 1'b0;
    end else begin
      lk_valid <= parse_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (parse_valid) begin
      lk_lookup <= parse_lookup;
      lk_set <= set_next;
      lk_key <= parse_key;
      lk_tag <= {{(TAG_W-3){1'b0}}, tag_count};
      lk_len <= parse_len;
    end
  end

endmodule
