// Transform generator. For each bracket we read both poses from the pose ring,
// interpolate and renormalize the quaternion, form the Q1.15 rotation matrix
// and interpolate the translation. Two 17x17 multipliers, registered on both
// sides, are shared by all products under a step counter, and each product
// carries a tag that tells the last stage what to make of it. The result is
// built in a holding buffer and moves to mx_* once the previous one is taken.
module transform_generator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         br_valid,
  output logic         br_ready,
  input  logic [8:0]   br_lo_index,
  input  logic [8:0]   br_hi_index,
  input  logic [15:0]  br_alpha,
  input  logic [3:0]   br_status,
  input  logic         br_identity,

  output logic         tq_req,
  output logic [8:0]   tq_lo_index,
  output logic [8:0]   tq_hi_index,
  input  logic         tq_grant,
  // pose words, valid from the second cycle after tq_grant to the next grant
  input  logic [63:0]  tq_lo_quat,
  // bit 63 of a translation word is padding
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  tq_lo_trans,
  input  logic [63:0]  tq_hi_quat,
  input  logic [63:0]  tq_hi_trans,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         mx_valid,
  input  logic         mx_ready,
  output logic [143:0] mx_rot,
  output logic [62:0]  mx_trans,
  output logic [3:0]   mx_status
);

  localparam int LAST_STEP = 25;

  localparam logic [1:0] W = 2'd0;
  localparam logic [1:0] X = 2'd1;
  localparam logic [1:0] Y = 2'd2;
  localparam logic [1:0] Z = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    COMPUTE,
    DONE
  } state_t;

  // Multiplier operands
  typedef enum logic [1:0] {
    FIRST_ALPHA,
    FIRST_QUAT,
    FIRST_LO_QUAT
  } first_t;

  typedef enum logic [2:0] {
    SECOND_QUAT,
    SECOND_HI_QUAT,
    SECOND_QUAT_DELTA,
    SECOND_TRANS_DELTA,
    SECOND_SCALE
  } second_t;

  // What the last stage makes of a product pair
  typedef enum logic [3:0] {
    USE_NONE,
    USE_DOT_FIRST,
    USE_DOT_LAST,
    USE_TRANS,
    USE_INTERPOLATE,
    USE_NORM_FIRST,
    USE_NORM_LAST,
    USE_NORMALIZE,
    USE_DIAGONAL,
    USE_CROSS
  } use_t;

  // Carry that turns value >>> shift into a round half to even
  function automatic logic round_carry(input logic [49:0] value, input int shift);
    logic [49:0] below_half;
    below_half = (50'd1 << (shift - 1)) - 50'd1;
    return value[shift - 1] && (((value & below_half) != '0) || value[shift]);
  endfunction

  // satq(rne(value, 31)). The limits are compared on the value before
  // rounding, beside the increment rather than after it.
  function automatic logic signed [15:0] round_quat(input logic signed [49:0] value);
    if (value >= (50'sd32767 <<< 31) + (50'sd1 <<< 30)) begin
      return 16'sd32767;
    end
    if (value <= -(50'sd32767 <<< 31) - (50'sd1 <<< 30)) begin
      return -16'sd32767;
    end
    return 16'(value >>> 31) + 16'(round_carry(value, 31));
  endfunction

  // sat(rne(value, 14), 16), limits compared the same way. A tie at
  // -32768.5 rounds to -32768, so that value is inside the range.
  function automatic logic signed [15:0] round_entry(input logic signed [33:0] value);
    if (value >= (34'sd32767 <<< 14) + (34'sd1 <<< 13)) begin
      return 16'sd32767;
    end
    if (value < -(34'sd32768 <<< 14) - (34'sd1 <<< 13)) begin
      return -16'sd32768;
    end
    return 16'(value >>> 14) + 16'(round_carry(50'(value), 14));
  endfunction

  state_t state;
  logic [4:0] step;
  logic accept;
  logic compute;
  logic transfer;

  logic bracket_clk;
  logic [15:0] alpha;
  logic [3:0] status;
  logic identity;

  // Sequencer
  assign br_ready = (state == IDLE);
  assign tq_req = (state == REQUEST);
  assign accept = br_valid && br_ready;
  assign compute = (state == COMPUTE);
  assign transfer = (state == DONE) && (!mx_valid || mx_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
    end else begin
      case (state)
        IDLE: begin
          // the identity needs no read
          if (br_valid && br_identity) begin
            state <= COMPUTE;
          end else if (br_valid) begin
            state <= REQUEST;
          end
          step <= '0;
        end
        // Step 0 selects its operands one cycle on, which is the second
        // cycle after the grant, when the pose words arrive.
        REQUEST: begin
          if (tq_grant) begin
            state <= COMPUTE;
          end
        end
        COMPUTE: begin
          if (step == 5'(LAST_STEP)) begin
            state <= DONE;
          end
          step <= step + 5'd1;
        end
        DONE: begin
          if (transfer) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mx_valid <= 1'b0;
    end else if (transfer) begin
      mx_valid <= 1'b1;
    end else if (mx_ready) begin
      mx_valid <= 1'b0;
    end
  end

  clock_gate u_bracket_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gclk        (bracket_clk)
  );

  always_ff @(posedge bracket_clk) begin
    tq_lo_index <= br_lo_index;
    tq_hi_index <= br_hi_index;
    alpha <= br_alpha;
    status <= br_status;
    identity <= br_identity;
  end

  // Step program
  first_t step_first;
  logic [1:0] step_a1;
  logic [1:0] step_b1;
  logic [1:0] step_a2;
  logic [1:0] step_b2;
  second_t step_second;
  use_t step_use;
  logic [1:0] step_index;

  // Each step issues two products and names their use. The index is the
  // translation axis, the quaternion pair or component, or the matrix group.
  always_comb begin
    step_first = FIRST_QUAT;
    step_a1 = W;
    step_b1 = W;
    step_a2 = X;
    step_b2 = X;
    step_second = SECOND_QUAT;
    step_use = USE_NONE;
    step_index = 2'd0;

    if (compute) begin
      case (step)
        // dot product of q0 and q1
        5'd0: begin
          step_first = FIRST_LO_QUAT;
          step_second = SECOND_HI_QUAT;
          step_use = USE_DOT_FIRST;
        end
        5'd1: begin
          step_a1 = Y;
          step_b1 = Y;
          step_a2 = Z;
          step_b2 = Z;
          step_first = FIRST_LO_QUAT;
          step_second = SECOND_HI_QUAT;
          step_use = USE_DOT_LAST;
        end

        // translation x and y while the sign of q1 is formed
        5'd2: begin
          step_first = FIRST_ALPHA;
          step_second = SECOND_TRANS_DELTA;
          step_use = USE_TRANS;
          step_index = 2'd0;
        end
        5'd3: begin
          step_first = FIRST_ALPHA;
          step_second = SECOND_TRANS_DELTA;
          step_use = USE_TRANS;
          step_index = 2'd1;
        end

        // interpolation qa, then translation z
        5'd4: begin
          step_first = FIRST_ALPHA;
          step_second = SECOND_QUAT_DELTA;
          step_use = USE_INTERPOLATE;
          step_index = 2'd0;
        end
        5'd5: begin
          step_first = FIRST_ALPHA;
          step_b1 = Y;
          step_b2 = Z;
          step_second = SECOND_QUAT_DELTA;
          step_use = USE_INTERPOLATE;
          step_index = 2'd1;
        end
        5'd6: begin
          step_first = FIRST_ALPHA;
          step_second = SECOND_TRANS_DELTA;
          step_use = USE_TRANS;
          step_index = 2'd2;
        end

        // squared norm of qa, and f in the accumulator
        5'd7: begin
          step_use = USE_NORM_FIRST;
        end
        5'd8: begin
          step_a1 = Y;
          step_b1 = Y;
          step_a2 = Z;
          step_b2 = Z;
          step_use = USE_NORM_LAST;
        end

        // qn = qa * f, with f split at bit 16 over the two multipliers
        5'd11: begin
          step_a1 = X;
          step_a2 = X;
          step_second = SECOND_SCALE;
          step_use = USE_NORMALIZE;
          step_index = X;
        end
        5'd12: begin
          step_a1 = Y;
          step_a2 = Y;
          step_second = SECOND_SCALE;
          step_use = USE_NORMALIZE;
          step_index = Y;
        end
        5'd13: begin
          step_a1 = Z;
          step_a2 = Z;
          step_second = SECOND_SCALE;
          step_use = USE_NORMALIZE;
          step_index = Z;
        end
        5'd14: begin
          step_a1 = W;
          step_a2 = W;
          step_second = SECOND_SCALE;
          step_use = USE_NORMALIZE;
          step_index = W;
        end

        // diagonal R22, R11, R00 as soon as their components are ready
        5'd16: begin
          step_a1 = X;
          step_b1 = X;
          step_a2 = Y;
          step_b2 = Y;
          step_use = USE_DIAGONAL;
          step_index = 2'd2;
        end
        5'd17: begin
          step_a1 = X;
          step_b1 = X;
          step_a2 = Z;
          step_b2 = Z;
          step_use = USE_DIAGONAL;
          step_index = 2'd1;
        end
        5'd18: begin
          step_a1 = Y;
          step_b1 = Y;
          step_a2 = Z;
          step_b2 = Z;
          step_use = USE_DIAGONAL;
          step_index = 2'd0;
        end

        // off-diagonal pairs (xy, wz), (xz, wy), (yz, wx)
        5'd19: begin
          step_a1 = X;
          step_b1 = Y;
          step_a2 = W;
          step_b2 = Z;
          step_use = USE_CROSS;
          step_index = 2'd0;
        end
        5'd20: begin
          step_a1 = X;
          step_b1 = Z;
          step_a2 = W;
          step_b2 = Y;
          step_use = USE_CROSS;
          step_index = 2'd1;
        end
        5'd21: begin
          step_a1 = Y;
          step_b1 = Z;
          step_a2 = W;
          step_b2 = X;
          step_use = USE_CROSS;
          step_index = 2'd2;
        end
        default: begin
        end
      endcase
    end
  end

  // Issue, multiply and combine stages, each with its own copy of the tag
  first_t issue_first;
  logic [1:0] issue_a1;
  logic [1:0] issue_b1;
  logic [1:0] issue_a2;
  logic [1:0] issue_b2;
  second_t issue_second;
  use_t issue_use;
  logic [1:0] issue_index;
  use_t operand_use;
  logic [1:0] operand_index;
  use_t product_use;
  logic [1:0] product_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_first <= FIRST_QUAT;
      issue_a1 <= W;
      issue_b1 <= W;
      issue_a2 <= W;
      issue_b2 <= W;
      issue_second <= SECOND_QUAT;
      issue_use <= USE_NONE;
      issue_index <= 2'd0;
      operand_use <= USE_NONE;
      operand_index <= 2'd0;
      product_use <= USE_NONE;
      product_index <= 2'd0;
    end else begin
      issue_first <= step_first;
      issue_a1 <= step_a1;
      issue_b1 <= step_b1;
      issue_a2 <= step_a2;
      issue_b2 <= step_b2;
      issue_second <= step_second;
      issue_use <= step_use;
      issue_index <= step_index;
      operand_use <= issue_use;
      operand_index <= issue_index;
      product_use <= operand_use;
      product_index <= operand_index;
    end
  end

  // Pose words, or the identity (32767, 0, 0, 0) with zero translation. The
  // pose ring holds its words until our next read, so they are not copied.
  logic signed [15:0] lo_quat [4];
  logic signed [15:0] hi_quat [4];
  logic signed [20:0] lo_trans [3];
  logic signed [20:0] hi_trans [3];

  for (genvar j = 0; j < 4; j++) begin : g_pose_quat
    if (j == 0) begin : g_real
      assign lo_quat[j] = identity ? 16'sd32767 : tq_lo_quat[16 * j +: 16];
      assign hi_quat[j] = identity ? 16'sd32767 : tq_hi_quat[16 * j +: 16];
    end else begin : g_imaginary
      assign lo_quat[j] = identity ? 16'sd0 : tq_lo_quat[16 * j +: 16];
      assign hi_quat[j] = identity ? 16'sd0 : tq_hi_quat[16 * j +: 16];
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_pose_trans
    assign lo_trans[i] = identity ? 21'sd0 : tq_lo_trans[21 * i +: 21];
    assign hi_trans[i] = identity ? 21'sd0 : tq_hi_trans[21 * i +: 21];
  end

  // Operand selection
  logic signed [15:0] quat [4];
  logic signed [32:0] scale;
  logic flip;
  logic signed [15:0] quat_a1;
  logic signed [15:0] quat_a2;
  logic signed [15:0] quat_b1;
  logic signed [15:0] quat_b2;
  logic signed [15:0] lo_quat_b1;
  logic signed [15:0] lo_quat_b2;
  logic signed [15:0] hi_quat_b1;
  logic signed [15:0] hi_quat_b2;
  logic signed [16:0] quat_delta_b1;
  logic signed [16:0] quat_delta_b2;
  logic signed [21:0] trans_delta;
  logic signed [16:0] select_a1;
  logic signed [16:0] select_a2;
  logic signed [16:0] select_b1;
  logic signed [16:0] select_b2;

  assign quat_a1 = quat[issue_a1];
  assign quat_a2 = quat[issue_a2];
  assign quat_b1 = quat[issue_b1];
  assign quat_b2 = quat[issue_b2];
  assign lo_quat_b1 = lo_quat[issue_b1];
  assign lo_quat_b2 = lo_quat[issue_b2];
  assign hi_quat_b1 = hi_quat[issue_b1];
  assign hi_quat_b2 = hi_quat[issue_b2];

  assign quat_delta_b1 = (flip ? -17'(hi_quat_b1) : 17'(hi_quat_b1)) - 17'(lo_quat_b1);
  assign quat_delta_b2 = (flip ? -17'(hi_quat_b2) : 17'(hi_quat_b2)) - 17'(lo_quat_b2);
  assign trans_delta = 22'(hi_trans[issue_index]) - 22'(lo_trans[issue_index]);

  always_comb begin
    case (issue_first)
      FIRST_ALPHA: begin
        select_a1 = $signed({1'b0, alpha});
        select_a2 = $signed({1'b0, alpha});
      end
      FIRST_LO_QUAT: begin
        select_a1 = 17'(lo_quat[issue_a1]);
        select_a2 = 17'(lo_quat[issue_a2]);
      end
      default: begin
        select_a1 = 17'(quat_a1);
        select_a2 = 17'(quat_a2);
      end
    endcase
  end

  // wide operands split at bit 16, high part signed
  logic signed [16:0] trans_delta_high;
  logic signed [16:0] trans_delta_low;
  logic signed [16:0] scale_high;
  logic signed [16:0] scale_low;

  assign trans_delta_high = 17'(trans_delta >>> 16);
  assign trans_delta_low = $signed({1'b0, trans_delta[15:0]});
  assign scale_high = scale[32:16];
  assign scale_low = $signed({1'b0, scale[15:0]});

  always_comb begin
    case (issue_second)
      SECOND_HI_QUAT: begin
        select_b1 = 17'(hi_quat_b1);
        select_b2 = 17'(hi_quat_b2);
      end
      SECOND_QUAT_DELTA: begin
        select_b1 = quat_delta_b1;
        select_b2 = quat_delta_b2;
      end
      SECOND_TRANS_DELTA: begin
        select_b1 = trans_delta_high;
        select_b2 = trans_delta_low;
      end
      SECOND_SCALE: begin
        select_b1 = scale_high;
        select_b2 = scale_low;
      end
      default: begin
        select_b1 = 17'(quat_b1);
        select_b2 = 17'(quat_b2);
      end
    endcase
  end

  // Multipliers
  logic operand_clk;
  logic product_clk;
  logic signed [16:0] operand_a1;
  logic signed [16:0] operand_b1;
  logic signed [16:0] operand_a2;
  logic signed [16:0] operand_b2;
  logic signed [32:0] product_a;
  logic signed [32:0] product_b;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue_use != USE_NONE),
    .test_enable (test_enable),
    .gclk        (operand_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_use != USE_NONE),
    .test_enable (test_enable),
    .gclk        (product_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a1 <= select_a1;
    operand_b1 <= select_b1;
    operand_a2 <= select_a2;
    operand_b2 <= select_b2;
  end

  // The products fit 33 bits: alpha and every difference are at most 65535 in
  // magnitude, every other operand at most 32767.
  always_ff @(posedge product_clk) begin
    product_a <= operand_a1 * operand_b1;
    product_b <= operand_a2 * operand_b2;
  end

  // Combine stage
  logic signed [33:0] accumulator;
  logic align;
  logic signed [33:0] product_b_aligned;
  logic negate_a;
  logic negate_b;
  logic signed [33:0] total_base;
  logic trans_carry;
  logic signed [33:0] addend_a;
  logic signed [33:0] addend_b;
  logic [33:0] partial_sum;
  logic [32:0] partial_carry;
  logic signed [33:0] total;
  logic signed [33:0] sum;
  logic signed [15:0] interpolate_base_a;
  logic signed [15:0] interpolate_base_b;
  logic [16:0] interpolate_tie_a;
  logic [16:0] interpolate_tie_b;
  logic signed [15:0] interpolate_a;
  logic signed [15:0] interpolate_b;

  // Controls of the combine stage, decoded one stage early
  logic base_accumulator;
  logic base_trans;
  logic signed [20:0] trans_base;
  logic trans_base_clk;
  logic base_norm;
  logic base_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align <= 1'b0;
      negate_a <= 1'b0;
      negate_b <= 1'b0;
      base_accumulator <= 1'b0;
      base_trans <= 1'b0;
      base_norm <= 1'b0;
      base_half <= 1'b0;
    end else begin
      align <= (operand_use == USE_TRANS) || (operand_use == USE_NORMALIZE);
      negate_a <= (operand_use == USE_NORM_FIRST) || (operand_use == USE_NORM_LAST) || (operand_use == USE_DIAGONAL);
      negate_b <= (operand_use == USE_NORM_FIRST) || (operand_use == USE_NORM_LAST) || (operand_use == USE_DIAGONAL)
               || (operand_use == USE_CROSS);
      base_accumulator <= (operand_use == USE_DOT_LAST) || (operand_use == USE_NORM_LAST);
      base_trans <= (operand_use == USE_TRANS);
      base_norm <= (operand_use == USE_NORM_FIRST);
      base_half <= (operand_use == USE_DIAGONAL);
    end
  end

  // T0 is registered a stage early, to keep the pose ring's output off the
  // adder path.
  clock_gate u_trans_base_gate (
    .clk         (clk),
    .enable      (operand_use == USE_TRANS),
    .test_enable (test_enable),
    .gclk        (trans_base_clk)
  );

  always_ff @(posedge trans_base_clk) begin
    trans_base <= lo_trans[operand_index];
  end

  // total = base +/- product_a +/- product_b, sum = product_a + product_b.
  // At most one base is selected.
  assign total_base = ({34{base_accumulator}} & accumulator)
                    | ({34{base_trans}} & 34'(trans_base))
                    | ({34{base_norm}} & (34'sd3 <<< 30))
                    | ({34{base_half}} & (34'sd1 <<< 29));

  // A wide product is product_a * 2^16 + product_b
  assign product_b_aligned = align ? 34'(product_b >>> 16) : 34'(product_b);

  // translation rounds alpha * (T1 - T0) alone, so only the product bits decide a tie
  assign trans_carry = round_carry(50'({product_a[0] ^ product_b[16], product_b[15:0]}), 16);

  // Three operands in carry-save form, then one adder. A negated operand is
  // inverted here and its +1 enters as a carry.
  assign addend_a = negate_a ? ~34'(product_a) : 34'(product_a);
  assign addend_b = negate_b ? ~product_b_aligned : product_b_aligned;
  assign partial_sum = total_base ^ addend_a ^ addend_b;
  assign partial_carry = 33'((total_base & addend_a) | (total_base & addend_b) | (addend_a & addend_b));
  assign total = $signed(partial_sum) + $signed({partial_carry, negate_a}) + 34'(negate_b || (base_trans && trans_carry));

  assign sum = 34'(product_a) + product_b_aligned;

  // q0 is part of the rounded value, so its bit 0 enters the tie decision
  assign interpolate_base_a = lo_quat[{product_index[0], 1'b0}];
  assign interpolate_base_b = lo_quat[{product_index[0], 1'b1}];
  assign interpolate_tie_a = {product_a[16] ^ interpolate_base_a[0], product_a[15:0]};
  assign interpolate_tie_b = {product_b[16] ^ interpolate_base_b[0], product_b[15:0]};
  assign interpolate_a = interpolate_base_a + product_a[31:16] + 16'(round_carry(50'(interpolate_tie_a), 16));
  assign interpolate_b = interpolate_base_b + product_b[31:16] + 16'(round_carry(50'(interpolate_tie_b), 16));

  // Accumulator, f and the sign of q1
  logic accumulator_clk;
  logic scale_clk;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (product_use == USE_DOT_FIRST || product_use == USE_NORM_FIRST),
    .test_enable (test_enable),
    .gclk        (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= total;
  end

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (product_use == USE_NORM_LAST),
    .test_enable (test_enable),
    .gclk        (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale <= total[32:0];
  end

  always_ff @(posedge clk) begin
    if (product_use == USE_DOT_LAST) begin
      flip <= total[33];
    end
  end

  // Rounding stage, for qn and the matrix
  use_t round_use;
  logic [1:0] round_index;
  logic round_clk;
  logic [21:0] round_total;
  logic [21:0] round_sum;
  logic round_low;
  logic signed [15:0] total_entry;
  logic signed [15:0] sum_entry;
  logic signed [15:0] normalize_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_use <= USE_NONE;
      round_index <= 2'd0;
    end else begin
      round_use <= product_use;
      round_index <= product_index;
    end
  end

  clock_gate u_round_gate (
    .clk         (clk),
    .enable      ((product_use == USE_NORMALIZE) || (product_use == USE_DIAGONAL) || (product_use == USE_CROSS)),
    .test_enable (test_enable),
    .gclk        (round_clk)
  );

  // Below bit 13 a rounding or a limit only asks whether the bits are all
  // zero, so they are kept as one sticky bit.
  always_ff @(posedge round_clk) begin
    round_total <= {total[33:13], total[12:0] != '0};
    round_sum <= {sum[33:13], sum[12:0] != '0};
    round_low <= (product_b[15:0] != '0);
  end

  assign total_entry = round_entry({round_total[21:1], 12'd0, round_total[0]});
  assign sum_entry = round_entry({round_sum[21:1], 12'd0, round_sum[0]});
  assign normalize_result = round_quat({round_sum[21:1], 12'd0, round_sum[0], 15'd0, round_low});

  // qa, then qn, one component register each
  for (genvar j = 0; j < 4; j++) begin : g_quat
    logic interpolate_write;
    logic normalize_write;
    logic quat_clk;
    logic signed [15:0] value;

    assign interpolate_write = (product_use == USE_INTERPOLATE) && (product_index[0] == 1'(j / 2));
    assign normalize_write = (round_use == USE_NORMALIZE) && (round_index == 2'(j));

    clock_gate u_quat_gate (
      .clk         (clk),
      .enable      (interpolate_write || normalize_write),
      .test_enable (test_enable),
      .gclk        (quat_clk)
    );

    always_ff @(posedge quat_clk) begin
      if (interpolate_write) begin
        value <= (j % 2 == 1) ? interpolate_b : interpolate_a;
      end else begin
        value <= normalize_result;
      end
    end

    assign quat[j] = value;
  end

  // Translation
  logic signed [20:0] trans [3];

  for (genvar i = 0; i < 3; i++) begin : g_trans
    logic trans_clk;
    logic signed [20:0] value;

    clock_gate u_trans_gate (
      .clk         (clk),
      .enable      ((product_use == USE_TRANS) && (product_index == 2'(i))),
      .test_enable (test_enable),
      .gclk        (trans_clk)
    );

    always_ff @(posedge trans_clk) begin
      value <= total[20:0];
    end

    assign trans[i] = value;
  end

  // Matrix holding buffer. The differences R01, R20, R12 come from total, the
  // sums R10, R02, R21 from sum, and the diagonal from total.
  localparam logic [8:0] FROM_SUM = 9'b010001100;

  function automatic logic [1:0] cross_group(input int entry);
    case (entry)
      1, 3: return 2'd0;
      2, 6: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  logic signed [15:0] matrix_hold [9];

  for (genvar e = 0; e < 9; e++) begin : g_matrix
    logic matrix_write;
    logic matrix_clk;
    logic signed [15:0] value;

    if (e % 4 == 0) begin : g_diagonal
      assign matrix_write = (round_use == USE_DIAGONAL) && (round_index == 2'(e / 4));
    end else begin : g_cross
      assign matrix_write = (round_use == USE_CROSS) && (round_index == cross_group(e));
    end

    clock_gate u_matrix_gate (
      .clk         (clk),
      .enable      (matrix_write),
      .test_enable (test_enable),
      .gclk        (matrix_clk)
    );

    always_ff @(posedge matrix_clk) begin
      value <= FROM_SUM[e] ? sum_entry : total_entry;
    end

    assign matrix_hold[e] = value;
  end

  // Result on mx_*
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (test_enable),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int e = 0; e < 9; e++) begin
      mx_rot[16 * e +: 16] <= matrix_hold[e];
    end
    for (int i = 0; i < 3; i++) begin
      mx_trans[21 * i +: 21] <= trans[i];
    end
    mx_status <= status;
  end

  // pose ring grants only a pending read
  always @(posedge clk) begin
    if (tq_grant) begin
      assert (tq_req) else $error("tq_grant without tq_req");
    end
  end

endmodule
