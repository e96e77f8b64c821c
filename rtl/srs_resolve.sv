// Leading-edge resolver

module srs_resolve
  import srs_pkg::*;
#(
  parameter int LAG_BITS = (LAGS > 1024) ? 11 : 10
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic                   start,
  input  logic                   found,
  input  logic [LAG_BITS-1:0]    candidate,
  input  logic                   second_found,
  input  logic [LAG_BITS-1:0]    second_peak,
  input  logic [39:0]            noise_sum,
  input  logic [5:0]             noise_cells,
  input  logic [1:0]             symbols,
  input  logic [1:0]             comb_code,
  input  logic                   next_long,
  input  logic                   after_long,
  input  logic [7:0]             scale,

  output logic                   read_request,
  input  logic                   in_valid,
  input  logic [33:0]            in_data,

  output logic                   done,
  output logic [11:0]            edge_delay,
  output logic [11:0]            report_lag,
  output logic [33:0]            report_value
);

  localparam logic [11:0] BLOCK_LAGS = 12'd1024;
  localparam logic [11:0] LAST_LAG = 12'(LAGS - 1);
  localparam logic [6:0] SHORT_IMAGE = 7'(SHORT_PREFIX);
  localparam logic [6:0] LONG_IMAGE = 7'(LONG_PREFIX);
  localparam logic [11:0] LONG_SHIFT = 12'(LONG_PREFIX - SHORT_PREFIX);
  localparam logic [11:0] SPLIT_DELAY = BLOCK_LAGS + 12'(SHORT_PREFIX);
  localparam logic [12:0] COPY_SHIFT = 13'd1024;
  localparam logic [12:0] LATE_COPY_SHIFT = 13'(1024 + LONG_PREFIX - SHORT_PREFIX);
  localparam logic [4:0] PASS_DISTANCE = 5'd16;
  localparam logic [5:0] FIT_DISTANCE = 6'd32;

  // Steps of one member: load, ten square steps (the first six also scale
  // by n), two combine steps and 22 product steps
  localparam logic [5:0] SCALE_LAST = 6'd6;
  localparam logic [5:0] SQUARE_LAST = 6'd10;
  localparam logic [5:0] MULTIPLE_STEP = 6'd11;
  localparam logic [5:0] COMBINE_STEP = 6'd12;
  localparam logic [5:0] PRODUCT_LAST = 6'd34;

  typedef enum logic [4:0] {
    IDLE,
    PLACE_BLOCK,
    PLACE_CLASSES,
    MEMBER_REQUEST,
    MEMBER_PASS,
    SETTLE,
    CHOOSE,
    LOCATE,
    SAVE,
    STASH,
    COPY_REQUEST,
    COPY_PASS,
    DRAIN,
    DECIDE,
    MOVE,
    ECHO,
    CONFIRM,
    RECALL,
    KEEP,
    POSITION,
    EXPLAIN,
    CHECK,
    REPORT,
    FINISH
  } state_e;

  state_e                       state;
  logic                         clock_enable;
  logic                         gclk;
  logic                         second_round;
  logic                         moved;
  logic [10:0]                  moved_lag;
  logic                         moved_late;
  logic                         copy_rule;
  logic                         overlap;
  logic                         member_pass;
  logic                         member_idle;
  logic                         pick_located;
  logic [11:0]                  hold_lag;
  logic [33:0]                  hold_value;
  logic [11:0]                  hold_delay;
  logic                         hold_located;
  logic [12:0]                  copy_lag;
  logic [12:0]                  copy_image_lag;
  logic                         is_copy;
  logic                         second_ready;
  logic                         second_upper;
  logic                         second_located;
  logic [11:0]                  second_target;
  logic [33:0]                  second_value;
  logic [11:0]                  second_delay;

  logic [39:0]                  noise;
  logic [5:0]                   cells;
  logic [1:0]                   repeats;
  logic [11:0]                  candidate_lag;
  logic                         high_block;
  logic                         upper;
  logic [11:0]                  base;
  logic [6:0]                   delta;
  logic [6:0]                   near_delta;
  logic [6:0]                   far_delta;
  logic [9:0]                   offset_lag;
  logic [9:0]                   class_mask;
  logic [9:0]                   phase_a;
  logic [9:0]                   phase_b;
  logic [9:0]                   phase_c;
  logic                         b_present;
  logic                         c_present;
  logic [11:0]                  delay_base;
  logic [10:0]                  raised_lag;
  logic [10:0]                  lowered_lag;

  logic [11:0]                  stream_lag;
  logic [11:0]                  block_lag;
  logic                         stream_last;
  logic [9:0]                   folded_lag;
  logic                         in_block;

  logic                         s1_a;
  logic                         s1_b;
  logic                         s1_c;
  logic [33:0]                  s1_value;
  logic [9:0]                   s1_lag;
  logic [33:0]                  image_a;
  logic [33:0]                  image_c;
  logic                         load;

  logic [5:0]                   step;
  logic [9:0]                   member_lag;
  logic [33:0]                  member_value;
  logic                         member_in_b;
  logic                         member_clear;
  logic                         member_own;
  logic [39:0]                  path_factor;
  logic [39:0]                  image_factor;
  logic [40:0]                  path_scaled;
  logic [40:0]                  image_scaled;
  logic [9:0]                   side_a;
  logic [9:0]                   side_b;
  logic [9:0]                   side_c;
  logic [9:0]                   root_a;
  logic [9:0]                   root_b;
  logic [9:0]                   root_c;
  logic [20:0]                  square_a;
  logic [20:0]                  square_b;
  logic [20:0]                  square_c;
  logic [62:0]                  path_product;
  logic [62:0]                  image_product;
  logic [62:0]                  noise_product;

  logic [34:0]                  path_scaled_sum;
  logic [34:0]                  image_scaled_sum;
  logic [10:0]                  square_a_sum;
  logic [10:0]                  square_b_sum;
  logic [10:0]                  square_c_sum;
  logic [40:0]                  path_excess;
  logic [40:0]                  image_excess;
  logic [21:0]                  path_multiple;
  logic [21:0]                  image_multiple;
  logic [40:0]                  path_product_sum;
  logic [40:0]                  image_product_sum;
  logic [40:0]                  noise_product_sum;

  logic                         product_ready;
  logic                         judge_valid;
  logic [9:0]                   judge_lag;
  logic [33:0]                  judge_value;
  logic                         judge_in_b;
  logic                         judge_judged;
  logic                         judge_image;
  logic                         judge_expected;
  logic                         judge_missing;
  logic [9:0]                   image_log;
  logic [9:0]                   path_log;
  logic [9:0]                   distance;
  logic [2:0]                   judge_key;
  logic                         take;

  logic                         best_found;
  logic [4:0]                   best_distance;
  logic [9:0]                   best_lag;
  logic [33:0]                  best_value;
  logic                         best_in_b;
  logic                         stronger;
  logic                         strongest_found;
  logic [33:0]                  strongest_value;
  logic [9:0]                   strongest_lag;
  logic                         strongest_expected;
  logic                         strongest_missing;
  logic [7:0]                   later_fits;
  logic [10:0]                  later_lag;
  logic [33:0]                  later_value;
  logic [2:0]                   later_key;
  logic                         move_later;

  logic [10:0]                  pick;
  logic                         beyond;
  logic [11:0]                  target_lag;
  logic [33:0]                  target_value;
  logic [11:0]                  chosen_delay;

  logic [12:0]                  copy_phase;
  logic [12:0]                  copy_start [6];
  logic [12:0]                  copy_offset [6];
  logic [5:0]                   in_set;
  logic [5:0]                   pass_select;
  logic [5:0]                   scaled_select;
  logic [5:0]                   excess_select;
  logic [10:0]                  pass_lag;
  logic [10:0]                  scaled_lag;
  logic [10:0]                  excess_lag;
  logic [39:0]                  lag_scaled;
  logic [39:0]                  lag_excess;
  logic [43:0]                  here_sum;
  logic [43:0]                  copy_sum;
  logic [43:0]                  late_copy_sum;
  logic [39:0]                  copy_top;
  logic [39:0]                  late_copy_top;
  logic [10:0]                  copy_top_lag;
  logic [10:0]                  late_copy_top_lag;
  logic                         pass_busy;
  logic                         copy_wins;
  logic                         late_copy_wins;
  logic [40:0]                  pair_sum;
  logic [40:0]                  late_pair;
  logic [12:0]                  copy_pair_lag;
  logic [12:0]                  late_pair_lag;
  logic [12:0]                  copy_image_start;
  logic [9:0]                   held_log;
  logic                         held_zero;
  logic signed [13:0]           echo_lag;
  logic signed [13:0]           echo_span;
  logic [12:0]                  echo_left;
  logic [12:0]                  echo_right;
  logic                         echo_fits;
  logic [11:0]                  found_base;
  logic [11:0]                  found_start;
  logic [9:0]                   found_left;
  logic [9:0]                   found_right;
  logic                         found_fits;

  logic [11:0]                  position;
  logic                         path_low;
  logic [11:0]                  second_lag;
  logic [6:0]                   path_delta;
  logic [9:0]                   difference;
  logic [9:0]                   shifted_difference;
  logic                         same_block;
  logic                         rerun;

  // Return 16 log2(y) with the four bits below the leading one as fraction.
  // The leading one is found from a prefix OR, to keep the depth logarithmic.
  function automatic logic [9:0] log_code(input logic [61:0] value);
    logic [61:0] above;
    logic [61:0] leading;
    logic [65:0] padded;
    logic [9:0]  code;
    above = value >> 1;
    for (int shift = 1; shift < 64; shift = shift * 2) begin
      above = above | (above >> shift);
    end
    leading = value & ~above;
    padded = {value, 4'b0000};
    code = '0;
    for (int i = 0; i < 62; i++) begin
      code = code | ({10{leading[i]}} & {6'(i), padded[i +: 4]});
    end
    return code;
  endfunction

  // Run the clock from start to done only
  assign clock_enable = !rst_n || start || (state != IDLE);

  srs_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (gclk)
  );

  // Sequence one or two rounds. A round reads the members, then block 1 where
  // the copy rule applies, then the members of the lag that the rule moves
  // to. Where the first round's copy rule applies and there is a second run,
  // the second peak's members are judged during the first round's copy pass
  // and kept, so the second round starts at its copy rule.
  assign stream_last = in_valid && (stream_lag == LAST_LAG);
  assign copy_rule = (BLOCKS == 2) && !upper && !moved;
  assign member_pass = (state == MEMBER_PASS) || (state == COPY_PASS && overlap);
  assign member_idle = !s1_a && !s1_b && (step == '0) && !product_ready && !judge_valid;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (start) begin
      state <= found ? PLACE_BLOCK : REPORT;
    end else begin
      case (state)
        PLACE_BLOCK: state <= PLACE_CLASSES;
        PLACE_CLASSES: state <= overlap ? COPY_REQUEST : MEMBER_REQUEST;
        MEMBER_REQUEST: state <= MEMBER_PASS;
        MEMBER_PASS: begin
          if (stream_last) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (member_idle) begin
            state <= CHOOSE;
          end
        end
        CHOOSE: state <= LOCATE;
        LOCATE: begin
          if (overlap) begin
            state <= STASH;
          end else if (copy_rule) begin
            state <= SAVE;
          end else begin
            state <= moved ? ECHO : KEEP;
          end
        end
        SAVE: state <= (second_found && !second_round && !second_ready) ? PLACE_BLOCK : COPY_REQUEST;
        STASH: state <= DECIDE;
        COPY_REQUEST: state <= COPY_PASS;
        COPY_PASS: begin
          if (stream_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!pass_busy && member_idle) begin
            state <= overlap ? CHOOSE : DECIDE;
          end
        end
        DECIDE: state <= MOVE;
        MOVE: state <= (copy_wins || late_copy_wins) ? PLACE_BLOCK : CONFIRM;
        ECHO: state <= CONFIRM;
        CONFIRM: state <= KEEP;
        RECALL: state <= ((BLOCKS == 2) && !second_upper) ? SAVE : KEEP;
        KEEP: state <= second_round ? REPORT : POSITION;
        POSITION: state <= EXPLAIN;
        EXPLAIN: state <= CHECK;
        CHECK: begin
          if (!rerun) begin
            state <= REPORT;
          end else begin
            state <= second_ready ? RECALL : PLACE_BLOCK;
          end
        end
        REPORT: state <= FINISH;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || start) begin
      second_round <= 1'b0;
    end else if (state == CHECK && rerun) begin
      second_round <= 1'b1;
    end
  end

  // Judge the moved lag once, without the copy rule
  always_ff @(posedge gclk) begin
    if (!rst_n || start) begin
      moved <= 1'b0;
    end else if (state == MOVE && (copy_wins || late_copy_wins)) begin
      moved <= 1'b1;
    end else if (state == CHECK) begin
      moved <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == MOVE) begin
      moved_lag <= copy_wins ? copy_top_lag : late_copy_top_lag;
      moved_late <= !copy_wins;
    end
  end

  // Judge the second peak's members during the first round's copy pass
  always_ff @(posedge gclk) begin
    if (!rst_n || start) begin
      overlap <= 1'b0;
    end else if (state == SAVE && second_found && !second_round && !second_ready) begin
      overlap <= 1'b1;
    end else if (state == STASH) begin
      overlap <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || start) begin
      second_ready <= 1'b0;
    end else if (state == STASH) begin
      second_ready <= 1'b1;
    end
  end

  // Keep the path that the copy rule may move, and the second peak's path
  always_ff @(posedge gclk) begin
    if (state == SAVE) begin
      hold_lag <= target_lag;
      hold_value <= target_value;
      hold_delay <= chosen_delay;
      hold_located <= pick_located;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == STASH) begin
      second_upper <= upper;
      second_located <= pick_located;
      second_target <= target_lag;
      second_value <= target_value;
      second_delay <= chosen_delay;
    end
  end

  // A moved result stands where it is the copy of the kept path or of its
  // image, or where the kept path was not located by its image. With one
  // symbol the kept path must also be no more than what block 0 holds of
  // the result (its echo) or of the first round's path (a sidelobe).
  assign copy_lag = 13'(hold_lag) + (moved_late ? LATE_COPY_SHIFT : COPY_SHIFT);
  assign copy_image_lag = copy_lag - 13'(far_delta);
  assign is_copy = (!hold_located || (13'(target_lag) == copy_lag) || (13'(target_lag) == copy_image_lag))
                   && ((repeats != 2'd0) || echo_fits);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      done <= 1'b0;
    end else begin
      read_request <= !start && ((state == MEMBER_REQUEST) || (state == COPY_REQUEST));
      done <= !start && (state == REPORT);
    end
  end

  // Hold the noise and symbol count near the multiplier
  always_ff @(posedge gclk) begin
    if (state == PLACE_BLOCK) begin
      noise <= noise_sum;
      cells <= noise_cells;
      repeats <= symbols;
    end
  end

  // Place the candidate in its block
  always_comb begin
    if (moved) begin
      candidate_lag = 12'(moved_lag);
    end else if (second_round || overlap) begin
      candidate_lag = 12'(second_peak);
    end else begin
      candidate_lag = 12'(candidate);
    end
  end
  assign high_block = candidate_lag[10];
  assign near_delta = next_long ? LONG_IMAGE : SHORT_IMAGE;
  assign far_delta = after_long ? LONG_IMAGE : SHORT_IMAGE;

  always_ff @(posedge gclk) begin
    if (state == PLACE_BLOCK) begin
      if (high_block) begin
        base <= BLOCK_LAGS + ((next_long && BLOCKS == 2) ? LONG_SHIFT : 12'd0);
        delta <= far_delta;
      end else begin
        base <= '0;
        delta <= near_delta;
      end
      class_mask <= 10'h3FF >> comb_code;
    end
  end

  assign offset_lag = 10'(candidate_lag - base);

  // Find the three replica classes. Without a comb B holds u + D only below
  // 1,024 and C holds u - D only from zero, else every phase wraps.
  assign raised_lag = 11'(offset_lag & class_mask) + 11'(delta);
  assign lowered_lag = 11'(offset_lag & class_mask) - 11'(delta);

  always_ff @(posedge gclk) begin
    if (state == PLACE_CLASSES) begin
      phase_a <= offset_lag & class_mask;
      phase_b <= raised_lag[9:0] & class_mask;
      phase_c <= lowered_lag[9:0] & class_mask;
      b_present <= (comb_code != 2'd0) || !raised_lag[10];
      c_present <= (comb_code != 2'd0) || !lowered_lag[10];
      delay_base <= upper ? base + 12'(SHORT_PREFIX) : 12'd0;
    end
  end

  // Count the lags of each pass, and block lags in a members pass
  always_ff @(posedge gclk) begin
    if (state == MEMBER_REQUEST || state == COPY_REQUEST) begin
      stream_lag <= '0;
    end else if (in_valid) begin
      stream_lag <= stream_lag + 12'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == PLACE_CLASSES) begin
      block_lag <= 12'd0 - base;
    end else if (in_valid) begin
      block_lag <= block_lag + 12'd1;
    end
  end

  // Pick out the members and their images
  assign in_block = (block_lag[11:10] == 2'b00);
  assign folded_lag = block_lag[9:0] & class_mask;

  always_ff @(posedge gclk) begin
    if (!rst_n || start) begin
      s1_a <= 1'b0;
      s1_b <= 1'b0;
      s1_c <= 1'b0;
    end else begin
      s1_a <= member_pass && in_valid && in_block && (folded_lag == phase_a);
      s1_b <= member_pass && in_valid && in_block && (folded_lag == phase_b) && b_present;
      s1_c <= member_pass && in_valid && in_block && (folded_lag == phase_c) && c_present;
    end
  end

  always_ff @(posedge gclk) begin
    s1_value <= in_data;
    s1_lag <= block_lag[9:0];
  end

  // Keep the last image of each class. Members lie at least D lags after
  // their images, so the image is always the last one kept.
  always_ff @(posedge gclk) begin
    if (state == PLACE_BLOCK) begin
      image_a <= '0;
      image_c <= '0;
    end else begin
      if (s1_a) begin
        image_a <= s1_value;
      end
      if (s1_c) begin
        image_c <= s1_value;
      end
    end
  end

  // Judge one member at a time. A member takes 35 cycles from its load,
  // and members arrive at least 40 lags apart (T - D with a comb of 8 and
  // D of 88), so the next member always finds the multiplier free.
  assign load = s1_a || s1_b;

  always_ff @(posedge gclk) begin
    if (!rst_n || start) begin
      step <= '0;
    end else if (load) begin
      step <= 6'd1;
    end else if (step == PRODUCT_LAST) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + 6'd1;
    end
  end

  assign side_a = 10'(s1_lag - 10'(delta));
  assign side_b = 10'(11'd1024 + 11'(delta) - 11'(s1_lag));
  assign side_c = 10'(11'd1024 - 11'(s1_lag));

  // Shift-add steps: x n, squares, then x E, x' F and Z F
  assign path_scaled_sum = path_scaled[40:6] + (path_scaled[0] ? {1'b0, path_factor[33:0]} : 35'd0);
  assign image_scaled_sum = image_scaled[40:6] + (image_scaled[0] ? {1'b0, image_factor[33:0]} : 35'd0);
  assign square_a_sum = square_a[20:10] + (square_a[0] ? {1'b0, root_a} : 11'd0);
  assign square_b_sum = square_b[20:10] + (square_b[0] ? {1'b0, root_b} : 11'd0);
  assign square_c_sum = square_c[20:10] + (square_c[0] ? {1'b0, root_c} : 11'd0);

  assign path_excess = {1'b0, path_scaled[39:0]} - {1'b0, noise};
  assign image_excess = {1'b0, image_scaled[39:0]} - {1'b0, noise};
  assign path_multiple = (repeats[0] ? 22'(square_a[19:0]) : 22'd0) + (repeats[1] ? {1'b0, square_a[19:0], 1'b0} : 22'd0);
  assign image_multiple = (repeats[0] ? 22'(square_b[19:0]) : 22'd0) + (repeats[1] ? {1'b0, square_b[19:0], 1'b0} : 22'd0);

  assign path_product_sum = path_product[62:22] + (path_product[0] ? {1'b0, path_factor} : 41'd0);
  assign image_product_sum = image_product[62:22] + (image_product[0] ? {1'b0, image_factor} : 41'd0);
  assign noise_product_sum = noise_product[62:22] + (image_product[0] ? {1'b0, noise} : 41'd0);

  always_ff @(posedge gclk) begin
    if (load) begin
      member_lag <= s1_lag;
      member_value <= s1_value;
      member_in_b <= s1_b;
      member_clear <= s1_lag > 10'(delta);
      path_factor <= 40'(s1_value);
      image_factor <= 40'(s1_a ? image_c : image_a);
      path_scaled <= 41'(cells);
      image_scaled <= 41'(cells);
      root_a <= side_a;
      root_b <= side_b;
      root_c <= side_c;
      square_a <= 21'(side_a);
      square_b <= 21'(side_b);
      square_c <= 21'(side_c);
    end else if (step != '0 && step <= SQUARE_LAST) begin
      if (step <= SCALE_LAST) begin
        path_scaled <= {1'b0, path_scaled_sum, path_scaled[5:1]};
        image_scaled <= {1'b0, image_scaled_sum, image_scaled[5:1]};
      end
      square_a <= {1'b0, square_a_sum, square_a[9:1]};
      square_b <= {1'b0, square_b_sum, square_b[9:1]};
      square_c <= {1'b0, square_c_sum, square_c[9:1]};
    end else if (step == MULTIPLE_STEP) begin
      path_factor <= path_excess[40] ? 40'd0 : path_excess[39:0];
      image_factor <= image_excess[40] ? 40'd0 : image_excess[39:0];
      path_product <= 63'(path_multiple);
      image_product <= 63'(image_multiple);
    end else if (step == COMBINE_STEP) begin
      path_product <= 63'(path_product[21:0] + 22'(square_a[19:0]));
      image_product <= 63'(image_product[21:0] + 22'(square_c[19:0]));
      noise_product <= '0;
    end else if (step > COMBINE_STEP) begin
      path_product <= {1'b0, path_product_sum, path_product[21:1]};
      image_product <= {1'b0, image_product_sum, image_product[21:1]};
      noise_product <= {1'b0, noise_product_sum, noise_product[21:1]};
    end
  end

  // Check that the member's own lag holds twice the mean noise, n S > 2 Z
  always_ff @(posedge gclk) begin
    if (step == MULTIPLE_STEP) begin
      member_own <= {1'b0, path_scaled[39:0]} > {noise, 1'b0};
    end
  end

  // Compare the products and take their logarithms
  always_ff @(posedge gclk) begin
    if (!rst_n || start) begin
      product_ready <= 1'b0;
      judge_valid <= 1'b0;
    end else begin
      product_ready <= (step == PRODUCT_LAST);
      judge_valid <= product_ready;
    end
  end

  always_ff @(posedge gclk) begin
    if (product_ready) begin
      judge_lag <= member_lag;
      judge_value <= member_value;
      judge_in_b <= member_in_b;
      judge_judged <= member_clear && member_own && ({2'b00, path_product[61:0]} > {noise_product[61:0], 2'b00});
      judge_image <= (image_product[61:0] != '0);
      judge_expected <= member_clear && ({2'b00, path_product[61:0]} > {noise_product[61:0], 2'b00});
      judge_missing <= member_clear && ({image_product[61:0], 3'b000} < {3'b000, path_product[61:0]});
      image_log <= log_code(image_product[61:0]);
      path_log <= log_code(path_product[61:0]);
    end
  end

  // Keep the closest member, A before B on a tie
  assign distance = (image_log >= path_log) ? image_log - path_log : path_log - image_log;
  assign take = judge_valid && judge_judged && judge_image && (distance <= 10'(PASS_DISTANCE))
                && (!best_found || (distance[4:0] < best_distance) || ((distance[4:0] == best_distance) && !judge_in_b && best_in_b));

  always_ff @(posedge gclk) begin
    if (state == PLACE_BLOCK) begin
      best_found <= 1'b0;
    end else if (take) begin
      best_found <= 1'b1;
      best_distance <= distance[4:0];
      best_lag <= judge_lag;
      best_value <= judge_value;
      best_in_b <= judge_in_b;
    end
  end

  // Mark the B members that cannot be judged or fit their images within a
  // factor of four. The bits above the class phase name a member, and a
  // member past the profile's end is never judged, so it stays marked.
  assign judge_key = judge_lag[9:7] & ~class_mask[9:7];

  always_ff @(posedge gclk) begin
    if (state == PLACE_BLOCK) begin
      later_fits <= '1;
    end else if (judge_valid && judge_in_b && judge_judged && !(judge_image && distance <= 10'(FIT_DISTANCE))) begin
      later_fits[judge_key] <= 1'b0;
    end
  end

  // Keep class A's strongest member, the lowest lag on a tie
  assign stronger = s1_a && (!strongest_found || (s1_value > strongest_value));

  always_ff @(posedge gclk) begin
    if (state == PLACE_BLOCK) begin
      strongest_found <= 1'b0;
    end else if (stronger) begin
      strongest_found <= 1'b1;
      strongest_value <= s1_value;
      strongest_lag <= s1_lag;
      strongest_expected <= 1'b0;
      strongest_missing <= 1'b0;
    end else if (judge_valid && (judge_lag == strongest_lag)) begin
      strongest_expected <= judge_expected;
      strongest_missing <= judge_missing;
    end
  end

  // Choose the path. The strongest member is taken as an image only when a
  // path there would cast an image clear of the noise and less than an
  // eighth of it is found. The path then lies D later, in class B, unless
  // that member fits its own image badly. A path at v + D of 1,024 or more
  // has no lag of its own in block 0, and its image is reported instead,
  // while in block 1 the member itself is kept.
  assign later_lag = {1'b0, strongest_lag} + 11'(delta);
  assign later_key = later_lag[9:7] & ~class_mask[9:7];
  assign move_later = strongest_expected && strongest_missing;

  // Keep the value of the member D after the strongest one. It streams
  // before the next member of A, and a member past the profile's end never
  // streams, so its value stays zero.
  always_ff @(posedge gclk) begin
    if (stronger) begin
      later_value <= '0;
    end else if (s1_b && ({1'b0, s1_lag} == later_lag)) begin
      later_value <= s1_value;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == CHOOSE) begin
      pick_located <= best_found;
    end else if (state == RECALL) begin
      pick_located <= second_located;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == CONFIRM && (!moved || !is_copy)) begin
      target_value <= hold_value;
    end else if (state == RECALL) begin
      target_value <= second_value;
    end else if (state == CHOOSE) begin
      if (best_found) begin
        pick <= {1'b0, best_lag};
        beyond <= 1'b0;
        target_value <= best_value;
      end else if (move_later && later_lag[10] && !upper) begin
        pick <= later_lag;
        beyond <= 1'b1;
        target_value <= strongest_value;
      end else if (move_later && !later_lag[10] && later_fits[later_key]) begin
        pick <= later_lag;
        beyond <= 1'b0;
        target_value <= later_value;
      end else begin
        pick <= {1'b0, strongest_lag};
        beyond <= 1'b0;
        target_value <= strongest_value;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (state == LOCATE) begin
      target_lag <= base + 12'(beyond ? {1'b0, strongest_lag} : pick);
      chosen_delay <= delay_base + 12'(pick);
    end else if (state == CONFIRM && (!moved || !is_copy)) begin
      target_lag <= hold_lag;
      chosen_delay <= hold_delay;
    end else if (state == RECALL) begin
      target_lag <= second_target;
      chosen_delay <= second_delay;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == PLACE_BLOCK) begin
      upper <= high_block;
    end else if (state == RECALL) begin
      upper <= second_upper;
    end
  end

  // Place the six lag sets of the copy rule, each of K lags T apart: the
  // class of the kept lag and that of its image in block 0, then the same
  // two 1,024 and 1,040 lags later with block 1's image offset. The rule runs
  // for block-0 paths only, with block 0's offset. A counter per set holds
  // the streamed lag less the set's first lag.
  assign copy_phase = 13'(hold_lag[9:0] & class_mask);
  assign copy_start[0] = copy_phase;
  assign copy_start[1] = copy_phase - 13'(near_delta);
  assign copy_start[2] = copy_phase + COPY_SHIFT;
  assign copy_start[3] = copy_phase + COPY_SHIFT - 13'(far_delta);
  assign copy_start[4] = copy_phase + LATE_COPY_SHIFT;
  assign copy_start[5] = copy_phase + LATE_COPY_SHIFT - 13'(far_delta);

  always_ff @(posedge gclk) begin
    for (int set = 0; set < 6; set++) begin
      if (state == COPY_REQUEST) begin
        copy_offset[set] <= 13'd0 - copy_start[set];
      end else if (state == COPY_PASS && in_valid) begin
        copy_offset[set] <= copy_offset[set] + 13'd1;
      end
    end
  end

  always_comb begin
    for (int set = 0; set < 6; set++) begin
      in_set[set] = (copy_offset[set][12:10] == 3'b000) && ((copy_offset[set][9:0] & class_mask) == '0);
    end
  end

  // Carry each lag of a set through the multiplier with its set bits
  always_ff @(posedge gclk) begin
    if (!rst_n || start) begin
      pass_select <= '0;
      scaled_select <= '0;
      excess_select <= '0;
    end else begin
      pass_select <= (state == COPY_PASS && in_valid) ? in_set : 6'd0;
      scaled_select <= pass_select;
      excess_select <= scaled_select;
    end
  end

  assign pass_busy = (pass_select != '0) || (scaled_select != '0) || (excess_select != '0);

  always_ff @(posedge gclk) begin
    pass_lag <= stream_lag[10:0];
  end

  // Take n S, then its excess over Z. Before the members of a moved lag
  // the same steps take the excess of the first round's path.
  always_ff @(posedge gclk) begin
    if (pass_select != '0 || (state == PLACE_CLASSES && moved)) begin
      lag_scaled <= 40'((pass_select != '0) ? s1_value : report_value) * 40'(cells);
      scaled_lag <= pass_lag;
    end
    if (scaled_select != '0 || (state == MEMBER_REQUEST && moved)) begin
      lag_excess <= (lag_scaled > noise) ? lag_scaled - noise : 40'd0;
      excess_lag <= scaled_lag;
    end
  end

  // Add up block 0's sets and each copy's, and keep each copy's strongest
  // lag, the lowest on a tie
  always_ff @(posedge gclk) begin
    if (state == COPY_REQUEST) begin
      here_sum <= '0;
      copy_sum <= '0;
      late_copy_sum <= '0;
      copy_top <= '0;
      late_copy_top <= '0;
    end else begin
      if (excess_select[0] || excess_select[1]) begin
        here_sum <= here_sum + 44'(lag_excess);
      end
      if (excess_select[2] || excess_select[3]) begin
        copy_sum <= copy_sum + 44'(lag_excess);
        if (lag_excess > copy_top) begin
          copy_top <= lag_excess;
          copy_top_lag <= excess_lag;
        end
      end
      if (excess_select[4] || excess_select[5]) begin
        late_copy_sum <= late_copy_sum + 44'(lag_excess);
        if (lag_excess > late_copy_top) begin
          late_copy_top <= lag_excess;
          late_copy_top_lag <= excess_lag;
        end
      end
    end
  end

  // Move the path where a copy holds more than block 0, the earlier copy first
  always_ff @(posedge gclk) begin
    if (state == DECIDE) begin
      copy_wins <= copy_sum > here_sum;
      late_copy_wins <= late_copy_sum > here_sum;
    end
  end

  // Add up the kept lag and its image, then the same two lags of the 1,024
  // copy in the same register, and those of the 1,040 copy. The kept pair's
  // logarithm is taken when the copy's first lag arrives, more than 900
  // lags after the kept lag.
  assign copy_pair_lag = 13'(hold_lag) + COPY_SHIFT;
  assign late_pair_lag = 13'(hold_lag) + LATE_COPY_SHIFT;
  assign copy_image_start = copy_pair_lag - 13'(far_delta);

  always_ff @(posedge gclk) begin
    if (state == COPY_REQUEST) begin
      pair_sum <= '0;
      late_pair <= '0;
    end else if (state == MOVE) begin
      pair_sum <= copy_wins ? pair_sum : late_pair;
    end else begin
      if ((excess_select[0] || excess_select[1])
          && ((13'(excess_lag) == 13'(hold_lag)) || (13'(excess_lag) == 13'(hold_lag) - 13'(near_delta)))) begin
        pair_sum <= pair_sum + 41'(lag_excess);
      end
      if ((excess_select[2] || excess_select[3]) && (13'(excess_lag) == copy_image_start)) begin
        pair_sum <= 41'(lag_excess);
      end
      if ((excess_select[2] || excess_select[3]) && (13'(excess_lag) == copy_pair_lag)) begin
        pair_sum <= pair_sum + 41'(lag_excess);
      end
      if ((excess_select[4] || excess_select[5])
          && ((13'(excess_lag) == late_pair_lag)
              || (13'(excess_lag) == late_pair_lag - 13'(far_delta)))) begin
        late_pair <= late_pair + 41'(lag_excess);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if ((excess_select[2] || excess_select[3]) && (13'(excess_lag) == copy_image_start)) begin
      held_log <= log_code(62'(pair_sum));
      held_zero <= (pair_sum == '0);
    end
  end

  // Judge the kept path against the echo of the moved result. The result
  // lies at block lag u of block 1, and its echo reaches the kept lag with
  // an amplitude of at most L - u + 72.
  assign echo_lag = 14'(target_lag) - 14'(moved_late ? LATE_COPY_SHIFT : COPY_SHIFT);
  assign echo_span = 14'(hold_lag) - echo_lag + 14'(SHORT_PREFIX);
  assign echo_left = 13'(held_log) + {2'b00, log_code(62'(BLOCK_LAGS - hold_lag)), 1'b0};
  assign echo_right = 13'(log_code(62'(pair_sum))) + {2'b00, log_code(62'(echo_span[10:0])), 1'b0} + 13'd32;

  // In the second round the kept path may also be a sidelobe of the part of
  // the first round's path that block 0 holds, where that path lies at
  // block lag u of block 1: L - u + 72 samples out of step with the
  // reference, against (1,024 - u)^2 at the path's own lag, times 128.
  // Take both sides in CHOOSE of the moved lag's round, a cycle ahead of
  // ECHO. Their inputs hold from the members pass on, and the whole test in
  // ECHO missed the clock by 59 ps.
  assign found_base = BLOCK_LAGS + ((next_long && BLOCKS == 2) ? LONG_SHIFT : 12'd0);
  assign found_start = position - found_base;

  always_ff @(posedge gclk) begin
    if (state == CHOOSE) begin
      found_left <= 10'(held_log + {log_code(62'(BLOCK_LAGS - found_start)), 1'b0});
      found_right <= log_code(62'(lag_excess)) + log_code(62'(12'(hold_lag - found_start + 12'(SHORT_PREFIX)))) + 10'd112;
    end
  end

  assign found_fits = second_round && !path_low && (position >= found_base) && (hold_lag >= found_start)
                      && (lag_excess != '0) && (found_left <= found_right);

  always_ff @(posedge gclk) begin
    if (state == ECHO) begin
      echo_fits <= held_zero || found_fits
                   || (($signed({2'b00, hold_lag}) >= echo_lag) && (pair_sum != '0) && (echo_left <= echo_right));
    end
  end

  // Keep the first round's path, or the second's where it is earlier
  always_ff @(posedge gclk) begin
    if (!rst_n || start) begin
      edge_delay <= '0;
      report_lag <= '0;
      report_value <= '0;
    end else if (state == KEEP && (!second_round || chosen_delay < edge_delay)) begin
      edge_delay <= chosen_delay;
      report_lag <= target_lag;
      report_value <= target_value;
    end
  end

  // Find where the first path lies
  always_ff @(posedge gclk) begin
    if (state == POSITION) begin
      path_low <= edge_delay < SPLIT_DELAY;
      position <= (edge_delay < SPLIT_DELAY) ? edge_delay : edge_delay - 12'(SHORT_PREFIX);
    end
  end

  // Resolve the second run's peak too where it lies before the first path
  // and outside the classes of that path and of its image. The low bits of
  // each difference test it for a multiple of T.
  assign second_lag = 12'(second_peak);
  assign path_delta = path_low ? near_delta : far_delta;
  assign difference = 10'(second_lag - position);
  assign shifted_difference = 10'(second_lag + 12'(path_delta) - position);
  assign same_block = (second_lag < BLOCK_LAGS) == path_low;

  always_ff @(posedge gclk) begin
    if (state == EXPLAIN) begin
      rerun <= second_found && (position > second_lag)
               && !(same_block && (((difference & class_mask) == '0) || ((shifted_difference & class_mask) == '0)));
    end
  end

endmodule
