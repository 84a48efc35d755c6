// Unit testbench of register_ring: frames, registers, both crossings, resets
`timescale 1ns/1ps

module register_ring_tb;

  localparam real RING_PERIOD = 40.0;
  localparam logic [7:0] NODE = 8'h44;
  localparam int SHADOWS = 9;
  localparam int COUNTERS = 6;

  // reset offsets from a request, on a step that never lands on a clock edge
  localparam int SWEEP_STEPS = 98;

  function automatic real sweep_offset(int step);
    return 0.3 + 4.3137 * step;
  endfunction

  typedef logic [16*SHADOWS+23:0] config_t;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic core_rst_n = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [47:0] cfg_gyro_bias;
  logic [47:0] cfg_accel_bias;
  logic [47:0] cfg_gravity;
  logic [23:0] cfg_timeout;
  logic between_samples = 1'b1;
  logic [COUNTERS-1:0] pulse = '0;

  register_ring dut (
    .ring_clk                (ring_clk),
    .ring_rst_n              (ring_rst_n),
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n),
    .test_enable             (1'b0),
    .ring_in_valid           (ring_in_valid),
    .ring_in_data            (ring_in_data),
    .ring_out_valid          (ring_out_valid),
    .ring_out_data           (ring_out_data),
    .cfg_gyro_bias           (cfg_gyro_bias),
    .cfg_accel_bias          (cfg_accel_bias),
    .cfg_gravity             (cfg_gravity),
    .cfg_timeout             (cfg_timeout),
    .between_samples         (between_samples),
    .cnt_points_dropped      (pulse[0]),
    .cnt_samples_dropped     (pulse[1]),
    .cnt_imu_gaps            (pulse[2]),
    .cnt_groups_clamped      (pulse[3]),
    .cnt_groups_extrapolated (pulse[4]),
    .cnt_time_rebases        (pulse[5])
  );

  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  // the core clock is slowed down in one test to hold an apply in progress
  real core_period = 7.143;

  always #(core_period / 2) core_clk = ~core_clk;

  int errors = 0;
  int checks = 0;

  task automatic check(logic condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 30) begin
        $display("ERROR at %0.1f ns: %s", $realtime, message);
      end
    end
  endtask

  function automatic config_t reset_config();
    config_t value;
    value = '0;
    value[16 * 8 +: 16] = 16'd10042;
    value[16 * SHADOWS +: 24] = 24'd168000;
    return value;
  endfunction

  config_t applied;

  assign applied = {cfg_timeout, cfg_gravity, cfg_accel_bias, cfg_gyro_bias};

  // every field differs from the reset value and from avoid
  function automatic config_t random_config(config_t avoid);
    config_t value;
    config_t reset_value;
    reset_value = reset_config();
    for (int i = 0; i <= SHADOWS; i++) begin
      do begin
        value[16 * i +: 16] = 16'($urandom);
        if (i == SHADOWS) begin
          value[16 * i +: 24] = 24'($urandom);
        end
      end while ((i < SHADOWS && (value[16 * i +: 16] == reset_value[16 * i +: 16] ||
                                  value[16 * i +: 16] == avoid[16 * i +: 16])) ||
                 (i == SHADOWS && (value[16 * i +: 24] == reset_value[16 * i +: 24] ||
                                   value[16 * i +: 24] == avoid[16 * i +: 24])));
    end
    return value;
  endfunction

  // Ring side: beats are driven after a rising edge and read at the falling edge

  logic [31:0] received [$];
  logic in_valid_at_edge = 1'b0;
  logic [31:0] in_data_at_edge;
  logic ring_reset_at_edge = 1'b1;

  always @(posedge ring_clk) begin
    in_valid_at_edge <= ring_in_valid;
    in_data_at_edge <= ring_in_data;
    ring_reset_at_edge <= !ring_rst_n;
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n || ring_reset_at_edge) begin
      check(!ring_out_valid, "ring_out_valid high in or right after a ring reset");
    end else begin
      check(ring_out_valid == in_valid_at_edge, "beat not forwarded one cycle later");
    end
    if (ring_out_valid) begin
      received.push_back(ring_out_data);
    end
  end

  task automatic send_frame(input logic [31:0] beats [$], output logic [31:0] seen [$]);
    received.delete();
    foreach (beats[i]) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = beats[i];
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = $urandom;
    @(negedge ring_clk);
    #1;
    seen = received;
  endtask

  function automatic logic [31:0] command(logic [7:0] node, logic write, logic done, logic [7:0] address);
    return {node, write, done, 14'($urandom), address};
  endfunction

  task automatic ring_write(logic [7:0] address, logic [31:0] value);
    logic [31:0] beats [$];
    logic [31:0] seen [$];
    beats = '{command(NODE, 1'b1, 1'b0, address), value};
    send_frame(beats, seen);
    check(seen.size() == 2, "write frame lost a beat");
    if (seen.size() == 2) begin
      check(seen[0] == (beats[0] | 32'h0040_0000), $sformatf("write command forwarded as %h", seen[0]));
      check(seen[1] == value, "write data changed");
    end
  endtask

  // Drives a write frame and returns just after the edge that takes its
  // data beat, so that a reset can follow at any offset from the request
  task automatic start_write(logic [7:0] address, logic [31:0] value);
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = command(NODE, 1'b1, 1'b0, address);
    @(posedge ring_clk);
    #1;
    ring_in_data = value;
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
    ring_in_data = $urandom;
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] value);
    logic [31:0] beats [$];
    logic [31:0] seen [$];
    beats = '{command(NODE, 1'b0, 1'b0, address), $urandom};
    send_frame(beats, seen);
    check(seen.size() == 2, "read frame lost a beat");
    value = 'x;
    if (seen.size() == 2) begin
      check(seen[0] == (beats[0] | 32'h0040_0000), $sformatf("read command forwarded as %h", seen[0]));
      value = seen[1];
    end
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    ring_read(address, value);
    check(value === expected, $sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic write_shadows(config_t value);
    for (int i = 0; i < SHADOWS; i++) begin
      ring_write(8'h02 + 8'(i), {16'($urandom), value[16 * i +: 16]});
    end
    ring_write(8'h0B, {8'($urandom), value[16 * SHADOWS +: 24]});
  endtask

  task automatic expect_shadows(config_t value, string what);
    for (int i = 0; i < SHADOWS; i++) begin
      expect_read(8'h02 + 8'(i), {16'b0, value[16 * i +: 16]}, what);
    end
    expect_read(8'h0B, {8'b0, value[16 * SHADOWS +: 24]}, what);
  endtask

  // polls CONTROL until the given bits read 0
  task automatic wait_control(logic [1:0] bits);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      ring_read(8'h01, value);
      polls++;
    end while ((value[1:0] & bits) != 0 && polls < 100);
    check((value[1:0] & bits) == 0, "CONTROL stays busy");
  endtask

  task automatic apply(config_t value);
    write_shadows(value);
    ring_write(8'h01, 32'h1);
    wait_control(2'b01);
    repeat (4) @(posedge core_clk);
    check(applied == value, "apply did not reach the core");
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Core side: configuration changes and event counts

  config_t config_before;
  logic between_before;
  int pulses [COUNTERS];
  int pulses_at_take = -1;
  int takes = 0;
  logic [16*SHADOWS-1:0] bias_history [$];

  always @(posedge core_clk) begin
    config_before <= applied;
    between_before <= between_samples;
    for (int i = 0; i < COUNTERS; i++) begin
      if (pulse[i] && core_rst_n) begin
        pulses[i] <= pulses[i] + 1;
      end
    end
    if (dut.snapshot_take) begin
      pulses_at_take <= pulses[0];
    end
    if (dut.apply_take) begin
      takes <= takes + 1;
    end
    if (dut.configuration_load) begin
      bias_history.push_back(dut.staged);
    end
  end

  always @(negedge core_clk) begin
    if (core_rst_n && !between_before) begin
      check(applied[16*SHADOWS-1:0] == config_before[16*SHADOWS-1:0],
            "biases or gravity changed during a sample");
    end
  end

  task automatic clear_pulses();
    for (int i = 0; i < COUNTERS; i++) begin
      pulses[i] = 0;
    end
  endtask

  task automatic count_events(int number [COUNTERS]);
    for (int i = 0; i < COUNTERS; i++) begin
      repeat (number[i]) begin
        @(posedge core_clk);
        #1;
        pulse[i] = 1'b1;
        repeat ($urandom_range(0, 1)) begin
          @(posedge core_clk);
          #1;
          pulse[i] = 1'b0;
        end
        @(posedge core_clk);
        #1;
        pulse[i] = 1'b0;
      end
    end
  endtask

  task automatic expect_snapshot(int expected [COUNTERS], string what);
    for (int i = 0; i < COUNTERS; i++) begin
      expect_read(8'h10 + 8'(i), 32'(expected[i] > 65535 ? 65535 : expected[i]), what);
    end
  endtask

  task automatic read_snapshot(output logic [15:0] value [COUNTERS]);
    logic [31:0] word;
    for (int i = 0; i < COUNTERS; i++) begin
      ring_read(8'h10 + 8'(i), word);
      value[i] = word[15:0];
    end
  endtask

  // Resets: asserted at any time, released just after an edge of their own clock

  task automatic pulse_ring_reset();
    ring_rst_n = 1'b0;
    #(205 + $urandom_range(0, 40));
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #(205 + $urandom_range(0, 40));
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  // Reset sweeps, one reset per offset from the request

  task automatic apply_ring_reset(real offset);
    config_t old_value;
    config_t new_value;
    config_t seen;
    logic acknowledged;
    logic lowered;
    old_value = random_config(reset_config());
    new_value = random_config(old_value);
    apply(old_value);
    write_shadows(new_value);
    start_write(8'h01, 32'h1);
    #(offset);
    acknowledged = dut.apply_acknowledge;
    lowered = !dut.apply_request;
    pulse_ring_reset();
    repeat (150) @(posedge core_clk);
    seen = applied;
    if (acknowledged || lowered) begin
      check(seen == new_value, $sformatf("ring reset at %0.1f ns after a seen apply: core lacks the values", offset));
    end else begin
      check(seen == new_value || seen == old_value,
            $sformatf("ring reset at %0.1f ns: core holds mixed or reset values", offset));
    end
    check(!dut.apply_acknowledge, "core acknowledge stays high after a ring reset");
    ring_idle(2);
    expect_shadows(reset_config(), "shadows after ring reset");
    wait_control(2'b11);
  endtask

  task automatic apply_core_reset(real offset);
    config_t old_value;
    config_t new_value;
    logic requested;
    logic acknowledge_seen;
    old_value = random_config(reset_config());
    new_value = random_config(old_value);
    apply(old_value);
    write_shadows(new_value);
    start_write(8'h01, 32'h1);
    #(offset);
    requested = dut.apply_request;
    acknowledge_seen = dut.u_apply_acknowledge_sync.first_stage || dut.apply_acknowledge_ring;
    core_rst_n = 1'b0;
    #1;
    check(applied == reset_config(), "core reset left applied values");
    #(204 + $urandom_range(0, 40));
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    wait_control(2'b01);
    repeat (4) @(posedge core_clk);
    if (requested && !acknowledge_seen) begin
      check(applied == new_value, $sformatf("core reset at %0.1f ns: apply not completed after reset", offset));
    end else begin
      check(applied == reset_config(), $sformatf("core reset at %0.1f ns: apply repeated", offset));
    end
  endtask

  task automatic snapshot_ring_reset(real offset, int number [COUNTERS]);
    start_write(8'h01, 32'h2);
    #(offset);
    pulse_ring_reset();
    ring_idle(2);
    expect_snapshot('{0, 0, 0, 0, 0, 0}, "snapshot after ring reset");
    wait_control(2'b11);
    expect_snapshot('{0, 0, 0, 0, 0, 0}, "snapshot after the abandoned transfer");
    ring_write(8'h01, 32'h2);
    wait_control(2'b10);
    expect_snapshot(number, "snapshot after ring reset and a new snapshot");
  endtask

  task automatic snapshot_core_reset(real offset, int number [COUNTERS]);
    logic [15:0] value [COUNTERS];
    logic kept;
    logic cleared;
    start_write(8'h01, 32'h2);
    #(offset);
    pulse_core_reset();
    wait_control(2'b10);
    read_snapshot(value);
    kept = 1'b1;
    cleared = 1'b1;
    for (int i = 0; i < COUNTERS; i++) begin
      kept &= value[i] == 16'(number[i]);
      cleared &= value[i] == 16'd0;
    end
    check(kept || cleared, $sformatf("core reset at %0.1f ns: snapshot is a mix", offset));
  endtask

  initial begin
    logic [31:0] beats [$];
    logic [31:0] seen [$];
    logic [31:0] value;
    config_t first_value;
    config_t second_value;
    int number [COUNTERS];
    int seed_events [COUNTERS];

    #3;
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #250;
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    ring_idle(2);

    // Registers after reset
    expect_read(8'h00, 32'h4453_4B01, "ID");
    expect_read(8'h01, 32'h0, "CONTROL");
    expect_shadows(reset_config(), "shadow reset");
    expect_snapshot('{0, 0, 0, 0, 0, 0}, "snapshot reset");
    expect_read(8'h0C, 32'h0, "unused");
    expect_read(8'h16, 32'h0, "unused");
    expect_read(8'hFF, 32'h0, "unused");
    check(applied == reset_config(), "core configuration reset");

    // Writes: shadows read back, read-only and unused addresses ignore writes
    first_value = random_config(reset_config());
    write_shadows(first_value);
    expect_shadows(first_value, "shadow write");
    ring_write(8'h00, 32'h1234_5678);
    ring_write(8'h10, 32'h1234_5678);
    ring_write(8'h0C, 32'h1234_5678);
    expect_read(8'h00, 32'h4453_4B01, "ID after write");
    expect_read(8'h10, 32'h0, "POINTS_DROPPED after write");
    expect_read(8'h0C, 32'h0, "unused after write");
    check(applied == reset_config(), "shadow writes reached the core without an apply");

    // Frames that are not served pass unchanged
    beats = '{command(8'h45, 1'b1, 1'b0, 8'h02), 32'hAAAA_0001};
    send_frame(beats, seen);
    check(seen.size() == 2 && seen[0] == beats[0] && seen[1] == beats[1], "frame for another node changed");
    beats = '{command(NODE, 1'b1, 1'b1, 8'h02), 32'hAAAA_0002};
    send_frame(beats, seen);
    check(seen.size() == 2 && seen[0] == beats[0] && seen[1] == beats[1], "served frame changed again");
    beats = '{command(NODE, 1'b0, 1'b1, 8'h00), 32'hAAAA_0003};
    send_frame(beats, seen);
    check(seen.size() == 2 && seen[1] == beats[1], "served read answered again");
    expect_read(8'h02, {16'b0, first_value[15:0]}, "write with done set");

    // One-beat frame: done set, nothing served
    beats = '{command(NODE, 1'b1, 1'b0, 8'h03)};
    send_frame(beats, seen);
    check(seen.size() == 1 && seen[0] == (beats[0] | 32'h0040_0000), "one-beat frame forwarded wrongly");
    expect_read(8'h03, {16'b0, first_value[31:16]}, "one-beat frame");

    // Long frame: the write lands, later beats pass unchanged
    beats = '{command(NODE, 1'b1, 1'b0, 8'h04), 32'h0000_BEEF, command(NODE, 1'b1, 1'b0, 8'h05), 32'h0000_1111};
    send_frame(beats, seen);
    check(seen.size() == 4 && seen[2] == beats[2] && seen[3] == beats[3], "long frame forwarded wrongly");
    expect_read(8'h04, 32'h0000_BEEF, "long frame write");
    expect_read(8'h05, {16'b0, first_value[16 * 3 +: 16]}, "long frame third beat");
    beats = '{command(NODE, 1'b0, 1'b0, 8'h00), 32'h0, 32'h5555_5555};
    send_frame(beats, seen);
    check(seen.size() == 3 && seen[1] == 32'h4453_4B01 && seen[2] == 32'h5555_5555, "long read frame");

    // Apply between samples
    first_value = random_config(reset_config());
    apply(first_value);
    expect_shadows(first_value, "shadows after apply");

    // Apply during a sample: the timeout at once, biases at the next gap
    second_value = random_config(first_value);
    #1 between_samples = 1'b0;
    write_shadows(second_value);
    ring_write(8'h01, 32'h1);
    wait_control(2'b01);
    repeat (20) @(posedge core_clk);
    check(cfg_timeout == second_value[16 * SHADOWS +: 24], "timeout waited for the sample");
    check(applied[16*SHADOWS-1:0] == first_value[16*SHADOWS-1:0], "biases changed during the sample");
    @(posedge core_clk);
    #1 between_samples = 1'b1;
    repeat (3) @(posedge core_clk);
    check(applied == second_value, "biases not applied between samples");

    // Shadow write during an apply, and a pending apply. A slow core clock
    // keeps the first apply in progress for several frames.
    first_value = random_config(second_value);
    second_value = first_value;
    second_value[15:0] = ~first_value[15:0];
    write_shadows(first_value);
    core_period = 97.3;
    takes = 0;
    bias_history.delete();
    ring_write(8'h01, 32'h1);
    ring_write(8'h02, {16'b0, second_value[15:0]});
    ring_read(8'h01, value);
    check(value[0] && dut.apply_request, "CONTROL bit 0 low during an apply");
    ring_write(8'h01, 32'h1);
    check(dut.apply_pending, "second apply not pending");
    wait_control(2'b01);
    core_period = 7.143;
    repeat (4) @(posedge core_clk);
    check(takes == 2, $sformatf("%0d applies reached the core, expected 2", takes));
    check(bias_history.size() == 2 && bias_history[0] == first_value[16*SHADOWS-1:0] &&
          bias_history[1] == second_value[16*SHADOWS-1:0], "applies carried the wrong shadows");
    check(applied == second_value, "pending apply missing");

    // Counters and snapshots
    clear_pulses();
    for (int i = 0; i < COUNTERS; i++) begin
      number[i] = 1 + i + $urandom_range(0, 20);
    end
    count_events(number);
    ring_write(8'h01, 32'h2);
    wait_control(2'b10);
    expect_snapshot(number, "snapshot");

    // An event in the cycle the snapshot is taken: the snapshot has the count before it
    clear_pulses();
    pulses_at_take = -1;
    fork
      begin
        repeat (400) begin
          @(posedge core_clk);
          #1;
          pulse[0] = 1'b1;
        end
        #1 pulse[0] = 1'b0;
      end
      begin
        ring_idle(1);
        ring_write(8'h01, 32'h2);
        wait_control(2'b10);
      end
    join
    repeat (2) @(posedge core_clk);
    expect_read(8'h10, 32'(number[0] + pulses_at_take), "snapshot beside an event");
    number[0] += pulses[0];

    // Saturation
    repeat (65540) begin
      @(posedge core_clk);
      #1 pulse[2] = 1'b1;
    end
    #1 pulse[2] = 1'b0;
    number[2] += 65540;
    ring_write(8'h01, 32'h3);
    wait_control(2'b11);
    expect_snapshot(number, "saturated snapshot");

    // Ring reset inside a frame, with beats running on past its end: nothing
    // is served until an idle cycle
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = command(NODE, 1'b1, 1'b0, 8'h06);
    @(posedge ring_clk);
    #2;
    ring_rst_n = 1'b0;
    ring_in_data = 32'h0000_0BAD;
    repeat (6) begin
      @(posedge ring_clk);
      #1 ring_in_data = command(NODE, 1'b1, 1'b0, 8'h06);
    end
    ring_rst_n = 1'b1;
    received.delete();
    repeat (4) begin
      @(posedge ring_clk);
      #1 ring_in_data = command(NODE, 1'b1, 1'b0, 8'h06);
    end
    @(posedge ring_clk);
    #1 ring_in_valid = 1'b0;
    ring_idle(1);
    @(negedge ring_clk);
    #1;
    check(received.size() == 5, $sformatf("%0d beats forwarded after a ring reset, expected 5", received.size()));
    foreach (received[i]) begin
      check(!received[i][22], "beat served before an idle cycle");
    end
    expect_shadows(reset_config(), "ring reset inside a frame");
    wait_control(2'b11);
    expect_snapshot('{0, 0, 0, 0, 0, 0}, "snapshot after a ring reset");
    ring_write(8'h01, 32'h2);
    wait_control(2'b10);
    expect_snapshot(number, "counters kept through a ring reset");
    check(applied == second_value, "ring reset changed the applied values");

    // Each reset alone in each phase of an apply
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      apply_ring_reset(sweep_offset(step));
    end
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      apply_core_reset(sweep_offset(step));
    end

    // Each reset alone in each phase of a snapshot
    for (int i = 0; i < COUNTERS; i++) begin
      seed_events[i] = 1 + $urandom_range(0, 5);
    end
    clear_pulses();
    pulse_core_reset();
    count_events(seed_events);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      snapshot_ring_reset(sweep_offset(step), seed_events);
    end
    pulse_core_reset();
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      count_events(seed_events);
      snapshot_core_reset(sweep_offset(step), seed_events);
    end

    // Both resets together: every register returns to its reset value
    first_value = random_config(reset_config());
    apply(first_value);
    count_events(seed_events);
    ring_write(8'h01, 32'h3);
    #($urandom_range(0, 300));
    fork
      pulse_ring_reset();
      begin
        #($urandom_range(0, 30));
        pulse_core_reset();
      end
    join
    ring_idle(2);
    check(applied == reset_config(), "both resets: configuration");
    expect_shadows(reset_config(), "both resets");
    expect_snapshot('{0, 0, 0, 0, 0, 0}, "both resets");
    wait_control(2'b11);
    ring_write(8'h01, 32'h2);
    wait_control(2'b10);
    expect_snapshot('{0, 0, 0, 0, 0, 0}, "counters after both resets");

    // The first core cycle after a core reset counts an event
    core_rst_n = 1'b0;
    #220;
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    pulse[1] = 1'b1;
    @(posedge core_clk);
    #1 pulse[1] = 1'b0;
    ring_write(8'h01, 32'h2);
    wait_control(2'b10);
    expect_read(8'h11, 32'h1, "event in the first cycle after a core reset");

    $display("register_ring: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
