// ------------------------------------------------------------------------------
// bist_tb.sv    Memory BIST run on the chip netlist
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module bist_tb;

  localparam logic [7:0]  CONTROL      = 8'h01;
  localparam logic [15:0] BIST_START   = 16'h0004;
  localparam int          MARCH_CYCLES = 2567;
  localparam int          CYCLE_LIMIT  = 3000;
  localparam real         RESET_NS     = 160.0;

  // ============================================================================
  // Pins and design
  // ============================================================================

  logic       refclk = 1'b0;
  logic       hclk   = 1'b0;
  logic       rst_n;
  wire        hvalid;
  wire  [3:0] hdata;
  wire        adc_sclk;
  wire        adc_conv;
  wire  [2:0] detect;
  wire        bist_done;
  wire        bist_fail;
  wire        lclk;
  wire        lvalid;
  wire  [7:0] ldata;
  wire  [3:0] scan_out;

  ocotillo dut (
    .refclk    (refclk),
    .rst_n     (rst_n),
    .adc_sclk  (adc_sclk),
    .adc_conv  (adc_conv),
    .adc_data  (3'b000),
    .detect    (detect),
    .hclk      (hclk),
    .hvalid    (hvalid),
    .hdata     (hdata),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .lclk      (lclk),
    .lvalid    (lvalid),
    .ldata     (ldata),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'b0000),
    .scan_out  (scan_out)
  );

  host_driver u_host (
    .hclk   (hclk),
    .hvalid (hvalid),
    .hdata  (hdata)
  );

  // ============================================================================
  // Clocks
  // ============================================================================

  real     clk_period;
  longint  cycle;
  realtime refclk_rise;

  initial begin
    clk_period = 1000.0 / 134.4;
    cycle      = 0;
    void'($value$plusargs("period_ns=%f", clk_period));
    #(1.0);
    forever begin
      #(clk_period / 2.0);
      refclk = ~refclk;
    end
  end

  initial begin
    #(8.0);
    forever #(10.0) hclk = ~hclk;
  end

  always @(posedge refclk) begin
    cycle       = cycle + 1;
    refclk_rise = $realtime;
  end

  // Delays
  // An adc_sclk rise follows the last refclk rise at once in a netlist without
  // delays, so the gap shows whether the SDF reached the clock path. With
  // delays it is the insertion delay less whole refclk periods.
  bit      annotated = 0;
  realtime sclk_lag  = -1.0;

  initial begin
    string sdf_file;

    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
      annotated = 1;
    end
  end

  always @(posedge adc_sclk)
    if (rst_n === 1'b1 && cycle > 0)
      sclk_lag = $realtime - refclk_rise;

  // ============================================================================
  // Expected result
  // ============================================================================

  // Fail bit order of the status packet
  function automatic int macro_index(input string name);
    string names [10];

    names = '{"u_hist_a", "u_hist_b", "u_hist_c", "u_coef", "u_delay_a", "u_delay_b",
              "u_delay_c", "u_band_a", "u_band_b", "u_band_c"};
    for (int i = 0; i < 10; i++)
      if (names[i] == name)
        return i;
    return -1;
  endfunction

  // +expect=MACRO or +expect=none replaces the result implied by +sram_fault,
  // so that the checker can be shown a wrong expectation.
  string       run_name;
  string       expected_name;
  logic [9:0]  expected_bits;
  int          errors = 0;

  task automatic error(input string message);
    errors = errors + 1;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  initial begin
    string fault;
    int    colon;

    run_name      = "clean";
    expected_name = "none";
    if ($value$plusargs("sram_fault=%s", fault)) begin
      colon = -1;
      for (int i = 0; i < fault.len(); i++)
        if (fault[i] == ":")
          colon = i;
      run_name = fault;
      if (colon > 0)
        run_name = fault.substr(0, colon - 1);
      expected_name = run_name;
    end
    void'($value$plusargs("expect=%s", expected_name));
    expected_bits = '0;
    if (expected_name != "none") begin
      if (macro_index(expected_name) < 0)
        error($sformatf("no macro named %s", expected_name));
      else
        expected_bits[macro_index(expected_name)] = 1'b1;
    end
  end

  // ============================================================================
  // Outbound packets
  // ============================================================================

  // The bench's link_monitor hands an unpacked array to a function, which
  // Icarus does not take, so the few packets of a BIST run are framed here.
  localparam int DATA_BYTES  = 34;
  localparam int SHORT_BYTES = 5;

  logic [7:0] packet [0:DATA_BYTES-1];
  int         count            = 0;
  int         length           = 0;
  logic [7:0] crc;
  int         link_errors      = 0;
  int         status_packets   = 0;
  bit         status_done      = 0;
  bit         status_fail      = 0;
  logic [9:0] status_fail_bits = '0;

  function automatic logic [7:0] crc_step(input logic [7:0] value, input logic [7:0] data);
    value = value ^ data;
    for (int b = 0; b < 8; b++)
      value = value[7] ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
    return value;
  endfunction

  always @(posedge lclk)
    if (rst_n === 1'b1) begin
      if (lvalid === 1'b1) begin
        if (count == 0) begin
          length = (ldata[7:6] == 2'd0) ? DATA_BYTES : SHORT_BYTES;
          crc    = 8'h00;
        end
        packet[count] = ldata;
        if (count < length - 1)
          crc = crc_step(crc, ldata);
        count = count + 1;
        if (count == length) begin
          count = 0;
          if (crc !== packet[length - 1]) begin
            link_errors = link_errors + 1;
            error($sformatf("CRC %h, expected %h, header %h", packet[length - 1], crc, packet[0]));
          end else if (packet[0][7:6] == 2'd3) begin
            take_status();
          end
        end
      end else if (lvalid !== 1'b0) begin
        link_errors = link_errors + 1;
        error($sformatf("lvalid %b", lvalid));
      end else if (count != 0) begin
        link_errors = link_errors + 1;
        error($sformatf("packet ended after %0d of %0d bytes", count, length));
        count = 0;
      end
    end

  task automatic take_status();
    status_packets   = status_packets + 1;
    status_done      = packet[1][7];
    status_fail      = packet[1][6];
    status_fail_bits = {packet[1][1:0], packet[2]};
    if (packet[0] != 8'hC0 || packet[1][5:2] != 4'h0 || packet[3] != 8'h00)
      error($sformatf("status packet %h %h %h %h", packet[0], packet[1], packet[2], packet[3]));
  endtask

  // ============================================================================
  // Run
  // ============================================================================

  int      cycles = -1;
  realtime limit;

  initial begin
    longint start_cycle;
    string  seen;

    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (5)
      @(posedge hclk);
    #(1000.0);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      error($sformatf("bist_done %b bist_fail %b before the start", bist_done, bist_fail));

    // Write packet: opcode, address, data
    u_host.send({36'h0, 4'h1, CONTROL, BIST_START}, 7);
    start_cycle = cycle;

    #(1000.0);
    if (bist_done !== 1'b0)
      error($sformatf("bist_done %b during the run", bist_done));

    limit = $realtime + 1.1 * CYCLE_LIMIT * clk_period;
    while (bist_done !== 1'b1 && $realtime < limit)
      @(posedge refclk);
    if (bist_done === 1'b1)
      cycles = cycle - start_cycle;
    else
      error($sformatf("bist_done still %b after %0d cycles", bist_done, cycle - start_cycle));
    if (cycles >= 0 && (cycles < MARCH_CYCLES || cycles >= CYCLE_LIMIT))
      error($sformatf("run took %0d cycles, expected %0d to %0d", cycles, MARCH_CYCLES, CYCLE_LIMIT - 1));

    // Both pins leave the adc_clk port registers, so they are read a few
    // adc_sclk periods later.
    #(200.0);
    if (bist_fail !== (expected_bits != 0))
      error($sformatf("bist_fail pin %b, expected %b", bist_fail, expected_bits != 0));

    limit = $realtime + 10000.0;
    while (status_packets == 0 && $realtime < limit)
      #(100.0);
    #(1000.0);
    if (status_packets != 1)
      error($sformatf("%0d status packets after the run", status_packets));
    else if (!status_done || status_fail != (expected_bits != 0) || status_fail_bits !== expected_bits)
      error($sformatf("status packet done %b fail %b bits %03h, expected bits %03h", status_done,
                      status_fail, status_fail_bits, expected_bits));
    if (bist_done !== 1'b1)
      error($sformatf("bist_done fell to %b before the status packet was checked", bist_done));
    if (link_errors != 0)
      error($sformatf("%0d link framing or CRC errors", link_errors));
    if (annotated && sclk_lag <= 0.0)
      error($sformatf("adc_sclk lags refclk by %0.3f ns with SDF delays", sclk_lag));

    if (status_packets == 0)
      seen = "none";
    else
      seen = $sformatf("%03h", status_fail_bits);
    $display("result %s  expected %03h  bits %s  bist_fail %b  bist_done %b  cycles %0d  adc_sclk_lag %0.3f",
             run_name, expected_bits, seen, bist_fail, bist_done, cycles, sclk_lag);
    if (errors == 0)
      $display("PASS bist_%s  fail bits %03h, %0d cycles", run_name, status_fail_bits, cycles);
    else
      $display("FAIL bist_%s  %0d errors", run_name, errors);
    $finish;
  end

endmodule
