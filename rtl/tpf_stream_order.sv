// Recency order of the stream entries. Every use makes an entry the newest, and the oldest
// entry of any mask is found from one pairwise age matrix, of which only the upper half is
// stored.
module tpf_stream_order #(
  parameter int ENTRIES = 16
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               use_valid,
  input  logic [ENTRIES-1:0] use_entry,
  input  logic [ENTRIES-1:0] mask_all,
  input  logic [ENTRIES-1:0] mask_active,
  output logic [ENTRIES-1:0] oldest_all,
  output logic [ENTRIES-1:0] oldest_active
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // bit of the pair i < j, row by row
  function automatic int pair(int i, int j);
    return i * ENTRIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // earlier[pair(i, j)]: entry i was used before entry j
  logic [PAIRS-1:0]                earlier;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  always_ff @(posedge clk) begin
    if (rst) begin
      earlier <= '0;
    end else if (use_valid) begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          if (use_entry[i]) begin
            earlier[pair(i, j)] <= 1'b0;
          end else if (use_entry[j]) begin
            earlier[pair(i, j)] <= 1'b1;
          end
        end
      end
    end
  end

  // full matrix
  always_comb begin
    older = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = earlier[pair(i, j)];
        end else if (i > j) begin
          older[i][j] = ~earlier[pair(j, i)];
        end
      end
    end
  end

  // oldest of each mask
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_all[i] = mask_all[i];
      oldest_active[i] = mask_active[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i) begin
          oldest_all[i] = oldest_all[i] & (~mask_all[j] | older[i][j]);
          oldest_active[i] = oldest_active[i] & (~mask_active[j] | older[i][j]);
        end
      end
    end
  end

endmodule
