// Flow-table slot arbiter. Cycles alternate between slot A, which carries the lookups,
// and slot B, which goes to one of insert engine, aging, raw read and write-back, in
// that order. The slot B owner, set, enables and write select are chosen in the slot A
// cycle before and registered, so the macro pins see only a final mux. Every read is
// followed down the pipeline with its set and the ways that engine writes have since
// taken in it, so a write-back is formed only for a way not written after its read.
// Hits on a locked set are handed to the lock holder or wait in the buffer until the
// lock is released. After reset all macros are cleared in 256 cycles.

module kl_slot_arbiter
  import kl_pkg::*;
#(
  parameter int WAYS = 6
) (
  input  logic                    clk,
  input  logic                    core_rst_n,
  output logic                    clearing,

  // lookups
  input  logic                    lk_valid,
  input  logic                    lk_lookup,
  input  logic [SET_W-1:0]        lk_set,
  input  logic [KEY_W-1:0]        lk_key,
  input  logic [TAG_W-1:0]        lk_tag,
  input  logic [LEN_W-1:0]        lk_len,

  output logic                    rsp_valid,
  output logic                    rsp_lookup,
  output logic [TAG_W-1:0]        rsp_tag,
  output logic [KEY_W-1:0]        rsp_key,
  output logic [SET_W-1:0]        rsp_set,
  output logic [LEN_W-1:0]        rsp_len,

  // insert engine
  input  logic                    ins_rd_req,
  input  logic                    ins_wr_req,
  input  logic                    ins_lock,
  input  logic [SET_W-1:0]        ins_set,
  input  logic [WAYS-1:0]         ins_way,
  input  logic [KEY_W-1:0]        ins_key,
  input  logic [ENTRY_W-1:0]      ins_wdata,
  output logic                    ins_rd_grant,
  output logic                    ins_wr_grant,
  input  logic                    ins_wr_keep,
  input  logic                    ins_handover_open,
  output logic [WAYS-1:0]         ins_handover_form,
  output logic [WAYS-1:0]         ins_handover_buffer,
  output logic [ENTRY_W-1:0]      wb_word,
  output logic                    ins_result,

  // aging
  input  logic                    age_rd_req,
  input  logic                    age_wr_req,
  input  logic                    age_lock,
  input  logic [SET_W-1:0]        age_set,
  input  logic [WAYS-1:0]         age_way,
  input  logic [ENTRY_W-1:0]      age_wdata,
  output logic                    age_rd_grant,
  output logic                    age_wr_grant,
  output logic [WAYS-1:0]         age_handover,
  output logic                    age_result,
  output logic [ENTRY_W-1:0]      renc_word,

  // raw read
  input  logic                    raw_valid,
  input  logic [SET_W-1:0]        raw_set,
  input  logic [3:0]              raw_way,
  output logic                    raw_done,

  // read pipeline
  output logic                    correct,
  output logic [KEY_W-1:0]        compare_key,
  output logic                    hs_lookup,
  output logic                    hs_use_match,
  output logic [WAYS-1:0]         hs_select_way,
  input  logic                    hs_hit,
  input  logic [WAY_W-1:0]        hs_way,
  input  logic [ENTRY_W-1:0]      hs_entry,

  // macro pins
  output logic [DEPTH_ADDR_W-1:0] mem_addr,
  output logic [ENTRY_W-1:0]      mem_wdata,
  output logic [WAYS-1:0]         mem_ce_d0,
  output logic [WAYS-1:0]         mem_ce_d1,
  output logic [WAYS-1:0]         mem_we,

  output logic                    ev_wb_written,
  output logic                    ev_wb_dropped
);

  localparam int STAGES = 4;

  logic                    slot_a_q;
  logic                    clearing_q;
  logic                    clearing_d;
  logic [DEPTH_ADDR_W-1:0] sweep_addr_q;

  logic                    entry_ptr_q;
  logic [KEY_W-1:0]        entry_key_q [2];
  logic [TAG_W-1:0]        entry_tag_q [2];
  logic [LEN_W-1:0]        entry_len_q [2];
  logic                    hold_q;
  logic                    hold_lookup_q;
  logic                    hold_ptr_q;
  logic [SET_W-1:0]        hold_set_q;

  logic                    raw_req_q;
  logic [SET_W-1:0]        raw_set_q;
  logic [WAYS-1:0]         raw_way_q;

  logic                    owner_ins_rd_q;
  logic                    owner_ins_wr_q;
  logic                    owner_age_rd_q;
  logic                    owner_age_wr_q;
  logic                    owner_raw_q;
  logic                    owner_wb_q;
  logic [SET_W-1:0]        slot_b_set_q;
  logic [WAYS-1:0]         slot_b_ce_d0_q;
  logic [WAYS-1:0]         slot_b_ce_d1_q;
  logic [WAYS-1:0]         slot_b_we_q;

  logic                    wb_valid_q;
  logic [SET_W-1:0]        wb_set_q;
  logic [WAYS-1:0]         wb_way_q;
  logic [ENTRY_W-1:0]      wb_data_q;

  logic                    stage_look_q   [1:STAGES];
  logic                    stage_read_q   [1:STAGES];
  logic                    stage_ins_q    [1:STAGES];
  logic                    stage_age_q    [1:STAGES];
  logic                    stage_raw_q    [1:STAGES];
  logic [WAYS-1:0]         stage_written_q [2:STAGES];
  logic [SET_W-1:0]        stage_set_q    [1:STAGES-1];
  logic                    stage_ptr_q    [1:STAGES-1];
  logic [WAYS-1:0]         stage_way_q    [1:STAGES-1];

  logic                    lookup_pins;
  logic                    lookup_go;
  logic                    lookup_read;
  logic [SET_W-1:0]        lookup_set;
  logic                    lookup_ptr;
  logic                    choose;
  logic                    ins_rd_ok;
  logic                    age_rd_ok;
  logic                    ins_any;
  logic                    age_any;
  logic                    age_wr_handed;
  logic                    choose_ins_rd;
  logic                    choose_ins_wr;
  logic                    choose_age_rd;
  logic                    choose_age_wr;
  logic                    choose_raw;
  logic                    choose_wb;
  logic [SET_W-1:0]        choose_set;
  logic [WAYS-1:0]         choose_ways;
  logic [WAYS-1:0]         choose_write;
  logic                    grant_ins_rd;
  logic                    grant_ins_wr;
  logic                    grant_age_rd;
  logic                    grant_age_wr;
  logic                    grant_raw;
  logic                    grant_wb;
  logic                    engine_write;
  logic [SET_W-1:0]        access_set;
  logic [WAYS-1:0]         raw_way_onehot;
  logic [WAYS-1:0]         form_way;
  logic                    form;
  logic                    form_ins;
  logic                    form_age;
  logic                    form_locked;
  logic                    buffer_ins;
  logic                    buffer_age;
  logic                    buffer_locked;
  logic                    wb_free_d;
  logic                    wb_cancel;
  logic                    wb_load;
  logic                    wb_leave;
  logic                    wb_valid_d;
  logic [SET_W-1:0]        wb_set_d;
  logic [WAYS-1:0]         wb_way_d;

  assign clearing = clearing_q;

  // slot phase and clearing sweep
  assign clearing_d = clearing_q & ~(&sweep_addr_q);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_a_q <= 1'b1;
      clearing_q <= 1'b1;
      sweep_addr_q <= '0;
    end else begin
      slot_a_q <= ~slot_a_q;
      clearing_q <= clearing_d;
      if (clearing_q) begin
        sweep_addr_q <= sweep_addr_q + 1'b1;
      end
    end
  end

  // lookup context, two entries since lookups are at least two cycles apart
  always_ff @(posedge clk) begin
    if (lk_valid) begin
      entry_key_q[entry_ptr_q] <= lk_key;
      entry_tag_q[entry_ptr_q] <= lk_tag;
      entry_len_q[entry_ptr_q] <= lk_len;
      hold_set_q <= lk_set;
      hold_lookup_q <= lk_lookup;
      hold_ptr_q <= entry_ptr_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_ptr_q <= 1'b0;
      hold_q <= 1'b0;
    end else begin
      entry_ptr_q <= entry_ptr_q ^ lk_valid;
      hold_q <= lk_valid & ~slot_a_q;
    end
  end

  // A lookup that arrives in slot B waits one cycle in the hold register. The pins
  // take the lookup without the sweep term, because the sweep overrides them anyway.
  assign lookup_pins = slot_a_q & (hold_q ? hold_lookup_q : lk_valid & lk_lookup);
  assign lookup_go = slot_a_q & ~clearing_q & (lk_valid | hold_q);
  assign lookup_read = lookup_go & (hold_q ? hold_lookup_q : lk_lookup);
  assign lookup_set = hold_q ? hold_set_q : lk_set;
  assign lookup_ptr = hold_q ? hold_ptr_q : entry_ptr_q;

  // raw read request
  always_comb begin
    raw_way_onehot = '0;
    for (int w = 0; w < WAYS; w++) begin
      raw_way_onehot[w] = raw_way == 4'(w);
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      raw_set_q <= raw_set;
      raw_way_q <= raw_way_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      raw_req_q <= 1'b0;
    end else begin
      raw_req_q <= raw_valid | (raw_req_q & ~grant_raw);
    end
  end

  // Slot B owner, chosen in the slot A cycle before from registered requests. Locks
  // are taken and released only in slot B, so the lock checks here see every lock
  // held in the slot they choose for. A read blocked by the other engine's lock does
  // not take the slot. An aging write whose way is handed over in this very cycle is
  // not granted and the slot stays empty, because aging has not yet seen the hand-over.
  // The write-back buffer is never granted a write to a locked set.
  assign choose = slot_a_q & ~clearing_d;
  assign ins_rd_ok = ins_rd_req & ~(age_lock & (age_set == ins_set));
  assign age_rd_ok = age_rd_req & ~(ins_lock & (ins_set == age_set));
  assign ins_any = ins_rd_ok | ins_wr_req;
  assign age_any = age_rd_ok | age_wr_req;
  assign age_wr_handed = |(age_handover & age_way);
  assign choose_ins_rd = choose & ins_rd_ok;
  assign choose_ins_wr = choose & ins_wr_req;
  assign choose_age_rd = choose & ~ins_any & age_rd_ok;
  assign choose_age_wr = choose & ~ins_any & age_wr_req & ~age_wr_handed;
  assign choose_raw = choose & ~ins_any & ~age_any & raw_req_q;
  assign choose_wb = choose & ~ins_any & ~age_any & ~raw_req_q & wb_valid_d & wb_free_d;

  assign choose_set = ({SET_W{choose_ins_rd | choose_ins_wr}} & ins_set)
                    | ({SET_W{choose_age_rd | choose_age_wr}} & age_set)
                    | ({SET_W{choose_raw}} & raw_set_q)
                    | ({SET_W{choose_wb}} & wb_set_d);

  assign choose_write = ({WAYS{choose_ins_wr}} & ins_way)
                      | ({WAYS{choose_age_wr}} & age_way)
                      | ({WAYS{choose_wb}} & wb_way_d);

  assign choose_ways = {WAYS{choose_ins_rd | choose_age_rd}}
                     | ({WAYS{choose_raw}} & raw_way_q)
                     | choose_write;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      owner_ins_rd_q <= 1'b0;
      owner_ins_wr_q <= 1'b0;
      owner_age_rd_q <= 1'b0;
      owner_age_wr_q <= 1'b0;
      owner_raw_q <= 1'b0;
      owner_wb_q <= 1'b0;
      slot_b_ce_d0_q <= '0;
      slot_b_ce_d1_q <= '0;
      slot_b_we_q <= '0;
    end else begin
      owner_ins_rd_q <= choose_ins_rd;
      owner_ins_wr_q <= choose_ins_wr;
      owner_age_rd_q <= choose_age_rd;
      owner_age_wr_q <= choose_age_wr;
      owner_raw_q <= choose_raw;
      owner_wb_q <= choose_wb;
      slot_b_ce_d0_q <= choose_ways & {WAYS{~choose_set[SET_W-1]}};
      slot_b_ce_d1_q <= choose_ways & {WAYS{choose_set[SET_W-1]}};
      slot_b_we_q <= choose_write;
    end
  end

  always_ff @(posedge clk) begin
    slot_b_set_q <= choose_set;
  end

  assign grant_ins_rd = owner_ins_rd_q;
  assign grant_ins_wr = owner_ins_wr_q;
  assign grant_age_rd = owner_age_rd_q;
  assign grant_age_wr = owner_age_wr_q;
  assign grant_raw = owner_raw_q;
  assign grant_wb = owner_wb_q;
  assign engine_write = owner_ins_wr_q | owner_age_wr_q;

  assign ins_rd_grant = grant_ins_rd;
  assign ins_wr_grant = grant_ins_wr;
  assign age_rd_grant = grant_age_rd;
  assign age_wr_grant = grant_age_wr;

  // macro pins
  assign access_set = slot_a_q ? lookup_set : slot_b_set_q;

  assign mem_addr = clearing_q ? sweep_addr_q : access_set[DEPTH_ADDR_W-1:0];
  assign mem_ce_d0 = {WAYS{clearing_q}} | (slot_a_q ? {WAYS{lookup_pins & ~lookup_set[SET_W-1]}} : slot_b_ce_d0_q);
  assign mem_ce_d1 = {WAYS{clearing_q}} | (slot_a_q ? {WAYS{lookup_pins & lookup_set[SET_W-1]}} : slot_b_ce_d1_q);
  assign mem_we = {WAYS{clearing_q}} | slot_b_we_q;

  // No owner is chosen during the sweep, so the write data are zero then.
  assign mem_wdata = ({ENTRY_W{owner_ins_wr_q}} & ins_wdata)
                   | ({ENTRY_W{owner_age_wr_q}} & age_wdata)
                   | ({ENTRY_W{owner_wb_q}} & wb_data_q);

  // read descriptors, one stage per cycle behind the macro pins
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int s = 1; s <= STAGES; s++) begin
        stage_look_q[s] <= 1'b0;
        stage_read_q[s] <= 1'b0;
        stage_ins_q[s] <= 1'b0;
        stage_age_q[s] <= 1'b0;
        stage_raw_q[s] <= 1'b0;
      end
      for (int s = 2; s <= STAGES; s++) begin
        stage_written_q[s] <= '0;
      end
    end else begin
      stage_look_q[1] <= lookup_go;
      stage_read_q[1] <= lookup_read;
      stage_ins_q[1] <= grant_ins_rd;
      stage_age_q[1] <= grant_age_rd;
      stage_raw_q[1] <= grant_raw;
      stage_written_q[2] <= {WAYS{engine_write & (stage_set_q[1] == slot_b_set_q)}} & slot_b_we_q;
      for (int s = 2; s <= STAGES; s++) begin
        stage_look_q[s] <= stage_look_q[s-1];
        stage_read_q[s] <= stage_read_q[s-1];
        stage_ins_q[s] <= stage_ins_q[s-1];
        stage_age_q[s] <= stage_age_q[s-1];
        stage_raw_q[s] <= stage_raw_q[s-1];
      end
      for (int s = 3; s <= STAGES; s++) begin
        stage_written_q[s] <= stage_written_q[s-1] | ({WAYS{engine_write & (stage_set_q[s-1] == slot_b_set_q)}} & slot_b_we_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_set_q[1] <= access_set;
    stage_ptr_q[1] <= lookup_ptr;
    stage_way_q[1] <= ({WAYS{grant_age_rd}} & age_way) | ({WAYS{grant_raw}} & raw_way_q);
    for (int s = 2; s < STAGES; s++) begin
      stage_set_q[s] <= stage_set_q[s-1];
      stage_ptr_q[s] <= stage_ptr_q[s-1];
      stage_way_q[s] <= stage_way_q[s-1];
    end
  end

  // decode, compare and select controls
  assign correct = ~stage_raw_q[2];

  always_ff @(posedge clk) begin
    compare_key <= stage_ins_q[2] ? ins_key : entry_key_q[stage_ptr_q[2]];
  end

  assign hs_lookup = stage_read_q[3];
  assign hs_use_match = stage_read_q[3] | stage_ins_q[3];
  assign hs_select_way = stage_way_q[3];

  // response context
  always_ff @(posedge clk) begin
    rsp_tag <= entry_tag_q[stage_ptr_q[3]];
    rsp_key <= entry_key_q[stage_ptr_q[3]];
    rsp_len <= entry_len_q[stage_ptr_q[3]];
    rsp_set <= stage_set_q[3];
  end

  assign rsp_valid = stage_look_q[STAGES];
  assign rsp_lookup = stage_read_q[STAGES];
  assign ins_result = stage_ins_q[STAGES];
  assign age_result = stage_age_q[STAGES];
  assign raw_done = stage_raw_q[STAGES];

  // Re-encode the selected entry with its activity bit set for a write-back,
  // or clear for aging.
  kl_secded_enc u_renc (
    .data ({hs_entry[ENTRY_DATA_W-1:ENT_ACTIVE_BIT+1], stage_read_q[STAGES], hs_entry[ENT_VALID_BIT]}),
    .word (renc_word)
  );

  // write-back forming, hand-over and buffer
  always_comb begin
    form_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      form_way[w] = hs_way == WAY_W'(w);
    end
  end

  assign form = stage_read_q[STAGES] & hs_hit & ~hs_entry[ENT_ACTIVE_BIT] & ~(|(stage_written_q[STAGES] & form_way));
  assign form_ins = ins_lock & (ins_set == rsp_set);
  assign form_age = age_lock & (age_set == rsp_set);
  assign form_locked = form_ins | form_age;
  assign buffer_ins = ins_lock & (ins_set == wb_set_q);
  assign buffer_age = age_lock & (age_set == wb_set_q);
  assign buffer_locked = buffer_ins | buffer_age;

  // The insert engine takes a hand-over, with its word, only until it decides. Aging
  // is told the way alone, and the write-back stays in the buffer until the lock is
  // released. Aging itself ignores a way that it has already written. A buffered
  // write-back under aging's lock is first seen in a slot A cycle, when it forms or
  // when the lock is taken, so aging is told in slot A only and decides in slot B
  // with no hand-over in flight.
  assign ins_handover_form = {WAYS{form & form_ins & ins_handover_open}} & form_way;
  assign ins_handover_buffer = {WAYS{wb_valid_q & buffer_ins & ins_handover_open}} & wb_way_q;
  assign age_handover = ({WAYS{form & form_age}} & form_way)
                      | ({WAYS{slot_a_q & wb_valid_q & buffer_age}} & wb_way_q);
  assign wb_word = wb_data_q;

  // Only an engine write to the same set and way cancels a waiting write-back. A
  // write-back sets only the activity bit of its own way, so it never makes another
  // one stale.
  assign wb_cancel = wb_valid_q & engine_write & (wb_set_q == slot_b_set_q) & (|(wb_way_q & slot_b_we_q));
  assign wb_load = form & ~(form_ins & ins_handover_open);
  assign wb_leave = grant_wb | (|ins_handover_buffer) | wb_cancel;
  assign wb_valid_d = wb_load | (wb_valid_q & ~wb_leave);
  assign wb_set_d = wb_load ? rsp_set : wb_set_q;
  assign wb_way_d = wb_load ? form_way : wb_way_q;
  assign wb_free_d = wb_load ? ~form_locked : ~buffer_locked;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wb_valid_q <= 1'b0;
    end else begin
      wb_valid_q <= wb_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_load) begin
      wb_set_q <= rsp_set;
      wb_way_q <= form_way;
      wb_data_q <= renc_word;
    end
  end

  assign ev_wb_written = grant_wb | (grant_ins_wr & ins_wr_keep);
  assign ev_wb_dropped = wb_load & wb_valid_q & ~wb_leave;

  // buffer and hand-over invariants
  always_ff @(posedge clk) begin
    if (core_rst_n && grant_wb) begin
      assert (!(ins_lock && ins_set == slot_b_set_q) && !(age_lock && age_set == slot_b_set_q));
    end
    if (core_rst_n && !slot_a_q) begin
      assert (!form && (age_handover | ins_handover_form | ins_handover_buffer) == '0);
    end
  end

endmodule
