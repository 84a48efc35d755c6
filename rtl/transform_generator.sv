// Transform generator. For each bracket we read both poses from the pose ring,
// interpolate and renormalize the quaternion, form the Q1.15 rotation matrix
// and interpolate the translation. Two 17x17 multipliers, each a Booth tree
// stage followed by a carry-propagate stage, are shared by all products under
// a 26-step program. The next bracket is read while the program runs, and its
// program follows the last step directly when the finished result can leave.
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

  // The translation of z, issued at step 18, takes alpha one cycle on and T0
  // from the pose ring three cycles on. Released at step 18, the bracket
  // registers change two cycles on and the next pose words four cycles on.
  localparam int RELEASE_STEP = 18;

  localparam logic [1:0] W = 2'd0;
  localparam logic [1:0] X = 2'd1;
  localparam logic [1:0] Y = 2'd2;
  localparam logic [1:0] Z = 2'd3;

  // index 3 is no axis and reads zero
  localparam logic [1:0] NO_AXIS = 2'd3;

  typedef enum logic [1:0] {
    EMPTY,
    REQUEST,
    READY,
    ACTIVE
  } bracket_t;

  // Multiplicand and multiplier sources
  typedef enum logic [2:0] {
    A_LO_QUAT,
    A_HI_QUAT,
    A_IDENTITY,
    A_DELTA,
    A_QUAT
  } first_t;

  typedef enum logic [2:0] {
    B_HI_QUAT,
    B_IDENTITY,
    B_ALPHA,
    B_SCALE,
    B_QUAT
  } second_t;

  // What the later stages make of a product pair
  typedef enum logic [3:0] {
    USE_NONE,
    USE_DOT_FIRST,
    USE_DOT_LAST,
    USE_DIFFERENCE,
    USE_TRANS,
    USE_INTERPOLATE,
    USE_NORM_FIRST,
    USE_NORM_LAST,
    USE_NORMALIZE,
    USE_DIAGONAL,
    USE_CROSS
  } use_t;

  // sat(rne(x, 14), 16) from {total[33:13], total[12:0] == 0}, where the
  // total already holds x + 2^13. Bits [33:14] are x rounded half up, and a
  // zero fraction marks a tie, for which clearing bit 0 rounds to even.
  function automatic logic signed [15:0] round_entry(input logic [21:0] rounded);
    logic signed [19:0] value;
    logic tie;
    value = rounded[21:2];
    tie = !rounded[1] && rounded[0];
    if (!value[19] && (value[18:15] != 4'b0000)) begin
      return 16'sd32767;
    end
    if (value[19] && (value[18:15] != 4'b1111)) begin
      return -16'sd32768;
    end
    return {value[15:1], value[0] && !tie};
  endfunction

  // satq(rne(x, 31)) in the same way, from the aligned total that holds
  // x / 2^16 + 2^14, and whether the dropped low half of x is zero
  function automatic logic signed [15:0] round_quat(input logic [21:0] rounded, input logic low_zero);
    logic signed [18:0] even;
    logic tie;
    tie = !rounded[2] && !rounded[1] && rounded[0] && low_zero;
    even = {rounded[21:4], rounded[3] && !tie};
    if (!even[18] && (even[17:15] != 3'b000)) begin
      return 16'sd32767;
    end
    if (even[18] && ((even[17:15] != 3'b111) || (even[14:0] == '0))) begin
      return -16'sd32767;
    end
    return even[15:0];
  endfunction

  // 3:2 compressor on whole rows, {carry, sum}
  function automatic logic [67:0] compress(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic signed [16:0] pose_part(input logic [63:0] word, input logic [1:0] part);
    return 17'($signed(word[16 * part +: 16]));
  endfunction

  // identity quaternion (32767, 0, 0, 0)
  function automatic logic signed [16:0] identity_part(input logic [1:0] part);
    return (part == W) ? 17'sd32767 : 17'sd0;
  endfunction

  function automatic logic signed [20:0] trans_part(input logic [63:0] word, input logic [1:0] axis);
    if (axis == NO_AXIS) begin
      return '0;
    end
    return word[21 * axis +: 21];
  endfunction

  bracket_t bracket_state;
  logic running;
  logic tail;
  logic complete;
  logic [4:0] step;
  logic accept;
  logic start;
  logic transfer;
  logic last_write;
  logic in_flight;

  logic bracket_clk;
  logic [15:0] alpha;
  logic [3:0] status;
  logic identity;

  // Sequencer
  assign br_ready = (bracket_state == EMPTY);
  assign tq_req = (bracket_state == REQUEST);
  assign accept = br_valid && br_ready;
  assign transfer = complete && (!mx_valid || mx_ready);
  assign in_flight = running || tail || complete;

  // A program overwrites the translation six cycles after its start, before
  // the previous result is complete. It may therefore only start while that
  // result is sure to leave for mx_* as soon as it is complete, which holds
  // when mx_* is empty, since nothing else fills it.
  assign start = ((bracket_state == READY) || ((bracket_state == REQUEST) && tq_grant))
              && (!running || (step == 5'(LAST_STEP)))
              && (!in_flight || !mx_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bracket_state <= EMPTY;
    end else begin
      case (bracket_state)
        EMPTY: begin
          // the identity needs no read
          if (accept && br_identity) begin
            bracket_state <= READY;
          end else if (accept) begin
            bracket_state <= REQUEST;
          end
        end
        // Step 0 selects its operands one cycle on, which is the second
        // cycle after the grant, when the pose words arrive.
        REQUEST: begin
          if (start) begin
            bracket_state <= ACTIVE;
          end else if (tq_grant) begin
            bracket_state <= READY;
          end
        end
        READY: begin
          if (start) begin
            bracket_state <= ACTIVE;
          end
        end
        ACTIVE: begin
          if (step == 5'(RELEASE_STEP)) begin
            bracket_state <= EMPTY;
          end
        end
        default: begin
          bracket_state <= EMPTY;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      tail <= 1'b0;
      complete <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
        step <= '0;
      end else if (running) begin
        if (step == 5'(LAST_STEP)) begin
          running <= 1'b0;
        end
        step <= step + 5'd1;
      end

      if (running && (step == 5'(LAST_STEP))) begin
        tail <= 1'b1;
      end else if (last_write) begin
        tail <= 1'b0;
      end

      if (last_write) begin
        complete <= 1'b1;
      end else if (transfer) begin
        complete <= 1'b0;
      end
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
  use_t step_use;
  logic [1:0] step_index;
  first_t step_a1;
  first_t step_a2;
  second_t step_b1;
  second_t step_b2;
  logic [1:0] step_a1_part;
  logic [1:0] step_a2_part;
  logic [1:0] step_b1_part;
  logic [1:0] step_b2_part;

  // Each step issues two products and names their use. The index is the
  // translation axis, the quaternion component or the matrix group.
  always_comb begin
    step_use = USE_NONE;
    step_index = 2'd0;
    step_a1 = A_QUAT;
    step_a2 = A_QUAT;
    step_b1 = B_QUAT;
    step_b2 = B_QUAT;
    step_a1_part = W;
    step_a2_part = W;
    step_b1_part = W;
    step_b2_part = W;

    if (running) begin
      case (step)
        // dot product of q0 and q1
        5'd0: begin
          step_use = USE_DOT_FIRST;
          step_a1 = A_LO_QUAT;
          step_b1 = B_HI_QUAT;
          step_a2 = A_LO_QUAT;
          step_b2 = B_HI_QUAT;
          step_a2_part = X;
          step_b2_part = X;
        end
        5'd1: begin
          step_use = USE_DOT_LAST;
          step_a1 = A_LO_QUAT;
          step_b1 = B_HI_QUAT;
          step_a2 = A_LO_QUAT;
          step_b2 = B_HI_QUAT;
          step_a1_part = Y;
          step_b1_part = Y;
          step_a2_part = Z;
          step_b2_part = Z;
        end

        // T1 - T0 of an axis in the combine stage, four steps ahead of its
        // translation, with both products zero
        5'd2, 5'd9, 5'd11: begin
          step_use = USE_DIFFERENCE;
          step_index = (step == 5'd2) ? 2'd0 : ((step == 5'd9) ? 2'd1 : 2'd2);
          step_a1 = A_IDENTITY;
          step_a2 = A_IDENTITY;
          step_a1_part = X;
          step_a2_part = X;
        end

        // qa from alpha * q0 and alpha * q1, one component per step
        5'd3, 5'd4, 5'd5, 5'd6: begin
          step_use = USE_INTERPOLATE;
          step_index = 2'(step - 5'd3);
          step_a1 = A_LO_QUAT;
          step_b1 = B_ALPHA;
          step_a2 = A_HI_QUAT;
          step_b2 = B_ALPHA;
          step_a1_part = 2'(step - 5'd3);
          step_a2_part = 2'(step - 5'd3);
        end

        // translation of each axis in a free slot after its difference
        5'd7, 5'd13, 5'd18: begin
          step_use = USE_TRANS;
          step_index = (step == 5'd7) ? 2'd0 : ((step == 5'd13) ? 2'd1 : 2'd2);
          step_a1 = A_DELTA;
          step_b1 = B_ALPHA;
          step_a2 = A_DELTA;
          step_b2 = B_ALPHA;
        end

        // |qa|^2 as soon as the components are ready
        5'd8: begin
          step_use = USE_NORM_FIRST;
          step_a2_part = X;
          step_b2_part = X;
        end
        5'd10: begin
          step_use = USE_NORM_LAST;
          step_a1_part = Y;
          step_b1_part = Y;
          step_a2_part = Z;
          step_b2_part = Z;
        end

        // qn = qa * f, with f split at bit 16 over the two multipliers
        5'd14, 5'd15, 5'd16, 5'd17: begin
          step_use = USE_NORMALIZE;
          step_index = 2'(step - 5'd13);
          step_a1_part = 2'(step - 5'd13);
          step_a2_part = 2'(step - 5'd13);
          step_b1 = B_SCALE;
          step_b2 = B_SCALE;
        end

        // diagonal R22, R11, R00 as soon as their components are ready
        5'd20: begin
          step_use = USE_DIAGONAL;
          step_index = 2'd2;
          step_a1_part = X;
          step_b1_part = X;
          step_a2_part = Y;
          step_b2_part = Y;
        end
        5'd21: begin
          step_use = USE_DIAGONAL;
          step_index = 2'd1;
          step_a1_part = X;
          step_b1_part = X;
          step_a2_part = Z;
          step_b2_part = Z;
        end
        5'd22: begin
          step_use = USE_DIAGONAL;
          step_index = 2'd0;
          step_a1_part = Y;
          step_b1_part = Y;
          step_a2_part = Z;
          step_b2_part = Z;
        end

        // off-diagonal pairs (xy, wz), (xz, wy), (yz, wx)
        5'd23: begin
          step_use = USE_CROSS;
          step_index = 2'd0;
          step_a1_part = X;
          step_b1_part = Y;
          step_b2_part = Z;
        end
        5'd24: begin
          step_use = USE_CROSS;
          step_index = 2'd1;
          step_a1_part = X;
          step_b1_part = Z;
          step_b2_part = Y;
        end
        5'd25: begin
          step_use = USE_CROSS;
          step_index = 2'd2;
          step_a1_part = Y;
          step_b1_part = Z;
          step_b2_part = X;
        end
        default: begin
        end
      endcase

      // the identity takes constants for its pose words
      if (identity) begin
        if ((step_a1 == A_LO_QUAT) || (step_a1 == A_HI_QUAT)) begin
          step_a1 = A_IDENTITY;
        end
        if ((step_a2 == A_LO_QUAT) || (step_a2 == A_HI_QUAT)) begin
          step_a2 = A_IDENTITY;
        end
        if (step_b1 == B_HI_QUAT) begin
          step_b1 = B_IDENTITY;
        end
        if (step_b2 == B_HI_QUAT) begin
          step_b2 = B_IDENTITY;
        end
      end
    end
  end

  // Stage tags
  use_t issue_use;
  logic [1:0] issue_index;
  logic issue_identity;
  first_t issue_a1;
  first_t issue_a2;
  second_t issue_b1;
  second_t issue_b2;
  logic [1:0] issue_a1_part;
  logic [1:0] issue_a2_part;
  logic [1:0] issue_b1_part;
  logic [1:0] issue_b2_part;
  use_t operand_use;
  logic [1:0] operand_index;
  logic operand_identity;
  use_t tree_use;
  logic [1:0] tree_index;
  logic tree_identity;
  use_t product_use;
  logic [1:0] product_index;
  use_t round_use;
  logic [1:0] round_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_use <= USE_NONE;
      issue_index <= 2'd0;
      issue_identity <= 1'b0;
      issue_a1 <= A_QUAT;
      issue_a2 <= A_QUAT;
      issue_b1 <= B_QUAT;
      issue_b2 <= B_QUAT;
      issue_a1_part <= W;
      issue_a2_part <= W;
      issue_b1_part <= W;
      issue_b2_part <= W;
      operand_use <= USE_NONE;
      operand_index <= 2'd0;
      operand_identity <= 1'b0;
      tree_use <= USE_NONE;
      tree_index <= 2'd0;
      tree_identity <= 1'b0;
      product_use <= USE_NONE;
      product_index <= 2'd0;
      round_use <= USE_NONE;
      round_index <= 2'd0;
    end else begin
      issue_use <= step_use;
      issue_index <= step_index;
      issue_identity <= identity;
      issue_a1 <= step_a1;
      issue_a2 <= step_a2;
      issue_b1 <= step_b1;
      issue_b2 <= step_b2;
      issue_a1_part <= step_a1_part;
      issue_a2_part <= step_a2_part;
      issue_b1_part <= step_b1_part;
      issue_b2_part <= step_b2_part;
      operand_use <= issue_use;
      operand_index <= issue_index;
      operand_identity <= issue_identity;
      tree_use <= operand_use;
      tree_index <= operand_index;
      tree_identity <= operand_identity;
      product_use <= tree_use;
      product_index <= tree_index;
      round_use <= product_use;
      round_index <= product_index;
    end
  end

  // Operand selection
  logic signed [21:0] delta;
  logic signed [15:0] quat [4];
  logic signed [32:0] scale;
  logic flip;
  logic signed [16:0] select_a1;
  logic signed [16:0] select_a2;
  logic signed [16:0] select_b1;
  logic signed [16:0] select_b2;

  always_comb begin
    case (issue_a1)
      A_LO_QUAT: select_a1 = pose_part(tq_lo_quat, issue_a1_part);
      A_HI_QUAT: select_a1 = pose_part(tq_hi_quat, issue_a1_part);
      A_IDENTITY: select_a1 = identity_part(issue_a1_part);
      A_DELTA: select_a1 = 17'(delta >>> 16);
      default: select_a1 = 17'(quat[issue_a1_part]);
    endcase
  end

  always_comb begin
    case (issue_a2)
      A_LO_QUAT: select_a2 = pose_part(tq_lo_quat, issue_a2_part);
      A_HI_QUAT: select_a2 = pose_part(tq_hi_quat, issue_a2_part);
      A_IDENTITY: select_a2 = identity_part(issue_a2_part);
      A_DELTA: select_a2 = $signed({1'b0, delta[15:0]});
      default: select_a2 = 17'(quat[issue_a2_part]);
    endcase
  end

  always_comb begin
    case (issue_b1)
      B_HI_QUAT: select_b1 = pose_part(tq_hi_quat, issue_b1_part);
      B_IDENTITY: select_b1 = identity_part(issue_b1_part);
      B_ALPHA: select_b1 = $signed({1'b0, alpha});
      B_SCALE: select_b1 = scale[32:16];
      default: select_b1 = 17'(quat[issue_b1_part]);
    endcase
  end

  always_comb begin
    case (issue_b2)
      B_HI_QUAT: select_b2 = pose_part(tq_hi_quat, issue_b2_part);
      B_IDENTITY: select_b2 = identity_part(issue_b2_part);
      B_ALPHA: select_b2 = $signed({1'b0, alpha});
      B_SCALE: select_b2 = $signed({1'b0, scale[15:0]});
      default: select_b2 = 17'(quat[issue_b2_part]);
    endcase
  end

  logic operand_clk;
  logic signed [16:0] operand_a1;
  logic signed [16:0] operand_b1;
  logic signed [16:0] operand_a2;
  logic signed [16:0] operand_b2;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue_use != USE_NONE),
    .test_enable (test_enable),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a1 <= select_a1;
    operand_b1 <= select_b1;
    operand_a2 <= select_a2;
    operand_b2 <= select_b2;
  end

  // Multipliers, radix-4 Booth on the multiplier operand. That operand lies
  // in [-32768, 65535], so its top digit is 0 or +1 and has no negation bit.
  // Each partial product has its sign bit inverted, and the constant this
  // leaves, -2^17 times the sum of 4^k, sits in the first row's upper bits.
  // We reduce the rows here rather than in a carry_save_tree instance,
  // because the flow keeps a module that size apart and would not simplify
  // its constant bits.
  logic tree_clk;
  logic [33:0] product [2];
  logic product_b_negative;

  clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (operand_use != USE_NONE),
    .test_enable (test_enable),
    .gclk        (tree_clk)
  );

  for (genvar m = 0; m < 2; m++) begin : g_multiplier
    logic signed [16:0] multiplicand;
    logic signed [16:0] multiplier;
    logic [7:0] negate;
    logic [8:0][33:0] partial;
    logic [1:0][33:0] reduced;
    logic [1:0][33:0] rows;

    assign multiplicand = (m == 0) ? operand_a1 : operand_a2;
    assign multiplier = (m == 0) ? operand_b1 : operand_b2;

    for (genvar k = 0; k < 8; k++) begin : g_digit
      logic [2:0] triple;
      logic one;
      logic two;
      logic [17:0] multiple;
      logic [17:0] term;

      if (k == 0) begin : g_first
        assign triple = {multiplier[1:0], 1'b0};
      end else begin : g_next
        assign triple = multiplier[2 * k + 1 -: 3];
      end

      assign one = triple[1] ^ triple[0];
      assign two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
      assign negate[k] = triple[2] & ~(triple[1] & triple[0]);
      assign multiple = ({18{one}} & 18'(multiplicand)) | ({18{two}} & {multiplicand, 1'b0});
      assign term = multiple ^ {18{negate[k]}};

      if (k == 0) begin : g_row_first
        assign partial[k] = {14'h1555, ~term[17], term[17], term[17], term[16:0]};
      end else begin : g_row_next
        assign partial[k] = (34'({~term[17], term[16:0]}) << (2 * k)) | (34'(negate[k - 1]) << (2 * k - 2));
      end
    end

    // top digit
    logic [17:0] top;

    assign top = (multiplier[15] && !multiplier[16]) ? 18'(multiplicand) : 18'd0;
    assign partial[8] = (34'({~top[17], top[16:0]}) << 16) | (34'(negate[7]) << 14);

    // 9, 6, 4, 3, then 2 rows
    logic [5:0][33:0] level_1;
    logic [3:0][33:0] level_2;
    logic [2:0][33:0] level_3;

    assign level_1[1:0] = compress(partial[0], partial[1], partial[2]);
    assign level_1[3:2] = compress(partial[3], partial[4], partial[5]);
    assign level_1[5:4] = compress(partial[6], partial[7], partial[8]);
    assign level_2[1:0] = compress(level_1[0], level_1[1], level_1[2]);
    assign level_2[3:2] = compress(level_1[3], level_1[4], level_1[5]);
    assign level_3[1:0] = compress(level_2[0], level_2[1], level_2[2]);
    assign level_3[2] = level_2[3];
    assign reduced = compress(level_3[0], level_3[1], level_3[2]);

    always_ff @(posedge tree_clk) begin
      rows <= reduced;
    end

    assign product[m] = rows[0] + rows[1];
  end

  // The aligned products have an unsigned multiplier, so the sign of
  // product_b is known a stage early and does not wait for the carry chain.
  always_ff @(posedge tree_clk) begin
    product_b_negative <= operand_a2[16] && (operand_b2 != '0);
  end

  // Product stage. A product that the combine stage subtracts is inverted
  // here and its +1 enters there. product_b holds the value whose negation
  // the total takes, so the sum of the cross terms can use it as it is.
  logic product_clk;
  logic negate_a;
  logic invert_b;
  logic align;
  logic signed [33:0] aligned_b;
  logic trans_carry;
  logic signed [33:0] base_next;
  logic signed [15:0] interpolate_base;
  logic signed [20:0] trans_base;
  logic signed [20:0] trans_end;
  logic signed [33:0] product_a;
  logic signed [33:0] product_b;
  logic signed [33:0] base;
  logic base_accumulator;
  logic carry_a;
  logic carry_in;
  logic low_zero;

  assign negate_a = (tree_use == USE_INTERPOLATE) || (tree_use == USE_NORM_FIRST) || (tree_use == USE_NORM_LAST)
                 || (tree_use == USE_DIAGONAL);
  assign invert_b = (tree_use == USE_DOT_FIRST) || (tree_use == USE_DOT_LAST) || (tree_use == USE_TRANS)
                 || (tree_use == USE_NORMALIZE) || ((tree_use == USE_INTERPOLATE) && !flip);
  assign align = (tree_use == USE_TRANS) || (tree_use == USE_NORMALIZE);
  assign aligned_b = align ? {{16{product_b_negative}}, product[1][33:16]} : $signed(product[1]);

  // A wide product is product_a * 2^16 + product_b. The translation rounds
  // alpha * (T1 - T0) alone, so its carry comes from the product bits.
  assign trans_carry = product[1][15] && ((product[1][14:0] != '0) || (product[0][0] ^ product[1][16]));

  // Base of the total: T0, q0 * 2^16 with the half for rounding, or a constant
  assign interpolate_base = tree_identity ? 16'(identity_part(tree_index)) : 16'(pose_part(tq_lo_quat, tree_index));
  assign trans_base = tree_identity ? 21'sd0 : trans_part(tq_lo_trans, tree_index);
  assign trans_end = tree_identity ? 21'sd0 : trans_part(tq_hi_trans, tree_index);

  always_comb begin
    case (tree_use)
      USE_DIFFERENCE: base_next = 34'(trans_end);
      USE_TRANS: base_next = 34'(trans_base);
      USE_INTERPOLATE: base_next = {18'(interpolate_base), 16'h8000};
      USE_NORM_FIRST: base_next = 34'sd3 <<< 30;
      USE_NORMALIZE: base_next = 34'sd1 <<< 14;
      USE_DIAGONAL: base_next = (34'sd1 <<< 29) + (34'sd1 <<< 13);
      USE_CROSS: base_next = 34'sd1 <<< 13;
      default: base_next = '0;
    endcase
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (tree_use != USE_NONE),
    .test_enable (test_enable),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_a <= negate_a ? ~product[0] : product[0];
    if (tree_use == USE_DIFFERENCE) begin
      product_b <= 34'(trans_base);
    end else begin
      product_b <= invert_b ? ~aligned_b : aligned_b;
    end
    base <= base_next;
    base_accumulator <= (tree_use == USE_DOT_LAST) || (tree_use == USE_NORM_LAST);
    carry_a <= negate_a;
    carry_in <= !invert_b || ((tree_use == USE_TRANS) && trans_carry);
    low_zero <= (product[1][15:0] == '0);
  end

  // Combine stage
  logic signed [33:0] accumulator;
  logic [33:0] row;
  logic [33:0] partial_sum;
  logic [32:0] partial_carry;
  logic signed [33:0] total;
  logic [33:0] cross_sum;
  logic [32:0] cross_carry;
  logic signed [33:0] sum;
  logic tie;
  logic signed [15:0] interpolate_result;

  // total = row + product_a - product_b + carries, with row the base or the
  // accumulator. Three operands in carry-save form, then one adder whose
  // carry input rides on an extra low bit.
  assign row = base | ({34{base_accumulator}} & accumulator);
  assign partial_sum = row ^ product_a ^ ~product_b;
  assign partial_carry = 33'((row & product_a) | (row & ~product_b) | (product_a & ~product_b));
  assign total = 34'(({partial_sum, carry_in} + {partial_carry, carry_a, carry_in}) >> 1);

  // sum of the cross terms plus the half for rounding
  localparam logic [33:0] CROSS_HALF = 34'd1 << 13;

  assign cross_sum = product_a ^ product_b ^ CROSS_HALF;
  assign cross_carry = 33'((product_a & product_b) | (product_a & CROSS_HALF) | (product_b & CROSS_HALF));
  assign sum = $signed(cross_sum + {cross_carry, 1'b0});

  // qa = rne(total, 16), the half being in the base
  assign tie = (total[15:0] == '0);
  assign interpolate_result = {total[31:17], total[16] && !tie};

  // Accumulator, f, T1 - T0 and the sign of q1
  logic accumulator_clk;
  logic scale_clk;
  logic delta_clk;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      ((product_use == USE_DOT_FIRST) || (product_use == USE_NORM_FIRST)),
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

  clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (product_use == USE_DIFFERENCE),
    .test_enable (test_enable),
    .gclk        (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta <= total[21:0];
  end

  always_ff @(posedge clk) begin
    if (product_use == USE_DOT_LAST) begin
      flip <= total[33];
    end
  end

  // Rounding stage, for qn and the matrix
  logic round_clk;
  logic [21:0] round_total;
  logic [21:0] round_sum;
  logic round_low_zero;
  logic signed [15:0] total_entry;
  logic signed [15:0] sum_entry;
  logic signed [15:0] normalize_result;

  clock_gate u_round_gate (
    .clk         (clk),
    .enable      ((product_use == USE_NORMALIZE) || (product_use == USE_DIAGONAL) || (product_use == USE_CROSS)),
    .test_enable (test_enable),
    .gclk        (round_clk)
  );

  // Below bit 13 a rounding only asks whether the bits are all zero
  always_ff @(posedge round_clk) begin
    round_total <= {total[33:13], total[12:0] == '0};
    round_sum <= {sum[33:13], sum[12:0] == '0};
    round_low_zero <= low_zero;
  end

  assign total_entry = round_entry(round_total);
  assign sum_entry = round_entry(round_sum);
  assign normalize_result = round_quat(round_total, round_low_zero);

  assign last_write = (round_use == USE_CROSS) && (round_index == 2'd2);

  // qa, then qn, one component register each
  for (genvar j = 0; j < 4; j++) begin : g_quat
    logic interpolate_write;
    logic normalize_write;
    logic quat_clk;
    logic signed [15:0] value;

    assign interpolate_write = (product_use == USE_INTERPOLATE) && (product_index == 2'(j));
    assign normalize_write = (round_use == USE_NORMALIZE) && (round_index == 2'(j));

    clock_gate u_quat_gate (
      .clk         (clk),
      .enable      (interpolate_write || normalize_write),
      .test_enable (test_enable),
      .gclk        (quat_clk)
    );

    always_ff @(posedge quat_clk) begin
      if (interpolate_write) begin
        value <= interpolate_result;
      end else begin
        value <= normalize_result;
      end
    end

    assign quat[j] = value;
  end

  // Translation and status of the result
  logic signed [20:0] trans [3];
  logic [3:0] result_status;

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

  always_ff @(posedge clk) begin
    if ((product_use == USE_TRANS) && (product_index == 2'd0)) begin
      result_status <= status;
    end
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
    mx_status <= result_status;
  end

  // pose ring grants only a pending read
  always @(posedge clk) begin
    if (tq_grant) begin
      assert (tq_req) else $error("tq_grant without tq_req");
    end
  end

  // Booth top digit needs the multiplier operand in [-32768, 65535]
  always @(posedge clk) begin
    if (operand_use != USE_NONE) begin
      assert (!(operand_b1[16] && !operand_b1[15]) && !(operand_b2[16] && !operand_b2[15]))
        else $error("multiplier operand below -32768");
    end
  end

  // a result completes only into an empty holding buffer
  always @(posedge clk) begin
    if (last_write) begin
      assert (!complete) else $error("result completed over a pending one");
    end
  end

endmodule
