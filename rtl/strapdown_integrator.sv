// Strapdown integrator: turns each IMU sample into attitude, velocity and
// position updates and writes one pose per accepted sample to the pose ring.
// A fixed step program drives one shared 33 x 17 multiplier, so operands wider
// than 17 bits take two passes. Products are summed in a 67-bit accumulator
// and then rounded, offset and saturated into the state, matrix and pose
// registers. A sample takes about 90 cycles, while the IMU period is at least
// 513 ticks (about 68,000 cycles).
module strapdown_integrator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         imu_valid,
  output logic         imu_ready,
  input  logic [127:0] imu_data,
  input  logic [47:0]  cfg_gyro_bias,
  input  logic [47:0]  cfg_accel_bias,
  input  logic [47:0]  cfg_gravity,
  output logic         between_samples,
  output logic         pw_valid,
  input  logic         pw_ready,
  output logic         pw_rebase,
  output logic [63:0]  pw_quat,
  output logic [63:0]  pw_trans,
  output logic [47:0]  pw_stamp,
  output logic         cnt_samples_dropped,
  output logic         cnt_imu_gaps,
  output logic         cnt_time_rebases
);

  localparam int ACC_WIDTH = 67;
  localparam int WINDOW_WIDTH = 37;
  localparam int SUM_WIDTH = 38;
  localparam logic [31:0] LEAST_INTERVAL = 32'd513;
  localparam logic [31:0] GREATEST_INTERVAL = 32'd8192;
  localparam logic [31:0] ATTITUDE_ONE = 32'h4000_0000;

  // Operand sources
  typedef enum logic [3:0] {
    A_GYRO,
    A_ACCEL,
    A_POSE_QUAT,
    A_ATTITUDE,
    A_MIDPOINT,
    A_THETA,
    A_STEP_SHIFTED,
    A_VELOCITY,
    A_POSITION
  } operand_a_e;

  typedef enum logic [2:0] {
    B_STEP,
    B_POSE_QUAT,
    B_THETA,
    B_MIDPOINT,
    B_SCALE,
    B_MATRIX,
    B_GRAVITY,
    B_ONE
  } operand_b_e;

  // Which 17 bits of operand b go to the multiplier
  typedef enum logic [1:0] {
    PART_WHOLE,
    PART_LOW,
    PART_HIGH
  } part_e;

  typedef enum logic [3:0] {
    T_THETA,
    T_MATRIX,
    T_MIDPOINT,
    T_SCALE,
    T_ATTITUDE,
    T_VELOCITY,
    T_POSITION,
    T_POSE_QUAT,
    T_POSE_TRANS
  } target_e;

  typedef struct packed {
    operand_a_e a;
    logic [3:0] a_index;
    operand_b_e b;
    logic [3:0] b_index;
    part_e      part;
    logic       first;
    logic       rescale;
    logic       last;
    logic       subtract;
    target_e    target;
    logic [3:0] target_index;
  } step_t;

  // Control that travels with a product
  typedef struct packed {
    logic       write;
    logic       first;
    logic       rescale;
    logic       subtract;
    target_e    target;
    logic [3:0] target_index;
  } control_t;

  // Rounding positions of the post stage, one-hot in post_t, first one in
  // the top bits. Tables are flat vectors to suit every simulator.
  localparam int ROUND_POSITIONS = 7;
  localparam logic [6*ROUND_POSITIONS-1:0] ROUND_SHIFT = {6'd33, 6'd31, 6'd30, 6'd29, 6'd17, 6'd15, 6'd11};

  typedef struct packed {
    logic                       write;
    target_e                    target;
    logic [3:0]                 target_index;
    logic [ROUND_POSITIONS-1:0] round;
  } post_t;

  localparam int STEP_WIDTH = $bits(step_t);
  localparam int STEP_COUNT = 90;
  localparam int POSE_STEP = 83;
  localparam int DIVIDE_STEPS = 17;

  // Two terms c1 c2 of each matrix entry R00 to R22, with w x y z = 0 1 2 3
  localparam logic [35:0] MATRIX_LEFT = {
    2'd2, 2'd3,  2'd1, 2'd0,  2'd1, 2'd0,
    2'd1, 2'd0,  2'd1, 2'd3,  2'd2, 2'd0,
    2'd1, 2'd0,  2'd2, 2'd0,  2'd1, 2'd2};
  localparam logic [35:0] MATRIX_RIGHT = {
    2'd2, 2'd3,  2'd2, 2'd3,  2'd3, 2'd2,
    2'd2, 2'd3,  2'd1, 2'd3,  2'd3, 2'd1,
    2'd3, 2'd2,  2'd3, 2'd1,  2'd1, 2'd2};
  localparam logic [17:0] MATRIX_NEGATIVE = {
    2'b11, 2'b01, 2'b00,
    2'b00, 2'b11, 2'b01,
    2'b01, 2'b00, 2'b11};

  // Terms of dw, dx, dy, dz in q x (0, th)
  localparam logic [23:0] DELTA_QUAT = {
    2'd1, 2'd2, 2'd3,  2'd0, 2'd2, 2'd3,  2'd0, 2'd3, 2'd1,  2'd0, 2'd1, 2'd2};
  localparam logic [23:0] DELTA_THETA = {
    2'd0, 2'd1, 2'd2,  2'd0, 2'd2, 2'd1,  2'd1, 2'd0, 2'd2,  2'd2, 2'd1, 2'd0};
  localparam logic [11:0] DELTA_NEGATIVE = {3'b111, 3'b001, 3'b001, 3'b001};

  // Indices come in as int and only their low bits are kept
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic step_t make_step(operand_a_e a, int a_index, operand_b_e b, int b_index, part_e part,
                                      target_e target, int target_index);
    step_t step;
    step = '0;
    step.a = a;
    step.a_index = 4'(a_index);
    step.b = b;
    step.b_index = 4'(b_index);
    step.part = part;
    step.target = target;
    step.target_index = 4'(target_index);
    return step;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic step_t product_step(operand_a_e a, int a_index, operand_b_e b, target_e target, int target_index);
    step_t step;
    step = make_step(a, a_index, b, 0, PART_WHOLE, target, target_index);
    step.first = 1'b1;
    step.last = 1'b1;
    return step;
  endfunction

  // Loads the accumulator and writes nothing
  function automatic step_t bubble();
    step_t step;
    step = make_step(A_GYRO, 0, B_ONE, 0, PART_WHOLE, T_THETA, 0);
    step.first = 1'b1;
    return step;
  endfunction

  // A matrix row goes to the three matrix registers
  function automatic logic [6*STEP_WIDTH-1:0] matrix_row(int row);
    logic [6*STEP_WIDTH-1:0] steps;
    step_t step;
    int term;
    for (int k = 0; k < 3; k++) begin
      for (int t = 0; t < 2; t++) begin
        term = 2 * (3 * row + k) + t;
        step = make_step(A_POSE_QUAT, int'(MATRIX_LEFT[35 - 2 * term -: 2]), B_POSE_QUAT,
                         int'(MATRIX_RIGHT[35 - 2 * term -: 2]), PART_WHOLE, T_MATRIX, 3 * row + k);
        step.first = t == 0;
        step.last = t == 1;
        step.subtract = MATRIX_NEGATIVE[17 - term];
        steps[(2 * k + t) * STEP_WIDTH +: STEP_WIDTH] = step;
      end
    end
    return steps;
  endfunction

  // M ac h - grav 2^15 h of one axis, into its velocity
  function automatic logic [4*STEP_WIDTH-1:0] world_row(int row);
    logic [4*STEP_WIDTH-1:0] steps;
    step_t step;
    for (int k = 0; k < 3; k++) begin
      step = make_step(A_THETA, k, B_MATRIX, k, PART_WHOLE, T_VELOCITY, row);
      step.first = k == 0;
      steps[k * STEP_WIDTH +: STEP_WIDTH] = step;
    end
    step = make_step(A_STEP_SHIFTED, 0, B_GRAVITY, row, PART_WHOLE, T_VELOCITY, row);
    step.last = 1'b1;
    step.subtract = 1'b1;
    steps[3 * STEP_WIDTH +: STEP_WIDTH] = step;
    return steps;
  endfunction

  // The step program, step 0 in the low bits, and one spare all-zero step
  // that is read while the pipeline drains. A result can be an operand four
  // steps after the step that completes it, and a matrix row is written only
  // after the previous row has been read. Two-pass sums take every upper part
  // first, then rescale the accumulator by 2^16 and add the lower parts.
  function automatic logic [(STEP_COUNT+1)*STEP_WIDTH-1:0] build_program();
    logic [(STEP_COUNT+1)*STEP_WIDTH-1:0] steps;
    step_t step;
    int n;
    int term;

    steps = '0;
    n = 0;

    // angle increments th = (g - bg) h
    for (int k = 0; k < 3; k++) begin
      steps[n * STEP_WIDTH +: STEP_WIDTH] = product_step(A_GYRO, k, B_STEP, T_THETA, k);
      n++;
    end

    steps[n * STEP_WIDTH +: 6 * STEP_WIDTH] = matrix_row(0);
    n += 6;

    // first-order quaternion update into the midpoint m
    for (int j = 0; j < 4; j++) begin
      for (int t = 0; t < 6; t++) begin
        term = 3 * j + t % 3;
        step = make_step(A_ATTITUDE, int'(DELTA_QUAT[23 - 2 * term -: 2]), B_THETA,
                         int'(DELTA_THETA[23 - 2 * term -: 2]), (t < 3) ? PART_HIGH : PART_LOW, T_MIDPOINT, j);
        step.first = t == 0;
        step.rescale = t == 3;
        step.last = t == 5;
        step.subtract = DELTA_NEGATIVE[11 - term];
        steps[n * STEP_WIDTH +: STEP_WIDTH] = step;
        n++;
      end
    end

    // velocity increments ac h, into the free theta registers
    for (int k = 0; k < 3; k++) begin
      steps[n * STEP_WIDTH +: STEP_WIDTH] = product_step(A_ACCEL, k, B_STEP, T_THETA, k);
      n++;
    end

    // Newton factor f = 3 - |m|^2
    for (int t = 0; t < 8; t++) begin
      step = make_step(A_MIDPOINT, t % 4, B_MIDPOINT, t % 4, (t < 4) ? PART_HIGH : PART_LOW, T_SCALE, 0);
      step.first = t == 0;
      step.rescale = t == 4;
      step.last = t == 7;
      step.subtract = 1'b1;
      steps[n * STEP_WIDTH +: STEP_WIDTH] = step;
      n++;
    end

    steps[n * STEP_WIDTH +: 4 * STEP_WIDTH] = world_row(0);
    n += 4;
    steps[n * STEP_WIDTH +: 6 * STEP_WIDTH] = matrix_row(1);
    n += 6;

    // normalized attitude m f
    for (int j = 0; j < 4; j++) begin
      step = make_step(A_MIDPOINT, j, B_SCALE, 0, PART_HIGH, T_ATTITUDE, j);
      step.first = 1'b1;
      steps[n * STEP_WIDTH +: STEP_WIDTH] = step;
      n++;
      step = make_step(A_MIDPOINT, j, B_SCALE, 0, PART_LOW, T_ATTITUDE, j);
      step.rescale = 1'b1;
      step.last = 1'b1;
      steps[n * STEP_WIDTH +: STEP_WIDTH] = step;
      n++;
    end

    steps[n * STEP_WIDTH +: 4 * STEP_WIDTH] = world_row(1);
    n += 4;
    steps[n * STEP_WIDTH +: 6 * STEP_WIDTH] = matrix_row(2);
    n += 6;

    // position, as each new velocity is ready; a read comes five steps
    // after the write that it needs, hence the bubbles
    steps[n * STEP_WIDTH +: STEP_WIDTH] = product_step(A_VELOCITY, 0, B_STEP, T_POSITION, 0);
    n++;
    steps[n * STEP_WIDTH +: STEP_WIDTH] = bubble();
    n++;
    steps[n * STEP_WIDTH +: 4 * STEP_WIDTH] = world_row(2);
    n += 4;
    steps[n * STEP_WIDTH +: STEP_WIDTH] = product_step(A_VELOCITY, 1, B_STEP, T_POSITION, 1);
    n++;
    for (int b = 0; b < 3; b++) begin
      steps[n * STEP_WIDTH +: STEP_WIDTH] = bubble();
      n++;
    end
    steps[n * STEP_WIDTH +: STEP_WIDTH] = product_step(A_VELOCITY, 2, B_STEP, T_POSITION, 2);
    n++;

    // pose words, also the whole program of a first sample
    for (int j = 0; j < 4; j++) begin
      steps[n * STEP_WIDTH +: STEP_WIDTH] = product_step(A_ATTITUDE, j, B_ONE, T_POSE_QUAT, j);
      n++;
    end
    for (int i = 0; i < 3; i++) begin
      steps[n * STEP_WIDTH +: STEP_WIDTH] = product_step(A_POSITION, i, B_ONE, T_POSE_TRANS, i);
      n++;
    end

    return steps;
  endfunction

  localparam logic [(STEP_COUNT+1)*STEP_WIDTH-1:0] PROGRAM = build_program();

  typedef enum logic [1:0] {
    IDLE,
    CLASSIFY,
    RUN,
    WRITE
  } state_e;

  state_e state;
  state_e state_next;
  logic [6:0] step;

  // sample register
  logic [127:0] sample;
  logic [31:0] sample_time;

  assign sample_time = sample[31:0];

  // loaded through an enable, being a port register
  always_ff @(posedge clk) begin
    if (imu_valid && imu_ready) begin
      sample <= imu_data;
    end
  end

  // state and configuration views
  logic [31:0] attitude [4];
  logic [31:0] velocity [3];
  logic [31:0] position [3];
  logic [32:0] midpoint [4];
  logic [32:0] scale;
  logic [30:0] theta [3];
  logic [15:0] matrix [3];
  logic [15:0] pose_quat [4];
  logic [15:0] gyro_bias [3];
  logic [15:0] accel_bias [3];
  logic [15:0] gravity [3];
  logic [15:0] gyro [3];
  logic [15:0] accel [3];

  for (genvar k = 0; k < 3; k++) begin : g_fields
    assign gyro[k] = sample[32 + 16 * k +: 16];
    assign accel[k] = sample[80 + 16 * k +: 16];
    assign gyro_bias[k] = cfg_gyro_bias[16 * k +: 16];
    assign accel_bias[k] = cfg_accel_bias[16 * k +: 16];
    assign gravity[k] = cfg_gravity[16 * k +: 16];
  end

  for (genvar j = 0; j < 4; j++) begin : g_pose_fields
    assign pose_quat[j] = pw_quat[16 * j +: 16];
  end

  // Sample classification

  logic [31:0] time_reference;
  logic [31:0] difference;
  logic time_base;
  logic [1:0] still_count;
  logic advancing;
  logic too_close;
  logic gap;
  logic start_pose_only;
  logic start_full;
  logic rebase;
  logic dividing;
  logic [13:0] step_size;

  assign difference = sample_time - time_reference;
  assign advancing = !difference[31] && (difference != '0);
  assign too_close = difference < LEAST_INTERVAL;
  assign gap = difference > GREATEST_INTERVAL;
  assign rebase = time_base && !advancing && (still_count == 2'd3);
  assign start_pose_only = (state == CLASSIFY) && (!time_base || rebase);
  assign start_full = (state == CLASSIFY) && time_base && advancing && !too_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_base <= 1'b0;
      still_count <= '0;
      cnt_samples_dropped <= 1'b0;
      cnt_imu_gaps <= 1'b0;
      cnt_time_rebases <= 1'b0;
      pw_rebase <= 1'b0;
      dividing <= 1'b0;
    end else begin
      cnt_samples_dropped <= (state == CLASSIFY) && time_base && !rebase && (!advancing || too_close);
      cnt_imu_gaps <= start_full && gap;
      cnt_time_rebases <= (state == CLASSIFY) && rebase;
      if (state == CLASSIFY) begin
        time_base <= 1'b1;
        pw_rebase <= rebase;
        dividing <= start_full && !gap;
        if (start_full || rebase) begin
          still_count <= '0;
        end else if (time_base && !advancing) begin
          still_count <= still_count + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_pose_only || start_full) begin
      time_reference <= sample_time;
    end
    if (start_full) begin
      step_size <= gap ? GREATEST_INTERVAL[13:0] : difference[13:0];
    end
  end

  // Sequencer

  logic issuing;
  logic last_write;

  assign issuing = (state == RUN) && (step != 7'(STEP_COUNT));

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (imu_valid && imu_ready) begin
          state_next = CLASSIFY;
        end
      end
      CLASSIFY: begin
        if (start_pose_only || start_full) begin
          state_next = RUN;
        end else begin
          state_next = IDLE;
        end
      end
      RUN: begin
        if (last_write) begin
          state_next = WRITE;
        end
      end
      WRITE: begin
        if (pw_ready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      imu_ready <= 1'b0;
      pw_valid <= 1'b0;
      step <= '0;
    end else begin
      state <= state_next;
      imu_ready <= state_next == IDLE;
      pw_valid <= state_next == WRITE;
      if (start_pose_only) begin
        step <= 7'(POSE_STEP);
      end else if (start_full) begin
        step <= '0;
      end else if (issuing) begin
        step <= step + 7'd1;
      end
    end
  end

  assign between_samples = imu_ready;

  // Inverse interval by restoring division of 2^26 by dt. After 17 steps the
  // inverse holds floor(2^26 / dt) >> 1, and the dropped bit and the remainder
  // give the rounding. The clamp at 65535 never acts for dt >= 513.

  logic [15:0] inverse;
  logic inverse_half;
  logic [13:0] remainder;
  logic [14:0] trial;
  logic divide_step;
  logic divide_round;
  logic divider_gate;

  assign trial = {remainder, 1'b0} - {1'b0, step_size};
  assign divide_step = (state == RUN) && dividing && (step < 7'(DIVIDE_STEPS));
  assign divide_round = (state == RUN) && dividing && (step == 7'(DIVIDE_STEPS));

  clock_gate u_divider_gate (
    .clk         (clk),
    .enable      ((state == CLASSIFY) || divide_step || divide_round),
    .test_enable (test_enable),
    .gclk        (divider_gate)
  );

  always_ff @(posedge divider_gate) begin
    if (state == CLASSIFY) begin
      remainder <= 14'd512;
      inverse <= '0;
      inverse_half <= 1'b0;
    end else if (divide_step) begin
      remainder <= trial[14] ? {remainder[12:0], 1'b0} : trial[13:0];
      {inverse, inverse_half} <= {inverse[14:0], inverse_half, !trial[14]};
    end else begin
      inverse <= inverse + 16'(inverse_half && ((remainder != '0) || inverse[0]));
    end
  end

  assign pw_stamp = {inverse, sample_time};

  // Issue: operand selection

  step_t instruction;
  logic [32:0] operand_a_next;
  logic [32:0] operand_b_full;
  logic [16:0] operand_b_next;
  logic [16:0] corrected;
  logic [15:0] corrected_minuend;
  logic [15:0] corrected_subtrahend;
  control_t issue_control;

  logic issued;

  // The program is read a cycle ahead of the operand select, which takes the
  // step decode off the 33-bit operand paths. Every step moves by one cycle,
  // so the program's spacing between a write and its later reads holds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instruction <= '0;
      issued <= 1'b0;
    end else begin
      instruction <= PROGRAM[step * STEP_WIDTH +: STEP_WIDTH];
      issued <= issuing;
    end
  end

  // g - bg or a - ba, 17 bits
  always_comb begin
    if (instruction.a == A_GYRO) begin
      corrected_minuend = gyro[instruction.a_index[1:0]];
      corrected_subtrahend = gyro_bias[instruction.a_index[1:0]];
    end else begin
      corrected_minuend = accel[instruction.a_index[1:0]];
      corrected_subtrahend = accel_bias[instruction.a_index[1:0]];
    end
  end

  assign corrected = {corrected_minuend[15], corrected_minuend} - {corrected_subtrahend[15], corrected_subtrahend};

  always_comb begin
    case (instruction.a)
      A_GYRO, A_ACCEL: operand_a_next = 33'($signed(corrected));
      A_POSE_QUAT: operand_a_next = 33'($signed({pose_quat[instruction.a_index[1:0]], 1'b0}));
      A_ATTITUDE: operand_a_next = 33'($signed(attitude[instruction.a_index[1:0]]));
      A_MIDPOINT: operand_a_next = midpoint[instruction.a_index[1:0]];
      A_THETA: operand_a_next = 33'($signed(theta[instruction.a_index[1:0]]));
      A_STEP_SHIFTED: operand_a_next = {4'b0, step_size, 15'b0};
      A_VELOCITY: operand_a_next = 33'($signed(velocity[instruction.a_index[1:0]]));
      A_POSITION: operand_a_next = 33'($signed(position[instruction.a_index[1:0]]));
      default: operand_a_next = '0;
    endcase
  end

  always_comb begin
    case (instruction.b)
      B_STEP: operand_b_full = {19'b0, step_size};
      B_POSE_QUAT: operand_b_full = 33'($signed(pose_quat[instruction.b_index[1:0]]));
      B_THETA: operand_b_full = 33'($signed(theta[instruction.b_index[1:0]]));
      B_MIDPOINT: operand_b_full = midpoint[instruction.b_index[1:0]];
      B_SCALE: operand_b_full = scale;
      B_MATRIX: operand_b_full = 33'($signed(matrix[instruction.b_index[1:0]]));
      B_GRAVITY: operand_b_full = 33'($signed(gravity[instruction.b_index[1:0]]));
      default: operand_b_full = 33'd1;
    endcase
  end

  always_comb begin
    case (instruction.part)
      PART_LOW: operand_b_next = {1'b0, operand_b_full[15:0]};
      PART_HIGH: operand_b_next = operand_b_full[32:16];
      default: operand_b_next = operand_b_full[16:0];
    endcase
  end

  always_comb begin
    issue_control.write = issued && instruction.last;
    issue_control.first = instruction.first;
    issue_control.rescale = instruction.rescale;
    issue_control.subtract = instruction.subtract;
    issue_control.target = instruction.target;
    issue_control.target_index = instruction.target_index;
  end

  // Pipeline registers: operands, carry-save rows, accumulator

  logic pipeline_gate;
  logic pipeline_busy;
  logic signed [32:0] operand_a;
  logic signed [16:0] operand_b;
  logic [ACC_WIDTH-1:0] rows_sum;
  logic [ACC_WIDTH-1:0] rows_carry;
  logic signed [ACC_WIDTH-1:0] accumulator;
  control_t control_multiply;
  control_t control_accumulate;
  post_t control_post;
  post_t post_next;
  logic [ACC_WIDTH-1:0] tree_sum;
  logic [ACC_WIDTH-1:0] tree_carry;
  logic [ACC_WIDTH-1:0] accumulator_next;

  assign pipeline_busy = (state == RUN);

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_busy),
    .test_enable (test_enable),
    .gclk        (pipeline_gate)
  );

  always_ff @(posedge pipeline_gate) begin
    operand_a <= operand_a_next;
    operand_b <= operand_b_next;
    rows_sum <= tree_sum;
    rows_carry <= tree_carry;
    accumulator <= accumulator_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_multiply <= '0;
      control_accumulate <= '0;
      control_post <= '0;
    end else begin
      control_multiply <= issue_control;
      control_accumulate <= control_multiply;
      control_post <= post_next;
    end
  end

  // Multiply: radix-4 Booth rows and a carry-save tree

  logic [ACC_WIDTH-1:0] rows [11];
  logic [17:0] booth_bits;
  logic [ACC_WIDTH-1:0] negate_row;
  logic [ACC_WIDTH-1:0] level_one [8];
  logic [ACC_WIDTH-1:0] level_two [6];
  logic [ACC_WIDTH-1:0] level_three [4];
  logic [ACC_WIDTH-1:0] level_four [3];

  // Each row is kept 34 bits wide with its sign bit inverted, and one
  // constant row takes back the 2^33 offsets, so no row is sign-extended.
  localparam logic [ACC_WIDTH-1:0] ROW_OFFSETS = ACC_WIDTH'(
    (67'h1 << 33) + (67'h1 << 35) + (67'h1 << 37) + (67'h1 << 39) + (67'h1 << 41) +
    (67'h1 << 43) + (67'h1 << 45) + (67'h1 << 47) + (67'h1 << 49));

  assign booth_bits = {operand_b, 1'b0};

  for (genvar i = 0; i < 9; i++) begin : g_booth
    logic [2:0] digit;
    logic single;
    logic double;
    logic negative;
    logic [33:0] magnitude;
    logic [33:0] row;

    assign digit = {(i == 8) ? operand_b[16] : booth_bits[2 * i + 2], booth_bits[2 * i + 1], booth_bits[2 * i]};
    assign single = digit[1] ^ digit[0];
    assign double = (digit == 3'b100) || (digit == 3'b011);
    assign negative = digit[2];
    assign magnitude = single ? {operand_a[32], operand_a} : (double ? {operand_a, 1'b0} : '0);
    assign row = magnitude ^ {34{negative}};
    assign rows[i] = ACC_WIDTH'({~row[33], row[32:0]}) << (2 * i);
    assign negate_row[2 * i] = negative;
    if (i < 8) begin : g_gap
      assign negate_row[2 * i + 1] = 1'b0;
    end
  end

  assign negate_row[ACC_WIDTH-1:17] = '0;
  assign rows[9] = negate_row;
  assign rows[10] = -ROW_OFFSETS;

  function automatic logic [2*ACC_WIDTH-1:0] compress(logic [ACC_WIDTH-1:0] x, logic [ACC_WIDTH-1:0] y,
                                                     logic [ACC_WIDTH-1:0] z);
    logic [ACC_WIDTH-1:0] sum;
    logic [ACC_WIDTH-1:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {sum, carry};
  endfunction

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      {level_one[2 * t], level_one[2 * t + 1]} = compress(rows[3 * t], rows[3 * t + 1], rows[3 * t + 2]);
    end
    level_one[6] = rows[9];
    level_one[7] = rows[10];
    for (int t = 0; t < 2; t++) begin
      {level_two[2 * t], level_two[2 * t + 1]} = compress(level_one[3 * t], level_one[3 * t + 1], level_one[3 * t + 2]);
    end
    level_two[4] = level_one[6];
    level_two[5] = level_one[7];
    for (int t = 0; t < 2; t++) begin
      {level_three[2 * t], level_three[2 * t + 1]} = compress(level_two[3 * t], level_two[3 * t + 1],
                                                              level_two[3 * t + 2]);
    end
    {level_four[0], level_four[1]} = compress(level_three[0], level_three[1], level_three[2]);
    level_four[2] = level_three[3];
    {tree_sum, tree_carry} = compress(level_four[0], level_four[1], level_four[2]);
  end

  // Accumulate, with the rounding constant and any fixed term preloaded.
  // Two-pass sums preload the constant without its low 16 bits, which are
  // all ones and come back in with the rescale.

  logic [ACC_WIDTH-1:0] preload;
  logic [ACC_WIDTH-1:0] accumulate_base;
  logic [ACC_WIDTH-1:0] merged_sum;
  logic [ACC_WIDTH-1:0] merged_carry;
  logic subtract;
  logic diagonal;

  assign diagonal = (control_accumulate.target_index == 4'd0) || (control_accumulate.target_index == 4'd4) ||
                    (control_accumulate.target_index == 4'd8);

  always_comb begin
    case (control_accumulate.target)
      T_MATRIX: preload = diagonal ? (67'h1 << 30) + (67'h1 << 14) - 67'h1 : (67'h1 << 14) - 67'h1;
      T_MIDPOINT: preload = (67'h1 << 16) - 67'h1;
      T_SCALE: preload = (67'h3 << 44) + (67'h1 << 13) - 67'h1;
      T_ATTITUDE: preload = (67'h1 << 14) - 67'h1;
      T_VELOCITY: preload = (67'h1 << 28) - 67'h1;
      T_POSITION: preload = (67'h1 << 16) - 67'h1;
      T_POSE_QUAT: preload = (67'h1 << 14) - 67'h1;
      T_POSE_TRANS: preload = (67'h1 << 10) - 67'h1;
      default: preload = '0;
    endcase
  end

  always_comb begin
    if (control_accumulate.first) begin
      accumulate_base = preload;
    end else if (control_accumulate.rescale) begin
      accumulate_base = {accumulator[ACC_WIDTH-17:0], 16'hFFFF};
    end else begin
      accumulate_base = accumulator;
    end
  end

  // base - (sum + carry) = base + ~sum + ~carry + 2
  assign subtract = control_accumulate.subtract;
  assign {merged_sum, merged_carry} = compress(accumulate_base, rows_sum ^ {ACC_WIDTH{subtract}},
                                               rows_carry ^ {ACC_WIDTH{subtract}});
  assign accumulator_next = merged_sum + (merged_carry | ACC_WIDTH'(subtract)) + ACC_WIDTH'(subtract);

  // Post-stage selects, decoded a stage early

  always_comb begin
    post_next.write = control_accumulate.write;
    post_next.target = control_accumulate.target;
    post_next.target_index = control_accumulate.target_index;
    case (control_accumulate.target)
      T_MIDPOINT: post_next.round = 7'b000_0001;
      T_ATTITUDE: post_next.round = 7'b000_0010;
      T_SCALE: post_next.round = 7'b000_0100;
      T_VELOCITY: post_next.round = 7'b000_1000;
      T_POSITION: post_next.round = 7'b001_0000;
      T_POSE_TRANS: post_next.round = 7'b100_0000;
      default: post_next.round = 7'b010_0000;
    endcase
  end

  // Offset stage. The old value that a result adds to (attitude, velocity
  // or position) is selected in the accumulate cycle and registered, so the
  // post stage holds only the rounding add. Its select is decoded a cycle
  // earlier still. The read is a cycle ahead of the add, which is safe
  // because the program never writes a state register in the cycle that
  // selects it as an offset.

  logic [9:0] offset_select_next;
  logic [9:0] offset_select;
  logic [31:0] offset_next;
  logic signed [31:0] offset;

  always_comb begin
    case (control_multiply.target)
      T_MIDPOINT: offset_select_next = 10'b1 << control_multiply.target_index;
      T_VELOCITY: offset_select_next = 10'b1 << (4'd4 + control_multiply.target_index);
      T_POSITION: offset_select_next = 10'b1 << (4'd7 + control_multiply.target_index);
      default: offset_select_next = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_select <= '0;
    end else begin
      offset_select <= offset_select_next;
    end
  end

  always_comb begin
    offset_next = '0;
    for (int j = 0; j < 4; j++) begin
      if (offset_select[j]) begin
        offset_next |= attitude[j];
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (offset_select[4 + i]) begin
        offset_next |= velocity[i];
      end
      if (offset_select[7 + i]) begin
        offset_next |= position[i];
      end
    end
  end

  always_ff @(posedge pipeline_gate) begin
    offset <= offset_next;
  end

  // Post: round half to even, add the old value, saturate

  logic signed [WINDOW_WIDTH-1:0] window;
  logic tie;
  logic signed [SUM_WIDTH-1:0] sum;
  logic [31:0] saturated_32;
  logic [15:0] saturated_16;
  logic [15:0] saturated_quat;
  logic [20:0] saturated_21;
  logic high_32;
  logic high_21;
  logic high_16;
  logic low_quat;

  // The accumulator already holds x + 2^(s-1) - 1, so its upper part is the
  // rounded value except at an exact half, where all low bits are ones.
  logic [WINDOW_WIDTH-1:0] window_at [ROUND_POSITIONS];
  logic [ROUND_POSITIONS-1:0] tie_at;

  for (genvar p = 0; p < ROUND_POSITIONS; p++) begin : g_round
    localparam int SHIFT = int'(ROUND_SHIFT[6 * (ROUND_POSITIONS - 1 - p) +: 6]);

    assign window_at[p] = WINDOW_WIDTH'(accumulator >>> SHIFT);
    assign tie_at[p] = &accumulator[SHIFT-1:0];
  end

  logic [ROUND_POSITIONS-1:0] round_select;

  assign round_select = control_post.round;

  always_comb begin
    window = '0;
    for (int p = 0; p < ROUND_POSITIONS; p++) begin
      if (round_select[p]) begin
        window |= window_at[p];
      end
    end
  end

  assign tie = |(tie_at & round_select);

  assign sum = SUM_WIDTH'(window) + SUM_WIDTH'(offset) + SUM_WIDTH'(tie && window[0]);

  // Write-back register. The state, matrix and pose registers that take the
  // result lie across the block, the pose registers by the SRAMs in band A,
  // so the result gets a cycle of its own to reach them. The program spaces
  // each read one step further from the write that it depends on.
  logic result_gate;
  logic signed [SUM_WIDTH-1:0] result;
  logic [30:0] result_theta;
  logic write;
  target_e write_target;
  logic [3:0] write_index;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (control_post.write),
    .test_enable (test_enable),
    .gclk        (result_gate)
  );

  always_ff @(posedge result_gate) begin
    result <= sum;
    result_theta <= accumulator[30:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      write_target <= T_THETA;
      write_index <= '0;
    end else begin
      write <= control_post.write;
      write_target <= control_post.target;
      write_index <= control_post.target_index;
    end
  end

  // out of range when the bits above the result width differ from its sign
  assign high_32 = (result[SUM_WIDTH-1:31] != '0) && (result[SUM_WIDTH-1:31] != '1);
  assign high_21 = (result[SUM_WIDTH-1:20] != '0) && (result[SUM_WIDTH-1:20] != '1);
  assign high_16 = (result[SUM_WIDTH-1:15] != '0) && (result[SUM_WIDTH-1:15] != '1);
  assign low_quat = result[SUM_WIDTH-1] && (high_16 || (result[14:0] == '0));

  assign saturated_32 = high_32 ? {result[SUM_WIDTH-1], {31{!result[SUM_WIDTH-1]}}} : result[31:0];
  assign saturated_21 = high_21 ? {result[SUM_WIDTH-1], {20{!result[SUM_WIDTH-1]}}} : result[20:0];
  assign saturated_16 = high_16 ? {result[SUM_WIDTH-1], {15{!result[SUM_WIDTH-1]}}} : result[15:0];

  // pose quaternions stay within +/-32767, so a negated pose is still valid
  assign saturated_quat = low_quat ? 16'h8001 : saturated_16;

  // Writes

  assign last_write = write && (write_target == T_POSE_TRANS) && (write_index == 4'd2);

  for (genvar j = 0; j < 4; j++) begin : g_quaternion
    logic attitude_gate;
    logic midpoint_gate;
    logic pose_gate;
    logic [31:0] attitude_value;
    logic [32:0] midpoint_value;
    logic [15:0] pose_value;

    clock_gate u_attitude_gate (
      .clk         (clk),
      .enable      (write && (write_target == T_ATTITUDE) && (write_index == 4'(j))),
      .test_enable (test_enable),
      .gclk        (attitude_gate)
    );

    clock_gate u_midpoint_gate (
      .clk         (clk),
      .enable      (write && (write_target == T_MIDPOINT) && (write_index == 4'(j))),
      .test_enable (test_enable),
      .gclk        (midpoint_gate)
    );

    clock_gate u_pose_gate (
      .clk         (clk),
      .enable      (write && (write_target == T_POSE_QUAT) && (write_index == 4'(j))),
      .test_enable (test_enable),
      .gclk        (pose_gate)
    );

    always_ff @(posedge attitude_gate or negedge rst_n) begin
      if (!rst_n) begin
        attitude_value <= (j == 0) ? ATTITUDE_ONE : '0;
      end else begin
        attitude_value <= saturated_32;
      end
    end

    always_ff @(posedge midpoint_gate) begin
      midpoint_value <= result[32:0];
    end

    always_ff @(posedge pose_gate) begin
      pose_value <= saturated_quat;
    end

    assign attitude[j] = attitude_value;
    assign midpoint[j] = midpoint_value;
    assign pw_quat[16 * j +: 16] = pose_value;
  end

  for (genvar i = 0; i < 3; i++) begin : g_vector
    logic theta_gate;
    logic velocity_gate;
    logic position_gate;
    logic trans_gate;
    logic [30:0] theta_value;
    logic [31:0] velocity_value;
    logic [31:0] position_value;
    logic [20:0] trans_value;

    clock_gate u_theta_gate (
      .clk         (clk),
      .enable      (write && (write_target == T_THETA) && (write_index == 4'(i))),
      .test_enable (test_enable),
      .gclk        (theta_gate)
    );

    clock_gate u_velocity_gate (
      .clk         (clk),
      .enable      (write && (write_target == T_VELOCITY) && (write_index == 4'(i))),
      .test_enable (test_enable),
      .gclk        (velocity_gate)
    );

    clock_gate u_position_gate (
      .clk         (clk),
      .enable      (write && (write_target == T_POSITION) && (write_index == 4'(i))),
      .test_enable (test_enable),
      .gclk        (position_gate)
    );

    clock_gate u_trans_gate (
      .clk         (clk),
      .enable      (write && (write_target == T_POSE_TRANS) && (write_index == 4'(i))),
      .test_enable (test_enable),
      .gclk        (trans_gate)
    );

    // th and ac h are exact, so they skip the rounding
    always_ff @(posedge theta_gate) begin
      theta_value <= result_theta;
    end

    always_ff @(posedge velocity_gate or negedge rst_n) begin
      if (!rst_n) begin
        velocity_value <= '0;
      end else begin
        velocity_value <= saturated_32;
      end
    end

    always_ff @(posedge position_gate or negedge rst_n) begin
      if (!rst_n) begin
        position_value <= '0;
      end else begin
        position_value <= saturated_32;
      end
    end

    always_ff @(posedge trans_gate) begin
      trans_value <= saturated_21;
    end

    assign theta[i] = theta_value;
    assign velocity[i] = velocity_value;
    assign position[i] = position_value;
    assign pw_trans[21 * i +: 21] = trans_value;
  end

  assign pw_trans[63] = 1'b0;

  for (genvar k = 0; k < 3; k++) begin : g_matrix
    logic matrix_gate;
    logic [15:0] matrix_value;

    clock_gate u_matrix_gate (
      .clk         (clk),
      .enable      (write && (write_target == T_MATRIX) && ((write_index == 4'(k)) ||
                    (write_index == 4'(k + 3)) || (write_index == 4'(k + 6)))),
      .test_enable (test_enable),
      .gclk        (matrix_gate)
    );

    always_ff @(posedge matrix_gate) begin
      matrix_value <= saturated_16;
    end

    assign matrix[k] = matrix_value;
  end

  logic scale_gate;

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (write && (write_target == T_SCALE)),
    .test_enable (test_enable),
    .gclk        (scale_gate)
  );

  always_ff @(posedge scale_gate) begin
    scale <= result[32:0];
  end

  // The Newton factor stays near 2^31 because the attitude is renormalized
  // every sample and one step turns at most 0.22 rad, so 33 bits hold it.
  always_ff @(posedge clk) begin
    if (write && (write_target == T_SCALE)) begin
      assert (result[SUM_WIDTH-1:32] == '0 || result[SUM_WIDTH-1:32] == '1)
        else $error("Newton factor outside 33 bits");
    end
  end

endmodule
