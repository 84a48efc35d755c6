// Point path testbench: ingress, buffer, rotation array and egress
`timescale 1ns/1ps

module point_path_tb;

  parameter int ROW_LANES = 3;

  localparam int BEAT_MAX = 8192;
  localparam int GROUP_MAX = 512;
  localparam int EXPECT_MAX = 8192;

  // run options
  string folder;
  int    valid_percent;
  int    ready_percent;
  int    search_delay;
  int    matrix_delay;
  bit    rate_run;
  bit    latency_run;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.5 clk = !clk;

  // stimulus and expected beats
  logic [69:0]  beats [BEAT_MAX];
  logic [211:0] matrices [GROUP_MAX];
  logic [99:0]  expected [EXPECT_MAX];
  logic [31:0]  counts [5];

  // point path
  logic         pt_tvalid;
  logic         pt_tready;
  logic [63:0]  pt_tdata;
  logic         pt_tuser;
  logic         pt_tlast;
  logic         buf_wr_en;
  logic [7:0]   buf_wr_addr;
  logic [63:0]  buf_wr_data;
  logic [8:0]   buf_wr_ptr;
  logic [8:0]   buf_rd_ptr;
  logic         buf_rd_en;
  logic [7:0]   buf_rd_addr;
  logic [63:0]  buf_rd_data;
  logic         hdr_valid;
  logic [31:0]  hdr_stamp;
  logic         hdr_skip;
  logic         hdr_take;
  logic         grp_valid;
  logic         grp_skipped;
  logic         grp_closed;
  logic         grp_empty;
  logic [7:0]   grp_last_addr;
  logic         grp_done;
  logic         cnt_points_dropped;
  logic         mx_valid;
  logic         mx_ready;
  logic [143:0] mx_rot;
  logic [62:0]  mx_trans;
  logic [3:0]   mx_status;
  logic         ob_valid;
  logic [95:0]  ob_data;
  logic         ob_last;
  logic         eg_space;
  logic         pc_tvalid;
  logic         pc_tready;
  logic [95:0]  pc_tdata;
  logic         pc_tlast;

  point_ingress u_point_ingress (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .pt_tvalid          (pt_tvalid),
    .pt_tready          (pt_tready),
    .pt_tdata           (pt_tdata),
    .pt_tuser           (pt_tuser),
    .pt_tlast           (pt_tlast),
    .buf_wr_en          (buf_wr_en),
    .buf_wr_addr        (buf_wr_addr),
    .buf_wr_data        (buf_wr_data),
    .buf_wr_ptr         (buf_wr_ptr),
    .buf_rd_ptr         (buf_rd_ptr),
    .hdr_valid          (hdr_valid),
    .hdr_stamp          (hdr_stamp),
    .hdr_skip           (hdr_skip),
    .hdr_take           (hdr_take),
    .grp_valid          (grp_valid),
    .grp_skipped        (grp_skipped),
    .grp_closed         (grp_closed),
    .grp_empty          (grp_empty),
    .grp_last_addr      (grp_last_addr),
    .grp_done           (grp_done),
    .cnt_points_dropped (cnt_points_dropped)
  );

  point_buffer u_point_buffer (
    .clk         (clk),
    .buf_wr_en   (buf_wr_en),
    .buf_wr_addr (buf_wr_addr),
    .buf_wr_data (buf_wr_data),
    .buf_rd_en   (buf_rd_en),
    .buf_rd_addr (buf_rd_addr),
    .buf_rd_data (buf_rd_data)
  );

  rotation_array #(
    .ROW_LANES (ROW_LANES)
  ) u_rotation_array (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .buf_rd_en     (buf_rd_en),
    .buf_rd_addr   (buf_rd_addr),
    .buf_rd_data   (buf_rd_data),
    .buf_wr_ptr    (buf_wr_ptr),
    .buf_rd_ptr    (buf_rd_ptr),
    .grp_valid     (grp_valid),
    .grp_skipped   (grp_skipped),
    .grp_closed    (grp_closed),
    .grp_empty     (grp_empty),
    .grp_last_addr (grp_last_addr),
    .grp_done      (grp_done),
    .mx_valid      (mx_valid),
    .mx_ready      (mx_ready),
    .mx_rot        (mx_rot),
    .mx_trans      (mx_trans),
    .mx_status     (mx_status),
    .ob_valid      (ob_valid),
    .ob_data       (ob_data),
    .ob_last       (ob_last),
    .eg_space      (eg_space)
  );

  cloud_egress #(
    .ROW_LANES (ROW_LANES)
  ) u_cloud_egress (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .ob_valid    (ob_valid),
    .ob_data     (ob_data),
    .ob_last     (ob_last),
    .eg_space    (eg_space),
    .pc_tvalid   (pc_tvalid),
    .pc_tready   (pc_tready),
    .pc_tdata    (pc_tdata),
    .pc_tlast    (pc_tlast)
  );

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic bit chance(input int percent);
    return ($urandom_range(99) < percent);
  endfunction

  // control signals are never unknown once reset is released
  logic [34:0] control;

  assign control = {pt_tready, pc_tvalid, pc_tlast, hdr_valid, hdr_skip, grp_valid, grp_skipped,
                    grp_closed, grp_empty, grp_done, mx_ready, buf_wr_en, buf_rd_en, buf_wr_ptr,
                    buf_rd_ptr, ob_valid, ob_last, eg_space, cnt_points_dropped};

  always @(posedge clk) begin
    if (rst_n && ((^control) === 1'bx)) begin
      $display("ERROR cycle %0d: unknown control signal %b", cycle, control);
      errors++;
    end
  end

  // point stream source
  int beat_index = 0;
  int accept_cycle [EXPECT_MAX];
  int point_of_beat [BEAT_MAX];
  int pause = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      int next_index;
      next_index = beat_index;
      if (pt_tvalid && pt_tready) begin
        if (!pt_tuser && (point_of_beat[beat_index] >= 0)) begin
          accept_cycle[point_of_beat[beat_index]] = cycle;
        end
        next_index = beat_index + 1;
      end
      beat_index <= next_index;
      if (next_index != beat_index) begin
        pause = int'(beats[next_index][69:66]);
      end
      if (pt_tvalid && !pt_tready) begin
        pt_tvalid <= 1'b1;
      end else if (pause > 0) begin
        pause--;
        pt_tvalid <= 1'b0;
      end else if ((next_index < int'(counts[0])) && chance(valid_percent)) begin
        pt_tvalid <= 1'b1;
        {pt_tlast, pt_tuser, pt_tdata} <= beats[next_index][65:0];
      end else begin
        pt_tvalid <= 1'b0;
      end
    end
  end

  // buffer writes, the point held at each address
  int write_index = 0;
  int point_at [256];

  always @(posedge clk) begin
    if (rst_n && buf_wr_en) begin
      point_at[buf_wr_addr] = write_index;
      write_index <= write_index + 1;
    end
  end

  // point reads, in the order the points were accepted
  int read_index = 0;
  int read_cycle [EXPECT_MAX];

  always @(posedge clk) begin
    if (rst_n && buf_rd_en) begin
      if (buf_rd_addr != read_index[7:0]) begin
        $display("ERROR cycle %0d: read of address %0d, expected %0d", cycle, buf_rd_addr, read_index[7:0]);
        errors++;
      end
      if ((point_at[buf_rd_addr] >= 0) && (point_at[buf_rd_addr] < EXPECT_MAX)) begin
        read_cycle[point_at[buf_rd_addr]] = cycle;
      end
      read_index <= read_index + 1;
    end
  end

  // Search: takes entries in order, skipping those closed and empty. Like
  // the bracket search, it decides on hdr_skip in the cycle before it raises
  // hdr_take, and an entry it took while open gets a matrix even if it has
  // closed empty since.
  int entries_taken = 0;
  int search_wait = 0;
  int matrix_queue [$];
  bit skip_decided = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (hdr_take) begin
        if (!skip_decided) begin
          matrix_queue.push_back(entries_taken);
        end
        entries_taken <= entries_taken + 1;
        hdr_take <= 1'b0;
        search_wait <= $urandom_range(search_delay);
      end else if (hdr_valid && (search_wait == 0)) begin
        hdr_take <= 1'b1;
        skip_decided <= hdr_skip;
      end else if (search_wait > 0) begin
        search_wait <= search_wait - 1;
      end
    end
  end

  // transform: one matrix per entry taken and not skipped, in order
  int matrix_wait = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (mx_valid && mx_ready) begin
        mx_valid <= 1'b0;
        void'(matrix_queue.pop_front());
        matrix_wait <= $urandom_range(matrix_delay);
      end else if (!mx_valid && (matrix_queue.size() > 0)) begin
        if (matrix_wait == 0) begin
          mx_valid <= 1'b1;
          {mx_status, mx_trans, mx_rot} <= matrices[matrix_queue[0]][210:0];
        end else begin
          matrix_wait <= matrix_wait - 1;
        end
      end
    end
  end

  // point-cloud sink
  int  out_index = 0;
  int  dropped = 0;
  int  accept_to_read = 0;
  int  read_to_beat = 0;
  int  accept_to_beat = 0;
  int  timed_points = 0;
  bit  hold_ready = 1'b1;
  int  read_to_beat_worst = 0;
  int  read_timed = 0;
  int  ready_low_cycle = 0;
  int  second_group_first = 0;
  int  second_group_cycle = 0;
  int  last_beat_cycle = 0;
  int  groups_seen = 0;
  logic        held_valid = 1'b0;
  logic [96:0] held_beat;

  function automatic int max(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      bit timed;
      if (cnt_points_dropped) begin
        dropped <= dropped + 1;
      end

      // a beat offered and not taken stays unchanged
      if (held_valid && !(pc_tvalid && ({pc_tlast, pc_tdata} == held_beat))) begin
        $display("ERROR cycle %0d: pc beat changed before it was taken", cycle);
        errors++;
      end
      held_valid <= pc_tvalid && !pc_tready;
      held_beat <= {pc_tlast, pc_tdata};

      if (pc_tvalid && pc_tready) begin
        if (out_index >= int'(counts[2])) begin
          $display("ERROR cycle %0d: beat %0d beyond the %0d expected", cycle, out_index, counts[2]);
          errors++;
        end else if ({pc_tlast, pc_tdata} != expected[out_index][96:0]) begin
          $display("ERROR cycle %0d: beat %0d is %025x, expected %025x", cycle, out_index,
                   {pc_tlast, pc_tdata}, expected[out_index][96:0]);
          errors++;
        end
        // Below three lanes a back-to-back group outruns the array and its
        // points queue in the buffer, so only single points are timed there.
        timed = (ROW_LANES == 3) || (pc_tlast && ((out_index == 0) || expected[out_index-1][96]));
        if (timed) begin
          timed_points++;
          accept_to_read = max(accept_to_read, read_cycle[out_index] - accept_cycle[out_index]);
          accept_to_beat = max(accept_to_beat, cycle - accept_cycle[out_index]);
        end
        read_to_beat = max(read_to_beat, cycle - read_cycle[out_index]);

        // Read to beat of every point. A point whose wait included an edge
        // with pc_tready low is left out, since the bound holds only while
        // the sink takes every beat.
        if (out_index < EXPECT_MAX) begin
          if (read_cycle[out_index] < 0) begin
            $display("ERROR cycle %0d: beat of point %0d, which was never read from the buffer", cycle, out_index);
            errors++;
          end else if (ready_low_cycle <= read_cycle[out_index]) begin
            read_timed++;
            read_to_beat_worst = max(read_to_beat_worst, cycle - read_cycle[out_index]);
            if (cycle - read_cycle[out_index] > 8) begin
              $display("ERROR cycle %0d: point %0d took %0d cycles from its buffer read to its output beat, above 8",
                       cycle, out_index, cycle - read_cycle[out_index]);
              errors++;
            end
          end
        end
        if (pc_tlast) begin
          groups_seen = groups_seen + 1;
        end
        if (out_index == second_group_first) begin
          second_group_cycle = cycle;
        end
        last_beat_cycle = cycle;
        out_index <= out_index + 1;
      end

      if (!pc_tready) begin
        ready_low_cycle = cycle;
      end

      // rate run: output held back until the point stream stalls
      if (rate_run && hold_ready && !pt_tready && (beat_index > 0)) begin
        hold_ready = 1'b0;
      end
      pc_tready <= rate_run ? !hold_ready : chance(ready_percent);
    end
  end

  initial begin
    int timeout;

    if (!$value$plusargs("folder=%s", folder)) folder = "build/array/vectors/basic";
    if (!$value$plusargs("valid=%d", valid_percent)) valid_percent = 100;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("search=%d", search_delay)) search_delay = 0;
    if (!$value$plusargs("matrix=%d", matrix_delay)) matrix_delay = 0;
    rate_run = $test$plusargs("rate");
    latency_run = $test$plusargs("latency");

    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/matrices.hex"}, matrices);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/counts.hex"}, counts);

    // missing vectors must not pass
    if ($isunknown(counts[0]) || (counts[0] == 0)) begin
      $display("FAIL point_path ROW_LANES=%0d no vectors in %s", ROW_LANES, folder);
      $finish;
    end

    foreach (read_cycle[p]) read_cycle[p] = -1;
    foreach (point_at[a]) point_at[a] = -1;

    // points of open groups in stream order
    begin
      int points;
      bit open;
      points = 0;
      open = 1'b0;
      for (int b = 0; b < int'(counts[0]); b++) begin
        point_of_beat[b] = -1;
        if (beats[b][64]) begin
          open = !beats[b][65];
        end else if (open) begin
          point_of_beat[b] = points;
          points++;
          if (beats[b][65]) open = 1'b0;
        end
      end
    end

    while ((second_group_first < EXPECT_MAX - 1) && !expected[second_group_first][96]) second_group_first++;
    second_group_first++;

    pt_tvalid = 1'b0;
    pt_tdata = '0;
    pt_tuser = 1'b0;
    pt_tlast = 1'b0;
    hdr_take = 1'b0;
    mx_valid = 1'b0;
    mx_rot = '0;
    mx_trans = '0;
    mx_status = '0;
    pc_tready = 1'b0;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    timeout = 200 * int'(counts[0]) + 20000;
    while ((out_index < int'(counts[2]) || beat_index < int'(counts[0])) && (cycle < timeout)) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);

    if (out_index != int'(counts[2])) begin
      $display("ERROR: %0d of %0d beats received", out_index, counts[2]);
      errors++;
    end
    if (dropped != int'(counts[3])) begin
      $display("ERROR: %0d points dropped, expected %0d", dropped, counts[3]);
      errors++;
    end
    if (groups_seen != int'(counts[4])) begin
      $display("ERROR: %0d groups ended by pc_tlast, expected %0d", groups_seen, counts[4]);
      errors++;
    end
    $display("FIGURE read_to_beat_max %0d ROW_LANES=%0d over %0d of %0d points",
             read_to_beat_worst, ROW_LANES, read_timed, out_index);
    // with pc_tready held high no point may be left out
    if ((ready_percent == 100) && !rate_run && (read_timed != out_index)) begin
      $display("ERROR: %0d of %0d points timed from read to beat with pc_tready held high", read_timed, out_index);
      errors++;
    end
    if (latency_run) begin
      $display("latency acceptance_to_read %0d read_to_beat %0d acceptance_to_beat %0d over %0d points",
               accept_to_read, read_to_beat, accept_to_beat, timed_points);
      if ((accept_to_read > 3) || (read_to_beat > 8) || (accept_to_beat > 11)) begin
        $display("ERROR: latency above 3, 8 or 11 cycles");
        errors++;
      end
    end
    if (rate_run) begin
      int bound;
      bound = (int'(counts[2]) - second_group_first) * 3 / ROW_LANES;
      $display("rate point_cycles %0d point_bound %0d", last_beat_cycle - second_group_cycle + 1, bound);
      if (last_beat_cycle - second_group_cycle + 1 > bound) begin
        $display("ERROR: point_cycles above point_bound");
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS point_path ROW_LANES=%0d %0d beats, %0d dropped", ROW_LANES, out_index, dropped);
    end else begin
      $display("FAIL point_path ROW_LANES=%0d %0d errors", ROW_LANES, errors);
    end
    $finish;
  end

endmodule
