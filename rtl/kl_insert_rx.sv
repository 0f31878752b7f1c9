// Insert port and insert engine. Commands taken on the east port wait in a 64-entry
// queue macro. The engine takes register commands first, then queued ones, one at a
// time: it hashes the key, encodes the new entry, reads the set under its lock and
// writes the chosen way, or nothing when the set is full or the key is missing. Ways
// handed over by hits before the decision are then written back, active, under the
// same lock, with the words that came with the hand-over.

module kl_insert_rx
  import kl_pkg::*;
#(
  parameter int WAYS = 6
) (
  input  logic                   clk,
  input  logic                   port_rst_n,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic                   clearing,

  // east port
  input  logic                   ins_valid,
  output logic                   ins_ready,
  input  logic [INS_W-1:0]       ins_data,
  output logic [INS_LEVEL_W-1:0] ins_level,

  // register commands
  input  logic                   cmd_valid,
  input  logic [INS_CMD_W-1:0]   cmd_op,
  input  logic [KEY_W-1:0]       cmd_key,
  input  logic [APP_W-1:0]       cmd_app,
  input  logic [INJECT_W-1:0]    cmd_inject,
  output logic                   cmd_done,
  output logic [STATUS_W-1:0]    cmd_status,
  output logic [WAY_W-1:0]       cmd_way,

  // slot arbiter
  output logic                   rd_req,
  output logic                   wr_req,
  output logic                   lock,
  output logic [SET_W-1:0]       set,
  output logic [WAYS-1:0]        way,
  output logic [KEY_W-1:0]       key,
  output logic [ENTRY_W-1:0]     wdata,
  input  logic                   rd_grant,
  input  logic                   wr_grant,
  output logic                   wr_keep,
  output logic                   handover_open,
  input  logic [WAYS-1:0]        handover_form,
  input  logic [WAYS-1:0]        handover_buffer,
  input  logic [ENTRY_W-1:0]     form_word,
  input  logic [ENTRY_W-1:0]     buffer_word,
  input  logic                   result,
  input  logic [WAYS-1:0]        result_match,
  input  logic [WAYS-1:0]        result_valid,
  input  logic [WAYS-1:0]        result_active,
  input  logic [WAYS-1:0]        result_uncorrectable,

  output logic                   ev_insert,
  output logic                   ev_update,
  output logic                   ev_insert_fail,
  output logic                   ev_delete,
  output logic                   ev_delete_miss,
  output logic                   ev_bad_cmd
);

  localparam int CMD_BITS = INS_KEY_LSB + KEY_W;
  localparam int QUEUE_ADDR_W = 6;
  localparam int KEEPS = 3;

  typedef enum logic [2:0] {
    IDLE,
    POP,
    LOAD,
    PREP,
    READ,
    DECIDE,
    WRITE
  } state_t;

  state_t                  state_q;

  logic                    take;
  logic                    port_valid_q;
  logic                    port_ready_q;
  logic [CMD_BITS-1:0]     port_data_q;
  logic [QUEUE_ADDR_W-1:0] write_ptr_q;
  logic [QUEUE_ADDR_W-1:0] read_ptr_q;
  logic [INS_LEVEL_W-1:0]  count_q;
  logic                    pop_d;
  logic                    mem_read;
  logic                    mem_write;
  logic [INS_LEVEL_W-1:0]  count_d;
  logic                    ready_d;
  logic [INS_W-1:0]        queue_rdata;

  logic                    pend_q;
  logic [INS_CMD_W-1:0]    pend_op_q;
  logic [KEY_W-1:0]        pend_key_q;
  logic [APP_W-1:0]        pend_app_q;

  logic [INS_CMD_W-1:0]    work_op_q;
  logic [APP_W-1:0]        work_app_q;
  logic                    work_register_q;
  logic                    rd_req_q;
  logic                    wr_req_q;
  logic                    lock_q;
  logic [WAYS-1:0]         handed_q;
  logic [WAYS-1:0]         way_q;
  logic                    wr_keep_q;
  logic [WAYS-1:0]         keep_way_q  [KEEPS];
  logic [ENTRY_W-1:0]      keep_word_q [KEEPS];
  logic [KEEPS-1:0]        keep_pending_q;
  logic                    done_q;
  logic [STATUS_W-1:0]     status_q;
  logic [WAY_W-1:0]        status_way_q;

  logic [ENTRY_W-1:0]      new_word;
  logic [ENTRY_W-1:0]      inject_flip;
  logic [ENTRY_W-1:0]      inject_flip_q;
  logic                    bad_command;
  logic                    is_delete;
  logic                    decide;
  logic [WAYS-1:0]         invalid;
  logic [WAYS-1:0]         idle;
  logic [WAYS-1:0]         match_first;
  logic [WAYS-1:0]         invalid_first;
  logic [WAYS-1:0]         idle_first;
  logic [WAYS-1:0]         chosen;
  logic [WAY_W-1:0]        chosen_index;
  logic                    found;
  logic                    collect;
  logic [WAYS-1:0]         new_buffer;
  logic [WAYS-1:0]         new_form;
  logic                    form_to_second;
  logic [WAYS-1:0]         replaced;
  logic [KEEPS-1:0]        keep_left;
  logic [KEEPS-1:0]        keep_next;
  logic [WAYS-1:0]         keep_next_way;
  logic [ENTRY_W-1:0]      keep_next_word;
  logic                    keep_load;
  logic [SET_W-1:0]        key_set;

  function automatic logic [WAYS-1:0] lowest(input logic [WAYS-1:0] mask);
    logic [WAYS-1:0] first;
    first = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (mask[w]) begin
        first = '0;
        first[w] = 1'b1;
      end
    end
    return first;
  endfunction

  // east port registers
  // The capture registers load every cycle and the command is qualified a cycle later by the
  // copy of ins_ready, so that no logic stands between the 518 ps input delay and a register.
  assign take = port_valid_q & port_ready_q;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ins_ready <= 1'b0;
    end else begin
      ins_ready <= ready_d;
    end
  end

  always_ff @(posedge clk) begin
    port_valid_q <= ins_valid;
    port_data_q <= ins_data[CMD_BITS-1:0];
  end

  // queue macro, one access a cycle
  // A taken command is written in the next cycle, ahead of a pop, which then waits a cycle.
  assign mem_write = take;
  assign mem_read = (state_q == POP) & ~take;

  kl_sram_64x256 u_sram_queue (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem_read | mem_write),
    .we      (mem_write),
    .addr    (mem_read ? read_ptr_q : write_ptr_q),
    .wdata   ({{(INS_W-CMD_BITS){1'b0}}, port_data_q}),
    .rdata   (queue_rdata)
  );

  // A command taken while ins_ready is high now reaches the queue next cycle, so room is kept
  // for it before ins_ready is raised again.
  assign pop_d = (state_q == IDLE) & ~clearing & ~pend_q & (count_q != '0);
  assign count_d = count_q + INS_LEVEL_W'(mem_write) - INS_LEVEL_W'(mem_read);
  assign ready_d = core_rst_n & ~clearing & ((count_d + INS_LEVEL_W'(ins_ready)) < INS_LEVEL_W'(INS_QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_ready_q <= 1'b0;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      port_ready_q <= ins_ready;
      write_ptr_q <= write_ptr_q + QUEUE_ADDR_W'(mem_write);
      read_ptr_q <= read_ptr_q + QUEUE_ADDR_W'(mem_read);
      count_q <= count_d;
    end
  end

  assign ins_level = count_q + INS_LEVEL_W'(take);

  // register command, one outstanding
  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      pend_op_q <= cmd_op;
      pend_key_q <= cmd_key;
      pend_app_q <= cmd_app;
    end
  end

  // new entry and test flips
  kl_secded_enc u_enc (
    .data ({{(ENTRY_DATA_W-ENT_KEY_LSB-KEY_W){1'b0}}, key, work_app_q, 1'b1, 1'b1}),
    .word (new_word)
  );

  always_comb begin
    inject_flip = '0;
    inject_flip[cmd_inject[INJECT_A_LSB +: 8]] = cmd_inject[INJECT_A_EN_BIT];
    inject_flip[cmd_inject[INJECT_A_EN_BIT+1 +: 8]] = inject_flip[cmd_inject[INJECT_A_EN_BIT+1 +: 8]] ^ cmd_inject[INJECT_W-1];
  end

  // The 256-way decode of the flip positions is registered, so that only an XOR stands between it
  // and the write word at the decision. A register write takes several core cycles to cross, so
  // the one-cycle lag never splits ECC_INJECT from the command that it belongs to.
  always_ff @(posedge clk) begin
    inject_flip_q <= inject_flip;
  end

  assign bad_command = work_op_q[1];
  assign is_delete = work_op_q == CMD_DELETE;

  // way choice
  assign decide = (state_q == DECIDE) & result;
  assign invalid = ~result_valid | result_uncorrectable;
  // Hand-overs arrive only in slot A cycles and the decision falls in slot B, so
  // the register already holds every hand-over that counts.
  assign idle = result_valid & ~result_active & ~result_uncorrectable & ~handed_q;
  assign match_first = lowest(result_match);
  assign invalid_first = lowest(invalid);
  assign idle_first = lowest(idle);

  always_comb begin
    if (is_delete) begin
      chosen = match_first;
    end else if (|result_match) begin
      chosen = match_first;
    end else if (|invalid) begin
      chosen = invalid_first;
    end else begin
      chosen = idle_first;
    end
  end

  assign found = |chosen;

  always_comb begin
    chosen_index = '0;
    for (int w = 0; w < WAYS; w++) begin
      chosen_index = chosen_index | (WAY_W'(w) & {WAY_W{chosen[w]}});
    end
  end

  // Hand-overs before the decision: the buffered write-back in slot 0, hits in
  // slots 1 and 2. A way handed twice is kept once.
  assign collect = (state_q == DECIDE) & ~result;
  assign new_buffer = handover_buffer & ~handed_q;
  assign new_form = handover_form & ~handed_q & ~handover_buffer;
  assign form_to_second = keep_pending_q[1];

  always_ff @(posedge clk) begin
    if (collect && new_buffer != '0) begin
      keep_way_q[0] <= new_buffer;
      keep_word_q[0] <= buffer_word;
    end
    if (collect && new_form != '0 && !form_to_second) begin
      keep_way_q[1] <= new_form;
      keep_word_q[1] <= form_word;
    end
    if (collect && new_form != '0 && form_to_second) begin
      keep_way_q[2] <= new_form;
      keep_word_q[2] <= form_word;
    end
  end

  // kept ways still to write after the decision, lowest slot first
  assign replaced = chosen & {WAYS{found}};

  always_comb begin
    for (int k = 0; k < KEEPS; k++) begin
      keep_left[k] = keep_pending_q[k] & ((keep_way_q[k] & ~replaced) != '0);
    end
  end

  always_comb begin
    logic [KEEPS-1:0] source;
    source = (state_q == DECIDE) ? keep_left : keep_pending_q;
    keep_next = '0;
    for (int k = KEEPS - 1; k >= 0; k--) begin
      if (source[k]) begin
        keep_next = '0;
        keep_next[k] = 1'b1;
      end
    end
    keep_next_way = '0;
    keep_next_word = '0;
    for (int k = 0; k < KEEPS; k++) begin
      keep_next_way = keep_next_way | (keep_way_q[k] & {WAYS{keep_next[k]}});
      keep_next_word = keep_next_word | (keep_word_q[k] & {ENTRY_W{keep_next[k]}});
    end
  end

  assign ev_update = decide & ~is_delete & (|result_match);
  assign ev_insert = decide & ~is_delete & ~(|result_match) & found;
  assign ev_insert_fail = decide & ~is_delete & ~found;
  assign ev_delete = decide & is_delete & found;
  assign ev_delete_miss = decide & is_delete & ~found;
  assign ev_bad_cmd = (state_q == PREP) & bad_command;

  // engine
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state_q <= IDLE;
      pend_q <= 1'b0;
      rd_req_q <= 1'b0;
      wr_req_q <= 1'b0;
      lock_q <= 1'b0;
      wr_keep_q <= 1'b0;
      keep_pending_q <= '0;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (cmd_valid) begin
        pend_q <= 1'b1;
      end
      case (state_q)
        IDLE: begin
          if (!clearing && pend_q) begin
            pend_q <= 1'b0;
            state_q <= PREP;
          end else if (pop_d) begin
            state_q <= POP;
          end
        end
        POP: begin
          if (mem_read) begin
            state_q <= LOAD;
          end
        end
        LOAD: begin
          state_q <= PREP;
        end
        PREP: begin
          if (bad_command) begin
            done_q <= work_register_q;
            state_q <= IDLE;
          end else begin
            rd_req_q <= 1'b1;
            state_q <= READ;
          end
        end
        READ: begin
          if (rd_grant) begin
            rd_req_q <= 1'b0;
            lock_q <= 1'b1;
            keep_pending_q <= '0;
            state_q <= DECIDE;
          end
        end
        DECIDE: begin
          if (collect) begin
            keep_pending_q[0] <= keep_pending_q[0] | (new_buffer != '0);
            keep_pending_q[1] <= keep_pending_q[1] | (new_form != '0);
            keep_pending_q[2] <= keep_pending_q[2] | (new_form != '0 && form_to_second);
          end
          if (result) begin
            if (found) begin
              wr_req_q <= 1'b1;
              wr_keep_q <= 1'b0;
              keep_pending_q <= keep_left;
              state_q <= WRITE;
            end else if (keep_left != '0) begin
              wr_req_q <= 1'b1;
              wr_keep_q <= 1'b1;
              keep_pending_q <= keep_left & ~keep_next;
              state_q <= WRITE;
            end else begin
              lock_q <= 1'b0;
              done_q <= work_register_q;
              state_q <= IDLE;
            end
          end
        end
        WRITE: begin
          if (wr_grant) begin
            if (keep_pending_q != '0) begin
              wr_keep_q <= 1'b1;
              keep_pending_q <= keep_pending_q & ~keep_next;
            end else begin
              wr_req_q <= 1'b0;
              wr_keep_q <= 1'b0;
              lock_q <= 1'b0;
              done_q <= work_register_q;
              state_q <= IDLE;
            end
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // command registers of the engine
  always_ff @(posedge clk) begin
    if (state_q == IDLE && !clearing && pend_q) begin
      work_op_q <= pend_op_q;
      key <= pend_key_q;
      work_app_q <= pend_app_q;
      work_register_q <= 1'b1;
    end else if (state_q == LOAD) begin
      work_op_q <= queue_rdata[INS_CMD_LSB +: INS_CMD_W];
      key <= queue_rdata[INS_KEY_LSB +: KEY_W];
      work_app_q <= queue_rdata[INS_APP_LSB +: APP_W];
      work_register_q <= 1'b0;
    end
  end

  // write data and way: the command's own word first, then the kept words
  assign keep_load = (decide & ~found & (keep_left != '0)) | ((state_q == WRITE) & wr_grant & (keep_pending_q != '0));

  // The hash is written as one balanced XOR per set bit, because the serial CRC
  // loop is built as a long chain.
  for (genvar i = 0; i < SET_W; i++) begin : g_hash
    localparam logic [KEY_W-1:0] MASK = set_hash_mask(i);
    assign key_set[i] = ^(key & MASK);
  end

  // ECC_INJECT is sampled in the cycle before the decision, for queued and register
  // commands alike, and the register port clears its enables on the decision
  // (ev_insert, ev_update, ev_delete). A command that writes nothing leaves it set.
  always_ff @(posedge clk) begin
    if (state_q == PREP) begin
      set <= key_set;
      wdata <= is_delete ? '0 : new_word;
    end else if (decide && found) begin
      wdata <= wdata ^ inject_flip_q;
    end else if (keep_load) begin
      wdata <= keep_next_word;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == READ && rd_grant) begin
      handed_q <= '0;
    end else begin
      handed_q <= handed_q | handover_form | handover_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (decide && found) begin
      way_q <= chosen;
    end else if (keep_load) begin
      way_q <= keep_next_way;
    end
  end

  // KEY_STATUS of register commands only
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_q <= ST_NONE;
      status_way_q <= '0;
    end else if (work_register_q && state_q == PREP && bad_command) begin
      status_q <= ST_BAD_COMMAND;
      status_way_q <= '0;
    end else if (work_register_q && decide) begin
      status_way_q <= chosen_index;
      if (is_delete) begin
        status_q <= found ? ST_DELETED : ST_NOT_FOUND;
      end else if (|result_match) begin
        status_q <= ST_UPDATED;
      end else begin
        status_q <= found ? ST_INSERTED : ST_SET_FULL;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && !collect) begin
      assert ((handover_form | handover_buffer) == '0);
    end
    if (core_rst_n && collect && new_form != '0) begin
      assert (!keep_pending_q[2]);
    end
  end

  assign rd_req = rd_req_q;
  assign wr_req = wr_req_q;
  assign wr_keep = wr_keep_q;
  assign handover_open = collect;
  assign lock = lock_q;
  assign way = way_q;
  assign cmd_done = done_q;
  assign cmd_status = status_q;
  assign cmd_way = status_way_q;

endmodule
