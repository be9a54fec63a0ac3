module correlator
  import pdl_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            dp_rst,
  input  logic                            test_enable,

  output logic                            deq_request,
  input  logic                            deq_valid,
  input  logic [1:0]                      deq_channel,
  input  logic [24:0]                     deq_t0,
  input  logic [15:0]                     deq_charge,
  input  logic [127:0]                    deq_template,
  output logic                            deq_commit,

  output logic [CHANNELS-1:0]             rd_valid,
  input  logic [CHANNELS-1:0]             rd_ready,
  output logic [CHANNELS-1:0][9:0]        rd_addr,
  input  logic [CHANNELS-1:0][63:0]       rd_data,
  input  logic [CHANNELS-1:0]             rd_data_valid,
  input  logic [CHANNELS-1:0][15:0]       wr_count,

  output logic                            group_valid,
  output logic                            group_first,
  output logic                            group_last,
  output logic [10:0]                     group_lag,
  output logic [LANES-1:0][21:0]          group_sums,
  output logic [1:0]                      search_channel,
  output logic [24:0]                     search_t0,
  output logic [15:0]                     search_charge,

  input  logic                            peak_ready,
  input  logic                            search_done,

  output logic                            busy
);

  localparam int CAPACITY = WINDOW + FEED_LEAD;
  localparam int SEARCH_SAMPLES = (GROUPS - 1) * LANES + WINDOW;
  localparam int LAST_GROUP = GROUPS - 1;
  localparam int REACH = MAX_LAG + 16;
  localparam logic signed [6:0] FULL = 7'(CAPACITY);
  localparam logic signed [6:0] READY = 7'(WINDOW);
  localparam logic signed [6:0] STEP = 7'(LANES);
  // the coefficient byte and the step count behind the group clear are registered once per four
  // lanes, so that each copy drives four multipliers and 88 sum bits instead of the whole lane block
  localparam int BLOCKS = (LANES + 3) / 4;

  // feeder state
  logic                feed_active;
  logic                feed_started;
  logic                feed_fresh;
  logic [1:0]          feed_channel;
  logic [15:0]         feed_sample;
  logic [9:0]          feed_words;
  logic [15:0]         feed_ahead;
  logic signed [6:0]   fill;
  logic [1:0]          inflight;

  // multiply state
  logic                mac_active;
  logic [7:0]          group;
  logic [3:0]          step;
  logic [10:0]         lag_base;
  logic [1:0]          undecided;
  logic                done_seen;
  logic                absorb_possible;

  // gated datapath
  logic [9:0]          hold [CAPACITY];
  logic [9:0]          window [WINDOW];
  logic [127:0]        coefficients;
  logic signed [21:0]  sums [LANES];
  logic signed [17:0]  products [LANES];
  logic [BLOCKS-1:0][7:0] block_coefficient;
  logic [BLOCKS-1:0][3:0] block_step;
  logic [1:0]          insert_slot [CAPACITY];
  logic [CAPACITY-1:0] insert_here;

  logic                gated_clk;
  logic                hold_clk;
  logic                want;
  logic                grant;
  logic                arrive;
  logic                insert;
  logic                feed_start;
  logic                feed_abort;
  logic                feed_last;
  logic                room;
  logic                run;
  logic                load_next;
  logic                finish;
  logic                mac_start;
  logic                load;
  logic                absorb_clear;
  logic [63:0]         word;
  logic                port_ready;
  logic                port_returned;
  logic [15:0]         feed_written;
  logic signed [6:0]   fill_after_load;
  logic [1:0]          start_offset;
  logic [9:0]          start_words;
  logic [15:0]         reach;
  logic [15:0]         ahead_now;

  // ring read port, the written check lags a cycle so it asks for one word more
  assign room = (fill + $signed({3'b000, inflight, 2'b00}) + 7'sd4) <= FULL;
  assign want = feed_active && (feed_words != '0) && room && feed_fresh && !feed_ahead[15] && (feed_ahead >= 16'd8);
  assign grant = want && port_ready;
  assign arrive = port_returned && (inflight != '0);
  assign insert = arrive && feed_active;

  always_comb begin
    port_ready = 1'b0;
    port_returned = 1'b0;
    word = '0;
    feed_written = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      rd_valid[c] = want && (feed_channel == 2'(c));
      rd_addr[c] = feed_sample[11:2];
      if (feed_channel == 2'(c)) begin
        port_ready = rd_ready[c];
        port_returned = rd_data_valid[c];
        word = rd_data[c];
        feed_written = wr_count[c];
      end
    end
  end

  // search sequencing
  assign run = mac_active;
  assign finish = run && (step == 4'd15) && (group == 8'(LAST_GROUP));
  assign load_next = run && (step == 4'd15) && (group != 8'(LAST_GROUP));
  assign absorb_clear = (undecided == 2'd0) || ((undecided == 2'd1) && !absorb_possible);
  assign mac_start = feed_active && !feed_started && deq_valid && (fill >= READY) && (!mac_active || finish) && peak_ready && absorb_clear;
  assign load = load_next || mac_start;
  assign feed_last = load_next && (group == 8'(LAST_GROUP - 1));

  assign feed_start = !feed_active && (inflight == '0) && deq_valid;
  assign feed_abort = feed_active && !feed_started && !deq_valid;
  assign start_offset = deq_t0[1:0];
  assign start_words = 10'((32'(start_offset) + SEARCH_SAMPLES + 3) / 4);

  assign deq_commit = mac_start;
  assign deq_request = !deq_valid && (!mac_active || (group >= 8'(LAST_GROUP - 1)));
  assign busy = mac_active || feed_active || (undecided != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_active <= 1'b0;
      feed_started <= 1'b0;
      feed_fresh <= 1'b0;
      feed_channel <= '0;
      feed_sample <= '0;
      feed_words <= '0;
      feed_ahead <= '0;
      fill <= '0;
      inflight <= '0;
    end else if (dp_rst) begin
      feed_active <= 1'b0;
      feed_started <= 1'b0;
      feed_fresh <= 1'b0;
      feed_channel <= '0;
      feed_sample <= '0;
      feed_words <= '0;
      feed_ahead <= '0;
      fill <= '0;
      inflight <= '0;
    end else begin
      feed_fresh <= !feed_start;
      feed_ahead <= feed_written - feed_sample;

      if (feed_start) begin
        feed_active <= 1'b1;
        feed_started <= 1'b0;
        feed_channel <= deq_channel;
        feed_sample <= {deq_t0[15:2], 2'b00};
        feed_words <= start_words;
        fill <= -7'(start_offset);
      end else begin
        if (feed_abort || feed_last) begin
          feed_active <= 1'b0;
        end
        if (mac_start) begin
          feed_started <= 1'b1;
        end
        if (grant) begin
          feed_sample <= feed_sample + 16'd4;
          feed_words <= feed_words - 10'd1;
        end
        fill <= fill - (load ? STEP : 7'sd0) + (insert ? 7'sd4 : 7'sd0);
      end

      inflight <= inflight + 2'(grant) - 2'(arrive);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_active <= 1'b0;
      group <= '0;
      step <= '0;
      block_step <= '0;
      lag_base <= '0;
      undecided <= '0;
      done_seen <= 1'b0;
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
      group_lag <= '0;
    end else if (dp_rst) begin
      mac_active <= 1'b0;
      group <= '0;
      step <= '0;
      block_step <= '0;
      lag_base <= '0;
      undecided <= '0;
      done_seen <= 1'b0;
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
      group_lag <= '0;
    end else begin
      group_valid <= run && (step == 4'd15);
      group_first <= group == '0;
      group_last <= group == 8'(LAST_GROUP);
      group_lag <= lag_base;

      // a decision is counted one cycle late so that the queue has
      // already withdrawn an entry absorbed by it
      done_seen <= search_done;
      undecided <= undecided + 2'(mac_start) - 2'(done_seen && (undecided != 2'd0));

      if (mac_start) begin
        mac_active <= 1'b1;
        group <= '0;
        step <= '0;
        block_step <= '0;
        lag_base <= '0;
      end else if (finish) begin
        mac_active <= 1'b0;
      end else if (load_next) begin
        group <= group + 8'd1;
        step <= '0;
        block_step <= '0;
        lag_base <= lag_base + 11'(LANES);
      end else if (run) begin
        step <= step + 4'd1;
        block_step <= {BLOCKS{step + 4'd1}};
      end
    end
  end

  // search context for the peak finder
  assign reach = deq_t0[15:0] - search_t0[15:0] + 16'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      absorb_possible <= 1'b0;
      search_channel <= '0;
      search_t0 <= '0;
      search_charge <= '0;
    end else begin
      absorb_possible <= (deq_channel == search_channel) && (reach <= 16'(REACH));
      if (mac_start) begin
        search_channel <= deq_channel;
        search_t0 <= deq_t0;
        search_charge <= deq_charge;
      end
    end
  end

  // window, template and lanes
  pdl_clock_gate u_gate (
    .clk         (clk),
    .enable      (feed_active || mac_active),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  assign fill_after_load = fill - (load ? STEP : 7'sd0);

  always_comb begin
    for (int q = 0; q < CAPACITY; q++) begin
      logic signed [7:0] offset;
      offset = 8'(q) - {fill_after_load[6], fill_after_load};
      insert_here[q] = insert && (offset >= 8'sd0) && (offset <= 8'sd3);
      insert_slot[q] = offset[1:0];
    end
    for (int j = 0; j < LANES; j++) begin
      products[j] = $signed(window[j]) * $signed(block_coefficient[j / 4]);
    end
  end

  // the enable covers load_next with run && step == 15 and mac_start with
  // feed_active && !feed_started, to keep mac_start's long path off the gate
  pdl_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (insert || (run && (step == 4'd15)) || (feed_active && !feed_started) || dp_rst),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int q = 0; q < CAPACITY; q++) begin
      if (insert_here[q]) begin
        hold[q] <= word[16 * insert_slot[q] +: 10];
      end else if (load && (q + LANES < CAPACITY)) begin
        hold[q] <= hold[q + LANES];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      for (int i = 0; i < WINDOW; i++) begin
        window[i] <= hold[i];
      end
    end else if (run) begin
      for (int i = 0; i < WINDOW - 1; i++) begin
        window[i] <= window[i + 1];
      end
    end

    if (mac_start) begin
      coefficients <= deq_template;
    end else if (run) begin
      coefficients <= {coefficients[7:0], coefficients[127:8]};
    end

    for (int k = 0; k < BLOCKS; k++) begin
      if (mac_start) begin
        block_coefficient[k] <= deq_template[7:0];
      end else if (run) begin
        block_coefficient[k] <= coefficients[15:8];
      end
    end

    if (run) begin
      for (int j = 0; j < LANES; j++) begin
        sums[j] <= (block_step[j / 4] == '0 ? 22'sd0 : sums[j]) + 22'(products[j]);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      group_sums[j] = sums[j];
    end
  end

  // ring words are read only while written and not yet overwritten
  assign ahead_now = feed_written - feed_sample;

  assert property (@(posedge clk) disable iff (!rst_n) grant |-> (ahead_now >= 16'd4) && (ahead_now <= 16'(RING_SAMPLES)));
  assert property (@(posedge clk) disable iff (!rst_n || dp_rst) feed_last |-> (feed_words == '0) && (inflight == '0));
  assert property (@(posedge clk) disable iff (!rst_n) fill <= FULL);

  // the copies registered per block stand for the step count and the rotating coefficient
  assert property (@(posedge clk) disable iff (!rst_n) block_step[0] == step && block_step[BLOCKS - 1] == step);
  assert property (@(posedge clk) disable iff (!rst_n || dp_rst) run |-> block_coefficient[BLOCKS - 1] == coefficients[7:0]);

  // the start lead keeps the feeder ahead of every group, so a group never waits
  assert property (@(posedge clk) disable iff (!rst_n || dp_rst) load_next |-> fill >= READY);

endmodule
