// Unit testbench: bracket_search on the real pose_ring against the vector script
`timescale 1ns/1ps

module bracket_search_tb;

  localparam int MAX_GROUPS = 4096;
  localparam int DRAIN_LIMIT = 400000;
  localparam int LATENCY_MARGIN = 40;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         pw_valid = 1'b0;
  logic         pw_ready;
  logic         pw_rebase = 1'b0;
  logic [63:0]  pw_quat = '0;
  logic [63:0]  pw_trans = '0;
  logic [47:0]  pw_stamp = '0;

  logic         hdr_valid;
  logic [31:0]  hdr_stamp;
  logic         hdr_skip;
  logic         hdr_take;

  logic         sr_req;
  logic [7:0]   sr_addr;
  logic         sr_grant;
  logic [47:0]  sr_even_data;
  logic [47:0]  sr_odd_data;
  logic         use_valid;
  logic [8:0]   use_index;
  logic [9:0]   pose_count;
  logic [8:0]   pose_oldest;
  logic [8:0]   pose_newest;
  logic         pose_new;
  logic [8:0]   pose_new_index;
  logic [47:0]  pose_new_word;
  logic         pose_rebase;

  logic         br_valid;
  logic         br_ready = 1'b0;
  logic [8:0]   br_lo_index;
  logic [8:0]   br_hi_index;
  logic [15:0]  br_alpha;
  logic [3:0]   br_status;
  logic         br_identity;

  logic         tq_req = 1'b0;
  logic [8:0]   tq_lo_index = '0;
  logic [8:0]   tq_hi_index = '0;
  logic         tq_grant;
  logic [63:0]  tq_lo_quat;
  logic [63:0]  tq_lo_trans;
  logic [63:0]  tq_hi_quat;
  logic [63:0]  tq_hi_trans;

  logic [23:0]  cfg_timeout = 24'd168000;
  logic         cnt_groups_clamped;
  logic         cnt_groups_extrapolated;

  always #5 clk = !clk;

  pose_ring u_pose_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .pw_valid       (pw_valid),
    .pw_ready       (pw_ready),
    .pw_rebase      (pw_rebase),
    .pw_quat        (pw_quat),
    .pw_trans       (pw_trans),
    .pw_stamp       (pw_stamp),
    .sr_req         (sr_req),
    .sr_addr        (sr_addr),
    .sr_grant       (sr_grant),
    .sr_even_data   (sr_even_data),
    .sr_odd_data    (sr_odd_data),
    .use_valid      (use_valid),
    .use_index      (use_index),
    .pose_count     (pose_count),
    .pose_oldest    (pose_oldest),
    .pose_newest    (pose_newest),
    .pose_new       (pose_new),
    .pose_new_index (pose_new_index),
    .pose_new_word  (pose_new_word),
    .pose_rebase    (pose_rebase),
    .tq_req         (tq_req),
    .tq_lo_index    (tq_lo_index),
    .tq_hi_index    (tq_hi_index),
    .tq_grant       (tq_grant),
    .tq_lo_quat     (tq_lo_quat),
    .tq_lo_trans    (tq_lo_trans),
    .tq_hi_quat     (tq_hi_quat),
    .tq_hi_trans    (tq_hi_trans)
  );

  bracket_search u_bracket_search (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .test_enable             (1'b0),
    .hdr_valid               (hdr_valid),
    .hdr_stamp               (hdr_stamp),
    .hdr_skip                (hdr_skip),
    .hdr_take                (hdr_take),
    .sr_req                  (sr_req),
    .sr_addr                 (sr_addr),
    .sr_grant                (sr_grant),
    .sr_even_data            (sr_even_data),
    .sr_odd_data             (sr_odd_data),
    .use_valid               (use_valid),
    .use_index               (use_index),
    .pose_count              (pose_count),
    .pose_oldest             (pose_oldest),
    .pose_newest             (pose_newest),
    .pose_new                (pose_new),
    .pose_new_index          (pose_new_index),
    .pose_new_word           (pose_new_word),
    .pose_rebase             (pose_rebase),
    .br_valid                (br_valid),
    .br_ready                (br_ready),
    .br_lo_index             (br_lo_index),
    .br_hi_index             (br_hi_index),
    .br_alpha                (br_alpha),
    .br_status               (br_status),
    .br_identity             (br_identity),
    .cfg_timeout             (cfg_timeout),
    .cnt_groups_clamped      (cnt_groups_clamped),
    .cnt_groups_extrapolated (cnt_groups_extrapolated)
  );

  // Pose words as written, by index
  logic [63:0] shadow_quat [512];
  logic [63:0] shadow_trans [512];
  int          writes = 0;

  // Header FIFO
  logic [31:0] fifo_stamp [MAX_GROUPS];
  logic        fifo_skip [MAX_GROUPS];
  int          fifo_head = 0;
  int          fifo_tail = 0;

  assign hdr_valid = (fifo_head != fifo_tail);
  assign hdr_stamp = fifo_stamp[fifo_head];
  assign hdr_skip = fifo_skip[fifo_head];

  // Expected brackets
  int          expected_lo [MAX_GROUPS];
  int          expected_hi [MAX_GROUPS];
  int          expected_alpha [MAX_GROUPS];
  int          expected_status [MAX_GROUPS];
  int          expected_identity [MAX_GROUPS];
  int          expected_steps [MAX_GROUPS];
  int          expected_count = 0;
  int          pushed = 0;
  int          received = 0;
  int          errors = 0;
  int          clamped = 0;
  int          extrapolated = 0;
  longint      cycle = 0;
  longint      take_cycle [MAX_GROUPS];
  int          take_head = 0;
  int          take_tail = 0;
  int          worst_margin = -1000000;
  int          ready_percent = 80;

  logic        br_valid_before = 1'b0;
  longint      valid_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    br_valid_before <= br_valid;
    if (br_valid && !br_valid_before) begin
      valid_cycle <= cycle;
    end
    if (hdr_take) begin
      if (!hdr_valid) begin
        $error("hdr_take with an empty header FIFO");
        errors++;
      end else begin
        if (!fifo_skip[fifo_head]) begin
          take_cycle[take_tail] = cycle;
          take_tail++;
        end
        fifo_head++;
      end
    end
    if (cnt_groups_clamped) begin
      clamped++;
    end
    if (cnt_groups_extrapolated) begin
      extrapolated++;
    end
  end

  // Transform side: random br_ready, then the pose read the next cycle
  logic        read_pending = 1'b0;
  logic        read_identity;
  int          read_wait = -1;
  logic [8:0]  read_lo;
  logic [8:0]  read_hi;

  always @(posedge clk) begin
    if (!rst_n) begin
      br_ready <= 1'b0;
    end else begin
      br_ready <= !read_pending && (read_wait < 0) && ($urandom_range(99) < ready_percent);
    end

    if (rst_n && br_valid && br_ready) begin
      check_bracket();
      if (!br_identity) begin
        tq_req <= 1'b1;
        tq_lo_index <= br_lo_index;
        tq_hi_index <= br_hi_index;
        read_pending <= 1'b1;
      end
    end

    if (tq_req && tq_grant) begin
      tq_req <= 1'b0;
      read_lo <= tq_lo_index;
      read_hi <= tq_hi_index;
      read_wait <= 1;
    end else if (read_wait > 0) begin
      read_wait <= read_wait - 1;
    end else if (read_wait == 0) begin
      read_wait <= -1;
      read_pending <= 1'b0;
      if (tq_lo_quat !== shadow_quat[read_lo] || tq_lo_trans !== shadow_trans[read_lo]
          || tq_hi_quat !== shadow_quat[read_hi] || tq_hi_trans !== shadow_trans[read_hi]) begin
        $error("pose read of %0d, %0d returned the wrong words", read_lo, read_hi);
        errors++;
      end
    end
  end

  task automatic check_bracket();
    int latency;
    if (received >= expected_count) begin
      $error("bracket beyond the expected groups");
      errors++;
      return;
    end
    if (br_alpha !== 16'(expected_alpha[received]) || br_status !== 4'(expected_status[received])
        || br_identity !== 1'(expected_identity[received])
        || (!br_identity && (br_lo_index !== 9'(expected_lo[received]) || br_hi_index !== 9'(expected_hi[received])))) begin
      $error("group %0d: got lo %0d hi %0d alpha %0d status %0d identity %0d, expected %0d %0d %0d %0d %0d",
             received, br_lo_index, br_hi_index, br_alpha, br_status, br_identity,
             expected_lo[received], expected_hi[received], expected_alpha[received],
             expected_status[received], expected_identity[received]);
      errors++;
    end
    if (take_head != take_tail) begin
      latency = int'((br_valid_before ? valid_cycle : cycle) - take_cycle[take_head]);
      take_head++;
      if (expected_steps[received] >= 0 && latency - expected_steps[received] > worst_margin) begin
        worst_margin = latency - expected_steps[received];
      end
    end
    received++;
  endtask

  task automatic write_pose(input logic [31:0] stamp, input logic [15:0] inverse, input logic rebase);
    int waited;
    @(negedge clk);
    pw_valid = 1'b1;
    pw_rebase = rebase;
    pw_stamp = {inverse, stamp};
    pw_quat = {32'(writes), ~32'(writes)};
    pw_trans = {~32'(writes * 7), 32'(writes * 13)};
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        $error("pose write never accepted");
        $finish;
      end
    end while (!pw_ready);
    shadow_quat[pose_newest] = pw_quat;
    shadow_trans[pose_newest] = pw_trans;
    writes++;
    @(negedge clk);
    pw_valid = 1'b0;
  endtask

  task automatic drain();
    int waited = 0;
    while (received < pushed || hdr_valid || read_pending) begin
      @(posedge clk);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        $error("drain stuck: %0d of %0d groups", received, pushed);
        $finish;
      end
    end
  endtask

  initial begin
    int file;
    int code;
    string op;
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    longint unsigned stamp;
    string path;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/search";
    end
    if ($test$plusargs("slow_transform")) begin
      ready_percent = 20;
    end

    file = $fopen({path, "/bracket_search_expected.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "no expected file in %s", path);
    end
    while ($fscanf(file, "%d %d %d %d %d %d", a, b, c, d, e, f) == 6) begin
      expected_lo[expected_count] = a;
      expected_hi[expected_count] = b;
      expected_alpha[expected_count] = c;
      expected_status[expected_count] = d;
      expected_identity[expected_count] = e;
      expected_steps[expected_count] = f;
      expected_count++;
    end
    $fclose(file);

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    file = $fopen({path, "/bracket_search_ops.txt"}, "r");
    while ($fscanf(file, "%s", op) == 1) begin
      if (op == "T") begin
        code = $fscanf(file, "%d", a);
        @(negedge clk);
        cfg_timeout = 24'(a);
      end else if (op == "P") begin
        code = $fscanf(file, "%d %d %d", stamp, b, c);
        write_pose(32'(stamp), 16'(b), 1'(c));
      end else if (op == "H") begin
        code = $fscanf(file, "%d %d", stamp, b);
        @(negedge clk);
        fifo_stamp[fifo_tail] = 32'(stamp);
        fifo_skip[fifo_tail] = 1'(b);
        fifo_tail++;
        if (b == 0) begin
          pushed++;
        end
      end else if (op == "W") begin
        code = $fscanf(file, "%d", a);
        repeat (a) @(posedge clk);
      end else if (op == "D") begin
        drain();
      end else if (op == "C") begin
        code = $fscanf(file, "%d %d", a, b);
        repeat (4) @(posedge clk);
        if (clamped != a || extrapolated != b) begin
          $error("counters: clamped %0d extrapolated %0d, expected %0d %0d", clamped, extrapolated, a, b);
          errors++;
        end
      end else begin
        $fatal(1, "unknown operation %s", op);
      end
    end
    $fclose(file);
    drain();

    if (received != expected_count) begin
      $error("%0d brackets, expected %0d", received, expected_count);
      errors++;
    end
    $display("groups %0d, pose writes %0d, worst latency above steps %0d cycles", received, writes, worst_margin);
    if (worst_margin > LATENCY_MARGIN) begin
      $error("search latency above steps exceeds %0d cycles", LATENCY_MARGIN);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS bracket_search");
    end else begin
      $display("FAIL bracket_search: %0d errors", errors);
    end
    $finish;
  end

endmodule
