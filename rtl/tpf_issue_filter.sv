// Recent-prefetch filter: the last DEPTH line addresses sent, compared against a candidate
module tpf_issue_filter
  import tpf_pkg::*;
#(
  parameter int DEPTH = 40
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [LINE_W-1:0] check_line,
  output logic              hit,
  input  logic              write,
  input  logic [LINE_W-1:0] write_line
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0]             entry_valid;
  logic [DEPTH-1:0][LINE_W-1:0] entry_line;
  logic [PTR_W-1:0]             write_ptr;

  // compare
  logic [DEPTH-1:0] match;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      match[e] = entry_valid[e] && entry_line[e] == check_line;
    end
  end

  assign hit = match != '0;

  // oldest entry replaced
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      write_ptr <= '0;
    end else if (write) begin
      entry_valid[write_ptr] <= 1'b1;
      write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + PTR_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (write && write_ptr == PTR_W'(e)) begin
        entry_line[e] <= write_line;
      end
    end
  end

endmodule
