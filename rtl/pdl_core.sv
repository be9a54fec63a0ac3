module pdl_core
  import pdl_pkg::*;
(
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       adc_clk,
  input  logic [9:0] adc_a,
  input  logic [9:0] adc_b,
  input  logic [9:0] adc_c,
  output logic       report_clk,
  output logic [7:0] report_data,
  output logic       report_valid,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  input  logic       scan_en,
  input  logic       test_mode
);

  // clocks and resets
  logic                             adc_domain_clk;
  logic                             spi_domain_clk;
  logic                             report_divider;
  logic                             report_div_clk;
  logic                             core_rst_n;
  logic                             adc_rst_n;
  logic                             dp_rst;

  // register file settings
  logic [CHANNELS-1:0]              channel_enable;
  logic [CHANNELS-1:0]              cal_mode;
  logic [CHANNELS-1:0][9:0]         threshold;
  logic [7:0]                       dead_time;
  logic [10:0]                      min_lag;
  logic [6:0]                       match_ratio;
  logic [CHANNELS-1:0]              round_trip_write;
  logic [15:0]                      round_trip_data;
  logic [CHANNELS-1:0][15:0]        t_avg;
  logic [CHANNELS-1:0][18:0]        reciprocal;

  // front ends
  logic [CHANNELS-1:0][9:0]         adc_data;
  logic [CHANNELS-1:0]              detected;
  logic [CHANNELS-1:0]              desc_valid;
  logic [CHANNELS-1:0]              desc_ready;
  logic [CHANNELS-1:0][24:0]        desc_t0;
  logic [CHANNELS-1:0][15:0]        desc_charge;
  logic [CHANNELS-1:0][127:0]       desc_template;
  logic [CHANNELS-1:0][15:0]        wr_count;
  logic [CHANNELS-1:0]              rd_valid;
  logic [CHANNELS-1:0]              rd_ready;
  logic [CHANNELS-1:0][9:0]         rd_addr;
  logic [CHANNELS-1:0][63:0]        rd_data;
  logic [CHANNELS-1:0]              rd_data_valid;

  // queue and search
  logic                             deq_request;
  logic                             deq_valid;
  logic [1:0]                       deq_channel;
  logic [24:0]                      deq_t0;
  logic [15:0]                      deq_charge;
  logic [127:0]                     deq_template;
  logic                             deq_commit;
  logic                             absorb_valid;
  logic [1:0]                       absorb_channel;
  logic [15:0]                      absorb_t_ref;
  logic [CHANNELS-1:0]              dropped_full;
  logic [CHANNELS-1:0]              dropped_late;
  logic [4:0]                       queue_occupancy;
  logic                             group_valid;
  logic                             group_first;
  logic                             group_last;
  logic [10:0]                      group_lag;
  logic [LANES-1:0][21:0]           group_sums;
  logic [1:0]                       search_channel;
  logic [24:0]                      search_t0;
  logic [15:0]                      search_charge;
  logic                             peak_ready;
  logic                             search_done;
  logic                             search_busy;
  logic [CHANNELS-1:0]              unmatched;
  logic [CHANNELS-1:0]              matched;

  // results
  logic                             result_valid;
  logic                             result_ready;
  logic [1:0]                       result_channel;
  logic [24:0]                      result_t0;
  logic [15:0]                      result_charge;
  logic [10:0]                      result_lag;
  logic [CHANNELS-1:0]              hist_update_valid;
  logic [8:0]                       hist_bin;
  logic [15:0]                      hist_magnitude;
  logic                             rec_valid;
  logic                             rec_ready;
  logic [63:0]                      rec_data;
  logic                             record_accepted;
  logic [CHANNELS-1:0]              cal_event;

  // histograms
  logic [CHANNELS-1:0]              hist_clear;
  logic [CHANNELS-1:0]              hist_clear_busy;
  logic [CHANNELS-1:0]              hist_clear_done;
  logic [CHANNELS-1:0]              hist_sat;
  logic [CHANNELS-1:0]              hist_read_valid;
  logic [CHANNELS-1:0]              hist_read_ready;
  logic                             hist_read_type;
  logic [8:0]                       hist_read_bin;
  logic [CHANNELS-1:0]              hist_read_data_valid;
  logic [CHANNELS-1:0][31:0]        hist_read_data;

  // spi and bus
  logic                             command_load;
  logic                             command_read;
  logic [14:0]                      command_addr;
  logic                             write_load;
  logic [15:0]                      write_data;
  logic                             read_ready;
  logic [31:0]                      read_data;
  logic                             bus_req;
  logic                             bus_write;
  logic [14:0]                      bus_addr;
  logic [15:0]                      bus_wdata;
  logic                             bus_ack;
  logic [31:0]                      bus_rdata;

  // report port and scan
  logic [7:0]                       report_byte;
  logic [7:0]                       scan_out;

  // test clock muxes
  pdl_clock_mux u_adc_clock_mux (
    .clk0    (adc_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (adc_domain_clk)
  );

  pdl_clock_mux u_spi_clock_mux (
    .clk0    (spi_sclk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (spi_domain_clk)
  );

  // report clock divider
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      report_divider <= 1'b0;
    end else begin
      report_divider <= ~report_divider;
    end
  end

  // the report registers and the report_clk pad both take their clock from
  // this mux output, which is where the divided clock is defined
  pdl_clock_mux u_report_clock_mux (
    .clk0    (report_divider),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (report_div_clk)
  );

  assign report_clk = report_div_clk;

  // reset synchronizers
  pdl_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  pdl_reset_sync u_adc_reset_sync (
    .clk        (adc_domain_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (adc_rst_n)
  );

  // front ends, one per channel
  assign adc_data[0] = adc_a;
  assign adc_data[1] = adc_b;
  assign adc_data[2] = adc_c;

  front_end #(
    .CHANNEL (2'd0)
  ) u_front_end_a (
    .adc_clk       (adc_domain_clk),
    .adc_rst_n     (adc_rst_n),
    .adc_data      (adc_data[0]),
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .dp_rst        (dp_rst),
    .test_enable   (scan_en),
    .enable        (channel_enable[0]),
    .threshold     (threshold[0]),
    .dead_time     (dead_time),
    .detect        (detected[0]),
    .desc_valid    (desc_valid[0]),
    .desc_ready    (desc_ready[0]),
    .desc_channel  (),
    .desc_t0       (desc_t0[0]),
    .desc_charge   (desc_charge[0]),
    .desc_template (desc_template[0]),
    .wr_count      (wr_count[0]),
    .rd_valid      (rd_valid[0]),
    .rd_ready      (rd_ready[0]),
    .rd_addr       (rd_addr[0]),
    .rd_data       (rd_data[0]),
    .rd_data_valid (rd_data_valid[0])
  );

  front_end #(
    .CHANNEL (2'd1)
  ) u_front_end_b (
    .adc_clk       (adc_domain_clk),
    .adc_rst_n     (adc_rst_n),
    .adc_data      (adc_data[1]),
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .dp_rst        (dp_rst),
    .test_enable   (scan_en),
    .enable        (channel_enable[1]),
    .threshold     (threshold[1]),
    .dead_time     (dead_time),
    .detect        (detected[1]),
    .desc_valid    (desc_valid[1]),
    .desc_ready    (desc_ready[1]),
    .desc_channel  (),
    .desc_t0       (desc_t0[1]),
    .desc_charge   (desc_charge[1]),
    .desc_template (desc_template[1]),
    .wr_count      (wr_count[1]),
    .rd_valid      (rd_valid[1]),
    .rd_ready      (rd_ready[1]),
    .rd_addr       (rd_addr[1]),
    .rd_data       (rd_data[1]),
    .rd_data_valid (rd_data_valid[1])
  );

  front_end #(
    .CHANNEL (2'd2)
  ) u_front_end_c (
    .adc_clk       (adc_domain_clk),
    .adc_rst_n     (adc_rst_n),
    .adc_data      (adc_data[2]),
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .dp_rst        (dp_rst),
    .test_enable   (scan_en),
    .enable        (channel_enable[2]),
    .threshold     (threshold[2]),
    .dead_time     (dead_time),
    .detect        (detected[2]),
    .desc_valid    (desc_valid[2]),
    .desc_ready    (desc_ready[2]),
    .desc_channel  (),
    .desc_t0       (desc_t0[2]),
    .desc_charge   (desc_charge[2]),
    .desc_template (desc_template[2]),
    .wr_count      (wr_count[2]),
    .rd_valid      (rd_valid[2]),
    .rd_ready      (rd_ready[2]),
    .rd_addr       (rd_addr[2]),
    .rd_data       (rd_data[2]),
    .rd_data_valid (rd_data_valid[2])
  );

  // search path
  pulse_queue u_pulse_queue (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .dp_rst         (dp_rst),
    .test_enable    (scan_en),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_t0        (desc_t0),
    .desc_charge    (desc_charge),
    .desc_template  (desc_template),
    .wr_count       (wr_count),
    .deq_request    (deq_request),
    .deq_valid      (deq_valid),
    .deq_channel    (deq_channel),
    .deq_t0         (deq_t0),
    .deq_charge     (deq_charge),
    .deq_template   (deq_template),
    .deq_commit     (deq_commit),
    .search_done    (search_done),
    .absorb_valid   (absorb_valid),
    .absorb_channel (absorb_channel),
    .absorb_t_ref   (absorb_t_ref),
    .dropped_full   (dropped_full),
    .dropped_late   (dropped_late),
    .matched        (matched),
    .occupancy      (queue_occupancy)
  );

  correlator u_correlator (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .dp_rst         (dp_rst),
    .test_enable    (scan_en),
    .deq_request    (deq_request),
    .deq_valid      (deq_valid),
    .deq_channel    (deq_channel),
    .deq_t0         (deq_t0),
    .deq_charge     (deq_charge),
    .deq_template   (deq_template),
    .deq_commit     (deq_commit),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .rd_data_valid  (rd_data_valid),
    .wr_count       (wr_count),
    .group_valid    (group_valid),
    .group_first    (group_first),
    .group_last     (group_last),
    .group_lag      (group_lag),
    .group_sums     (group_sums),
    .search_channel (search_channel),
    .search_t0      (search_t0),
    .search_charge  (search_charge),
    .peak_ready     (peak_ready),
    .search_done    (search_done),
    .busy           (search_busy)
  );

  peak_finder u_peak_finder (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .dp_rst         (dp_rst),
    .test_enable    (scan_en),
    .min_lag        (min_lag),
    .match_ratio    (match_ratio),
    .group_valid    (group_valid),
    .group_first    (group_first),
    .group_last     (group_last),
    .group_lag      (group_lag),
    .group_sums     (group_sums),
    .search_channel (search_channel),
    .search_t0      (search_t0),
    .search_charge  (search_charge),
    .peak_ready     (peak_ready),
    .search_done    (search_done),
    .unmatched      (unmatched),
    .absorb_valid   (absorb_valid),
    .absorb_channel (absorb_channel),
    .absorb_t_ref   (absorb_t_ref),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_channel (result_channel),
    .result_t0      (result_t0),
    .result_charge  (result_charge),
    .result_lag     (result_lag)
  );

  position_unit u_position_unit (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .dp_rst            (dp_rst),
    .test_enable       (scan_en),
    .cal_mode          (cal_mode),
    .round_trip_write  (round_trip_write),
    .round_trip_data   ({CHANNELS{round_trip_data}}),
    .t_avg             (t_avg),
    .reciprocal        (reciprocal),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_channel    (result_channel),
    .result_t0         (result_t0),
    .result_charge     (result_charge),
    .result_lag        (result_lag),
    .hist_update_valid (hist_update_valid),
    .hist_bin          (hist_bin),
    .hist_magnitude    (hist_magnitude),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_data          (rec_data),
    .cal_event         (cal_event)
  );

  histogram u_histogram_a (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .dp_rst          (dp_rst),
    .test_enable     (scan_en),
    .update_valid    (hist_update_valid[0]),
    .bin             (hist_bin),
    .magnitude       (hist_magnitude),
    .read_valid      (hist_read_valid[0]),
    .read_ready      (hist_read_ready[0]),
    .read_type       (hist_read_type),
    .read_bin        (hist_read_bin),
    .read_data_valid (hist_read_data_valid[0]),
    .read_data       (hist_read_data[0]),
    .clear_start     (hist_clear[0]),
    .clear_busy      (hist_clear_busy[0]),
    .clear_done      (hist_clear_done[0]),
    .sat             (hist_sat[0])
  );

  histogram u_histogram_b (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .dp_rst          (dp_rst),
    .test_enable     (scan_en),
    .update_valid    (hist_update_valid[1]),
    .bin             (hist_bin),
    .magnitude       (hist_magnitude),
    .read_valid      (hist_read_valid[1]),
    .read_ready      (hist_read_ready[1]),
    .read_type       (hist_read_type),
    .read_bin        (hist_read_bin),
    .read_data_valid (hist_read_data_valid[1]),
    .read_data       (hist_read_data[1]),
    .clear_start     (hist_clear[1]),
    .clear_busy      (hist_clear_busy[1]),
    .clear_done      (hist_clear_done[1]),
    .sat             (hist_sat[1])
  );

  histogram u_histogram_c (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .dp_rst          (dp_rst),
    .test_enable     (scan_en),
    .update_valid    (hist_update_valid[2]),
    .bin             (hist_bin),
    .magnitude       (hist_magnitude),
    .read_valid      (hist_read_valid[2]),
    .read_ready      (hist_read_ready[2]),
    .read_type       (hist_read_type),
    .read_bin        (hist_read_bin),
    .read_data_valid (hist_read_data_valid[2]),
    .read_data       (hist_read_data[2]),
    .clear_start     (hist_clear[2]),
    .clear_busy      (hist_clear_busy[2]),
    .clear_done      (hist_clear_done[2]),
    .sat             (hist_sat[2])
  );

  // report port
  event_report u_event_report (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .dp_rst        (dp_rst),
    .test_enable   (scan_en),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .rec_accepted  (record_accepted),
    .report_clk_in (report_div_clk),
    .report_data   (report_byte),
    .report_valid  (report_valid)
  );

  // scan outputs share the report data pads in test mode
  pdl_scan_tap u_scan_tap_0 (.scan_out (scan_out[0]));
  pdl_scan_tap u_scan_tap_1 (.scan_out (scan_out[1]));
  pdl_scan_tap u_scan_tap_2 (.scan_out (scan_out[2]));
  pdl_scan_tap u_scan_tap_3 (.scan_out (scan_out[3]));
  pdl_scan_tap u_scan_tap_4 (.scan_out (scan_out[4]));
  pdl_scan_tap u_scan_tap_5 (.scan_out (scan_out[5]));
  pdl_scan_tap u_scan_tap_6 (.scan_out (scan_out[6]));
  pdl_scan_tap u_scan_tap_7 (.scan_out (scan_out[7]));

  assign report_data = test_mode ? scan_out : report_byte;

  // host interface
  spi_target u_spi_target (
    .spi_clk      (spi_domain_clk),
    .rst_n        (rst_n),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .command_load (command_load),
    .command_read (command_read),
    .command_addr (command_addr),
    .write_load   (write_load),
    .write_data   (write_data),
    .read_ready   (read_ready),
    .read_data    (read_data)
  );

  spi_bridge u_spi_bridge (
    .spi_clk      (spi_domain_clk),
    .spi_rst_n    (rst_n),
    .command_load (command_load),
    .command_read (command_read),
    .command_addr (command_addr),
    .write_load   (write_load),
    .write_data   (write_data),
    .read_ready   (read_ready),
    .read_data    (read_data),
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .bus_req      (bus_req),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_ack      (bus_ack),
    .bus_rdata    (bus_rdata)
  );

  register_file u_register_file (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .test_enable          (scan_en),
    .bus_req              (bus_req),
    .bus_write            (bus_write),
    .bus_addr             (bus_addr),
    .bus_wdata            (bus_wdata),
    .bus_ack              (bus_ack),
    .bus_rdata            (bus_rdata),
    .dp_rst               (dp_rst),
    .irq                  (irq),
    .channel_enable       (channel_enable),
    .cal_mode             (cal_mode),
    .threshold            (threshold),
    .dead_time            (dead_time),
    .min_lag              (min_lag),
    .match_ratio          (match_ratio),
    .round_trip_write     (round_trip_write),
    .round_trip_data      (round_trip_data),
    .t_avg                (t_avg),
    .reciprocal           (reciprocal),
    .queue_occupancy      (queue_occupancy),
    .search_busy          (search_busy),
    .detected             (detected),
    .matched              (matched),
    .unmatched            (unmatched),
    .dropped_full         (dropped_full),
    .dropped_late         (dropped_late),
    .search_done          (search_done),
    .record_accepted      (record_accepted),
    .cal_event            (cal_event),
    .hist_clear           (hist_clear),
    .hist_clear_busy      (hist_clear_busy),
    .hist_clear_done      (hist_clear_done),
    .hist_sat             (hist_sat),
    .hist_read_valid      (hist_read_valid),
    .hist_read_ready      (hist_read_ready),
    .hist_read_type       (hist_read_type),
    .hist_read_bin        (hist_read_bin),
    .hist_read_data_valid (hist_read_data_valid),
    .hist_read_data       (hist_read_data)
  );

endmodule
