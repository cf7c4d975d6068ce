// Log of the 8 latest chain hops, newest in entry 0. Feedback for a stream takes the newest
// valid hop whose successor is that stream and invalidates it, and the invalid entry keeps its
// place until newer hops push it out. A hop reported in the same cycle is logged after the
// search, so that feedback does not see it.
module tpf_chain_hop_log
  import tpf_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                clk,
  input  logic                rst,

  // hops from the replay contexts
  input  logic                hop_valid,
  input  logic [STREAM_W-1:0] hop_stream,
  input  logic [7:0]          hop_set,
  input  logic                hop_way,

  // search by successor stream
  input  logic                find_valid,
  input  logic [STREAM_W-1:0] find_stream,
  output logic                found,
  output logic [7:0]          found_set,
  output logic                found_way
);

  logic [DEPTH-1:0]                valid;
  logic [DEPTH-1:0][STREAM_W-1:0]  stream;
  logic [DEPTH-1:0][7:0]           set;
  logic [DEPTH-1:0]                way;

  // newest match
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] newest;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match[i] = find_valid && valid[i] && (stream[i] == find_stream);
    end
  end

  assign newest = match & (~match + DEPTH'(1));
  assign found = match != '0;

  always_comb begin
    found_set = '0;
    found_way = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      found_set = found_set | ({8{newest[i]}} & set[i]);
      found_way = found_way | (newest[i] & way[i]);
    end
  end

  // remove the match, then shift in a new hop
  logic [DEPTH-1:0] kept;

  assign kept = valid & ~newest;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (hop_valid) begin
      valid <= {kept[DEPTH-2:0], 1'b1};
    end else begin
      valid <= kept;
    end
  end

  always_ff @(posedge clk) begin
    if (hop_valid) begin
      stream <= {stream[DEPTH-2:0], hop_stream};
      set <= {set[DEPTH-2:0], hop_set};
      way <= {way[DEPTH-2:0], hop_way};
    end
  end

endmodule
