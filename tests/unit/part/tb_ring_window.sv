// Ring writer and window assembly testbench

`timescale 1ns / 1ps

module tb_ring_window;

  import srs_pkg::*;

  // Cycles to stream samples during a load
  localparam int LOAD_SPAN = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic         cmd_valid = 1'b0;
  part_op_e     cmd_op = OP_NONE;
  logic [9:0]   cmd_seg0 = '0;
  logic [9:0]   cmd_seg1 = '0;
  logic         sample_valid = 1'b0;
  logic [31:0]  sample_data = '0;
  logic         sample_mark = 1'b0;

  logic         arm;
  logic         block_start;
  logic         read_start;
  logic [9:0]   seg0;
  logic [9:0]   seg1;
  logic         block;
  logic         first;
  logic         long_prefix;
  logic [5:0]   shift;

  logic         write_req;
  logic [9:0]   write_word;
  logic [127:0] write_data;
  logic         read_req;
  logic [9:0]   read_word;
  logic         read_grant;
  logic         read_new;
  logic [127:0] read_data;

  logic         load_valid;
  logic [8:0]   load_index;
  logic [127:0] load_data;
  logic         load_ready;

  int errors = 0;

  always #0.5 clk = ~clk;

  srs_part_ctrl u_ctrl (
    .clk (clk), .rst_n (rst_n),
    .cmd_valid (cmd_valid), .cmd_op (cmd_op), .cmd_seg0 (cmd_seg0), .cmd_seg1 (cmd_seg1),
    .cmd_block (1'b0), .cmd_first (1'b0), .cmd_long (1'b0), .cmd_shift (6'd0),
    .arm (arm), .block_start (block_start), .read_start (read_start),
    .seg0 (seg0), .seg1 (seg1), .block (block), .first (first), .long_prefix (long_prefix), .shift (shift)
  );

  srs_ring_writer u_writer (
    .clk (clk), .rst_n (rst_n), .arm (arm),
    .sample_valid (sample_valid), .sample_data (sample_data), .sample_mark (sample_mark),
    .write_req (write_req), .write_word (write_word), .write_data (write_data)
  );

  srs_part_ring u_ring (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .mbist_mode (1'b0),
    .write_req (write_req), .write_word (write_word), .write_data (write_data),
    .read_req (read_req), .read_word (read_word), .read_grant (read_grant),
    .read_new (read_new), .read_data (read_data),
    .bist_op ('0), .bist_clear (1'b0), .bist_fail ()
  );

  srs_window u_window (
    .clk (clk), .rst_n (rst_n), .start (block_start), .seg0 (seg0), .seg1 (seg1),
    .read_req (read_req), .read_word (read_word), .read_grant (read_grant),
    .read_new (read_new), .read_data (read_data),
    .load_valid (load_valid), .load_index (load_index), .load_data (load_data), .load_ready (load_ready)
  );

  // Engine side: ready from the cycle after start for the load budget
  int ready_count = 0;

  always @(posedge clk) begin
    if (block_start) begin
      ready_count <= srs_fft_pkg::FFT_LOAD_BUDGET;
    end else if (ready_count > 0) begin
      ready_count <= ready_count - 1;
    end
  end

  assign load_ready = (ready_count > 0);

  // Sample value of stream sample n
  function automatic logic [31:0] sample_value(int n);
    return 32'(n * 32'h9E3779B1) ^ 32'(n);
  endfunction

  // Expected ring contents, by ring sample position
  logic [127:0] ring_model [0:1023];
  int           ring_position = -1;
  int           stream_count = 0;

  // Send one sample; the ring position follows the first mark after an arm
  task automatic send(bit mark);
    logic [31:0] value;
    value = sample_value(stream_count);
    sample_valid <= 1'b1;
    sample_data <= value;
    sample_mark <= mark;
    if (ring_position >= 0) begin
      ring_model[(ring_position / 4) % 1024][32 * (ring_position % 4) +: 32] = value;
      ring_position++;
    end
    stream_count++;
    @(negedge clk);
    sample_valid <= 1'b0;
    sample_mark <= 1'b0;
  endtask

  task automatic send_idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic command(part_op_e op, logic [9:0] s0, logic [9:0] s1);
    cmd_valid <= 1'b1;
    cmd_op <= op;
    cmd_seg0 <= s0;
    cmd_seg1 <= s1;
    @(negedge clk);
    cmd_valid <= 1'b0;
    cmd_op <= OP_NONE;
  endtask

  function automatic void check(bit condition, string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endfunction

  // Read a ring word straight from its macro model
  function automatic logic [127:0] macro_word(int w);
    case (w / 256)
      0: return u_ring.g_macro[0].u_sram.u_macro.mem[w % 256];
      1: return u_ring.g_macro[1].u_sram.u_macro.mem[w % 256];
      2: return u_ring.g_macro[2].u_sram.u_macro.mem[w % 256];
      default: return u_ring.g_macro[3].u_sram.u_macro.mem[w % 256];
    endcase
  endfunction

  // Check every load word against the ring model
  int  loads_seen;
  int  load_start_cycle;
  int  load_last_cycle;
  int  cycle = 0;
  int  stalls;
  logic [9:0] check_seg0;
  logic [9:0] check_seg1;

  always @(negedge clk) begin
    cycle++;
    if (block_start) begin
      loads_seen = 0;
      stalls = 0;
      load_start_cycle = cycle;
    end
    if (read_req && !read_grant) stalls++;
    if (load_valid && load_ready) begin
      int word;
      word = (loads_seen < 256) ? (int'(check_seg0) + loads_seen) % 1024 : (int'(check_seg1) + loads_seen - 256) % 1024;
      check(load_index == 9'(loads_seen), $sformatf("load index %0d, expected %0d", load_index, loads_seen));
      check(load_data === ring_model[word],
            $sformatf("load %0d from ring word %0d: %h, expected %h", loads_seen, word, load_data, ring_model[word]));
      loads_seen++;
      load_last_cycle = cycle;
    end
  end

  // Run one block while samples arrive every 'gap' cycles
  task automatic run_block(logic [9:0] s0, logic [9:0] s1, int gap);
    check_seg0 = s0;
    check_seg1 = s1;
    fork
      command(OP_BLOCK, s0, s1);
      begin
        repeat (LOAD_SPAN / gap) begin
          send(1'b0);
          send_idle(gap - 1);
        end
      end
    join
    send_idle(20);
    $display("tb_ring_window: block seg0 %0d seg1 %0d, sample gap %0d: %0d words, last at start + %0d, %0d read stalls",
             s0, s1, gap, loads_seen, load_last_cycle - load_start_cycle, stalls);
    check(loads_seen == 512, "block did not load 512 words");
    check(load_last_cycle - load_start_cycle <= srs_fft_pkg::FFT_LOAD_BUDGET, "load over the engine's budget");
  endtask

  initial begin
    $display("tb_ring_window: reset, BFLY_UNITS %0d", BFLY_UNITS);
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    check(!write_req && !read_req && !load_valid, "requests after reset");

    // Ignore samples and marks before the arm
    $display("tb_ring_window: samples before the arm");
    repeat (3) send(1'b1);
    check(u_writer.running === 1'b0, "writer started without an arm");

    // Arm, skip unmarked samples, then start at the mark
    $display("tb_ring_window: arm and first mark");
    command(OP_ARM, '0, '0);
    repeat (5) send(1'b0);
    ring_position = 0;
    send(1'b1);

    // Fill the whole ring and wrap past word 1,023
    $display("tb_ring_window: fill and wrap the ring");
    for (int n = 0; n < 4096 + 2047; n++) begin
      send((n % 1100) == 0);
    end
    send_idle(4);
    for (int w = 0; w < 1024; w++) begin
      check(macro_word(w) === ring_model[w], $sformatf("ring word %0d: %h, expected %h", w, macro_word(w), ring_model[w]));
    end
    $display("tb_ring_window: ring holds %0d samples written, position %0d", ring_position, ring_position % 4096);

    // Read across the wrap and the segment jump, with samples at the nominal rate
    run_block(10'd900, 10'd100, 36);

    // Samples at three times the nominal rate, the writer in other macros
    run_block(10'd640, 10'd1000, 12);

    // The same rate aimed at the macro being read
    run_block(10'd560, 10'd100, 12);

    // Re-arm with the mark in the command cycle, which then is sample 0
    $display("tb_ring_window: arm with a mark in the same cycle");
    fork
      command(OP_ARM, '0, '0);
      begin
        ring_position = 0;
        send(1'b1);
      end
    join
    repeat (3) send(1'b0);
    send_idle(4);
    check(macro_word(0) === ring_model[0], $sformatf("re-armed word 0: %h, expected %h", macro_word(0), ring_model[0]));

    if (errors == 0) begin
      $display("tb_ring_window: 1 passed, 0 failed");
      $finish;
    end else begin
      $fatal(1, "tb_ring_window: 0 passed, 1 failed (%0d errors)", errors);
    end
  end

endmodule
