// Bracket search: finds the poses (k, k+1) around each group timestamp t.
// An eight-entry window of stamp words follows the index in four slots of one
// even and one odd pose, refilled from the stamp SRAMs and from each new pose.
// Each entry's compare against t is kept in registered parts, so the
// one-cycle step only selects two entries' results and picks the next index.
module bracket_search (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // header FIFO
  input  logic         hdr_valid,
  input  logic [31:0]  hdr_stamp,
  input  logic         hdr_skip,
  output logic         hdr_take,

  // stamp refill from the pose ring
  output logic         sr_req,
  output logic [7:0]   sr_addr,
  input  logic         sr_grant,
  input  logic [47:0]  sr_even_data,    // second cycle after sr_grant
  input  logic [47:0]  sr_odd_data,     // second cycle after sr_grant
  output logic         use_valid,
  output logic [8:0]   use_index,

  // ring state
  input  logic [9:0]   pose_count,
  input  logic [8:0]   pose_oldest,
  input  logic [8:0]   pose_newest,
  input  logic         pose_new,
  input  logic [8:0]   pose_new_index,
  input  logic [47:0]  pose_new_word,   // held until the next pose write
  input  logic         pose_rebase,

  // bracket to the transform generator
  output logic         br_valid,
  input  logic         br_ready,        // tq_req for the bracket must rise by the next cycle
  output logic [8:0]   br_lo_index,
  output logic [8:0]   br_hi_index,
  output logic [15:0]  br_alpha,
  output logic [3:0]   br_status,
  output logic         br_identity,

  // configuration and counters
  input  logic [23:0]  cfg_timeout,
  output logic         cnt_groups_clamped,
  output logic         cnt_groups_extrapolated
);

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    SELECT,
    SUBTRACT,
    MULTIPLY,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    BRACKET,
    CLAMP,
    NEWEST,
    IDENTITY
  } outcome_t;

  state_t      state;
  outcome_t    outcome;
  logic        outcome_few;

  // index and window
  logic [8:0]  index;
  logic [7:0]  pair;
  logic        mode_up;
  logic [47:0] word [8];
  logic [7:0]  valid;
  logic [7:0]  fresh;
  logic [7:0]  top_differs;
  logic [7:0]  high_less;
  logic [7:0]  high_equal;
  logic [7:0]  low_less;
  logic [3:0]  pending;

  // ring view two cycles late, in step with a new pose's compare bits
  logic [8:0]  newest_late;
  logic [9:0]  count_late;
  logic [8:0]  newest_view;
  logic [9:0]  count_view;

  // group
  logic [31:0] group_stamp;
  logic        waiting;
  logic [23:0] wait_cycles;
  logic        stale;
  logic        rebase_pending;
  logic        handoff;

  // refill and new pose
  logic [1:0]  request_slot;
  logic        return_first;
  logic [7:0]  return_first_pair;
  logic        return_fill;
  logic [7:0]  return_pair;
  logic        new_fill;
  logic [2:0]  new_entry;

  // recompute sweep after a new t
  logic [1:0]  sweep_base;
  logic        sweep_down;
  logic [2:0]  sweep_step [2];

  // alpha
  logic [40:0] product;
  logic [31:0] multiplicand;
  logic        alpha_used;
  logic [3:0]  multiply_step;

  // ring tests
  logic [8:0]  index_distance;
  logic        index_retained;
  logic        at_oldest;
  logic        at_newest;
  logic        no_pose;
  logic        few_poses;
  logic        frozen;
  logic        jump;

  // compare step
  logic [7:0]  ready;
  logic [7:0]  later;
  logic [7:0]  stamp_le;
  logic [7:0]  stamp_gt;
  logic [2:0]  entry;
  logic [2:0]  entry_above;
  logic [7:0]  le_above;
  logic [7:0]  gt_above;
  logic        le_this;
  logic        gt_this;
  logic        le_next;
  logic        gt_next;
  logic [23:0] elapsed;
  logic        expired;
  logic        go_now;
  logic        searching;
  logic        newest_case;
  logic        step_up;
  logic        step_down;
  logic        found_bracket;
  logic        found_clamp;
  logic        found_newest;
  logic        found;
  logic        move_down;
  logic [8:0]  index_next;
  logic        take;
  logic        take_group;

  // slot retargeting
  logic [3:0]  up_relative;
  logic [3:0]  down_relative;
  logic [3:0]  up_slots;
  logic [3:0]  down_slots;
  logic [3:0]  retarget;

  // refill request
  logic        request_granted;
  logic        request_cancelled;
  logic        request_free;
  logic [3:0]  pending_relative;
  logic        choice_valid;
  logic [1:0]  choice_relative;
  logic [1:0]  choice_slot;
  logic [7:0]  choice_offset;
  logic [3:0]  choice_mask;

  // fill checks one cycle ahead
  logic [7:0]  return_offset;
  logic [7:0]  new_offset;
  logic [8:0]  even_distance;
  logic [8:0]  odd_distance;
  logic        even_retained;
  logic        odd_retained;

  // compare units, one per parity
  logic [1:0]  unit_fill;
  logic [1:0]  unit_recompute;
  logic [1:0]  sweep_offset [2];
  logic [1:0]  unit_slot [2];
  logic [47:0] unit_window_word [2];
  logic [47:0] unit_fill_word [2];
  logic [31:0] unit_stamp [2];
  logic [1:0]  unit_top_differs;
  logic [1:0]  unit_high_less;
  logic [1:0]  unit_high_equal;
  logic [1:0]  unit_low_less;

  // window update
  logic [7:0]  entry_load;
  logic [7:0]  entry_computed;
  logic [7:0]  valid_next;
  logic [7:0]  fresh_next;
  logic [7:0]  entry_clk;

  // result
  logic [31:0] stamp_lower;
  logic [15:0] inverse_upper;
  logic [25:0] partial_sum;
  logic        round_up;
  logic [16:0] rounded;
  logic [15:0] alpha;
  logic        result_clk;
  logic        multiply_clk;
  logic        group_clk;

  assign pair = index[8:1];
  assign use_index = index;
  assign use_valid = hdr_valid || (state != IDLE) || br_valid || handoff;

  // Ring tests
  // Retention and the oldest pose come live from the ring, so a pose dropped
  // this cycle is never stepped to. The newest pose and the count come from
  // the late view, because a new pose's compare bits are two cycles behind.
  assign index_distance = index - pose_oldest;
  assign index_retained = ({1'b0, index_distance} < pose_count);
  assign at_oldest = (index == pose_oldest);
  assign at_newest = (index == newest_view);
  assign no_pose = (count_view == 10'd0);
  assign few_poses = (count_view[9:1] == 9'd0);
  assign frozen = (state == SELECT) || (state == SUBTRACT) || (state == MULTIPLY) || (state == FINISH);
  assign jump = !frozen && (rebase_pending || pose_rebase || ((pose_count != 10'd0) && !index_retained));

  // Compare step
  // An entry's stamp is later than t when the sign of t - stamp is set, taken
  // from the registered parts of the compare.
  assign ready = valid & fresh;
  assign later = top_differs ^ (high_less | (high_equal & low_less));
  assign stamp_le = ready & ~later;
  assign stamp_gt = ready & later;
  assign entry = index[2:0];
  assign entry_above = entry + 3'd1;
  assign le_above = {stamp_le[0], stamp_le[7:1]};
  assign gt_above = {stamp_gt[0], stamp_gt[7:1]};
  assign le_this = stamp_le[entry];
  assign gt_this = stamp_gt[entry];
  assign le_next = le_above[entry];
  assign gt_next = gt_above[entry];

  // Wait for a newer pose
  assign elapsed = waiting ? wait_cycles : 24'd0;
  assign expired = (elapsed >= cfg_timeout);
  assign go_now = stale || expired;

  assign searching = (state == SEARCH) && !jump;
  assign newest_case = no_pose || (le_this && at_newest);
  assign step_down = searching && !no_pose && gt_this && !at_oldest;
  assign step_up = searching && !no_pose && le_this && !at_newest && le_next;
  assign found_clamp = searching && !no_pose && gt_this && at_oldest;
  assign found_bracket = searching && !no_pose && le_this && !at_newest && gt_next;
  assign found_newest = searching && newest_case && go_now;
  assign found = found_clamp || found_bracket || found_newest;

  // after a newest-pose result the index rests at max(o, n - 1)
  assign move_down = step_down || ((state == SELECT) && (outcome == NEWEST) && !at_oldest);

  always_comb begin
    if (jump) begin
      index_next = pose_oldest;
    end else if (step_up) begin
      index_next = index + 9'd1;
    end else if (move_down) begin
      index_next = index - 9'd1;
    end else begin
      index_next = index;
    end
  end

  // Header take
  assign take = (state == IDLE) && hdr_valid && !hdr_take && (hdr_skip || !br_valid);
  assign take_group = take && !hdr_skip;

  // slot P + r of a relative mask, and back
  function automatic logic [3:0] rotate_up(input logic [3:0] relative, input logic [1:0] base);
    case (base)
      2'd0: return relative;
      2'd1: return {relative[2:0], relative[3]};
      2'd2: return {relative[1:0], relative[3:2]};
      default: return {relative[0], relative[3:1]};
    endcase
  endfunction

  function automatic logic [3:0] rotate_down(input logic [3:0] slots, input logic [1:0] base);
    case (base)
      2'd0: return slots;
      2'd1: return {slots[0], slots[3:1]};
      2'd2: return {slots[1:0], slots[3:2]};
      default: return {slots[2:0], slots[3]};
    endcase
  endfunction

  // Slot retargeting
  // Slots hold the pairs P and P + 1 around the index pair P, and either
  // P + 2, P + 3 (stepping up) or P - 2, P - 1 (stepping down). Bit r of a
  // relative mask marks slot P + r, whose pair changes with that step.
  assign up_relative = {!mode_up, !mode_up, 1'b0, index[0]};
  assign down_relative = {mode_up, mode_up, !index[0], 1'b0};

  assign up_slots = rotate_up(up_relative, pair[1:0]);
  assign down_slots = rotate_up(down_relative, pair[1:0]);

  always_comb begin
    if (jump) begin
      retarget = 4'hF;
    end else if (step_up) begin
      retarget = up_slots;
    end else if (move_down) begin
      retarget = down_slots;
    end else begin
      retarget = 4'h0;
    end
  end

  // Refill request
  // The slot nearest the index goes first. A request whose slot changes pair
  // before its grant is dropped, and the slot's pending bit brings it back.
  assign request_granted = sr_req && sr_grant;
  assign request_cancelled = sr_req && !sr_grant && retarget[request_slot];
  assign request_free = !sr_req || request_granted || request_cancelled;

  assign pending_relative = rotate_down(pending, pair[1:0]);

  always_comb begin
    choice_valid = 1'b1;
    if (pending_relative[0]) begin
      choice_relative = 2'd0;
    end else if (pending_relative[1]) begin
      choice_relative = 2'd1;
    end else if (pending_relative[2] && (mode_up || !pending_relative[3])) begin
      choice_relative = 2'd2;
    end else if (pending_relative[3]) begin
      choice_relative = 2'd3;
    end else begin
      choice_relative = 2'd0;
      choice_valid = 1'b0;
    end
  end

  assign choice_slot = pair[1:0] + choice_relative;

  always_comb begin
    case (choice_relative)
      2'd0: choice_offset = 8'd0;
      2'd1: choice_offset = 8'd1;
      2'd2: choice_offset = mode_up ? 8'd2 : 8'hFE;
      default: choice_offset = mode_up ? 8'd3 : 8'hFF;
    endcase
  end

  always_comb begin
    choice_mask = 4'h0;
    choice_mask[choice_slot] = choice_valid && request_free;
  end

  // Fill checks
  // A refill or a new pose lands only in a slot that still holds its pair.
  // Both checks are made a cycle ahead of the fill to keep the index out of
  // the compare path. A pose written while its own read was in flight comes
  // back stale; the pose itself lands over it one cycle later, before the
  // late view lets the step reach it.
  function automatic logic slot_holds(input logic [7:0] offset, input logic up);
    if (offset < 8'd2) begin
      return 1'b1;
    end else if (up) begin
      return offset < 8'd4;
    end else begin
      return offset >= 8'hFE;
    end
  endfunction

  assign return_offset = return_first_pair - pair;
  assign new_offset = pose_new_index[8:1] - pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sr_req <= 1'b0;
      sr_addr <= 8'd0;
      request_slot <= 2'd0;
      pending <= 4'hF;
      return_first <= 1'b0;
      return_first_pair <= 8'd0;
      return_fill <= 1'b0;
      return_pair <= 8'd0;
      new_fill <= 1'b0;
      new_entry <= 3'd0;
    end else begin
      pending <= (pending & ~choice_mask) | retarget;
      if (request_free) begin
        sr_req <= choice_valid && !retarget[choice_slot];
        sr_addr <= pair + choice_offset;
        request_slot <= choice_slot;
      end
      return_first <= request_granted;
      return_first_pair <= sr_addr;
      return_fill <= return_first && slot_holds(return_offset, mode_up) && !retarget[return_first_pair[1:0]];
      return_pair <= return_first_pair;
      new_fill <= pose_new && !pose_rebase && slot_holds(new_offset, mode_up) && !retarget[pose_new_index[2:1]];
      new_entry <= pose_new_index[2:0];
    end
  end

  assign even_distance = {return_pair, 1'b0} - pose_oldest;
  assign odd_distance = {return_pair, 1'b1} - pose_oldest;
  assign even_retained = ({1'b0, even_distance} < pose_count);
  assign odd_retained = ({1'b0, odd_distance} < pose_count);

  // Compare units
  // Each parity has one comparator against t. A fill takes it first;
  // otherwise it sweeps the four entries of its parity after a new t, nearest
  // the index first, so the entries at the index and above it are ready one
  // cycle after the take. The 32-bit compare is split at bit 16 and joined in
  // the step, to keep the fill path short.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      case (sweep_step[p][1:0])
        2'd0: sweep_offset[p] = 2'd0;
        2'd1: sweep_offset[p] = 2'd1;
        2'd2: sweep_offset[p] = sweep_down ? 2'd3 : 2'd2;
        default: sweep_offset[p] = sweep_down ? 2'd2 : 2'd3;
      endcase
      unit_fill[p] = return_fill || (new_fill && (new_entry[0] == 1'(p)));
      unit_recompute[p] = !unit_fill[p] && !sweep_step[p][2] && !frozen;
      if (state == SELECT) begin
        unit_slot[p] = (index[0] == 1'(p)) ? index[2:1] : entry_above[2:1];
      end else begin
        unit_slot[p] = sweep_base + sweep_offset[p];
      end
      unit_window_word[p] = word[2 * unit_slot[p] + p];
      if (new_fill) begin
        unit_fill_word[p] = pose_new_word;
      end else if (p == 0) begin
        unit_fill_word[p] = sr_even_data;
      end else begin
        unit_fill_word[p] = sr_odd_data;
      end
      unit_stamp[p] = unit_fill[p] ? unit_fill_word[p][31:0] : unit_window_word[p][31:0];
      unit_top_differs[p] = group_stamp[31] ^ unit_stamp[p][31];
      unit_high_less[p] = (group_stamp[30:16] < unit_stamp[p][30:16]);
      unit_high_equal[p] = (group_stamp[30:16] == unit_stamp[p][30:16]);
      unit_low_less[p] = (group_stamp[15:0] < unit_stamp[p][15:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_base <= 2'd0;
      sweep_down <= 1'b0;
      sweep_step[0] <= 3'd4;
      sweep_step[1] <= 3'd4;
    end else begin
      if (take_group) begin
        sweep_base <= pair[1:0];
        sweep_down <= !mode_up;
        sweep_step[0] <= 3'd0;
        sweep_step[1] <= 3'd0;
      end else begin
        for (int p = 0; p < 2; p++) begin
          if (unit_recompute[p]) begin
            sweep_step[p] <= sweep_step[p] + 3'd1;
          end
        end
      end
    end
  end

  // Window update
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      entry_load[e] = (return_fill && (return_pair[1:0] == 2'(e / 2)))
                      || (new_fill && (new_entry == 3'(e)));
      entry_computed[e] = entry_load[e] || (unit_recompute[e % 2] && (unit_slot[e % 2] == 2'(e / 2)));
      if (retarget[e / 2]) begin
        valid_next[e] = 1'b0;
      end else if (new_fill && (new_entry == 3'(e))) begin
        valid_next[e] = 1'b1;
      end else if (return_fill && (return_pair[1:0] == 2'(e / 2))) begin
        valid_next[e] = (e % 2 == 0) ? even_retained : odd_retained;
      end else begin
        valid_next[e] = valid[e];
      end
      if (take_group) begin
        fresh_next[e] = 1'b0;
      end else if (entry_computed[e]) begin
        fresh_next[e] = 1'b1;
      end else begin
        fresh_next[e] = fresh[e];
      end
    end
  end

  for (genvar e = 0; e < 8; e++) begin : window_entry
    logic [47:0] entry_word;

    clock_gate gate_entry (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (test_enable),
      .gclk        (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_word <= unit_fill_word[e % 2];
    end

    assign word[e] = entry_word;
  end

  // Window control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= 9'd0;
      mode_up <= 1'b1;
      valid <= 8'd0;
      fresh <= 8'd0;
      top_differs <= 8'd0;
      high_less <= 8'd0;
      high_equal <= 8'd0;
      low_less <= 8'd0;
      newest_late <= 9'd511;
      count_late <= 10'd0;
      newest_view <= 9'd511;
      count_view <= 10'd0;
    end else begin
      index <= index_next;
      if (step_up || jump) begin
        mode_up <= 1'b1;
      end else if (move_down) begin
        mode_up <= 1'b0;
      end
      valid <= valid_next;
      fresh <= fresh_next;
      for (int e = 0; e < 8; e++) begin
        if (entry_computed[e]) begin
          top_differs[e] <= unit_top_differs[e % 2];
          high_less[e] <= unit_high_less[e % 2];
          high_equal[e] <= unit_high_equal[e % 2];
          low_less[e] <= unit_low_less[e % 2];
        end
      end
      newest_late <= pose_newest;
      count_late <= pose_count;
      newest_view <= newest_late;
      count_view <= count_late;
    end
  end

  // Group sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      outcome <= BRACKET;
      outcome_few <= 1'b0;
      hdr_take <= 1'b0;
      waiting <= 1'b0;
      wait_cycles <= 24'd0;
      stale <= 1'b0;
      rebase_pending <= 1'b0;
      handoff <= 1'b0;
      br_valid <= 1'b0;
      cnt_groups_clamped <= 1'b0;
      cnt_groups_extrapolated <= 1'b0;
      multiply_step <= 4'd0;
      alpha_used <= 1'b0;
    end else begin
      hdr_take <= take;
      handoff <= br_valid && br_ready;
      cnt_groups_clamped <= found_clamp;
      cnt_groups_extrapolated <= found_newest;

      if (br_valid && br_ready) begin
        br_valid <= 1'b0;
      end

      if (jump) begin
        rebase_pending <= 1'b0;
      end else if (pose_rebase) begin
        rebase_pending <= 1'b1;
      end

      // a fired timeout, also one of 0, marks the IMU stale until the next pose
      if (pose_new) begin
        stale <= 1'b0;
      end else if (found_newest) begin
        stale <= 1'b1;
      end

      case (state)
        IDLE: begin
          waiting <= 1'b0;
          wait_cycles <= 24'd0;
          if (take_group) begin
            state <= SEARCH;
          end
        end

        SEARCH: begin
          if (searching && newest_case && !go_now && !waiting) begin
            waiting <= 1'b1;
            wait_cycles <= 24'd1;
          end else if (waiting && (wait_cycles != 24'hFFFFFF)) begin
            wait_cycles <= wait_cycles + 24'd1;
          end
          if (found) begin
            state <= SELECT;
            outcome_few <= few_poses;
            if (found_bracket) begin
              outcome <= BRACKET;
            end else if (found_clamp) begin
              outcome <= CLAMP;
            end else if (no_pose) begin
              outcome <= IDENTITY;
            end else begin
              outcome <= NEWEST;
            end
          end
        end

        SELECT: begin
          multiply_step <= 4'd0;
          alpha_used <= (outcome == BRACKET) && (inverse_upper != 16'd0);
          if ((outcome == BRACKET) && (inverse_upper != 16'd0)) begin
            state <= SUBTRACT;
          end else begin
            state <= FINISH;
          end
        end

        SUBTRACT: begin
          state <= MULTIPLY;
        end

        MULTIPLY: begin
          multiply_step <= multiply_step + 4'd1;
          if (multiply_step == 4'd15) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          br_valid <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Group timestamp
  clock_gate gate_group (
    .clk         (clk),
    .enable      (take_group),
    .test_enable (test_enable),
    .gclk        (group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_stamp <= 32'd0;
    end else begin
      group_stamp <= hdr_stamp;
    end
  end

  // Alpha
  // min(65535, rne((t - stamp(k)) * inverse(k+1), 9)) by shift and add, one
  // inverse bit per cycle. A difference of 2^25 or more always saturates.
  assign stamp_lower = index[0] ? unit_window_word[1][31:0] : unit_window_word[0][31:0];
  assign inverse_upper = index[0] ? unit_window_word[0][47:32] : unit_window_word[1][47:32];
  assign partial_sum = {1'b0, product[40:16]} + (product[0] ? {1'b0, multiplicand[24:0]} : 26'd0);

  clock_gate gate_multiply (
    .clk         (clk),
    .enable      ((state == SELECT) || (state == SUBTRACT) || (state == MULTIPLY)),
    .test_enable (test_enable),
    .gclk        (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (state == SELECT) begin
      product <= {25'd0, inverse_upper};
      multiplicand <= stamp_lower;
    end else if (state == SUBTRACT) begin
      multiplicand <= group_stamp - multiplicand;
    end else begin
      product <= {partial_sum, product[15:1]};
    end
  end

  assign round_up = product[8] && ((product[7:0] != 8'd0) || product[9]);
  assign rounded = {1'b0, product[24:9]} + {16'd0, round_up};

  always_comb begin
    if (!alpha_used) begin
      alpha = 16'd0;
    end else if ((multiplicand[31:25] != 7'd0) || (product[40:25] != 16'd0) || rounded[16]) begin
      alpha = 16'hFFFF;
    end else begin
      alpha = rounded[15:0];
    end
  end

  // Bracket register
  clock_gate gate_result (
    .clk         (clk),
    .enable      ((state == SELECT) || (state == FINISH)),
    .test_enable (test_enable),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (state == SELECT) begin
      br_lo_index <= index;
      br_hi_index <= (outcome == BRACKET) ? index + 9'd1 : index;
      br_identity <= (outcome == IDENTITY);
      br_status[0] <= (outcome == NEWEST) || (outcome == IDENTITY);
      br_status[1] <= (outcome == CLAMP);
      br_status[2] <= (outcome == BRACKET) && (inverse_upper == 16'd0);
      br_status[3] <= outcome_few;
    end else begin
      br_alpha <= alpha;
    end
  end

  // Invariants
  assert property (@(posedge clk) disable iff (!rst_n) !((state == SEARCH) && br_valid))
    else $error("search running with the bracket register full");
  assert property (@(posedge clk) disable iff (!rst_n) !(found_bracket && !(valid[entry] && valid[entry_above])))
    else $error("bracket found on an invalid window entry");
  assert property (@(posedge clk) disable iff (!rst_n) !(return_fill && new_fill))
    else $error("refill and new pose landed in the same cycle");

endmodule
