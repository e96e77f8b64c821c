// March C- at the FFT bank pins

`timescale 1ns / 1ps

module tb_bist_ops;

  import srs_pkg::*;

  localparam int BANKS = 8;
  localparam int WORDS = 128;
  localparam int IDLE_CYCLES = 20;

  typedef enum logic {READ, WRITE} kind_e;

  typedef struct {
    kind_e       kind;
    int          address;
    logic [63:0] data;
  } op_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_mode = 1'b0;
  logic bist_start = 1'b0;
  logic watching = 1'b0;

  logic                          prof_valid;
  logic [31:0]                   prof_data;
  logic                          bist_done;
  logic [PART_MACROS-1:0]        bist_fail;
  logic [PART_SCAN_CHAINS-1:0]   scan_out;

  op_t expected [$];
  bit  expected_inverse [$];
  op_t seen [BANKS][$];

  int errors = 0;

  always #0.5 clk = ~clk;

  srs_part u_part (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_en      (1'b1),
    .smp_valid  (1'b0),
    .smp_data   ('0),
    .smp_mark   (1'b0),
    .cmd_valid  (1'b0),
    .cmd_op     (OP_NONE),
    .cmd_seg0   ('0),
    .cmd_seg1   ('0),
    .cmd_block  (1'b0),
    .cmd_first  (1'b0),
    .cmd_long   (1'b0),
    .cmd_shift  ('0),
    .ref_valid  (1'b0),
    .ref_data   ('0),
    .prof_valid (prof_valid),
    .prof_data  (prof_data),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .test_mode  (1'b0),
    .mbist_mode (mbist_mode),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // Record every access that a bank macro takes while mbist_mode is high
  for (genvar b = 0; b < BANKS; b++) begin : g_watch
    always @(posedge u_part.u_fft.u_store.gen_bank[b].u_rf.u_macro.rclk) begin
      if (watching && u_part.u_fft.u_store.gen_bank[b].u_rf.u_macro.ren_in) begin
        seen[b].push_back('{READ, int'(u_part.u_fft.u_store.gen_bank[b].u_rf.u_macro.raddr_in), '0});
      end
    end

    always @(posedge u_part.u_fft.u_store.gen_bank[b].u_rf.u_macro.wclk) begin
      if (watching && u_part.u_fft.u_store.gen_bank[b].u_rf.u_macro.wen_in) begin
        seen[b].push_back('{WRITE, int'(u_part.u_fft.u_store.gen_bank[b].u_rf.u_macro.waddr_in),
                            u_part.u_fft.u_store.gen_bank[b].u_rf.u_macro.wdata_in});
      end
    end
  end

  function automatic void check(bit condition, string what);
    if (!condition) begin
      $display("tb_bist_ops: check failed: %s", what);
      errors++;
    end
  endfunction

  function automatic void expect_op(kind_e kind, int address, bit inverse);
    expected.push_back('{kind, address, '0});
    expected_inverse.push_back(inverse);
  endfunction

  // March C- on the lower 128 words, once for each background:
  // w0 | r0 w1 | r1 w0 | down r0 w1 | down r1 w0 | r0
  function automatic void build_march();
    for (int pass = 0; pass < 2; pass++) begin
      for (int a = 0; a < WORDS; a++) expect_op(WRITE, a, 1'b0);
      for (int a = 0; a < WORDS; a++) begin
        expect_op(READ, a, 1'b0);
        expect_op(WRITE, a, 1'b1);
      end
      for (int a = 0; a < WORDS; a++) begin
        expect_op(READ, a, 1'b1);
        expect_op(WRITE, a, 1'b0);
      end
      for (int a = WORDS - 1; a >= 0; a--) begin
        expect_op(READ, a, 1'b0);
        expect_op(WRITE, a, 1'b1);
      end
      for (int a = WORDS - 1; a >= 0; a--) begin
        expect_op(READ, a, 1'b1);
        expect_op(WRITE, a, 1'b0);
      end
      for (int a = 0; a < WORDS; a++) expect_op(READ, a, 1'b0);
    end
  endfunction

  function automatic string op_text(op_t op);
    return $sformatf("%s of word %0d", op.kind == READ ? "read" : "write", op.address);
  endfunction

  // Compare one bank's accesses with March C-. The background of each word
  // is the data of its first write in a pass: zero in the solid pass and
  // alternating bits in the checkerboard pass.
  function automatic int compare_bank(int b);
    logic [63:0] background [WORDS];
    int per_pass;
    int differ;
    per_pass = expected.size() / 2;
    differ = 0;
    for (int n = 0; n < expected.size() && n < seen[b].size(); n++) begin
      op_t want;
      op_t got;
      bit  wrong;
      want = expected[n];
      got = seen[b][n];
      wrong = (got.kind != want.kind) || (got.address != want.address);
      if (!wrong && got.kind == WRITE) begin
        if (n % per_pass < WORDS) begin
          background[got.address] = got.data;
          if (n < per_pass) wrong = (got.data != '0);
          else wrong = (got.data != {32{2'b01}} && got.data != {32{2'b10}});
        end else begin
          wrong = (got.data != (expected_inverse[n] ? ~background[got.address] : background[got.address]));
        end
      end
      if (wrong) begin
        if (differ == 0) begin
          $display("tb_bist_ops: bank %0d, access %0d: %s with data %h, March C- has a %s", b, n,
                   op_text(got), got.data, op_text(want));
        end
        differ++;
      end
    end
    if (seen[b].size() != expected.size()) begin
      $display("tb_bist_ops: bank %0d took %0d accesses, March C- has %0d", b, seen[b].size(), expected.size());
      differ++;
    end
    return differ;
  endfunction

  initial begin
    int cycles;
    int differ;

    build_march();

    repeat (8) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);

    // Run the BIST with idle cycles in mbist_mode on either side
    $display("tb_bist_ops: memory BIST, %0d accesses expected at each bank", expected.size());
    mbist_mode <= 1'b1;
    watching <= 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);
    bist_start <= 1'b1;
    @(negedge clk);
    bist_start <= 1'b0;
    cycles = 1;
    while (!bist_done && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (IDLE_CYCLES) @(negedge clk);
    watching <= 1'b0;
    mbist_mode <= 1'b0;
    @(negedge clk);
    $display("tb_bist_ops: BIST done after %0d cycles, fail %b", cycles, bist_fail);
    check(bist_done === 1'b1, "BIST did not finish");
    check(bist_fail === '0, "BIST failed on the models");

    differ = 0;
    for (int b = 0; b < BANKS; b++) differ += compare_bank(b);
    $display("tb_bist_ops: %0d accesses differ from March C-", differ);
    check(differ == 0, "FFT bank accesses differ from March C-");

    if (errors == 0) begin
      $display("tb_bist_ops: 1 passed, 0 failed");
      $finish;
    end else begin
      $fatal(1, "tb_bist_ops: 0 passed, 1 failed (%0d errors)", errors);
    end
  end

endmodule
