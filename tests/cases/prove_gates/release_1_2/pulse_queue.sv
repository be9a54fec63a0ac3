module pulse_queue
  import pdl_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        dp_rst,

  input  logic [CHANNELS-1:0]         desc_valid,
  output logic [CHANNELS-1:0]         desc_ready,
  input  logic [CHANNELS-1:0][24:0]   desc_t0,
  input  logic [CHANNELS-1:0][15:0]   desc_charge,
  input  logic [CHANNELS-1:0][127:0]  desc_template,
  input  logic [CHANNELS-1:0][15:0]   wr_count,

  input  logic                        deq_request,
  output logic                        deq_valid,
  output logic [1:0]                  deq_channel,
  output logic [24:0]                 deq_t0,
  output logic [15:0]                 deq_charge,
  output logic [127:0]                deq_template,
  input  logic                        deq_commit,

  input  logic                        search_done,
  input  logic                        absorb_valid,
  input  logic [1:0]                  absorb_channel,
  input  logic [15:0]                 absorb_t_ref,

  output logic [CHANNELS-1:0]         dropped_full,
  output logic [CHANNELS-1:0]         dropped_late,
  output logic [CHANNELS-1:0]         matched,
  output logic [4:0]                  occupancy
);

  localparam int SLOTS = QUEUE_SLOTS;
  localparam int SLOT_BITS = $clog2(SLOTS);

  typedef enum logic [2:0] {
    DEQ_IDLE,
    DEQ_FETCH,
    DEQ_LEAD,
    DEQ_CHECK,
    DEQ_READ,
    DEQ_WAIT,
    DEQ_HELD
  } deq_state_t;

  // slot table
  logic [SLOTS-1:0]        valid;
  logic [SLOTS-1:0]        eligible;
  logic [SLOTS-1:0]        stamp;
  logic [1:0]              channel [SLOTS];
  logic [15:0]             t0 [SLOTS];
  logic [SLOTS-1:0]        ahead [SLOTS];

  logic [SLOTS-1:0]        remove;
  logic [SLOTS-1:0]        free;
  logic [SLOTS-1:0]        candidates;
  logic [SLOTS-1:0]        oldest;
  logic [SLOT_BITS-1:0]    oldest_slot;
  logic [SLOT_BITS-1:0]    free_slot;
  logic                    full;

  // enqueue
  logic [2:0]              enq_phase;
  logic [1:0]              enq_channel;
  logic [SLOT_BITS-1:0]    enq_slot;
  logic                    enq_pick;
  logic [1:0]              pick_channel;
  logic                    allocate;

  // dequeue
  deq_state_t              deq_state;
  logic [SLOT_BITS-1:0]    selected;
  logic [15:0]             deq_lead;
  logic [15:0]             deq_start;
  logic [15:0]             deq_count;
  logic [1:0]              read_phase;
  logic [1:0]              capture_1;
  logic [1:0]              capture_2;
  logic                    read_start;
  logic                    late;
  logic                    late_drop;
  logic                    cancel;

  // deadline sweep
  logic [SLOT_BITS-1:0]    sweep_slot;
  logic [SLOT_BITS-1:0]    sweep_fetched;
  logic                    sweep_fetched_valid;
  logic                    sweep_fetched_stamp;
  logic [15:0]             sweep_start;
  logic [15:0]             sweep_count;
  logic [SLOT_BITS-1:0]    sweep_seen;
  logic                    sweep_valid;
  logic                    sweep_stamp;
  logic [15:0]             sweep_lead;
  logic [1:0]              sweep_channel;
  logic                    sweep_live;
  logic                    sweep_late;
  logic                    sweep_drop;
  logic                    sweep_ready;

  // searches started and not yet decided, oldest first
  logic [1:0]              running;
  logic [1:0]              running_channel [2];
  logic [15:0]             running_t0 [2];
  logic                    decided;
  logic                    push_index;
  logic                    sweep_protected;
  logic                    deq_protected;
  logic                    sweep_protect_next;
  logic                    deq_protect_next;

  // absorption
  logic [SLOTS-1:0]        hits;
  logic [SLOTS-1:0]        absorb_hits;
  logic                    absorb_pending;
  logic [1:0]              absorb_held_channel;
  logic [SLOTS-1:0]        absorb_drop;
  logic [4:0]              owed;
  logic [4:0]              absorbed_count;
  logic [4:0]              entries;

  // per channel selections
  logic [15:0]             pick_t0;
  logic [127:0]            enq_template;
  logic [15:0]             enq_charge;
  logic [24:0]             enq_t0;
  logic [15:0]             deq_written;
  logic [15:0]             sweep_written;

  // macro port
  logic                    port_enable;
  logic                    port_write;
  logic [5:0]              port_addr;
  logic [63:0]             port_wdata;
  logic [63:0]             port_rdata;

  // entry that the search could absorb at some lag
  function automatic logic in_reach(input logic [1:0] entry_channel, input logic [15:0] entry_t0,
                                    input logic [1:0] search_channel, input logic [15:0] search_t0);
    logic [15:0] distance;
    distance = entry_t0 - search_t0;
    return (entry_channel == search_channel) && ((distance <= 16'(MAX_LAG + 8)) || (distance >= 16'hFFF8));
  endfunction

  // descriptor choice, channel A first
  always_comb begin
    pick_channel = 2'd0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (desc_valid[c]) begin
        pick_channel = 2'(c);
      end
    end
  end

  always_comb begin
    pick_t0 = '0;
    enq_template = '0;
    enq_charge = '0;
    enq_t0 = '0;
    deq_written = '0;
    sweep_written = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (pick_channel == 2'(c)) begin
        pick_t0 = desc_t0[c][15:0];
      end
      if (enq_channel == 2'(c)) begin
        enq_template = desc_template[c];
        enq_charge = desc_charge[c];
        enq_t0 = desc_t0[c];
      end
      if (channel[selected] == 2'(c)) begin
        deq_written = wr_count[c];
      end
      if (channel[sweep_slot] == 2'(c)) begin
        sweep_written = wr_count[c];
      end
    end
  end

  assign enq_pick = (|desc_valid) && (enq_phase == 3'd0) && (read_phase == 2'd0);
  assign allocate = enq_pick && !full;

  // removals take effect before an enqueue in the same cycle
  assign free = ~(valid & ~remove);
  assign full = (free == '0);

  always_comb begin
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (free[i]) begin
        free_slot = SLOT_BITS'(i);
      end
    end
  end

  // oldest eligible entry
  assign candidates = valid & eligible;

  always_comb begin
    oldest_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      oldest[i] = candidates[i] && ((ahead[i] & candidates) == '0);
    end
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (oldest[i]) begin
        oldest_slot = SLOT_BITS'(i);
      end
    end
  end

  // sweep and dequeue checks
  assign sweep_live = sweep_valid && valid[sweep_seen] && (stamp[sweep_seen] == sweep_stamp)
                      && !((deq_state != DEQ_IDLE) && (selected == sweep_seen))
                      && !(absorb_pending && absorb_hits[sweep_seen]);
  assign sweep_late = sweep_live && !sweep_lead[15] && (sweep_lead > 16'(D_KEEP));
  assign sweep_drop = sweep_late && !sweep_protected;
  assign sweep_ready = sweep_live && !sweep_late && !sweep_lead[15] && (sweep_lead >= 16'(D_START));

  assign cancel = absorb_pending && absorb_hits[selected] && (deq_state != DEQ_IDLE);
  // the held entry keeps its deadline until the correlator starts it, and a late one is never offered
  assign late = !deq_lead[15] && (deq_lead > 16'(D_KEEP));
  assign late_drop = late && !deq_protected && (deq_state inside {DEQ_CHECK, DEQ_READ, DEQ_WAIT, DEQ_HELD})
                     && !sweep_drop && !cancel;
  assign read_start = (deq_state == DEQ_READ) && !cancel && !late_drop && (enq_phase == 3'd0) && !enq_pick && (read_phase == 2'd0);

  // a late entry within reach of an undecided search is kept until that search
  // decides, because the match may still absorb it. The flags are registered, so
  // they are formed against the searches that will be undecided in the next cycle.
  assign decided = search_done && running[0];
  assign push_index = decided ? running[1] : running[0];

  assign sweep_protect_next = (running[0] && !decided && in_reach(sweep_channel, sweep_start, running_channel[0], running_t0[0]))
                              || (running[1] && in_reach(sweep_channel, sweep_start, running_channel[1], running_t0[1]))
                              || (deq_commit && in_reach(sweep_channel, sweep_start, deq_channel, deq_t0[15:0]));
  assign deq_protect_next = (running[0] && !decided && in_reach(channel[selected], deq_start, running_channel[0], running_t0[0]))
                            || (running[1] && in_reach(channel[selected], deq_start, running_channel[1], running_t0[1]));

  // absorption window |t0 - t_ref| <= 8
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [15:0] distance;
      distance = t0[i] - absorb_t_ref;
      hits[i] = valid[i] && !remove[i] && (channel[i] == absorb_channel)
                && ((distance <= 16'd8) || (distance >= 16'hFFF8));
    end
  end

  assign absorb_drop = absorb_pending ? (absorb_hits & valid) : '0;

  always_comb begin
    absorbed_count = '0;
    entries = '0;
    for (int i = 0; i < SLOTS; i++) begin
      absorbed_count = absorbed_count + 5'(absorb_drop[i]);
      entries = entries + 5'(valid[i]);
    end
  end

  always_comb begin
    remove = absorb_drop;
    if (sweep_drop) begin
      remove[sweep_seen] = 1'b1;
    end
    if (late_drop || ((deq_state == DEQ_HELD) && deq_commit && !cancel)) begin
      remove[selected] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      eligible <= '0;
      stamp <= '0;
      enq_phase <= '0;
      enq_channel <= '0;
      enq_slot <= '0;
      deq_state <= DEQ_IDLE;
      selected <= '0;
      deq_lead <= '0;
      deq_start <= '0;
      deq_count <= '0;
      read_phase <= '0;
      capture_1 <= '0;
      capture_2 <= '0;
      sweep_slot <= '0;
      sweep_fetched <= '0;
      sweep_fetched_valid <= 1'b0;
      sweep_fetched_stamp <= 1'b0;
      sweep_channel <= '0;
      sweep_start <= '0;
      sweep_count <= '0;
      sweep_seen <= '0;
      sweep_valid <= 1'b0;
      sweep_stamp <= 1'b0;
      sweep_lead <= '0;
      sweep_protected <= 1'b0;
      deq_protected <= 1'b0;
      running <= '0;
      running_channel[0] <= '0;
      running_channel[1] <= '0;
      running_t0[0] <= '0;
      running_t0[1] <= '0;
      absorb_hits <= '0;
      absorb_pending <= 1'b0;
      absorb_held_channel <= '0;
      owed <= '0;
      dropped_full <= '0;
      dropped_late <= '0;
      matched <= '0;
      occupancy <= '0;
    end else if (dp_rst) begin
      valid <= '0;
      eligible <= '0;
      stamp <= '0;
      enq_phase <= '0;
      enq_channel <= '0;
      enq_slot <= '0;
      deq_state <= DEQ_IDLE;
      selected <= '0;
      deq_lead <= '0;
      deq_start <= '0;
      deq_count <= '0;
      read_phase <= '0;
      capture_1 <= '0;
      capture_2 <= '0;
      sweep_slot <= '0;
      sweep_fetched <= '0;
      sweep_fetched_valid <= 1'b0;
      sweep_fetched_stamp <= 1'b0;
      sweep_channel <= '0;
      sweep_start <= '0;
      sweep_count <= '0;
      sweep_seen <= '0;
      sweep_valid <= 1'b0;
      sweep_stamp <= 1'b0;
      sweep_lead <= '0;
      sweep_protected <= 1'b0;
      deq_protected <= 1'b0;
      running <= '0;
      running_channel[0] <= '0;
      running_channel[1] <= '0;
      running_t0[0] <= '0;
      running_t0[1] <= '0;
      absorb_hits <= '0;
      absorb_pending <= 1'b0;
      absorb_held_channel <= '0;
      owed <= '0;
      dropped_full <= '0;
      dropped_late <= '0;
      matched <= '0;
      occupancy <= '0;
    end else begin
      // slot table
      valid <= valid & ~remove;
      eligible <= eligible & ~remove;
      // a late entry kept for a decision is never started
      if (sweep_ready) begin
        eligible[sweep_seen] <= 1'b1;
      end else if (sweep_late) begin
        eligible[sweep_seen] <= 1'b0;
      end
      if (allocate) begin
        valid[free_slot] <= 1'b1;
        eligible[free_slot] <= 1'b0;
        stamp[free_slot] <= !stamp[free_slot];
      end

      // enqueue: words 0 to 2 in phases 1 to 3, a full drop in phase 4
      if (enq_pick) begin
        enq_channel <= pick_channel;
        enq_slot <= free_slot;
        enq_phase <= full ? 3'd4 : 3'd1;
      end else if ((enq_phase == 3'd3) || (enq_phase == 3'd4)) begin
        enq_phase <= 3'd0;
      end else if (enq_phase != 3'd0) begin
        enq_phase <= enq_phase + 3'd1;
      end

      // dequeue
      deq_count <= deq_written;
      deq_lead <= deq_count - deq_start;

      unique case (deq_state)
        DEQ_IDLE: begin
          // a slot the sweep drops in this cycle is still among the candidates
          if (deq_request && (|candidates) && !absorb_valid && !absorb_pending && !sweep_drop) begin
            selected <= oldest_slot;
            deq_state <= DEQ_FETCH;
          end
        end
        DEQ_FETCH: begin
          deq_start <= t0[selected];
          deq_state <= cancel ? DEQ_IDLE : DEQ_LEAD;
        end
        DEQ_LEAD: begin
          deq_state <= cancel ? DEQ_IDLE : DEQ_CHECK;
        end
        DEQ_CHECK: begin
          if (cancel || late_drop) begin
            deq_state <= DEQ_IDLE;
          end else if (!late) begin
            deq_state <= DEQ_READ;
          end
        end
        DEQ_READ: begin
          if (cancel || late_drop) begin
            deq_state <= DEQ_IDLE;
          end else if (read_start) begin
            deq_state <= DEQ_WAIT;
          end
        end
        DEQ_WAIT: begin
          if (cancel || late_drop) begin
            deq_state <= DEQ_IDLE;
          end else if (capture_2 == 2'd3) begin
            deq_state <= DEQ_HELD;
          end
        end
        DEQ_HELD: begin
          if (cancel || late_drop || deq_commit) begin
            deq_state <= DEQ_IDLE;
          end
        end
      endcase

      if (read_start) begin
        read_phase <= 2'd1;
      end else if (read_phase != 2'd0) begin
        read_phase <= read_phase + 2'd1;
      end
      capture_1 <= read_phase;
      capture_2 <= capture_1;

      // deadline sweep, one slot a cycle
      sweep_slot <= sweep_slot + SLOT_BITS'(1);
      sweep_fetched <= sweep_slot;
      sweep_fetched_valid <= valid[sweep_slot];
      sweep_fetched_stamp <= stamp[sweep_slot];
      sweep_channel <= channel[sweep_slot];
      sweep_start <= t0[sweep_slot];
      sweep_count <= sweep_written;
      sweep_seen <= sweep_fetched;
      sweep_valid <= sweep_fetched_valid;
      sweep_stamp <= sweep_fetched_stamp;
      sweep_lead <= sweep_count - sweep_start;
      sweep_protected <= sweep_protect_next;
      deq_protected <= deq_protect_next;

      // undecided searches
      if (decided) begin
        running[0] <= running[1];
        running[1] <= 1'b0;
        running_channel[0] <= running_channel[1];
        running_t0[0] <= running_t0[1];
      end
      if (deq_commit) begin
        running[push_index] <= 1'b1;
        running_channel[push_index] <= deq_channel;
        running_t0[push_index] <= deq_t0[15:0];
      end

      // absorption and its outcome strobes
      absorb_pending <= absorb_valid;
      if (absorb_valid) begin
        absorb_hits <= hits;
        absorb_held_channel <= absorb_channel;
      end
      owed <= owed + (absorb_pending ? absorbed_count + 5'd1 : 5'd0) - 5'(owed != '0);

      for (int c = 0; c < CHANNELS; c++) begin
        dropped_full[c] <= (enq_phase == 3'd4) && (enq_channel == 2'(c));
        dropped_late[c] <= (sweep_drop && (channel[sweep_seen] == 2'(c))) || (late_drop && (channel[selected] == 2'(c)));
        matched[c] <= (owed != '0) && (absorb_held_channel == 2'(c));
      end

      occupancy <= entries;
    end
  end

  // slot contents
  always_ff @(posedge clk) begin
    if (allocate) begin
      channel[free_slot] <= pick_channel;
      t0[free_slot] <= pick_t0;
      ahead[free_slot] <= valid & ~remove;
    end
    for (int i = 0; i < SLOTS; i++) begin
      if (allocate && (SLOT_BITS'(i) != free_slot)) begin
        ahead[i][free_slot] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      desc_ready[c] = ((enq_phase == 3'd3) || (enq_phase == 3'd4)) && (enq_channel == 2'(c));
    end
  end

  // descriptor store
  always_comb begin
    port_enable = 1'b0;
    port_write = 1'b0;
    port_addr = '0;
    port_wdata = '0;
    if ((enq_phase != 3'd0) && (enq_phase != 3'd4)) begin
      port_enable = 1'b1;
      port_write = 1'b1;
      port_addr = {enq_slot, enq_phase[1:0] - 2'd1};
      unique case (enq_phase[1:0])
        2'd1: port_wdata = enq_template[63:0];
        2'd2: port_wdata = enq_template[127:64];
        default: port_wdata = {21'd0, enq_channel, enq_charge, enq_t0};
      endcase
    end else if (read_phase != 2'd0) begin
      port_enable = 1'b1;
      port_addr = {selected, read_phase - 2'd1};
    end
  end

  pdl_sram_1p_64x64 u_store (
    .clk    (clk),
    .enable (port_enable),
    .write  (port_write),
    .addr   (port_addr),
    .wdata  (port_wdata),
    .rdata  (port_rdata)
  );

  always_ff @(posedge clk) begin
    unique case (capture_2)
      2'd1: deq_template[63:0] <= port_rdata;
      2'd2: deq_template[127:64] <= port_rdata;
      2'd3: begin
        deq_t0 <= port_rdata[24:0];
        deq_charge <= port_rdata[40:25];
        deq_channel <= port_rdata[42:41];
      end
      default: ;
    endcase
  end

  assign deq_valid = (deq_state == DEQ_HELD) && !late;

  assert property (@(posedge clk) disable iff (!rst_n) (owed != 5'h1F));
  assert property (@(posedge clk) disable iff (!rst_n) deq_commit |-> deq_valid && !cancel);
  assert property (@(posedge clk) disable iff (!rst_n) deq_commit |-> !late);
  assert property (@(posedge clk) disable iff (!rst_n) deq_commit |-> !(running[1] && !decided));
  assert property (@(posedge clk) disable iff (!rst_n || dp_rst) search_done |-> running[0]);

endmodule
