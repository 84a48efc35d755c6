// Tridacna-DSK inertial ego-motion deskew engine.
// IMU samples are integrated into a ring of poses, each firing group's
// timestamp is bracketed by two poses, and the interpolated rotation and
// translation are applied to every point of the group.
module tridacna_dsk (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         pt_tvalid,
  output logic         pt_tready,
  input  logic [63:0]  pt_tdata,
  input  logic         pt_tuser,
  input  logic         pt_tlast,

  input  logic         imu_valid,
  output logic         imu_ready,
  input  logic [127:0] imu_data,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  output logic         pc_tvalid,
  input  logic         pc_tready,
  output logic [95:0]  pc_tdata,
  output logic         pc_tlast,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // reset synchronizers
  logic core_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_reset_n)
  );

  // point buffer
  logic         buf_wr_en;
  logic [7:0]   buf_wr_addr;
  logic [63:0]  buf_wr_data;
  logic [8:0]   buf_wr_ptr;
  logic [8:0]   buf_rd_ptr;
  logic         buf_rd_en;
  logic [7:0]   buf_rd_addr;
  logic [63:0]  buf_rd_data;

  // header FIFO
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

  // pose write
  logic         pw_valid;
  logic         pw_ready;
  logic         pw_rebase;
  logic [63:0]  pw_quat;
  logic [63:0]  pw_trans;
  logic [47:0]  pw_stamp;

  // search refill and pose state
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

  // bracket
  logic         br_valid;
  logic         br_ready;
  logic [8:0]   br_lo_index;
  logic [8:0]   br_hi_index;
  logic [15:0]  br_alpha;
  logic [3:0]   br_status;
  logic         br_identity;

  // transform read
  logic         tq_req;
  logic [8:0]   tq_lo_index;
  logic [8:0]   tq_hi_index;
  logic         tq_grant;
  logic [63:0]  tq_lo_quat;
  logic [63:0]  tq_lo_trans;
  logic [63:0]  tq_hi_quat;
  logic [63:0]  tq_hi_trans;

  // matrix
  logic         mx_valid;
  logic         mx_ready;
  logic [143:0] mx_rot;
  logic [62:0]  mx_trans;
  logic [3:0]   mx_status;

  // output beats
  logic         ob_valid;
  logic [95:0]  ob_data;
  logic         ob_last;
  logic         eg_space;

  // configuration and counters
  logic [47:0]  cfg_gyro_bias;
  logic [47:0]  cfg_accel_bias;
  logic [47:0]  cfg_gravity;
  logic [23:0]  cfg_timeout;
  logic         between_samples;
  logic         cnt_points_dropped;
  logic         cnt_samples_dropped;
  logic         cnt_imu_gaps;
  logic         cnt_groups_clamped;
  logic         cnt_groups_extrapolated;
  logic         cnt_time_rebases;

  point_ingress u_point_ingress (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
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
    .clk         (core_clk),
    .buf_wr_en   (buf_wr_en),
    .buf_wr_addr (buf_wr_addr),
    .buf_wr_data (buf_wr_data),
    .buf_rd_en   (buf_rd_en),
    .buf_rd_addr (buf_rd_addr),
    .buf_rd_data (buf_rd_data)
  );

  strapdown_integrator u_integrator (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_enable         (scan_en),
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

  pose_ring u_pose_ring (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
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
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .test_enable             (scan_en),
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

  transform_generator u_transform (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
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

  rotation_array #(
    .ROW_LANES (tridacna_pkg::ROW_LANES)
  ) u_rotation_array (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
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

  cloud_egress u_cloud_egress (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .test_enable (scan_en),
    .ob_valid  (ob_valid),
    .ob_data   (ob_data),
    .ob_last   (ob_last),
    .eg_space  (eg_space),
    .pc_tvalid (pc_tvalid),
    .pc_tready (pc_tready),
    .pc_tdata  (pc_tdata),
    .pc_tlast  (pc_tlast)
  );

  register_ring u_register_ring (
    .ring_clk                (ring_clk),
    .ring_rst_n              (ring_reset_n),
    .core_clk                (core_clk),
    .core_rst_n              (core_reset_n),
    .test_enable             (scan_en),
    .ring_in_valid           (ring_in_valid),
    .ring_in_data            (ring_in_data),
    .ring_out_valid          (ring_out_valid),
    .ring_out_data           (ring_out_data),
    .cfg_gyro_bias           (cfg_gyro_bias),
    .cfg_accel_bias          (cfg_accel_bias),
    .cfg_gravity             (cfg_gravity),
    .cfg_timeout             (cfg_timeout),
    .between_samples         (between_samples),
    .cnt_points_dropped      (cnt_points_dropped),
    .cnt_samples_dropped     (cnt_samples_dropped),
    .cnt_imu_gaps            (cnt_imu_gaps),
    .cnt_groups_clamped      (cnt_groups_clamped),
    .cnt_groups_extrapolated (cnt_groups_extrapolated),
    .cnt_time_rebases        (cnt_time_rebases)
  );

endmodule
