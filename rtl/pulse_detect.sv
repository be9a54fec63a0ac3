module pulse_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst,
  input  logic        x_valid,
  input  logic [9:0]  x,
  input  logic [9:0]  base,
  input  logic [10:0] d11,
  input  logic        enable,
  input  logic [9:0]  threshold,
  input  logic [7:0]  dead_time,
  output logic        above,
  output logic        freeze,
  output logic        detect,
  output logic        capture,
  output logic [24:0] t0
);

  localparam logic [7:0] DEAD_MIN = 8'd24;

  logic [24:0] sample_count;
  logic        warm;
  logic        armed;
  logic [7:0]  dead_left;
  logic        dead;
  logic        tracking;
  logic [4:0]  phase;
  logic [2:0]  peak_offset;
  logic [9:0]  peak_magnitude;
  logic [9:0]  magnitude;
  logic [7:0]  dead_length;
  logic        trigger;
  logic        new_peak;
  logic        capture_now;
  logic signed [11:0] low_edge;
  logic [10:0] high_edge;

  assign magnitude = d11[10] ? 10'(-d11) : d11[9:0];

  // |x - base| >= threshold with the threshold taken off x, so that only two
  // compares against base sit in the baseline loop
  assign low_edge = {2'd0, x} - {2'd0, threshold};
  assign high_edge = {1'd0, x} + {1'd0, threshold};
  assign above = (low_edge >= $signed({2'd0, base})) || ({1'd0, base} >= high_edge);
  assign dead = dead_left != '0;

  // the trigger sample and the dead time after it are kept out of the baseline
  assign freeze = dead || trigger;
  assign trigger = x_valid && !dead && warm && armed && enable && above;

  assign dead_length = (dead_time < DEAD_MIN) ? DEAD_MIN : dead_time;

  // peak window is the trigger and the next seven samples
  assign new_peak = tracking && (phase[4:3] == 2'd0) && (magnitude > peak_magnitude);
  assign capture_now = tracking && (phase == {2'd0, peak_offset} + 5'd11);

  // sample index and warm-up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      warm <= 1'b0;
    end else if (dp_rst) begin
      sample_count <= '0;
      warm <= 1'b0;
    end else if (x_valid) begin
      sample_count <= sample_count + 25'd1;
      if (sample_count == 25'd63) begin
        warm <= 1'b1;
      end
    end
  end

  // a level that stays at the threshold keeps the detector off until a sample falls below it, so
  // that the baseline can follow the level instead of retriggering at every re-arm
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (dp_rst) begin
      armed <= 1'b0;
    end else if (trigger) begin
      armed <= 1'b0;
    end else if (x_valid && !above) begin
      armed <= 1'b1;
    end
  end

  // dead time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dead_left <= '0;
    end else if (dp_rst) begin
      dead_left <= '0;
    end else if (trigger) begin
      dead_left <= dead_length - 8'd1;
    end else if (x_valid && dead) begin
      dead_left <= dead_left - 8'd1;
    end
  end

  // peak search and capture point
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      phase <= '0;
    end else if (dp_rst) begin
      tracking <= 1'b0;
      phase <= '0;
    end else if (trigger) begin
      tracking <= 1'b1;
      phase <= 5'd1;
    end else if (x_valid && tracking) begin
      phase <= phase + 5'd1;
      if (capture_now) begin
        tracking <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      peak_magnitude <= magnitude;
      peak_offset <= '0;
      t0 <= sample_count - 25'd4;
    end else if (x_valid && new_peak) begin
      peak_magnitude <= magnitude;
      peak_offset <= phase[2:0];
      t0 <= sample_count - 25'd4;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect <= 1'b0;
      capture <= 1'b0;
    end else begin
      detect <= trigger && !dp_rst;
      capture <= x_valid && capture_now && !dp_rst;
    end
  end

endmodule
