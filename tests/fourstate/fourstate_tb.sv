// Four-state reset check: no control output of tridacna_dsk is unknown once
// both resets have been released, with every input idle and known.
`timescale 1ns / 1ps
module fourstate_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;
  logic pt_tready;
  logic imu_ready;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic pc_tvalid;
  logic [95:0] pc_tdata;
  logic pc_tlast;
  logic [7:0] scan_out;
  int failures = 0;

  always #3.5715 core_clk = !core_clk;
  always #20.0 ring_clk = !ring_clk;

  tridacna_dsk dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pt_tvalid      (1'b0),
    .pt_tready      (pt_tready),
    .pt_tdata       (64'd0),
    .pt_tuser       (1'b0),
    .pt_tlast       (1'b0),
    .imu_valid      (1'b0),
    .imu_ready      (imu_ready),
    .imu_data       (128'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pc_tvalid      (pc_tvalid),
    .pc_tready      (1'b1),
    .pc_tdata       (pc_tdata),
    .pc_tlast       (pc_tlast),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // control outputs sampled on every core edge after the release
  logic checking = 1'b0;

  always @(negedge core_clk) begin
    if (checking && ($isunknown(pt_tready) || $isunknown(imu_ready) || $isunknown(pc_tvalid)
                     || $isunknown(ring_out_valid) || $isunknown(scan_out))) begin
      failures++;
      if (failures <= 5)
        $display("[%0t] unknown control output: pt_tready %b imu_ready %b pc_tvalid %b ring_out_valid %b",
                 $time, pt_tready, imu_ready, pc_tvalid, ring_out_valid);
    end
  end

  // resets fall from unknown at time 0, before any clock edge
  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #400;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    // both synchronizers release within three of their own cycles
    #200;
    checking = 1'b1;
    #20000;
    if (failures == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL: %0d samples with an unknown control output", failures);
    $finish;
  end

endmodule
