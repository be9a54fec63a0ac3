module template_capture
  import pdl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dp_rst,
  input  logic         test_enable,
  input  logic         sample_valid,
  input  logic [10:0]  d11,
  input  logic         capture,
  input  logic [24:0]  t0,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [24:0]  desc_t0,
  output logic [15:0]  desc_charge,
  output logic [127:0] desc_template
);

  logic [10:0]  history [TEMPLATE_LEN];
  logic [15:0]  window_sum;
  logic [15:0]  window_sum_next;
  logic [10:0]  window [TEMPLATE_LEN];
  logic [127:0] template_next;
  logic         capture_clk;

  // last sixteen baseline-removed samples and their running sum
  assign window_sum_next = window_sum + {{5{d11[10]}}, d11} - {{5{history[TEMPLATE_LEN-1][10]}}, history[TEMPLATE_LEN-1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_sum <= '0;
      for (int k = 0; k < TEMPLATE_LEN; k++) begin
        history[k] <= '0;
      end
    end else if (dp_rst) begin
      window_sum <= '0;
      for (int k = 0; k < TEMPLATE_LEN; k++) begin
        history[k] <= '0;
      end
    end else if (sample_valid) begin
      window_sum <= window_sum_next;
      history[0] <= d11;
      for (int k = 1; k < TEMPLATE_LEN; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  // window[k] is sample t0 + k when the capture sample arrives
  always_comb begin
    window[TEMPLATE_LEN-1] = d11;
    for (int k = 0; k < TEMPLATE_LEN - 1; k++) begin
      window[k] = history[TEMPLATE_LEN-2-k];
    end
  end

  // s10 >>> 2 is d11 >>> 2 clipped to eight bits
  always_comb begin
    for (int k = 0; k < TEMPLATE_LEN; k++) begin
      if (window[k][10] != window[k][9]) begin
        template_next[8*k +: 8] = {window[k][10], {7{!window[k][10]}}};
      end else begin
        template_next[8*k +: 8] = window[k][9:2];
      end
    end
  end

  // descriptor registers only load at capture
  pdl_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    desc_t0 <= t0;
    desc_charge <= window_sum_next;
    desc_template <= template_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else if (dp_rst) begin
      desc_valid <= 1'b0;
    end else if (capture) begin
      desc_valid <= 1'b1;
    end else if (desc_ready) begin
      desc_valid <= 1'b0;
    end
  end

  // the dead time lets the queue take a descriptor before the next capture
  assert property (@(posedge clk) disable iff (dp_rst) capture |-> !desc_valid || desc_ready);

endmodule
