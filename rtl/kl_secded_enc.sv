// SEC-DED encoder of a flow-table word

module kl_secded_enc
  import kl_pkg::*;
(
  input  logic [ENTRY_DATA_W-1:0] data,
  output logic [ENTRY_W-1:0]      word
);

  localparam logic [ENTRY_DATA_W-1:0] PARITY_MASK = ecc_parity_mask();

  logic [ENTRY_CHECK_W-1:0] check;
  logic                     parity;

  for (genvar i = 0; i < ENTRY_CHECK_W; i++) begin : g_check
    localparam logic [ENTRY_DATA_W-1:0] MASK = ecc_check_mask(i);
    assign check[i] = ^(data & MASK);
  end

  // Taken straight from the data rather than after the check bits, to keep the
  // re-encoded write-back word within its cycle.
  assign parity = ^(data & PARITY_MASK);
  assign word = {parity, check, data};

endmodule
