// Binds the stream table probe into every 128x64 register file macro, in RTL and in netlists
bind fakeregfile_128x64 stream_table_probe u_stream_table_probe (
  .rclk  (rclk),
  .ren   (ren_in),
  .raddr (raddr_in),
  .wclk  (wclk),
  .wen   (wen_in),
  .waddr (waddr_in),
  .wdata (wdata_in),
  .wmask (wmask_in)
);
