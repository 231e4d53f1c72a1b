module amap_axi_regs (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         reset,
  input  logic         reset_soon,
  input  logic         axi_tick,
  input  logic         scan_en,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [13:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [13:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         irq,
  output logic [5:0]   cfg_offset0,
  output logic [5:0]   cfg_offset1,
  output logic [3:0]   cfg_scale,
  output logic [2:0]   cfg_bin_shift,
  output logic [15:0]  cfg_swap_interval,
  output logic [223:0] cfg_targets,
  output logic         cmd_run,
  output logic         cmd_stop,
  output logic         cmd_clear,
  output logic         cmd_swap,
  input  logic         run_active,
  input  logic         draining,
  input  logic         swap_pending,
  input  logic         clear_busy,
  input  logic         access_set,
  input  logic [15:0]  window_count,
  input  logic         evt_swap_done,
  input  logic         evt_drain_done,
  output logic         hist_req,
  output logic         hist_write,
  output logic         hist_set,
  output logic [9:0]   hist_index,
  output logic [31:0]  hist_wdata,
  output logic [3:0]   hist_wstrb,
  input  logic         hist_done,
  input  logic         hist_error,
  input  logic [31:0]  hist_rdata
);

  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;

  localparam logic [5:0] WordCtrl = 6'd0;
  localparam logic [5:0] WordStatus = 6'd1;
  localparam logic [5:0] WordIntEnable = 6'd2;
  localparam logic [5:0] WordIntStatus = 6'd3;
  localparam logic [5:0] WordOffset0 = 6'd4;
  localparam logic [5:0] WordOffset1 = 6'd5;
  localparam logic [5:0] WordScale = 6'd6;
  localparam logic [5:0] WordBinShift = 6'd7;
  localparam logic [5:0] WordSwapInterval = 6'd8;

  // register words below 0x1000 that exist, by word address (byte address bits 13:2)
  function automatic logic register_mapped(input logic [11:0] word_addr);
    register_mapped = (word_addr[11:6] == 6'd0) & ((word_addr[5:0] <= WordSwapInterval) | (word_addr[5:4] == 2'b01) | (word_addr[5:4] == 2'b10));
  endfunction

  function automatic logic register_target(input logic [7:0] upper_addr);
    register_target = (upper_addr[7:2] == 6'd0) & ((upper_addr[1:0] == 2'b01) | (upper_addr[1:0] == 2'b10));
  endfunction

  function automatic logic register_restricted(input logic [11:0] word_addr);
    register_restricted = register_target(word_addr[11:4]) | ((word_addr[11:6] == 6'd0) & (word_addr[5:0] >= WordOffset0) & (word_addr[5:0] <= WordSwapInterval));
  endfunction

  // axi handshake
  logic        write_ready;
  logic        read_ready;
  logic        write_taken;
  logic        read_taken;
  logic        write_pending;
  logic        read_pending;
  logic [13:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [13:0] read_addr;
  logic        write_clk;

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;
  assign axi_arready = read_ready;
  assign write_taken = write_ready & axi_awvalid & axi_wvalid;
  assign read_taken = read_ready & axi_arvalid;

  // write request behind its own gate
  // This group and the histogram answer have no reset, so their gates are not
  // forced open in reset.
  amap_clock_gate u_write_gate (
    .clk         (axi_clk),
    .enable      (write_taken),
    .force_open  (1'b0),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= axi_awaddr;
    write_data <= axi_wdata;
    write_strobe <= axi_wstrb;
  end

  always_ff @(posedge axi_clk) begin
    if (read_taken)
      read_addr <= axi_araddr;
  end

  // transfer engine on the core clock
  logic        engine_start;
  logic        select_write;
  logic [13:0] select_addr;
  logic        select_aligned;
  logic        select_hist;
  logic        select_error;
  logic [3:0]  command;
  logic        command_refused;
  logic        command_ok;
  logic        engine_busy;
  logic        engine_write;
  logic        engine_hist;
  logic        engine_error;
  logic        register_write;
  logic        result_valid;
  logic        result_error;
  logic [31:0] result_data;
  logic        result_clk;
  logic        finish;
  logic        response_error;
  logic [31:0] response_data;

  // decide in the cycle after an axi edge, act in the next one, which ends on an axi edge
  assign engine_start = ~axi_tick & ~engine_busy & (write_pending | read_pending);
  assign select_write = write_pending;
  assign select_addr = select_write ? write_addr : read_addr;
  assign select_aligned = (select_addr[1:0] == 2'b00);
  assign select_hist = select_aligned & ((select_addr[13:12] == 2'b01) | (select_addr[13:12] == 2'b10));

  assign command = write_data[3:0] & {4{write_strobe[0]}};

  always_comb begin
    command_refused = 1'b0;
    if ((command & (command - 4'd1)) != 4'd0)
      command_refused = 1'b1;
    if (command[0] & run_active)
      command_refused = 1'b1;
    if (command[2] & (clear_busy | swap_pending))
      command_refused = 1'b1;
  end

  always_comb begin
    select_error = ~select_aligned | (select_addr[13:12] == 2'b11);
    if (select_write) begin
      if (register_restricted(select_addr[13:2]) & run_active)
        select_error = 1'b1;
      if (register_mapped(select_addr[13:2]) & (select_addr[7:2] == WordCtrl) & command_refused)
        select_error = 1'b1;
    end
  end

  assign command_ok = engine_start & select_write & ~select_error & register_mapped(select_addr[13:2]) & (select_addr[7:2] == WordCtrl);

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_busy <= 1'b0;
      engine_write <= 1'b0;
      engine_hist <= 1'b0;
      engine_error <= 1'b0;
      register_write <= 1'b0;
      hist_req <= 1'b0;
      cmd_run <= 1'b0;
      cmd_stop <= 1'b0;
      cmd_clear <= 1'b0;
      cmd_swap <= 1'b0;
    end else begin
      if (engine_start) begin
        engine_busy <= 1'b1;
        engine_write <= select_write;
        engine_hist <= select_hist;
        engine_error <= select_error;
      end else if (finish) begin
        engine_busy <= 1'b0;
      end
      register_write <= engine_start & select_write & ~select_hist & ~select_error;
      hist_req <= engine_start & select_hist;
      cmd_run <= command_ok & command[0];
      cmd_stop <= command_ok & command[1] & run_active & ~draining;
      cmd_clear <= command_ok & command[2];
      cmd_swap <= command_ok & command[3] & ~swap_pending;
    end
  end

  // histogram access, answer held until the next axi edge
  assign hist_write = engine_write;
  assign hist_set = engine_write ? write_addr[13] : read_addr[13];
  assign hist_index = engine_write ? write_addr[11:2] : read_addr[11:2];
  assign hist_wdata = write_data;
  assign hist_wstrb = write_strobe;

  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else if (hist_done)
      result_valid <= 1'b1;
    else if (finish)
      result_valid <= 1'b0;
  end

  // answer behind its own gate
  amap_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (hist_done),
    .force_open  (1'b0),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_error <= hist_error;
    result_data <= hist_rdata;
  end

  assign finish = axi_tick & engine_busy & (~engine_hist | result_valid);

  // configuration registers
  logic [5:0] write_word;
  logic       write_mapped;
  logic       write_low_byte;
  logic       write_high_byte;
  logic [1:0] int_enable;
  logic [1:0] int_status;
  logic [1:0] int_enable_next;
  logic [1:0] int_status_next;
  logic [1:0] status_clear;
  logic       config_write;
  logic       config_clk;

  assign write_word = write_addr[7:2];
  assign write_mapped = register_mapped(write_addr[13:2]);
  assign write_low_byte = register_write & write_mapped & write_strobe[0];
  assign write_high_byte = register_write & write_mapped & write_strobe[1];

  // offsets to swap interval behind one gate
  assign config_write = (write_low_byte & (write_word >= WordOffset0) & (write_word <= WordSwapInterval)) | (write_high_byte & (write_word == WordSwapInterval));

  amap_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write),
    .force_open  (reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      cfg_offset0 <= 6'd0;
      cfg_offset1 <= 6'd0;
      cfg_scale <= 4'd0;
      cfg_bin_shift <= 3'd0;
      cfg_swap_interval <= 16'd0;
    end else begin
      if (write_low_byte & (write_word == WordOffset0))
        cfg_offset0 <= write_data[5:0];
      if (write_low_byte & (write_word == WordOffset1))
        cfg_offset1 <= write_data[5:0];
      if (write_low_byte & (write_word == WordScale))
        cfg_scale <= write_data[3:0];
      if (write_low_byte & (write_word == WordBinShift))
        cfg_bin_shift <= write_data[2:0];
      if (write_low_byte & (write_word == WordSwapInterval))
        cfg_swap_interval[7:0] <= write_data[7:0];
      if (write_high_byte & (write_word == WordSwapInterval))
        cfg_swap_interval[15:8] <= write_data[15:8];
    end
  end

  // interrupt, an event wins over a clear in the same cycle
  assign status_clear = (write_low_byte & (write_word == WordIntStatus)) ? write_data[1:0] : 2'b00;
  assign int_status_next = (int_status & ~status_clear) | {evt_drain_done, evt_swap_done};
  assign int_enable_next = (write_low_byte & (write_word == WordIntEnable)) ? write_data[1:0] : int_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      int_enable <= 2'b00;
      int_status <= 2'b00;
    end else begin
      int_enable <= int_enable_next;
      int_status <= int_status_next;
    end
  end

  // target levels behind one clock gate
  logic       target_write;
  logic [4:0] target_index;
  logic       target_clk;

  assign target_write = write_low_byte & register_target(write_addr[13:6]);
  assign target_index = {write_addr[7], write_addr[5:2]};

  amap_clock_gate u_target_gate (
    .clk         (clk),
    .enable      (target_write),
    .force_open  (reset),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    if (reset) begin
      cfg_targets <= '0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (target_write & (target_index == 5'(i)))
          cfg_targets[7*i +: 7] <= write_data[6:0];
      end
    end
  end

  // register read, in the cycle that ends on the axi edge
  logic [5:0]  read_word;
  logic [4:0]  read_target;
  logic [31:0] register_value;

  assign read_word = read_addr[7:2];
  assign read_target = {read_addr[7], read_addr[5:2]};

  always_comb begin
    register_value = 32'd0;
    if (register_target(read_addr[13:6])) begin
      register_value[6:0] = cfg_targets[7*read_target +: 7];
    end else if (register_mapped(read_addr[13:2])) begin
      case (read_word)
        WordStatus: begin
          register_value[0] = run_active;
          register_value[1] = draining;
          register_value[2] = ~access_set;
          register_value[3] = swap_pending;
          register_value[4] = clear_busy;
          register_value[31:16] = window_count;
        end
        WordIntEnable:
          register_value[1:0] = int_enable;
        WordIntStatus:
          register_value[1:0] = int_status;
        WordOffset0:
          register_value[5:0] = cfg_offset0;
        WordOffset1:
          register_value[5:0] = cfg_offset1;
        WordScale:
          register_value[3:0] = cfg_scale;
        WordBinShift:
          register_value[2:0] = cfg_bin_shift;
        WordSwapInterval:
          register_value[15:0] = cfg_swap_interval;
        default:
          register_value = 32'd0;
      endcase
    end
  end

  assign response_error = engine_hist ? result_error : engine_error;
  assign response_data = response_error ? 32'd0 : (engine_hist ? result_data : register_value);

  // axi flops
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      write_pending <= 1'b0;
      read_pending <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RespOkay;
      irq <= 1'b0;
    end else begin
      irq <= |(int_status_next & int_enable_next);
      write_ready <= ~reset_soon & ~write_ready & axi_awvalid & axi_wvalid & ~write_pending & ~axi_bvalid;
      read_ready <= ~reset_soon & ~read_ready & axi_arvalid & ~read_pending & ~axi_rvalid;

      if (write_taken)
        write_pending <= 1'b1;
      else if (finish & engine_write)
        write_pending <= 1'b0;

      if (read_taken)
        read_pending <= 1'b1;
      else if (finish & ~engine_write)
        read_pending <= 1'b0;

      if (finish & engine_write) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= response_error ? RespSlverr : RespOkay;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
        axi_bresp <= RespOkay;
      end
    end
  end

  // read response behind its own gate
  logic read_done;
  logic response_change;
  logic response_clk;

  assign read_done = finish & ~engine_write;
  assign response_change = read_done | axi_rready;

  amap_clock_gate u_response_gate (
    .clk         (axi_clk),
    .enable      (response_change),
    .force_open  (reset),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (reset) begin
      axi_rvalid <= 1'b0;
      axi_rresp <= RespOkay;
      axi_rdata <= 32'd0;
    end else if (read_done) begin
      axi_rvalid <= 1'b1;
      axi_rresp <= response_error ? RespSlverr : RespOkay;
      axi_rdata <= response_data;
    end else begin
      axi_rvalid <= 1'b0;
      axi_rresp <= RespOkay;
      axi_rdata <= 32'd0;
    end
  end

endmodule
