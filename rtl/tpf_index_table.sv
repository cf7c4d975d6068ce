// Index table. Four ways of 256 sets map the first line of every history word to the
// stream owner and word that recorded it. A lookup reads all four ways in cycle 1, and in
// cycle 2 the lowest way whose tag matches is registered as the trigger. An insert writes
// one way, picked by a counter that advances on every insert, in a cycle without a lookup,
// and an urgent insert takes the lookup's cycle, so that lookup is dropped and counted.
module tpf_index_table
  import tpf_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                sweep_active,
  input  logic [7:0]          sweep_row,

  // lookups from the front end's input register
  input  logic                lookup_valid,
  input  logic [LINE_W-1:0]   lookup_line,

  // inserts from the front end's insert queue
  input  logic                ins_valid,
  input  logic                ins_urgent,
  output logic                ins_ready,
  input  logic [LINE_W-1:0]   ins_line,
  input  logic [HASH_W-1:0]   ins_owner,
  input  logic [WORD_W-1:0]   ins_word,

  // triggers to the replay engine
  output logic                trig_valid,
  output logic [LINE_W-1:0]   trig_line,
  output logic [HASH_W-1:0]   trig_owner,
  output logic [WORD_W-1:0]   trig_word,

  // events
  output logic                ev_lookup_hits,
  output logic                ev_lookup_drops,
  output logic                ev_inserts
);

  localparam int WAYS = 4;

  function automatic logic [7:0] fold_set(input logic [LINE_W-1:0] line);
    return line[7:0] ^ line[15:8] ^ line[23:16] ^ line[31:24] ^ line[39:32];
  endfunction

  // access of this cycle
  logic busy;
  logic insert;
  logic lookup;
  logic drop;

  assign busy = rst | sweep_active;
  assign ins_ready = !busy && (!lookup_valid || ins_urgent);
  assign insert = ins_valid && ins_ready;
  assign lookup = lookup_valid && !busy && !insert;
  assign drop = lookup_valid && insert;

  // insert way
  logic [1:0] insert_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_way <= 2'd0;
    end else if (insert) begin
      insert_way <= insert_way + 2'd1;
    end
  end

  // macro ports
  logic [WAYS-1:0]        ram_ce;
  logic                   ram_we;
  logic [7:0]             ram_addr;
  logic [63:0]            ram_wdata;
  logic [WAYS-1:0][63:0]  ram_rdata;

  always_comb begin
    ram_ce = {WAYS{lookup}};
    ram_we = 1'b0;
    ram_addr = fold_set(lookup_line);
    ram_wdata = {1'b1, ins_line[39:8], ins_owner, ins_word, 6'd0};
    if (sweep_active) begin
      ram_ce = {WAYS{!rst}};
      ram_we = 1'b1;
      ram_addr = sweep_row;
      ram_wdata = '0;
    end else if (insert) begin
      ram_ce = WAYS'(1) << insert_way;
      ram_we = 1'b1;
      ram_addr = fold_set(ins_line);
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    tpf_sram_256x64 u_ram (
      .clk   (clk),
      .ce    (ram_ce[w]),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (ram_rdata[w])
    );
  end

  // compare stage
  logic              compare_valid;
  logic [LINE_W-1:0] compare_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      compare_line <= lookup_line;
    end
  end

  // Bits [5:0] of an entry are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WAYS-1:0][63:0] entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WAYS-1:0]       way_hit;
  logic                  hit;
  logic [HASH_W-1:0]     hit_owner;
  logic [WORD_W-1:0]     hit_word;

  assign entry = ram_rdata;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = entry[w][63] && (entry[w][62:31] == compare_line[39:8]);
    end
  end

  // lowest hitting way
  always_comb begin
    hit = 1'b0;
    hit_owner = entry[0][30:9];
    hit_word = entry[0][8:6];
    for (int w = 0; w < WAYS; w++) begin
      if (way_hit[w] && !hit) begin
        hit = 1'b1;
        hit_owner = entry[w][30:9];
        hit_word = entry[w][8:6];
      end
    end
  end

  // trigger register
  always_ff @(posedge clk) begin
    if (rst) begin
      trig_valid <= 1'b0;
    end else begin
      trig_valid <= compare_valid && hit;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      trig_line <= compare_line;
      trig_owner <= hit_owner;
      trig_word <= hit_word;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_lookup_drops <= 1'b0;
      ev_inserts <= 1'b0;
    end else begin
      ev_lookup_drops <= drop;
      ev_inserts <= insert;
    end
  end

  assign ev_lookup_hits = trig_valid;

endmodule
