module spi_bridge (
  input  logic        spi_clk,
  input  logic        spi_rst_n,
  input  logic        command_load,
  input  logic        command_read,
  input  logic [14:0] command_addr,
  input  logic        write_load,
  input  logic [15:0] write_data,
  output logic        read_ready,
  output logic [31:0] read_data,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  output logic        bus_req,
  output logic        bus_write,
  output logic [14:0] bus_addr,
  output logic [15:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata
);

  logic        request_toggle;
  logic        held_read;
  logic [14:0] held_addr;
  logic [15:0] held_wdata;
  logic        ack_toggle;
  logic        ack_seen_spi;
  logic        spi_idle;
  logic        request_sync;
  logic        request_seen;
  logic        request_edge;
  logic        request_clk;
  logic        answer_clk;

  // spi side
  // only rst_n clears the toggle and the held access, because spi_cs_n may
  // rise right after the last edge while the core is still taking the write
  pdl_sync u_ack_sync (
    .clk   (spi_clk),
    .rst_n (spi_rst_n),
    .d     (ack_toggle),
    .q     (ack_seen_spi)
  );

  assign spi_idle = (ack_seen_spi == request_toggle);
  assign read_ready = spi_idle;

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      request_toggle <= 1'b0;
      held_read <= 1'b0;
      held_addr <= '0;
      held_wdata <= '0;
    end else if (spi_idle) begin
      if (command_load) begin
        held_addr <= command_addr;
      end
      if (command_load && command_read) begin
        held_read <= 1'b1;
        request_toggle <= ~request_toggle;
      end
      if (write_load) begin
        held_read <= 1'b0;
        held_wdata <= write_data;
        request_toggle <= ~request_toggle;
      end
    end
  end

  // core side
  pdl_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign request_edge = request_sync ^ request_seen;

  // request edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      bus_req <= 1'b0;
    end else begin
      request_seen <= request_sync;
      bus_req <= request_edge;
    end
  end

  // the held access is copied into the core domain once the toggle is seen
  pdl_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_edge),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_write <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
    end else begin
      if (request_edge) begin
        bus_write <= ~held_read;
        bus_addr <= held_addr;
        bus_wdata <= held_wdata;
      end
    end
  end

  // answer
  pdl_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (bus_ack),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
      read_data <= '0;
    end else if (bus_ack) begin
      ack_toggle <= ~ack_toggle;
      read_data <= bus_rdata;
    end
  end

endmodule
