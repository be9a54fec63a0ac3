module event_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst,
  input  logic        test_enable,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [63:0] rec_data,
  output logic        rec_accepted,

  input  logic        report_clk_in,
  output logic [7:0]  report_data,
  output logic        report_valid
);

  logic [63:0] storage [4];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        full;
  logic        empty;
  logic        record_clk;

  logic        report_clk;
  logic        report_enable;
  logic [63:0] shift;
  logic [2:0]  byte_index;

  // record fifo, core side
  assign full = (write_pointer ^ read_pointer) == 3'b100;
  assign empty = write_pointer == read_pointer;
  assign rec_ready = !full && !dp_rst;
  assign rec_accepted = rec_valid && rec_ready;

  // the gate follows rec_valid rather than rec_accepted, which it covers,
  // to keep the full compare off the enable path
  pdl_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (rec_valid || dp_rst),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (dp_rst) begin
      write_pointer <= '0;
    end else if (rec_accepted) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  always_ff @(posedge record_clk) begin
    if (rec_accepted) begin
      storage[write_pointer[1:0]] <= rec_data;
    end
  end

  // report edges are also core edges, so the serializer reads the core side
  // pointer and storage without synchronizers. an entry is read only after
  // write_pointer has passed it and rewritten only after read_pointer has
  assign report_enable = report_valid || !empty || dp_rst;

  pdl_clock_gate u_report_gate (
    .clk         (report_clk_in),
    .enable      (report_enable),
    .test_enable (test_enable),
    .gated_clk   (report_clk)
  );

  // serializer, most significant byte first
  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      byte_index <= '0;
      report_valid <= 1'b0;
      shift <= '0;
    end else if (dp_rst) begin
      read_pointer <= '0;
      byte_index <= '0;
      report_valid <= 1'b0;
      shift <= '0;
    end else if (report_valid && (byte_index != 3'd7)) begin
      byte_index <= byte_index + 3'd1;
      shift <= {shift[55:0], 8'd0};
    end else if (!empty) begin
      read_pointer <= read_pointer + 3'd1;
      byte_index <= '0;
      report_valid <= 1'b1;
      shift <= storage[read_pointer[1:0]];
    end else begin
      byte_index <= '0;
      report_valid <= 1'b0;
      shift <= '0;
    end
  end

  assign report_data = shift[63:56];

  // the serializer never passes the core side; a soft reset clears the two
  // pointers on different edges, so the check rests while it is high
  assert property (@(posedge clk) disable iff (!rst_n || dp_rst) (write_pointer - read_pointer) <= 3'd4);

endmodule
