// AHB-Lite slave on fabric_clk that carries one register access at a time to the core domain.
// The address phase is captured, and from the end of the first data-phase cycle the access raises
// req with addr, write and wdata once the ack of the previous handshake has been seen low. The
// synchronized ack ends the data phase with rdata, or with an ERROR response when err is set.
// A size other than a word, and every access while the core domain is busy, gets ERROR without a
// handshake, and a req still open when core_busy arrives is dropped and answered with ERROR.
module tpf_ahb_bridge (
  input  logic        clk,
  input  logic        rst,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // register crossing
  output logic        req,
  output logic [11:0] addr,
  output logic        write,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        err,
  input  logic        core_busy
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    WAIT_ACK,
    ERROR_FIRST
  } state_t;

  state_t state;

  logic ack_sync;
  logic busy_sync;

  tpf_sync2 u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  tpf_sync2 u_busy_sync (
    .clk (clk),
    .d   (core_busy),
    .q   (busy_sync)
  );

  // address phase
  logic        start;
  logic [11:0] haddr_q;
  logic        hwrite_q;
  logic        size_error;

  assign start = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge clk) begin
    if (start) begin
      haddr_q <= ahb_haddr;
      hwrite_q <= ahb_hwrite;
      size_error <= ahb_hsize != 3'b010;
    end
  end

  // After a fabric reset, an ack raised for a req that the reset dropped can still be on its
  // way through the synchronizer, so req is held off for three more cycles.
  logic [1:0] settle;
  logic       launch;
  logic       refuse;

  assign refuse = busy_sync || size_error;
  assign launch = !rst && state == PENDING && !refuse && !ack_sync && settle == 2'd0;

  // data phase
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      req <= 1'b0;
      settle <= 2'd3;
    end else begin
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          ahb_hreadyout <= !start;
          if (start) begin
            state <= PENDING;
          end
        end

        PENDING: begin
          if (refuse) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (launch) begin
            state <= WAIT_ACK;
            req <= 1'b1;
          end
        end

        WAIT_ACK: begin
          if (busy_sync) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
            req <= 1'b0;
          end else if (ack_sync) begin
            req <= 1'b0;
            if (err) begin
              state <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else begin
              state <= IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end
        end

        // second cycle of the error response, hresp stays high
        ERROR_FIRST: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // crossing data, loaded with req and stable while it is high
  always_ff @(posedge clk) begin
    if (launch) begin
      addr <= haddr_q;
      write <= hwrite_q;
      wdata <= ahb_hwdata;
    end
  end

  // rdata is stable while the synchronized ack is high
  always_ff @(posedge clk) begin
    if (state == WAIT_ACK && ack_sync) begin
      ahb_hrdata <= rdata;
    end
  end

  // SEQ and NONSEQ are served alike
  logic unused_htrans;

  assign unused_htrans = ahb_htrans[0];

endmodule
