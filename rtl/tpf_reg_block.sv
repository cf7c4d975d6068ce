// Configuration registers and event counters behind the AHB bridge, on core_clk.
// When the synchronized req is high and the core domain is not busy, the access is done in
// that cycle and ack is raised with rdata and err, all held until req is seen low. core_busy is
// set through the core reset and the SRAM sweep, and no request is taken while it is set, so
// the bridge answers those accesses with ERROR itself.
module tpf_reg_block
  import tpf_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              sweep_active,
  input  logic [EVENTS-1:0] events,

  // register crossing
  input  logic              req,
  input  logic [11:0]       addr,
  input  logic              write,
  input  logic [31:0]       wdata,
  output logic              ack,
  output logic [31:0]       rdata,
  output logic              err,
  output logic              core_busy,

  // configuration
  output logic              cfg_enable,
  output logic              cfg_chain_enable,
  output logic [3:0]        cfg_degree,
  output logic [15:0]       cfg_quiet,
  output logic [15:0]       cfg_learn_window,
  output logic [15:0]       cfg_timeout,
  output logic [1:0]        cfg_conf_min
);

  localparam logic [31:0] ID_VALUE = 32'h5154_5046;

  // word offsets below 0x040
  localparam logic [2:0] CTRL          = 3'd0;
  localparam logic [2:0] DEGREE        = 3'd1;
  localparam logic [2:0] QUIET         = 3'd2;
  localparam logic [2:0] LEARN_WINDOW  = 3'd3;
  localparam logic [2:0] TIMEOUT       = 3'd4;
  localparam logic [2:0] CONF_MIN      = 3'd5;
  localparam logic [2:0] ID            = 3'd6;
  localparam logic [2:0] COUNTER_CLEAR = 3'd7;

  logic req_sync;

  tpf_sync2 u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // address decode
  logic access;
  logic offset_valid;
  logic counter_space;
  logic config_write;
  logic [EVENTS-1:0] clear;

  assign access = req_sync && !ack && !core_busy;
  assign counter_space = addr[6];
  assign offset_valid = (addr[11:7] == 5'd0) && (addr[1:0] == 2'd0) && (counter_space || !addr[5]);
  assign config_write = access && write && offset_valid && !counter_space;
  assign clear = (config_write && addr[4:2] == COUNTER_CLEAR) ? wdata[EVENTS-1:0] : '0;

  // event counters
  logic [EVENTS-1:0][31:0] counts;

  always_ff @(posedge clk) begin
    for (int i = 0; i < EVENTS; i++) begin
      if (rst || clear[i]) begin
        counts[i] <= '0;
      end else if (events[i]) begin
        counts[i] <= counts[i] + 32'd1;
      end
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b1;
      cfg_chain_enable <= 1'b1;
      cfg_degree <= 4'd4;
      cfg_quiet <= 16'd64;
      cfg_learn_window <= 16'd32;
      cfg_timeout <= 16'd1024;
      cfg_conf_min <= 2'd1;
    end else if (config_write) begin
      case (addr[4:2])
        CTRL: begin
          cfg_enable <= wdata[0];
          cfg_chain_enable <= wdata[1];
        end
        DEGREE: cfg_degree <= wdata[3:0];
        QUIET: cfg_quiet <= wdata[15:0];
        LEARN_WINDOW: cfg_learn_window <= wdata[15:0];
        TIMEOUT: cfg_timeout <= wdata[15:0];
        CONF_MIN: cfg_conf_min <= wdata[1:0];
        default: ;
      endcase
    end
  end

  // read mux
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (counter_space) begin
      read_value = counts[addr[5:2]];
    end else begin
      case (addr[4:2])
        CTRL: read_value[1:0] = {cfg_chain_enable, cfg_enable};
        DEGREE: read_value[3:0] = cfg_degree;
        QUIET: read_value[15:0] = cfg_quiet;
        LEARN_WINDOW: read_value[15:0] = cfg_learn_window;
        TIMEOUT: read_value[15:0] = cfg_timeout;
        CONF_MIN: read_value[1:0] = cfg_conf_min;
        ID: read_value = ID_VALUE;
        default: read_value = '0;
      endcase
    end
  end

  // handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
      core_busy <= 1'b1;
    end else begin
      core_busy <= sweep_active;
      if (access) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // response, held while ack is high
  always_ff @(posedge clk) begin
    if (access) begin
      rdata <= read_value;
      err <= !offset_valid;
    end
  end

  // only the low half of a write reaches a register
  logic unused_wdata;

  assign unused_wdata = ^wdata[31:EVENTS];

endmodule
