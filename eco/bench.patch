--- a/model/pdl_model.py
+++ b/model/pdl_model.py
@@ -16,7 +16,7 @@
 CORE_NS = 8.695
 ADC_NS = 10.0
 DEFAULT_OVERHEAD = 40
-CHIP_ID = 0x50444C31
+CHIP_ID = 0x50444C32
 
 # register addresses
 ID = 0x000
@@ -41,7 +41,7 @@
 DETECTED, MATCHED, UNMATCHED, DROPPED_FULL, DROPPED_LATE = range(5)
 COUNTER_NAMES = ("DETECTED", "MATCHED", "UNMATCHED", "DROPPED_FULL", "DROPPED_LATE")
 
-IRQ_DROP, IRQ_CAL, IRQ_CLEAR, IRQ_SAT = (1, 2, 4, 8)
+IRQ_DROP, IRQ_CAL, IRQ_CLEAR, IRQ_SAT, IRQ_RECORD = (1, 2, 4, 8, 16)
 
 # pulse shapes, scaled by amplitude / 128 when the stimulus is built
 SHAPES = (
@@ -569,6 +569,7 @@
                             irq |= IRQ_SAT
                         records.append(make_record(channel, 0, bin_index, lag, pulse.charge, pulse.t0))
                     record_cycles.append(cycle)
+                    irq |= IRQ_RECORD
                 else:
                     counters[channel][UNMATCHED] += 1
 
@@ -638,7 +639,7 @@
         return irq
 
     def _read(self, address, registers, t_avg, recip, hist, counters, searches, records, irq, done_stamps):
-        widths = {CTRL: 0x77, IRQ_ENABLE: 0xF, DEAD_TIME: 0xFF, MIN_LAG: 0x7FF, MATCH_RATIO: 0x7F}
+        widths = {CTRL: 0x77, IRQ_ENABLE: 0x1F, DEAD_TIME: 0xFF, MIN_LAG: 0x7FF, MATCH_RATIO: 0x7F}
         if address == ID:
             return CHIP_ID
         if address == CONFIG:
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,7 +5,8 @@
 target and ``irq`` against the reference model in ``model/``. It runs from the project root, once for each
 plusargs entry, and ends every run with ``BENCH PASS`` or ``BENCH FAIL`` and the reason. A mismatch also
 raises ``$error``. The stimulus and the expected results of each run are read from ``tests/cases/<test>.hex``,
-which ``model/make_cases.py`` writes.
+which ``model/make_cases.py`` writes. The folder is found from the path of the bench source (``tests/cases``
+beside its ``tb/``), so that a patched copy of the sources in the build folder runs with its own cases.
 
 Runs
 ----
@@ -28,8 +29,8 @@
        entries left behind expire together. Drop interrupt and its clearing.
    * - ``workload``
      - The peak workload: three channels, each pulse followed by its reflection, the correlator saturated,
-       with SPI reads of DONE_STAMP, counters and histogram bins throughout. Prints ``FIGURE search_cycles``,
-       ``FIGURE lanes`` and ``FIGURE pairs_per_second``.
+       with SPI reads of DONE_STAMP, counters and histogram bins throughout, and every record interrupt
+       serviced. Prints ``FIGURE search_cycles``, ``FIGURE lanes`` and ``FIGURE pairs_per_second``.
    * - ``saturation``
      - Finding R4: baselines 88 codes above and below mid-scale with pulses to the far rail, and pulses
        at the edges of the 10-bit range. Charges in records and histograms.
@@ -62,7 +63,8 @@
      - THRESHOLD, CH_ENABLE, DEAD_TIME at its floor of 24, MIN_LAG and MATCH_RATIO acting on traffic. The
        ratio is tested at exact equality (a pulse and its identical copy give a peak equal to corr(0)). A
        second segment repeats the equality with a dispersed pulse on channel C at each of the four phases
-       of ``t0`` to the ring words, so that the first template sample weighs in corr(0).
+       of ``t0`` to the ring words, so that the first template sample weighs in corr(0). Then the record
+       interrupt and its clear in the cycle of an acceptance.
 
 Twelve runs are intended: the eleven above, with ``spi_reset`` started from a random state and ``resets``
 run a second time from one. A random start is given by ``+verilator+rand+reset+2 +verilator+seed+N``. At
@@ -72,6 +74,71 @@
 segment from reset (``resets`` places its own resets). Together the runs take about 18 s in Verilator,
 about half of it in ``histogram``.
 
+Record interrupt
+----------------
+
+Release 1.2 adds the record source as bit 4 of IRQ_STATUS and IRQ_ENABLE, and ID reads 0x50444C32. The bit is
+set in the cycle in which RECORDS advances, calibration records included, and otherwise behaves as bits 0 to 3.
+Every run checks ID and the whole CONFIG word before it starts, and the cases expect bit 4 in every IRQ_STATUS
+read. Three runs test the source directly.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 14 86
+
+   * - Test
+     - Checks
+   * - ``registers``
+     - A pulse and its identical copy on channel A give one record. IRQ_ENABLE reads 0x1F after a write of all
+       ones, and IRQ_STATUS reads 0x10 after the record. ``irq`` is checked with bit 4 alone and beside bit 2
+       (clear done), under each enable. A write of 1 to bits 3:0 leaves bit 4 set, a write of 1 to bit 4
+       clears it, and the soft reset leaves it set while RECORDS returns to 0. Every IRQ_STATUS read is
+       compared whole, so bits 31:5 must read 0.
+   * - ``workload``
+     - Only bit 4 is enabled. While ``irq`` is high the bench reads IRQ_STATUS, which must have bit 4 set,
+       writes 1 to bit 4 and reads RECORDS, which must equal the number of interrupts serviced. At the end
+       RECORDS, the records received and the interrupts serviced must be equal and bit 4 must be clear.
+   * - ``resets``
+     - Bit 4, set by the records before the soft reset that cuts a record, must still be set after it.
+
+Records are at least one multiply phase (4,096 cycles) apart, and a service takes three SPI frames after
+at most one frame of the other reads, which wait while a service is pending. Each record is therefore
+serviced before the next one is accepted, and the count is exact.
+
+A write of 1 to bit 4 that acts in the cycle of an acceptance must leave the bit set. ``irq`` shows both
+sides of this at the pins, because with bit 4 enabled it rises at the edge at which the record sets the bit
+and falls at the edge at which a clear acts. The ``registers`` run makes six trials. Each starts from a
+200 ns pulse of ``rst_n`` at the same phase of both clocks (1,087 ``adc_clk`` periods are 1,250 ``core_clk``
+periods at the simulated 8.696 ns), enables channel A and bit 4, and sends the same pulse and copy, so that
+the record is accepted in the same core cycle after the release every time. The first trial measures that
+cycle (5,113 cycles after the release) and the delay from the start of a write frame, 1 ns after a
+``core_clk`` edge, to the edge at which the write acts (222 cycles). The other five start the write of 0x10
+to IRQ_STATUS so that it acts at an offset from the acceptance.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 20 50 30
+
+   * - Offset (cycles)
+     - ``irq``
+     - IRQ_STATUS afterwards
+   * - 2
+     - high for exactly 2 cycles
+     - 0x00
+   * - 1
+     - high for exactly 1 cycle
+     - 0x00
+   * - 0
+     - rises at the acceptance and stays high
+     - 0x10
+   * - -1, -2
+     - rises at the acceptance and stays high
+     - 0x10
+
+The trials at 1 and 2 cycles measure the delay of the write again, and an acceptance in another cycle than
+in the first trial fails, so a trial that misses its cycle fails rather than passing by chance. Each trial
+must end with RECORDS at 1.
+
 Stimulus
 --------
 
@@ -233,6 +300,12 @@
   that time, because it asks for the next entry only during the last two lag groups of the running search,
   about 4,000 cycles on. The deadline protection that the newer undecided search gives to an entry being
   dequeued is therefore never used, and leaving it out cannot be seen.
+* The stage after an ADC FIFO passes a sample on only outside the soft reset. If it ignored ``dp_rst``, the one
+  sample that the FIFO can still deliver in the first cycle of a soft reset would reach the template capture
+  and the ring writer in the second cycle, while both are held in soft reset. The only state that it changes
+  is the ring writer's shift register of four samples (``slots``), which has no reset. After the soft reset
+  the writer starts again at slot 0, so the next four samples replace the whole shift register before it is
+  written as a word, and no output can differ.
 * A match result of the peak finder is taken by the position unit in the cycle after the decision. Results
   come at least one multiply phase (4,096 cycles) apart, the position unit needs at most 19 cycles for
   one, and the record FIFO (four records, one sent every 16 core cycles) never holds it up. The decision
--- a/tb/pdl_tb.sv
+++ b/tb/pdl_tb.sv
@@ -49,7 +49,7 @@
   localparam int DONE_STAMP = 'h03A;
   localparam int HIST = 'h4000;
 
-  localparam logic [31:0] CHIP_ID = 32'h5044_4C31;
+  localparam logic [31:0] CHIP_ID = 32'h5044_4C32;
   localparam int SHAPE_LEN = 32;
 
   // pins
@@ -165,13 +165,25 @@
     return case_memory[line][63:0];
   endfunction
 
+  // The cases are read from the tree that the bench was built from, which for a patched copy is not the
+  // working folder.
+  function automatic string case_folder();
+    string source;
+    int length;
+    source = `__FILE__;
+    length = source.len();
+    if (length < 12 || source.substr(length - 12, length - 1) != "tb/pdl_tb.sv")
+      fail($sformatf("cannot find tests/cases from the bench source %s", source));
+    return {source.substr(0, length - 13), "tests/cases"};
+  endfunction
+
   task automatic load_case();
     string path;
     int line;
-    path = $sformatf("tests/cases/%s.hex", test_name);
+    path = $sformatf("%s/%s.hex", case_folder(), test_name);
     for (int i = 0; i < 16384; i++) case_memory[i] = '1;
     $readmemh(path, case_memory);
-    $readmemh("tests/cases/shapes.hex", shape_memory);
+    $readmemh({case_folder(), "/shapes.hex"}, shape_memory);
     if (tag_of(0) != TAG_HEADER) fail($sformatf("%s has no header", path));
     case_segments = aux_of(0);
     case_lanes = int'(payload_of(0)[7:0]);
@@ -414,6 +426,8 @@
   longint start_index = -1;
   bit segment_active = 1'b0;
   bit cut_window = 1'b0;
+  bit directed = 1'b0;
+  int directed_records = 0;
 
   task automatic check_reset_outputs();
     if (report_clk !== 1'b0) fail("report_clk is not held low while rst_n is low");
@@ -480,7 +494,7 @@
     logic [31:0] unused;
     spi_frame({48'd0, 1'b0, 15'(address), data}, 48, 1'b0, unused);
     if (address == CTRL) ctrl_shadow = data & 32'h77;
-    if (address == IRQ_ENABLE) irq_enable_shadow = data & 32'hF;
+    if (address == IRQ_ENABLE) irq_enable_shadow = data & 32'h1F;
   endtask
 
   task automatic spi_read(input int address, output logic [31:0] data);
@@ -500,13 +514,17 @@
   endtask
 
   task automatic wait_clear_done();
+    wait_clear_idle();
+    spi_write(IRQ_STATUS, 32'h1F);
+  endtask
+
+  task automatic wait_clear_idle();
     logic [31:0] status;
     for (int poll = 0; poll < 20; poll++) begin
       spi_read(STATUS, status);
       if (status[14:12] == 3'b000) break;
       if (poll == 19) fail("histogram clear still busy after 20 status reads");
     end
-    spi_write(IRQ_STATUS, 32'hF);
   endtask
 
   task automatic check_identity();
@@ -517,6 +535,8 @@
       fail($sformatf("CONFIG gives LANES %0d but the cases were generated for %0d; run model/make_cases.py", value[4:0], case_lanes));
     if (value[12:8] != 5'd16) fail($sformatf("CONFIG gives queue depth %0d, expected 16", value[12:8]));
     if (int'(value[27:16]) != case_d_keep) fail($sformatf("CONFIG gives D_KEEP %0d, expected %0d", value[27:16], case_d_keep));
+    if (value !== 32'(case_lanes | (16 << 8) | (case_d_keep << 16)))
+      fail($sformatf("CONFIG reads 0x%08h, with bits set outside its fields", value));
     expect_register(CONFIG2, 32'(case_d_start), "CONFIG2 (D_START)");
   endtask
 
@@ -573,6 +593,10 @@
     bit dummy [$];
     if (!segment_active) begin
       if (cut_window) return;
+      if (directed) begin
+        directed_records++;
+        return;
+      end
       fail($sformatf("record outside a test segment: %s", describe(record)));
     end
     if (seg_kind == EXACT) begin
@@ -665,7 +689,7 @@
 
   task automatic check_irq_pin(input logic [31:0] status);
     #1.0;
-    if (irq !== |(status[3:0] & irq_enable_shadow[3:0]))
+    if (irq !== |(status[4:0] & irq_enable_shadow[4:0]))
       fail($sformatf("irq is %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", irq, status, irq_enable_shadow));
   endtask
 
@@ -919,10 +943,19 @@
   // workload: spi traffic throughout, with DONE_STAMP snapshots for the search rate
 
   bit workload_busy = 1'b0;
+  bit service_on = 1'b0;
+  bit service_busy = 1'b0;
+  int records_serviced = 0;
   int snapshot_count [$];
   int snapshot_stamp [$];
   int snapshot_records [$];
 
+  // the interrupt service goes ahead of these reads, which would otherwise hold the bus without a break
+  task automatic workload_read(input int address, output logic [31:0] value);
+    wait (!service_busy);
+    spi_read(address, value);
+  endtask
+
   task automatic workload_reads();
     logic [31:0] value;
     logic [31:0] last_counter [24];
@@ -933,13 +966,13 @@
     for (int i = 0; i < 24; i++) last_counter[i] = 0;
     step = 0;
     while (adc_now < wave_start + seg_quiet - 1000) begin
-      spi_read(DONE_STAMP, value);
+      workload_read(DONE_STAMP, value);
       snapshot_count.push_back(int'(value[31:20]));
       snapshot_stamp.push_back(int'(value[19:0]));
       snapshot_records.push_back(segment_records);
       channel = step % 3;
       kind = (step / 3) % 5;
-      spi_read(COUNTERS + 8 * channel + kind, value);
+      workload_read(COUNTERS + 8 * channel + kind, value);
       if (value < last_counter[8 * channel + kind])
         fail($sformatf("counter 0x%03h went down from %0d to %0d", COUNTERS + 8 * channel + kind,
                        last_counter[8 * channel + kind], value));
@@ -949,7 +982,7 @@
         int count_after;
         logic [63:0] record;
         record = received_record[received_record.size() - 1 - (step % segment_records)];
-        spi_read(HIST + 'h400 * record[63:62] + 'h200 + record[60:52], value);
+        workload_read(HIST + 'h400 * record[63:62] + 'h200 + record[60:52], value);
         count_before = count_bin(record, spi_command_time);
         count_after = count_bin(record, $realtime);
         if (int'(value) < count_before || int'(value) > count_after + 1)
@@ -1080,11 +1113,50 @@
     end
   endtask
 
+  // With only the record source enabled, each irq is serviced by reading and clearing IRQ_STATUS. Records are at
+  // least one multiply phase apart and a service takes three frames, so RECORDS must equal the services exactly.
   task automatic test_workload();
+    logic [31:0] value;
+    spi_write(IRQ_ENABLE, 32'h10);
+    service_on = 1'b1;
+    fork
+      service_records();
+    join_none
     run_segment(0);
+    service_on = 1'b0;
+    wait (!service_busy);
+    spi_read(RECORDS, value);
+    if (value != 32'(records_serviced) || records_serviced != segment_records)
+      fail($sformatf("RECORDS reads %0d, %0d records were received and irq was serviced %0d times", value,
+                     segment_records, records_serviced));
+    spi_read(IRQ_STATUS, value);
+    check_irq_pin(value);
+    if (value[4]) fail("IRQ_STATUS bit 4 is set after the last record was serviced");
+    $display("workload: %0d records, each signalled once by IRQ_STATUS bit 4", records_serviced);
     report_workload();
   endtask
 
+  task automatic service_records();
+    logic [31:0] value;
+    while (service_on) begin
+      wait (irq === 1'b1 || !service_on);
+      if (!service_on) break;
+      service_busy = 1'b1;
+      spi_read(IRQ_STATUS, value);
+      if (!value[4]) fail($sformatf("irq is high with IRQ_STATUS 0x%0h and only bit 4 enabled", value));
+      spi_write(IRQ_STATUS, 32'h10);
+      records_serviced++;
+      spi_read(RECORDS, value);
+      if (value != 32'(records_serviced))
+        fail($sformatf("RECORDS reads %0d after IRQ_STATUS bit 4 was seen set %0d times", value, records_serviced));
+      service_busy = 1'b0;
+      if (irq === 1'b1) begin
+        fail("irq is still high after a write of 1 to IRQ_STATUS bit 4");
+        break;
+      end
+    end
+  endtask
+
   // findings R5 and S1: frames right after rst_n, rst_n inside a frame, cs_n half a period after the last edge
   task automatic test_spi_reset();
     logic [31:0] value;
@@ -1242,6 +1314,8 @@
     check_counters_zero("counter after the soft reset");
     expect_register(CTRL, 32'h7, "CTRL after the soft reset");
     expect_register(IRQ_ENABLE, 32'hF, "IRQ_ENABLE after the soft reset");
+    spi_read(IRQ_STATUS, value);
+    if (!value[4]) fail($sformatf("IRQ_STATUS reads 0x%0h after the soft reset, which must leave bit 4 set", value));
     cut_window = 1'b0;
     run_segment(2);
 
@@ -1286,6 +1360,171 @@
     end
   endtask
 
+  // record interrupt
+
+  // a pulse and its identical copy on channel A, which give one record
+  task automatic send_echo(input longint sample);
+    manual_time.push_back(sample);
+    manual_channel.push_back(0);
+    manual_amplitude.push_back(200);
+    manual_time.push_back(sample + 600);
+    manual_channel.push_back(0);
+    manual_amplitude.push_back(200);
+  endtask
+
+  task automatic expect_interrupt(input logic [31:0] status, input string what);
+    logic [31:0] value;
+    spi_read(IRQ_STATUS, value);
+    if (value !== status)
+      fail($sformatf("%s: IRQ_STATUS reads 0x%08h, expected 0x%08h", what, value, status));
+    check_irq_pin(value);
+  endtask
+
+  // bit 4 against its enable, the other sources, the write of 1, the soft reset and the unused bits
+  task automatic test_record_interrupt();
+    longint start;
+    pulse_reset(200.0);
+    directed = 1'b1;
+    directed_records = 0;
+    expect_interrupt(0, "after rst_n");
+    spi_write(IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_register(IRQ_ENABLE, 32'h1F, "IRQ_ENABLE after writing all ones");
+    spi_write(IRQ_ENABLE, 32'h10);
+    expect_register(IRQ_ENABLE, 32'h10, "IRQ_ENABLE bit 4 alone");
+    spi_write(IRQ_ENABLE, 0);
+    expect_register(IRQ_ENABLE, 0, "IRQ_ENABLE cleared");
+    spi_write(CTRL, 32'h1);
+    clear_histograms();
+    expect_interrupt(0, "before the record");
+
+    send_echo(adc_now + 100);
+    start = core_cycles;
+    while (directed_records == 0 && core_cycles < start + 20000) @(posedge core_clk);
+    expect_register(RECORDS, 1, "RECORDS after the echo");
+    expect_interrupt(32'h10, "one record, bit 4 not enabled");
+    spi_write(IRQ_ENABLE, 32'hF);
+    expect_interrupt(32'h10, "one record, bits 3:0 enabled");
+    spi_write(IRQ_ENABLE, 32'h10);
+    expect_interrupt(32'h10, "one record, bit 4 enabled");
+    spi_write(IRQ_STATUS, 32'hF);
+    expect_interrupt(32'h10, "after writing 1 to bits 3:0");
+
+    spi_write(CTRL, ctrl_shadow | 32'h100);
+    expect_register(RECORDS, 0, "RECORDS after the soft reset");
+    expect_interrupt(32'h10, "after the soft reset");
+
+    // bit 2 from a histogram clear beside bit 4
+    spi_write(CTRL, ctrl_shadow | 32'h1000);
+    wait_clear_idle();
+    expect_interrupt(32'h14, "clear done and record, bit 4 enabled");
+    spi_write(IRQ_ENABLE, 32'h4);
+    expect_interrupt(32'h14, "clear done and record, bit 2 enabled");
+    spi_write(IRQ_ENABLE, 32'hB);
+    expect_interrupt(32'h14, "clear done and record, neither enabled");
+    spi_write(IRQ_STATUS, 32'h10);
+    expect_interrupt(32'h4, "after writing 1 to bit 4");
+    spi_write(IRQ_ENABLE, 32'h1F);
+    expect_interrupt(32'h4, "clear done, all enabled");
+    spi_write(IRQ_STATUS, 32'hFFFF_FFFF);
+    expect_interrupt(0, "after writing all ones");
+    if (directed_records != 1) fail($sformatf("%0d records from one echo", directed_records));
+    directed = 1'b0;
+  endtask
+
+  // irq edges in core cycles, sampled 1 ns after each core_clk edge
+  bit watching = 1'b0;
+  longint irq_rise = -1;
+  longint irq_fall = -1;
+
+  task automatic watch_irq();
+    while (watching) begin
+      @(posedge core_clk);
+      #1.0;
+      if (irq === 1'b1 && irq_rise < 0) irq_rise = core_cycles;
+      if (irq === 1'b0 && irq_rise >= 0 && irq_fall < 0) irq_fall = core_cycles;
+    end
+  endtask
+
+  // A write of 1 to bit 4 placed on the cycle in which a record is accepted must leave the bit set. Every trial
+  // starts from rst_n at the same phase of both clocks (1,087 adc_clk periods are 1,250 core_clk periods at the
+  // simulated 8.696 ns), so its record is accepted in the same cycle. The first trial finds that cycle, where irq
+  // rises, and the delay from the start of a write frame to the fall of irq. The others place the clear from
+  // two cycles after the acceptance to two cycles before it.
+  task automatic test_record_clear();
+    int offset [5] = '{2, 1, 0, -1, -2};
+    longint accept_after;
+    longint write_after;
+    accept_after = -1;
+    write_after = -1;
+    directed = 1'b1;
+    watching = 1'b1;
+    fork
+      watch_irq();
+    join_none
+    for (int trial = -1; trial < 5; trial++) begin
+      longint released;
+      longint start;
+      logic [31:0] value;
+      while (adc_now % 1087 != 0) @(negedge adc_clk);
+      pulse_reset(200.0);
+      released = core_cycles;
+      directed_records = 0;
+      spi_write(CTRL, 32'h1);
+      spi_write(IRQ_ENABLE, 32'h10);
+      irq_rise = -1;
+      irq_fall = -1;
+      send_echo(adc_now + 400);
+      // with +keep_going the trials stop at a failed measurement, which the others need
+      if (trial < 0) begin
+        while (irq_rise < 0 && core_cycles < released + 20000) @(posedge core_clk);
+        if (irq_rise < 0) begin
+          fail("irq did not rise for a record with IRQ_ENABLE bit 4 set");
+          break;
+        end
+        accept_after = irq_rise - released;
+        wait (core_cycles == irq_rise + 20);
+        start = core_cycles;
+        #1.0;
+        spi_write(IRQ_STATUS, 32'h10);
+        repeat (20) @(posedge core_clk);
+        if (irq_fall < 0) begin
+          fail("irq did not fall after writing 1 to IRQ_STATUS bit 4");
+          break;
+        end
+        write_after = irq_fall - start;
+        if (verbose) $display("record accepted %0d cycles after rst_n, a write acts %0d cycles after its frame starts",
+                              accept_after, write_after);
+      end else begin
+        start = released + accept_after + offset[trial] - write_after;
+        if (core_cycles >= start) begin
+          fail("the setup writes ran past the start of the aligned clear");
+          break;
+        end
+        wait (core_cycles == start);
+        #1.0;
+        spi_write(IRQ_STATUS, 32'h10);
+        while (core_cycles < released + accept_after + 20) @(posedge core_clk);
+        #2.0;
+        if (irq_rise != released + accept_after && !(offset[trial] == 0 && irq_rise < 0))
+          fail($sformatf("the record was accepted %0d cycles after rst_n, %0d in the first trial", irq_rise - released,
+                         accept_after));
+        if (offset[trial] > 0 && irq_fall - irq_rise != offset[trial])
+          fail($sformatf("a clear meant for %0d cycles after the record acceptance came %0d cycles after it",
+                         offset[trial], irq_fall - irq_rise));
+        spi_read(IRQ_STATUS, value);
+        if (verbose) $display("clear at %0d cycles from the record acceptance: irq rose at %0d, fell at %0d, IRQ_STATUS 0x%0h",
+                              offset[trial], irq_rise - released, irq_fall < 0 ? -1 : irq_fall - released, value);
+        if (value[4] !== (offset[trial] <= 0))
+          fail($sformatf("IRQ_STATUS reads 0x%0h after a clear at %0d cycles from the record acceptance", value,
+                         offset[trial]));
+        check_irq_pin(value);
+      end
+      expect_register(RECORDS, 1, "RECORDS after one echo");
+    end
+    watching = 1'b0;
+    directed = 1'b0;
+  endtask
+
   // main
 
   initial begin
@@ -1317,7 +1556,12 @@
       "workload": test_workload();
       "spi_reset": test_spi_reset();
       "resets": test_resets();
-      "deadline", "saturation", "reflection", "coincident", "histogram", "calibration", "registers": test_segments();
+      "deadline", "saturation", "reflection", "coincident", "histogram", "calibration": test_segments();
+      "registers": begin
+        test_segments();
+        test_record_interrupt();
+        test_record_clear();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     #2000.0;
--- a/tests/cases/calibration.hex
+++ b/tests/cases/calibration.hex
@@ -38,16 +38,16 @@
 420021960000001400001117
 420030c800000010000074c0
 4200312c000000140000118a
-420031900000000500000002
+420031900000000500000012
 420031f40000428700000000
 420032580000001100007ff0
 4200326c0000001200007ff0
 420038c70000001500006d3a
 4200392b0000001600040000
-4200398f0000000500000000
+4200398f0000000500000010
 4200678a0000001600008000
 400000030000000000000007
-400000050000000000000000
+400000050000000000000010
 400000060000000000000002
 400000080000000000000064
 400000090000000000000064
@@ -234,7 +234,7 @@
 460160304c34001000004e20
 460171cc4c34001000004e20
 400000030000000000000017
-400000050000000000000002
+400000050000000000000012
 400000060000000000000000
 400000080000000000000064
 400000090000000000000064
--- a/tests/cases/coincident.hex
+++ b/tests/cases/coincident.hex
@@ -16,7 +16,7 @@
 300000000eb8a006a400012c
 300000011813f0068a002e2f
 400000030000000000000007
-400000050000000000000001
+400000050000000000000011
 400000060000000000000000
 400000080000000000000064
 400000090000000000000064
--- a/tests/cases/deadline.hex
+++ b/tests/cases/deadline.hex
@@ -46,12 +46,12 @@
 300000031047d806b6004726
 300000041ce18c0618007f30
 30000005487bc0068800ce6f
-4200385e0000000500000001
-42003c460000000500000000
-42007cd80000000500000000
-4200850c0000000500000001
+4200385e0000000500000011
+42003c460000000500000010
+42007cd80000000500000010
+4200850c0000000500000011
 400000030000000000000007
-400000050000000000000001
+400000050000000000000011
 400000060000000000000001
 400000080000000000000064
 400000090000000000000064
--- a/tests/cases/histogram.hex
+++ b/tests/cases/histogram.hex
@@ -192,7 +192,7 @@
 4200a6470000420a00000001
 4200a6ab0000400a00000467
 4200a70f000042a100000000
-4200a7730000000500000004
+4200a7730000000500000014
 4400c693000042a100000001
 4400c6f7000040a100002cc3
 4400d6bb000046c600000001
@@ -266,7 +266,7 @@
 4402fc0b00004a6300000001
 4402fc6f00004863000036df
 400000030000000000000007
-400000050000000000000004
+400000050000000000000014
 400000060000000000000004
 400000080000000000000064
 400000090000000000000064
@@ -1095,7 +1095,7 @@
 300000fe8eb8a006a40e5844
 300000ff8eb8a006960e66b8
 400000030000000000000007
-400000050000000000000000
+400000050000000000000010
 400000060000000000000000
 400000080000000000000064
 400000090000000000000064
--- a/tests/cases/reflection.hex
+++ b/tests/cases/reflection.hex
@@ -183,7 +183,7 @@
 30000016471c7606a202155f
 3000001786fc840684023512
 400000030000000000000007
-400000050000000000000001
+400000050000000000000011
 400000060000000000000000
 400000080000000000000064
 400000090000000000000064
--- a/tests/cases/registers.hex
+++ b/tests/cases/registers.hex
@@ -43,7 +43,7 @@
 42002db10000000c0000000a
 420062bc0000000d000005dc
 400000030000000000000007
-400000050000000000000001
+400000050000000000000011
 400000060000000000000000
 400000080000000000000064
 400000090000000000000064
@@ -119,7 +119,7 @@
 300000028d3961f6cc0020ea
 300000038d3961f6cc0030c7
 400000030000000000000007
-400000050000000000000000
+400000050000000000000010
 400000060000000000000000
 400000080000000000000064
 400000090000000000000064
--- a/tests/cases/resets.hex
+++ b/tests/cases/resets.hex
@@ -54,7 +54,7 @@
 300000010b9a3006900010be
 300000025813f00686001fc0
 400000030000000000000007
-400000050000000000000000
+400000050000000000000010
 40000006000000000000000f
 400000080000000000000064
 400000090000000000000064
@@ -117,7 +117,7 @@
 3000000046ec8806860001bb
 300000019b326006740010be
 400000030000000000000007
-400000050000000000000000
+400000050000000000000010
 400000060000000000000000
 400000080000000000000064
 400000090000000000000064
--- a/tests/cases/saturation.hex
+++ b/tests/cases/saturation.hex
@@ -21,7 +21,7 @@
 3000000391d711f482002ec3
 300000041813f00a4c003dc4
 400000030000000000000007
-400000050000000000000000
+400000050000000000000010
 400000060000000000000000
 400000080000000000000064
 400000090000000000000064
--- a/tests/cases/smoke.hex
+++ b/tests/cases/smoke.hex
@@ -19,7 +19,7 @@
 30000002823ee006aa002ec3
 300000031e50d00694003dc5
 400000030000000000000007
-400000050000000000000000
+400000050000000000000010
 400000060000000000000000
 400000080000000000000064
 400000090000000000000064
