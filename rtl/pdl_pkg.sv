package pdl_pkg;

  // size parameter
  localparam int LANES = 12;

  // ring, queue and search geometry
  localparam int CHANNELS = 3;
  localparam int RING_SAMPLES = 4096;
  localparam int RING_WORDS = RING_SAMPLES / 4;
  localparam int QUEUE_SLOTS = 16;
  localparam int TEMPLATE_LEN = 16;
  localparam int MAX_LAG = 2047;
  localparam int BINS = 512;
  localparam int WINDOW = LANES + TEMPLATE_LEN - 1;
  localparam int GROUPS = (MAX_LAG + LANES) / LANES;
  localparam int FEED_LEAD = 8;

  // the ring is written at 100/115 = 20/23 samples per core cycle
  function automatic int start_lead(input int lanes);
    int best;
    int need;
    best = 0;
    for (int g = 0; g < (MAX_LAG + lanes) / lanes; g++) begin
      need = g * lanes + lanes + TEMPLATE_LEN - 1 + FEED_LEAD - (16 * g * 20) / 23;
      if (need > best) best = need;
    end
    return best + 4;
  endfunction

  function automatic int keep_lead(input int lanes);
    int best;
    int room;
    best = RING_SAMPLES;
    for (int g = 0; g < (MAX_LAG + lanes) / lanes; g++) begin
      room = RING_SAMPLES - 8 - ((16 * (g + 1) * 20 + 22) / 23 - g * lanes);
      if (room < best) best = room;
    end
    return best;
  endfunction

  localparam int D_START = start_lead(LANES);
  localparam int D_KEEP = keep_lead(LANES);

  localparam logic [31:0] CHIP_ID = 32'h5044_4C32;

endpackage
