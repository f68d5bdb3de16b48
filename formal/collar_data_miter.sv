// ------------------------------------------------------------------------------
// collar_data_miter.sv    Delay-line collar against its mutant
// ------------------------------------------------------------------------------

module collar_data_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_enable,
  input  logic        op_write,
  input  logic        op_read,
  input  logic [7:0]  op_address,
  input  logic        op_data,
  input  logic        op_clear,
  input  logic [47:0] read_data
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // The shortest rst_n pulse (160 ns) holds 21 rising edges of the 7.44 ns clk.
  // The pin is free from the falling edge after the 21st.
  localparam int RESET_CYCLES = 21;

  logic [4:0] falling_edges = '0;

  always_ff @(negedge clk) begin
    if (falling_edges != 5'(RESET_CYCLES)) begin
      falling_edges <= falling_edges + 5'd1;
    end
  end

  always_comb begin
    if (falling_edges != 5'(RESET_CYCLES)) begin
      reset_held : assume (!rst_n);
    end
  end

  // Reset synchronizer of the func and bist modes
  logic clk_rst_n;

  sync_2ff u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (1'b1),
    .data_out (clk_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Original and mutant
  // ---------------------------------------------------------------------------

  logic        original_write_enable, mutant_write_enable;
  logic        original_read_enable,  mutant_read_enable;
  logic [7:0]  original_address,      mutant_address;
  logic [47:0] original_write_data,   mutant_write_data;
  logic        original_fail,         mutant_fail;

  mbist_collar #(
    .WIDTH (48)
  ) u_collar_original (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .bist_enable       (bist_enable),
    .op_write          (op_write),
    .op_read           (op_read),
    .op_address        (op_address),
    .op_data           (op_data),
    .op_clear          (op_clear),
    .bist_write_enable (original_write_enable),
    .bist_read_enable  (original_read_enable),
    .bist_address      (original_address),
    .bist_write_data   (original_write_data),
    .read_data         (read_data),
    .fail              (original_fail)
  );

  mbist_collar_mutant #(
    .WIDTH (48)
  ) u_collar_mutant (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .bist_enable       (bist_enable),
    .op_write          (op_write),
    .op_read           (op_read),
    .op_address        (op_address),
    .op_data           (op_data),
    .op_clear          (op_clear),
    .bist_write_enable (mutant_write_enable),
    .bist_read_enable  (mutant_read_enable),
    .bist_address      (mutant_address),
    .bist_write_data   (mutant_write_data),
    .read_data         (read_data),
    .fail              (mutant_fail)
  );

  // ---------------------------------------------------------------------------
  // Start state
  // ---------------------------------------------------------------------------

  // clk starts low, so that the clock gate's latch is open
  logic clock_started = 1'b0;

  always_ff @(posedge clk) begin
    clock_started <= 1'b1;
  end

  always_comb begin
    if (!clock_started) begin
      start_clock_low : assume (!clk);
    end
  end

  // ---------------------------------------------------------------------------
  // Strengthening invariants
  // ---------------------------------------------------------------------------

  `define SAME_COLLAR(name) (u_collar_original.name == u_collar_mutant.name)

  // The data flops differ only until the first collar clock edge, which loads
  // them from op_data. Until then no read has been registered, and a stale
  // background travels down the expect pipe beside a read pipe of zeros.
  always_comb begin
    invariant_sync   : assert (!u_reset_sync.stage2 || u_reset_sync.stage1);
    invariant_collar : assert (`SAME_COLLAR(clear_q) && `SAME_COLLAR(read_pipe) &&
                               `SAME_COLLAR(u_collar_gate.u_cell.enable_latched));
    invariant_data   : assert (`SAME_COLLAR(data_q) ||
                               (!u_collar_original.bist_write_enable && !u_collar_original.bist_read_enable &&
                                u_collar_original.read_pipe == 2'b00));

    invariant_expect_first  : assert (`SAME_COLLAR(expect_pipe[0]) || !u_collar_original.read_pipe[0]);
    invariant_expect_second : assert (`SAME_COLLAR(expect_pipe[1]) || !u_collar_original.read_pipe[1]);
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  // The macro takes A_BIST_DIN only on a clk edge with A_BIST_EN, A_BIST_MEN
  // and A_BIST_WEN high, so the write data counts only with the write enable.
  always_comb begin
    port_outputs : assert ({original_write_enable, original_read_enable, original_address, original_fail} ==
                           {mutant_write_enable, mutant_read_enable, mutant_address, mutant_fail});
    write_data   : assert (!original_write_enable || original_write_data == mutant_write_data);
  end

  // ---------------------------------------------------------------------------
  // Reach
  // ---------------------------------------------------------------------------

  always_comb begin
    write_after_reset : cover (clk_rst_n && original_write_enable && original_write_data[0]);
  end

endmodule
