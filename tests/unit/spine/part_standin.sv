// Partition stand-in for the spine bench

module part_standin
  import srs_pkg::*;
#(
  parameter int ANTENNA = 0,
  parameter logic [PART_MACROS-1:0] FAIL_PATTERN = '0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          cg_en,

  input  logic                          smp_valid,
  input  logic [31:0]                   smp_data,
  input  logic                          smp_mark,

  input  logic                          cmd_valid,
  input  logic [1:0]                    cmd_op,
  input  logic [9:0]                    cmd_seg0,
  input  logic [9:0]                    cmd_seg1,
  input  logic                          cmd_block,
  input  logic                          cmd_first,
  input  logic                          cmd_long,
  input  logic [5:0]                    cmd_shift,

  input  logic                          ref_valid,
  input  logic [32*BFLY_UNITS-1:0]      ref_data,

  output logic                          prof_valid,
  output logic [31:0]                   prof_data,

  input  logic                          bist_start,
  output logic                          bist_done,
  output logic [PART_MACROS-1:0]        bist_fail,

  input  logic                          test_mode,
  input  logic                          mbist_mode,
  input  logic                          scan_en,
  input  logic [PART_SCAN_CHAINS-1:0]   scan_in,
  output logic [PART_SCAN_CHAINS-1:0]   scan_out
);

  import spine_tb_pkg::*;

  localparam int BEATS = FFT_POINTS / BFLY_UNITS;

  logic                       gclk;
  logic                       rst_q;
  logic                       tree1;
  logic                       tree2;
  logic                       tree3;
  logic                       smp_valid_q;
  logic [31:0]                smp_data_q;
  logic                       smp_mark_q;
  logic                       cmd_valid_q;
  logic [1:0]                 cmd_op_q;
  logic [9:0]                 cmd_seg0_q;
  logic [9:0]                 cmd_seg1_q;
  logic                       cmd_block_q;
  logic                       cmd_first_q;
  logic                       cmd_long_q;
  logic [5:0]                 cmd_shift_q;
  logic                       ref_valid_q;
  logic [32*BFLY_UNITS-1:0]   ref_data_q;
  logic                       bist_start_q;
  logic                       operand_valid;
  logic [32*BFLY_UNITS-1:0]   operand;

  bit                         armed = 0;
  bit                         waiting_first = 0;
  int                         position;
  int                         marks;
  int                         mark_position [16];
  int                         blocks_seen;
  int unsigned                last_block_cycle;
  bit                         beats_expected = 0;
  int unsigned                beat_start;
  int unsigned                read_start;
  bit                         reading = 0;
  int                         bist_count = -1;

  assign scan_out = '0;

  srs_clock_gate u_gate (
    .clk       (clk),
    .enable    (cg_en),
    .test_mode (test_mode),
    .gated_clk (gclk)
  );

  // Input registers, reset tree and multiplier operand register
  always_ff @(posedge gclk) begin
    rst_q <= rst_n;
    tree1 <= rst_q;
    tree2 <= tree1;
    tree3 <= tree2;
    smp_valid_q <= smp_valid;
    smp_data_q <= smp_data;
    smp_mark_q <= smp_mark;
    cmd_valid_q <= cmd_valid;
    cmd_op_q <= cmd_op;
    cmd_seg0_q <= cmd_seg0;
    cmd_seg1_q <= cmd_seg1;
    cmd_block_q <= cmd_block;
    cmd_first_q <= cmd_first;
    cmd_long_q <= cmd_long;
    cmd_shift_q <= cmd_shift;
    ref_valid_q <= ref_valid;
    ref_data_q <= ref_data;
    bist_start_q <= bist_start;
    operand_valid <= ref_valid_q;
    operand <= ref_data_q;
  end

  function automatic int body_of(int symbol);
    int length;
    length = mark_position[symbol + 1] - mark_position[symbol];
    return ((mark_position[symbol] + ((length == 1112) ? LONG_PREFIX : SHORT_PREFIX)) / 4) % 1024;
  endfunction

  function automatic bit long_of(int symbol);
    return (mark_position[symbol + 1] - mark_position[symbol]) == 1112;
  endfunction

  // Act on the registered inputs, one partition cycle at a time
  always @(posedge gclk) begin
    int unsigned now;
    now = cycle;
    if (!tree2 || !checking) begin
      armed = 0;
      reading = 0;
      beats_expected = 0;
      bist_count = -1;
      prof_valid <= 1'b0;
      prof_data <= '0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      // Follow the ring writer
      if (armed && smp_valid_q) begin
        if (waiting_first && smp_mark_q) begin
          waiting_first = 0;
          position = 0;
          marks = 0;
        end
        if (!waiting_first) begin
          if (smp_mark_q && marks < 16) begin
            mark_position[marks] = position;
            marks++;
          end
          position++;
        end
      end

      // Check each command against the partition's own view
      if (cmd_valid_q) begin
        case (cmd_op_q)
          OP_ARM: begin
            armed = 1;
            waiting_first = 1;
            blocks_seen = 0;
          end
          OP_BLOCK: begin
            int symbol;
            int block;
            symbol = blocks_seen / BLOCKS;
            block = blocks_seen % BLOCKS;
            if (!armed) begin
              fail($sformatf("antenna %0d: OP_BLOCK before OP_ARM", ANTENNA));
            end else if (marks < symbol + BLOCKS + 2) begin
              fail($sformatf("antenna %0d: OP_BLOCK of symbol %0d after only %0d marks", ANTENNA, symbol, marks));
            end else begin
              if (blocks_seen > 0 && block > 0 && now - last_block_cycle != BLOCK_CYCLES) begin
                fail($sformatf("antenna %0d: blocks %0d cycles apart", ANTENNA, now - last_block_cycle));
              end
              if (blocks_seen > 0 && now - last_block_cycle < BLOCK_CYCLES) begin
                fail($sformatf("antenna %0d: OP_BLOCK %0d cycles after the last", ANTENNA, now - last_block_cycle));
              end
              if (cmd_seg0_q != body_of(symbol + block) || cmd_seg1_q != body_of(symbol + block + 1)
                  || cmd_block_q != block || cmd_first_q != (symbol == 0) || cmd_long_q != long_of(symbol + 1)
                  || cmd_shift_q != expected_shift) begin
                fail($sformatf("antenna %0d: symbol %0d block %0d got seg %0d %0d block %0d first %0d long %0d shift %0d, expected %0d %0d %0d %0d %0d %0d",
                               ANTENNA, symbol, block, cmd_seg0_q, cmd_seg1_q, cmd_block_q, cmd_first_q, cmd_long_q, cmd_shift_q,
                               body_of(symbol + block), body_of(symbol + block + 1), block, symbol == 0, long_of(symbol + 1), expected_shift));
              end
            end
            if (beats_expected && now < beat_start + BEATS) begin
              fail($sformatf("antenna %0d: OP_BLOCK during the reference beats", ANTENNA));
            end
            beats_expected = 1;
            beat_start = now + REF_LEAD + 2;
            last_block_cycle = now;
            blocks_seen++;
          end
          OP_READ: begin
            if (blocks_seen != expected_symbols * BLOCKS) begin
              fail($sformatf("antenna %0d: OP_READ after %0d blocks", ANTENNA, blocks_seen));
            end
            if (now - last_block_cycle < BLOCK_CYCLES) begin
              fail($sformatf("antenna %0d: OP_READ %0d cycles after the last block", ANTENNA, now - last_block_cycle));
            end
            reading = 1;
            read_start = now + READ_LEAD - 1;
          end
          default: begin
            fail($sformatf("antenna %0d: command %0d", ANTENNA, cmd_op_q));
          end
        endcase
      end

      // Check each reference beat at the multiplier operand register
      if (beats_expected && now >= beat_start && now < beat_start + BEATS) begin
        int beat;
        beat = now - beat_start;
        if (beat == 0) begin
          first_operand_cycle[ANTENNA].push_back(now);
        end
        if (operand_valid !== 1'b1) begin
          fail($sformatf("antenna %0d: reference beat %0d missing", ANTENNA, beat));
        end else begin
          for (int u = 0; u < BFLY_UNITS; u++) begin
            int point;
            logic [31:0] expected;
            point = BFLY_UNITS * beat + u;
            expected = reference[point / 4][32 * (point % 4) +: 32];
            if (operand[32*u +: 32] !== expected) begin
              fail($sformatf("antenna %0d: reference point %0d is %h, expected %h", ANTENNA, point, operand[32*u +: 32], expected));
            end
          end
        end
        if (beat == BEATS - 1) begin
          beats_expected = 0;
          last_operand_cycle = now;
        end
      end else if (operand_valid === 1'b1) begin
        fail($sformatf("antenna %0d: reference beat outside the multiply", ANTENNA));
      end

      // Send the profile READ_LEAD cycles after OP_READ
      if (reading && now >= read_start && now < read_start + LAGS) begin
        prof_valid <= 1'b1;
        prof_data <= profile_value(ANTENNA, now - read_start, occasion);
      end else begin
        prof_valid <= 1'b0;
        prof_data <= '0;
      end
      if (reading && now >= read_start + LAGS) begin
        reading = 0;
        armed = 0;
      end

      // Run a BIST of fixed length
      if (bist_start_q) begin
        bist_done <= 1'b0;
        bist_count = 3000;
      end else if (bist_count > 0) begin
        bist_count--;
      end else if (bist_count == 0) begin
        bist_done <= 1'b1;
        bist_fail <= FAIL_PATTERN;
        bist_count = -1;
      end
    end
  end

  // Check the root gate against the boundary at every core edge
  always @(posedge clk) begin
    bit port_strobe;
    bit port_sample;
    port_strobe = cmd_valid | ref_valid | bist_start;
    port_sample = smp_valid;
    #1;
    if (checking && !gclk) begin
      if (smp_valid_q || cmd_valid_q || ref_valid_q || bist_start_q || prof_valid) begin
        fail($sformatf("antenna %0d: gate closed on a valid strobe", ANTENNA));
      end
      if (port_strobe) begin
        fail($sformatf("antenna %0d: strobe lost at a closed gate", ANTENNA));
      end
      if (armed && port_sample) begin
        fail($sformatf("antenna %0d: sample lost during an occasion", ANTENNA));
      end
      if (!(rst_q && tree1 && tree2 && tree3)) begin
        fail($sformatf("antenna %0d: gate closed before the reset passed the partition", ANTENNA));
      end
    end
  end

endmodule
