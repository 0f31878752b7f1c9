// Per-header context, written at the lookup request and read once at the result

module kl_ctx_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                        clk,

  input  logic                        write_enable,
  input  logic [$clog2(DEPTH)-1:0]    write_index,
  input  logic [WIDTH-1:0]            write_data,

  input  logic [$clog2(DEPTH)-1:0]    read_index,
  output logic [WIDTH-1:0]            read_data
);

  logic [WIDTH-1:0]    entries [DEPTH];

  always_ff @(posedge clk) begin
    if (write_enable) begin
      entries[write_index] <= write_data;
    end
  end

  assign read_data = entries[read_index];

endmodule
