// ------------------------------------------------------------------------------
// mbist_status_miter.sv    Controller and framer against their mutant
// ------------------------------------------------------------------------------

module mbist_status_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Controller
  input  logic             bist_start,
  input  logic [9:0]       collar_fail,

  // Framer
  input  logic             link_phase,
  input  logic             dp_clear,
  input  logic [7:0]       reg_address,
  input  logic             reg_write,
  input  logic             reg_read,
  input  logic [2:0]       frame_ready,
  input  logic [2:0][3:0]  frame_sequence,
  input  logic             read_accept,
  input  logic [31:0]      read_data,
  input  logic             event_valid,
  input  logic [1:0]       event_phase,
  input  logic [1:0]       event_band,
  input  logic [15:0]      event_frame,
  input  logic             response_valid,
  input  logic [7:0]       response_address,
  input  logic [15:0]      response_data,
  input  logic             quiesce_request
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

  logic        original_bist_enable,    mutant_bist_enable;
  logic        original_op_write,       mutant_op_write;
  logic        original_op_read,        mutant_op_read;
  logic [7:0]  original_op_address,     mutant_op_address;
  logic        original_op_data,        mutant_op_data;
  logic        original_op_clear,       mutant_op_clear;
  logic        original_bist_busy,      mutant_bist_busy;
  logic        original_bist_done,      mutant_bist_done;
  logic [9:0]  original_bist_fail_bits, mutant_bist_fail_bits;
  logic        original_bist_fail,      mutant_bist_fail;
  logic        original_status_valid,   mutant_status_valid;

  logic [15:0] original_reg_rdata,      mutant_reg_rdata;
  logic        original_read_request,   mutant_read_request;
  logic [1:0]  original_read_phase,     mutant_read_phase;
  logic [2:0]  original_read_index,     mutant_read_index;
  logic        original_response_full,  mutant_response_full;
  logic        original_quiesce_grant,  mutant_quiesce_grant;
  logic        original_byte_valid,     mutant_byte_valid;
  logic [7:0]  original_byte,           mutant_byte;

  mbist #(
    .MACROS (10)
  ) u_mbist_original (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .bist_start     (bist_start),
    .bist_enable    (original_bist_enable),
    .op_write       (original_op_write),
    .op_read        (original_op_read),
    .op_address     (original_op_address),
    .op_data        (original_op_data),
    .op_clear       (original_op_clear),
    .collar_fail    (collar_fail),
    .bist_busy      (original_bist_busy),
    .bist_done      (original_bist_done),
    .bist_fail_bits (original_bist_fail_bits),
    .bist_fail      (original_bist_fail),
    .status_valid   (original_status_valid)
  );

  mbist_mutant #(
    .MACROS (10)
  ) u_mbist_mutant (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .bist_start     (bist_start),
    .bist_enable    (mutant_bist_enable),
    .op_write       (mutant_op_write),
    .op_read        (mutant_op_read),
    .op_address     (mutant_op_address),
    .op_data        (mutant_op_data),
    .op_clear       (mutant_op_clear),
    .collar_fail    (collar_fail),
    .bist_busy      (mutant_bist_busy),
    .bist_done      (mutant_bist_done),
    .bist_fail_bits (mutant_bist_fail_bits),
    .bist_fail      (mutant_bist_fail),
    .status_valid   (mutant_status_valid)
  );

  framer u_framer_original (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .link_phase       (link_phase),
    .dp_clear         (dp_clear),
    .reg_address      (reg_address),
    .reg_write        (reg_write),
    .reg_read         (reg_read),
    .reg_rdata        (original_reg_rdata),
    .frame_ready      (frame_ready),
    .frame_sequence   (frame_sequence),
    .read_request     (original_read_request),
    .read_phase       (original_read_phase),
    .read_index       (original_read_index),
    .read_accept      (read_accept),
    .read_data        (read_data),
    .event_valid      (event_valid),
    .event_phase      (event_phase),
    .event_band       (event_band),
    .event_frame      (event_frame),
    .status_valid     (original_status_valid),
    .bist_done        (original_bist_done),
    .bist_fail        (original_bist_fail_bits),
    .response_valid   (response_valid),
    .response_address (response_address),
    .response_data    (response_data),
    .response_full    (original_response_full),
    .quiesce_request  (quiesce_request),
    .quiesce_grant    (original_quiesce_grant),
    .link_byte_valid  (original_byte_valid),
    .link_byte        (original_byte)
  );

  framer u_framer_mutant (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .link_phase       (link_phase),
    .dp_clear         (dp_clear),
    .reg_address      (reg_address),
    .reg_write        (reg_write),
    .reg_read         (reg_read),
    .reg_rdata        (mutant_reg_rdata),
    .frame_ready      (frame_ready),
    .frame_sequence   (frame_sequence),
    .read_request     (mutant_read_request),
    .read_phase       (mutant_read_phase),
    .read_index       (mutant_read_index),
    .read_accept      (read_accept),
    .read_data        (read_data),
    .event_valid      (event_valid),
    .event_phase      (event_phase),
    .event_band       (event_band),
    .event_frame      (event_frame),
    .status_valid     (mutant_status_valid),
    .bist_done        (mutant_bist_done),
    .bist_fail        (mutant_bist_fail_bits),
    .response_valid   (response_valid),
    .response_address (response_address),
    .response_data    (response_data),
    .response_full    (mutant_response_full),
    .quiesce_request  (quiesce_request),
    .quiesce_grant    (mutant_quiesce_grant),
    .link_byte_valid  (mutant_byte_valid),
    .link_byte        (mutant_byte)
  );

  // ---------------------------------------------------------------------------
  // Start state
  // ---------------------------------------------------------------------------

  `define SAME_CONTROLLER(name) (u_mbist_original.name == u_mbist_mutant.name)
  `define SAME_FRAMER(name)     (u_framer_original.name == u_framer_mutant.name)

  // Registers without a reset start alike in both framers, at any value, and
  // clk starts low, so every clock gate's latch is open. Only the mutant's
  // status flop starts free.
  logic clock_started = 1'b0;

  always_ff @(posedge clk) begin
    clock_started <= 1'b1;
  end

  always_comb begin
    if (!clock_started) begin
      start_clock_low : assume (!clk);
      start_status    : assume (`SAME_FRAMER(status_bits));
      start_payload   : assume (`SAME_FRAMER(payload));
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_word_start
    always_comb begin
      if (!clock_started) begin
        start_word : assume (`SAME_FRAMER(g_word[entry].word));
      end
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_event_start
    always_comb begin
      if (!clock_started) begin
        start_event : assume (`SAME_FRAMER(g_event[entry].stored));
      end
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_response_start
    always_comb begin
      if (!clock_started) begin
        start_response : assume (`SAME_FRAMER(g_response[entry].stored));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Strengthening invariants
  // ---------------------------------------------------------------------------

  // The mutant's status flop loads 0 on the first clk edge of a reset, and the
  // synchronizer keeps every reset for two edges at least. Beside that flop,
  // only the status bits and the status gate's latch can differ, and the
  // status bits only while no status packet is pending.
  always_comb begin
    invariant_sync         : assert (!u_reset_sync.stage2 || u_reset_sync.stage1);
    invariant_status_valid : assert (!u_reset_sync.stage1 || original_status_valid == mutant_status_valid);
    invariant_status_bits  : assert (!u_framer_original.status_pending || `SAME_FRAMER(status_bits));

    invariant_controller : assert (`SAME_CONTROLLER(step)        && `SAME_CONTROLLER(bist_enable_q) &&
                                   `SAME_CONTROLLER(bist_done)   && `SAME_CONTROLLER(drain_count) &&
                                   `SAME_CONTROLLER(element)     && `SAME_CONTROLLER(second) &&
                                   `SAME_CONTROLLER(address)     && `SAME_CONTROLLER(op_write) &&
                                   `SAME_CONTROLLER(op_read)     && `SAME_CONTROLLER(op_address) &&
                                   `SAME_CONTROLLER(op_data)     && `SAME_CONTROLLER(op_clear) &&
                                   `SAME_CONTROLLER(bist_fail_bits) &&
                                   `SAME_CONTROLLER(u_march_gate.u_cell.enable_latched) &&
                                   `SAME_CONTROLLER(u_operation_gate.u_cell.enable_latched));

    invariant_framer : assert (`SAME_FRAMER(packet_active)          && `SAME_FRAMER(packet_type) &&
                               `SAME_FRAMER(byte_position)          && `SAME_FRAMER(quiesce_grant) &&
                               `SAME_FRAMER(link_byte_valid)        && `SAME_FRAMER(link_byte) &&
                               `SAME_FRAMER(crc)                    && `SAME_FRAMER(payload) &&
                               `SAME_FRAMER(fetch_active)           && `SAME_FRAMER(read_request) &&
                               `SAME_FRAMER(read_phase)             && `SAME_FRAMER(read_index) &&
                               `SAME_FRAMER(words_reserved)         && `SAME_FRAMER(word_pending) &&
                               `SAME_FRAMER(word_load)              && `SAME_FRAMER(queue_head) &&
                               `SAME_FRAMER(queue_tail)             && `SAME_FRAMER(queue_count) &&
                               `SAME_FRAMER(event_write_pointer)    && `SAME_FRAMER(event_read_pointer) &&
                               `SAME_FRAMER(event_count)            && `SAME_FRAMER(response_write_pointer) &&
                               `SAME_FRAMER(response_read_pointer)  && `SAME_FRAMER(response_count) &&
                               `SAME_FRAMER(response_sequence)      && `SAME_FRAMER(status_pending) &&
                               `SAME_FRAMER(event_drops)            && `SAME_FRAMER(reg_rdata) &&
                               `SAME_FRAMER(u_byte_gate.u_cell.enable_latched) &&
                               `SAME_FRAMER(u_drops_gate.u_cell.enable_latched));

    // frame_ready[3] is undefined, and each framer would read it on its own
    invariant_read_phase : assert (u_framer_original.read_phase != 2'd3);
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_word_state
    always_comb begin
      invariant_word : assert (`SAME_FRAMER(g_word[entry].word) &&
                               `SAME_FRAMER(g_word[entry].u_gate.u_cell.enable_latched));
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_event_state
    always_comb begin
      invariant_event : assert (`SAME_FRAMER(g_event[entry].stored) &&
                                `SAME_FRAMER(g_event[entry].u_gate.u_cell.enable_latched));
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_response_state
    always_comb begin
      invariant_response : assert (`SAME_FRAMER(g_response[entry].stored) &&
                                   `SAME_FRAMER(g_response[entry].u_gate.u_cell.enable_latched));
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  always_comb begin
    controller_outputs : assert ({original_bist_enable, original_op_write, original_op_read,
                                  original_op_address, original_op_data, original_op_clear,
                                  original_bist_busy, original_bist_done, original_bist_fail_bits,
                                  original_bist_fail} ==
                                 {mutant_bist_enable, mutant_op_write, mutant_op_read,
                                  mutant_op_address, mutant_op_data, mutant_op_clear,
                                  mutant_bist_busy, mutant_bist_done, mutant_bist_fail_bits,
                                  mutant_bist_fail});
    framer_outputs : assert ({original_reg_rdata, original_read_request, original_read_phase,
                              original_read_index, original_response_full, original_quiesce_grant,
                              original_byte_valid, original_byte} ==
                             {mutant_reg_rdata, mutant_read_request, mutant_read_phase,
                              mutant_read_index, mutant_response_full, mutant_quiesce_grant,
                              mutant_byte_valid, mutant_byte});
  end

  // ---------------------------------------------------------------------------
  // Reach
  // ---------------------------------------------------------------------------

  always_comb begin
    byte_after_reset : cover (clk_rst_n && original_byte_valid && mutant_byte_valid);
  end

endmodule
