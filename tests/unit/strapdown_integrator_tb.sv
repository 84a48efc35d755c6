// Unit testbench of strapdown_integrator against the model's vectors
`timescale 1ns/1ps

module strapdown_integrator_tb;

  localparam int LATENCY_LIMIT = 160;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic imu_valid = 1'b0;
  logic imu_ready;
  logic [127:0] imu_data = '0;
  logic [47:0] cfg_gyro_bias = '0;
  logic [47:0] cfg_accel_bias = '0;
  logic [47:0] cfg_gravity = '0;
  logic between_samples;
  logic pw_valid;
  logic pw_ready = 1'b0;
  logic pw_rebase;
  logic [63:0] pw_quat;
  logic [63:0] pw_trans;
  logic [47:0] pw_stamp;
  logic cnt_samples_dropped;
  logic cnt_imu_gaps;
  logic cnt_time_rebases;

  strapdown_integrator dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (1'b0),
    .imu_valid           (imu_valid),
    .imu_ready           (imu_ready),
    .imu_data            (imu_data),
    .cfg_gyro_bias       (cfg_gyro_bias),
    .cfg_accel_bias      (cfg_accel_bias),
    .cfg_gravity         (cfg_gravity),
    .between_samples     (between_samples),
    .pw_valid            (pw_valid),
    .pw_ready            (pw_ready),
    .pw_rebase           (pw_rebase),
    .pw_quat             (pw_quat),
    .pw_trans            (pw_trans),
    .pw_stamp            (pw_stamp),
    .cnt_samples_dropped (cnt_samples_dropped),
    .cnt_imu_gaps        (cnt_imu_gaps),
    .cnt_time_rebases    (cnt_time_rebases)
  );

  always #3.5715 clk = ~clk;

  int errors = 0;
  int dropped_count = 0;
  int gap_count = 0;
  int rebase_count = 0;
  int cycle = 0;
  int worst_latency = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    dropped_count <= dropped_count + int'(cnt_samples_dropped);
    gap_count <= gap_count + int'(cnt_imu_gaps);
    rebase_count <= rebase_count + int'(cnt_time_rebases);
    if (rst_n && (pw_valid || !between_samples) && imu_ready) begin
      $display("ERROR: imu_ready high while a sample is processed or written");
      errors++;
    end
    if (rst_n && (between_samples != imu_ready)) begin
      $display("ERROR: between_samples differs from imu_ready");
      errors++;
    end
  end

  // A step that writes its result onto an offset (attitude, velocity or
  // position) selects that register in the accumulate cycle and adds it in
  // the post cycle, so the register must not be loaded at the end of either:
  // that would be a writer issued one or two cycles earlier. Targets 4, 5
  // and 6 are attitude, velocity and position. The plusarg offset_hazard=N
  // forces one load N cycles after the select (0 or 1), to show that the
  // check fires.
  logic [9:0] state_loads;
  logic [9:0] post_select;
  int offset_reads = 0;

  always_comb begin
    state_loads = '0;
    if (dut.write) begin
      case (4'(dut.write_target))
        4'd4: state_loads = 10'd1 << dut.write_index;
        4'd5: state_loads = 10'd1 << (4'd4 + dut.write_index);
        4'd6: state_loads = 10'd1 << (4'd7 + dut.write_index);
        default: state_loads = '0;
      endcase
    end
  end

  always @(posedge clk) begin
    post_select <= (rst_n && dut.control_accumulate.write) ? dut.offset_select : '0;
    if (rst_n && dut.control_accumulate.write && (dut.offset_select != '0)) begin
      offset_reads <= offset_reads + 1;
      if ((dut.offset_select & state_loads) != '0) begin
        $display("ERROR: offset register %b loaded in the cycle that selects it", dut.offset_select);
        errors++;
      end
    end
    if (rst_n && ((post_select & state_loads) != '0)) begin
      $display("ERROR: offset register %b loaded in the cycle that adds it", post_select);
      errors++;
    end
  end

  int hazard_delay = 0;

  initial begin
    if ($value$plusargs("offset_hazard=%d", hazard_delay)) begin
      do @(negedge clk); while (!(dut.offset_select[4] && dut.control_accumulate.write));
      repeat (hazard_delay) @(negedge clk);
      force dut.write = 1'b1;
      force dut.write_target = dut.T_VELOCITY;
      force dut.write_index = 4'd0;
      @(negedge clk);
      release dut.write;
      release dut.write_target;
      release dut.write_index;
    end
  end

  task automatic check_field(string name, int line, logic [63:0] seen, logic [63:0] expected);
    if (seen !== expected) begin
      $display("ERROR: sample %0d: %s is %h, expected %h", line, name, seen, expected);
      errors++;
    end
  endtask

  initial begin
    int file;
    int line;
    int fields;
    int idle_cycles;
    int start_cycle;
    int dropped_before;
    int gap_before;
    int rebase_before;
    logic [127:0] sample;
    logic [47:0] gyro_bias;
    logic [47:0] accel_bias;
    logic [47:0] gravity;
    int expect_dropped;
    int expect_gap;
    int expect_rebase;
    int expect_pose;
    logic [63:0] expect_quat;
    logic [63:0] expect_trans;
    logic [47:0] expect_stamp;
    int expect_pose_rebase;
    string path;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/integ/integrator_vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    // a falling edge, so that flops on stopped gated clocks see the reset too
    #1 rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;

    line = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %d %d %d %d %h %h %h %d\n", sample, gyro_bias, accel_bias, gravity,
                       expect_dropped, expect_gap, expect_rebase, expect_pose, expect_quat, expect_trans,
                       expect_stamp, expect_pose_rebase);
      if (fields != 12) begin
        break;
      end
      line++;

      // configuration changes only between samples
      while (!between_samples) @(posedge clk);
      #1;
      cfg_gyro_bias = gyro_bias;
      cfg_accel_bias = accel_bias;
      cfg_gravity = gravity;
      idle_cycles = $urandom_range(0, 3);
      repeat (idle_cycles) @(posedge clk);
      #1;
      imu_valid = 1'b1;
      imu_data = sample;
      dropped_before = dropped_count;
      gap_before = gap_count;
      rebase_before = rebase_count;
      do @(posedge clk); while (!imu_ready);
      start_cycle = cycle;
      #1;
      imu_valid = 1'b0;
      imu_data = {4{$urandom}};

      if (expect_pose != 0) begin
        do @(posedge clk); while (!pw_valid);
        #1;
        if (cycle - start_cycle > worst_latency) begin
          worst_latency = cycle - start_cycle;
        end
        repeat ($urandom_range(0, 4)) @(posedge clk);
        #1;
        pw_ready = 1'b1;
        @(posedge clk);
        check_field("pw_quat", line, pw_quat, expect_quat);
        check_field("pw_trans", line, pw_trans, expect_trans);
        check_field("pw_stamp", line, 64'(pw_stamp), 64'(expect_stamp));
        check_field("pw_rebase", line, 64'(pw_rebase), 64'(expect_pose_rebase));
        #1;
        pw_ready = 1'b0;
      end

      do @(posedge clk); while (!imu_ready);
      @(posedge clk);
      check_field("samples dropped", line, 64'(dropped_count - dropped_before), 64'(expect_dropped));
      check_field("IMU gaps", line, 64'(gap_count - gap_before), 64'(expect_gap));
      check_field("time rebases", line, 64'(rebase_count - rebase_before), 64'(expect_rebase));
      if (errors > 20) begin
        break;
      end
    end
    $fclose(file);

    // a pose is visible one cycle after pw_valid, so the latency bound leaves that cycle
    if (worst_latency + 1 > LATENCY_LIMIT) begin
      $display("ERROR: sample latency %0d cycles", worst_latency + 1);
      errors++;
    end
    $display("strapdown_integrator: %0d samples, worst acceptance to pw_valid %0d cycles, %0d offset reads, %0d errors",
             line, worst_latency, offset_reads, errors);
    if (errors == 0 && line > 0 && offset_reads > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
