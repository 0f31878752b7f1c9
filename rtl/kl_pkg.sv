// Kluang-IFC widths, field positions and register addresses

package kl_pkg;

  // sizes
  localparam int WAYS_MAX = 7;
  localparam int WAY_W = 3;
  localparam int SET_W = 9;
  localparam int DEPTH_ADDR_W = 8;
  localparam int SETS = 512;
  localparam int TAG_W = 5;
  localparam int LEN_W = 14;
  localparam int APP_W = 8;
  localparam int CLASS_W = 4;
  localparam int WLAN_W = 4;
  localparam int STA_W = 12;
  localparam int CREDIT_POOL = 16;
  localparam int MISS_QUEUE_DEPTH = 4;
  localparam int INS_QUEUE_DEPTH = 64;
  localparam int INS_LEVEL_W = 7;
  localparam int AGE_INTERVAL_W = 24;
  localparam int AGE_INTERVAL_RESET = 4096;
  localparam int CLEAR_CYCLES = 256;

  // lookup key
  localparam int KEY_W = 185;
  localparam int KEY_STA_LSB = 0;
  localparam int KEY_STA_W = 12;
  localparam int KEY_WLAN_LSB = 12;
  localparam int KEY_WLAN_W = 4;
  localparam int KEY_IPV6_BIT = 16;
  localparam int KEY_PROTO_LSB = 17;
  localparam int KEY_PROTO_W = 8;
  localparam int KEY_SPORT_LSB = 25;
  localparam int KEY_DPORT_LSB = 41;
  localparam int KEY_PORT_W = 16;
  localparam int KEY_ADDR_LSB = 57;
  localparam int KEY_ADDR_W = 128;

  // set index hash, CRC-9 x^9 + x^4 + 1
  localparam logic [SET_W-1:0] HASH_POLY = 9'h011;

  // flow-table entry
  localparam int ENTRY_W = 256;
  localparam int ENTRY_DATA_W = 247;
  localparam int ENTRY_CHECK_W = 8;
  localparam int ENT_VALID_BIT = 0;
  localparam int ENT_ACTIVE_BIT = 1;
  localparam int ENT_APP_LSB = 2;
  localparam int ENT_KEY_LSB = 10;
  localparam int ENT_CHECK_LSB = 247;
  localparam int ENT_PARITY_BIT = 255;

  // result word
  localparam int RES_W = 512;
  localparam int RES_HDR_LSB = 0;
  localparam int RES_HDR_W = 144;
  localparam int RES_LEN_LSB = 144;
  localparam int RES_LEN_W = 16;
  localparam int RES_L3_OFFSET_LSB = 160;
  localparam int RES_L4_OFFSET_LSB = 168;
  localparam int RES_OFFSET_W = 8;
  localparam int RES_HIT_BIT = 176;
  localparam int RES_VLAN_BIT = 177;
  localparam int RES_IPV4_BIT = 178;
  localparam int RES_IPV6_BIT = 179;
  localparam int RES_TCP_BIT = 180;
  localparam int RES_UDP_BIT = 181;
  localparam int RES_IPV4_OPTIONS_BIT = 182;
  localparam int RES_IPV4_FRAGMENT_BIT = 183;
  localparam int RES_NOT_LOOKED_UP_BIT = 184;
  localparam int RES_MALFORMED_BIT = 185;
  localparam int RES_ECC_CORR_BIT = 186;
  localparam int RES_ECC_UNCORR_BIT = 187;
  localparam int RES_DSCP_LSB = 192;
  localparam int RES_DSCP_W = 6;
  localparam int RES_UP_LSB = 200;
  localparam int RES_UP_W = 3;
  localparam int RES_CLASS_LSB = 208;
  localparam int RES_APP_LSB = 216;
  localparam int RES_WLAN_LSB = 224;
  localparam int RES_STA_LSB = 232;
  localparam int RES_WAY_LSB = 248;
  localparam int RES_SET_LSB = 256;
  localparam int RES_SEQ_LSB = 272;
  localparam int RES_SEQ_W = 16;
  localparam int RES_ADDR_LSB = 288;
  localparam int RES_SPORT_LSB = 416;
  localparam int RES_DPORT_LSB = 432;
  localparam int RES_PROTO_LSB = 448;

  // miss descriptor
  localparam int MISS_W = 256;
  localparam int MISS_KEY_LSB = 0;
  localparam int MISS_SET_LSB = 185;
  localparam int MISS_SEQ_LSB = 208;
  localparam int MISS_SEQ_W = 16;
  localparam int MISS_LEN_LSB = 224;

  // insert command
  localparam int INS_W = 256;
  localparam int INS_CMD_LSB = 0;
  localparam int INS_CMD_W = 2;
  localparam int INS_APP_LSB = 2;
  localparam int INS_KEY_LSB = 10;
  localparam logic [1:0] CMD_INSERT = 2'd0;
  localparam logic [1:0] CMD_DELETE = 2'd1;

  // KEY_STATUS codes
  localparam int STATUS_W = 3;
  localparam logic [2:0] ST_NONE = 3'd0;
  localparam logic [2:0] ST_INSERTED = 3'd1;
  localparam logic [2:0] ST_UPDATED = 3'd2;
  localparam logic [2:0] ST_DELETED = 3'd3;
  localparam logic [2:0] ST_SET_FULL = 3'd4;
  localparam logic [2:0] ST_NOT_FOUND = 3'd5;
  localparam logic [2:0] ST_BAD_COMMAND = 3'd6;

  // ECC_INJECT, and its core-side form {en_b, bit_b, en_a, bit_a}
  localparam int INJECT_A_LSB = 0;
  localparam int INJECT_A_EN_BIT = 8;
  localparam int INJECT_B_LSB = 16;
  localparam int INJECT_B_EN_BIT = 24;
  localparam int INJECT_W = 18;

  // ID register
  localparam logic [15:0] ID_MAGIC = 16'h4B49;
  localparam logic [7:0] ID_VERSION = 8'h01;

  // register word addresses
  localparam int REG_ADDR_W = 12;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PORT_STATUS = 12'h001;
  localparam logic [11:0] REG_SCRATCH = 12'h002;
  localparam logic [11:0] REG_KEY0 = 12'h008;
  localparam logic [11:0] REG_KEY5 = 12'h00D;
  localparam logic [11:0] REG_CMD_APP = 12'h00E;
  localparam logic [11:0] REG_KEY_CMD = 12'h00F;
  localparam logic [11:0] REG_KEY_STATUS = 12'h010;
  localparam logic [11:0] REG_ECC_INJECT = 12'h011;
  localparam logic [11:0] REG_CONTROL = 12'h020;
  localparam logic [11:0] REG_AGE_INTERVAL = 12'h021;
  localparam logic [11:0] REG_STATUS = 12'h022;
  localparam logic [11:0] REG_RAW_SEL = 12'h030;
  localparam logic [11:0] REG_RAW_DATA0 = 12'h038;
  localparam logic [11:0] REG_RAW_DATA7 = 12'h03F;
  localparam logic [11:0] REG_HEADERS = 12'h040;
  localparam logic [11:0] REG_HITS = 12'h041;
  localparam logic [11:0] REG_MISSES = 12'h042;
  localparam logic [11:0] REG_MISS_DROPS = 12'h043;
  localparam logic [11:0] REG_UNSUPPORTED = 12'h044;
  localparam logic [11:0] REG_MALFORMED = 12'h045;
  localparam logic [11:0] REG_WRITEBACKS = 12'h046;
  localparam logic [11:0] REG_WRITEBACK_DROPS = 12'h047;
  localparam logic [11:0] REG_INSERTS = 12'h048;
  localparam logic [11:0] REG_UPDATES = 12'h049;
  localparam logic [11:0] REG_INSERT_FAILS = 12'h04A;
  localparam logic [11:0] REG_DELETES = 12'h04B;
  localparam logic [11:0] REG_DELETE_MISSES = 12'h04C;
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h04D;
  localparam logic [11:0] REG_ECC_UNCORRECTED = 12'h04E;
  localparam logic [11:0] REG_AGED_OUT = 12'h04F;
  localparam logic [11:0] REG_BAD_COMMANDS = 12'h050;
  localparam logic [11:0] REG_APP_CLASS_FIRST = 12'h400;
  localparam logic [11:0] REG_APP_CLASS_LAST = 12'h5FF;
  localparam logic [11:0] REG_MARKING_FIRST = 12'h600;
  localparam logic [11:0] REG_MARKING_LAST = 12'h6FF;

  // SEC-DED code: code position of data bit j, and the data bits of check bit i
  function automatic logic [7:0] ecc_position(input int j);
    int count;
    logic [7:0] position;
    count = 0;
    position = 8'd0;
    for (int p = 1; p < 256; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (count == j) begin
          position = 8'(p);
        end
        count++;
      end
    end
    return position;
  endfunction

  function automatic logic [ENTRY_DATA_W-1:0] ecc_check_mask(input int i);
    logic [ENTRY_DATA_W-1:0] mask;
    int j;
    logic [7:0] position;
    mask = '0;
    j = 0;
    for (int p = 1; p < 256; p++) begin
      position = 8'(p);
      if ((p & (p - 1)) != 0) begin
        mask[j] = position[i];
        j++;
      end
    end
    return mask;
  endfunction

  // Data bits whose code position has an even number of ones. The overall parity is
  // the XOR of all data and check bits, and a data bit enters it once directly and once
  // through each check bit that covers it, so only these bits remain.
  function automatic logic [ENTRY_DATA_W-1:0] ecc_parity_mask();
    logic [ENTRY_DATA_W-1:0] mask;
    logic [7:0] position;
    for (int j = 0; j < ENTRY_DATA_W; j++) begin
      position = ecc_position(j);
      mask[j] = ~(^position);
    end
    return mask;
  endfunction

  // set index of a key, CRC-9 from bit 184 down to bit 0
  function automatic logic [SET_W-1:0] set_hash(input logic [KEY_W-1:0] key);
    logic [SET_W-1:0] crc;
    logic feedback;
    crc = '0;
    for (int b = KEY_W - 1; b >= 0; b--) begin
      feedback = crc[SET_W-1] ^ key[b];
      crc = {crc[SET_W-2:0], 1'b0};
      if (feedback) begin
        crc = crc ^ HASH_POLY;
      end
    end
    return crc;
  endfunction

  // key bits that feed set index bit i, since the CRC is linear and starts at zero
  function automatic logic [KEY_W-1:0] set_hash_mask(input int i);
    logic [KEY_W-1:0] mask;
    logic [SET_W-1:0] crc;
    for (int b = 0; b < KEY_W; b++) begin
      crc = set_hash(KEY_W'(1) << b);
      mask[b] = crc[i];
    end
    return mask;
  endfunction

endpackage
