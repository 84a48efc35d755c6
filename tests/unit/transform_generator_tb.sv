// Unit testbench of transform_generator against precomputed vectors
`timescale 1ns/1ps

module transform_generator_tb;

  localparam int MAX_VECTORS = 4096;
  localparam int INTERVAL_LIMIT = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic br_valid = 1'b0;
  logic br_ready;
  logic [8:0] br_lo_index = '0;
  logic [8:0] br_hi_index = '0;
  logic [15:0] br_alpha = '0;
  logic [3:0] br_status = '0;
  logic br_identity = 1'b0;

  logic tq_req;
  logic [8:0] tq_lo_index;
  logic [8:0] tq_hi_index;
  logic tq_grant;
  logic [63:0] tq_lo_quat;
  logic [63:0] tq_lo_trans;
  logic [63:0] tq_hi_quat;
  logic [63:0] tq_hi_trans;

  logic mx_valid;
  logic mx_ready = 1'b0;
  logic [143:0] mx_rot;
  logic [62:0] mx_trans;
  logic [3:0] mx_status;

  transform_generator dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .br_valid    (br_valid),
    .br_ready    (br_ready),
    .br_lo_index (br_lo_index),
    .br_hi_index (br_hi_index),
    .br_alpha    (br_alpha),
    .br_status   (br_status),
    .br_identity (br_identity),
    .tq_req      (tq_req),
    .tq_lo_index (tq_lo_index),
    .tq_hi_index (tq_hi_index),
    .tq_grant    (tq_grant),
    .tq_lo_quat  (tq_lo_quat),
    .tq_lo_trans (tq_lo_trans),
    .tq_hi_quat  (tq_hi_quat),
    .tq_hi_trans (tq_hi_trans),
    .mx_valid    (mx_valid),
    .mx_ready    (mx_ready),
    .mx_rot      (mx_rot),
    .mx_trans    (mx_trans),
    .mx_status   (mx_status)
  );

  always #5 clk = ~clk;

  // Vector fields, most significant first
  logic [487:0] vectors [MAX_VECTORS];
  int count;

  function automatic logic vector_identity(int k);
    return vectors[k][484];
  endfunction

  function automatic logic [3:0] vector_status(int k);
    return vectors[k][483:480];
  endfunction

  function automatic logic [15:0] vector_alpha(int k);
    return vectors[k][479:464];
  endfunction

  function automatic logic [63:0] vector_lo_quat(int k);
    return vectors[k][463:400];
  endfunction

  function automatic logic [63:0] vector_lo_trans(int k);
    return vectors[k][399:336];
  endfunction

  function automatic logic [63:0] vector_hi_quat(int k);
    return vectors[k][335:272];
  endfunction

  function automatic logic [63:0] vector_hi_trans(int k);
    return vectors[k][271:208];
  endfunction

  function automatic logic [143:0] vector_rot(int k);
    return vectors[k][207:64];
  endfunction

  function automatic logic [62:0] vector_trans(int k);
    return vectors[k][62:0];
  endfunction

  // Pose ring stand-in, two poses per bracket
  logic [63:0] pose_quat [512];
  logic [63:0] pose_trans [512];

  function automatic logic [8:0] lo_index_of(int k);
    return 9'((2 * k) % 512);
  endfunction

  // Equal poses make a single-pose bracket
  function automatic logic [8:0] hi_index_of(int k);
    if (vector_lo_quat(k) == vector_hi_quat(k) && vector_lo_trans(k) == vector_hi_trans(k)) begin
      return lo_index_of(k);
    end
    return lo_index_of(k) + 9'd1;
  endfunction

  // Phases: streaming (everything ready), random stalls, and long output
  // stalls that hold a finished result while the next bracket waits
  logic random_phase = 1'b0;
  logic stall_phase = 1'b0;
  logic grant_lottery = 1'b0;
  int errors = 0;
  int passed = 0;

  assign tq_grant = tq_req && (!random_phase || grant_lottery);

  // Like the pose ring, the words change in the second cycle after a grant and
  // hold until the second cycle after the next one.
  logic read_valid;
  logic [8:0] read_lo;
  logic [8:0] read_hi;

  initial begin
    tq_lo_quat = 64'hdead_beef_dead_beef;
    tq_lo_trans = 64'h5a5a_5a5a_5a5a_5a5a;
    tq_hi_quat = 64'hbeef_dead_beef_dead;
    tq_hi_trans = 64'ha5a5_a5a5_a5a5_a5a5;
  end

  always @(posedge clk) begin
    read_valid <= tq_req && tq_grant;
    read_lo <= tq_lo_index;
    read_hi <= tq_hi_index;
    if (read_valid) begin
      tq_lo_quat <= pose_quat[read_lo];
      tq_lo_trans <= pose_trans[read_lo];
      tq_hi_quat <= pose_quat[read_hi];
      tq_hi_trans <= pose_trans[read_hi];
    end
  end

  // Request checks: held until granted, and one read per non-identity bracket
  int read_count = 0;
  int expected_reads [$];
  logic request_pending = 1'b0;
  logic [8:0] pending_lo;
  logic [8:0] pending_hi;

  always @(posedge clk) begin
    if (rst_n) begin
      if (request_pending && !tq_req) begin
        $display("ERROR: tq_req dropped before tq_grant");
        errors++;
      end
      if (request_pending && tq_req && (tq_lo_index != pending_lo || tq_hi_index != pending_hi)) begin
        $display("ERROR: tq indices changed while requesting");
        errors++;
      end
      request_pending <= tq_req && !tq_grant;
      pending_lo <= tq_lo_index;
      pending_hi <= tq_hi_index;
      if (tq_req && tq_grant) begin
        if (expected_reads.size() == 0) begin
          $display("ERROR: pose read without a bracket that needs one");
          errors++;
        end else begin
          int k;
          k = expected_reads.pop_front();
          if (tq_lo_index != lo_index_of(k) || tq_hi_index != hi_index_of(k)) begin
            $display("ERROR: vector %0d read poses %0d, %0d", k, tq_lo_index, tq_hi_index);
            errors++;
          end
        end
        read_count++;
      end
    end
  end

  // Result checks and the initiation interval
  int result_index = 0;
  int accept_cycle = -1;
  int cycle = 0;
  int interval_max = 0;
  logic [143:0] held_rot;
  logic [62:0] held_trans;
  logic [3:0] held_status;
  logic held = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && br_valid && br_ready) begin
      if (!random_phase && accept_cycle >= 0 && cycle - accept_cycle > interval_max) begin
        interval_max <= cycle - accept_cycle;
      end
      accept_cycle <= cycle;
    end

    if (rst_n && mx_valid) begin
      if (held && (mx_rot != held_rot || mx_trans != held_trans || mx_status != held_status)) begin
        $display("ERROR: mx_* changed while waiting for mx_ready");
        errors++;
      end
      held <= !mx_ready;
      held_rot <= mx_rot;
      held_trans <= mx_trans;
      held_status <= mx_status;
    end else begin
      held <= 1'b0;
    end

    if (rst_n && mx_valid && mx_ready) begin
      if (result_index >= count) begin
        $display("ERROR: result without a bracket");
        errors++;
      end else if (mx_rot != vector_rot(result_index) || mx_trans != vector_trans(result_index)
                   || mx_status != vector_status(result_index)) begin
        $display("ERROR: vector %0d", result_index);
        $display("  rot   got %h", mx_rot);
        $display("  rot   exp %h", vector_rot(result_index));
        $display("  trans got %h exp %h", mx_trans, vector_trans(result_index));
        $display("  status got %h exp %h", mx_status, vector_status(result_index));
        errors++;
      end else begin
        passed++;
      end
      result_index <= result_index + 1;
    end
  end

  // Random handshakes, changed away from the active edge
  always @(negedge clk) begin
    grant_lottery <= ($urandom_range(0, 2) != 0);
    if (stall_phase) begin
      mx_ready <= ($urandom_range(0, 59) == 0);
    end else if (random_phase) begin
      mx_ready <= ($urandom_range(0, 3) == 0);
    end else begin
      mx_ready <= 1'b1;
    end
  end

  string vector_file;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "build/transform2/vectors.hex";
    end
    if (!$value$plusargs("count=%d", count)) begin
      count = 400;
    end
    $readmemh(vector_file, vectors, 0, count - 1);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int k = 0; k < count; k++) begin
      if (k == count / 2) begin
        random_phase = 1'b1;
      end
      if (k == 3 * count / 4) begin
        stall_phase = 1'b1;
      end
      if (random_phase) begin
        repeat ($urandom_range(0, 40)) @(negedge clk);
      end
      if (!vector_identity(k)) begin
        pose_quat[lo_index_of(k)] = vector_lo_quat(k);
        pose_trans[lo_index_of(k)] = vector_lo_trans(k);
        pose_quat[hi_index_of(k)] = vector_hi_quat(k);
        pose_trans[hi_index_of(k)] = vector_hi_trans(k);
        expected_reads.push_back(k);
      end
      br_valid = 1'b1;
      br_lo_index = lo_index_of(k);
      br_hi_index = hi_index_of(k);
      br_alpha = vector_alpha(k);
      br_status = vector_status(k);
      br_identity = vector_identity(k);
      @(posedge clk);
      while (!br_ready) begin
        @(posedge clk);
      end
      @(negedge clk);
      br_valid = 1'b0;
      br_lo_index = 'x;
      br_hi_index = 'x;
      br_alpha = 'x;
      br_status = 'x;
      br_identity = 1'b0;
    end

    fork
      begin
        wait (result_index == count);
      end
      begin
        repeat (200 * count) @(negedge clk);
        $display("ERROR: timed out with %0d of %0d results", result_index, count);
        errors++;
      end
    join_any
    repeat (50) @(negedge clk);

    if (expected_reads.size() != 0) begin
      $display("ERROR: %0d brackets were never read", expected_reads.size());
      errors++;
    end
    if (interval_max > INTERVAL_LIMIT) begin
      $display("ERROR: initiation interval %0d cycles, limit %0d", interval_max, INTERVAL_LIMIT);
      errors++;
    end
    $display("transform_generator: %0d vectors, %0d pose reads, initiation interval %0d cycles",
             count, read_count, interval_max);
    $display("%0d passed, %0d failed", passed, errors);
    $finish;
  end

endmodule
