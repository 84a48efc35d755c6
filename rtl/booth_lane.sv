// One row lane of the rotation array.
// The lane keeps radix-4 Booth digits of the matrix rows it computes for two
// groups (slots), recoded once when a matrix is taken. A task names a slot and
// a row; its digits are picked into the digit register while the point moves
// into the transport register, and three cycles later the lane presents the
// row rounded to 25 bits.
module booth_lane #(
  parameter int ROWS = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               matrix_load,
  input  logic               matrix_slot,
  input  logic [ROWS*48-1:0] matrix_rows,
  input  logic [ROWS*21-1:0] matrix_trans,
  input  logic               task_valid,
  input  logic               task_slot,
  input  logic [1:0]         task_row,
  input  logic               point_load,
  input  logic [47:0]        point,
  output logic [24:0]        row_value
);

  localparam int DIGIT_BITS = 72;

  // -2^16 for every partial product, -2^35 for the translation and 2^11 to
  // round half up, modulo 2^37; its bits fill free places of sparse rows
  localparam logic [36:0] CONSTANT = 37'h17_0001_0800;
  localparam logic [36:0] CONSTANT_LOW = 37'h00_0001_0000;
  localparam logic [36:0] CONSTANT_HIGH = 37'h07_0000_0000;

  // Booth digit as {neg, two, one}; a zero digit never has neg set
  function automatic logic [23:0] booth_recode(input logic [15:0] entry);
    logic [16:0] bits;
    logic [2:0]  triple;
    logic [23:0] digits;
    bits = {entry, 1'b0};
    for (int k = 0; k < 8; k++) begin
      triple = bits[2*k +: 3];
      digits[3*k] = triple[1] ^ triple[0];
      digits[3*k+1] = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
      digits[3*k+2] = triple[2] & ~(triple[1] & triple[0]);
    end
    return digits;
  endfunction

  // matrix slots
  logic [ROWS*DIGIT_BITS-1:0] recoded;

  for (genvar h = 0; h < ROWS; h++) begin : g_recode
    for (genvar j = 0; j < 3; j++) begin : g_entry
      assign recoded[(3*h+j)*24 +: 24] = booth_recode(matrix_rows[48*h+16*j +: 16]);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic                       slot_clk;
    logic [ROWS*DIGIT_BITS-1:0] digits;
    logic [ROWS*21-1:0]         trans;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (matrix_load && (matrix_slot == 1'(s))),
      .test_enable (test_enable),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      digits <= recoded;
      trans <= matrix_trans;
    end
  end

  // stage control
  logic product_valid;
  logic product_slot;
  logic sum_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_slot <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      product_valid <= task_valid;
      product_slot <= task_slot;
      sum_valid <= product_valid;
    end
  end

  // task row of the slot
  logic [ROWS*DIGIT_BITS-1:0] slot_digits;
  logic [ROWS*21-1:0]         slot_trans;
  logic [DIGIT_BITS-1:0]      task_digits;

  assign slot_digits = task_slot ? g_slot[1].digits : g_slot[0].digits;

  if (ROWS == 1) begin : g_one_row
    logic unused_row;

    assign unused_row = ^task_row;
    assign task_digits = slot_digits;
  end else begin : g_rows
    logic [1:0] product_row;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_row <= 2'd0;
      end else begin
        product_row <= task_row;
      end
    end

    assign task_digits = slot_digits[DIGIT_BITS*task_row +: DIGIT_BITS];
  end

  // Picking the digits here, ahead of the product stage, keeps the slot and
  // row selects out of the partial products' path.
  logic                  task_clk;
  logic [DIGIT_BITS-1:0] digits;

  clock_gate u_task_gate (
    .clk         (clk),
    .enable      (task_valid),
    .test_enable (test_enable),
    .gclk        (task_clk)
  );

  always_ff @(posedge task_clk) begin
    digits <= task_digits;
  end

  // transport register
  logic        point_clk;
  logic [47:0] point_q;

  clock_gate u_point_gate (
    .clk         (clk),
    .enable      (point_load),
    .test_enable (test_enable),
    .gclk        (point_clk)
  );

  always_ff @(posedge point_clk) begin
    point_q <= point;
  end

  // translation of the task's row, ahead of the product tree
  logic [20:0] translation;

  assign slot_trans = product_slot ? g_slot[1].trans : g_slot[0].trans;

  if (ROWS == 1) begin : g_one_trans
    assign translation = slot_trans;
  end else begin : g_row_trans
    assign translation = slot_trans[21*g_rows.product_row +: 21];
  end

  // partial products, translation and constants in one tree
  logic [27:0][36:0] partial;

  for (genvar j = 0; j < 3; j++) begin : g_coordinate
    logic [16:0] coordinate;
    logic [7:0]  negate;

    assign coordinate = {point_q[16*j+15], point_q[16*j +: 16]};

    for (genvar k = 0; k < 8; k++) begin : g_digit
      logic [2:0]  digit;
      logic [16:0] multiple;
      logic [16:0] term;

      assign digit = digits[(8*j+k)*3 +: 3];
      assign multiple = ({17{digit[0]}} & coordinate) | ({17{digit[1]}} & {coordinate[15:0], 1'b0});
      assign term = multiple ^ {17{digit[2]}};
      assign negate[k] = digit[2];

      // sign bit inverted, the missing -2^16 of every term is in the constant
      if (k == 0) begin : g_first
        assign partial[8*j+k] = 37'({~term[16], term[15:0]});
      end else begin : g_next
        assign partial[8*j+k] = (37'({~term[16], term[15:0]}) << (2 * k)) | (37'(negate[k-1]) << (2 * k - 2));
      end
    end

    assign partial[24+j] = (37'(negate[7]) << 14) | ((j == 0) ? CONSTANT_LOW : ((j == 1) ? CONSTANT_HIGH : 37'd0));
  end

  assign partial[27] = {CONSTANT[36], ~translation[20], translation[19:0], 3'd0, CONSTANT[11], 11'd0};

  // The tree stops at three rows to leave its last level to the sum stage.
  logic [2:0][36:0] product_rows;

  carry_save_tree #(
    .INPUTS  (28),
    .OUTPUTS (3),
    .WIDTH   (37)
  ) u_product_tree (
    .rows    (partial),
    .reduced (product_rows)
  );

  logic             sum_clk;
  logic [2:0][36:0] sum_rows;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_enable),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_rows <= product_rows;
  end

  // last tree level
  logic [1:0][36:0] final_rows;

  carry_save_tree #(
    .INPUTS  (3),
    .OUTPUTS (2),
    .WIDTH   (37)
  ) u_sum_tree (
    .rows    (sum_rows),
    .reduced (final_rows)
  );

  // The carry-propagate add is split over the sum and round stages. An
  // exact tie leaves the fraction zero after the added half, and clearing
  // bit 0 then turns the rounding up into rounding to even.
  logic [20:0] low_total;
  logic        low_carry;
  logic        tie;

  assign {low_carry, low_total} = {1'b0, final_rows[0][20:0]} + {1'b0, final_rows[1][20:0]};
  assign tie = low_total[11:0] == 12'd0;

  logic        round_clk;
  logic [8:0]  round_low;
  logic [15:0] round_sum;
  logic [15:0] round_carry;
  logic        round_carry_in;

  clock_gate u_round_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_enable),
    .gclk        (round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_low <= {low_total[20:13], low_total[12] & !tie};
    round_sum <= final_rows[0][36:21];
    round_carry <= final_rows[1][36:21];
    round_carry_in <= low_carry;
  end

  // integer bits of the row
  logic [15:0] round_high;

  assign round_high = round_sum + round_carry + {15'd0, round_carry_in};
  assign row_value = {round_high, round_low};

endmodule
