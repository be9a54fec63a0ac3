module register_file
  import pdl_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  input  logic                       bus_req,
  input  logic                       bus_write,
  input  logic [14:0]                bus_addr,
  input  logic [15:0]                bus_wdata,
  output logic                       bus_ack,
  output logic [31:0]                bus_rdata,

  output logic                       dp_rst,
  output logic                       irq,

  output logic [CHANNELS-1:0]        channel_enable,
  output logic [CHANNELS-1:0]        cal_mode,
  output logic [CHANNELS-1:0][9:0]   threshold,
  output logic [7:0]                 dead_time,
  output logic [10:0]                min_lag,
  output logic [6:0]                 match_ratio,
  output logic [CHANNELS-1:0]        round_trip_write,
  output logic [15:0]                round_trip_data,
  input  logic [CHANNELS-1:0][15:0]  t_avg,
  input  logic [CHANNELS-1:0][18:0]  reciprocal,

  input  logic [4:0]                 queue_occupancy,
  input  logic                       search_busy,

  input  logic [CHANNELS-1:0]        detected,
  input  logic [CHANNELS-1:0]        matched,
  input  logic [CHANNELS-1:0]        unmatched,
  input  logic [CHANNELS-1:0]        dropped_full,
  input  logic [CHANNELS-1:0]        dropped_late,
  input  logic                       search_done,
  input  logic                       record_accepted,
  input  logic [CHANNELS-1:0]        cal_event,

  output logic [CHANNELS-1:0]        hist_clear,
  input  logic [CHANNELS-1:0]        hist_clear_busy,
  input  logic [CHANNELS-1:0]        hist_clear_done,
  input  logic [CHANNELS-1:0]        hist_sat,
  output logic [CHANNELS-1:0]        hist_read_valid,
  input  logic [CHANNELS-1:0]        hist_read_ready,
  output logic                       hist_read_type,
  output logic [8:0]                 hist_read_bin,
  input  logic [CHANNELS-1:0]        hist_read_data_valid,
  input  logic [CHANNELS-1:0][31:0]  hist_read_data
);

  localparam int OUTCOMES = 5;

  localparam logic [14:0] ADDR_ID = 15'h000;
  localparam logic [14:0] ADDR_CONFIG = 15'h001;
  localparam logic [14:0] ADDR_CONFIG2 = 15'h002;
  localparam logic [14:0] ADDR_CTRL = 15'h003;
  localparam logic [14:0] ADDR_STATUS = 15'h004;
  localparam logic [14:0] ADDR_IRQ_STATUS = 15'h005;
  localparam logic [14:0] ADDR_IRQ_ENABLE = 15'h006;
  localparam logic [14:0] ADDR_THRESHOLD = 15'h008;
  localparam logic [14:0] ADDR_DEAD_TIME = 15'h00C;
  localparam logic [14:0] ADDR_MIN_LAG = 15'h00D;
  localparam logic [14:0] ADDR_MATCH_RATIO = 15'h00E;
  localparam logic [14:0] ADDR_ROUND_TRIP = 15'h010;
  localparam logic [14:0] ADDR_RECIPROCAL = 15'h014;
  localparam logic [14:0] ADDR_SEARCHES = 15'h038;
  localparam logic [14:0] ADDR_RECORDS = 15'h039;
  localparam logic [14:0] ADDR_DONE_STAMP = 15'h03A;

  localparam logic [31:0] CONFIG_VALUE = {4'd0, 12'(D_KEEP), 3'd0, 5'(QUEUE_SLOTS), 3'd0, 5'(LANES)};
  localparam logic [31:0] CONFIG2_VALUE = {20'd0, 12'(D_START)};

  typedef enum logic [1:0] {
    HIST_IDLE,
    HIST_PENDING,
    HIST_WAIT
  } hist_state_t;

  logic                  write_strobe;
  logic                  read_strobe;
  logic                  ctrl_write;
  logic [4:0]            irq_status;
  logic [4:0]            irq_status_next;
  logic [4:0]            irq_enable;
  logic [4:0]            irq_enable_next;
  logic [4:0]            irq_events;
  logic [4:0]            soft_count;
  logic [CHANNELS-1:0]   clear_pending;
  logic [31:0]           outcome_count [CHANNELS][OUTCOMES];
  logic [CHANNELS-1:0]   outcome_strobe [OUTCOMES];
  logic [31:0]           searches;
  logic [31:0]           records;
  logic [19:0]           cycle_count;
  logic [31:0]           done_stamp;
  logic                  counter_hit;
  logic [1:0]            counter_channel;
  logic [2:0]            counter_kind;
  logic                  hist_hit;
  logic [31:0]           register_data;
  hist_state_t           hist_state;
  logic [CHANNELS-1:0]   hist_select;
  logic [31:0]           hist_data;
  logic                  hist_accept;
  logic                  hist_return;
  logic                  control_clk;
  logic                  interrupt_clk;
  logic                  tally_clk;

  // bus decode
  assign write_strobe = bus_req & bus_write;
  assign read_strobe = bus_req & ~bus_write;
  assign ctrl_write = write_strobe & (bus_addr == ADDR_CTRL);
  assign counter_channel = bus_addr[4:3];
  assign counter_kind = bus_addr[2:0];
  assign counter_hit = (bus_addr[14:5] == 10'd1) & (counter_channel != 2'd3) & (counter_kind < 3'(OUTCOMES));
  assign hist_hit = bus_addr[14] & (bus_addr[13:12] == 2'd0) & (bus_addr[11:10] != 2'd3);

  // bus written registers
  pdl_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (write_strobe || dp_rst || (soft_count != 5'd0) || (clear_pending != '0) || (round_trip_write != '0)),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  // settings
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= '0;
      cal_mode <= '0;
      dead_time <= 8'd32;
      min_lag <= 11'd32;
      match_ratio <= 7'd24;
      for (int c = 0; c < CHANNELS; c++) begin
        threshold[c] <= 10'd100;
      end
    end else if (write_strobe) begin
      if (bus_addr == ADDR_CTRL) begin
        channel_enable <= bus_wdata[2:0];
        cal_mode <= bus_wdata[6:4];
      end
      if (bus_addr == ADDR_DEAD_TIME) begin
        dead_time <= bus_wdata[7:0];
      end
      if (bus_addr == ADDR_MIN_LAG) begin
        min_lag <= bus_wdata[10:0];
      end
      if (bus_addr == ADDR_MATCH_RATIO) begin
        match_ratio <= bus_wdata[6:0];
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (bus_addr == ADDR_THRESHOLD + 15'(c)) begin
          threshold[c] <= bus_wdata[9:0];
        end
      end
    end
  end

  // round trip writes go to the position unit a cycle later
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_trip_write <= '0;
      round_trip_data <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        round_trip_write[c] <= write_strobe & (bus_addr == ADDR_ROUND_TRIP + 15'(c));
      end
      if (write_strobe) begin
        round_trip_data <= bus_wdata[15:0];
      end
    end
  end

  // soft reset, dp_rst high for exactly 16 cycles
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_count <= '0;
      dp_rst <= 1'b0;
    end else if (ctrl_write && bus_wdata[8]) begin
      soft_count <= 5'd15;
      dp_rst <= 1'b1;
    end else if (soft_count != 5'd0) begin
      soft_count <= soft_count - 5'd1;
    end else begin
      dp_rst <= 1'b0;
    end
  end

  // histogram clear
  // a clear written together with SOFT_RESET waits for the soft reset to end,
  // which would otherwise abort it
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= '0;
    end else if (ctrl_write) begin
      clear_pending <= clear_pending | bus_wdata[14:12];
    end else if (!dp_rst) begin
      clear_pending <= '0;
    end
  end

  assign hist_clear = dp_rst ? '0 : clear_pending;

  // interrupt
  always_comb begin
    irq_events[0] = |dropped_full | |dropped_late;
    irq_events[1] = |cal_event;
    irq_events[2] = |hist_clear_done;
    irq_events[3] = |hist_sat;
    // a record accepted for sending, in the cycle in which RECORDS advances
    irq_events[4] = record_accepted & ~dp_rst;
    irq_status_next = irq_status;
    irq_enable_next = irq_enable;
    if (write_strobe && bus_addr == ADDR_IRQ_STATUS) begin
      irq_status_next = irq_status & ~bus_wdata[4:0];
    end
    if (write_strobe && bus_addr == ADDR_IRQ_ENABLE) begin
      irq_enable_next = bus_wdata[4:0];
    end
    irq_status_next = irq_status_next | irq_events;
  end

  pdl_clock_gate u_interrupt_gate (
    .clk         (clk),
    .enable      (write_strobe || (irq_events != '0) || dp_rst),
    .test_enable (test_enable),
    .gated_clk   (interrupt_clk)
  );

  always_ff @(posedge interrupt_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
    end
  end

  // irq loads in every cycle, so that it never rests on the gated pair matching it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // outcome counters
  assign outcome_strobe[0] = detected;
  assign outcome_strobe[1] = matched;
  assign outcome_strobe[2] = unmatched;
  assign outcome_strobe[3] = dropped_full;
  assign outcome_strobe[4] = dropped_late;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_outcome
    logic        outcome_clk;
    logic [31:0] count [OUTCOMES];

    pdl_clock_gate u_outcome_gate (
      .clk         (clk),
      .enable      (dp_rst || detected[c] || matched[c] || unmatched[c] || dropped_full[c] || dropped_late[c]),
      .test_enable (test_enable),
      .gated_clk   (outcome_clk)
    );

    always_ff @(posedge outcome_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < OUTCOMES; k++) begin
          count[k] <= '0;
        end
      end else if (dp_rst) begin
        for (int k = 0; k < OUTCOMES; k++) begin
          count[k] <= '0;
        end
      end else begin
        for (int k = 0; k < OUTCOMES; k++) begin
          if (outcome_strobe[k][c]) begin
            count[k] <= count[k] + 32'd1;
          end
        end
      end
    end

    for (genvar k = 0; k < OUTCOMES; k++) begin : g_kind
      assign outcome_count[c][k] = count[k];
    end
  end

  // searches, records and the completion stamp
  pdl_clock_gate u_tally_gate (
    .clk         (clk),
    .enable      (dp_rst || search_done || record_accepted),
    .test_enable (test_enable),
    .gated_clk   (tally_clk)
  );

  always_ff @(posedge tally_clk or negedge rst_n) begin
    if (!rst_n) begin
      searches <= '0;
      records <= '0;
    end else if (dp_rst) begin
      searches <= '0;
      records <= '0;
    end else begin
      if (search_done) begin
        searches <= searches + 32'd1;
      end
      if (record_accepted) begin
        records <= records + 32'd1;
      end
    end
  end

  // completion stamp on a free-running cycle count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 20'd1;
    end
  end

  always_ff @(posedge tally_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_stamp <= '0;
    end else begin
      if (search_done && !dp_rst) begin
        done_stamp <= {searches[11:0] + 12'd1, cycle_count};
      end
    end
  end

  // register read
  always_comb begin
    register_data = '0;
    case (bus_addr)
      ADDR_ID: register_data = CHIP_ID;
      ADDR_CONFIG: register_data = CONFIG_VALUE;
      ADDR_CONFIG2: register_data = CONFIG2_VALUE;
      ADDR_CTRL: register_data = {25'd0, cal_mode, 1'b0, channel_enable};
      ADDR_STATUS: register_data = {15'd0, dp_rst, 1'b0, hist_clear_busy, 3'd0, search_busy, 3'd0, queue_occupancy};
      ADDR_IRQ_STATUS: register_data = {27'd0, irq_status};
      ADDR_IRQ_ENABLE: register_data = {27'd0, irq_enable};
      ADDR_THRESHOLD: register_data = {22'd0, threshold[0]};
      ADDR_THRESHOLD + 15'd1: register_data = {22'd0, threshold[1]};
      ADDR_THRESHOLD + 15'd2: register_data = {22'd0, threshold[2]};
      ADDR_DEAD_TIME: register_data = {24'd0, dead_time};
      ADDR_MIN_LAG: register_data = {21'd0, min_lag};
      ADDR_MATCH_RATIO: register_data = {25'd0, match_ratio};
      ADDR_ROUND_TRIP: register_data = {16'd0, t_avg[0]};
      ADDR_ROUND_TRIP + 15'd1: register_data = {16'd0, t_avg[1]};
      ADDR_ROUND_TRIP + 15'd2: register_data = {16'd0, t_avg[2]};
      ADDR_RECIPROCAL: register_data = {13'd0, reciprocal[0]};
      ADDR_RECIPROCAL + 15'd1: register_data = {13'd0, reciprocal[1]};
      ADDR_RECIPROCAL + 15'd2: register_data = {13'd0, reciprocal[2]};
      ADDR_SEARCHES: register_data = searches;
      ADDR_RECORDS: register_data = records;
      ADDR_DONE_STAMP: register_data = done_stamp;
      default: register_data = '0;
    endcase
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < OUTCOMES; k++) begin
        if (counter_hit && counter_channel == 2'(c) && counter_kind == 3'(k)) begin
          register_data = outcome_count[c][k];
        end
      end
    end
  end

  // histogram readout
  // the bridge holds bus_addr until the answer, so the request is taken from it
  // directly; a read waits while dp_rst holds the histogram in soft reset
  assign hist_read_type = bus_addr[9];
  assign hist_read_bin = bus_addr[8:0];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      hist_select[c] = (bus_addr[11:10] == 2'(c));
    end
  end

  assign hist_accept = |(hist_read_valid & hist_read_ready);
  assign hist_return = |(hist_read_data_valid & hist_select);

  always_comb begin
    hist_data = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (hist_select[c]) begin
        hist_data = hist_data | hist_read_data[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_state <= HIST_IDLE;
    end else begin
      case (hist_state)
        HIST_IDLE: begin
          if (read_strobe && hist_hit) begin
            hist_state <= HIST_PENDING;
          end
        end
        HIST_PENDING: begin
          if (hist_accept) begin
            hist_state <= HIST_WAIT;
          end
        end
        default: begin
          if (hist_return) begin
            hist_state <= HIST_IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    hist_read_valid = '0;
    if (hist_state == HIST_PENDING && !dp_rst) begin
      hist_read_valid = hist_select;
    end
  end

  // the bridge sends no request before the previous one is answered
  assert property (@(posedge clk) disable iff (!rst_n) bus_req |-> hist_state == HIST_IDLE);

  // answer
  always_comb begin
    bus_ack = 1'b0;
    bus_rdata = register_data;
    if (hist_state == HIST_WAIT && hist_return) begin
      bus_ack = 1'b1;
      bus_rdata = hist_data;
    end else if (bus_req && !(read_strobe && hist_hit)) begin
      bus_ack = 1'b1;
    end
  end

endmodule
