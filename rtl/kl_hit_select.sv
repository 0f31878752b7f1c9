// Way selection after the compare: hit, way, selected entry and per-way flags

module kl_hit_select
  import kl_pkg::*;
#(
  parameter int WAYS = 6
) (
  input  logic                    clk,

  input  logic [WAYS-1:0]         match,
  input  logic [WAYS-1:0]         single_error,
  input  logic [WAYS-1:0]         double_error,
  input  logic [WAYS*ENTRY_W-1:0] entries,

  input  logic                    lookup,
  input  logic                    use_match,
  input  logic [WAYS-1:0]         select_way,

  output logic                    hit_q,
  output logic [WAY_W-1:0]        way_q,
  output logic [ENTRY_W-1:0]      entry_q,
  output logic [WAYS-1:0]         match_q,
  output logic [WAYS-1:0]         valid_q,
  output logic [WAYS-1:0]         active_q,
  output logic [WAYS-1:0]         uncorrectable_q,
  output logic [WAY_W-1:0]        corrected_count_q,
  output logic [WAY_W-1:0]        uncorrectable_count_q
);

  logic [WAYS-1:0]    lowest_match;
  logic [WAYS-1:0]    select;
  logic [WAY_W-1:0]   way;
  logic [ENTRY_W-1:0] entry;
  logic [WAY_W-1:0]   corrected_count;
  logic [WAY_W-1:0]   uncorrectable_count;

  // lowest matching way
  always_comb begin
    lowest_match = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (match[w]) begin
        lowest_match = '0;
        lowest_match[w] = 1'b1;
      end
    end
  end

  assign select = (lowest_match & {WAYS{use_match}}) | select_way;

  // one-hot entry mux
  always_comb begin
    entry = '0;
    way = '0;
    for (int w = 0; w < WAYS; w++) begin
      entry = entry | (entries[w*ENTRY_W +: ENTRY_W] & {ENTRY_W{select[w]}});
      way = way | (WAY_W'(w) & {WAY_W{lowest_match[w] & use_match}});
    end
  end

  // error counts of a lookup
  always_comb begin
    corrected_count = '0;
    uncorrectable_count = '0;
    for (int w = 0; w < WAYS; w++) begin
      corrected_count = corrected_count + WAY_W'(single_error[w]);
      uncorrectable_count = uncorrectable_count + WAY_W'(double_error[w]);
    end
  end

  always_ff @(posedge clk) begin
    hit_q <= lookup & (|match);
    way_q <= way;
    entry_q <= entry;
    match_q <= match;
    uncorrectable_q <= double_error;
    corrected_count_q <= lookup ? corrected_count : '0;
    uncorrectable_count_q <= lookup ? uncorrectable_count : '0;
    for (int w = 0; w < WAYS; w++) begin
      valid_q[w] <= entries[w*ENTRY_W+ENT_VALID_BIT];
      active_q[w] <= entries[w*ENTRY_W+ENT_ACTIVE_BIT];
    end
  end

endmodule
