module ring_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst,
  input  logic        sample_valid,
  input  logic [9:0]  s10,
  input  logic        sat,
  input  logic        above,

  output logic [15:0] wr_count,

  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [9:0]  rd_addr,
  output logic [63:0] rd_data,
  output logic        rd_data_valid
);

  logic [1:0]  slot;
  logic [47:0] slots;
  logic [63:0] word;
  logic        write_pending;
  logic [13:0] words_written;
  logic [9:0]  write_addr;
  logic        read_grant;
  logic [1:0]  grant_delay;
  logic [1:0]  macro_delay;
  logic [1:0]  macro_enable;
  logic [1:0]  macro_write;
  logic [8:0]  macro_addr [2];
  logic [63:0] macro_rdata [2];

  assign write_addr = words_written[9:0];
  assign wr_count = {words_written, 2'b00};

  // four samples to a word, written in the cycle after the last one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      write_pending <= 1'b0;
    end else if (dp_rst) begin
      slot <= '0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= sample_valid && (slot == 2'd3);
      if (sample_valid) begin
        slot <= slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      slots <= {above, sat, s10, slots[47:12]};
    end
  end

  assign word = {4'd0, slots[47:36], 4'd0, slots[35:24], 4'd0, slots[23:12], 4'd0, slots[11:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_written <= '0;
    end else if (dp_rst) begin
      words_written <= '0;
    end else if (write_pending) begin
      words_written <= words_written + 14'd1;
    end
  end

  // the writer wins its macro; a read of the other macro goes ahead
  assign read_grant = rd_valid && !(write_pending && (rd_addr[0] == write_addr[0]));
  assign rd_ready = read_grant;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign macro_write[m] = write_pending && (write_addr[0] == m[0]);
    assign macro_enable[m] = macro_write[m] || (read_grant && (rd_addr[0] == m[0]));
    assign macro_addr[m] = macro_write[m] ? write_addr[9:1] : rd_addr[9:1];

    pdl_sram_1p_512x64 u_ring (
      .clk    (clk),
      .enable (macro_enable[m]),
      .write  (macro_write[m]),
      .addr   (macro_addr[m]),
      .wdata  (word),
      .rdata  (macro_rdata[m])
    );
  end

  // read data two edges after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_delay <= '0;
      macro_delay <= '0;
    end else begin
      grant_delay <= {grant_delay[0], read_grant};
      macro_delay <= {macro_delay[0], rd_addr[0]};
    end
  end

  assign rd_data_valid = grant_delay[1];
  assign rd_data = macro_delay[1] ? macro_rdata[1] : macro_rdata[0];

endmodule
