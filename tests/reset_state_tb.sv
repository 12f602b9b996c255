// Reset values of the host receiver

`timescale 1ns / 1ps

module reset_state_tb;

  localparam real CLK_PERIOD_NS = 8.5;
  localparam real HOST_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 32;
  localparam int RELEASE_CYCLES = 40;

  // Core side case, host_clk stopped
  logic core_case_clk = 1'b0;
  logic core_case_rst_n = 1'b0;
  wire core_case_ready;

  // Host side case, clk stopped
  logic host_case_clk = 1'b0;
  logic host_case_rst_n = 1'b0;
  wire host_case_ready;

  pipsissewa core_case (
    .clk        (core_case_clk),
    .rst_n      (core_case_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (1'b0),
    .scan_out   (),
    .host_clk   (1'b0),
    .host_valid (1'b0),
    .host_data  (16'h0000),
    .host_ready (core_case_ready),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (),
    .dac_clk    (),
    .dac_valid  (),
    .dac_x      (),
    .dac_y      (),
    .dac_dwell  (),
    .dac_ready  (1'b1)
  );

  pipsissewa host_case (
    .clk        (1'b0),
    .rst_n      (host_case_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (1'b0),
    .scan_out   (),
    .host_clk   (host_case_clk),
    .host_valid (1'b0),
    .host_data  (16'h0000),
    .host_ready (host_case_ready),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (),
    .dac_clk    (),
    .dac_valid  (),
    .dac_x      (),
    .dac_y      (),
    .dac_dwell  (),
    .dac_ready  (1'b1)
  );

  always #(CLK_PERIOD_NS / 2.0) core_case_clk = ~core_case_clk;
  always #(HOST_PERIOD_NS / 2.0) host_case_clk = ~host_case_clk;

  int faults = 0;
  int samples [string];
  int unknown_samples [string];

  function automatic void say(string message);
    $display("reset_state: %s", message);
  endfunction

  // Count the unknown bits of one register and report its first unknown sample
  function automatic void sample(string side, string name, logic [127:0] value, int width, string moment);
    int bits = 0;
    string key = {side, " side ", name};
    for (int index = 0; index < width; index++) begin
      if ($isunknown(value[index])) begin
        bits++;
      end
    end
    samples[side]++;
    if (bits > 0) begin
      if (!unknown_samples.exists(key)) begin
        unknown_samples[key] = 0;
        say($sformatf("UNKNOWN %s, %0d of %0d bits at %0.1f ns, %s", key, bits, width, $realtime, moment));
      end
      unknown_samples[key]++;
      faults++;
    end
  endfunction

  // Check a reset or a pin for a known level
  function automatic void expect_level(string side, string name, logic value, logic expected, string moment);
    samples[side]++;
    if (value !== expected) begin
      say($sformatf("WRONG %s side %s is %b, not %b, at %0.1f ns, %s", side, name, value, expected, $realtime,
                    moment));
      faults++;
    end
  endfunction

  // Core side registers
  // The answer and wants synchronisers and the flush phase sample the host
  // side, which no reset reached with host_clk stopped, so they are checked
  // at the release alone. The rest must hold their reset values while the
  // port stays closed.
  function automatic int sample_core_side(string moment, bit released);
    int count = 0;
    if (!released) begin
      expect_level("core", "core_reset", core_case.core.core_reset, 1'b1, moment);
      expect_level("core", "datapath_clear", core_case.core.datapath_clear, 1'b1, moment);
      sample("core", "flush_phase", core_case.core.receiver.flush_phase, 2, moment);
      sample("core", "answer_sync.first_stage", core_case.core.receiver.answer_sync.first_stage, 2, moment);
      sample("core", "answer_synced", core_case.core.receiver.answer_synced, 2, moment);
      sample("core", "answer_previous", core_case.core.receiver.answer_previous, 2, moment);
      sample("core", "wants_sync.first_stage", core_case.core.receiver.wants_sync.first_stage, 1, moment);
      sample("core", "wants_synced", core_case.core.receiver.wants_synced, 1, moment);
      sample("core", "wants_previous", core_case.core.receiver.wants_previous, 1, moment);
      count += 7;
    end
    expect_level("core", "host_ready", core_case_ready, 1'b0, moment);
    sample("core", "port_open", core_case.core.receiver.port_open, 1, moment);
    sample("core", "port_gate", core_case.core.receiver.port_gate, 1, moment);
    sample("core", "read_gray", core_case.core.receiver.read_gray, 10, moment);
    sample("core", "read_pointer", core_case.core.receiver.read_pointer, 10, moment);
    sample("core", "read_pending", core_case.core.receiver.read_pending, 1, moment);
    sample("core", "write_pointer_sync.first_stage", core_case.core.receiver.write_pointer_sync.first_stage, 10,
           moment);
    sample("core", "write_gray_core", core_case.core.receiver.write_gray_core, 10, moment);
    sample("core", "write_pointer_core", core_case.core.receiver.write_pointer_core, 10, moment);
    sample("core", "read_word", core_case.core.receiver.read_word, 32, moment);
    sample("core", "word_fresh", core_case.core.receiver.word_fresh, 1, moment);
    sample("core", "issued_words", core_case.core.receiver.issued_words, 3, moment);
    sample("core", "landed_words", core_case.core.receiver.landed_words, 3, moment);
    sample("core", "assembly", core_case.core.receiver.assembly, 128, moment);
    sample("core", "primitive_valid", core_case.core.receiver.primitive_valid, 1, moment);
    sample("core", "primitive_data", core_case.core.receiver.primitive_data, 128, moment);
    return count + 15;
  endfunction

  // Host side registers
  // The phase synchroniser, the answer and host_wants sample the core side,
  // which no reset reached with clk stopped, so they are checked at the
  // release alone. host_wants or an odd answer keeps the rest held.
  function automatic int sample_host_side(string moment, bit released);
    int count = 0;
    if (!released) begin
      expect_level("host", "host_reset", host_case.core.host_reset, 1'b1, moment);
      sample("host", "phase_sync.first_stage", host_case.core.receiver.phase_sync.first_stage, 2, moment);
      sample("host", "phase_synced", host_case.core.receiver.phase_synced, 2, moment);
      sample("host", "answer_phase", host_case.core.receiver.answer_phase, 2, moment);
      sample("host", "host_wants", host_case.core.receiver.host_wants, 1, moment);
      count += 4;
    end
    expect_level("host", "host_ready", host_case_ready, 1'b0, moment);
    sample("host", "write_pointer", host_case.core.receiver.write_pointer, 10, moment);
    sample("host", "write_gray", host_case.core.receiver.write_gray, 10, moment);
    sample("host", "beat_valid", host_case.core.receiver.beat_valid, 1, moment);
    sample("host", "beat_data", host_case.core.receiver.beat_data, 16, moment);
    sample("host", "second_beat", host_case.core.receiver.second_beat, 1, moment);
    sample("host", "low_beat", host_case.core.receiver.low_beat, 16, moment);
    sample("host", "word_valid", host_case.core.receiver.word_valid, 1, moment);
    sample("host", "word_data", host_case.core.receiver.word_data, 32, moment);
    sample("host", "read_pointer_sync.first_stage", host_case.core.receiver.read_pointer_sync.first_stage, 10,
           moment);
    sample("host", "read_gray_host", host_case.core.receiver.read_gray_host, 10, moment);
    sample("host", "read_pointer_host", host_case.core.receiver.read_pointer_host, 10, moment);
    sample("host", "open_sync.first_stage", host_case.core.receiver.open_sync.first_stage, 1, moment);
    sample("host", "open_synced", host_case.core.receiver.open_synced, 1, moment);
    sample("host", "ready_register", host_case.core.receiver.ready_register, 1, moment);
    return count + 14;
  endfunction

  // Reset the core side from power-up with host_clk stopped
  task automatic core_side_case();
    int at_release;
    int held;
    say($sformatf("core side: rst_n low for %0d clk cycles, host_clk stopped at 0", RESET_CYCLES));
    repeat (RESET_CYCLES) @(posedge core_case_clk);
    @(negedge core_case_clk);
    at_release = sample_core_side("at the release", 1'b0);
    core_case_rst_n = 1'b1;
    say($sformatf("core side: rst_n released at %0.1f ns", $realtime));
    for (int cycle = 1; cycle <= RELEASE_CYCLES; cycle++) begin
      @(negedge core_case_clk);
      held = sample_core_side($sformatf("%0d clk cycles after the release", cycle), 1'b1);
    end
    say($sformatf("core side: %0d registers at the release, %0d in each of %0d clk cycles after it, %0d samples",
                  at_release, held, RELEASE_CYCLES, samples["core"]));
  endtask

  // Reset the host side from power-up with clk stopped
  task automatic host_side_case();
    int at_release;
    int held;
    say($sformatf("host side: rst_n low for %0d host_clk cycles, clk stopped at 0", RESET_CYCLES));
    repeat (RESET_CYCLES) @(posedge host_case_clk);
    @(negedge host_case_clk);
    at_release = sample_host_side("at the release", 1'b0);
    host_case_rst_n = 1'b1;
    say($sformatf("host side: rst_n released at %0.1f ns", $realtime));
    for (int cycle = 1; cycle <= RELEASE_CYCLES; cycle++) begin
      @(negedge host_case_clk);
      held = sample_host_side($sformatf("%0d host_clk cycles after the release", cycle), 1'b1);
    end
    say($sformatf("host side: %0d registers at the release, %0d in each of %0d host_clk cycles after it, %0d samples",
                  at_release, held, RELEASE_CYCLES, samples["host"]));
  endtask

  // Make sure the run starts unknown
  // A simulator that starts its registers at a value would pass any receiver.
  task automatic power_up_check();
    #1.0;
    if (core_case.core.receiver.read_gray === 10'bx && host_case.core.receiver.write_pointer === 10'bx) begin
      say("power-up: read_gray and write_pointer unknown before the first clock edge");
    end else begin
      say($sformatf("WRONG power-up: read_gray %b and write_pointer %b before the first clock edge",
                    core_case.core.receiver.read_gray, host_case.core.receiver.write_pointer));
      faults++;
    end
  endtask

  initial begin
    power_up_check();
    fork
      core_side_case();
      host_side_case();
    join
    foreach (unknown_samples[key]) begin
      say($sformatf("%s unknown in %0d samples", key, unknown_samples[key]));
    end
    if (faults == 0) begin
      say("PASS");
      $finish;
    end else begin
      say($sformatf("%0d faults, %0d registers unknown", faults, unknown_samples.size()));
      say("FAIL");
      $fatal(1, "reset_state: %0d faults", faults);
    end
  end

  initial begin : watchdog
    #(100000.0);
    say("watchdog: still running after 100 us");
    say("FAIL");
    $fatal(1, "reset_state: watchdog");
  end

endmodule
