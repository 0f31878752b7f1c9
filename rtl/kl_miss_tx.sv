// East miss port: four-descriptor queue, drop count and sequence number
//
// The descriptor on the port is held in the port register itself, and up to three more wait
// in a small ring behind it, so the queue holds four. A miss that finds four held is dropped
// and counted, and every miss takes a sequence number whether it is kept or not. The port
// register is refilled in the cycle after a transfer, so descriptors leave at most one every
// two cycles, which is the most that lookups can produce.

module kl_miss_tx
  import kl_pkg::*;
(
  input  logic                clk,
  input  logic                port_rst_n,
  input  logic                core_rst_n,

  input  logic                rsp_valid,
  input  logic                rsp_lookup,
  input  logic                rsp_hit,
  input  logic [KEY_W-1:0]    rsp_key,
  input  logic [SET_W-1:0]    rsp_set,
  input  logic [LEN_W-1:0]    rsp_len,

  output logic                miss_valid,
  output logic [MISS_W-1:0]   miss_data,
  input  logic                miss_ready,

  output logic                ev_miss_drop
);

  localparam int DESC_W = 238;

  logic                in_valid;
  logic [KEY_W-1:0]    in_key;
  logic [SET_W-1:0]    in_set;
  logic [LEN_W-1:0]    in_len;
  logic [MISS_SEQ_W-1:0] sequence_count;
  logic [DESC_W-1:0]   in_desc;

  logic [DESC_W-1:0]   ring [3];
  logic [1:0]          ring_head;
  logic [1:0]          ring_tail;
  logic [1:0]          ring_count;
  logic                ring_empty;
  logic                full;
  logic                accept;
  logic                to_ring;
  logic                sent;
  logic                port_full;
  logic                port_full_next;
  logic                port_load;
  logic                refill;
  logic [DESC_W-1:0]   port_next;
  logic [DESC_W-1:0]   port_desc;

  function automatic logic [1:0] ring_step(input logic [1:0] index);
    ring_step = (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  // Miss input stage
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rsp_valid & rsp_lookup & ~rsp_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      in_key <= rsp_key;
      in_set <= rsp_set;
      in_len <= rsp_len;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sequence_count <= '0;
    end else if (in_valid) begin
      sequence_count <= sequence_count + 1'b1;
    end
  end

  assign in_desc = {in_len, sequence_count, 14'd0, in_set, in_key};

  // Queue control
  assign ring_empty = (ring_count == 2'd0);
  assign full = port_full & (ring_count == 2'd3);
  assign accept = in_valid & ~full;
  assign to_ring = accept & (port_full | ~ring_empty);

  assign port_load = ~port_full;
  assign refill = port_load & ~ring_empty;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ring_head <= 2'd0;
      ring_tail <= 2'd0;
      ring_count <= 2'd0;
    end else begin
      if (refill) begin
        ring_head <= ring_step(ring_head);
      end
      if (to_ring) begin
        ring_tail <= ring_step(ring_tail);
      end
      ring_count <= ring_count + {1'b0, to_ring} - {1'b0, refill};
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_ring
    always_ff @(posedge clk) begin
      if (to_ring & (ring_tail == 2'(e))) begin
        ring[e] <= in_desc;
      end
    end
  end

  assign ev_miss_drop = in_valid & full;

  // East port registers
  always_comb begin
    if (ring_empty) begin
      port_next = in_desc;
    end else if (ring_head == 2'd0) begin
      port_next = ring[0];
    end else if (ring_head == 2'd1) begin
      port_next = ring[1];
    end else begin
      port_next = ring[2];
    end
  end

  // miss_ready arrives 518 ps into the cycle and must be used in it to know whether the
  // descriptor went. Keep its logic to this gate and the next state of the two valid flops.
  assign sent = miss_valid & miss_ready;

  assign port_full_next = port_full ? ~sent : (~ring_empty | accept);

  // The queue logic reads port_full, a copy of miss_valid with the same reset, which keeps the
  // port register's load down to the pin and the one gate above.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      miss_valid <= 1'b0;
      port_full <= 1'b0;
    end else begin
      miss_valid <= port_full_next;
      port_full <= port_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_desc <= port_next;
    end
  end

  assign miss_data = {{(MISS_W-DESC_W){1'b0}}, port_desc};

endmodule
