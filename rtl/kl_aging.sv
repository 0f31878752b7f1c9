// Aging engine. Once every AGE_INTERVAL cycles it reads the next set under its lock and
// decides for every way at once: an active entry gets its activity bit cleared, an idle
// or uncorrectable one is invalidated, and a way handed over by a hit is left alone. It
// then works through the chosen ways, lowest first. An invalidation writes zeros, and a
// clear reads the set again to take that way's corrected entry, re-encoded, and writes it.
// A way handed over before its write is granted is dropped from the visit. Each request
// is raised in the cycle of the decision or grant before it, so that the arbiter sees it
// in the slot A cycle in which it chooses the next slot B owner.

module kl_aging
  import kl_pkg::*;
#(
  parameter int WAYS = 6
) (
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      clearing,
  input  logic                      age_enable,
  input  logic [AGE_INTERVAL_W-1:0] age_interval,

  // slot arbiter
  output logic                      rd_req,
  output logic                      wr_req,
  output logic                      lock,
  output logic [SET_W-1:0]          set,
  output logic [WAYS-1:0]           way,
  output logic [ENTRY_W-1:0]        wdata,
  input  logic                      rd_grant,
  input  logic                      wr_grant,
  input  logic [WAYS-1:0]           handover,
  input  logic                      result,
  input  logic [WAYS-1:0]           result_valid,
  input  logic [WAYS-1:0]           result_active,
  input  logic [WAYS-1:0]           result_uncorrectable,
  input  logic [ENTRY_W-1:0]        result_word,

  output logic                      ev_aged_out
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DECIDE,
    REREAD,
    FETCH,
    WRITE
  } state_t;

  state_t                    state_q;
  logic [AGE_INTERVAL_W-1:0] timer_q;
  logic                      start;
  logic                      rd_req_q;
  logic                      wr_req_q;
  logic                      lock_q;
  logic [WAYS-1:0]           handed_q;
  logic [WAYS-1:0]           invalidate_q;
  logic [WAYS-1:0]           clear_q;
  logic [WAYS-1:0]           way_q;
  logic [WAYS-1:0]           kept;
  logic [WAYS-1:0]           invalidate;
  logic [WAYS-1:0]           clear;
  logic [WAYS-1:0]           invalidate_now;
  logic [WAYS-1:0]           pending;
  logic [WAYS-1:0]           next_way;
  logic [WAYS-1:0]           remaining;
  logic                      way_handed;
  logic                      way_done;
  logic                      step;

  // visit timer
  assign start = (state_q == IDLE) & age_enable & ~clearing & (timer_q >= age_interval);

  always_ff @(posedge clk) begin
    if (!core_rst_n || !age_enable) begin
      timer_q <= '0;
    end else if (start) begin
      timer_q <= AGE_INTERVAL_W'(1);
    end else if (~&timer_q) begin
      timer_q <= timer_q + 1'b1;
    end
  end

  // Hand-overs arrive only in slot A cycles and the decision falls in slot B, so
  // the register already holds every hand-over that counts.
  assign kept = handed_q;
  assign invalidate = (result_uncorrectable | (result_valid & ~result_active)) & ~kept;
  assign clear = result_valid & result_active & ~result_uncorrectable & ~kept;

  // A way handed over while its write waits is given up. The arbiter refuses the grant
  // in the cycle of the hand-over itself, and the request is dropped in the next.
  assign way_handed = |(handed_q & way_q);
  assign way_done = (state_q == WRITE) & (wr_grant | way_handed);

  // next way: from the decision, or what is left after a write
  assign remaining = (invalidate_q | clear_q) & ~way_q & ~handed_q;
  assign pending = (state_q == DECIDE) ? (invalidate | clear) : remaining;
  assign invalidate_now = (state_q == DECIDE) ? invalidate : invalidate_q;
  assign step = ((state_q == DECIDE) & result & (|(invalidate | clear)))
              | (way_done & (|remaining));

  always_comb begin
    next_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (pending[w]) begin
        next_way = '0;
        next_way[w] = 1'b1;
      end
    end
  end

  // AGED_OUT counts every invalidation, idle or uncorrectable
  assign ev_aged_out = (state_q == WRITE) & wr_grant & (|(invalidate_q & way_q));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state_q <= IDLE;
      rd_req_q <= 1'b0;
      wr_req_q <= 1'b0;
      lock_q <= 1'b0;
      set <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            rd_req_q <= 1'b1;
            state_q <= READ;
          end
        end
        READ: begin
          if (rd_grant) begin
            rd_req_q <= 1'b0;
            lock_q <= 1'b1;
            state_q <= DECIDE;
          end
        end
        DECIDE: begin
          if (result && !step) begin
            lock_q <= 1'b0;
            set <= set + 1'b1;
            state_q <= IDLE;
          end
        end
        REREAD: begin
          if (rd_grant) begin
            rd_req_q <= 1'b0;
            state_q <= FETCH;
          end
        end
        FETCH: begin
          if (result) begin
            wr_req_q <= 1'b1;
            state_q <= WRITE;
          end
        end
        WRITE: begin
          if (way_done) begin
            wr_req_q <= 1'b0;
            if (!step) begin
              lock_q <= 1'b0;
              set <= set + 1'b1;
              state_q <= IDLE;
            end
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
      if (step) begin
        if (|(invalidate_now & next_way)) begin
          wr_req_q <= 1'b1;
          state_q <= WRITE;
        end else begin
          rd_req_q <= 1'b1;
          state_q <= REREAD;
        end
      end
    end
  end

  // way masks of the visit
  always_ff @(posedge clk) begin
    if (state_q == DECIDE && result) begin
      invalidate_q <= invalidate;
      clear_q <= clear;
    end else if (way_done) begin
      invalidate_q <= invalidate_q & ~way_q;
      clear_q <= clear_q & ~way_q;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == READ) begin
      way_q <= '0;
    end else if (step) begin
      way_q <= next_way;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == READ && rd_grant) begin
      handed_q <= '0;
    end else begin
      handed_q <= handed_q | handover;
    end
  end

  // invalidations write zeros, clears write the re-read entry
  always_ff @(posedge clk) begin
    if (step) begin
      wdata <= '0;
    end else if (state_q == FETCH && result) begin
      wdata <= result_word;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && state_q == DECIDE && result) begin
      assert (handover == '0);
    end
    if (core_rst_n && wr_grant) begin
      assert (!way_handed);
    end
  end

  assign rd_req = rd_req_q;
  assign wr_req = wr_req_q & ~way_handed;
  assign lock = lock_q;
  assign way = way_q;

endmodule
