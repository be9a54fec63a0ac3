module histogram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst,
  input  logic        test_enable,

  input  logic        update_valid,
  input  logic [8:0]  bin,
  input  logic [15:0] magnitude,

  input  logic        read_valid,
  output logic        read_ready,
  input  logic        read_type,
  input  logic [8:0]  read_bin,
  output logic        read_data_valid,
  output logic [31:0] read_data,

  input  logic        clear_start,
  output logic        clear_busy,
  output logic        clear_done,

  output logic        sat
);

  logic        clear_issued;
  logic [8:0]  clear_bin;
  logic        issue_update;
  logic        issue_read;
  logic        issue_clear;
  logic        issue;
  logic        pipe_clk;
  logic        pipe_enable;

  // a: macro read, b: macro access and compares, c: forward and add,
  // d: macro write, e and f: results still in flight at a later read
  logic        a_valid;
  logic        a_update;
  logic        a_read;
  logic        a_type;
  logic        a_last;
  logic [8:0]  a_bin;
  logic [15:0] a_magnitude;

  logic        b_valid;
  logic        b_update;
  logic        b_read;
  logic        b_type;
  logic        b_last;
  logic [8:0]  b_bin;
  logic [15:0] b_magnitude;

  logic        c_valid;
  logic        c_update;
  logic        c_read;
  logic        c_type;
  logic        c_last;
  logic [8:0]  c_bin;
  logic [15:0] c_magnitude;
  logic [3:0]  c_select;

  logic        d_valid;
  logic        d_update;
  logic        d_write;
  logic        d_last;
  logic [8:0]  d_bin;
  logic [31:0] d_charge;
  logic [15:0] d_count;

  logic        e_write;
  logic [8:0]  e_bin;
  logic [31:0] e_charge;
  logic [15:0] e_count;

  logic [31:0] f_charge;
  logic [15:0] f_count;

  logic [31:0] charge_rdata;
  logic [15:0] count_rdata;
  logic [31:0] charge_base;
  logic [15:0] count_base;
  logic [16:0] charge_low;
  logic [15:0] charge_high;
  logic [31:0] charge_next;
  logic [15:0] count_next;
  logic [2:0]  b_hit;
  logic [3:0]  b_select;

  // issue, one op per cycle: update, then read, then a clear step
  assign issue_update = update_valid && !dp_rst;
  assign issue_read = read_valid && !update_valid && !dp_rst;
  assign issue_clear = clear_busy && !clear_issued && !update_valid && !read_valid && !dp_rst;
  assign issue = issue_update || issue_read || issue_clear;
  assign read_ready = issue_read;

  // clear sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_issued <= 1'b0;
      clear_bin <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      if (dp_rst) begin
        clear_busy <= 1'b0;
        clear_issued <= 1'b0;
        clear_bin <= '0;
      end else if (clear_start) begin
        clear_busy <= 1'b1;
        clear_issued <= 1'b0;
        clear_bin <= '0;
      end else if (issue_clear) begin
        clear_bin <= clear_bin + 9'd1;
        if (clear_bin == 9'd511) begin
          clear_issued <= 1'b1;
        end
      end else if (clear_issued && d_valid && d_last) begin
        clear_busy <= 1'b0;
        clear_issued <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // pipeline clock runs while an op is issued or in flight
  assign pipe_enable = issue || a_valid || b_valid || c_valid || d_valid;

  pdl_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      a_valid <= issue;
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    a_update <= issue_update;
    a_read <= issue_read;
    a_type <= read_type;
    a_last <= issue_clear && (clear_bin == 9'd511);
    a_magnitude <= magnitude;
    if (issue_update) begin
      a_bin <= bin;
    end else if (issue_read) begin
      a_bin <= read_bin;
    end else begin
      a_bin <= clear_bin;
    end

    b_update <= a_update;
    b_read <= a_read;
    b_type <= a_type;
    b_last <= a_last;
    b_bin <= a_bin;
    b_magnitude <= a_magnitude;

    c_update <= b_update;
    c_read <= b_read;
    c_type <= b_type;
    c_last <= b_last;
    c_bin <= b_bin;
    c_magnitude <= b_magnitude;
    c_select <= b_select;

    d_update <= c_update;
    d_write <= c_valid && !c_read;
    d_last <= c_last;
    d_bin <= c_bin;
    d_charge <= charge_next;
    d_count <= count_next;

    e_write <= d_valid && d_write;
    e_bin <= d_bin;
    e_charge <= d_charge;
    e_count <= d_count;

    f_charge <= e_charge;
    f_count <= e_count;
  end

  // macros
  pdl_sram_2p_512x32 u_charge (
    .clk        (clk),
    .read       (a_valid && (a_update || (a_read && !a_type))),
    .read_addr  (a_bin),
    .rdata      (charge_rdata),
    .write      (d_valid && d_write),
    .write_addr (d_bin),
    .wdata      (d_charge)
  );

  pdl_sram_2p_512x16 u_count (
    .clk        (clk),
    .read       (a_valid && (a_update || (a_read && a_type))),
    .read_addr  (a_bin),
    .rdata      (count_rdata),
    .write      (d_valid && d_write),
    .write_addr (d_bin),
    .wdata      (d_count)
  );

  // writes of the three older ops are not yet in the word read for b, so the
  // newest matching one is chosen here and c holds only a one-hot select
  assign b_hit[0] = c_valid && !c_read && (c_bin == b_bin);
  assign b_hit[1] = d_valid && d_write && (d_bin == b_bin);
  assign b_hit[2] = e_write && (e_bin == b_bin);

  assign b_select[0] = b_hit[0];
  assign b_select[1] = b_hit[1] && !b_hit[0];
  assign b_select[2] = b_hit[2] && !b_hit[1] && !b_hit[0];
  assign b_select[3] = !(|b_hit);

  assign charge_base = ({32{c_select[0]}} & d_charge)
                     | ({32{c_select[1]}} & e_charge)
                     | ({32{c_select[2]}} & f_charge)
                     | ({32{c_select[3]}} & charge_rdata);
  assign count_base = ({16{c_select[0]}} & d_count)
                    | ({16{c_select[1]}} & e_count)
                    | ({16{c_select[2]}} & f_count)
                    | ({16{c_select[3]}} & count_rdata);

  // saturating adds with a carry select on the upper charge half
  assign charge_low = {1'b0, charge_base[15:0]} + {1'b0, c_magnitude};
  assign charge_high = charge_base[31:16] + 16'd1;

  always_comb begin
    if (c_update) begin
      if (!charge_low[16]) begin
        charge_next = {charge_base[31:16], charge_low[15:0]};
      end else if (&charge_base[31:16]) begin
        charge_next = 32'hFFFF_FFFF;
      end else begin
        charge_next = {charge_high, charge_low[15:0]};
      end
      count_next = (&count_base) ? count_base : count_base + 16'd1;
    end else begin
      charge_next = '0;
      count_next = '0;
    end
  end

  // read result
  always_ff @(posedge pipe_clk) begin
    if (c_valid && c_read) begin
      read_data <= c_type ? {16'd0, count_base} : charge_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_valid <= 1'b0;
      sat <= 1'b0;
    end else begin
      read_data_valid <= c_valid && c_read;
      sat <= d_valid && d_update && ((&d_charge) || (&d_count));
    end
  end

endmodule
