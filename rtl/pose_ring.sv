// Pose ring: the last 512 poses in an even and an odd bank of three SRAMs each.
// Pose k lives at address k >> 1 of the bank given by k[0], so a bracket (k, k+1)
// reads in one cycle. A pose write takes one cycle on its bank and wins over any
// read, and once the ring is full it waits while the oldest pose is still in use.
module pose_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // pose write from the integrator
  input  logic         pw_valid,
  output logic         pw_ready,        // pulses in the cycle the pose becomes visible
  input  logic         pw_rebase,
  input  logic [63:0]  pw_quat,
  input  logic [63:0]  pw_trans,
  input  logic [47:0]  pw_stamp,

  // stamp refill for the search
  input  logic         sr_req,
  input  logic [7:0]   sr_addr,
  output logic         sr_grant,
  output logic [47:0]  sr_even_data,    // second cycle after sr_grant, held until the next grant
  output logic [47:0]  sr_odd_data,     // second cycle after sr_grant, held until the next grant
  input  logic         use_valid,
  input  logic [8:0]   use_index,

  // ring state
  output logic [9:0]   pose_count,
  output logic [8:0]   pose_oldest,
  output logic [8:0]   pose_newest,
  output logic         pose_new,
  output logic [8:0]   pose_new_index,
  output logic [47:0]  pose_new_word,
  output logic         pose_rebase,

  // bracket read for the transform
  input  logic         tq_req,          // rises by the cycle after br_ready, held until tq_grant
  input  logic [8:0]   tq_lo_index,
  input  logic [8:0]   tq_hi_index,
  output logic         tq_grant,
  output logic [63:0]  tq_lo_quat,      // second cycle after tq_grant, held until the next grant
  output logic [63:0]  tq_lo_trans,
  output logic [63:0]  tq_hi_quat,
  output logic [63:0]  tq_hi_trans
);

  logic [8:0]  write_pointer;
  logic        full;
  logic [8:0]  use_distance;
  logic        use_near;
  logic        read_near;
  logic        hold_write;
  logic        write;
  logic        write_even;
  logic        write_odd;

  logic [8:0]  even_pose;
  logic [8:0]  odd_pose;
  logic [8:0]  even_distance;
  logic [8:0]  odd_distance;
  logic        stamp_even_read;
  logic        stamp_odd_read;

  logic        transform_even_read;
  logic        transform_odd_read;
  logic [7:0]  transform_even_address;
  logic [7:0]  transform_odd_address;
  logic        lo_odd_granted;
  logic        hi_odd_granted;
  logic        lo_odd;
  logic        hi_odd;

  logic        stamp_even_read_late;
  logic        stamp_odd_read_late;
  logic        transform_even_read_late;
  logic        transform_odd_read_late;

  logic [7:0]  quat_even_address;
  logic [7:0]  quat_odd_address;
  logic [7:0]  stamp_even_address;
  logic [7:0]  stamp_odd_address;
  logic [63:0] quat_even_rdata;
  logic [63:0] quat_odd_rdata;
  logic [63:0] trans_even_rdata;
  logic [63:0] trans_odd_rdata;
  logic [47:0] stamp_even_rdata;
  logic [47:0] stamp_odd_rdata;

  logic [63:0] quat_even_q;
  logic [63:0] quat_odd_q;
  logic [63:0] trans_even_q;
  logic [63:0] trans_odd_q;

  logic        word_clk;
  logic        stamp_even_clk;
  logic        stamp_odd_clk;
  logic        transform_even_clk;
  logic        transform_odd_clk;

  // Overwrite protection
  // A full ring drops pose o with the next write. We also hold the write while
  // the search sits at o + 1, because it may step down to o in the same cycle
  // and only learns of the drop one cycle later.
  assign full = (pose_count == 10'd512);
  assign use_distance = use_index - pose_oldest;
  assign use_near = use_valid && (use_distance < 9'd2);
  assign read_near = tq_req && (tq_lo_index == pose_oldest);
  assign hold_write = full && (use_near || read_near);

  // Write arbitration
  // pw_ready answers one cycle after the write, so no write follows it directly.
  assign write = pw_valid && !pw_ready && !hold_write;
  assign write_even = write && !write_pointer[0];
  assign write_odd = write && write_pointer[0];
  assign sr_grant = sr_req && !write;
  assign tq_grant = tq_req && !write;

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      pose_count <= 10'd0;
      pose_oldest <= 9'd0;
      pose_newest <= 9'd511;
      pw_ready <= 1'b0;
      pose_new <= 1'b0;
      pose_rebase <= 1'b0;
    end else begin
      pw_ready <= write;
      pose_new <= write;
      pose_rebase <= write && pw_rebase;
      if (write) begin
        write_pointer <= write_pointer + 9'd1;
        pose_newest <= write_pointer;
        if (pw_rebase) begin
          pose_count <= 10'd1;
          pose_oldest <= write_pointer;
        end else if (full) begin
          pose_oldest <= pose_oldest + 9'd1;
        end else begin
          pose_count <= pose_count + 10'd1;
        end
      end
    end
  end

  assign pose_new_index = pose_newest;

  // Stamp of the new pose
  clock_gate gate_word (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    pose_new_word <= pw_stamp;
  end

  // Refill reads
  // A pose at or beyond the write pointer is never read, so each stamp bank
  // reads only when its pose of the pair is retained.
  assign even_pose = {sr_addr, 1'b0};
  assign odd_pose = {sr_addr, 1'b1};
  assign even_distance = even_pose - pose_oldest;
  assign odd_distance = odd_pose - pose_oldest;
  assign stamp_even_read = sr_grant && ({1'b0, even_distance} < pose_count);
  assign stamp_odd_read = sr_grant && ({1'b0, odd_distance} < pose_count);

  // Transform reads
  assign transform_even_read = tq_grant && (!tq_lo_index[0] || !tq_hi_index[0]);
  assign transform_odd_read = tq_grant && (tq_lo_index[0] || tq_hi_index[0]);
  assign transform_even_address = tq_lo_index[0] ? tq_hi_index[8:1] : tq_lo_index[8:1];
  assign transform_odd_address = tq_lo_index[0] ? tq_lo_index[8:1] : tq_hi_index[8:1];

  // SRAM addresses
  assign quat_even_address = write ? write_pointer[8:1] : transform_even_address;
  assign quat_odd_address = write ? write_pointer[8:1] : transform_odd_address;
  assign stamp_even_address = write ? write_pointer[8:1] : sr_addr;
  assign stamp_odd_address = write ? write_pointer[8:1] : sr_addr;

  // Even bank
  sram_1p_256x64 quat_even (
    .clk   (clk),
    .en    (write_even || transform_even_read),
    .we    (write_even),
    .addr  (quat_even_address),
    .wdata (pw_quat),
    .rdata (quat_even_rdata)
  );

  sram_1p_256x64 trans_even (
    .clk   (clk),
    .en    (write_even || transform_even_read),
    .we    (write_even),
    .addr  (quat_even_address),
    .wdata (pw_trans),
    .rdata (trans_even_rdata)
  );

  sram_1p_256x48 stamp_even (
    .clk   (clk),
    .en    (write_even || stamp_even_read),
    .we    (write_even),
    .addr  (stamp_even_address),
    .wdata (pw_stamp),
    .rdata (stamp_even_rdata)
  );

  // Odd bank
  sram_1p_256x64 quat_odd (
    .clk   (clk),
    .en    (write_odd || transform_odd_read),
    .we    (write_odd),
    .addr  (quat_odd_address),
    .wdata (pw_quat),
    .rdata (quat_odd_rdata)
  );

  sram_1p_256x64 trans_odd (
    .clk   (clk),
    .en    (write_odd || transform_odd_read),
    .we    (write_odd),
    .addr  (quat_odd_address),
    .wdata (pw_trans),
    .rdata (trans_odd_rdata)
  );

  sram_1p_256x48 stamp_odd (
    .clk   (clk),
    .en    (write_odd || stamp_odd_read),
    .we    (write_odd),
    .addr  (stamp_odd_address),
    .wdata (pw_stamp),
    .rdata (stamp_odd_rdata)
  );

  // Read strobes one cycle on, when the macro outputs are valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_even_read_late <= 1'b0;
      stamp_odd_read_late <= 1'b0;
      transform_even_read_late <= 1'b0;
      transform_odd_read_late <= 1'b0;
      lo_odd_granted <= 1'b0;
      hi_odd_granted <= 1'b0;
      lo_odd <= 1'b0;
      hi_odd <= 1'b0;
    end else begin
      stamp_even_read_late <= stamp_even_read;
      stamp_odd_read_late <= stamp_odd_read;
      transform_even_read_late <= transform_even_read;
      transform_odd_read_late <= transform_odd_read;
      if (tq_grant) begin
        lo_odd_granted <= tq_lo_index[0];
        hi_odd_granted <= tq_hi_index[0];
      end
      if (transform_even_read_late || transform_odd_read_late) begin
        lo_odd <= lo_odd_granted;
        hi_odd <= hi_odd_granted;
      end
    end
  end

  // Capture flops at the macros
  clock_gate gate_stamp_even (
    .clk         (clk),
    .enable      (stamp_even_read_late),
    .test_enable (test_enable),
    .gclk        (stamp_even_clk)
  );

  clock_gate gate_stamp_odd (
    .clk         (clk),
    .enable      (stamp_odd_read_late),
    .test_enable (test_enable),
    .gclk        (stamp_odd_clk)
  );

  clock_gate gate_transform_even (
    .clk         (clk),
    .enable      (transform_even_read_late),
    .test_enable (test_enable),
    .gclk        (transform_even_clk)
  );

  clock_gate gate_transform_odd (
    .clk         (clk),
    .enable      (transform_odd_read_late),
    .test_enable (test_enable),
    .gclk        (transform_odd_clk)
  );

  always_ff @(posedge stamp_even_clk) begin
    sr_even_data <= stamp_even_rdata;
  end

  always_ff @(posedge stamp_odd_clk) begin
    sr_odd_data <= stamp_odd_rdata;
  end

  always_ff @(posedge transform_even_clk) begin
    quat_even_q <= quat_even_rdata;
    trans_even_q <= trans_even_rdata;
  end

  always_ff @(posedge transform_odd_clk) begin
    quat_odd_q <= quat_odd_rdata;
    trans_odd_q <= trans_odd_rdata;
  end

  // Bank to bracket order
  assign tq_lo_quat = lo_odd ? quat_odd_q : quat_even_q;
  assign tq_lo_trans = lo_odd ? trans_odd_q : trans_even_q;
  assign tq_hi_quat = hi_odd ? quat_odd_q : quat_even_q;
  assign tq_hi_trans = hi_odd ? trans_odd_q : trans_even_q;

  // Invariants
  assert property (@(posedge clk) disable iff (!rst_n) pose_count <= 10'd512)
    else $error("pose count above 512");
  assert property (@(posedge clk) disable iff (!rst_n) !(write && full && read_near))
    else $error("write dropped a pose awaiting its transform read");

endmodule
