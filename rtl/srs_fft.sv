// FFT engine

module srs_fft
  import srs_pkg::*;
  import srs_fft_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic                           mbist_mode,
  input  logic                           start,
  input  logic                           load_valid,
  input  logic [8:0]                     load_index,
  input  logic [127:0]                   load_data,
  output logic                           load_ready,
  input  logic                           ref_valid,
  input  logic [32*BFLY_UNITS-1:0]       ref_data,
  output logic                           lag_valid,
  output logic [9:0]                     lag_index,
  output logic [BFLY_UNITS-1:0][31:0]    lag_data,
  output logic [4:0]                     lag_exponent,
  output logic                           busy,
  input  srs_pkg::bist_op_t              bist_op,
  input  logic                           bist_clear,
  output logic [7:0]                     bist_fail
);

  localparam int B = BFLY_UNITS;

  // Three units would split a group between cycles and the reference beats between words
  initial assert (B == 1 || B == 2 || B == 4);

  logic                                  issue_valid;
  issue_t                                issue;
  logic                                  step_boundary;
  logic [FFT_SLOTS-1:0]                  read_enable;
  logic [FFT_SLOTS-1:0][2:0]             read_bank;
  logic [FFT_SLOTS-1:0][6:0]             read_address;
  logic [FFT_SLOTS-1:0][63:0]            read_word;
  twiddle_request_t [B-1:0]              twiddle;

  logic [5:1]                            pipe_valid;
  issue_t                                pipe [1:5];

  logic [B-1:0][14:0]                    rom_cos;
  logic [B-1:0][14:0]                    rom_sin;
  logic [B-1:0][14:0]                    table_cos;
  logic [B-1:0][14:0]                    table_sin;
  logic [B-1:0]                          table_swap;
  logic [B-1:0]                          table_negate;
  logic signed [15:0]                    twiddle_re [B];
  logic signed [15:0]                    twiddle_im [B];

  logic [FFT_SLOT_POINTS-1:0][31:0]      read_point;
  logic [B-1:0][31:0]                    unit_a;
  logic [B-1:0][31:0]                    unit_b;
  logic [B-1:0][31:0]                    unit_a_out;
  logic [B-1:0][31:0]                    unit_b_out;

  logic                                  shift;
  logic                                  load_accept;
  logic                                  result_write;
  logic [FFT_SLOT_POINTS-1:0][31:0]      write_point;
  logic [FFT_SLOTS-1:0][63:0]            write_word;
  logic                                  write_valid;
  logic                                  write_all;
  logic [FFT_SLOTS-1:0]                  write_enable;
  logic [9-FFT_UNIT_BITS:0]              lag_count;
  logic [FFT_SLOTS-1:0][2:0]             write_bank;
  logic [FFT_SLOTS-1:0][6:0]             write_address;

  // Sequencer
  srs_fft_seq u_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .load_ready    (load_ready),
    .step_boundary (step_boundary),
    .issue_valid   (issue_valid),
    .issue         (issue),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .twiddle       (twiddle)
  );

  // Carry each issue down the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[4:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    pipe[1] <= issue;
    for (int k = 2; k <= 5; k++) begin
      pipe[k] <= pipe[k - 1];
    end
  end

  // Store
  srs_fft_store u_store (
    .clk           (clk),
    .test_mode     (test_mode),
    .mbist_mode    (mbist_mode),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_word     (read_word),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_word    (write_word),
    .bist_op       (bist_op),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

  // Look up the twiddle table in the issue cycle
  for (genvar u = 0; u < B; u++) begin : gen_twiddle
    srs_twiddle_rom u_rom (
      .row       (twiddle[u].row),
      .cos_value (rom_cos[u]),
      .sin_value (rom_sin[u])
    );
  end

  always_ff @(posedge clk) begin
    table_cos <= rom_cos;
    table_sin <= rom_sin;
    for (int u = 0; u < B; u++) begin
      table_swap[u] <= twiddle[u].swap;
      table_negate[u] <= twiddle[u].negate;
    end
  end

  // Fold the octant back. The multiplier conjugates y, so the inverse stages
  // take the sine negated.
  always_ff @(posedge clk) begin
    for (int u = 0; u < B; u++) begin
      if (table_swap[u]) begin
        twiddle_re[u] <= table_negate[u] ? -16'(table_sin[u]) : 16'(table_sin[u]);
        twiddle_im[u] <= (step_kind(pipe[1].step) == KIND_INVERSE) ? -16'(table_cos[u]) : 16'(table_cos[u]);
      end else begin
        twiddle_re[u] <= table_negate[u] ? -16'(table_cos[u]) : 16'(table_cos[u]);
        twiddle_im[u] <= (step_kind(pipe[1].step) == KIND_INVERSE) ? -16'(table_sin[u]) : 16'(table_sin[u]);
      end
    end
  end

  // Read crossbar to the units
  always_comb begin
    for (int p = 0; p < FFT_SLOT_POINTS; p++) begin
      read_point[p] = read_word[p / 2][32 * (p % 2) +: 32];
    end
  end

  always_comb begin
    for (int u = 0; u < B; u++) begin
      unit_a[u] = read_point[pair_a_point(u)];
      unit_b[u] = read_point[pair_b_point(u)];
      for (int j = 0; j < FFT_MUL_PASSES; j++) begin
        if (pipe[2].pass == FFT_PASS_BITS'(j)) begin
          if (step_kind(pipe[2].step) == KIND_MULTIPLY) begin
            unit_b[u] = read_point[(j * B + u) % FFT_SLOT_POINTS];
          end else if (j < FFT_STAGE_PASSES) begin
            if (step_in_word(pipe[2].step)) begin
              unit_a[u] = read_point[(2 * (j * B + u)) % FFT_SLOT_POINTS];
              unit_b[u] = read_point[(2 * (j * B + u) + 1) % FFT_SLOT_POINTS];
            end else begin
              unit_a[u] = read_point[pair_a_point(j * B + u) % FFT_SLOT_POINTS];
              unit_b[u] = read_point[pair_b_point(j * B + u) % FFT_SLOT_POINTS];
            end
          end
        end
      end
    end
  end

  // Butterfly units. No register may stand between ref_data and the multiplier
  // operand register, which is the last stage of the reference broadcast.
  for (genvar u = 0; u < B; u++) begin : gen_unit
    srs_fft_bfly u_bfly (
      .clk          (clk),
      .operand_kind (step_kind(pipe[2].step)),
      .round_high   (shift && step_kind(pipe[4].step) != KIND_INVERSE),
      .result_kind  (step_kind(pipe[5].step)),
      .a            (unit_a[u]),
      .b            (unit_b[u]),
      .twiddle_re   (twiddle_re[u]),
      .twiddle_im   (twiddle_im[u]),
      .ref_point    (ref_data[32 * u +: 32]),
      .shift        (shift),
      .a_out        (unit_a_out[u]),
      .b_out        (unit_b_out[u])
    );
  end

  // Write register, loaded with one load word or with results in store order.
  // The load phase takes the load word without looking at load_valid, which
  // then gates only the write enables and keeps its fan-out small.
  assign load_accept = load_valid && load_ready;

  always_ff @(posedge clk) begin
    if (load_ready) begin
      for (int p = 0; p < 4; p++) begin
        write_point[p] <= load_data[32 * p +: 32];
      end
    end else if (pipe_valid[5]) begin
      for (int u = 0; u < B; u++) begin
        for (int j = 0; j < FFT_MUL_PASSES; j++) begin
          if (pipe[5].pass == FFT_PASS_BITS'(j)) begin
            if (step_kind(pipe[5].step) == KIND_MULTIPLY) begin
              write_point[(j * B + u) % FFT_SLOT_POINTS] <= unit_b_out[u];
            end else if (j < FFT_STAGE_PASSES) begin
              if (step_in_word(pipe[5].step)) begin
                write_point[(2 * (j * B + u)) % FFT_SLOT_POINTS] <= unit_a_out[u];
                write_point[(2 * (j * B + u) + 1) % FFT_SLOT_POINTS] <= unit_b_out[u];
              end else begin
                write_point[pair_a_point(j * B + u) % FFT_SLOT_POINTS] <= unit_a_out[u];
                write_point[pair_b_point(j * B + u) % FFT_SLOT_POINTS] <= unit_b_out[u];
              end
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < FFT_SLOTS; s++) begin
      write_word[s] = {write_point[2 * s + 1], write_point[2 * s]};
    end
  end

  // Write the issue once its last pass is in. The last stage leaves only on the lag port.
  assign result_write = pipe_valid[5]
                     && (pipe[5].pass == step_last_pass(pipe[5].step))
                     && (pipe[5].step != 5'(FFT_LAST_STEP_NUMBER));

  // A load word fills slots 0 and 1, a result every slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= load_accept || result_write;
    end
  end

  always_ff @(posedge clk) begin
    write_all <= !load_ready;
  end

  always_comb begin
    for (int s = 0; s < FFT_SLOTS; s++) begin
      write_enable[s] = write_valid && (s < 2 || write_all);
    end
  end

  always_ff @(posedge clk) begin
    if (load_ready) begin
      for (int s = 0; s < 2; s++) begin
        write_bank[s] <= word_bank({load_index, 1'(s)});
        write_address[s] <= word_address({load_index, 1'(s)});
      end
    end else begin
      for (int s = 0; s < FFT_SLOTS; s++) begin
        write_bank[s] <= word_bank(slot_word(pipe[5].step, pipe[5].group, s));
        write_address[s] <= word_address(slot_word(pipe[5].step, pipe[5].group, s));
      end
    end
  end

  // Block exponent
  srs_fft_exponent u_exponent (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .step_boundary (step_boundary),
    .write_enable  (write_enable),
    .write_point   (write_point),
    .shift         (shift),
    .exponent      (lag_exponent)
  );

  // Lag output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag_valid <= 1'b0;
    end else begin
      lag_valid <= pipe_valid[5] && (pipe[5].step == 5'(FFT_LAST_STEP_NUMBER));
    end
  end

  always_ff @(posedge clk) begin
    lag_data <= unit_a_out;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      lag_count <= '0;
    end else if (lag_valid) begin
      lag_count <= lag_count + 1'b1;
    end
  end

  assign lag_index = 10'(lag_count) << FFT_UNIT_BITS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (lag_valid && lag_index == 10'(1024 - B)) begin
      busy <= 1'b0;
    end
  end

  // The checks below start once this module's reset has acted: a netlist
  // run starts every register from a random state, and the reset needs its
  // synchronizer's cycles to arrive. The flag has a start value and drives
  // no logic, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Reads in one cycle hit different banks, and so do writes
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int s = 0; s < FFT_SLOTS; s++) begin
        for (int t = s + 1; t < FFT_SLOTS; t++) begin
          assert (!(read_enable[s] && read_enable[t] && read_bank[s] == read_bank[t]));
          assert (!(write_enable[s] && write_enable[t] && write_bank[s] == write_bank[t]));
        end
      end
    end
  end

  // Reference beats stand at the port in every multiply operand cycle. A
  // core reset clears the spine's broadcast up to two cycles before it
  // reaches rst_n here, so a missing beat counts only once rst_n has stayed
  // high for REF_RESET_SKEW cycles after it. These flags drive no logic.
  localparam int REF_RESET_SKEW = 2;
  logic [REF_RESET_SKEW:0] ref_missing = '0;

  always_ff @(posedge clk) begin
    ref_missing[0] <= rst_n && checks_armed && pipe_valid[2]
                      && step_kind(pipe[2].step) == KIND_MULTIPLY && !ref_valid;
    for (int k = 1; k <= REF_RESET_SKEW; k++) begin
      ref_missing[k] <= ref_missing[k-1] && rst_n;
    end
    if (rst_n) begin
      assert (!ref_missing[REF_RESET_SKEW]);
    end
  end

  // A block starts only when the last one is done, and no write falls on a step boundary
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(start && busy));
      assert (!(step_boundary && write_enable != '0));
    end
  end

endmodule
