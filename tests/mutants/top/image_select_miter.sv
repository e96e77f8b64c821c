// Mutant 104 miter

module image_select_miter
  import srs_pkg::*;
#(
  parameter bit ZERO_WITHOUT_VALID = 1,
  parameter bit QUIET_BETWEEN_PASSES = 1,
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
  logic        between_passes;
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
  assign between_passes = (state == PLACE_BLOCK) || (state == PLACE_CLASSES)
                          || (state == MEMBER_REQUEST) || (state == COPY_REQUEST);
  assign lag_valid = in_valid && !(QUIET_BETWEEN_PASSES && between_passes);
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

  // Image selects and images of both copies
  logic        select_original;
  logic        select_mutant;
  logic        select_extra;
  logic [33:0] image_original;
  logic [33:0] image_mutant;

  assign select_original = u_original.s1_c;
  assign select_mutant = u_mutant.s1_c;
  assign select_extra = select_mutant && !select_original;
  assign image_original = u_original.image_c;
  assign image_mutant = u_mutant.image_c;

  // States of a members pass, from the placing of its classes
  logic overlap;
  logic members;
  logic placed;

  assign overlap = u_original.overlap;
  assign members = (state == PLACE_CLASSES) || (state == MEMBER_REQUEST) || (state == MEMBER_PASS)
                   || (overlap && (state == COPY_REQUEST || state == COPY_PASS));
  assign placed = (state >= MEMBER_REQUEST) && (state <= CHECK);

  // Image lag of the class placed
  logic [9:0] mask;
  logic       at_image;

  assign mask = u_original.class_mask;
  assign at_image = u_original.in_block && (u_original.folded_lag == u_original.phase_c) && u_original.c_present;

  always_comb begin
    // Outputs and common registers
    outputs_equal: assert (u_mutant.read_request_own == read_request && u_mutant.done_own == done
                           && u_mutant.edge_delay_own == edge_delay && u_mutant.report_lag_own == report_lag
                           && u_mutant.report_value_own == report_value);
    common_same: assert (common_equal);

    // Classes as placed
    mask_valid: assert (!(state == PLACE_CLASSES || placed)
                        || ((mask == 10'h3FF || mask == 10'h1FF || mask == 10'h0FF || mask == 10'h07F)
                            && (u_original.delta == 7'(SHORT_PREFIX) || u_original.delta == 7'(LONG_PREFIX))));
    phases_placed: assert (!placed || (u_original.phase_a == (u_original.phase_a & mask)
                                       && u_original.phase_c == (10'(u_original.phase_a - 10'(u_original.delta)) & mask)));
    overlap_states: assert (!overlap || state == PLACE_BLOCK || state == PLACE_CLASSES || state == COPY_REQUEST
                            || state == COPY_PASS || state == DRAIN || state == CHOOSE || state == LOCATE
                            || state == STASH);

    // Every image select of the original is the mutant's
    select_kept: assert (!select_original || select_mutant);

    // Both images are clear when the classes are placed
    placing_clear: assert (state != PLACE_CLASSES
                           || (image_original == '0 && image_mutant == '0 && !select_original
                               && u_original.s1_value == '0));

    // An extra select in a members pass writes zero, and only while the
    // image lag waits for its value or before the first image
    extra_zero: assert (!(members && select_extra)
                        || (u_original.s1_value == '0 && (at_image || image_original == '0)));

    // The images agree, or the next write makes them agree, or the mutant
    // holds zero while the image lag waits for its value
    images_related: assert (!(members || u_original.s1_a)
                            || image_mutant == image_original || select_original
                            || (image_mutant == '0 && at_image));

    // A class A member reads the same image in both copies
    image_read: assert (!u_original.s1_a || image_mutant == image_original);

    if (CONTROL) begin
      selects_same: assert (select_original == select_mutant);
    end
  end

endmodule
