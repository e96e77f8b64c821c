// Mutant 10 miter

module copy_select_miter
  import srs_pkg::*;
#(
  parameter bit ZERO_WITHOUT_VALID = 1,
  parameter bit QUIET_BEFORE_COPY = 1,
  parameter bit CONTROL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic        found,
  input  logic [10:0] candidate,
  input  logic        second_found,
  input  logic [10:0] second_peak,
  input  logic [39:0] noise_sum,
  input  logic [5:0]  noise_cells,
  input  logic [1:0]  symbols,
  input  logic [1:0]  comb_code,
  input  logic        next_long,
  input  logic        after_long,
  input  logic [7:0]  scale,
  input  logic        in_valid,
  input  logic [33:0] in_data
);

  logic        common_equal;
  logic [4:0]  state;
  logic        lag_valid;
  logic [33:0] lag_data;
  logic        read_request;
  logic        done;
  logic [11:0] edge_delay;
  logic [11:0] report_lag;
  logic [33:0] report_value;

  `include "miter_names.svh"

  // Profile sum as the resolver sees it
  assign state = u_original.state;
  assign lag_valid = in_valid && !(QUIET_BEFORE_COPY && (state == CHOOSE || state == LOCATE || state == COPY_REQUEST));
  assign lag_data = (lag_valid || !ZERO_WITHOUT_VALID) ? in_data : 34'd0;

  srs_resolve_enabled u_original (
    .clk, .rst_n, .test_mode, .start, .found, .candidate, .second_found, .second_peak,
    .noise_sum, .noise_cells, .symbols, .comb_code, .next_long, .after_long, .scale,
    .read_request, .in_valid (lag_valid), .in_data (lag_data),
    .done, .edge_delay, .report_lag, .report_value
  );

  srs_resolve_shared u_mutant (
    .clk, .rst_n, .test_mode, .start, .found, .candidate, .second_found, .second_peak,
    .noise_sum, .noise_cells, .symbols, .comb_code, .next_long, .after_long, .scale,
    .read_request (), .in_valid (lag_valid), .in_data (lag_data),
    .done (), .edge_delay (), .report_lag (), .report_value ()
  );

  `define SAME(name) (u_original.name == u_mutant.name)

  // Selects of both pipelines
  logic [5:0] pass_original;
  logic [5:0] scaled_original;
  logic [5:0] excess_original;
  logic [5:0] pass_mutant;
  logic [5:0] scaled_mutant;
  logic [5:0] excess_mutant;
  logic       pass_extra;
  logic       scaled_extra;
  logic       excess_extra;
  logic       busy;

  assign pass_original = u_original.pass_select;
  assign scaled_original = u_original.scaled_select;
  assign excess_original = u_original.excess_select;
  assign pass_mutant = u_mutant.pass_select;
  assign scaled_mutant = u_mutant.scaled_select;
  assign excess_mutant = u_mutant.excess_select;
  assign pass_extra = (pass_original == '0) && (pass_mutant != '0);
  assign scaled_extra = (scaled_original == '0) && (scaled_mutant != '0);
  assign excess_extra = (excess_original == '0) && (excess_mutant != '0);
  assign busy = (pass_original != '0) || (scaled_original != '0) || (excess_original != '0);

  // Sets of the lag that lies a given number of lags before the stream's position
  logic [11:0] position;
  logic [12:0] offset [6];
  logic [11:0] scaled_back;
  logic [11:0] excess_back;
  logic [12:0] far;

  assign position = (state == DRAIN) ? 12'd2048 : u_original.stream_lag;
  assign scaled_back = position - {1'b0, u_original.scaled_lag};
  assign excess_back = position - {1'b0, u_original.excess_lag};
  assign far = offset[3] - offset[2];

  for (genvar set = 0; set < 6; set++) begin : g_offset
    assign offset[set] = u_original.copy_offset[set];
  end

  function automatic logic [5:0] member(input logic [12:0] count [6], input logic [9:0] mask,
                                        input logic [11:0] back);
    logic [12:0] lag;
    for (int set = 0; set < 6; set++) begin
      lag = count[set] - 13'(back);
      member[set] = (lag[12:10] == 3'b000) && ((lag[9:0] & mask) == '0);
    end
  endfunction

  logic in_copy;
  logic in_drain;
  logic in_sums;
  logic in_tops;

  assign in_copy = (state == COPY_PASS);
  assign in_drain = (state == DRAIN);
  assign in_sums = in_copy || in_drain || (state == DECIDE);
  assign in_tops = in_sums || (state == MOVE);

  always_comb begin
    // Outputs and common registers
    outputs_equal: assert (u_mutant.read_request_own == read_request && u_mutant.done_own == done
                           && u_mutant.edge_delay_own == edge_delay && u_mutant.report_lag_own == report_lag
                           && u_mutant.report_value_own == report_value);
    common_same: assert (common_equal);
    moved_lag_same: assert (!u_original.moved || `SAME(moved_lag));
    moved_no_copy: assert (!u_original.moved || state < COPY_REQUEST || state > MOVE);
    mask_valid: assert (state < PLACE_CLASSES || state > CHECK || u_original.class_mask == 10'h3FF
                        || u_original.class_mask == 10'h1FF || u_original.class_mask == 10'h0FF
                        || u_original.class_mask == 10'h07F);

    // Every select of the original is the mutant's, with the same value
    pass_kept: assert (pass_original == '0 || pass_original == pass_mutant);
    scaled_kept: assert (scaled_original == '0 || scaled_original == scaled_mutant);
    excess_kept: assert (excess_original == '0 || excess_original == excess_mutant);
    scaled_value: assert (scaled_original == '0 || (`SAME(lag_scaled) && `SAME(scaled_lag)));
    excess_value: assert (excess_original == '0 || (`SAME(lag_excess) && `SAME(excess_lag)));
    busy_in_pass: assert (!busy || in_copy || in_drain);

    // Extra selects near the copy pass carry zero
    pass_zero: assert (!(pass_extra && (state == LOCATE || state == COPY_REQUEST || in_copy || in_drain))
                       || u_original.s1_value == '0);
    scaled_zero: assert (!(scaled_extra && (state == COPY_REQUEST || in_copy || in_drain)) || u_mutant.lag_scaled == '0);
    excess_zero: assert (!(excess_extra && in_sums) || u_mutant.lag_excess == '0);

    // Extra selects in the pass repeat the next lag's sets
    pass_repeat: assert (!(pass_extra && in_copy && u_original.stream_lag != '0) || pass_mutant == u_original.in_set);
    pass_none: assert (!(pass_extra && in_drain));
    scaled_repeat: assert (!(scaled_extra && ((in_copy && u_original.stream_lag >= 12'd2) || in_drain))
                           || scaled_mutant == pass_mutant);
    excess_repeat: assert (!(excess_extra && ((in_copy && u_original.stream_lag >= 12'd3) || in_drain))
                           || excess_mutant == scaled_mutant);

    // Sums and strongest lags
    sums_same: assert (!in_sums || (`SAME(here_sum) && `SAME(copy_sum) && `SAME(late_copy_sum)));
    copy_top_found: assert (!in_sums || u_original.copy_top != '0 || u_original.copy_sum == '0);
    late_copy_top_found: assert (!in_sums || u_original.late_copy_top != '0 || u_original.late_copy_sum == '0);
    tops_same: assert (!in_tops || (`SAME(copy_top) && `SAME(late_copy_top)));
    copy_top_lag_same: assert (!in_tops || u_original.copy_top == '0 || `SAME(copy_top_lag));
    late_copy_top_lag_same: assert (!in_tops || u_original.late_copy_top == '0 || `SAME(late_copy_top_lag));
    copy_win_found: assert (!(state == MOVE && u_original.copy_wins) || u_original.copy_top != '0);
    late_copy_win_found: assert (!(state == MOVE && u_original.late_copy_wins) || u_original.late_copy_top != '0);

    // Set counters against the stream
    pass_length: assert (!in_copy || u_original.stream_lag <= 12'd2047);
    counters_in_pass: assert (!in_copy || (offset[0] == 13'(u_original.stream_lag) - u_original.copy_start[0]
                                           && offset[1] == 13'(u_original.stream_lag) - u_original.copy_start[1]
                                           && offset[2] == 13'(u_original.stream_lag) - u_original.copy_start[2]
                                           && offset[4] == 13'(u_original.stream_lag) - u_original.copy_start[4]));
    counters_in_drain: assert (!in_drain || (offset[0] == 13'd2048 - u_original.copy_start[0]
                                             && offset[1] == 13'd2048 - u_original.copy_start[1]
                                             && offset[2] == 13'd2048 - u_original.copy_start[2]
                                             && offset[4] == 13'd2048 - u_original.copy_start[4]));
    counters_far: assert (!(in_copy || in_drain) || ((far == 13'd72 || far == 13'd88) && offset[5] - offset[4] == far));

    // Selects of the original against the lags they carry
    pass_sets: assert (!((in_copy || in_drain) && pass_original != '0)
                       || ({1'b0, u_original.pass_lag} == position - 12'd1
                           && pass_original == member(offset, u_original.class_mask, 12'd1)));
    scaled_sets: assert (!((in_copy || in_drain) && scaled_original != '0)
                         || ((scaled_back == 12'd1 || scaled_back == 12'd2)
                             && scaled_original == member(offset, u_original.class_mask, scaled_back)));
    excess_sets: assert (!((in_copy || in_drain) && excess_original != '0)
                         || (excess_back >= 12'd1 && excess_back <= 12'd3
                             && excess_original == member(offset, u_original.class_mask, excess_back)));

    // The drain ends before the stuck select can hold it
    drain_clear: assert (!(in_drain && busy) || u_original.in_set == '0);

    if (CONTROL) begin
      selects_same: assert (pass_original == pass_mutant);
    end
  end

endmodule
