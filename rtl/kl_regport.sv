// Register port: south port registers on reg_clk, crossing to the core, core registers
//
// Port registers are answered on reg_clk. Every other access crosses to clk as a four-phase
// level handshake, with its address, data and flow-command key copied into registers that
// stay unchanged until the next access, and the read data come back held while the
// acknowledge is high. Each side sees the other's state through a synchronizer: the register
// side launches only while the core is out of reset, past its clearing sweep and armed, and
// takes its request down to launch again if the core goes down, while the core ignores the
// request level after a reset of either side until it has seen it low and finished any access
// it was doing.

module kl_regport
  import kl_pkg::*;
#(
  parameter int WAYS = 6
) (
  input  logic                  reg_clk,
  input  logic                  regp_port_rst_n,
  input  logic                  regp_rst_n,

  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  clearing,

  output logic                  cmd_valid,
  output logic [1:0]            cmd_op,
  output logic [KEY_W-1:0]      cmd_key,
  output logic [APP_W-1:0]      cmd_app,
  output logic [INJECT_W-1:0]   cmd_inject,
  input  logic                  cmd_done,
  input  logic [STATUS_W-1:0]   cmd_status,
  input  logic [WAY_W-1:0]      cmd_way,

  output logic                  raw_valid,
  output logic [SET_W-1:0]      raw_set,
  output logic [3:0]            raw_way,
  input  logic                  raw_done,
  input  logic [ENTRY_W-1:0]    raw_data,

  output logic                  age_enable,
  output logic [AGE_INTERVAL_W-1:0] age_interval,
  input  logic [INS_LEVEL_W-1:0] ins_level,

  output logic                  tbl_valid,
  output logic                  tbl_write,
  output logic [REG_ADDR_W-1:0] tbl_addr,
  output logic [31:0]           tbl_wdata,
  input  logic                  tbl_done,
  input  logic [31:0]           tbl_rdata,

  input  logic                  ev_header,
  input  logic                  ev_unsupported,
  input  logic                  ev_malformed,
  input  logic                  ev_miss_drop,
  input  logic                  ev_hit,
  input  logic                  ev_miss,
  input  logic                  ev_wb_written,
  input  logic                  ev_wb_dropped,
  input  logic                  ev_insert,
  input  logic                  ev_update,
  input  logic                  ev_insert_fail,
  input  logic                  ev_delete,
  input  logic                  ev_delete_miss,
  input  logic [2:0]            ev_ecc_corr,
  input  logic [2:0]            ev_ecc_uncorr,
  input  logic                  ev_aged_out,
  input  logic                  ev_bad_cmd
);

  localparam int COUNTERS = 17;

  function automatic logic core_address(input logic [REG_ADDR_W-1:0] addr);
    core_address = (addr == REG_KEY_CMD)
                 | (addr == REG_KEY_STATUS)
                 | (addr == REG_ECC_INJECT)
                 | (addr == REG_CONTROL)
                 | (addr == REG_AGE_INTERVAL)
                 | (addr == REG_STATUS)
                 | (addr == REG_RAW_SEL)
                 | ((addr >= REG_RAW_DATA0) & (addr <= REG_RAW_DATA7))
                 | ((addr >= REG_HEADERS) & (addr <= REG_BAD_COMMANDS))
                 | ((addr >= REG_APP_CLASS_FIRST) & (addr <= REG_MARKING_LAST));
  endfunction

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LAUNCH,
    PORT_CORE,
    PORT_DONE
  } port_state_t;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_EXEC,
    CORE_COUNT,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  // Register-port domain
  logic                  req_in;
  logic                  write_in;
  logic [REG_ADDR_W-1:0] addr_in;
  logic [31:0]           wdata_in;
  port_state_t           port_state;
  logic                  to_core;
  logic                  port_access;
  logic                  core_access;
  logic                  launch;
  logic                  answered;
  logic [31:0]           port_rdata;
  logic                  core_was_reset;
  logic [31:0]           scratch;
  logic [KEY_W-1:0]      key_value;
  logic [APP_W-1:0]      command_app;
  logic                  xreq;
  logic                  write_held;
  logic [REG_ADDR_W-1:0] addr_held;
  logic [31:0]           wdata_held;
  logic [KEY_W-1:0]      key_held;
  logic [APP_W-1:0]      app_held;
  logic                  core_up_regp;
  logic                  armed_regp;
  logic                  ack_regp;

  // Core domain
  logic                  core_up;
  logic                  xack;
  logic                  regp_up_core;
  logic                  req_core;
  logic                  armed;
  core_state_t           core_state;
  logic                  start;
  logic                  write_core;
  logic [REG_ADDR_W-1:0] addr_core;
  logic [31:0]           wdata_core;
  logic [KEY_W-1:0]      key_core;
  logic [APP_W-1:0]      app_core;
  logic [31:0]           rdata_core;
  logic [31:0]           core_read;
  logic                  is_table;
  logic [STATUS_W-1:0]   key_status;
  logic [WAY_W-1:0]      key_way;
  logic [7:0]            inject_a;
  logic                  inject_a_en;
  logic [7:0]            inject_b;
  logic                  inject_b_en;
  logic [12:0]           raw_select;
  logic [ENTRY_W-1:0]    raw_word;
  logic [15:0]           count_low [COUNTERS];
  logic [15:0]           count_high [COUNTERS];
  logic [COUNTERS-1:0]   count_carry;
  logic [32:0]           count_select;
  logic [32:0]           count_pick;
  logic                  is_counter;
  logic [COUNTERS-1:0]   events;
  logic [2:0]            ecc_corr_q;
  logic [2:0]            ecc_uncorr_q;
  logic [2:0]            increments [COUNTERS];
  logic                  command_wrote;

  // reg_clk side

  // South port capture
  always_ff @(posedge reg_clk) begin
    if (!regp_rst_n) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_in <= reg_write;
    addr_in <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // Core state seen on reg_clk
  kl_sync #(
    .WIDTH (3)
  ) u_ack_sync (
    .clk (reg_clk),
    .D   ({core_up, armed, xack}),
    .Q   ({core_up_regp, armed_regp, ack_regp})
  );

  // Access decode
  // An acknowledge seen together with core_up belongs to an access that the core finished
  // before any reset that followed. It completes the access, and the reset then clears its
  // effect like the rest of the core state.
  assign to_core = core_address(addr_in);
  assign port_access = (port_state == PORT_IDLE) & req_in & ~to_core;
  assign core_access = ((port_state == PORT_IDLE) | (port_state == PORT_LAUNCH)) & req_in & to_core;
  assign launch = core_access & core_up_regp & armed_regp & ~ack_regp;
  assign answered = (port_state == PORT_CORE) & core_up_regp & ack_regp;

  always_comb begin
    port_rdata = 32'd0;
    if (addr_in == REG_ID) begin
      port_rdata = {ID_MAGIC, 8'(WAYS), ID_VERSION};
    end else if (addr_in == REG_PORT_STATUS) begin
      port_rdata = {31'd0, core_was_reset};
    end else if (addr_in == REG_SCRATCH) begin
      port_rdata = scratch;
    end else if (addr_in == REG_CMD_APP) begin
      port_rdata = {24'd0, command_app};
    end
    for (int k = 0; k < 6; k++) begin
      if (addr_in == REG_KEY0 + 12'(k)) begin
        port_rdata = 32'(key_value >> (32 * k));
      end
    end
  end

  // Handshake state
  always_ff @(posedge reg_clk) begin
    if (!regp_rst_n) begin
      port_state <= PORT_IDLE;
      xreq <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE,
        PORT_LAUNCH: begin
          if (launch) begin
            xreq <= 1'b1;
            port_state <= PORT_CORE;
          end else if (port_access) begin
            port_state <= PORT_DONE;
          end else if (core_access) begin
            port_state <= PORT_LAUNCH;
          end else begin
            port_state <= PORT_IDLE;
          end
        end
        PORT_CORE: begin
          if (answered) begin
            xreq <= 1'b0;
            port_state <= PORT_DONE;
          end else if (!core_up_regp) begin
            xreq <= 1'b0;
            port_state <= PORT_LAUNCH;
          end
        end
        default: begin
          if (!req_in) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // South port acknowledge
  // reg_req is taken straight from the pin here, because req_in is a cycle late and a requester
  // may withdraw its request as its own reset begins. reg_ack then never rises after it fell.
  always_ff @(posedge reg_clk) begin
    if (!regp_port_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req & (port_access | answered | ((port_state == PORT_DONE) & reg_ack));
    end
  end

  // Read data from the core are held while the acknowledge is high, which the register side
  // sees two cycles late through its synchronizer.
  always_ff @(posedge reg_clk) begin
    if (port_access) begin
      reg_rdata <= port_rdata;
    end else if (answered) begin
      reg_rdata <= rdata_core;
    end
  end

  // Port registers
  always_ff @(posedge reg_clk) begin
    if (!regp_rst_n) begin
      scratch <= 32'd0;
      key_value <= '0;
      command_app <= '0;
      core_was_reset <= 1'b0;
    end else begin
      if (port_access & write_in) begin
        if (addr_in == REG_SCRATCH) begin
          scratch <= wdata_in;
        end
        for (int k = 0; k < 5; k++) begin
          if (addr_in == REG_KEY0 + 12'(k)) begin
            key_value[32*k +: 32] <= wdata_in;
          end
        end
        if (addr_in == REG_KEY5) begin
          key_value[KEY_W-1:160] <= wdata_in[KEY_W-161:0];
        end
        if (addr_in == REG_CMD_APP) begin
          command_app <= wdata_in[APP_W-1:0];
        end
      end
      if (!core_up_regp) begin
        core_was_reset <= 1'b1;
      end else if (port_access & ~write_in & (addr_in == REG_PORT_STATUS)) begin
        core_was_reset <= 1'b0;
      end
    end
  end

  // Access copy, unchanged from launch to the next launch
  always_ff @(posedge reg_clk) begin
    if (launch) begin
      write_held <= write_in;
      addr_held <= addr_in;
      wdata_held <= wdata_in;
      key_held <= key_value;
      app_held <= command_app;
    end
  end

  // clk side

  // Register-port state seen on clk
  // The register side's port reset crosses rather than its logic reset, because it is a single
  // flop and falls a reg_clk cycle before that side can launch for the last time.
  kl_sync #(
    .WIDTH (2)
  ) u_req_sync (
    .clk (clk),
    .D   ({regp_port_rst_n, xreq}),
    .Q   ({regp_up_core, req_core})
  );

  // The core arms again only once it is idle, so that the register side, which waits for armed,
  // cannot take the acknowledge of an access begun before its reset for a new one. armed falls
  // less than 4 ns after regp_port_rst_n, so in the shortest reset the register side sees it
  // low from the fifth reg_clk edge, and its logic runs again only at the seventh.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
      armed <= 1'b0;
    end else begin
      core_up <= ~clearing;
      if (!regp_up_core) begin
        armed <= 1'b0;
      end else if (!req_core & (core_state == CORE_IDLE)) begin
        armed <= 1'b1;
      end
    end
  end

  assign start = (core_state == CORE_IDLE) & req_core & armed & regp_up_core & ~clearing;

  // Access capture
  always_ff @(posedge clk) begin
    if (start) begin
      write_core <= write_held;
      addr_core <= addr_held;
      wdata_core <= wdata_held;
      key_core <= key_held;
      app_core <= app_held;
    end
  end

  assign is_table = (addr_core >= REG_APP_CLASS_FIRST) & (addr_core <= REG_MARKING_LAST);

  // Core read data
  always_comb begin
    core_read = 32'd0;
    if (addr_core == REG_KEY_STATUS) begin
      core_read = {21'd0, key_way, 5'd0, key_status};
    end else if (addr_core == REG_ECC_INJECT) begin
      core_read = {7'd0, inject_b_en, inject_b, 7'd0, inject_a_en, inject_a};
    end else if (addr_core == REG_CONTROL) begin
      core_read = {31'd0, age_enable};
    end else if (addr_core == REG_AGE_INTERVAL) begin
      core_read = {8'd0, age_interval};
    end else if (addr_core == REG_STATUS) begin
      core_read = {17'd0, ins_level, 7'd0, clearing};
    end else if (addr_core == REG_RAW_SEL) begin
      core_read = {19'd0, raw_select};
    end else if ((addr_core >= REG_RAW_DATA0) & (addr_core <= REG_RAW_DATA7)) begin
      core_read = raw_word[32*addr_core[2:0] +: 32];
    end
  end

  // A counter is read as its high half plus the carry still on its way, added in the cycle
  // after the select.
  assign is_counter = (addr_core >= REG_HEADERS) & (addr_core <= REG_BAD_COMMANDS);

  always_comb begin
    count_select = '0;
    for (int c = 0; c < COUNTERS; c++) begin
      if (addr_core == REG_HEADERS + 12'(c)) begin
        count_select = {count_carry[c], count_high[c], count_low[c]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_EXEC) begin
      count_pick <= count_select;
    end
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      xack <= 1'b0;
      cmd_valid <= 1'b0;
      raw_valid <= 1'b0;
      tbl_valid <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      raw_valid <= 1'b0;
      tbl_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (start) begin
            core_state <= CORE_EXEC;
          end
        end
        CORE_EXEC: begin
          if (write_core & (addr_core == REG_KEY_CMD)) begin
            cmd_valid <= 1'b1;
            core_state <= CORE_WAIT;
          end else if (write_core & (addr_core == REG_RAW_SEL)) begin
            raw_valid <= 1'b1;
            core_state <= CORE_WAIT;
          end else if (is_table) begin
            tbl_valid <= 1'b1;
            core_state <= CORE_WAIT;
          end else if (is_counter) begin
            core_state <= CORE_COUNT;
          end else begin
            xack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        CORE_COUNT: begin
          xack <= 1'b1;
          core_state <= CORE_ACK;
        end
        CORE_WAIT: begin
          if (cmd_done | raw_done | tbl_done) begin
            xack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!req_core) begin
            xack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_EXEC) begin
      rdata_core <= core_read;
    end else if (core_state == CORE_COUNT) begin
      rdata_core <= {count_pick[31:16] + {15'd0, count_pick[32]}, count_pick[15:0]};
    end else if (tbl_done) begin
      rdata_core <= tbl_rdata;
    end
  end

  // Core registers
  // The insert engine takes the ECC_INJECT flips in the cycle in which it decides to
  // write, for commands from either source, and that decision is what the three events
  // mark. A write to ECC_INJECT in the same cycle came after the flips were taken, so
  // it wins over the clear.
  assign command_wrote = ev_insert | ev_update | ev_delete;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      age_enable <= 1'b0;
      age_interval <= AGE_INTERVAL_W'(AGE_INTERVAL_RESET);
      inject_a <= 8'd0;
      inject_a_en <= 1'b0;
      inject_b <= 8'd0;
      inject_b_en <= 1'b0;
      key_status <= ST_NONE;
      key_way <= '0;
      raw_select <= 13'd0;
    end else begin
      if (command_wrote) begin
        inject_a_en <= 1'b0;
        inject_b_en <= 1'b0;
      end
      if ((core_state == CORE_EXEC) & write_core) begin
        if (addr_core == REG_CONTROL) begin
          age_enable <= wdata_core[0];
        end
        if (addr_core == REG_AGE_INTERVAL) begin
          age_interval <= wdata_core[AGE_INTERVAL_W-1:0];
        end
        if (addr_core == REG_ECC_INJECT) begin
          inject_a <= wdata_core[INJECT_A_LSB +: 8];
          inject_a_en <= wdata_core[INJECT_A_EN_BIT];
          inject_b <= wdata_core[INJECT_B_LSB +: 8];
          inject_b_en <= wdata_core[INJECT_B_EN_BIT];
        end
        if (addr_core == REG_RAW_SEL) begin
          raw_select <= wdata_core[12:0];
        end
      end
      if (cmd_done) begin
        key_status <= cmd_status;
        key_way <= cmd_way;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (raw_done) begin
      raw_word <= raw_data;
    end
  end

  // Flow-table and marker requests
  assign cmd_op = wdata_core[1:0];
  assign cmd_key = key_core;
  assign cmd_app = app_core;
  assign cmd_inject = {inject_b_en, inject_b, inject_a_en, inject_a};
  assign raw_set = raw_select[8:0];
  assign raw_way = raw_select[12:9];
  assign tbl_write = write_core;
  assign tbl_addr = addr_core;
  assign tbl_wdata = wdata_core;

  // Counters, in register order from HEADERS
  // Events are registered first, because several come straight from state-machine logic in
  // the flow table and would otherwise run into the adders in the same cycle.
  assign events = {ev_bad_cmd,
                   ev_aged_out,
                   2'b00,
                   ev_delete_miss,
                   ev_delete,
                   ev_insert_fail,
                   ev_update,
                   ev_insert,
                   ev_wb_dropped,
                   ev_wb_written,
                   ev_malformed,
                   ev_unsupported,
                   ev_miss_drop,
                   ev_miss,
                   ev_hit,
                   ev_header};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ecc_corr_q <= 3'd0;
      ecc_uncorr_q <= 3'd0;
    end else begin
      ecc_corr_q <= ev_ecc_corr;
      ecc_uncorr_q <= ev_ecc_uncorr;
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_increment
    if (c == 13) begin : g_corrected
      assign increments[c] = ecc_corr_q;
    end else if (c == 14) begin : g_uncorrected
      assign increments[c] = ecc_uncorr_q;
    end else begin : g_event
      logic event_q;
      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          event_q <= 1'b0;
        end else begin
          event_q <= events[c];
        end
      end
      assign increments[c] = {2'd0, event_q};
    end
  end

  // Each counter adds in two halves, the carry out of the low half reaching the high half one
  // cycle later, so neither add spans 32 bits. Reads add the carry back in.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < COUNTERS; c++) begin
        count_low[c] <= 16'd0;
        count_high[c] <= 16'd0;
        count_carry[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        {count_carry[c], count_low[c]} <= {1'b0, count_low[c]} + {14'd0, increments[c]};
        count_high[c] <= count_high[c] + {15'd0, count_carry[c]};
      end
    end
  end

endmodule
