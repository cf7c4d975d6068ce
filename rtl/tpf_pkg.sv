package tpf_pkg;

  // record and address widths
  localparam int LINE_W   = 40;
  localparam int HASH_W   = 22;
  localparam int STREAM_W = 7;
  localparam int WORD_W   = 3;
  localparam int POS_W    = 5;
  localparam int CONF_W   = 2;

  // replay
  localparam int CONTEXTS    = 8;
  localparam int CTX_W       = 3;
  localparam int MAX_DEGREE  = 8;
  localparam int CREDITS     = 8;

  // active streams and quiet list
  localparam int SLOTS        = 8;
  localparam int QUIET_LIST   = 8;

  // register block counters, one event bit each
  localparam int EV_RECORDS       = 0;
  localparam int EV_MISSES        = 1;
  localparam int EV_LOOKUP_HITS   = 2;
  localparam int EV_LOOKUP_DROPS  = 3;
  localparam int EV_INSERTS       = 4;
  localparam int EV_INSERT_DROPS  = 5;
  localparam int EV_HIST_WRITES   = 6;
  localparam int EV_HIST_DROPS    = 7;
  localparam int EV_CHAIN_LEARNS  = 8;
  localparam int EV_CHAIN_DROPS   = 9;
  localparam int EV_HOPS          = 10;
  localparam int EV_REQUESTS      = 11;
  localparam int EV_FILTER_DROPS  = 12;
  localparam int EV_FB_USED       = 13;
  localparam int EV_FB_UNUSED     = 14;
  localparam int EV_CONTEXTS      = 15;
  localparam int EVENTS           = 16;

endpackage
