// Rotation array: reads points of the current group from the point buffer and
// turns each into a world point with the group's matrix and translation.
// Matrices arrive one per non-skipped group into two slots, and every read
// carries the slot of its group as a tag, so the next group starts in the
// cycle after the last read of the previous one. The ROW_LANES lanes share
// the three rows of a point; a read is issued only while the lanes are free
// on its cycles and the egress has room for every beat still in flight.
module rotation_array #(
  parameter int ROW_LANES = tridacna_pkg::ROW_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  output logic         buf_rd_en,
  output logic [7:0]   buf_rd_addr,
  input  logic [63:0]  buf_rd_data,
  input  logic [8:0]   buf_wr_ptr,
  output logic [8:0]   buf_rd_ptr,

  input  logic         grp_valid,
  input  logic         grp_skipped,
  input  logic         grp_closed,
  input  logic         grp_empty,
  input  logic [7:0]   grp_last_addr,
  output logic         grp_done,

  input  logic         mx_valid,
  output logic         mx_ready,
  input  logic [143:0] mx_rot,
  input  logic [62:0]  mx_trans,
  input  logic [3:0]   mx_status,

  output logic         ob_valid,
  output logic [95:0]  ob_data,
  output logic         ob_last,
  input  logic         eg_space
);

  // Read, capture, transport, products, sum and round, plus one cycle for
  // each row that a lane computes after its first. The round stage drives
  // ob_data, and the egress output register takes the beat.
  localparam int FINAL = 8 - ROW_LANES;
  localparam int LANE_ROWS = 4 - ROW_LANES;

  // reads in flight, position k holds the read issued k cycles ago
  logic [FINAL:1] flight_valid;
  logic [FINAL:1] flight_slot;
  logic [FINAL:1] flight_last;

  // group and read control
  logic [8:0] read_ptr;
  logic       group_slot;
  logic       take_slot;
  logic [1:0] slot_full;
  logic [1:0] slot_unread;
  logic [3:0] slot_status [2];

  logic [8:0] buffered;
  logic       group_live;
  logic       group_empty;
  logic       matrix_ready;
  logic       point_ready;
  logic       at_last;
  logic       lanes_free;
  logic       issue;
  logic       discard;
  logic       take;
  logic       release_slot;

  assign buffered = buf_wr_ptr - read_ptr;
  assign group_live = grp_valid && !grp_skipped;
  assign group_empty = grp_closed && grp_empty;
  assign matrix_ready = slot_unread[group_slot];
  // A group emptied by pt_tlast on its header never gets a last address, so
  // at_last is used only together with issue, to keep that unwritten value
  // out of ob_last.
  assign at_last = grp_closed && (read_ptr[7:0] == grp_last_addr);

  // An open group keeps its newest point back, because only the next beat
  // tells whether that point is the group's last.
  assign point_ready = grp_closed ? (buffered != 9'd0) : (buffered > 9'd1);

  // lane occupancy by reads of the last two cycles
  if (ROW_LANES == 3) begin : g_free_three
    assign lanes_free = 1'b1;
  end else if (ROW_LANES == 2) begin : g_free_two
    // A phase-0 read uses both lanes in its first cycle and lane 0 in its
    // second; a phase-1 read, one cycle later, uses lane 1 and then both.
    logic           read_phase;
    logic [FINAL:1] flight_phase;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flight_phase <= '0;
      end else begin
        flight_phase <= {flight_phase[FINAL-1:1], read_phase};
      end
    end

    assign lanes_free = !(flight_valid[1] && flight_phase[1]);
    assign read_phase = flight_valid[1];
  end else begin : g_free_one
    assign lanes_free = !flight_valid[1] && !flight_valid[2];
  end

  assign issue = group_live && !group_empty && matrix_ready && point_ready && lanes_free && eg_space;
  assign discard = group_live && group_empty && matrix_ready;
  assign grp_done = (grp_valid && grp_skipped) || discard || (issue && at_last);

  assign buf_rd_en = issue;
  assign buf_rd_addr = read_ptr[7:0];
  assign buf_rd_ptr = read_ptr;

  assign take = mx_valid && mx_ready;
  assign mx_ready = !slot_full[take_slot];
  assign release_slot = flight_valid[FINAL] && flight_last[FINAL];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= 9'd0;
      group_slot <= 1'b0;
      take_slot <= 1'b0;
      slot_full <= 2'b00;
      slot_unread <= 2'b00;
      slot_status[0] <= 4'd0;
      slot_status[1] <= 4'd0;
    end else begin
      if (issue) begin
        read_ptr <= read_ptr + 9'd1;
      end
      if (discard || (issue && at_last)) begin
        group_slot <= !group_slot;
      end
      if (take) begin
        take_slot <= !take_slot;
        slot_status[take_slot] <= mx_status;
      end
      // A slot is unread until its group's last read, and full until its
      // last beat has left the lanes.
      for (int s = 0; s < 2; s++) begin
        if (take && (take_slot == 1'(s))) begin
          slot_unread[s] <= 1'b1;
        end else if ((discard || (issue && at_last)) && (group_slot == 1'(s))) begin
          slot_unread[s] <= 1'b0;
        end
        if (take && (take_slot == 1'(s))) begin
          slot_full[s] <= 1'b1;
        end else if ((release_slot && (flight_slot[FINAL] == 1'(s))) || (discard && (group_slot == 1'(s)))) begin
          slot_full[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_slot <= '0;
      flight_last <= '0;
    end else begin
      flight_valid <= {flight_valid[FINAL-1:1], issue};
      flight_slot <= {flight_slot[FINAL-1:1], group_slot};
      flight_last <= {flight_last[FINAL-1:1], issue && at_last};
    end
  end

  // capture flops at the macro
  logic        capture_clk;
  logic [63:0] capture;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (flight_valid[1]),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= buf_rd_data;
  end

  // lane tasks for the next cycle
  logic [ROW_LANES-1:0]      task_valid;
  logic [ROW_LANES-1:0]      task_slot;
  logic [ROW_LANES-1:0][1:0] task_row;
  logic [ROW_LANES-1:0]      point_load;
  logic [ROW_LANES-1:0][24:0] row_value;

  if (ROW_LANES == 3) begin : g_tasks_three
    for (genvar l = 0; l < 3; l++) begin : g_lane
      assign task_valid[l] = flight_valid[2];
      assign task_slot[l] = flight_slot[2];
      assign task_row[l] = 2'd0;
      assign point_load[l] = flight_valid[2];
    end
  end else if (ROW_LANES == 2) begin : g_tasks_two
    // Lane 0 holds rows 0 and 1, lane 1 rows 2 and 1. The tasks are
    // registered from the reads one position earlier, so that the lanes'
    // slot and row selects start at a flop.
    logic first_phase0;
    logic second_phase0;
    logic second_phase1;

    assign first_phase0 = flight_valid[1] && !g_free_two.flight_phase[1];
    assign second_phase0 = flight_valid[2] && !g_free_two.flight_phase[2];
    assign second_phase1 = flight_valid[2] && g_free_two.flight_phase[2];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        task_valid <= '0;
        task_slot <= '0;
        task_row <= '0;
        point_load <= '0;
      end else begin
        task_valid[0] <= first_phase0 || flight_valid[2];
        task_slot[0] <= first_phase0 ? flight_slot[1] : flight_slot[2];
        task_row[0] <= second_phase0 ? 2'd1 : 2'd0;
        point_load[0] <= first_phase0 || second_phase1;
        task_valid[1] <= flight_valid[1] || second_phase1;
        task_slot[1] <= flight_valid[1] ? flight_slot[1] : flight_slot[2];
        task_row[1] <= flight_valid[1] ? 2'd0 : 2'd1;
        point_load[1] <= flight_valid[1];
      end
    end
  end else begin : g_tasks_one
    // rows 0, 1 and 2 in turn, registered like the two-lane tasks
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        task_valid <= '0;
        task_slot <= '0;
        task_row <= '0;
        point_load <= '0;
      end else begin
        task_valid[0] <= flight_valid[1] || flight_valid[2] || flight_valid[3];
        task_slot[0] <= flight_valid[1] ? flight_slot[1] : (flight_valid[2] ? flight_slot[2] : flight_slot[3]);
        task_row[0] <= flight_valid[1] ? 2'd0 : (flight_valid[2] ? 2'd1 : 2'd2);
        point_load[0] <= flight_valid[1];
      end
    end
  end

  // lanes
  for (genvar l = 0; l < ROW_LANES; l++) begin : g_lane
    logic [LANE_ROWS*48-1:0] matrix_rows;
    logic [LANE_ROWS*21-1:0] matrix_trans;

    for (genvar h = 0; h < LANE_ROWS; h++) begin : g_held
      // matrix row at index h of lane l
      localparam int ROW = (ROW_LANES == 3) ? l : ((ROW_LANES == 2) ? ((h == 1) ? 1 : 2 * l) : h);
      assign matrix_rows[48*h +: 48] = mx_rot[48*ROW +: 48];
      assign matrix_trans[21*h +: 21] = mx_trans[21*ROW +: 21];
    end

    booth_lane #(
      .ROWS (LANE_ROWS)
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .matrix_load  (take),
      .matrix_slot  (take_slot),
      .matrix_rows  (matrix_rows),
      .matrix_trans (matrix_trans),
      .task_valid   (task_valid[l]),
      .task_slot    (task_slot[l]),
      .task_row     (task_row[l]),
      .point_load   (point_load[l]),
      .point        (capture[47:0]),
      .row_value    (row_value[l])
    );
  end

  // output beat, rows that finish early wait in field registers
  logic [2:0][24:0] world;
  logic [15:0]      beat_intensity;

  if (ROW_LANES == 3) begin : g_fields_three
    assign world = {row_value[2], row_value[1], row_value[0]};
  end else if (ROW_LANES == 2) begin : g_fields_two
    logic        late_phase1;
    logic        row0_clk;
    logic        row2_clk;
    logic [24:0] row0_early;
    logic [24:0] row2_early;

    assign late_phase1 = flight_valid[6] && g_free_two.flight_phase[6];

    clock_gate u_row0_gate (
      .clk         (clk),
      .enable      (flight_valid[5] && !g_free_two.flight_phase[5]),
      .test_enable (test_enable),
      .gclk        (row0_clk)
    );

    clock_gate u_row2_gate (
      .clk         (clk),
      .enable      (flight_valid[5]),
      .test_enable (test_enable),
      .gclk        (row2_clk)
    );

    always_ff @(posedge row0_clk) begin
      row0_early <= row_value[0];
    end

    always_ff @(posedge row2_clk) begin
      row2_early <= row_value[1];
    end

    assign world[0] = late_phase1 ? row_value[0] : row0_early;
    assign world[1] = late_phase1 ? row_value[1] : row_value[0];
    assign world[2] = row2_early;
  end else begin : g_fields_one
    logic        row0_clk;
    logic        row1_clk;
    logic [24:0] row0_early;
    logic [24:0] row1_early;

    clock_gate u_row0_gate (
      .clk         (clk),
      .enable      (flight_valid[5]),
      .test_enable (test_enable),
      .gclk        (row0_clk)
    );

    clock_gate u_row1_gate (
      .clk         (clk),
      .enable      (flight_valid[6]),
      .test_enable (test_enable),
      .gclk        (row1_clk)
    );

    always_ff @(posedge row0_clk) begin
      row0_early <= row_value[0];
    end

    always_ff @(posedge row1_clk) begin
      row1_early <= row_value[0];
    end

    assign world = {row_value[0], row1_early, row0_early};
  end

  // intensity to the output stage
  if (ROW_LANES == 1) begin : g_intensity_hold
    // capture keeps the point until the next read, three cycles later
    logic intensity_clk;

    clock_gate u_intensity_gate (
      .clk         (clk),
      .enable      (flight_valid[4]),
      .test_enable (test_enable),
      .gclk        (intensity_clk)
    );

    always_ff @(posedge intensity_clk) begin
      beat_intensity <= capture[63:48];
    end
  end else begin : g_intensity_chain
    logic [15:0] intensity [3:FINAL];

    always_ff @(posedge clk) begin
      if (flight_valid[2]) begin
        intensity[3] <= capture[63:48];
      end
      for (int k = 4; k <= FINAL; k++) begin
        if (flight_valid[k-1]) begin
          intensity[k] <= intensity[k-1];
        end
      end
    end

    assign beat_intensity = intensity[FINAL];
  end

  // saturation to 24 bits
  logic [2:0][23:0] world_field;
  logic [2:0]       world_saturated;

  for (genvar i = 0; i < 3; i++) begin : g_saturate
    assign world_saturated[i] = world[i][24] != world[i][23];
    assign world_field[i] = world_saturated[i] ? {world[i][24], {23{!world[i][24]}}} : world[i][23:0];
  end

  assign ob_valid = flight_valid[FINAL];
  assign ob_last = flight_last[FINAL];
  assign ob_data = {3'd0, |world_saturated, slot_status[flight_slot[FINAL]], beat_intensity,
                    world_field[2], world_field[1], world_field[0]};

  // A beat is on ob FINAL cycles after its read and in the egress output
  // register one cycle later, so the history stops at 7 to hold the bound
  // of 8 cycles from read to output beat.
  logic [7:1] read_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_history <= '0;
    end else begin
      read_history <= {read_history[6:1], issue};
      read_to_beat: assert (ob_valid == read_history[FINAL])
        else $error("beat not %0d cycles after its read", FINAL);
      slot_overflow: assert (!(take && slot_full[take_slot]))
        else $error("matrix taken into a full slot");
      slot_underflow: assert (!(release_slot && !slot_full[flight_slot[FINAL]]))
        else $error("empty matrix slot released");
      buffer_underflow: assert (!(issue && (buffered == 9'd0)))
        else $error("read of an unwritten buffer entry");
    end
  end

endmodule
