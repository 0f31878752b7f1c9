// SEC-DED decoder and corrector of a flow-table word

module kl_secded_dec
  import kl_pkg::*;
(
  input  logic [ENTRY_W-1:0] word,
  input  logic               correct,
  output logic [ENTRY_W-1:0] corrected,
  output logic               single_error,
  output logic               double_error
);

  logic [ENTRY_DATA_W-1:0]  data;
  logic [ENTRY_CHECK_W-1:0] syndrome;
  logic                     parity_error;
  logic [ENTRY_DATA_W-1:0]  flip;

  assign data = word[ENTRY_DATA_W-1:0];

  for (genvar i = 0; i < ENTRY_CHECK_W; i++) begin : g_syndrome
    localparam logic [ENTRY_DATA_W-1:0] MASK = ecc_check_mask(i);
    assign syndrome[i] = word[ENT_CHECK_LSB+i] ^ (^(data & MASK));
  end

  assign parity_error = ^word;

  // a parity error is always a single error, in a data, check or parity bit
  assign single_error = parity_error;
  assign double_error = ~parity_error & (syndrome != '0);

  for (genvar j = 0; j < ENTRY_DATA_W; j++) begin : g_flip
    localparam logic [7:0] POSITION = ecc_position(j);
    assign flip[j] = correct & parity_error & (syndrome == POSITION);
  end

  assign corrected = {word[ENTRY_W-1:ENTRY_DATA_W], data ^ flip};

endmodule
