// First-in first-out queue of chain table updates; the caller never pushes when full
module tpf_chain_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             full,
  output logic             ready,
  output logic [WIDTH-1:0] head
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [PTR_W-1:0]            read_ptr;
  logic [PTR_W-1:0]            write_ptr;
  logic [PTR_W:0]              count;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + PTR_W'(1);
      end
      if (pop) begin
        read_ptr <= read_ptr + PTR_W'(1);
      end
      count <= count + (PTR_W + 1)'(push) - (PTR_W + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_ptr] <= push_data;
    end
  end

  assign full = count == (PTR_W + 1)'(DEPTH);
  assign ready = count != '0;
  assign head = storage[read_ptr];

endmodule
