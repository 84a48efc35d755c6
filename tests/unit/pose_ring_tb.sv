// Unit testbench: pose_ring pointers, reads, write priority and overwrite protection
`timescale 1ns/1ps

module pose_ring_tb;

  localparam int LIMIT = 10000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         pw_valid = 1'b0;
  logic         pw_ready;
  logic         pw_rebase = 1'b0;
  logic [63:0]  pw_quat = '0;
  logic [63:0]  pw_trans = '0;
  logic [47:0]  pw_stamp = '0;

  logic         sr_req = 1'b0;
  logic [7:0]   sr_addr = '0;
  logic         sr_grant;
  logic [47:0]  sr_even_data;
  logic [47:0]  sr_odd_data;
  logic         use_valid = 1'b0;
  logic [8:0]   use_index = '0;

  logic [9:0]   pose_count;
  logic [8:0]   pose_oldest;
  logic [8:0]   pose_newest;
  logic         pose_new;
  logic [8:0]   pose_new_index;
  logic [47:0]  pose_new_word;
  logic         pose_rebase;

  logic         tq_req = 1'b0;
  logic [8:0]   tq_lo_index = '0;
  logic [8:0]   tq_hi_index = '0;
  logic         tq_grant;
  logic [63:0]  tq_lo_quat;
  logic [63:0]  tq_lo_trans;
  logic [63:0]  tq_hi_quat;
  logic [63:0]  tq_hi_trans;

  always #5 clk = !clk;

  pose_ring dut (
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

  // Reference ring
  logic [63:0] shadow_quat [512];
  logic [63:0] shadow_trans [512];
  logic [47:0] shadow_stamp [512];
  int          write_pointer = 0;
  int          count = 0;
  int          writes = 0;
  int          errors = 0;

  function automatic int oldest();
    return (write_pointer - count + 512) % 512;
  endfunction

  function automatic bit retained(input int index);
    return ((index - oldest() + 512) % 512) < count;
  endfunction

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  task automatic check_pointers();
    if (pose_count !== 10'(count) || (count != 0 && pose_oldest !== 9'(oldest()))
        || (count != 0 && pose_newest !== 9'((write_pointer + 511) % 512))) begin
      fail($sformatf("pointers: count %0d oldest %0d newest %0d, expected %0d %0d %0d",
                     pose_count, pose_oldest, pose_newest, count, oldest(), (write_pointer + 511) % 512));
    end
  endtask

  // pose_new and pose_rebase come exactly with pw_ready
  always @(posedge clk) begin
    if (rst_n && (pose_new !== pw_ready)) begin
      fail("pose_new differs from pw_ready");
    end
  end

  // Pose write; returns the cycles until pw_ready
  task automatic write_pose(input logic rebase, output int waited);
    @(negedge clk);
    pw_valid = 1'b1;
    pw_rebase = rebase;
    pw_quat = {32'(writes * 3 + 1), 32'(writes)};
    pw_trans = {32'(writes * 5 + 2), ~32'(writes)};
    pw_stamp = {16'(writes * 11), 32'(writes * 1000 + 7)};
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > LIMIT) begin
        break;
      end
    end while (!pw_ready);
    if (pw_ready) begin
      shadow_quat[write_pointer] = pw_quat;
      shadow_trans[write_pointer] = pw_trans;
      shadow_stamp[write_pointer] = pw_stamp;
      if (rebase) begin
        count = 1;
      end else if (count < 512) begin
        count++;
      end
      if (pose_new_index !== 9'(write_pointer) || pose_new_word !== pw_stamp || pose_rebase !== rebase) begin
        fail($sformatf("pose_new of %0d: index %0d word %h rebase %0d", write_pointer, pose_new_index, pose_new_word, pose_rebase));
      end
      write_pointer = (write_pointer + 1) % 512;
      writes++;
      check_pointers();
      @(negedge clk);
      pw_valid = 1'b0;
      pw_rebase = 1'b0;
    end
  endtask

  task automatic write_poses(input int number);
    int waited;
    repeat (number) begin
      write_pose(1'b0, waited);
      // the write edge and the pw_ready edge
      if (waited > 2) begin
        fail("free pose write waited");
      end
    end
  endtask

  // Stamp refill read, data checked two cycles after the grant
  task automatic refill(input int address);
    logic [47:0] even_before;
    logic [47:0] odd_before;
    int even_pose;
    int odd_pose;
    even_pose = 2 * address;
    odd_pose = 2 * address + 1;
    even_before = sr_even_data;
    odd_before = sr_odd_data;
    @(negedge clk);
    sr_req = 1'b1;
    sr_addr = 8'(address);
    do @(posedge clk); while (!sr_grant);
    @(negedge clk);
    sr_req = 1'b0;
    @(posedge clk);
    @(negedge clk);
    if (retained(even_pose) ? (sr_even_data !== shadow_stamp[even_pose]) : (sr_even_data !== even_before)) begin
      fail($sformatf("refill of pose %0d: %h", even_pose, sr_even_data));
    end
    if (retained(odd_pose) ? (sr_odd_data !== shadow_stamp[odd_pose]) : (sr_odd_data !== odd_before)) begin
      fail($sformatf("refill of pose %0d: %h", odd_pose, sr_odd_data));
    end
  endtask

  // Bracket read for the transform
  task automatic bracket_read(input int lo, input int hi);
    @(negedge clk);
    tq_req = 1'b1;
    tq_lo_index = 9'(lo);
    tq_hi_index = 9'(hi);
    do @(posedge clk); while (!tq_grant);
    @(negedge clk);
    tq_req = 1'b0;
    @(posedge clk);
    @(negedge clk);
    if (tq_lo_quat !== shadow_quat[lo] || tq_lo_trans !== shadow_trans[lo]
        || tq_hi_quat !== shadow_quat[hi] || tq_hi_trans !== shadow_trans[hi]) begin
      fail($sformatf("bracket read %0d %0d", lo, hi));
    end
    repeat (3) @(posedge clk);
    if (tq_lo_quat !== shadow_quat[lo] || tq_hi_trans !== shadow_trans[hi]) begin
      fail("bracket words not held");
    end
  endtask

  initial begin
    int waited;
    int base;
    int granted_during_write;

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    check_pointers();

    // fill, with reads along the way
    write_poses(5);
    refill(0);
    refill(1);
    refill(2);
    refill(3);
    bracket_read(1, 2);
    bracket_read(2, 3);
    bracket_read(4, 4);
    bracket_read(3, 3);

    // a write wins against reads in the same cycle
    @(negedge clk);
    pw_valid = 1'b1;
    pw_quat = 64'h1234;
    pw_trans = 64'h5678;
    pw_stamp = 48'h9ABC;
    sr_req = 1'b1;
    sr_addr = 8'd0;
    tq_req = 1'b1;
    tq_lo_index = 9'd0;
    tq_hi_index = 9'd1;
    #1;
    if (sr_grant || tq_grant) begin
      fail("read granted against a pose write");
    end
    @(posedge clk);
    shadow_quat[write_pointer] = pw_quat;
    shadow_trans[write_pointer] = pw_trans;
    shadow_stamp[write_pointer] = pw_stamp;
    write_pointer++;
    count++;
    writes++;
    @(negedge clk);
    granted_during_write = sr_grant && tq_grant;
    if (!granted_during_write || !pw_ready) begin
      fail("read not retried in the cycle after the write");
    end
    pw_valid = 1'b0;
    sr_req = 1'b0;
    tq_req = 1'b0;
    check_pointers();

    // wrap with nothing in use
    write_poses(600);
    for (int address = 0; address < 256; address += 37) begin
      refill(address);
    end
    bracket_read(oldest(), (oldest() + 1) % 512);
    bracket_read(511, 0);

    // a pose in use holds the write, one pose above it too
    for (int offset = 0; offset < 4; offset++) begin
      @(negedge clk);
      use_valid = 1'b1;
      use_index = 9'((oldest() + offset) % 512);
      fork
        write_pose(1'b0, waited);
        begin
          repeat (40) @(posedge clk);
          @(negedge clk);
          use_valid = 1'b0;
        end
      join
      if ((offset < 2) != (waited > 40)) begin
        fail($sformatf("use index at oldest + %0d: write waited %0d cycles", offset, waited));
      end
    end

    // a pending transform read of the oldest pose holds the write
    base = oldest();
    @(negedge clk);
    tq_req = 1'b1;
    tq_lo_index = 9'(base);
    tq_hi_index = 9'((base + 1) % 512);
    pw_valid = 1'b1;
    pw_stamp = 48'h1;
    #1;
    if (!tq_grant) begin
      fail("transform read of the oldest pose not served first");
    end
    @(posedge clk);
    @(negedge clk);
    tq_req = 1'b0;
    pw_valid = 1'b0;
    @(posedge clk);
    @(negedge clk);
    if (tq_lo_quat !== shadow_quat[base]) begin
      fail("oldest pose overwritten before its read");
    end
    write_poses(1);

    // rebase empties the ring
    write_pose(1'b1, waited);
    write_poses(3);
    refill(write_pointer / 2);
    refill((write_pointer + 2) / 2 % 256);
    bracket_read((write_pointer + 510) % 512, (write_pointer + 511) % 512);

    // reset clears the pointers
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    write_pointer = 0;
    count = 0;
    @(posedge clk);
    check_pointers();
    write_poses(2);
    refill(0);
    bracket_read(0, 1);

    if (errors == 0) begin
      $display("PASS pose_ring");
    end else begin
      $display("FAIL pose_ring: %0d errors", errors);
    end
    $finish;
  end

endmodule
