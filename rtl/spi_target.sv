module spi_target (
  input  logic        spi_clk,
  input  logic        rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        command_load,
  output logic        command_read,
  output logic [14:0] command_addr,
  output logic        write_load,
  output logic [15:0] write_data,
  input  logic        read_ready,
  input  logic [31:0] read_data
);

  logic        frame_rst_n;
  logic        miso_rst_n;
  logic        frame_good;
  logic        frame_live;
  logic [5:0]  bit_count;
  logic [31:0] shift;
  logic        frame_read;
  logic        frame_accepted;
  logic        load_edge;
  logic        shift_in;

  // the frame logic is reset while spi_cs_n is high; rst_n clears frame_good,
  // which only the first edge of a frame sets again, so the rest of a frame in
  // which rst_n was low is ignored instead of being read as a new frame
  assign frame_rst_n = ~spi_cs_n;
  assign miso_rst_n = rst_n & ~spi_cs_n;

  // frame guard
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_good <= 1'b0;
    end else if (bit_count == 6'd0) begin
      frame_good <= 1'b1;
    end
  end

  assign frame_live = frame_good | (bit_count == 6'd0);

  // edge decode, bit_count holds the number of edges already seen
  assign command_load = frame_live & (bit_count == 6'd15);
  assign command_read = shift[14];
  assign command_addr = {shift[13:0], spi_mosi};
  assign write_load = frame_live & frame_accepted & ~frame_read & (bit_count == 6'd47);
  assign write_data = {shift[14:0], spi_mosi};
  assign load_edge = frame_live & frame_accepted & frame_read & (bit_count == 6'd23);

  // zeros are shifted in behind the read data to hold MISO low after bit 0
  assign shift_in = frame_read ? 1'b0 : spi_mosi;

  // frame state
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      shift <= '0;
      frame_read <= 1'b0;
      frame_accepted <= 1'b0;
    end else if (frame_live) begin
      if (bit_count != 6'd63) begin
        bit_count <= bit_count + 6'd1;
      end
      if (command_load) begin
        frame_read <= command_read;
        frame_accepted <= read_ready;
      end
      if (load_edge) begin
        shift <= read_ready ? {read_data[30:0], 1'b0} : '0;
      end else begin
        shift <= {shift[30:0], shift_in};
      end
    end
  end

  // miso, low while rst_n is low or spi_cs_n is high
  always_ff @(posedge spi_clk or negedge miso_rst_n) begin
    if (!miso_rst_n) begin
      spi_miso <= 1'b0;
    end else if (frame_live) begin
      if (load_edge) begin
        spi_miso <= read_ready & read_data[31];
      end else begin
        spi_miso <= frame_accepted & frame_read & shift[31];
      end
    end
  end

endmodule
