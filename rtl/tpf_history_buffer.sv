// History buffer: four single-port banks, where a write always takes its bank and each other
// bank serves the lowest-numbered reader that asks for it
module tpf_history_buffer
  import tpf_pkg::*;
#(
  parameter int READERS = 9
) (
  input  logic                             clk,
  input  logic                             sweep_active,
  input  logic [7:0]                       sweep_row,

  // history writer
  input  logic                             wr_valid,
  input  logic [STREAM_W-1:0]              wr_stream,
  input  logic [WORD_W-1:0]                wr_word,
  input  logic [127:0]                     wr_data,

  // readers, lowest index first
  input  logic [READERS-1:0]               rd_req,
  input  logic [READERS-1:0][STREAM_W-1:0] rd_stream,
  input  logic [READERS-1:0][WORD_W-1:0]   rd_word,
  output logic [READERS-1:0]               rd_gnt,
  output logic [3:0][127:0]                rd_data
);

  localparam logic [127:0] SWEPT_WORD = {1'b1, 127'd0};

  // write bank and row
  logic [1:0] wr_bank;
  logic [7:0] wr_row;

  assign wr_bank = wr_stream[1:0] + wr_word[1:0];
  assign wr_row = {wr_stream, wr_word[2]};

  // reader banks and rows
  logic [READERS-1:0][1:0] rd_bank;
  logic [READERS-1:0][7:0] rd_row;

  always_comb begin
    for (int i = 0; i < READERS; i++) begin
      rd_bank[i] = rd_stream[i][1:0] + rd_word[i][1:0];
      rd_row[i] = {rd_stream[i], rd_word[i][2]};
    end
  end

  // bank arbitration
  logic [3:0]              bank_write;
  logic [3:0][READERS-1:0] bank_ask;
  logic [3:0][READERS-1:0] bank_gnt;
  logic [3:0]              bank_read;
  logic [3:0][7:0]         bank_read_row;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = sweep_active || (wr_valid && wr_bank == 2'(b));
      for (int i = 0; i < READERS; i++) begin
        bank_ask[b][i] = rd_req[i] && rd_bank[i] == 2'(b);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < READERS; i++) begin
        bank_gnt[b][i] = bank_ask[b][i] && !bank_write[b];
        for (int j = 0; j < i; j++) begin
          if (bank_ask[b][j]) begin
            bank_gnt[b][i] = 1'b0;
          end
        end
      end
      bank_read[b] = |bank_gnt[b];
      bank_read_row[b] = '0;
      for (int i = 0; i < READERS; i++) begin
        bank_read_row[b] = bank_read_row[b] | ({8{bank_gnt[b][i]}} & rd_row[i]);
      end
    end
  end

  always_comb begin
    rd_gnt = '0;
    for (int b = 0; b < 4; b++) begin
      rd_gnt = rd_gnt | bank_gnt[b];
    end
  end

  // banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         ce;
    logic [7:0]   addr;
    logic [127:0] wdata;

    assign ce = bank_write[b] || bank_read[b];
    assign addr = sweep_active ? sweep_row : (bank_write[b] ? wr_row : bank_read_row[b]);
    assign wdata = sweep_active ? SWEPT_WORD : wr_data;

    tpf_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (bank_write[b]),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rd_data[b])
    );
  end

endmodule
