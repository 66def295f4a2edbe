`timescale 1ns/1ps

module reset_bypass_tb;

  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_PHASE = 3.7;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 5;
  // two synchronizer stages, two more to the SRAM stop and two to the core reset
  localparam int RESET_EDGES = 6;
  localparam int RESULT_PULSE = 64;
  localparam int RESULT_SETS = 3;
  localparam int SHORT_PULSE = 40;
  localparam int CAPTURE_CHECKED = 4;

  localparam logic [15:0] BRIDGE_ADDRESS = 16'h0004;
  localparam logic [15:0] WINDOW_ADDRESS = 16'h0100;
  localparam logic [15:0] INTERVAL_ADDRESS = 16'h0104;
  localparam logic [15:0] COMMIT_ADDRESS = 16'h013C;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0140;
  localparam logic [15:0] RESULTS_ADDRESS = 16'h0144;
  localparam logic [15:0] PULSES_ADDRESS = 16'h0148;
  localparam logic [15:0] ENERGY_ADDRESS = 16'h0180;
  localparam logic [15:0] TAU_ADDRESS = 16'h0184;
  localparam logic [15:0] VECTOR_ADDRESS = 16'h01C0;
  localparam logic [15:0] GAIN_ADDRESS = 16'h1000;
  localparam logic [15:0] TABLE_ADDRESS = 16'h1400;
  localparam logic [15:0] CAPTURE_ADDRESS = 16'h4000;

  localparam logic [31:0] UNITY_GAIN = 32'h4000_0000;
  // With TAU0 and SCALE at 0 every interval reads entry 0 at fraction 0, so this word is the energy.
  localparam logic [31:0] TABLE_WORD = 32'h005A_3C21;

  localparam logic [31:0] CONFIG_RESET [11] = '{
    32'd256, 32'd256, 32'd0, 32'd0, 32'h0500, 32'h0500, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};

  real clk_period = 8.51;
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic test_mode = 0;

  logic [181:0] adc_data = '0;
  logic mp_gate = 0;
  logic res_valid;
  logic [23:0] res_energy;
  logic [47:0] res_phase;
  logic [47:0] res_amp;

  logic hsel = 0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;
  logic [2:0] hsize = 3'd2;
  logic hready;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  logic [7:0] scan_out;

  corsica_bpm dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_data(adc_data),
    .mp_gate(mp_gate),
    .res_valid(res_valid),
    .res_energy(res_energy),
    .res_phase(res_phase),
    .res_amp(res_amp),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // the only slave on the bus
  assign hready = hreadyout;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.51;
    forever begin
      #(clk_period / 2.0) clk = 1;
      #(clk_period / 2.0) clk = 0;
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever begin
      hclk = 1;
      #(HCLK_PERIOD / 2.0);
      hclk = 0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // failures
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #(2.0e5);
    fail("watchdog: run still going");
    finish_run();
  end

  // result monitor, mid-cycle
  int results_seen = 0;
  logic [23:0] held_energy = '0;
  logic [47:0] held_phase = '0;
  logic [47:0] held_amp = '0;

  always @(negedge clk) begin
    if (res_valid === 1'b1) begin
      results_seen++;
      held_energy = res_energy;
      held_phase = res_phase;
      held_amp = res_amp;
    end else if ($isunknown(res_valid)) begin
      fail("res_valid unknown");
    end
  end

  function automatic bit outputs_clear();
    return res_valid === 1'b0 && res_energy === '0 && res_phase === '0 && res_amp === '0;
  endfunction

  function automatic bit outputs_held();
    return res_energy === held_energy && res_phase === held_phase && res_amp === held_amp;
  endfunction

  // bus, driven 1 ns after the rising hclk edge and read at the falling one
  realtime drive_time = -1.0;

  task automatic align();
    @(posedge hclk);
    #1;
    drive_time = $realtime;
  endtask

  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic error, output logic [31:0] rdata);
    int waits;
    if ($realtime != drive_time)
      align();
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    align();
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    if (write)
      hwdata = data;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1)
        break;
      waits++;
      if (waits > 500) begin
        fail($sformatf("transfer at %h: hreadyout low for %0d cycles", address, waits));
        break;
      end
    end
    error = hresp;
    rdata = hrdata;
    align();
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    logic error;
    logic [31:0] rdata;
    transfer(1, address, data, error, rdata);
    if (error !== 1'b0)
      fail($sformatf("write %h to %h ends with ERROR", data, address));
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    transfer(0, address, '0, error, data);
    if (error !== 1'b0)
      fail($sformatf("read of %h ends with ERROR", address));
  endtask

  task automatic bus_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    bus_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    for (int i = 0; i < 100; i++) begin
      bus_read(BRIDGE_ADDRESS, data);
      if (data[0] === 1'b0)
        return;
    end
    fail("BRIDGE bit 0 still set 100 reads after the core reset");
  endtask

  // a tone in every channel, or a count that differs from it in every word
  function automatic logic [181:0] sample_word(input bit tone, input int n);
    logic [181:0] word;
    for (int c = 0; c < 13; c++)
      if (tone)
        word[14 * c +: 14] = n % 4 == 0 ? 14'd2000 : n % 4 == 2 ? -14'sd2000 : 14'd0;
      else
        word[14 * c +: 14] = 14'(n * 613 + c * 97 + 1);
    return word;
  endfunction

  task automatic play(input bit tone, input int length);
    for (int n = 0; n < length; n++) begin
      mp_gate = 1;
      adc_data = sample_word(tone, n);
      @(negedge clk);
    end
    mp_gate = 0;
    adc_data = '0;
  endtask

  // the first sample is registered at edge first_edge after rst_n rises
  task automatic release_with_pulse(input int first_edge, input bit tone, input int length);
    @(negedge clk);
    rst_n = 1;
    repeat (first_edge - 1) @(negedge clk);
    play(tone, length);
  endtask

  task automatic hold_core_reset();
    repeat (CORE_RESET_CYCLES) @(posedge clk);
  endtask

  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 0;
    hold_core_reset();
  endtask

  // a pulse of three result sets from window 32 and interval 16
  task automatic result_pulse(input string what);
    int sets_before;
    wait_core_ready();
    bus_write(WINDOW_ADDRESS, 32);
    bus_write(INTERVAL_ADDRESS, 16);
    bus_write(COMMIT_ADDRESS, 1);
    sets_before = results_seen;
    @(negedge clk);
    play(1, RESULT_PULSE);
    repeat (80) @(negedge clk);
    if (results_seen - sets_before != RESULT_SETS)
      fail($sformatf("%s: %0d result sets, expected %0d", what, results_seen - sets_before, RESULT_SETS));
    if (held_energy !== TABLE_WORD[23:0] || held_amp === '0)
      fail($sformatf("%s: energy %h amplitudes %h, expected energy %h and amplitudes not 0", what,
                     held_energy, held_amp, TABLE_WORD[23:0]));
    bus_check(RESULTS_ADDRESS, RESULT_SETS, '1, what);
    bus_check(ENERGY_ADDRESS, {8'd0, TABLE_WORD[23:0]}, '1, what);
  endtask

  task automatic check_reset_values(input string what);
    for (int i = 0; i < 11; i++)
      bus_check(WINDOW_ADDRESS + 16'(4 * i), CONFIG_RESET[i], '1, what);
    bus_check(COMMIT_ADDRESS, 0, '1, what);
    bus_check(STATUS_ADDRESS, 0, '1, what);
    bus_check(RESULTS_ADDRESS, 0, '1, what);
    bus_check(PULSES_ADDRESS, 0, '1, what);
    bus_check(ENERGY_ADDRESS, 0, '1, what);
    bus_check(TAU_ADDRESS, 0, '1, what);
    for (int j = 0; j < 16; j++)
      bus_check(VECTOR_ADDRESS + 16'(4 * j), 0, '1, what);
  endtask

  // BRIDGE read whose address phase follows the second hclk edge after rst_n falls at a drive point
  task automatic timed_bridge_check(input logic expected, input string what);
    logic [31:0] data;
    align();
    align();
    bus_read(BRIDGE_ADDRESS, data);
    if (data[0] !== expected)
      fail($sformatf("%s: BRIDGE reads %h two hclk cycles after rst_n fell, expected bit 0 %b", what, data,
                     expected));
  endtask

  // in operation the results hold for five clk edges after rst_n falls and clear at the sixth
  task automatic synchronized_assertion();
    align();
    rst_n = 0;
    fork
      begin
        for (int edge_count = 1; edge_count <= RESET_EDGES; edge_count++) begin
          @(posedge clk);
          #(clk_period / 2.0);
          if (edge_count < RESET_EDGES && !outputs_held())
            fail($sformatf("operation: results changed %0d clk edges after rst_n fell", edge_count));
          if (edge_count == RESET_EDGES && !outputs_clear())
            fail($sformatf("operation: results %h %h %h %0d clk edges after rst_n fell, expected 0", res_energy,
                           res_phase, res_amp, edge_count));
        end
      end
      timed_bridge_check(0, "operation");
    join
    wait_core_ready_high();
    hold_core_reset();
  endtask

  task automatic wait_core_ready_high();
    logic [31:0] data;
    for (int i = 0; i < 10; i++) begin
      bus_read(BRIDGE_ADDRESS, data);
      if (data[0] === 1'b1)
        return;
    end
    fail("BRIDGE bit 0 not set 10 reads after rst_n fell");
  endtask

  // in test mode rst_n clears the results at once
  task automatic bypassed_assertion();
    align();
    test_mode = 1;
    align();
    rst_n = 0;
    #0.1;
    if (!outputs_clear())
      fail($sformatf("test mode: results %b %h %h %h just after rst_n fell, expected 0", res_valid, res_energy,
                     res_phase, res_amp));
    timed_bridge_check(1, "test mode");
    hold_core_reset();
  endtask

  initial begin
    logic [31:0] data;
    int results_before;
    string run_name;
    if (!$value$plusargs("test=%s", run_name))
      run_name = "reset_bypass";
    $display("run %s, clk period %0.3f ns", run_name, clk_period);

    // both resets, then unity gains and energy table entry 0
    fork
      hold_core_reset();
      repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    join
    @(posedge hclk);
    #0.5;
    hresetn = 1;
    @(negedge clk);
    rst_n = 1;
    wait_core_ready();
    for (int c = 0; c < 13; c++)
      bus_write(GAIN_ADDRESS + 16'(4 * c), UNITY_GAIN);
    bus_write(TABLE_ADDRESS, TABLE_WORD);

    // synchronized reset in operation
    result_pulse("operation, before the core reset");
    synchronized_assertion();

    // a pulse already running as the core reset ends is ignored
    results_before = results_seen;
    release_with_pulse(RESET_EDGES + 1, 0, SHORT_PULSE);
    wait_core_ready();
    if (results_seen != results_before || !outputs_clear())
      fail("operation: results after the core reset");
    check_reset_values("operation, pulse running as the core reset ended");

    // one that starts at the next edge is counted
    assert_core_reset();
    release_with_pulse(RESET_EDGES + 2, 0, SHORT_PULSE);
    wait_core_ready();
    bus_check(PULSES_ADDRESS, 1, '1, "operation, pulse starting after the core reset");
    bus_check(STATUS_ADDRESS, SHORT_PULSE, 32'h0001_03FF, "operation, pulse starting after the core reset");

    // reset from the pin in test mode
    assert_core_reset();
    @(negedge clk);
    rst_n = 1;
    result_pulse("test mode, before the core reset");
    bypassed_assertion();

    // This pulse would meet a core still in reset, and the synchronized SRAM stop would
    // drop its first two samples, unless both come from the pin.
    release_with_pulse(2, 0, SHORT_PULSE);
    repeat (4) @(negedge clk);
    test_mode = 0;
    wait_core_ready();
    bus_check(PULSES_ADDRESS, 1, '1, "test mode, pulse starting at the second edge after rst_n rose");
    bus_check(STATUS_ADDRESS, SHORT_PULSE, 32'h0001_03FF,
              "test mode, pulse starting at the second edge after rst_n rose");
    for (int s = 0; s < CAPTURE_CHECKED; s++)
      for (int w = 0; w < 6; w++) begin
        data = 32'({10'd0, sample_word(0, s)} >> (32 * w));
        bus_check(CAPTURE_ADDRESS + 16'(32 * s + 4 * w), data, '1,
                  $sformatf("test mode, capture sample %0d word %0d", s, w));
      end

    $display("run %s: %0d result sets", run_name, results_seen);
    finish_run();
  end

endmodule
