module amap_histogram #(
  parameter int SM_WIDTH = 10
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic [2:0]         cfg_bin_shift,
  input  logic               llr_valid,
  input  logic [SM_WIDTH:0]  llr0,
  input  logic [SM_WIDTH:0]  llr1,
  input  logic               llr_x,
  input  logic               llr_y,
  input  logic [3:0]         llr_tag,
  input  logic               cmd_clear,
  input  logic               swap_now,
  input  logic               hist_req,
  input  logic               hist_write,
  input  logic               hist_set,
  input  logic [9:0]         hist_index,
  input  logic [31:0]        hist_wdata,
  input  logic [3:0]         hist_wstrb,
  output logic               hist_done,
  output logic               hist_error,
  output logic [31:0]        hist_rdata,
  output logic               access_set,
  output logic               clear_busy,
  output logic               evt_swap_done,
  output logic               evt_drain_done
);

  localparam int LlrWidth = SM_WIDTH + 1;

  // macro ports, macro number {set, track, written bit}
  logic [7:0]        mem_read_enable;
  logic [7:0][6:0]   mem_read_addr;
  logic [7:0][63:0]  mem_read_data;
  logic [7:0]        mem_write_enable;
  logic [7:0][6:0]   mem_write_addr;
  logic [7:0][63:0]  mem_write_data;

  for (genvar m = 0; m < 8; m++) begin : g_macro
    amap_regfile u_counters (
      .clk          (clk),
      .read_enable  (mem_read_enable[m]),
      .read_addr    (mem_read_addr[m]),
      .read_data    (mem_read_data[m]),
      .write_enable (mem_write_enable[m]),
      .write_addr   (mem_write_addr[m]),
      .write_data   (mem_write_data[m])
    );
  end

  // binning
  logic                     count_valid;
  logic [1:0][LlrWidth-1:0] track_llr;
  logic [1:0][6:0]          track_bin;

  assign count_valid = llr_valid & llr_tag[0];
  assign track_llr[0] = llr0;
  assign track_llr[1] = llr1;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      logic signed [LlrWidth-1:0] shifted;
      logic signed [LlrWidth:0]   offset;
      shifted = $signed(track_llr[t]) >>> cfg_bin_shift;
      offset = $signed({shifted[LlrWidth-1], shifted}) + $signed((LlrWidth + 1)'(64));
      if (offset[LlrWidth])
        track_bin[t] = 7'd0;
      else if (|offset[LlrWidth-1:7])
        track_bin[t] = 7'd127;
      else
        track_bin[t] = offset[6:0];
    end
  end

  // counting pipeline: bin, read, increment, write
  // with the written bits kept as {y, x}, track t counts in the macro of bit t and the half of bit 1-t
  logic            s1_valid;
  logic            s1_set;
  logic [1:0]      s1_written;
  logic [1:0][6:0] s1_bin;
  logic            count_clk;

  logic            s2_valid;
  logic            s2_set;
  logic [1:0]      s2_written;
  logic [1:0][6:0] s2_bin;
  logic [1:0]      s2_forward_near;
  logic [1:0]      s2_forward_far;

  logic             s3_valid;
  logic             s3_set;
  logic [1:0]       s3_written;
  logic [1:0][6:0]  s3_bin;
  logic [1:0][63:0] s3_word;
  logic [1:0][63:0] s4_word;

  logic [1:0]       match_near;
  logic [1:0]       match_far;
  logic [1:0][63:0] stored_word;
  logic [1:0][63:0] current_word;
  logic [1:0][63:0] next_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= count_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // the counting path loads only on a counted step, so an unused llr never reaches it
  // The groups behind this unit's gates have no reset, so no gate is forced
  // open in reset.
  amap_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_valid),
    .force_open  (1'b0),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    s1_set <= llr_tag[1];
    s1_written <= {llr_y, llr_x};
    s1_bin <= track_bin;
  end

  always_ff @(posedge clk) begin
    s2_set <= s1_set;
    s2_written <= s1_written;
    s2_bin <= s1_bin;
    s2_forward_near <= match_near;
    s2_forward_far <= match_far;
    s3_set <= s2_set;
    s3_written <= s2_written;
    s3_bin <= s2_bin;
    s3_word <= next_word;
    s4_word <= s3_word;
  end

  // forwarding, decided a cycle ahead of the increment
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      match_near[t] = s1_valid & s2_valid & (s1_set == s2_set) & (s1_written[t] == s2_written[t]) & (s1_bin[t] == s2_bin[t]);
      match_far[t] = s1_valid & s3_valid & (s1_set == s3_set) & (s1_written[t] == s3_written[t]) & (s1_bin[t] == s3_bin[t]);
    end
  end

  // increment
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      logic [31:0] count;
      logic        half;
      stored_word[t] = mem_read_data[{s2_set, t[0], s2_written[t]}];
      half = s2_written[1 - t];
      if (s2_forward_near[t])
        current_word[t] = s3_word[t];
      else if (s2_forward_far[t])
        current_word[t] = s4_word[t];
      else
        current_word[t] = stored_word[t];
      count = half ? current_word[t][63:32] : current_word[t][31:0];
      count = count + 32'd1;
      next_word[t] = current_word[t];
      if (half)
        next_word[t][63:32] = count;
      else
        next_word[t][31:0] = count;
    end
  end

  // swap and drain markers
  logic swap_event;

  assign swap_event = (llr_valid & llr_tag[2]) | swap_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_set <= 1'b1;
      evt_swap_done <= 1'b0;
      evt_drain_done <= 1'b0;
    end else begin
      access_set <= access_set ^ swap_event;
      evt_swap_done <= swap_event;
      evt_drain_done <= llr_valid & llr_tag[3];
    end
  end

  // clear of the access set
  logic       clear_set;
  logic [6:0] clear_addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_busy <= 1'b0;
      clear_addr <= 7'd0;
    end else if (clear_busy) begin
      clear_addr <= clear_addr + 7'd1;
      if (clear_addr == 7'd127)
        clear_busy <= 1'b0;
    end else if (cmd_clear) begin
      clear_busy <= 1'b1;
      clear_addr <= 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_clear && !clear_busy)
      clear_set <= access_set;
  end

  // firmware access: take, read, merge, write back
  logic        access_refused;
  logic        access1_pending;
  logic        access1_valid;
  logic        access2_pending;
  logic        access2_valid;
  logic        access2_error;
  logic        access3_write;
  logic        access_write;
  logic [2:0]  access_macro;
  logic [6:0]  access_bin;
  logic        access_half;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic [63:0] access_word;
  logic [63:0] access_read_word;
  logic [31:0] access_count;
  logic [31:0] access_merged;
  logic        access_clk;
  logic        access_word_clk;

  // a clear taken in the same cycle acts first
  assign access_refused = (hist_set != access_set) | clear_busy | cmd_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      access1_pending <= 1'b0;
      access1_valid <= 1'b0;
      access2_pending <= 1'b0;
      access2_valid <= 1'b0;
      access2_error <= 1'b0;
      access3_write <= 1'b0;
    end else begin
      access1_pending <= hist_req;
      access1_valid <= hist_req & ~access_refused;
      access2_pending <= access1_pending;
      access2_valid <= access1_valid;
      access2_error <= access1_pending & ~access1_valid;
      access3_write <= access2_valid & access_write;
    end
  end

  // request behind its own gate
  amap_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (hist_req),
    .force_open  (1'b0),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= hist_write;
    access_macro <= {hist_set, hist_index[9:8]};
    access_bin <= hist_index[7:1];
    access_half <= hist_index[0];
    access_wdata <= hist_wdata;
    access_wstrb <= hist_wstrb;
  end

  always_comb begin
    access_read_word = mem_read_data[access_macro];
    access_count = access_half ? access_read_word[63:32] : access_read_word[31:0];
    for (int b = 0; b < 4; b++)
      access_merged[8*b +: 8] = access_wstrb[b] ? access_wdata[8*b +: 8] : access_count[8*b +: 8];
  end

  // merged word behind its own gate
  amap_clock_gate u_access_word_gate (
    .clk         (clk),
    .enable      (access2_valid),
    .force_open  (1'b0),
    .test_enable (scan_en),
    .gated_clk   (access_word_clk)
  );

  always_ff @(posedge access_word_clk) begin
    access_word <= access_read_word;
    if (access_half)
      access_word[63:32] <= access_merged;
    else
      access_word[31:0] <= access_merged;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hist_done <= 1'b0;
      hist_error <= 1'b0;
      hist_rdata <= 32'd0;
    end else begin
      hist_done <= access2_pending;
      hist_error <= access2_error;
      hist_rdata <= access2_valid ? access_count : 32'd0;
    end
  end

  // macro ports: counting first, then clear, then firmware
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic set;
      logic track;
      logic written;
      logic count_read;
      logic count_write;
      logic clear_write;
      logic access_read_macro;
      logic access_write_macro;
      set = m[2];
      track = m[1];
      written = m[0];
      count_read = s1_valid & (s1_set == set) & (s1_written[track] == written);
      count_write = s3_valid & (s3_set == set) & (s3_written[track] == written);
      clear_write = clear_busy & (clear_set == set);
      access_read_macro = access1_valid & (access_macro == m[2:0]);
      access_write_macro = access3_write & (access_macro == m[2:0]);
      mem_read_enable[m] = count_read | access_read_macro;
      mem_read_addr[m] = count_read ? s1_bin[track] : access_bin;
      mem_write_enable[m] = count_write | clear_write | access_write_macro;
      if (count_write) begin
        mem_write_addr[m] = s3_bin[track];
        mem_write_data[m] = s3_word[track];
      end else if (clear_write) begin
        mem_write_addr[m] = clear_addr;
        mem_write_data[m] = 64'd0;
      end else begin
        mem_write_addr[m] = access_bin;
        mem_write_data[m] = access_word;
      end
    end
  end

endmodule
