module position_unit
  import pdl_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            dp_rst,
  input  logic                            test_enable,

  input  logic [CHANNELS-1:0]             cal_mode,
  input  logic [CHANNELS-1:0]             round_trip_write,
  input  logic [CHANNELS-1:0][15:0]       round_trip_data,
  output logic [CHANNELS-1:0][15:0]       t_avg,
  output logic [CHANNELS-1:0][18:0]       reciprocal,

  input  logic                            result_valid,
  output logic                            result_ready,
  input  logic [1:0]                      result_channel,
  input  logic [24:0]                     result_t0,
  input  logic [15:0]                     result_charge,
  input  logic [10:0]                     result_lag,

  output logic [CHANNELS-1:0]             hist_update_valid,
  output logic [8:0]                      hist_bin,
  output logic [15:0]                     hist_magnitude,

  output logic                            rec_valid,
  input  logic                            rec_ready,
  output logic [63:0]                     rec_data,

  output logic [CHANNELS-1:0]             cal_event
);

  localparam logic [15:0] T_AVG_RESET = 16'h7FF0;
  localparam logic [18:0] RECIPROCAL_RESET = 19'((2 ** 27) / 32'(T_AVG_RESET));
  localparam logic [15:0] DIVISOR_FLOOR = 16'd512;

  typedef enum logic [2:0] {
    POS_IDLE,
    POS_PREPARE,
    POS_CALIBRATE,
    POS_MULTIPLY,
    POS_BIN,
    POS_SEND
  } pos_state_t;

  // reciprocal divider
  logic [CHANNELS-1:0]     dirty;
  logic                    div_busy;
  logic [1:0]              div_channel;
  logic [1:0]              div_pick;
  logic                    div_start;
  logic                    div_clk;
  logic [15:0]             divisor;
  logic [16:0]             remainder;
  logic [18:0]             quotient;
  logic [4:0]              div_count;
  logic [17:0]             trial;

  // match pipeline
  pos_state_t              state;
  logic [1:0]              channel;
  logic                    calibration;
  logic                    host_wrote;
  logic [24:0]             t0;
  logic [15:0]             charge;
  logic [15:0]             magnitude;
  logic [10:0]             lag;
  logic [15:0]             t_snap;
  logic [18:0]             r_snap;
  logic signed [16:0]      error;
  logic [19:0]             partial;
  logic [18:0]             product_high;
  logic [15:0]             product_low;
  logic [4:0]              mul_count;
  logic [8:0]              bin;
  logic                    sent;
  logic                    cal_update;
  logic [15:0]             cal_value;
  logic [15:0]             lag_scaled;
  logic                    result_cal;
  logic                    result_write;
  logic [15:0]             result_t_avg;
  logic [18:0]             result_reciprocal;
  logic                    channel_write;
  logic [15:0]             pick_t_avg;

  // per channel selections
  always_comb begin
    result_cal = 1'b0;
    result_write = 1'b0;
    result_t_avg = '0;
    result_reciprocal = '0;
    channel_write = 1'b0;
    pick_t_avg = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (result_channel == 2'(c)) begin
        result_cal = cal_mode[c];
        result_write = round_trip_write[c];
        result_t_avg = t_avg[c];
        result_reciprocal = reciprocal[c];
      end
      if (channel == 2'(c)) begin
        channel_write = round_trip_write[c];
      end
      if (div_pick == 2'(c)) begin
        pick_t_avg = t_avg[c];
      end
    end
  end

  // averages, host writes win over a calibration update
  assign cal_update = (state == POS_CALIBRATE) && !host_wrote && !channel_write;
  assign cal_value = t_snap + 16'($signed(error) >>> 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        t_avg[c] <= T_AVG_RESET;
        reciprocal[c] <= RECIPROCAL_RESET;
      end
      dirty <= '0;
      div_busy <= 1'b0;
      div_channel <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (round_trip_write[c]) begin
          t_avg[c] <= round_trip_data[c];
          dirty[c] <= 1'b1;
        end else if (cal_update && (channel == 2'(c))) begin
          t_avg[c] <= cal_value;
          dirty[c] <= 1'b1;
        end else if (div_start && (div_pick == 2'(c))) begin
          dirty[c] <= 1'b0;
        end
      end

      if (div_start) begin
        div_busy <= 1'b1;
        div_channel <= div_pick;
      end else if (div_busy && (div_count == '0)) begin
        div_busy <= 1'b0;
        for (int c = 0; c < CHANNELS; c++) begin
          if (div_channel == 2'(c)) begin
            reciprocal[c] <= quotient;
          end
        end
      end
    end
  end

  always_comb begin
    div_pick = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (dirty[c]) begin
        div_pick = 2'(c);
      end
    end
  end

  assign div_start = !div_busy && (|dirty);

  pdl_clock_gate u_gate (
    .clk         (clk),
    .enable      (div_busy || (|dirty)),
    .test_enable (test_enable),
    .gated_clk   (div_clk)
  );

  // restoring division of 2^27, the first nine quotient bits are always zero
  assign trial = {remainder, 1'b0} - {2'b00, divisor};

  always_ff @(posedge div_clk) begin
    if (div_start) begin
      divisor <= (pick_t_avg < DIVISOR_FLOOR) ? DIVISOR_FLOOR : pick_t_avg;
      remainder <= 17'd256;
      quotient <= '0;
      div_count <= 5'd19;
    end else if (div_busy && (div_count != '0)) begin
      if (!trial[17]) begin
        remainder <= trial[16:0];
      end else begin
        remainder <= {remainder[15:0], 1'b0};
      end
      quotient <= {quotient[17:0], !trial[17]};
      div_count <= div_count - 5'd1;
    end
  end

  // match results
  assign result_ready = (state == POS_IDLE);
  assign lag_scaled = {1'b0, lag, 4'b0000};
  assign partial = {1'b0, product_high} + (product_low[0] ? {1'b0, r_snap} : 20'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= POS_IDLE;
      host_wrote <= 1'b0;
      sent <= 1'b0;
      mul_count <= '0;
      cal_event <= '0;
    end else if (dp_rst) begin
      state <= POS_IDLE;
      host_wrote <= 1'b0;
      sent <= 1'b0;
      mul_count <= '0;
      cal_event <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        cal_event[c] <= (state == POS_CALIBRATE) && (channel == 2'(c));
      end

      unique case (state)
        POS_IDLE: begin
          sent <= 1'b0;
          if (result_valid) begin
            host_wrote <= result_write;
            state <= POS_PREPARE;
          end
        end
        POS_PREPARE: begin
          host_wrote <= host_wrote || channel_write;
          mul_count <= 5'd16;
          if (calibration) begin
            state <= POS_CALIBRATE;
          end else if (lag_scaled >= t_snap) begin
            state <= POS_SEND;
          end else begin
            state <= POS_MULTIPLY;
          end
        end
        POS_CALIBRATE: begin
          state <= POS_SEND;
        end
        POS_MULTIPLY: begin
          mul_count <= mul_count - 5'd1;
          if (mul_count == 5'd1) begin
            state <= POS_BIN;
          end
        end
        POS_BIN: begin
          state <= POS_SEND;
        end
        POS_SEND: begin
          sent <= 1'b1;
          if (rec_ready) begin
            state <= POS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == POS_IDLE) begin
      channel <= result_channel;
      calibration <= result_cal;
      t0 <= result_t0;
      charge <= result_charge;
      magnitude <= result_charge[15] ? 16'(-result_charge) : result_charge;
      lag <= result_lag;
      t_snap <= result_t_avg;
      r_snap <= result_reciprocal;
      bin <= '0;
    end

    if (state == POS_PREPARE) begin
      error <= $signed({2'b00, lag, 4'b0000}) - $signed({1'b0, t_snap});
      product_high <= '0;
      product_low <= t_snap - lag_scaled;
    end

    // shift and add, low bit of the distance first
    if (state == POS_MULTIPLY) begin
      product_high <= partial[19:1];
      product_low <= {partial[0], product_low[15:1]};
    end

    if (state == POS_BIN) begin
      bin <= (product_high[18:11] != '0) ? 9'd511 : product_high[10:2];
    end
  end

  // outputs
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      hist_update_valid[c] = (state == POS_SEND) && !sent && !calibration && (channel == 2'(c));
    end
  end

  assign hist_bin = bin;
  assign hist_magnitude = magnitude;
  assign rec_valid = (state == POS_SEND);
  assign rec_data = {channel, calibration, bin, lag, charge, t0};

endmodule
