module adc_fifo (
  input  logic       adc_clk,
  input  logic       adc_rst_n,
  input  logic [9:0] sample,
  input  logic       sample_valid,

  input  logic       clk,
  input  logic       rst_n,
  input  logic       dp_rst,
  output logic [9:0] x,
  output logic       x_valid
);

  logic [9:0] storage [8];

  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_binary_next;
  logic [3:0] read_gray_adc;
  logic       full;
  logic       push;

  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_binary_next;
  logic [3:0] write_gray_core;
  logic       empty;

  // write side
  pdl_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .d     (read_gray),
    .q     (read_gray_adc)
  );

  assign full = write_gray == {~read_gray_adc[3:2], read_gray_adc[1:0]};
  assign push = sample_valid && !full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge adc_clk) begin
    if (push) begin
      storage[write_binary[2:0]] <= sample;
    end
  end

  // the core side drains faster than the adc fills
  assert property (@(posedge adc_clk) sample_valid |-> !full);

  // read side
  pdl_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign empty = read_gray == write_gray_core;
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (!empty) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // samples popped during soft reset are dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= !empty && !dp_rst;
    end
  end

  // only entries behind the synchronized write pointer are sampled
  always_ff @(posedge clk) begin
    if (!empty) begin
      x <= storage[read_binary[2:0]];
    end
  end

endmodule
