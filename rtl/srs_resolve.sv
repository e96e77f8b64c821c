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
  localparam logic [11:0] PROFILE_LAGS = 12'(LAGS);
  localparam logic [6:0] SHORT_IMAGE = 7'(SHORT_PREFIX);
  localparam logic [6:0] LONG_IMAGE = 7'(LONG_PREFIX);
  localparam logic [11:0] LONG_SHIFT = 12'(LONG_PREFIX - SHORT_PREFIX);
  localparam logic [11:0] SPLIT_DELAY = BLOCK_LAGS + 12'(SHORT_PREFIX);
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
    FIRST_REQUEST,
    FIRST_PASS,
    SETTLE,
    CHOOSE,
    LOCATE,
    SECOND_REQUEST,
    SECOND_PASS,
    DRAIN,
    DECIDE,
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
  logic                         best_in_b;
  logic                         strongest_found;
  logic [33:0]                  strongest_value;
  logic [9:0]                   strongest_lag;
  logic                         strongest_expected;
  logic                         strongest_missing;
  logic [7:0]                   later_fits;
  logic [10:0]                  later_lag;
  logic [2:0]                   later_key;
  logic                         move_later;

  logic [10:0]                  pick;
  logic                         beyond;
  logic [11:0]                  target_lag;
  logic [11:0]                  image_lag;
  logic [11:0]                  copy_lag;
  logic [11:0]                  copy_image_lag;
  logic [11:0]                  late_copy_lag;
  logic [11:0]                  late_copy_image_lag;
  logic [11:0]                  chosen_delay;
  logic [11:0]                  copy_delay;
  logic [11:0]                  late_copy_delay;
  logic                         copy_allowed;
  logic [33:0]                  target_value;
  logic [33:0]                  copy_value;
  logic [33:0]                  late_copy_value;

  logic [2:0]                   pass_select;
  logic                         pass_target;
  logic [2:0]                   scaled_select;
  logic                         scaled_target;
  logic [2:0]                   excess_select;
  logic [39:0]                  lag_scaled;
  logic [39:0]                  lag_excess;
  logic [39:0]                  target_scaled;
  logic [40:0]                  here_sum;
  logic [40:0]                  copy_sum;
  logic [40:0]                  late_copy_sum;
  logic                         pass_busy;

  logic [47:0]                  detect_noise;
  logic                         detected;
  logic                         copy_wins;
  logic                         late_copy_wins;
  logic [11:0]                  round_delay;
  logic [11:0]                  round_lag;
  logic [33:0]                  round_value;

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

  // Sequence one or two rounds of two reads
  assign stream_last = in_valid && (stream_lag == LAST_LAG);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (start) begin
      state <= found ? PLACE_BLOCK : REPORT;
    end else begin
      case (state)
        PLACE_BLOCK: state <= PLACE_CLASSES;
        PLACE_CLASSES: state <= FIRST_REQUEST;
        FIRST_REQUEST: state <= FIRST_PASS;
        FIRST_PASS: begin
          if (stream_last) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (!s1_a && !s1_b && step == '0 && !product_ready && !judge_valid) begin
            state <= CHOOSE;
          end
        end
        CHOOSE: state <= LOCATE;
        LOCATE: state <= SECOND_REQUEST;
        SECOND_REQUEST: state <= SECOND_PASS;
        SECOND_PASS: begin
          if (stream_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!pass_busy) begin
            state <= DECIDE;
          end
        end
        DECIDE: state <= KEEP;
        KEEP: state <= second_round ? REPORT : POSITION;
        POSITION: state <= EXPLAIN;
        EXPLAIN: state <= CHECK;
        CHECK: state <= rerun ? PLACE_BLOCK : REPORT;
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

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      done <= 1'b0;
    end else begin
      read_request <= !start && ((state == FIRST_REQUEST) || (state == SECOND_REQUEST));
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
  assign candidate_lag = second_round ? 12'(second_peak) : 12'(candidate);
  assign high_block = candidate_lag[10];
  assign near_delta = next_long ? LONG_IMAGE : SHORT_IMAGE;
  assign far_delta = after_long ? LONG_IMAGE : SHORT_IMAGE;

  always_ff @(posedge gclk) begin
    if (state == PLACE_BLOCK) begin
      upper <= high_block;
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

  // Count the lags of each pass, and block lags in the first
  always_ff @(posedge gclk) begin
    if (state == FIRST_REQUEST || state == SECOND_REQUEST) begin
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
      s1_a <= (state == FIRST_PASS) && in_valid && in_block && (folded_lag == phase_a);
      s1_b <= (state == FIRST_PASS) && in_valid && in_block && (folded_lag == phase_b) && b_present;
      s1_c <= (state == FIRST_PASS) && in_valid && in_block && (folded_lag == phase_c) && c_present;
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
  always_ff @(posedge gclk) begin
    if (state == PLACE_BLOCK) begin
      strongest_found <= 1'b0;
    end else if (s1_a && (!strongest_found || (s1_value > strongest_value))) begin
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

  always_ff @(posedge gclk) begin
    if (state == CHOOSE) begin
      if (best_found) begin
        pick <= {1'b0, best_lag};
        beyond <= 1'b0;
      end else if (move_later && later_lag[10] && !upper) begin
        pick <= later_lag;
        beyond <= 1'b1;
      end else if (move_later && !later_lag[10] && later_fits[later_key]) begin
        pick <= later_lag;
        beyond <= 1'b0;
      end else begin
        pick <= {1'b0, strongest_lag};
        beyond <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (state == LOCATE) begin
      target_lag <= base + 12'(beyond ? {1'b0, strongest_lag} : pick);
      chosen_delay <= delay_base + 12'(pick);
      copy_allowed <= !upper && (repeats != 2'd0) && (BLOCKS == 2) && !beyond;
      detect_noise <= 48'(noise) * 48'(scale);
    end
  end

  // Place the chosen lag's image and its copies, each with its own image
  always_ff @(posedge gclk) begin
    if (state == SECOND_REQUEST) begin
      image_lag <= target_lag - 12'(delta);
      copy_lag <= target_lag + BLOCK_LAGS;
      copy_image_lag <= target_lag + BLOCK_LAGS - 12'(far_delta);
      late_copy_lag <= target_lag + BLOCK_LAGS + LONG_SHIFT;
      late_copy_image_lag <= target_lag + BLOCK_LAGS + LONG_SHIFT - 12'(far_delta);
      copy_delay <= target_lag + BLOCK_LAGS + 12'(SHORT_PREFIX);
      late_copy_delay <= target_lag + BLOCK_LAGS + LONG_SHIFT + 12'(SHORT_PREFIX);
    end
  end

  // Read the chosen lag and its copies after a short and a long prefix
  always_ff @(posedge gclk) begin
    if (state == LOCATE) begin
      target_value <= '0;
      copy_value <= '0;
      late_copy_value <= '0;
    end else if (state == SECOND_PASS && in_valid) begin
      if (stream_lag == target_lag) begin
        target_value <= in_data;
      end
      if (stream_lag == copy_lag) begin
        copy_value <= in_data;
      end
      if (stream_lag == late_copy_lag) begin
        late_copy_value <= in_data;
      end
    end
  end

  // Sort the six lags into three sums. They are distinct, so at most one
  // arrives in a cycle and one multiplier serves them all.
  always_ff @(posedge gclk) begin
    if (!rst_n || start) begin
      pass_select <= '0;
      pass_target <= 1'b0;
      scaled_select <= '0;
      scaled_target <= 1'b0;
      excess_select <= '0;
    end else begin
      if (state == SECOND_PASS && in_valid) begin
        pass_select[0] <= (stream_lag == target_lag) || (stream_lag == image_lag);
        pass_select[1] <= (stream_lag == copy_lag) || (stream_lag == copy_image_lag);
        pass_select[2] <= (stream_lag == late_copy_lag) || (stream_lag == late_copy_image_lag);
        pass_target <= (stream_lag == target_lag);
      end else begin
        pass_select <= '0;
        pass_target <= 1'b0;
      end
      scaled_select <= pass_select;
      scaled_target <= pass_target;
      excess_select <= scaled_select;
    end
  end

  assign pass_busy = (pass_select != '0) || (scaled_select != '0) || (excess_select != '0);

  // Take n S, then its excess over Z
  always_ff @(posedge gclk) begin
    if (pass_select != '0) begin
      lag_scaled <= 40'(s1_value) * 40'(cells);
    end
    if (scaled_select != '0) begin
      lag_excess <= (lag_scaled > noise) ? lag_scaled - noise : 40'd0;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == LOCATE) begin
      target_scaled <= '0;
    end else if (scaled_target) begin
      target_scaled <= lag_scaled;
    end
  end

  // Add up each lag with its image
  always_ff @(posedge gclk) begin
    if (state == LOCATE) begin
      here_sum <= '0;
      copy_sum <= '0;
      late_copy_sum <= '0;
    end else begin
      if (excess_select[0]) begin
        here_sum <= here_sum + 41'(lag_excess);
      end
      if (excess_select[1]) begin
        copy_sum <= copy_sum + 41'(lag_excess);
      end
      if (excess_select[2]) begin
        late_copy_sum <= late_copy_sum + 41'(lag_excess);
      end
    end
  end

  // Take the later copy where block 1 holds as much without the noise and
  // the chosen lag crosses the first crossing lag's threshold
  assign detected = {4'd0, target_scaled, 4'd0} > detect_noise;

  always_ff @(posedge gclk) begin
    if (state == DECIDE) begin
      copy_wins <= copy_allowed && detected && (copy_lag < PROFILE_LAGS) && (copy_sum >= here_sum);
      late_copy_wins <= copy_allowed && detected && (late_copy_lag < PROFILE_LAGS) && (late_copy_sum >= here_sum);
    end
  end

  // Keep the first round's path, or the second's where it is earlier
  always_comb begin
    if (copy_wins) begin
      round_delay = copy_delay;
      round_lag = copy_lag;
      round_value = copy_value;
    end else if (late_copy_wins) begin
      round_delay = late_copy_delay;
      round_lag = late_copy_lag;
      round_value = late_copy_value;
    end else begin
      round_delay = chosen_delay;
      round_lag = target_lag;
      round_value = target_value;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || start) begin
      edge_delay <= '0;
      report_lag <= '0;
      report_value <= '0;
    end else if (state == KEEP && (!second_round || round_delay < edge_delay)) begin
      edge_delay <= round_delay;
      report_lag <= round_lag;
      report_value <= round_value;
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
