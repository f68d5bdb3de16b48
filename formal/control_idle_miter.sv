// ------------------------------------------------------------------------------
// control_idle_miter.sv    Control registers against their idle_frames mutant
// ------------------------------------------------------------------------------

module control_idle_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [6:0]       slot_cycle,
  input  logic [2:0]       slot_index,
  input  logic [15:0]      frame_number,

  // Command FIFO
  input  logic             command_valid,
  input  logic [1:0]       command_kind,
  input  logic [7:0]       command_address,
  input  logic [15:0]      command_data,

  // Units and neighbours
  input  logic [5:0][15:0] unit_rdata,
  input  logic             response_full,
  input  logic             quiesce_grant,
  input  logic             coef_ack,
  input  logic [15:0]      coef_rdata,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic [9:0]       bist_fail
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

  logic        original_command_pop,      mutant_command_pop;
  logic [7:0]  original_reg_address,      mutant_reg_address;
  logic [15:0] original_reg_wdata,        mutant_reg_wdata;
  logic        original_reg_write,        mutant_reg_write;
  logic        original_reg_read,         mutant_reg_read;
  logic        original_response_valid,   mutant_response_valid;
  logic [7:0]  original_response_address, mutant_response_address;
  logic [15:0] original_response_data,    mutant_response_data;
  logic        original_dp_active,        mutant_dp_active;
  logic        original_dp_clear,         mutant_dp_clear;
  logic        original_zero_active,      mutant_zero_active;
  logic [7:0]  original_zero_address,     mutant_zero_address;
  logic        original_quiesce_request,  mutant_quiesce_request;
  logic        original_coef_request,     mutant_coef_request;
  logic        original_coef_write,       mutant_coef_write;
  logic [7:0]  original_coef_address,     mutant_coef_address;
  logic [15:0] original_coef_wdata,       mutant_coef_wdata;
  logic        original_bist_start,       mutant_bist_start;

  control_registers #(
    .UNITS (6)
  ) u_control_original (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .slot_cycle       (slot_cycle),
    .slot_index       (slot_index),
    .frame_number     (frame_number),
    .command_valid    (command_valid),
    .command_kind     (command_kind),
    .command_address  (command_address),
    .command_data     (command_data),
    .command_pop      (original_command_pop),
    .reg_address      (original_reg_address),
    .reg_wdata        (original_reg_wdata),
    .reg_write        (original_reg_write),
    .reg_read         (original_reg_read),
    .unit_rdata       (unit_rdata),
    .response_valid   (original_response_valid),
    .response_address (original_response_address),
    .response_data    (original_response_data),
    .response_full    (response_full),
    .dp_active        (original_dp_active),
    .dp_clear         (original_dp_clear),
    .zero_active      (original_zero_active),
    .zero_address     (original_zero_address),
    .quiesce_request  (original_quiesce_request),
    .quiesce_grant    (quiesce_grant),
    .coef_request     (original_coef_request),
    .coef_write       (original_coef_write),
    .coef_address     (original_coef_address),
    .coef_wdata       (original_coef_wdata),
    .coef_ack         (coef_ack),
    .coef_rdata       (coef_rdata),
    .bist_start       (original_bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  control_registers_mutant #(
    .UNITS (6)
  ) u_control_mutant (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .slot_cycle       (slot_cycle),
    .slot_index       (slot_index),
    .frame_number     (frame_number),
    .command_valid    (command_valid),
    .command_kind     (command_kind),
    .command_address  (command_address),
    .command_data     (command_data),
    .command_pop      (mutant_command_pop),
    .reg_address      (mutant_reg_address),
    .reg_wdata        (mutant_reg_wdata),
    .reg_write        (mutant_reg_write),
    .reg_read         (mutant_reg_read),
    .unit_rdata       (unit_rdata),
    .response_valid   (mutant_response_valid),
    .response_address (mutant_response_address),
    .response_data    (mutant_response_data),
    .response_full    (response_full),
    .dp_active        (mutant_dp_active),
    .dp_clear         (mutant_dp_clear),
    .zero_active      (mutant_zero_active),
    .zero_address     (mutant_zero_address),
    .quiesce_request  (mutant_quiesce_request),
    .quiesce_grant    (quiesce_grant),
    .coef_request     (mutant_coef_request),
    .coef_write       (mutant_coef_write),
    .coef_address     (mutant_coef_address),
    .coef_wdata       (mutant_coef_wdata),
    .coef_ack         (coef_ack),
    .coef_rdata       (coef_rdata),
    .bist_start       (mutant_bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Start state
  // ---------------------------------------------------------------------------

  // clk starts low, so that every clock gate's latch is open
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

  `define SAME_CONTROL(name) (u_control_original.name == u_control_mutant.name)

  // The mutant loads idle_frames with 2 on every clear cycle, the original on
  // the last one only. The flop is read only with dp_clear low, so the copies
  // can differ only during a datapath clear.
  always_comb begin
    invariant_sequencer : assert (`SAME_CONTROL(state)             && `SAME_CONTROL(reg_write) &&
                                  `SAME_CONTROL(reg_read)          && `SAME_CONTROL(coef_request) &&
                                  `SAME_CONTROL(command_kind_q)    && `SAME_CONTROL(command_address_q) &&
                                  `SAME_CONTROL(command_data_q)    && `SAME_CONTROL(coef_address) &&
                                  `SAME_CONTROL(u_command_gate.u_cell.enable_latched) &&
                                  `SAME_CONTROL(u_coef_address_gate.u_cell.enable_latched));

    invariant_response : assert (`SAME_CONTROL(response_address) && `SAME_CONTROL(response_data) &&
                                 `SAME_CONTROL(response_ready)   && `SAME_CONTROL(own_rdata_q) &&
                                 `SAME_CONTROL(u_response_gate.u_cell.enable_latched));

    invariant_datapath : assert (`SAME_CONTROL(run)              && `SAME_CONTROL(start_pending) &&
                                 `SAME_CONTROL(waiting)          && `SAME_CONTROL(dp_active) &&
                                 `SAME_CONTROL(dp_clear)         && `SAME_CONTROL(clear_count) &&
                                 `SAME_CONTROL(zero_active)      && `SAME_CONTROL(zero_address) &&
                                 `SAME_CONTROL(dp_reset_pending) && `SAME_CONTROL(bist_pending) &&
                                 `SAME_CONTROL(bist_start)       && `SAME_CONTROL(request_seen) &&
                                 `SAME_CONTROL(start_frame) &&
                                 `SAME_CONTROL(u_zero_gate.u_cell.enable_latched) &&
                                 `SAME_CONTROL(u_start_frame_gate.u_cell.enable_latched));

    invariant_idle_frames : assert (u_control_original.dp_clear || `SAME_CONTROL(idle_frames));
  end

  for (genvar counter = 0; counter < 3; counter++) begin : g_counter_state
    always_comb begin
      invariant_counter : assert (`SAME_CONTROL(g_counter[counter].value) &&
                                  `SAME_CONTROL(g_counter[counter].u_counter_gate.u_cell.enable_latched));
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  always_comb begin
    control_outputs : assert ({original_command_pop, original_reg_address, original_reg_wdata,
                               original_reg_write, original_reg_read, original_response_valid,
                               original_response_address, original_response_data, original_dp_active,
                               original_dp_clear, original_zero_active, original_zero_address,
                               original_quiesce_request, original_coef_request, original_coef_write,
                               original_coef_address, original_coef_wdata, original_bist_start} ==
                              {mutant_command_pop, mutant_reg_address, mutant_reg_wdata,
                               mutant_reg_write, mutant_reg_read, mutant_response_valid,
                               mutant_response_address, mutant_response_data, mutant_dp_active,
                               mutant_dp_clear, mutant_zero_active, mutant_zero_address,
                               mutant_quiesce_request, mutant_coef_request, mutant_coef_write,
                               mutant_coef_address, mutant_coef_wdata, mutant_bist_start});
  end

  // ---------------------------------------------------------------------------
  // Reach
  // ---------------------------------------------------------------------------

  // A zeroing start after the end of a datapath clear
  logic clear_ended = 1'b0;

  always_ff @(posedge clk) begin
    if (clk_rst_n && u_control_original.clear_last) begin
      clear_ended <= 1'b1;
    end
  end

  always_comb begin
    start_after_clear : cover (clk_rst_n && clear_ended && original_zero_active && mutant_zero_active);
  end

endmodule
