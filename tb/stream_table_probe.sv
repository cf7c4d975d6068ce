// Stream table probe: read and write of one register file row, bound to the macro model
module stream_table_probe (
  input logic        rclk,
  input logic        ren,
  input logic [6:0]  raddr,
  input logic        wclk,
  input logic        wen,
  input logic [6:0]  waddr,
  input logic [63:0] wdata,
  input logic [63:0] wmask
);

  // The bench's time step is 1 ps. Each step with activity on these pins is judged 1 fs after
  // it, when every delta of the step has settled, because a zero-delay netlist can update a
  // register output before the buffered clock reaches the macro within one step.
  timeunit 1ns;
  timeprecision 1fs;

  // With zero delays, held through the cycle means that wen, waddr, wdata and wmask change only
  // in a time step in which rclk rises, in any delta of it. A write pin that moves in any other
  // step is a fault, and so is a write clock that rises in a step without the read clock or the
  // other way round.
  localparam int READ_RISE = 0;
  localparam int WRITE_RISE = 1;
  localparam int WRITE_MOVE = 2;
  localparam int READ_MOVE = 3;

  string test_name = "";
  string where;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    where = $sformatf("%m");
    for (int i = where.len() - 1; i > 0; i--) begin
      if (where[i] == ".") begin
        where = where.substr(0, i - 1);
        break;
      end
    end
  end

  // tallies
  longint cycles = 0;
  longint reads = 0;
  longint writes = 0;
  longint both = 0;
  longint same_row = 0;
  longint unknown = 0;
  longint faults = 0;
  bit     started = 1'b0;

  // pin values at the end of the last judged step, which are what a rising edge samples
  logic        ren_before;
  logic [6:0]  raddr_before;
  logic        wen_before;
  logic [6:0]  waddr_before;

  bit [3:0] step_events [longint];

  function automatic void fault(input longint step, input string what);
    faults++;
    if (faults == 1) begin
      $display("STREAM_TABLE FAIL %s %s: %s at %0.3f ns", test_name, where, what, step / 1000.0);
    end
  endfunction

  function automatic void judge(input longint step);
    bit [3:0] seen;

    seen = step_events[step];
    step_events.delete(step);

    if (seen[READ_RISE] != seen[WRITE_RISE]) begin
      fault(step, seen[WRITE_RISE] ? "write clock rose without the read clock" : "read clock rose without the write clock");
    end
    if (seen[WRITE_MOVE] && started && !seen[READ_RISE]) begin
      fault(step, "write pins changed between clock edges");
    end

    if (seen[READ_RISE]) begin
      started = 1'b1;
      cycles++;
      if ($isunknown({ren_before, wen_before})) begin
        unknown++;
      end
      if (ren_before === 1'b1) begin
        reads++;
      end
      if (wen_before === 1'b1) begin
        writes++;
      end
      if (ren_before === 1'b1 && wen_before === 1'b1) begin
        both++;
        if (raddr_before === waddr_before) begin
          same_row++;
          fault(step, $sformatf("read and write of row %0d in one cycle", raddr_before));
        end
      end
    end

    ren_before = ren;
    raddr_before = raddr;
    wen_before = wen;
    waddr_before = waddr;
  endfunction

  function automatic void note(input int kind);
    longint step;

    step = longint'($realtime * 1000.0);
    if (!step_events.exists(step)) begin
      step_events[step] = '0;
      fork
        begin
          #1fs;
          judge(step);
        end
      join_none
    end
    step_events[step][kind] = 1'b1;
  endfunction

  // activity
  always @(posedge rclk) begin
    note(READ_RISE);
  end

  always @(posedge wclk) begin
    note(WRITE_RISE);
  end

  always @(wen, waddr, wdata, wmask) begin
    note(WRITE_MOVE);
  end

  // a step in which only the read pins move must still update the sample
  always @(ren, raddr) begin
    note(READ_MOVE);
  end

  final begin
    if (faults == 0 && cycles > 0) begin
      $display("STREAM_TABLE PASS %s %s: cycles %0d, reads %0d, writes %0d, both %0d, same row %0d, unknown enables %0d",
               test_name, where, cycles, reads, writes, both, same_row, unknown);
    end else begin
      $display("STREAM_TABLE FAIL %s %s: cycles %0d, reads %0d, writes %0d, both %0d, same row %0d, %0d faults",
               test_name, where, cycles, reads, writes, both, same_row, faults);
    end
  end

endmodule
