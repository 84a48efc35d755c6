// Register ring node with its shadow and snapshot registers on ring_clk, and
// the applied configuration and event counters on core_clk. An APPLY write
// moves the shadows to the core and a SNAPSHOT write brings the counters back,
// each through a four-phase request and acknowledge with holding registers
// that have no functional reset. The two clock domains share no flop.
module register_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_enable,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic [47:0] cfg_gyro_bias,
  output logic [47:0] cfg_accel_bias,
  output logic [47:0] cfg_gravity,
  output logic [23:0] cfg_timeout,
  input  logic        between_samples,
  input  logic        cnt_points_dropped,
  input  logic        cnt_samples_dropped,
  input  logic        cnt_imu_gaps,
  input  logic        cnt_groups_clamped,
  input  logic        cnt_groups_extrapolated,
  input  logic        cnt_time_rebases
);

  localparam logic [7:0] NODE_ADDRESS = 8'h44;
  localparam logic [31:0] IDENTIFIER = 32'h4453_4B01;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] FIRST_SHADOW = 8'h02;
  localparam logic [7:0] TIMEOUT = 8'h0B;
  localparam logic [7:0] FIRST_COUNTER = 8'h10;
  localparam int SHADOWS = 9;
  localparam int COUNTERS = 6;

  // gyro bias, accelerometer bias, gravity, x first, then the timeout
  localparam logic [16*SHADOWS-1:0] SHADOW_RESET = {16'd10042, {8{16'd0}}};
  localparam logic [23:0] TIMEOUT_RESET = 24'd168000;

  // Crossing signals
  logic apply_request;
  logic apply_acknowledge;
  logic [16*SHADOWS+23:0] apply_hold;
  logic snapshot_request;
  logic snapshot_acknowledge;
  logic [16*COUNTERS-1:0] snapshot_hold;

  // ---------------------------------------------------------------------------
  // Ring domain
  // ---------------------------------------------------------------------------

  // Frame position of the previous beat. Reset puts the node inside a frame,
  // so that it serves nothing until it has seen an idle cycle.
  typedef enum logic [1:0] {
    AFTER_IDLE,
    AFTER_COMMAND,
    INSIDE_FRAME
  } position_e;

  position_e position;
  logic command_beat;
  logic data_beat;
  logic for_this_node;
  logic served;
  logic served_write;
  logic [7:0] served_address;
  logic register_write;
  logic [31:0] read_value;

  assign command_beat = ring_in_valid && (position == AFTER_IDLE);
  assign data_beat = ring_in_valid && (position == AFTER_COMMAND);
  assign for_this_node = (ring_in_data[31:24] == NODE_ADDRESS) && !ring_in_data[22];
  assign register_write = data_beat && served && served_write;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= INSIDE_FRAME;
      served <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (!ring_in_valid) begin
        position <= AFTER_IDLE;
      end else if (position == AFTER_IDLE) begin
        position <= AFTER_COMMAND;
      end else begin
        position <= INSIDE_FRAME;
      end
      if (command_beat) begin
        served <= for_this_node;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (command_beat) begin
      served_write <= ring_in_data[23];
      served_address <= ring_in_data[7:0];
    end
  end

  // Forwarded beat. A one-beat frame for this node also leaves with done
  // set, because its end is not known when the command is forwarded.
  // Registers that ring_in_valid or ring_in_data enable load through an
  // enable rather than a clock gate, so that port registers are clocked
  // with the mean of the tree.
  always_ff @(posedge ring_clk) begin
    if (command_beat && for_this_node) begin
      ring_out_data <= {ring_in_data[31:23], 1'b1, ring_in_data[21:0]};
    end else if (data_beat && served && !served_write) begin
      ring_out_data <= read_value;
    end else if (ring_in_valid) begin
      ring_out_data <= ring_in_data;
    end
  end

  // Shadow registers

  logic [15:0] shadow [SHADOWS];
  logic [23:0] timeout_shadow;

  for (genvar i = 0; i < SHADOWS; i++) begin : g_shadow
    logic [15:0] value;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        value <= SHADOW_RESET[16 * i +: 16];
      end else if (register_write && (served_address == FIRST_SHADOW + 8'(i))) begin
        value <= ring_in_data[15:0];
      end
    end

    assign shadow[i] = value;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      timeout_shadow <= TIMEOUT_RESET;
    end else if (register_write && (served_address == TIMEOUT)) begin
      timeout_shadow <= ring_in_data[23:0];
    end
  end

  // Apply and snapshot requests, each with one pending write

  logic apply_acknowledge_ring;
  logic apply_pending;
  logic apply_write;
  logic apply_start;
  logic apply_busy;
  logic snapshot_acknowledge_ring;
  logic snapshot_pending;
  logic snapshot_write;
  logic snapshot_start;
  logic snapshot_done;
  logic snapshot_busy;

  sync_2ff u_apply_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (apply_acknowledge),
    .q     (apply_acknowledge_ring)
  );

  sync_2ff u_snapshot_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledge_ring)
  );

  assign apply_write = register_write && (served_address == CONTROL) && ring_in_data[0];
  assign snapshot_write = register_write && (served_address == CONTROL) && ring_in_data[1];

  // A new transfer starts only once both request and acknowledge are low
  assign apply_start = !apply_request && !apply_acknowledge_ring && (apply_pending || apply_write);
  assign snapshot_start = !snapshot_request && !snapshot_acknowledge_ring && (snapshot_pending || snapshot_write);
  assign snapshot_done = snapshot_request && snapshot_acknowledge_ring;
  assign apply_busy = apply_request || apply_acknowledge_ring || apply_pending;
  assign snapshot_busy = snapshot_request || snapshot_acknowledge_ring || snapshot_pending;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      apply_request <= 1'b0;
      apply_pending <= 1'b0;
      snapshot_request <= 1'b0;
      snapshot_pending <= 1'b0;
    end else begin
      if (apply_start) begin
        apply_request <= 1'b1;
        apply_pending <= 1'b0;
      end else begin
        if (apply_acknowledge_ring) begin
          apply_request <= 1'b0;
        end
        if (apply_write) begin
          apply_pending <= 1'b1;
        end
      end
      if (snapshot_start) begin
        snapshot_request <= 1'b1;
        snapshot_pending <= 1'b0;
      end else begin
        if (snapshot_done) begin
          snapshot_request <= 1'b0;
        end
        if (snapshot_write) begin
          snapshot_pending <= 1'b1;
        end
      end
    end
  end

  // Apply holding register, loaded as the request rises
  always_ff @(posedge ring_clk) begin
    if (apply_start) begin
      for (int i = 0; i < SHADOWS; i++) begin
        apply_hold[16 * i +: 16] <= shadow[i];
      end
      apply_hold[16 * SHADOWS +: 24] <= timeout_shadow;
    end
  end

  // Snapshot registers, copied from the core's holding register
  logic [16*COUNTERS-1:0] snapshot;
  logic snapshot_gate;

  clock_gate u_snapshot_gate (
    .clk         (ring_clk),
    .enable      (snapshot_done),
    .test_enable (test_enable),
    .gclk        (snapshot_gate)
  );

  always_ff @(posedge snapshot_gate or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= snapshot_hold;
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    if (served_address == 8'h00) begin
      read_value = IDENTIFIER;
    end else if (served_address == CONTROL) begin
      read_value = {30'b0, snapshot_busy, apply_busy};
    end else if (served_address == TIMEOUT) begin
      read_value = {8'b0, timeout_shadow};
    end
    for (int i = 0; i < SHADOWS; i++) begin
      if (served_address == FIRST_SHADOW + 8'(i)) begin
        read_value = {16'b0, shadow[i]};
      end
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (served_address == FIRST_COUNTER + 8'(i)) begin
        read_value = {16'b0, snapshot[16 * i +: 16]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------

  // Apply: the timeout takes effect at once, and biases and gravity are
  // staged until the integrator is between samples.

  logic apply_request_core;
  logic apply_take;
  logic [16*SHADOWS-1:0] staged;
  logic staged_valid;
  logic staged_gate;
  logic timeout_apply_gate;
  logic configuration_gate;
  logic configuration_load;

  sync_2ff u_apply_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (apply_request),
    .q     (apply_request_core)
  );

  assign apply_take = apply_request_core && !apply_acknowledge;
  assign configuration_load = staged_valid && between_samples;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      apply_acknowledge <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      apply_acknowledge <= apply_request_core;
      if (apply_take) begin
        staged_valid <= 1'b1;
      end else if (configuration_load) begin
        staged_valid <= 1'b0;
      end
    end
  end

  clock_gate u_staged_gate (
    .clk         (core_clk),
    .enable      (apply_take),
    .test_enable (test_enable),
    .gclk        (staged_gate)
  );

  always_ff @(posedge staged_gate) begin
    staged <= apply_hold[16*SHADOWS-1:0];
  end

  clock_gate u_timeout_apply_gate (
    .clk         (core_clk),
    .enable      (apply_take),
    .test_enable (test_enable),
    .gclk        (timeout_apply_gate)
  );

  always_ff @(posedge timeout_apply_gate or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_timeout <= TIMEOUT_RESET;
    end else begin
      cfg_timeout <= apply_hold[16 * SHADOWS +: 24];
    end
  end

  clock_gate u_configuration_gate (
    .clk         (core_clk),
    .enable      (configuration_load),
    .test_enable (test_enable),
    .gclk        (configuration_gate)
  );

  always_ff @(posedge configuration_gate or negedge core_rst_n) begin
    if (!core_rst_n) begin
      {cfg_gravity, cfg_accel_bias, cfg_gyro_bias} <= SHADOW_RESET;
    end else begin
      {cfg_gravity, cfg_accel_bias, cfg_gyro_bias} <= staged;
    end
  end

  // Event counters, saturating at 0xFFFF

  logic [COUNTERS-1:0] event_pulse;
  logic [16*COUNTERS-1:0] counter;

  assign event_pulse = {cnt_time_rebases, cnt_groups_extrapolated, cnt_groups_clamped, cnt_imu_gaps,
                        cnt_samples_dropped, cnt_points_dropped};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_gate;
    logic [15:0] value;

    clock_gate u_counter_gate (
      .clk         (core_clk),
      .enable      (event_pulse[i] && (value != 16'hFFFF)),
      .test_enable (test_enable),
      .gclk        (counter_gate)
    );

    always_ff @(posedge counter_gate or negedge core_rst_n) begin
      if (!core_rst_n) begin
        value <= '0;
      end else begin
        value <= value + 16'd1;
      end
    end

    assign counter[16 * i +: 16] = value;
  end

  // Snapshot: the holding register takes the counters as the acknowledge rises

  logic snapshot_request_core;
  logic snapshot_take;
  logic snapshot_hold_gate;

  sync_2ff u_snapshot_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (snapshot_request),
    .q     (snapshot_request_core)
  );

  assign snapshot_take = snapshot_request_core && !snapshot_acknowledge;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_core;
    end
  end

  clock_gate u_snapshot_hold_gate (
    .clk         (core_clk),
    .enable      (snapshot_take),
    .test_enable (test_enable),
    .gclk        (snapshot_hold_gate)
  );

  always_ff @(posedge snapshot_hold_gate) begin
    snapshot_hold <= counter;
  end

endmodule
