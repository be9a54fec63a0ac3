module pdl_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // case file tags
  localparam int TAG_HEADER = 8'h01;
  localparam int TAG_SEGMENT = 8'h02;
  localparam int TAG_CHANNEL = 8'h03;
  localparam int TAG_EVENT = 8'h10;
  localparam int TAG_SETUP = 8'h20;
  localparam int TAG_WRITE = 8'h21;
  localparam int TAG_RELATIVE = 8'h22;
  localparam int TAG_RECORD = 8'h30;
  localparam int TAG_PULSE = 8'h31;
  localparam int TAG_REGISTER = 8'h40;
  localparam int TAG_HIST = 8'h41;
  localparam int TAG_PROBE = 8'h42;
  localparam int TAG_PROBE_OR_ZERO = 8'h44;
  localparam int TAG_HIST_OR_ZERO = 8'h45;
  localparam int TAG_PROBE_EITHER = 8'h46;
  localparam int TAG_WINDOW = 8'h50;
  localparam int TAG_CUT = 8'h51;
  localparam int TAG_SEGMENT_END = 8'hFE;
  localparam int TAG_END = 8'hFF;

  localparam int EXACT = 0;
  localparam int TABLE = 1;
  localparam int CUT_RESET = 2;
  localparam int CUT_SOFT = 3;

  // register map
  localparam int ID = 'h000;
  localparam int CONFIG = 'h001;
  localparam int CONFIG2 = 'h002;
  localparam int CTRL = 'h003;
  localparam int STATUS = 'h004;
  localparam int IRQ_STATUS = 'h005;
  localparam int IRQ_ENABLE = 'h006;
  localparam int THRESHOLD = 'h008;
  localparam int DEAD_TIME = 'h00C;
  localparam int MIN_LAG = 'h00D;
  localparam int MATCH_RATIO = 'h00E;
  localparam int ROUND_TRIP = 'h010;
  localparam int RECIPROCAL = 'h014;
  localparam int COUNTERS = 'h020;
  localparam int SEARCHES = 'h038;
  localparam int RECORDS = 'h039;
  localparam int DONE_STAMP = 'h03A;
  localparam int HIST = 'h4000;

  localparam logic [31:0] CHIP_ID = 32'h5044_4C32;
  localparam int SHAPE_LEN = 32;
  localparam int STEP = 3;

  // pins
  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b1;
  logic [9:0] adc_a = 10'd512;
  logic [9:0] adc_b = 10'd512;
  logic [9:0] adc_c = 10'd512;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  wire report_clk;
  wire [7:0] report_data;
  wire report_valid;
  wire spi_miso;
  wire irq;

  pdl_chip dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .adc_clk      (adc_clk),
    .adc_a        (adc_a),
    .adc_b        (adc_b),
    .adc_c        (adc_c),
    .report_clk   (report_clk),
    .report_data  (report_data),
    .report_valid (report_valid),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .irq          (irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  string test_name = "smoke";
  bit verbose = 1'b0;
  real core_period = 8.695;
  real watchdog_us = 3000.0;

  // verdict

  // +keep_going lists every mismatch and gives the verdict at the end, for diagnosis
  bit keep_going = 1'b0;
  int failures = 0;
  bit failed = 1'b0;

  function automatic void fail(input string message);
    if (keep_going) begin
      $display("mismatch at %0.1f ns: %s", $realtime, message);
      failures++;
      return;
    end
    $display("BENCH FAIL %s at %0.1f ns: %s", test_name, $realtime, message);
    failed = 1'b1;
    $error("%s", message);
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    verbose = $test$plusargs("verbose");
    keep_going = $test$plusargs("keep_going");
    // by default the segments' own length is allowed on top of the 3,000 us
    #1.0;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us += 0.01 * case_samples;
    #(watchdog_us * 1000.0 - 1.0);
    fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
  end

  // clocks

  initial begin
    #0.1;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  longint core_cycles = 0;

  always @(posedge core_clk) core_cycles++;

  // adc_clk is offset from core_clk so that their phases drift through every relation
  initial begin
    #1.3;
    forever #5.0 adc_clk = ~adc_clk;
  end

  // case file

  logic [95:0] case_memory [0:16383];
  logic [7:0] shape_memory [0:95];
  int case_lanes = 0;
  int case_d_start = 0;
  int case_d_keep = 0;
  int case_segments = 0;
  int segment_line [0:15];
  longint case_samples = 0;

  function automatic logic [7:0] tag_of(input int line);
    return case_memory[line][95:88];
  endfunction

  function automatic int aux_of(input int line);
    return int'(case_memory[line][87:64]);
  endfunction

  function automatic logic [63:0] payload_of(input int line);
    return case_memory[line][63:0];
  endfunction

  // The cases are read from the tree that the bench was built from, which for a patched copy is not the
  // working folder.
  function automatic string case_folder();
    string source;
    int length;
    source = `__FILE__;
    length = source.len();
    if (length < 12 || source.substr(length - 12, length - 1) != "tb/pdl_tb.sv")
      fail($sformatf("cannot find tests/cases from the bench source %s", source));
    return {source.substr(0, length - 13), "tests/cases"};
  endfunction

  // One set of cases for each core period, named after the nominal period in whole picoseconds. A wrong set
  // stops the run even with +keep_going, since nothing after it can be judged.
  function automatic bit case_set_matches(input string folder, input longint nominal_ps);
    logic [31:0] stated [0:1];
    int file;
    string problem;
    problem = "";
    file = $fopen({folder, "/period.hex"}, "r");
    if (file == 0) begin
      problem = $sformatf("no case set for +period_ns=%0.3f (%s/period.hex not found); run model/make_cases.py",
                          core_period, folder);
    end else begin
      $fclose(file);
      stated[0] = '1;
      stated[1] = '1;
      $readmemh({folder, "/period.hex"}, stated);
      if (stated[1] !== '1)
        problem = $sformatf("%s/period.hex holds more than one value", folder);
      else if (stated[0] !== 32'(nominal_ps))
        problem = $sformatf("%s/period.hex gives %0d ps, but +period_ns=%0.3f asks for %0d ps", folder, stated[0],
                            core_period, nominal_ps);
    end
    if (problem == "") return 1'b1;
    keep_going = 1'b0;
    fail(problem);
    return 1'b0;
  endfunction

  task automatic load_case();
    string folder;
    string path;
    longint nominal_ps;
    int line;
    nominal_ps = longint'(core_period * 1000.0);
    folder = $sformatf("%s/core_%0dps", case_folder(), nominal_ps);
    if (!case_set_matches(folder, nominal_ps)) return;
    path = $sformatf("%s/%s.hex", folder, test_name);
    for (int i = 0; i < 16384; i++) case_memory[i] = '1;
    $readmemh(path, case_memory);
    $readmemh({folder, "/shapes.hex"}, shape_memory);
    if (tag_of(0) != TAG_HEADER) fail($sformatf("%s has no header", path));
    case_segments = aux_of(0);
    case_lanes = int'(payload_of(0)[7:0]);
    case_d_start = int'(payload_of(0)[23:8]);
    case_d_keep = int'(payload_of(0)[39:24]);
    line = 1;
    for (int segment = 0; segment < case_segments; segment++) begin
      while (tag_of(line) != TAG_SEGMENT) begin
        if (tag_of(line) == TAG_END || line >= 16383) fail($sformatf("%s ends before segment %0d", path, segment));
        line++;
      end
      segment_line[segment] = line;
      case_samples += longint'(payload_of(line)[63:48]) + longint'(payload_of(line)[31:0]);
      line++;
    end
  endtask

  // current segment

  int seg_kind = EXACT;
  int seg_prefix = 1024;
  int seg_quiet = 0;
  int ch_base [3] = '{512, 512, 512};
  int ch_noise [3] = '{0, 0, 0};
  logic [15:0] ch_seed [3] = '{16'h1, 16'h1, 16'h1};
  logic [63:0] setup_list [$];
  int action_time [$];
  int action_kind [$];
  logic [63:0] action_data [$];
  int relative_record [$];
  int relative_offset [$];
  bit relative_less_bin [$];
  logic [63:0] relative_data [$];
  int event_time [$];
  int event_channel [$];
  int event_shape [$];
  int event_amplitude [$];
  int step_time [$];
  int step_channel [$];
  int step_amplitude [$];
  logic [63:0] expected_record [$];
  bit expected_seen [$];
  real expected_arrival [$];
  logic [63:0] table_record [$];
  bit table_matched [$];
  bit table_seen [$];
  int final_address [$];
  logic [31:0] final_value [$];
  int hist_address [$];
  logic [31:0] hist_value [$];
  bit hist_or_zero [$];
  int window_first = 0;
  int window_last = 0;
  int cut_t0 = -1;

  task automatic load_segment(input int segment);
    int line;
    int index;
    setup_list.delete();
    action_time.delete();
    action_kind.delete();
    action_data.delete();
    relative_record.delete();
    relative_offset.delete();
    relative_less_bin.delete();
    relative_data.delete();
    event_time.delete();
    event_channel.delete();
    event_shape.delete();
    event_amplitude.delete();
    step_time.delete();
    step_channel.delete();
    step_amplitude.delete();
    expected_record.delete();
    expected_seen.delete();
    expected_arrival.delete();
    table_record.delete();
    table_matched.delete();
    table_seen.delete();
    final_address.delete();
    final_value.delete();
    hist_address.delete();
    hist_value.delete();
    hist_or_zero.delete();
    cut_t0 = -1;
    line = segment_line[segment];
    seg_prefix = int'(payload_of(line)[63:48]);
    seg_kind = int'(payload_of(line)[47:40]);
    seg_quiet = int'(payload_of(line)[31:0]);
    line++;
    while (tag_of(line) != TAG_SEGMENT_END) begin
      case (int'(tag_of(line)))
        TAG_CHANNEL: begin
          index = aux_of(line);
          ch_base[index] = int'(payload_of(line)[9:0]);
          ch_noise[index] = int'(payload_of(line)[19:16]);
          ch_seed[index] = payload_of(line)[47:32];
        end
        TAG_SETUP: setup_list.push_back(payload_of(line));
        TAG_WRITE, TAG_PROBE, TAG_PROBE_OR_ZERO, TAG_PROBE_EITHER: begin
          // keep the actions in time order
          index = action_time.size();
          while (index > 0 && action_time[index - 1] > aux_of(line)) index--;
          action_time.insert(index, aux_of(line));
          action_kind.insert(index, tag_of(line) == TAG_WRITE ? 0 : tag_of(line) == TAG_PROBE ? 1 :
                                    tag_of(line) == TAG_PROBE_OR_ZERO ? 2 : 3);
          action_data.insert(index, payload_of(line));
        end
        TAG_RELATIVE: begin
          relative_record.push_back((aux_of(line) >> 16) & 'h7F);
          relative_less_bin.push_back(case_memory[line][87]);
          relative_offset.push_back(int'($signed(case_memory[line][79:64])));
          relative_data.push_back(payload_of(line));
        end
        TAG_EVENT: begin
          if (payload_of(line)[49:48] == 2'd3 || payload_of(line)[47:40] > 8'(STEP))
            fail($sformatf("bad event entry %h in the case file", case_memory[line]));
          if (payload_of(line)[47:40] == 8'(STEP)) begin
            step_time.push_back(aux_of(line));
            step_channel.push_back(int'(payload_of(line)[49:48]));
            step_amplitude.push_back(int'($signed(payload_of(line)[15:0])));
          end else begin
            event_time.push_back(aux_of(line));
            event_channel.push_back(int'(payload_of(line)[49:48]));
            event_shape.push_back(int'(payload_of(line)[47:40]));
            event_amplitude.push_back(int'($signed(payload_of(line)[15:0])));
          end
        end
        TAG_RECORD: begin
          expected_record.push_back(payload_of(line));
          expected_seen.push_back(1'b0);
          expected_arrival.push_back(0.0);
        end
        TAG_PULSE: begin
          table_record.push_back(payload_of(line));
          table_matched.push_back(aux_of(line) != 0);
          table_seen.push_back(1'b0);
        end
        TAG_REGISTER: begin
          final_address.push_back(aux_of(line));
          final_value.push_back(payload_of(line)[31:0]);
        end
        TAG_HIST, TAG_HIST_OR_ZERO: begin
          hist_address.push_back(HIST + aux_of(line));
          hist_value.push_back(payload_of(line)[31:0]);
          hist_or_zero.push_back(tag_of(line) == TAG_HIST_OR_ZERO);
        end
        TAG_WINDOW: begin
          window_first = int'(payload_of(line)[15:0]);
          window_last = int'(payload_of(line)[31:16]);
        end
        TAG_CUT: cut_t0 = aux_of(line);
        default: fail($sformatf("unknown entry %h in the case file", case_memory[line]));
      endcase
      line++;
    end
  endtask

  // adc stimulus

  longint adc_now = 0;
  bit wave_on = 1'b0;
  longint wave_start = 0;
  real wave_start_time = 0.0;
  int level [3] = '{512, 512, 512};
  longint level_edge = 0;
  logic [15:0] lfsr [3] = '{16'h1, 16'h1, 16'h1};
  longint drive_time [$];
  int drive_channel [$];
  int drive_shape [$];
  int drive_amplitude [$];
  int drive_first = 0;
  longint manual_time [$];
  int manual_channel [$];
  int manual_amplitude [$];

  function automatic int shape_value(input int shape, input int k);
    return int'($signed(shape_memory[shape * SHAPE_LEN + k]));
  endfunction

  function automatic int noise_of(input int channel);
    int mask;
    int value;
    mask = (1 << ch_noise[channel]) - 1;
    value = int'(lfsr[channel]) & mask;
    return value - ((1 << ch_noise[channel]) >> 1);
  endfunction

  function automatic void drive_samples();
    int value [3];
    longint k;
    for (int c = 0; c < 3; c++) value[c] = level[c];
    if (wave_on && adc_now >= wave_start) begin
      if (adc_now == wave_start) wave_start_time = $realtime - 3.0;
      for (int c = 0; c < 3; c++) begin
        value[c] += noise_of(c);
        lfsr[c] = {lfsr[c][14:0], lfsr[c][15] ^ lfsr[c][13] ^ lfsr[c][12] ^ lfsr[c][10]};
      end
      while (drive_first < drive_time.size() && drive_time[drive_first] + SHAPE_LEN <= adc_now) drive_first++;
      for (int i = drive_first; i < drive_time.size() && drive_time[i] <= adc_now; i++) begin
        k = adc_now - drive_time[i];
        if (k < SHAPE_LEN) value[drive_channel[i]] += (drive_amplitude[i] * shape_value(drive_shape[i], int'(k))) >>> 7;
      end
      for (int i = 0; i < step_time.size(); i++)
        if (wave_start + step_time[i] <= adc_now) value[step_channel[i]] += step_amplitude[i];
    end
    for (int i = 0; i < manual_time.size(); i++) begin
      k = adc_now - manual_time[i];
      if (k >= 0 && k < SHAPE_LEN) value[manual_channel[i]] += (manual_amplitude[i] * shape_value(0, int'(k))) >>> 7;
    end
    for (int c = 0; c < 3; c++) begin
      if (value[c] < 0) value[c] = 0;
      if (value[c] > 1023) value[c] = 1023;
    end
    adc_a = 10'(value[0]);
    adc_b = 10'(value[1]);
    adc_c = 10'(value[2]);
  endfunction

  // data changes 3 ns after the rising edge, inside the 1.0 to 5.0 ns window
  initial begin
    forever begin
      @(posedge adc_clk);
      adc_now++;
      #3.0;
      drive_samples();
    end
  end

  function automatic real time_of_sample(input int k);
    return wave_start_time + 10.0 * k;
  endfunction

  task automatic set_levels();
    bit changed;
    changed = 1'b0;
    for (int c = 0; c < 3; c++) begin
      if (level[c] != ch_base[c]) changed = 1'b1;
      level[c] = ch_base[c];
    end
    if (changed) level_edge = adc_now;
  endtask

  task automatic stop_wave();
    wave_on = 1'b0;
  endtask

  // resets and sample index epochs

  longint epoch_edge = 0;
  int epoch_slack = 10;
  longint start_low = 0;
  longint start_high = 0;
  longint start_index = -1;
  bit segment_active = 1'b0;
  bit cut_window = 1'b0;
  bit directed = 1'b0;
  int directed_records = 0;

  task automatic check_reset_outputs();
    if (report_clk !== 1'b0) fail("report_clk is not held low while rst_n is low");
    if (report_valid !== 1'b0) fail("report_valid is not 0 while rst_n is low");
    if (report_data !== 8'd0) fail("report_data is not 0 while rst_n is low");
    if (irq !== 1'b0) fail("irq is not 0 while rst_n is low");
    if (spi_miso !== 1'b0) fail("spi_miso is not 0 while rst_n is low");
  endtask

  // rst_n low for low_ns, with the outputs checked during it; returns at the release
  task automatic pulse_reset(input real low_ns);
    rst_n = 1'b0;
    #(low_ns / 2.0);
    check_reset_outputs();
    #(low_ns / 2.0 - 1.0);
    check_reset_outputs();
    #1.0;
    rst_n = 1'b1;
    epoch_edge = adc_now;
    epoch_slack = 10;
    ctrl_shadow = 0;
    irq_enable_shadow = 0;
  endtask

  // spi host, mode 0 at 25 MHz

  real spi_half = 20.0;
  real cs_gap = 40.0;
  bit spi_busy = 1'b0;
  longint spi_last_edge_adc = 0;
  real spi_last_edge_time = 0.0;
  real spi_command_time = 0.0;
  longint spi_last_edge_cycle = 0;
  logic [31:0] ctrl_shadow = 0;
  logic [31:0] irq_enable_shadow = 0;

  task automatic spi_frame(input logic [95:0] bits, input int count, input bit read, output logic [31:0] data,
                           input bit hold_last = 1'b0);
    wait (!spi_busy);
    spi_busy = 1'b1;
    data = 0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < count; i++) begin
      spi_mosi = bits[count - 1 - i];
      #(spi_half - 1.0);
      if (read && i >= 24 && i < 56) data = {data[30:0], spi_miso};
      else if (rst_n && spi_miso !== 1'b0) fail($sformatf("spi_miso is %b outside the data bits, edge %0d", spi_miso, i + 1));
      #1.0;
      // hold_last keeps the last rising edge back until two bytes of a record have arrived, then gives it 1 ns
      // after a core_clk edge
      if (hold_last && i == count - 1) begin
        for (int cycle = 0; cycle < 64 && receive_bytes < 2; cycle++) @(posedge core_clk);
        #1.0;
      end
      spi_sclk = 1'b1;
      spi_last_edge_time = $realtime;
      spi_last_edge_adc = adc_now;
      spi_last_edge_cycle = core_cycles;
      if (i == 15) spi_command_time = $realtime;
      #(spi_half);
      spi_sclk = 1'b0;
    end
    // cs_n rises with the last falling edge, half a period after the last rising edge
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(cs_gap);
    spi_busy = 1'b0;
  endtask

  task automatic spi_write(input int address, input logic [31:0] data, input bit hold_last = 1'b0);
    logic [31:0] unused;
    spi_frame({48'd0, 1'b0, 15'(address), data}, 48, 1'b0, unused, hold_last);
    if (address == CTRL) ctrl_shadow = data & 32'h77;
    if (address == IRQ_ENABLE) irq_enable_shadow = data & 32'h1F;
  endtask

  task automatic spi_read(input int address, output logic [31:0] data);
    spi_frame({40'd0, 1'b1, 15'(address), 40'd0}, 56, 1'b1, data);
  endtask

  task automatic expect_register(input int address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    spi_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic clear_histograms();
    spi_write(CTRL, ctrl_shadow | 32'h7000);
    wait_clear_done();
  endtask

  task automatic wait_clear_done();
    wait_clear_idle();
    spi_write(IRQ_STATUS, 32'h1F);
  endtask

  task automatic wait_clear_idle();
    logic [31:0] status;
    for (int poll = 0; poll < 20; poll++) begin
      spi_read(STATUS, status);
      if (status[14:12] == 3'b000) break;
      if (poll == 19) fail("histogram clear still busy after 20 status reads");
    end
  endtask

  task automatic check_identity();
    logic [31:0] value;
    expect_register(ID, CHIP_ID, "ID");
    spi_read(CONFIG, value);
    if (int'(value[4:0]) != case_lanes)
      fail($sformatf("CONFIG gives LANES %0d but the cases were generated for %0d; run model/make_cases.py", value[4:0], case_lanes));
    if (value[12:8] != 5'd16) fail($sformatf("CONFIG gives queue depth %0d, expected 16", value[12:8]));
    if (int'(value[27:16]) != case_d_keep) fail($sformatf("CONFIG gives D_KEEP %0d, expected %0d", value[27:16], case_d_keep));
    if (value !== 32'(case_lanes | (16 << 8) | (case_d_keep << 16)))
      fail($sformatf("CONFIG reads 0x%08h, with bits set outside its fields", value));
    expect_register(CONFIG2, 32'(case_d_start), "CONFIG2 (D_START)");
  endtask

  // report port

  logic [63:0] receive_shift = 0;
  int receive_bytes = 0;
  real receive_first = 0.0;
  int partial_bytes = 0;
  real partial_time = 0.0;
  logic [63:0] received_record [$];
  real received_time [$];
  int segment_records = 0;

  function automatic string describe(input logic [63:0] record);
    return $sformatf("channel %0d cal %0d bin %0d lag %0d charge %0d t0 %0d", record[63:62], record[61], record[60:52],
                     record[51:41], $signed(record[40:25]), record[24:0]);
  endfunction

  function automatic bit same_result(input logic [63:0] a, input logic [63:0] b);
    return a[63:25] == b[63:25];
  endfunction

  // the distance is taken on the whole time stamp, since a long segment passes 2^16 samples
  function automatic void check_absorbed(input logic [63:0] record);
    logic [24:0] distance;
    for (int i = received_record.size() - segment_records; i < received_record.size(); i++) begin
      if (received_record[i][63:62] == record[63:62]) begin
        distance = record[24:0] - (received_record[i][24:0] + 25'(received_record[i][51:41]));
        if ($signed(distance) <= 8 && $signed(distance) >= -8)
          fail($sformatf("searched the reflection (%s) that the search of (%s) had matched", describe(record),
                         describe(received_record[i])));
      end
    end
  endfunction

  function automatic void learn_start(input logic [63:0] record, ref logic [63:0] list [$], input bit need_match,
                                      ref bit matched [$]);
    longint offset;
    for (int i = 0; i < list.size(); i++) begin
      offset = longint'(record[24:0]) - longint'(list[i][24:0]);
      if (same_result(list[i], record) && offset >= start_low && offset <= start_high && (!need_match || matched[i])) begin
        start_index = offset;
        return;
      end
    end
    fail($sformatf("first record (%s) matches no expected record with a start index in %0d..%0d", describe(record),
                   start_low, start_high));
  endfunction

  function automatic void accept_record(input logic [63:0] record, input real arrival);
    logic [63:0] local_record;
    int found;
    bit dummy [$];
    if (!segment_active) begin
      if (cut_window) return;
      if (directed) begin
        directed_records++;
        return;
      end
      fail($sformatf("record outside a test segment: %s", describe(record)));
    end
    if (seg_kind == EXACT) begin
      if (start_index < 0) learn_start(record, expected_record, 1'b0, dummy);
      local_record = {record[63:25], 25'(longint'(record[24:0]) - start_index)};
      found = -1;
      for (int i = 0; i < expected_record.size(); i++)
        if (expected_record[i][63:62] == local_record[63:62] && expected_record[i][24:0] == local_record[24:0]) found = i;
      if (found < 0) fail($sformatf("unexpected record %s (start index %0d)", describe(record), start_index));
      if (expected_record[found] !== local_record)
        fail($sformatf("record %s differs from the model's %s", describe(local_record), describe(expected_record[found])));
      if (expected_seen[found]) fail($sformatf("record %s received twice", describe(record)));
      expected_seen[found] = 1'b1;
      expected_arrival[found] = arrival;
    end else begin
      if (start_index < 0) learn_start(record, table_record, 1'b1, table_matched);
      local_record = {record[63:25], 25'(longint'(record[24:0]) - start_index)};
      found = -1;
      for (int i = 0; i < table_record.size(); i++)
        if (table_record[i][63:62] == local_record[63:62] && table_record[i][24:0] == local_record[24:0]) found = i;
      if (found < 0) fail($sformatf("record %s is for no detected pulse (start index %0d)", describe(record), start_index));
      if (!table_matched[found]) fail($sformatf("record %s for a pulse that the model does not match", describe(local_record)));
      if (!same_result(table_record[found], local_record))
        fail($sformatf("record %s differs from the model's %s", describe(local_record), describe(table_record[found])));
      if (table_seen[found]) fail($sformatf("record %s received twice", describe(record)));
      table_seen[found] = 1'b1;
    end
    check_absorbed(record);
    if (verbose) $display("%0.1f ns: record %s, start index %0d", arrival, describe(record), start_index);
    received_record.push_back(record);
    received_time.push_back(arrival);
    segment_records++;
  endfunction

  // the board samples on the rising edge of report_clk what was launched on the one before
  always @(posedge report_clk) begin
    if (report_valid) begin
      if (receive_bytes == 0) receive_first = $realtime;
      receive_shift = {receive_shift[55:0], report_data};
      receive_bytes++;
      if (receive_bytes == 8) begin
        receive_bytes = 0;
        accept_record(receive_shift, receive_first);
      end
    end else if (receive_bytes != 0) begin
      if (!cut_window) fail($sformatf("report_valid fell after %0d bytes of a record", receive_bytes));
      partial_bytes = receive_bytes;
      partial_time = $realtime;
      receive_bytes = 0;
    end
  end

  always @(negedge rst_n) receive_bytes = 0;

  // segments

  bit actions_busy = 1'b0;
  int relative_busy = 0;
  int wave_number = 0;

  task automatic wait_sample(input longint k);
    while (adc_now < wave_start + k) @(posedge adc_clk);
  endtask

  task automatic start_wave();
    longint since;
    since = level_edge > epoch_edge ? level_edge : epoch_edge;
    while (adc_now < since + seg_prefix + 16) @(posedge adc_clk);
    @(negedge adc_clk);
    wave_start = adc_now + 1;
    start_high = wave_start - epoch_edge;
    start_low = start_high - epoch_slack;
    start_index = -1;
    drive_time.delete();
    drive_channel.delete();
    drive_shape.delete();
    drive_amplitude.delete();
    for (int i = 0; i < event_time.size(); i++) begin
      drive_time.push_back(wave_start + event_time[i]);
      drive_channel.push_back(event_channel[i]);
      drive_shape.push_back(event_shape[i]);
      drive_amplitude.push_back(event_amplitude[i]);
    end
    drive_first = 0;
    for (int c = 0; c < 3; c++) lfsr[c] = ch_seed[c];
    segment_records = 0;
    wave_on = 1'b1;
    wave_number++;
  endtask

  task automatic check_irq_pin(input logic [31:0] status);
    #1.0;
    if (irq !== |(status[4:0] & irq_enable_shadow[4:0]))
      fail($sformatf("irq is %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", irq, status, irq_enable_shadow));
  endtask

  task automatic run_actions();
    logic [31:0] value;
    int address;
    for (int i = 0; i < action_time.size(); i++) begin
      wait_sample(action_time[i]);
      address = int'(action_data[i][46:32]);
      if (action_kind[i] == 0) begin
        spi_write(address, action_data[i][31:0]);
      end else begin
        spi_read(address, value);
        if (verbose) $display("register 0x%04h reads 0x%08h at sample %0d, model 0x%08h", address, value, action_time[i],
                              action_data[i][31:0]);
        // a bin that a clear may or may not have reached before its update reads either way, and so does
        // ROUND_TRIP after a write that meets a calibration update
        if (value !== action_data[i][31:0] && !(action_kind[i] == 2 && value == 0)
            && !(action_kind[i] == 3 && value == 32'(action_data[i][63:48])))
          fail($sformatf("register 0x%04h reads 0x%08h at sample %0d, the model gives 0x%08h%s", address, value,
                         action_time[i], action_data[i][31:0],
                         action_kind[i] == 2 ? " or 0" :
                         action_kind[i] == 3 ? $sformatf(" or 0x%08h", 32'(action_data[i][63:48])) : ""));
        if (address == IRQ_STATUS) check_irq_pin(value);
      end
    end
    actions_busy = 1'b0;
  endtask

  // a write placed relative to the predicted commit of a record, from the latency measured on record 0
  task automatic run_relative(input int number);
    real latency;
    real target;
    int record;
    record = relative_record[number];
    wait (expected_seen[0]);
    latency = expected_arrival[0] - time_of_sample(int'(expected_record[0][24:0]));
    target = time_of_sample(int'(expected_record[record][24:0])) + latency + relative_offset[number] * core_period;
    // a clear placed against the record's own bin, which its sweep reaches that many cycles after the start
    if (relative_less_bin[number]) target -= expected_record[record][60:52] * core_period;
    target -= 2.0 * spi_half * 48.0 + spi_half;
    if (target > $realtime) #(target - $realtime);
    spi_write(int'(relative_data[number][46:32]), relative_data[number][31:0]);
    relative_busy--;
  endtask

  task automatic start_relative();
    relative_busy = relative_record.size();
    for (int i = 0; i < relative_record.size(); i++) begin
      fork
        automatic int number = i;
        run_relative(number);
      join_none
    end
  endtask

  task automatic check_final_exact();
    logic [31:0] value;
    logic [31:0] counter [3][5];
    logic [31:0] irq_status;
    for (int i = 0; i < expected_record.size(); i++)
      if (!expected_seen[i]) fail($sformatf("record %s was not received", describe(expected_record[i])));
    irq_status = 0;
    for (int i = 0; i < final_address.size(); i++) begin
      spi_read(final_address[i], value);
      if (verbose) $display("register 0x%03h reads 0x%08h, model 0x%08h", final_address[i], value, final_value[i]);
      if (value !== final_value[i])
        fail($sformatf("register 0x%03h reads 0x%08h at the end, the model gives 0x%08h", final_address[i], value,
                       final_value[i]));
      if (final_address[i] >= COUNTERS && final_address[i] < COUNTERS + 24 && final_address[i][2:0] < 5)
        counter[(final_address[i] - COUNTERS) >> 3][final_address[i][2:0]] = value;
      if (final_address[i] == IRQ_STATUS) irq_status = value;
      if (final_address[i] == RECORDS && value != 32'(segment_records))
        fail($sformatf("RECORDS reads %0d but %0d records were received", value, segment_records));
    end
    check_irq_pin(irq_status);
    for (int c = 0; c < 3; c++)
      if (counter[c][0] != counter[c][1] + counter[c][2] + counter[c][3] + counter[c][4])
        fail($sformatf("channel %0d: DETECTED %0d is not MATCHED + UNMATCHED + DROPPED_FULL + DROPPED_LATE", c, counter[c][0]));
    for (int i = 0; i < hist_address.size(); i++) begin
      spi_read(hist_address[i], value);
      if (value !== hist_value[i] && !(hist_or_zero[i] && value == 0))
        fail($sformatf("histogram 0x%04h reads 0x%08h, the model gives 0x%08h", hist_address[i], value, hist_value[i]));
    end
  endtask

  // with timing-dependent drops, records are checked against each pulse's own result and the histograms against the records
  task automatic check_final_table();
    logic [31:0] value;
    logic [31:0] counter [3][5];
    int detected [3];
    int matched [3];
    int received [3];
    logic [63:0] record;
    int count;
    longint charge;
    for (int c = 0; c < 3; c++) begin
      detected[c] = 0;
      matched[c] = 0;
      received[c] = 0;
      for (int k = 0; k < 5; k++) spi_read(COUNTERS + 8 * c + k, counter[c][k]);
    end
    for (int i = 0; i < table_record.size(); i++) begin
      detected[table_record[i][63:62]]++;
      if (table_matched[i]) matched[table_record[i][63:62]]++;
    end
    for (int i = received_record.size() - segment_records; i < received_record.size(); i++)
      received[received_record[i][63:62]]++;
    for (int c = 0; c < 3; c++) begin
      if (counter[c][0] != 32'(detected[c]))
        fail($sformatf("channel %0d: DETECTED %0d, the model detects %0d pulses", c, counter[c][0], detected[c]));
      if (counter[c][0] != counter[c][1] + counter[c][2] + counter[c][3] + counter[c][4])
        fail($sformatf("channel %0d: DETECTED %0d is not MATCHED + UNMATCHED + DROPPED_FULL + DROPPED_LATE", c, counter[c][0]));
      if (received[c] + int'(counter[c][3] + counter[c][4]) < matched[c])
        fail($sformatf("channel %0d: %0d records and %0d drops for %0d pulses that match", c, received[c],
                       counter[c][3] + counter[c][4], matched[c]));
    end
    spi_read(RECORDS, value);
    if (value != 32'(segment_records)) fail($sformatf("RECORDS reads %0d but %0d records were received", value, segment_records));
    spi_read(SEARCHES, value);
    if (value < 32'(segment_records)) fail($sformatf("SEARCHES %0d is below RECORDS %0d", value, segment_records));
    for (int i = received_record.size() - segment_records; i < received_record.size(); i++) begin
      record = received_record[i];
      if (record[61]) continue;
      count = 0;
      charge = 0;
      for (int j = received_record.size() - segment_records; j < received_record.size(); j++)
        if (received_record[j][63:62] == record[63:62] && received_record[j][60:52] == record[60:52] && !received_record[j][61]) begin
          count++;
          charge += $signed(received_record[j][40:25]) < 0 ? -longint'($signed(received_record[j][40:25]))
                                                             : longint'(received_record[j][40:25]);
        end
      spi_read(HIST + 'h400 * record[63:62] + 'h200 + record[60:52], value);
      if (value != 32'(count)) fail($sformatf("count histogram of channel %0d bin %0d reads %0d, %0d records name it",
                                              record[63:62], record[60:52], value, count));
      spi_read(HIST + 'h400 * record[63:62] + record[60:52], value);
      if (value != 32'(charge)) fail($sformatf("charge histogram of channel %0d bin %0d reads %0d, its records sum to %0d",
                                               record[63:62], record[60:52], value, charge));
    end
  endtask

  // a clear of one channel, and a read of a counted bin issued three cycles after the sweep step of that bin, so
  // that the read meets the step's zero on its way into the memory. Both frames start 1 ns after a core_clk edge so
  // that no SPI edge meets one. The sweep steps bin 0 five core edges after the 48th SPI edge, and a read is issued
  // four core edges after the 16th.
  task automatic check_swept_bin(input int channel, input int bin);
    logic [31:0] value;
    longint start;
    int command_edges;
    @(posedge core_clk);
    #1.0;
    spi_write(CTRL, ctrl_shadow | (32'h1000 << channel));
    command_edges = int'($floor((spi_half + 15.0 * 2.0 * spi_half + 1.0) / core_period));
    start = spi_last_edge_cycle + bin + 4 - command_edges;
    // a bin below about 75 is swept before the read frame can start
    if (core_cycles < start) begin
      wait (core_cycles == start);
      #1.0;
      spi_read(HIST + 'h400 * channel + 'h200 + bin, value);
      if (value !== 0)
        fail($sformatf("count of channel %0d bin %0d reads %0d three cycles after the clear swept it", channel, bin, value));
    end
    wait_clear_done();
  endtask

  task automatic check_swept_bins();
    int bin [3] = '{-1, -1, -1};
    for (int i = received_record.size() - segment_records; i < received_record.size(); i++)
      if (!received_record[i][61] && int'(received_record[i][60:52]) > bin[received_record[i][63:62]])
        bin[received_record[i][63:62]] = int'(received_record[i][60:52]);
    for (int c = 0; c < 3; c++)
      if (bin[c] >= 0) check_swept_bin(c, bin[c]);
  endtask

  task automatic run_segment(input int segment);
    load_segment(segment);
    set_levels();
    for (int i = 0; i < setup_list.size(); i++) spi_write(int'(setup_list[i][46:32]), setup_list[i][31:0]);
    clear_histograms();
    start_wave();
    segment_active = 1'b1;
    actions_busy = 1'b1;
    fork
      run_actions();
    join_none
    start_relative();
    if (test_name == "histogram") begin
      fork
        histogram_reads();
      join_none
    end
    if (test_name == "workload") begin
      fork
        workload_reads();
      join_none
    end
    if (seg_kind == CUT_RESET || seg_kind == CUT_SOFT) return;
    wait_sample(seg_quiet);
    wait (!actions_busy && relative_busy == 0 && !workload_busy && !histogram_busy);
    if (seg_kind == EXACT) check_final_exact();
    else check_final_table();
    check_swept_bins();
    segment_active = 1'b0;
    stop_wave();
  endtask

  // histogram: reads of each record's bin placed around its update. A record that left before the read's command
  // was decoded had its update issued before the read, so the read must include it.

  bit histogram_busy = 1'b0;

  task automatic histogram_reads();
    real latency;
    real target;
    int offset [4] = '{-4, 0, 4, 8};
    logic [31:0] value;
    int count_before;
    int count_after;
    logic [63:0] record;
    int last;
    histogram_busy = 1'b1;
    wait (expected_seen[0]);
    latency = expected_arrival[0] - time_of_sample(int'(expected_record[0][24:0]));
    last = expected_record.size();
    for (int i = 0; i < relative_record.size(); i++)
      if (relative_record[i] < last) last = relative_record[i];
    for (int n = 1; n < last; n++) begin
      record = expected_record[n];
      // the request reaches the core about three cycles after the 16th rising edge
      target = time_of_sample(int'(record[24:0])) + latency + (offset[n % 4] - 3) * core_period;
      target -= spi_half + 15.0 * 2.0 * spi_half + 3.0 * core_period;
      if (target > $realtime) #(target - $realtime);
      spi_read(HIST + 'h400 * record[63:62] + 'h200 + record[60:52], value);
      count_before = count_bin(record, spi_command_time);
      count_after = count_bin(record, $realtime);
      if (int'(value) < count_before || int'(value) > count_after + 1)
        fail($sformatf("count of channel %0d bin %0d reads %0d, with %0d records before the command and %0d after",
                       record[63:62], record[60:52], value, count_before, count_after));
    end
    histogram_busy = 1'b0;
  endtask

  function automatic int count_bin(input logic [63:0] record, input real limit);
    int count;
    count = 0;
    for (int i = received_record.size() - segment_records; i < received_record.size(); i++)
      if (received_record[i][63:52] == record[63:52] && received_time[i] < limit) count++;
    return count;
  endfunction

  // workload: spi traffic throughout, with DONE_STAMP snapshots for the search rate

  bit workload_busy = 1'b0;
  bit service_on = 1'b0;
  bit service_busy = 1'b0;
  int records_serviced = 0;
  int snapshot_count [$];
  int snapshot_stamp [$];
  int snapshot_records [$];

  // the interrupt service goes ahead of these reads, which would otherwise hold the bus without a break
  task automatic workload_read(input int address, output logic [31:0] value);
    wait (!service_busy);
    spi_read(address, value);
  endtask

  task automatic workload_reads();
    logic [31:0] value;
    logic [31:0] last_counter [24];
    int channel;
    int kind;
    int step;
    workload_busy = 1'b1;
    for (int i = 0; i < 24; i++) last_counter[i] = 0;
    step = 0;
    while (adc_now < wave_start + seg_quiet - 1000) begin
      workload_read(DONE_STAMP, value);
      snapshot_count.push_back(int'(value[31:20]));
      snapshot_stamp.push_back(int'(value[19:0]));
      snapshot_records.push_back(segment_records);
      channel = step % 3;
      kind = (step / 3) % 5;
      workload_read(COUNTERS + 8 * channel + kind, value);
      if (value < last_counter[8 * channel + kind])
        fail($sformatf("counter 0x%03h went down from %0d to %0d", COUNTERS + 8 * channel + kind,
                       last_counter[8 * channel + kind], value));
      last_counter[8 * channel + kind] = value;
      if (segment_records > 0) begin
        int count_before;
        int count_after;
        logic [63:0] record;
        record = received_record[received_record.size() - 1 - (step % segment_records)];
        workload_read(HIST + 'h400 * record[63:62] + 'h200 + record[60:52], value);
        count_before = count_bin(record, spi_command_time);
        count_after = count_bin(record, $realtime);
        if (int'(value) < count_before || int'(value) > count_after + 1)
          fail($sformatf("count of channel %0d bin %0d reads %0d with %0d records before the read and %0d after",
                         record[63:62], record[60:52], value, count_before, count_after));
      end
      step++;
    end
    workload_busy = 1'b0;
  endtask

  task automatic report_workload();
    logic [31:0] config_value;
    int first;
    int last;
    real cycles;
    real limit;
    real pairs;
    int lanes;
    spi_read(CONFIG, config_value);
    lanes = int'(config_value[4:0]);
    first = -1;
    last = -1;
    for (int i = 0; i < snapshot_count.size(); i++) begin
      if (snapshot_count[i] >= window_first + 1 && snapshot_count[i] <= window_last) begin
        if (first < 0) first = i;
        if (snapshot_count[i] != snapshot_count[first]) last = i;
      end
    end
    if (first < 0 || last < 0 || snapshot_count[last] - snapshot_count[first] < 4)
      fail($sformatf("too few DONE_STAMP snapshots while the correlator was saturated (searches %0d to %0d)",
                     window_first + 1, window_last));
    cycles = real'((snapshot_stamp[last] - snapshot_stamp[first]) & 32'hFFFFF) / real'(snapshot_count[last] - snapshot_count[first]);
    pairs = real'(snapshot_records[last] - snapshot_records[first]) /
            (real'((snapshot_stamp[last] - snapshot_stamp[first]) & 32'hFFFFF) * core_period * 1.0e-9);
    limit = 32768.0 / lanes + 110.0;
    $display("FIGURE search_cycles %0.1f", cycles);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE pairs_per_second %0.0f", pairs);
    $display("workload: %0d searches from DONE_STAMP, %0.1f cycles each against %0.1f, %0d records in all",
             snapshot_count[last] - snapshot_count[first], cycles, limit, segment_records);
    if (cycles > limit) fail($sformatf("a search takes %0.1f cycles, over the limit of %0.1f", cycles, limit));
    if (cycles < 16.0 * ((2048 + lanes - 1) / lanes)) fail($sformatf("a search takes %0.1f cycles, less than its multiply phase", cycles));
  endtask

  // register checks after rst_n

  task automatic check_reset_values(input string what);
    expect_register(CTRL, 0, what);
    expect_register(IRQ_ENABLE, 0, what);
    for (int c = 0; c < 3; c++) expect_register(THRESHOLD + c, 100, what);
    expect_register(DEAD_TIME, 32, what);
    expect_register(MIN_LAG, 32, what);
    expect_register(MATCH_RATIO, 24, what);
    for (int c = 0; c < 3; c++) expect_register(ROUND_TRIP + c, 32'h7FF0, what);
    for (int c = 0; c < 3; c++) expect_register(RECIPROCAL + c, 4098, what);
  endtask

  task automatic check_counters_zero(input string what);
    for (int c = 0; c < 3; c++)
      for (int k = 0; k < 5; k++) expect_register(COUNTERS + 8 * c + k, 0, what);
    expect_register(SEARCHES, 0, what);
    expect_register(RECORDS, 0, what);
  endtask

  // tests

  task automatic test_smoke();
    logic [31:0] value;
    check_reset_values("reset value");
    check_counters_zero("counter after reset");
    expect_register(IRQ_STATUS, 0, "IRQ_STATUS after reset");
    expect_register(STATUS, 0, "STATUS after reset");
    // undefined addresses read 0, and writes to them or to read-only registers change nothing
    spi_write('h007, 32'hFFFF_FFFF);
    spi_write('h3FFF, 32'hFFFF_FFFF);
    spi_write(ID, 32'h0);
    spi_write(RECIPROCAL, 32'h1);
    spi_write(SEARCHES, 32'h55);
    expect_register('h007, 0, "undefined address");
    expect_register('h3FFF, 0, "undefined address");
    expect_register('h1000, 0, "undefined address");
    expect_register(ID, CHIP_ID, "ID after a write");
    expect_register(RECIPROCAL, 4098, "RECIPROCAL after a write");
    expect_register(SEARCHES, 0, "SEARCHES after a write");
    // read-write fields hold what was written, within their widths
    spi_write(DEAD_TIME, 32'hFFFF_FF40);
    expect_register(DEAD_TIME, 32'h40, "DEAD_TIME width");
    spi_write(DEAD_TIME, 32);
    spi_write(MIN_LAG, 32'hFFFF_F820);
    expect_register(MIN_LAG, 32'h020, "MIN_LAG width");
    spi_write(THRESHOLD + 2, 32'hFFFF_FC64);
    expect_register(THRESHOLD + 2, 32'h064, "THRESHOLD width");
    spi_write(CTRL, 32'h0000_0E0F);
    spi_read(CTRL, value);
    if (value !== 32'h0000_0007) fail($sformatf("CTRL reads 0x%08h after writing 0x0E0F", value));
    spi_write(CTRL, 0);
    run_segment(0);
    check_test_mode();
  endtask

  // with test_mode the report domain runs on core_clk, and report_clk follows it
  task automatic check_test_mode();
    int edges;
    test_mode = 1'b1;
    repeat (4) @(posedge core_clk);
    edges = 0;
    fork
      begin
        repeat (20) @(posedge core_clk);
      end
      forever begin
        @(posedge report_clk);
        edges++;
      end
    join_any
    disable fork;
    test_mode = 1'b0;
    repeat (4) @(posedge core_clk);
    if (edges < 19 || edges > 21) fail($sformatf("report_clk gave %0d edges in 20 core_clk cycles with test_mode high", edges));
  endtask

  // every segment starts from rst_n, as the model's do
  task automatic test_segments();
    for (int segment = 0; segment < case_segments; segment++) begin
      if (segment > 0) pulse_reset(200.0);
      run_segment(segment);
    end
  endtask

  // With only the record source enabled, each irq is serviced by reading and clearing IRQ_STATUS. Records are at
  // least one multiply phase apart and a service takes three frames, so RECORDS must equal the services exactly.
  task automatic test_workload();
    logic [31:0] value;
    spi_write(IRQ_ENABLE, 32'h10);
    service_on = 1'b1;
    fork
      service_records();
    join_none
    run_segment(0);
    service_on = 1'b0;
    wait (!service_busy);
    spi_read(RECORDS, value);
    if (value != 32'(records_serviced) || records_serviced != segment_records)
      fail($sformatf("RECORDS reads %0d, %0d records were received and irq was serviced %0d times", value,
                     segment_records, records_serviced));
    spi_read(IRQ_STATUS, value);
    check_irq_pin(value);
    if (value[4]) fail("IRQ_STATUS bit 4 is set after the last record was serviced");
    $display("workload: %0d records, each signalled once by IRQ_STATUS bit 4", records_serviced);
    report_workload();
  endtask

  task automatic service_records();
    logic [31:0] value;
    while (service_on) begin
      wait (irq === 1'b1 || !service_on);
      if (!service_on) break;
      service_busy = 1'b1;
      spi_read(IRQ_STATUS, value);
      if (!value[4]) fail($sformatf("irq is high with IRQ_STATUS 0x%0h and only bit 4 enabled", value));
      spi_write(IRQ_STATUS, 32'h10);
      records_serviced++;
      spi_read(RECORDS, value);
      if (value != 32'(records_serviced))
        fail($sformatf("RECORDS reads %0d after IRQ_STATUS bit 4 was seen set %0d times", value, records_serviced));
      service_busy = 1'b0;
      if (irq === 1'b1) begin
        fail("irq is still high after a write of 1 to IRQ_STATUS bit 4");
        break;
      end
    end
  endtask

  // findings R5 and S1: frames right after rst_n, rst_n inside a frame, cs_n half a period after the last edge
  task automatic test_spi_reset();
    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] written [6];
    int address [6] = '{THRESHOLD, THRESHOLD + 1, THRESHOLD + 2, DEAD_TIME, MIN_LAG, MATCH_RATIO};
    logic [31:0] mask [6] = '{32'h3FF, 32'h3FF, 32'h3FF, 32'hFF, 32'h7FF, 32'h7F};

    // first frame at the release of rst_n
    rst_n = 1'b0;
    #150.0;
    pulse_reset(100.0);
    spi_write(CTRL, 32'h35);
    expect_register(CTRL, 32'h35, "CTRL written in the first frame after rst_n");
    spi_write(THRESHOLD + 2, 32'h2AA);
    expect_register(THRESHOLD + 2, 32'h2AA, "second frame after rst_n");

    // rst_n pulsed after 20 bits of a write frame; counted from the release, the bits that follow would write MATCH_RATIO
    begin
      logic [95:0] bits;
      bits = {1'b0, 15'(MIN_LAG), 32'h0000_E155, 20'h00055, 28'd0};
      wait (!spi_busy);
      spi_busy = 1'b1;
      spi_cs_n = 1'b0;
      for (int i = 0; i < 96; i++) begin
        spi_mosi = bits[95 - i];
        #(spi_half);
        spi_sclk = 1'b1;
        #(spi_half);
        spi_sclk = 1'b0;
        if (i == 19) begin
          rst_n = 1'b0;
          #100.0;
          rst_n = 1'b1;
          epoch_edge = adc_now;
        end
      end
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #(cs_gap);
      spi_busy = 1'b0;
      ctrl_shadow = 0;
      irq_enable_shadow = 0;
    end
    expect_register(MIN_LAG, 32, "MIN_LAG after rst_n inside its write frame");
    expect_register(MATCH_RATIO, 24, "MATCH_RATIO after the tail of a frame cut by rst_n");
    expect_register(CTRL, 0, "CTRL after rst_n inside a frame");
    expect_register(THRESHOLD + 2, 100, "THRESHOLD after rst_n inside a frame");

    // a frame cut short by cs_n writes nothing, and the next frame after the minimum gap works
    begin
      logic [95:0] bits;
      bits = {48'd0, 1'b0, 15'(DEAD_TIME), 32'hA5};
      spi_frame(bits, 30, 1'b0, unused);
      spi_write(DEAD_TIME, 32'h5A);
      expect_register(DEAD_TIME, 32'h5A, "DEAD_TIME after a cut frame and a whole one");
    end

    // bits beyond the 48th are ignored
    spi_frame({44'd0, 1'b0, 15'(THRESHOLD + 1), 32'h1C3, 4'hF}, 52, 1'b0, unused);
    expect_register(THRESHOLD + 1, 32'h1C3, "THRESHOLD after a 52-bit frame");
    written[1] = 32'h1C3;

    // cs_n rises half a period after the last write edge; the frame phase walks across the core clock
    for (int i = 0; i < 6; i++) written[i] = (i == 3) ? 32'h5A : (i == 1) ? 32'h1C3 : (i == 4) ? 32 : (i == 5) ? 24 : 100;
    for (int n = 0; n < 24; n++) begin
      int index;
      logic [31:0] data;
      index = n % 6;
      data = (32'h2B5 * (n + 3) + 32'h11 * n) & mask[index];
      #(0.37 * n);
      spi_write(address[index], data);
      written[index] = data;
      spi_read(address[index], value);
      if (value !== data)
        fail($sformatf("register 0x%03h reads 0x%08h after a write of 0x%08h (cs_n half a period after the last edge)",
                       address[index], value, data));
    end
    for (int i = 0; i < 6; i++) expect_register(address[i], written[i], "register after the cs_n sweep");
    expect_register(CTRL, 0, "CTRL after the cs_n sweep");
    expect_register(IRQ_ENABLE, 0, "IRQ_ENABLE after the cs_n sweep");
    for (int c = 0; c < 3; c++) expect_register(ROUND_TRIP + c, 32'h7FF0, "ROUND_TRIP after the cs_n sweep");
  endtask

  // each reset alone in mid-traffic, then together, then rst_n swept across an SPI-to-core transfer
  task automatic abort_and_resume(input int number);
    logic [31:0] unused;
    wait (wave_number > number);
    wait_sample(2000);
    spi_frame({48'd0, 1'b0, 15'(THRESHOLD), 32'h3FF}, 40, 1'b0, unused);
    spi_write(IRQ_ENABLE, 32'hF);
    expect_register(THRESHOLD, 100, "THRESHOLD after a frame cut by cs_n");
    expect_register(IRQ_ENABLE, 32'hF, "IRQ_ENABLE written right after the cut frame");
  endtask

  // the arrival of the record named by the cut entry, from the latency of the segment's first record
  task automatic predict_cut(output real arrival);
    real latency;
    longint first_t0;
    wait (segment_records > 0);
    first_t0 = longint'(received_record[received_record.size() - segment_records][24:0]) - start_index;
    latency = received_time[received_time.size() - segment_records] - time_of_sample(int'(first_t0));
    arrival = time_of_sample(cut_t0) + latency;
  endtask

  task automatic test_resets();
    logic [31:0] value;
    real arrival;
    real middle;
    int bytes_at_reset;

    // rst_n alone, at its minimum length, in the middle of a record
    run_segment(0);
    predict_cut(arrival);
    middle = arrival + 8.0 * core_period;
    if (middle < $realtime) fail("the record to cut by rst_n came before the first one");
    #(middle - $realtime);
    bytes_at_reset = receive_bytes;
    if (bytes_at_reset < 1 || bytes_at_reset > 7)
      fail($sformatf("rst_n was meant to fall inside a record but %0d bytes had arrived", bytes_at_reset));
    cut_window = 1'b1;
    pulse_reset(100.0);
    segment_active = 1'b0;
    stop_wave();
    spi_write(CTRL, 32'h7);
    expect_register(CTRL, 32'h7, "CTRL written in the first frame after rst_n");
    check_counters_zero("counter after rst_n in mid-traffic");
    expect_register(THRESHOLD, 100, "THRESHOLD after rst_n");
    cut_window = 1'b0;

    // cs_n alone during traffic, then the soft reset in the middle of a record
    fork
      abort_and_resume(wave_number);
    join_none
    run_segment(1);
    predict_cut(arrival);
    // The cut record can start up to one 16-cycle sweep round before or after the first record's latency predicts,
    // which is longer than the record lasts. The write therefore reaches its 48th rising edge 24 cycles ahead of
    // the prediction and holds it there until the record is under way. The soft reset starts about three core
    // cycles after that edge.
    middle = arrival - 24.0 * core_period - (spi_half + 47.0 * 2.0 * spi_half);
    if (middle < $realtime) fail("the record to cut by the soft reset came too early");
    #(middle - $realtime);
    cut_window = 1'b1;
    partial_bytes = 0;
    spi_write(CTRL, ctrl_shadow | 32'h100, 1'b1);
    epoch_edge = spi_last_edge_adc;
    epoch_slack = 40;
    #(4.0 * core_period);
    if (partial_bytes < 1 || partial_bytes > 7)
      fail($sformatf("the soft reset did not cut the record in progress (%0d bytes before report_valid fell)", partial_bytes));
    if (partial_time - spi_last_edge_time > 12.0 * core_period)
      fail($sformatf("report_valid fell %0.1f ns after the soft reset write", partial_time - spi_last_edge_time));
    segment_active = 1'b0;
    stop_wave();
    expect_register(STATUS, 0, "STATUS after the soft reset");
    check_counters_zero("counter after the soft reset");
    expect_register(CTRL, 32'h7, "CTRL after the soft reset");
    expect_register(IRQ_ENABLE, 32'hF, "IRQ_ENABLE after the soft reset");
    spi_read(IRQ_STATUS, value);
    if (!value[4]) fail($sformatf("IRQ_STATUS reads 0x%0h after the soft reset, which must leave bit 4 set", value));
    cut_window = 1'b0;
    run_segment(2);

    // all three together: soft reset running, cs_n high, rst_n low
    spi_write(CTRL, ctrl_shadow | 32'h100);
    #20.0;
    cut_window = 1'b1;
    pulse_reset(100.0);
    spi_read(IRQ_ENABLE, value);
    if (value !== 0) fail($sformatf("IRQ_ENABLE reads 0x%0h after rst_n", value));
    check_reset_values("reset value after resets together");
    check_counters_zero("counter after resets together");
    cut_window = 1'b0;
    run_segment(3);

    // rst_n swept across the transfer of a write into the core clock domain
    for (int i = 0; i < 16; i++) begin
      real offset;
      spi_write(CTRL, 32'h1);
      offset = spi_half + 4.7 * i;
      wait (!spi_busy);
      fork
        begin
          logic [31:0] unused;
          spi_frame({48'd0, 1'b0, 15'(THRESHOLD + 1), 32'(32'h100 + i)}, 48, 1'b0, unused);
        end
        begin
          // the 48th rising edge comes 1900 ns after cs_n falls
          #(spi_half + 47.0 * 2.0 * spi_half + offset);
          pulse_reset(100.0);
        end
      join
      spi_write(CTRL, 32'h1);
      expect_register(THRESHOLD + 1, 100, $sformatf("THRESHOLD after rst_n %0.1f ns after the last edge", offset));
      expect_register(CTRL, 32'h1, "CTRL written at the release");
      expect_register(MIN_LAG, 32, "MIN_LAG after the sweep reset");
      manual_time.push_back(adc_now + 200);
      manual_channel.push_back(0);
      manual_amplitude.push_back(300);
      while (adc_now < manual_time[manual_time.size() - 1] + 100) @(posedge adc_clk);
      expect_register(COUNTERS, 1, $sformatf("DETECTED after rst_n %0.1f ns after the last edge", offset));
    end
  endtask

  // the last segment starts from a soft reset with channel C enabled and its input settled far from mid-scale
  task automatic test_saturation();
    int last;
    last = case_segments - 1;
    for (int segment = 0; segment < last; segment++) begin
      if (segment > 0) pulse_reset(200.0);
      run_segment(segment);
    end

    // channel C settles at the last segment's level while it is disabled
    pulse_reset(200.0);
    load_segment(last);
    set_levels();
    spi_write(CTRL, 32'h3);
    repeat (1000) @(posedge adc_clk);
    spi_write(CTRL, 32'h7);
    repeat (500) @(posedge adc_clk);
    expect_register(COUNTERS + 16, 0, "DETECTED of channel C after it was enabled at its settled level");

    spi_write(CTRL, ctrl_shadow | 32'h100);
    epoch_edge = spi_last_edge_adc;
    epoch_slack = 40;
    run_segment(last);
  endtask

  // record interrupt

  // a pulse and its identical copy on channel A, which give one record
  task automatic send_echo(input longint sample);
    manual_time.push_back(sample);
    manual_channel.push_back(0);
    manual_amplitude.push_back(200);
    manual_time.push_back(sample + 600);
    manual_channel.push_back(0);
    manual_amplitude.push_back(200);
  endtask

  task automatic expect_interrupt(input logic [31:0] status, input string what);
    logic [31:0] value;
    spi_read(IRQ_STATUS, value);
    if (value !== status)
      fail($sformatf("%s: IRQ_STATUS reads 0x%08h, expected 0x%08h", what, value, status));
    check_irq_pin(value);
  endtask

  // bit 4 against its enable, the other sources, the write of 1, the soft reset and the unused bits
  task automatic test_record_interrupt();
    longint start;
    pulse_reset(200.0);
    directed = 1'b1;
    directed_records = 0;
    expect_interrupt(0, "after rst_n");
    spi_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(IRQ_ENABLE, 32'h1F, "IRQ_ENABLE after writing all ones");
    spi_write(IRQ_ENABLE, 32'h10);
    expect_register(IRQ_ENABLE, 32'h10, "IRQ_ENABLE bit 4 alone");
    spi_write(IRQ_ENABLE, 0);
    expect_register(IRQ_ENABLE, 0, "IRQ_ENABLE cleared");
    spi_write(CTRL, 32'h1);
    clear_histograms();
    expect_interrupt(0, "before the record");

    send_echo(adc_now + 100);
    start = core_cycles;
    while (directed_records == 0 && core_cycles < start + 20000) @(posedge core_clk);
    expect_register(RECORDS, 1, "RECORDS after the echo");
    expect_interrupt(32'h10, "one record, bit 4 not enabled");
    spi_write(IRQ_ENABLE, 32'hF);
    expect_interrupt(32'h10, "one record, bits 3:0 enabled");
    spi_write(IRQ_ENABLE, 32'h10);
    expect_interrupt(32'h10, "one record, bit 4 enabled");
    spi_write(IRQ_STATUS, 32'hF);
    expect_interrupt(32'h10, "after writing 1 to bits 3:0");

    spi_write(CTRL, ctrl_shadow | 32'h100);
    expect_register(RECORDS, 0, "RECORDS after the soft reset");
    expect_interrupt(32'h10, "after the soft reset");

    // bit 2 from a histogram clear beside bit 4
    spi_write(CTRL, ctrl_shadow | 32'h1000);
    wait_clear_idle();
    expect_interrupt(32'h14, "clear done and record, bit 4 enabled");
    spi_write(IRQ_ENABLE, 32'h4);
    expect_interrupt(32'h14, "clear done and record, bit 2 enabled");
    spi_write(IRQ_ENABLE, 32'hB);
    expect_interrupt(32'h14, "clear done and record, neither enabled");
    spi_write(IRQ_STATUS, 32'h10);
    expect_interrupt(32'h4, "after writing 1 to bit 4");
    spi_write(IRQ_ENABLE, 32'h1F);
    expect_interrupt(32'h4, "clear done, all enabled");
    spi_write(IRQ_STATUS, 32'hFFFF_FFFF);
    expect_interrupt(0, "after writing all ones");
    if (directed_records != 1) fail($sformatf("%0d records from one echo", directed_records));
    directed = 1'b0;
  endtask

  // irq edges in core cycles, sampled 1 ns after each core_clk edge
  bit watching = 1'b0;
  longint irq_rise = -1;
  longint irq_fall = -1;

  task automatic watch_irq();
    while (watching) begin
      @(posedge core_clk);
      #1.0;
      if (irq === 1'b1 && irq_rise < 0) irq_rise = core_cycles;
      if (irq === 1'b0 && irq_rise >= 0 && irq_fall < 0) irq_fall = core_cycles;
    end
  endtask

  // The simulator rounds each half period of core_clk to 1 ps, so the common phase is found from the rounded
  // period (8,696 ps for +period_ns=8.695), not from the nominal one.
  function automatic longint common_phase_samples();
    longint core_ps;
    longint divisor;
    longint rest;
    longint next;
    core_ps = 2 * longint'(1000.0 * (core_period / 2.0));
    divisor = core_ps;
    rest = 10000;
    while (rest != 0) begin
      next = divisor % rest;
      divisor = rest;
      rest = next;
    end
    return core_ps / divisor;
  endfunction

  // A write of 1 to bit 4 placed on the cycle in which a record is accepted must leave the bit set. Every trial
  // starts from rst_n at the same phase of both clocks, so its record is accepted in the same cycle. The first
  // trial finds that cycle, where irq rises, and the delay from the start of a write frame to the fall of irq.
  // The others place the clear from two cycles after the acceptance to two cycles before it.
  task automatic test_record_clear();
    int offset [5] = '{2, 1, 0, -1, -2};
    longint accept_after;
    longint write_after;
    longint phase_samples;
    accept_after = -1;
    write_after = -1;
    phase_samples = common_phase_samples();
    if (verbose) $display("record clear trials start every %0d adc_clk periods", phase_samples);
    directed = 1'b1;
    watching = 1'b1;
    fork
      watch_irq();
    join_none
    for (int trial = -1; trial < 5; trial++) begin
      longint released;
      longint start;
      logic [31:0] value;
      while (adc_now % phase_samples != 0) @(negedge adc_clk);
      pulse_reset(200.0);
      released = core_cycles;
      directed_records = 0;
      spi_write(CTRL, 32'h1);
      spi_write(IRQ_ENABLE, 32'h10);
      irq_rise = -1;
      irq_fall = -1;
      send_echo(adc_now + 400);
      // with +keep_going the trials stop at a failed measurement, which the others need
      if (trial < 0) begin
        while (irq_rise < 0 && core_cycles < released + 20000) @(posedge core_clk);
        if (irq_rise < 0) begin
          fail("irq did not rise for a record with IRQ_ENABLE bit 4 set");
          break;
        end
        accept_after = irq_rise - released;
        wait (core_cycles == irq_rise + 20);
        start = core_cycles;
        #1.0;
        spi_write(IRQ_STATUS, 32'h10);
        repeat (20) @(posedge core_clk);
        if (irq_fall < 0) begin
          fail("irq did not fall after writing 1 to IRQ_STATUS bit 4");
          break;
        end
        write_after = irq_fall - start;
        if (verbose) $display("record accepted %0d cycles after rst_n, a write acts %0d cycles after its frame starts",
                              accept_after, write_after);
      end else begin
        start = released + accept_after + offset[trial] - write_after;
        if (core_cycles >= start) begin
          fail("the setup writes ran past the start of the aligned clear");
          break;
        end
        wait (core_cycles == start);
        #1.0;
        spi_write(IRQ_STATUS, 32'h10);
        while (core_cycles < released + accept_after + 20) @(posedge core_clk);
        #2.0;
        if (irq_rise != released + accept_after && !(offset[trial] == 0 && irq_rise < 0))
          fail($sformatf("the record was accepted %0d cycles after rst_n, %0d in the first trial", irq_rise - released,
                         accept_after));
        if (offset[trial] > 0 && irq_fall - irq_rise != offset[trial])
          fail($sformatf("a clear meant for %0d cycles after the record acceptance came %0d cycles after it",
                         offset[trial], irq_fall - irq_rise));
        spi_read(IRQ_STATUS, value);
        if (verbose) $display("clear at %0d cycles from the record acceptance: irq rose at %0d, fell at %0d, IRQ_STATUS 0x%0h",
                              offset[trial], irq_rise - released, irq_fall < 0 ? -1 : irq_fall - released, value);
        if (value[4] !== (offset[trial] <= 0))
          fail($sformatf("IRQ_STATUS reads 0x%0h after a clear at %0d cycles from the record acceptance", value,
                         offset[trial]));
        check_irq_pin(value);
      end
      expect_register(RECORDS, 1, "RECORDS after one echo");
    end
    watching = 1'b0;
    directed = 1'b0;
  endtask

  // main

  initial begin
    // From a random start a synchronized reset may already be low, and a flop whose clock stops during reset
    // then never sees it. rst_n is therefore pulsed twice, and the outputs are judged only after the second.
    #0.5;
    load_case();
    cut_window = 1'b1;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    // an empty frame between the pulses gives the SPI frame logic, which
    // spi_cs_n alone resets, an edge to reset on
    #10.0;
    spi_cs_n = 1'b0;
    #40.0;
    spi_cs_n = 1'b1;
    #10.0;
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    cut_window = 1'b0;
    epoch_edge = adc_now;
    epoch_slack = 10;
    #100.0;
    check_identity();
    case (test_name)
      "smoke": test_smoke();
      "workload": test_workload();
      "spi_reset": test_spi_reset();
      "saturation": test_saturation();
      "resets": test_resets();
      "deadline", "reflection", "coincident", "histogram", "calibration": test_segments();
      "registers": begin
        test_segments();
        test_record_interrupt();
        test_record_clear();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    #2000.0;
    if (receive_bytes != 0) fail("a record was left unfinished");
    if (failures != 0) begin
      keep_going = 1'b0;
      fail($sformatf("%0d mismatches", failures));
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
