module peak_finder
  import pdl_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            dp_rst,
  input  logic                            test_enable,

  input  logic [10:0]                     min_lag,
  input  logic [6:0]                      match_ratio,

  input  logic                            group_valid,
  input  logic                            group_first,
  input  logic                            group_last,
  input  logic [10:0]                     group_lag,
  input  logic [LANES-1:0][21:0]          group_sums,
  input  logic [1:0]                      search_channel,
  input  logic [24:0]                     search_t0,
  input  logic [15:0]                     search_charge,

  output logic                            peak_ready,
  output logic                            search_done,
  output logic [CHANNELS-1:0]             unmatched,
  output logic                            absorb_valid,
  output logic [1:0]                      absorb_channel,
  output logic [15:0]                     absorb_t_ref,

  output logic                            result_valid,
  input  logic                            result_ready,
  output logic [1:0]                      result_channel,
  output logic [24:0]                     result_t0,
  output logic [15:0]                     result_charge,
  output logic [10:0]                     result_lag
);

  localparam int LANE_BITS = $clog2(LANES + 1);

  // lane results, shifted out one per cycle
  logic [21:0]             bank [LANES-1];
  logic                    bank_moves;
  logic                    scan_active;
  logic                    scan_first;
  logic                    scan_last;
  logic [LANE_BITS-1:0]    scan_left;
  logic [11:0]             scan_lag;

  // running best of the search
  logic signed [21:0]      best;
  logic [10:0]             best_lag;
  logic                    best_valid;
  logic signed [21:0]      reference;
  logic signed [29:0]      threshold;
  logic signed [25:0]      part_low;
  logic signed [28:0]      part_high;
  logic [10:0]             min_lag_copy;
  logic [10:0]             search_floor;
  logic [10:0]             lag_floor;
  logic [6:0]              ratio;
  logic                    judge;

  // context of the search being scanned
  logic [1:0]              context_channel;
  logic [24:0]             context_t0;
  logic [15:0]             context_charge;

  logic                    lane_valid;
  logic signed [21:0]      value;
  logic [11:0]             lag;
  logic                    lane_first;
  logic                    lane_last;
  logic                    known;
  logic                    in_range;
  logic                    better;
  logic                    stop;
  logic                    matched;
  logic signed [29:0]      scaled;
  logic [15:0]             t_ref;

  // gated clocks
  logic                    bank_clk;
  logic                    context_clk;
  logic                    scan_clk;
  logic                    result_clk;

  // the first lane of a group is compared as it arrives, the rest from the bank
  assign lane_valid = group_valid || scan_active;
  assign value = group_valid ? $signed(group_sums[0]) : $signed(bank[0]);
  assign lag = group_valid ? {1'b0, group_lag} : scan_lag;
  assign lane_first = group_valid ? group_first : scan_first;
  assign lane_last = group_valid ? group_last : scan_last;
  assign known = best_valid && !(group_valid && group_first);
  assign in_range = (lag >= {1'b0, lag_floor}) && (lag <= 12'(MAX_LAG));
  assign better = lane_valid && in_range && (!known || (value > best));
  assign stop = (!group_valid && (scan_left == LANE_BITS'(1))) || (lag == 12'(MAX_LAG));

  // settings, copied in every cycle
  always_ff @(posedge clk) begin
    min_lag_copy <= min_lag;
    ratio <= match_ratio;
  end

  // a search takes MIN_LAG with its first group and keeps it to its last lag, so that a write during the
  // search never splits its lags between two floors
  assign lag_floor = (group_valid && group_first) ? min_lag_copy : search_floor;

  // lane bank. A shift changes an entry only while it differs from the next one, so
  // the bank is clocked until it is uniform and then holds.
  always_comb begin
    bank_moves = 1'b0;
    for (int j = 0; j < LANES - 2; j++) begin
      bank_moves = bank_moves || (bank[j] != bank[j + 1]);
    end
  end

  pdl_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (dp_rst || group_valid || bank_moves),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (group_valid) begin
      for (int j = 0; j < LANES - 1; j++) begin
        bank[j] <= group_sums[j + 1];
      end
    end else begin
      for (int j = 0; j < LANES - 2; j++) begin
        bank[j] <= bank[j + 1];
      end
    end
  end

  // search context and reference
  pdl_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (dp_rst || (group_valid && group_first) || (scan_active && scan_first)),
    .test_enable (test_enable),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    if (group_valid && group_first) begin
      context_channel <= search_channel;
      context_t0 <= search_t0;
      context_charge <= search_charge;
      search_floor <= min_lag_copy;
    end
  end

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= '0;
    end else if (dp_rst) begin
      reference <= '0;
    end else begin
      if (lane_valid && lane_first && (lag == '0)) begin
        reference <= value;
      end
    end
  end

  // lane scan and running best
  pdl_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (dp_rst || group_valid || scan_active),
    .test_enable (test_enable),
    .gated_clk   (scan_clk)
  );

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_first <= 1'b0;
      scan_last <= 1'b0;
      scan_left <= '0;
      scan_lag <= '0;
      best <= '0;
      best_lag <= '0;
      best_valid <= 1'b0;
    end else if (dp_rst) begin
      scan_active <= 1'b0;
      scan_first <= 1'b0;
      scan_last <= 1'b0;
      scan_left <= '0;
      scan_lag <= '0;
      best <= '0;
      best_lag <= '0;
      best_valid <= 1'b0;
    end else begin
      if (group_valid) begin
        scan_active <= !stop;
        scan_first <= group_first;
        scan_last <= group_last;
        scan_left <= LANE_BITS'(LANES - 1);
        scan_lag <= {1'b0, group_lag} + 12'd1;
      end else if (scan_active) begin
        scan_left <= scan_left - LANE_BITS'(1);
        scan_lag <= scan_lag + 12'd1;
        if (stop) begin
          scan_active <= 1'b0;
        end
      end

      if (better) begin
        best <= value;
        best_lag <= lag[10:0];
        best_valid <= 1'b1;
      end else if (group_valid && group_first) begin
        best_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_low <= '0;
      part_high <= '0;
      threshold <= '0;
      judge <= 1'b0;
    end else if (dp_rst) begin
      part_low <= '0;
      part_high <= '0;
      threshold <= '0;
      judge <= 1'b0;
    end else begin
      judge <= lane_valid && stop && lane_last;
      // the threshold product is ready long before the last group
      part_low <= reference * $signed({1'b0, ratio[3:0]});
      part_high <= reference * $signed({1'b0, ratio[6:4]});
      threshold <= 30'(part_low) + (30'(part_high) <<< 4);
    end
  end

  // match decision and result
  assign scaled = 30'(best) <<< 6;
  assign matched = (reference > 22'sd0) && (scaled >= threshold);
  assign t_ref = context_t0[15:0] + {5'b00000, best_lag};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_done <= 1'b0;
      unmatched <= '0;
      absorb_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (dp_rst) begin
      search_done <= 1'b0;
      unmatched <= '0;
      absorb_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      search_done <= judge;
      absorb_valid <= judge && matched;
      for (int c = 0; c < CHANNELS; c++) begin
        unmatched[c] <= judge && !matched && (context_channel == 2'(c));
      end

      if (judge && matched) begin
        result_valid <= 1'b1;
      end else if (result_ready) begin
        result_valid <= 1'b0;
      end
    end
  end

  pdl_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (dp_rst || judge),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      absorb_channel <= '0;
      absorb_t_ref <= '0;
      result_channel <= '0;
      result_t0 <= '0;
      result_charge <= '0;
      result_lag <= '0;
    end else if (dp_rst) begin
      absorb_channel <= '0;
      absorb_t_ref <= '0;
      result_channel <= '0;
      result_t0 <= '0;
      result_charge <= '0;
      result_lag <= '0;
    end else begin
      if (judge) begin
        absorb_channel <= context_channel;
        absorb_t_ref <= t_ref;
      end

      if (judge && matched) begin
        result_channel <= context_channel;
        result_t0 <= context_t0;
        result_charge <= context_charge;
        result_lag <= best_lag;
      end
    end
  end

  assign peak_ready = !result_valid;

  assert property (@(posedge clk) disable iff (!rst_n) judge && matched |-> !result_valid || result_ready);

endmodule
