// Occasion scheduler

module srs_sched
  import srs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         arm,
  input  logic                         mbist_mode,
  input  logic                         bist_active,
  input  logic [1:0]                   symbols,
  input  logic [5:0]                   power_shift,
  input  logic [1:0]                   cfar_window,
  input  logic [2:0]                   cfar_guard,
  input  logic [7:0]                   cfar_scale,
  input  logic [7:0]                   tag,
  input  logic [1:0]                   comb,

  output logic                         busy,
  output logic                         arm_refused,
  output logic                         multiply_left,
  output logic [1:0]                   occasion_cfar_window,
  output logic [2:0]                   occasion_cfar_guard,
  output logic [7:0]                   occasion_cfar_scale,
  output logic [7:0]                   occasion_tag,
  output logic [1:0]                   occasion_comb,
  output logic [1:0]                   occasion_symbols,
  output logic                         next_long,
  output logic                         after_long,

  output logic                         track_start,
  input  logic                         mark_next,
  input  logic [2:0]                   next_marks_seen,
  input  logic [3:0][9:0]              body_word,
  input  logic [3:0]                   long_prefix,

  output logic                         block_start,
  input  logic                         read_done,
  output logic                         profile_start,
  input  logic                         read_request,
  input  logic                         report_done,

  output logic [ANTENNAS-1:0]          part_cmd_valid,
  output logic [ANTENNAS-1:0][1:0]     part_cmd_op,
  output logic [ANTENNAS-1:0][9:0]     part_cmd_seg0,
  output logic [ANTENNAS-1:0][9:0]     part_cmd_seg1,
  output logic [ANTENNAS-1:0]          part_cmd_block,
  output logic [ANTENNAS-1:0]          part_cmd_first,
  output logic [ANTENNAS-1:0]          part_cmd_long,
  output logic [ANTENNAS-1:0][5:0]     part_cmd_shift
);

  localparam int TIMER_BITS = $clog2(BLOCK_CYCLES);
  localparam logic [TIMER_BITS-1:0] TIMER_LOAD = TIMER_BITS'(BLOCK_CYCLES - 1);
  localparam logic [3:0] DUE_OFFSET = 4'(BLOCKS + 2);
  localparam logic LAST_BLOCK = 1'(BLOCKS - 1);

  typedef enum logic [1:0] {
    IDLE,
    OPENING,
    SEARCHING,
    REPORTING
  } state_e;

  state_e                  state;
  logic [1:0]              open_wait;
  logic                    arm_accept;
  logic                    arm_ready;
  logic                    issue_arm;
  logic                    issue_block;
  logic                    issue_read;
  logic [1:0]              symbol;
  logic                    block;
  logic                    all_issued;
  logic [TIMER_BITS-1:0]   timer;
  logic                    timer_free;
  logic                    next_timer_free;
  logic                    next_due;
  logic [5:0]              occasion_shift;
  logic [1:0]              first_entry;
  logic [1:0]              second_entry;
  logic [1:0]              after_entry;
  logic [1:0]              next_entry;
  logic [9:0]              command_seg0;
  logic [9:0]              command_seg1;
  logic                    command_first;
  logic                    command_long;
  logic                    command_after_long;

  // Accept an ARM only when idle and out of BIST
  assign arm_accept = arm & (state == IDLE) & ~mbist_mode & ~bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_refused <= 1'b0;
    end else if (arm_accept) begin
      arm_refused <= 1'b0;
    end else if (arm) begin
      arm_refused <= 1'b1;
    end
  end

  // Copy the settings for the occasion
  always_ff @(posedge clk) begin
    if (arm_accept) begin
      occasion_symbols <= symbols;
      occasion_shift <= power_shift;
      occasion_cfar_window <= cfar_window;
      occasion_cfar_guard <= cfar_guard;
      occasion_cfar_scale <= cfar_scale;
      occasion_tag <= tag;
      occasion_comb <= comb;
    end
  end

  // Decide each command one cycle ahead, from the next state of the timer
  // and of the mark count, so that the command registers beside the
  // partitions load from registers. The symbol and block count change only
  // at a command, which stops the timer, so they need no look-ahead. Symbol
  // j is due once the mark of symbol j+1+BLOCKS is in. OP_ARM waits for the
  // gates to open and never leaves beside a marked sample, so the partitions
  // and the tracker here agree on which mark is the first after it.
  assign next_timer_free = ~issue_block & (timer_free | (timer == TIMER_BITS'(1)));
  assign next_due = ({1'b0, next_marks_seen} >= ({2'b00, symbol} + DUE_OFFSET));
  assign issue_arm = arm_ready & ~mark_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_ready <= 1'b0;
      issue_block <= 1'b0;
      issue_read <= 1'b0;
    end else begin
      arm_ready <= (state == OPENING) & ~issue_arm & (open_wait <= 2'd1);
      issue_block <= (state == SEARCHING) & next_timer_free & ~all_issued & (block | next_due);
      issue_read <= ((state == SEARCHING) & ~issue_read & next_timer_free & all_issued) |
                    ((state == REPORTING) & read_request);
    end
  end

  // The first read feeds the CFAR, the later ones only the leading-edge rules
  assign track_start = issue_arm;
  assign block_start = issue_block;
  assign profile_start = issue_read & (state == SEARCHING);

  // Step through the occasion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      multiply_left <= 1'b0;
      open_wait <= '0;
      all_issued <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (arm_accept) begin
            state <= OPENING;
            busy <= 1'b1;
            multiply_left <= 1'b1;
            open_wait <= 2'd2;
            all_issued <= 1'b0;
          end
        end
        OPENING: begin
          if (open_wait != 2'd0) begin
            open_wait <= open_wait - 2'd1;
          end
          if (issue_arm) begin
            state <= SEARCHING;
          end
        end
        SEARCHING: begin
          if (issue_block && block == LAST_BLOCK && symbol == occasion_symbols) begin
            all_issued <= 1'b1;
          end
          if (issue_read) begin
            state <= REPORTING;
          end
        end
        REPORTING: begin
          if (report_done) begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (read_done && all_issued) begin
        multiply_left <= 1'b0;
      end
    end
  end

  // Count symbols and blocks
  always_ff @(posedge clk) begin
    if (!rst_n || issue_arm) begin
      symbol <= 2'd0;
      block <= 1'b0;
    end else if (issue_block) begin
      if (block == LAST_BLOCK) begin
        block <= 1'b0;
        symbol <= symbol + 2'd1;
      end else begin
        block <= 1'b1;
      end
    end
  end

  // Space the commands one block apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
      timer_free <= 1'b1;
    end else begin
      timer_free <= next_timer_free;
      if (issue_block) begin
        timer <= TIMER_LOAD;
      end else if (!timer_free) begin
        timer <= timer - 1'b1;
      end
    end
  end

  // Stage the fields of the next block command. The symbol and block count
  // change only at a command, and the body starts that a command reads were
  // recorded a symbol or more before it, so the staged copy, one cycle old,
  // equals the live value whenever a block command leaves.
  assign first_entry = symbol + {1'b0, block};
  assign second_entry = first_entry + 2'd1;
  assign next_entry = symbol + 2'd1;
  assign after_entry = symbol + 2'd2;

  always_ff @(posedge clk) begin
    command_seg0 <= body_word[first_entry];
    command_seg1 <= body_word[second_entry];
    command_first <= (symbol == 2'd0);
    command_long <= long_prefix[next_entry];
    command_after_long <= long_prefix[after_entry];
  end

  // Collect the prefixes that the leading-edge rules need, at each symbol's
  // first block: the next symbol's and the second next symbol's
  always_ff @(posedge clk) begin
    if (issue_arm) begin
      next_long <= 1'b1;
      after_long <= (BLOCKS == 2);
    end else if (issue_block && block == 1'b0) begin
      next_long <= next_long & command_long;
      after_long <= after_long & command_after_long;
    end
  end

  // Send the command to every partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_cmd_valid <= '0;
      part_cmd_op <= '0;
    end else begin
      part_cmd_valid <= {ANTENNAS{issue_arm | issue_block | issue_read}};
      for (int a = 0; a < ANTENNAS; a++) begin
        if (issue_arm) begin
          part_cmd_op[a] <= OP_ARM;
        end else if (issue_block) begin
          part_cmd_op[a] <= OP_BLOCK;
        end else if (issue_read) begin
          part_cmd_op[a] <= OP_READ;
        end else begin
          part_cmd_op[a] <= OP_NONE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_block) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        part_cmd_seg0[a] <= command_seg0;
        part_cmd_seg1[a] <= command_seg1;
        part_cmd_block[a] <= block;
        part_cmd_first[a] <= command_first;
        part_cmd_long[a] <= command_long;
        part_cmd_shift[a] <= occasion_shift;
      end
    end
  end

endmodule
