// AHB-Lite master for the register port, one slave on the bus
`timescale 1ns/1ps
module tpf_ahb_master (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  // response codes of a transfer
  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int ABORTED = 2;
  localparam int HUNG    = 3;

  real drive_delay  = 0.1;
  real sample_delay = 2.3;
  int  hang_cycles  = 400;

  // Another slave's wait states: the bus HREADY is held low while this is set.
  bit other_slave_waits = 1'b0;

  // transfer list for run()
  int          count;
  logic        tr_sel[64];
  logic [1:0]  tr_trans[64];
  logic        tr_write[64];
  logic [11:0] tr_addr[64];
  logic [2:0]  tr_size[64];
  logic [31:0] tr_wdata[64];
  logic [31:0] tr_rdata[64];
  int          tr_resp[64];
  int          tr_waits[64];
  longint      tr_start[64];
  longint      tr_end[64];
  realtime     tr_start_time[64];
  realtime     tr_end_time[64];
  bit          busy;

  int    errors;
  string first_error;

  assign hready = hreadyout & ~other_slave_waits;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    count = 0;
    busy = 1'b0;
    errors = 0;
    first_error = "";
  end

  function automatic void report(input string message);
    if (errors < 10) begin
      $display("FAIL: fabric cycle %0d: ahb: %s", cycle, message);
    end
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
  endfunction

  function automatic void clear();
    count = 0;
  endfunction

  function automatic void add(input logic sel, input logic [1:0] trans, input logic write,
                              input logic [11:0] addr, input logic [2:0] size, input logic [31:0] wdata);
    tr_sel[count] = sel;
    tr_trans[count] = trans;
    tr_write[count] = write;
    tr_addr[count] = addr;
    tr_size[count] = size;
    tr_wdata[count] = wdata;
    tr_rdata[count] = 'x;
    tr_resp[count] = HUNG;
    tr_waits[count] = 0;
    tr_start[count] = -1;
    tr_end[count] = -1;
    tr_start_time[count] = -1.0;
    tr_end_time[count] = -1.0;
    count++;
  endfunction

  function automatic void drive_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    haddr = '0;
    hsize = 3'b010;
  endfunction

  // Runs the list as a pipelined sequence: the address phase of transfer i+1 overlaps the
  // data phase of transfer i. A fabric reset aborts what is left.
  task automatic run();
    int addr_index;
    int data_index;
    int waits;
    bit done;

    addr_index = 0;
    data_index = -1;
    waits = 0;
    done = (count == 0);
    busy = 1'b1;
    while (!done) begin
      @(posedge clk);
      #(drive_delay);
      if (addr_index < count) begin
        hsel = tr_sel[addr_index];
        htrans = tr_trans[addr_index];
        hwrite = tr_write[addr_index];
        haddr = tr_addr[addr_index];
        hsize = tr_size[addr_index];
        if (tr_start[addr_index] < 0) begin
          tr_start[addr_index] = cycle;
          tr_start_time[addr_index] = $realtime;
        end
      end else begin
        drive_idle();
      end
      hwdata = (data_index >= 0) ? tr_wdata[data_index] : 32'h0;

      #(sample_delay);
      if (!rst_n) begin
        for (int i = (data_index >= 0 ? data_index : addr_index); i < count; i++) begin
          tr_resp[i] = ABORTED;
        end
        idle_cycles(1);
        done = 1'b1;
      end else if (hready === 1'b1) begin
        if (data_index >= 0) begin
          tr_rdata[data_index] = hrdata;
          tr_resp[data_index] = (hresp === 1'b1) ? ERROR : OKAY;
          tr_waits[data_index] = waits;
          tr_end[data_index] = cycle;
          tr_end_time[data_index] = $realtime;
        end
        waits = 0;
        if (addr_index < count) begin
          data_index = addr_index;
          addr_index++;
        end else begin
          data_index = -1;
          done = 1'b1;
        end
      end else begin
        waits++;
        if (waits > hang_cycles) begin
          report($sformatf("transfer to %h never completed", tr_addr[data_index >= 0 ? data_index : addr_index]));
          for (int i = (data_index >= 0 ? data_index : addr_index); i < count; i++) begin
            tr_resp[i] = HUNG;
          end
          idle_cycles(1);
          done = 1'b1;
        end
      end
    end
    busy = 1'b0;
  endtask

  // single accesses
  task automatic access(input logic write, input logic [11:0] addr, input logic [2:0] size,
                        input logic [31:0] wdata, output logic [31:0] rdata, output int resp);
    clear();
    add(1'b1, NONSEQ, write, addr, size, wdata);
    run();
    rdata = tr_rdata[0];
    resp = tr_resp[0];
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata, output int resp);
    logic [31:0] rdata;
    access(1'b1, addr, 3'b010, wdata, rdata, resp);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata, output int resp);
    access(1'b0, addr, 3'b010, 32'h0, rdata, resp);
  endtask

  // An address phase held for a number of cycles whatever the reset and HREADY, then IDLE with
  // its write data, for transfers that must not be taken.
  task automatic drive_raw(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                           input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #(drive_delay);
      hsel = 1'b1;
      htrans = NONSEQ;
      hwrite = write;
      haddr = addr;
      hsize = 3'b010;
    end
    @(posedge clk);
    #(drive_delay);
    drive_idle();
    hwdata = wdata;
  endtask

  task automatic idle_cycles(input int n);
    repeat (n) begin
      @(posedge clk);
      #(drive_delay);
      drive_idle();
    end
  endtask

endmodule
