module amap_window_writer (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_next,

  input  logic        smp_valid,
  input  logic [13:0] smp_data,
  output logic        smp_ready,

  input  logic [5:0]  cfg_offset0,
  input  logic [5:0]  cfg_offset1,

  input  logic        window_start,
  input  logic        window_first,
  input  logic        fill_open,
  output logic        fill_done,

  input  logic [1:0]  access_bank,
  input  logic        read_valid,
  input  logic [5:0]  read_step,
  input  logic [1:0]  return_bank,

  output logic [6:0]  fwd_r0,
  output logic [6:0]  fwd_r1,
  output logic [6:0]  bwd_r0,
  output logic [6:0]  bwd_r1,
  output logic        bwd_x,
  output logic        bwd_y
);

  logic        take;
  logic [5:0]  fill_addr;
  logic        fill_full;

  logic        write_valid;
  logic [5:0]  write_addr;
  logic [13:0] sample;
  logic        overlap;
  logic [6:0]  r0_sum;
  logic [6:0]  r1_sum;
  logic [15:0] write_word;

  logic [15:0] bank_data [4];
  logic [13:0] forward_word;
  logic [15:0] backward_word;

  // link handshake
  assign take = smp_valid & smp_ready;
  assign fill_done = fill_full | (take & (&fill_addr));

  always_ff @(posedge clk) begin
    if (reset) begin
      smp_ready <= 1'b0;
      fill_addr <= '0;
      fill_full <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      smp_ready <= ~reset_next & (window_start | (fill_open & ~fill_done));
      write_valid <= take;
      fill_full <= fill_done & ~window_start;
      // a later window starts at 16, its first samples are already in its bank
      if (window_first)
        fill_addr <= 6'd0;
      else if (take)
        fill_addr <= (&fill_addr) ? 6'd16 : fill_addr + 6'd1;
    end
  end

  // sample and its address, one cycle behind the transfer
  always_ff @(posedge clk) begin
    sample <= smp_data;
    write_addr <= fill_addr;
  end

  // offsets
  assign r0_sum = {sample[5], sample[5:0]} + {cfg_offset0[5], cfg_offset0};
  assign r1_sum = {sample[11], sample[11:6]} + {cfg_offset1[5], cfg_offset1};
  assign write_word = {sample[13], sample[12], r1_sum, r0_sum};

  // the last 16 samples of a window also open the next window's bank
  assign overlap = &write_addr[5:4];

  // sample banks
  // a write trails its transfer by one cycle, so it takes the rotation of
  // the cycle it lands in, as the reads do. the four roles of a cycle then
  // fall on four different banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] role;
    logic       enable;
    logic [5:0] addr;

    assign role = 2'(b) - access_bank;

    always_comb begin
      case (role)
        2'd0: begin
          enable = write_valid;
          addr = write_addr;
        end
        2'd1: begin
          enable = write_valid & overlap;
          addr = {2'b00, write_addr[3:0]};
        end
        2'd2: begin
          enable = read_valid;
          addr = ~read_step;
        end
        default: begin
          enable = read_valid;
          addr = read_step;
        end
      endcase
    end

    amap_sram_bank u_bank (
      .clk        (clk),
      .enable     (enable),
      .write      (~role[1]),
      .addr       (addr),
      .write_data (write_word),
      .read_data  (bank_data[b])
    );
  end

  // read ports: forward from bank p-1, backward from bank p-2
  assign forward_word = bank_data[return_bank - 2'd1][13:0];
  assign backward_word = bank_data[return_bank - 2'd2];

  always_ff @(posedge clk) begin
    fwd_r0 <= forward_word[6:0];
    fwd_r1 <= forward_word[13:7];
    bwd_r0 <= backward_word[6:0];
    bwd_r1 <= backward_word[13:7];
    bwd_x <= backward_word[14];
    bwd_y <= backward_word[15];
  end

endmodule
