// FFT engine sequencer

module srs_fft_seq
  import srs_pkg::*;
  import srs_fft_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  start,
  output logic                                  load_ready,
  output logic                                  step_boundary,
  output logic                                  issue_valid,
  output issue_t                                issue,
  output logic [FFT_SLOTS-1:0]                  read_enable,
  output logic [FFT_SLOTS-1:0][2:0]             read_bank,
  output logic [FFT_SLOTS-1:0][6:0]             read_address,
  output twiddle_request_t [BFLY_UNITS-1:0]     twiddle
);

  localparam int STAGE_PASS_SHIFT = (FFT_STAGE_PASSES == 2) ? 1 : 0;
  localparam int MUL_PASS_SHIFT = (FFT_MUL_PASSES == 4) ? 2 : (FFT_MUL_PASSES == 2) ? 1 : 0;

  logic        running;
  logic [4:0]  step;
  logic [11:0] count;
  logic [11:0] active_cycles;
  logic        last_count;
  logic [1:0]  pass_shift;

  logic                                  next_valid;
  issue_t                                next_issue;
  logic [FFT_PASS_BITS-1:0]              issue_pass;
  logic [4:0]                            issue_step;
  logic [FFT_GROUP_BITS-1:0]             issue_group;
  logic [FFT_SLOTS-1:0]                  next_read_enable;
  logic [FFT_SLOTS-1:0][9:0]             next_word;
  twiddle_request_t [BFLY_UNITS-1:0]     next_twiddle;

  // Step counters
  assign active_cycles = step_active_cycles(step);

  always_comb begin
    if (step == 5'(FFT_LAST_STEP_NUMBER)) begin
      last_count = (count == active_cycles - 12'd1);
    end else begin
      last_count = (count == active_cycles + 12'(FFT_DRAIN - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_ready <= 1'b0;
      running <= 1'b0;
    end else if (start) begin
      load_ready <= 1'b1;
      running <= 1'b0;
    end else if (load_ready && count == 12'(FFT_LOAD_BUDGET - 1)) begin
      load_ready <= 1'b0;
      running <= 1'b1;
    end else if (running && last_count && step == 5'(FFT_LAST_STEP_NUMBER)) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      count <= '0;
      step <= '0;
    end else if (load_ready) begin
      if (count == 12'(FFT_LOAD_BUDGET - 1)) begin
        count <= '0;
      end else begin
        count <= count + 12'd1;
      end
    end else if (running) begin
      if (last_count) begin
        count <= '0;
        step <= step + 5'd1;
      end else begin
        count <= count + 12'd1;
      end
    end
  end

  // The shift of a step is taken in its second cycle, after the last write of the step before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_boundary <= 1'b0;
    end else begin
      step_boundary <= running && (count == 12'd0);
    end
  end

  // Split the count into group and pass
  assign pass_shift = (step_kind(step) == KIND_MULTIPLY) ? 2'(MUL_PASS_SHIFT) : 2'(STAGE_PASS_SHIFT);

  always_comb begin
    next_valid = running && (count < active_cycles);
    next_issue.step = step;
    next_issue.pass = FFT_PASS_BITS'(count) & step_last_pass(step);
    next_issue.group = FFT_GROUP_BITS'(count >> pass_shift);
  end

  // Words of the issue and the slots read in this pass
  always_comb begin
    for (int s = 0; s < FFT_SLOTS; s++) begin
      next_word[s] = slot_word(step, next_issue.group, s);
      next_read_enable[s] = 1'b0;
    end
    for (int u = 0; u < BFLY_UNITS; u++) begin
      for (int j = 0; j < FFT_MUL_PASSES; j++) begin
        if (next_issue.pass == FFT_PASS_BITS'(j)) begin
          if (step_kind(step) == KIND_MULTIPLY) begin
            next_read_enable[((j * BFLY_UNITS + u) / 2) % FFT_SLOTS] = next_valid;
          end else if (j < FFT_STAGE_PASSES) begin
            if (step_in_word(step)) begin
              next_read_enable[(j * BFLY_UNITS + u) % FFT_SLOTS] = next_valid;
            end else begin
              next_read_enable[(pair_a_point(j * BFLY_UNITS + u) / 2) % FFT_SLOTS] = next_valid;
              next_read_enable[(pair_b_point(j * BFLY_UNITS + u) / 2) % FFT_SLOTS] = next_valid;
            end
          end
        end
      end
    end
  end

  // Twiddle index of each unit's butterfly, folded into the first octant
  always_comb begin
    logic [10:0] point;
    logic [9:0]  index;
    for (int u = 0; u < BFLY_UNITS; u++) begin
      point = '0;
      for (int j = 0; j < FFT_STAGE_PASSES; j++) begin
        if (next_issue.pass == FFT_PASS_BITS'(j)) begin
          point = {next_word[(pair_a_point(j * BFLY_UNITS + u) / 2) % FFT_SLOTS], 1'((j * BFLY_UNITS + u) % 2)};
        end
      end
      index = 10'(point << step_twiddle_shift(step));
      next_twiddle[u].row = index[8] ? (9'd256 - {1'b0, index[7:0]}) : {1'b0, index[7:0]};
      next_twiddle[u].swap = index[8] ^ index[9];
      next_twiddle[u].negate = index[9];
    end
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      read_enable <= '0;
    end else begin
      issue_valid <= next_valid;
      read_enable <= next_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    issue_pass <= next_issue.pass;
    issue_step <= next_issue.step;
    issue_group <= next_issue.group;
    for (int s = 0; s < FFT_SLOTS; s++) begin
      read_bank[s] <= word_bank(next_word[s]);
      read_address[s] <= word_address(next_word[s]);
    end
    twiddle <= next_twiddle;
  end

  assign issue = '{pass: issue_pass, step: issue_step, group: issue_group};

endmodule
