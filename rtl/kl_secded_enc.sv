// SEC-DED encoder of a flow-table word

module kl_secded_enc
  import kl_pkg::*;
(
  input  logic [ENTRY_DATA_W-1:0] data,
  output logic [ENTRY_W-1:0]      word
);

  logic [ENTRY_CHECK_W-1:0] check;
  logic                     parity;

  for (genvar i = 0; i < ENTRY_CHECK_W; i++) begin : g_check
    localparam logic [ENTRY_DATA_W-1:0] MASK = ecc_check_mask(i);
    assign check[i] = ^(data & MASK);
  end

  assign parity = (^data) ^ (^check);
  assign word = {parity, check, data};

endmodule
