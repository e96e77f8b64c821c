// FFT engine unit testbench

module tb_fft;

  import srs_pkg::*;
  import srs_fft_pkg::*;

  localparam int B = BFLY_UNITS;
  localparam int MAX_CASES = 64;
  localparam int BEATS = 2048 / B;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      start = 1'b0;
  logic                      load_valid = 1'b0;
  logic [8:0]                load_index = '0;
  logic [127:0]              load_data = '0;
  logic                      load_ready;
  logic                      ref_valid = 1'b0;
  logic [32*B-1:0]           ref_data = '0;
  logic                      lag_valid;
  logic [9:0]                lag_index;
  logic [B-1:0][31:0]        lag_data;
  logic [4:0]                lag_exponent;
  logic                      busy;
  bist_op_t                  bist_op = '0;
  logic [7:0]                bist_fail;

  logic [127:0] window_words [MAX_CASES * 512];
  logic [31:0]  reference_points [MAX_CASES * 2048];
  logic [31:0]  expected_lags [MAX_CASES * 1024];
  logic [7:0]   expected_exponent [MAX_CASES];

  int    cases;
  int    seed;
  int    cycle = 0;
  int    errors = 0;
  int    current = -1;
  int    start_cycle = -1000000;
  int    lags_seen;
  int    words_sent;
  int    idle_left;
  int    next_case = 0;
  int    gap = 2;
  bit    running = 1'b0;
  string vectors;
  string fault;

  bit          pending [1024];
  int          last_read [1024];
  bit          reread [1024];

  srs_fft dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .mbist_mode   (1'b0),
    .start        (start),
    .load_valid   (load_valid),
    .load_index   (load_index),
    .load_data    (load_data),
    .load_ready   (load_ready),
    .ref_valid    (ref_valid),
    .ref_data     (ref_data),
    .lag_valid    (lag_valid),
    .lag_index    (lag_index),
    .lag_data     (lag_data),
    .lag_exponent (lag_exponent),
    .busy         (busy),
    .bist_op      (bist_op),
    .bist_clear   (!rst_n),
    .bist_fail    (bist_fail)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d case %0d: %s", cycle, current, message);
    end
  endtask

  // Stand in for the window assembly, with ascending words and a few idle cycles
  always @(posedge clk) begin
    if (load_valid && load_ready) begin
      words_sent++;
    end
    if (running && cycle >= start_cycle && cycle < start_cycle + FFT_LOAD_BUDGET && words_sent < 512) begin
      if (idle_left > 0 && $urandom_range(0, 31) == 0) begin
        idle_left--;
        load_valid <= 1'b0;
      end else begin
        load_valid <= 1'b1;
        load_index <= 9'(words_sent);
        load_data <= window_words[current * 512 + words_sent];
      end
    end else begin
      load_valid <= 1'b0;
      load_data <= {4{$urandom}};
    end
  end

  // Reference beats from FFT_REF_LEAD on, noise before and after
  always @(posedge clk) begin
    int beat;
    beat = cycle + 1 - start_cycle - FFT_REF_LEAD;
    if (current >= 0 && beat >= 0 && beat < BEATS) begin
      ref_valid <= 1'b1;
      for (int u = 0; u < B; u++) begin
        ref_data[32 * u +: 32] <= reference_points[current * 2048 + beat * B + u];
      end
    end else begin
      ref_valid <= 1'b0;
      for (int u = 0; u < B; u++) begin
        ref_data[32 * u +: 32] <= $urandom;
      end
    end
  end

  // Port timing and lag values
  always @(posedge clk) begin
    int offset;
    offset = cycle - start_cycle;
    if (rst_n && current >= 0) begin
      if (load_ready !== (offset >= 1 && offset <= FFT_LOAD_BUDGET)) begin
        fail($sformatf("load_ready %b at offset %0d", load_ready, offset));
      end
      if (busy !== (offset >= 1 && offset <= FFT_LAG_LAST)) begin
        fail($sformatf("busy %b at offset %0d", busy, offset));
      end
      if (lag_valid !== (offset >= FFT_LAG_FIRST && offset <= FFT_LAG_LAST)) begin
        fail($sformatf("lag_valid %b at offset %0d", lag_valid, offset));
      end
      if (offset == FFT_LOAD_BUDGET + 1 && words_sent != 512) begin
        fail($sformatf("only %0d load words taken", words_sent));
      end
      if (lag_valid === 1'b1) begin
        if (lag_index !== 10'((offset - FFT_LAG_FIRST) * B)) begin
          fail($sformatf("lag_index %0d at offset %0d", lag_index, offset));
        end
        if (lag_exponent !== 5'(expected_exponent[current])) begin
          fail($sformatf("exponent %0d, model %0d", lag_exponent, expected_exponent[current]));
        end
        for (int u = 0; u < B; u++) begin
          if (lag_data[u] !== expected_lags[current * 1024 + lag_index + u]) begin
            fail($sformatf("lag %0d is %h, model %h", lag_index + u, lag_data[u],
                           expected_lags[current * 1024 + lag_index + u]));
          end
        end
        lags_seen += B;
      end
    end
    if (rst_n && $isunknown({load_ready, busy, lag_valid, lag_index, lag_exponent})) begin
      fail("control output unknown after reset");
    end
    if (rst_n && bist_fail !== 8'h00) begin
      fail($sformatf("bist_fail %h", bist_fail));
    end
  end

  // No read of a word while its write from the step before is still to come.
  // One unit reads a group again in the next cycle for its second butterfly.
  always @(posedge clk) begin
    logic [9:0] word;
    for (int b = 0; b < 8; b++) begin
      if (dut.u_store.bank_read[b] === 1'b1) begin
        word = {dut.u_store.bank_read_address[b], 3'(b) ^ word_bank({dut.u_store.bank_read_address[b], 3'b000})};
        if (pending[word]) begin
          if (B == 1 && last_read[word] == cycle - 1 && !reread[word]) begin
            reread[word] = 1'b1;
          end else begin
            fail($sformatf("read of word %0d meets a pending write", word));
          end
        end else begin
          reread[word] = 1'b0;
        end
        pending[word] = 1'b1;
        last_read[word] = cycle;
      end
    end
    for (int b = 0; b < 8; b++) begin
      if (dut.u_store.bank_write[b] === 1'b1) begin
        word = {dut.u_store.bank_write_address[b], 3'(b) ^ word_bank({dut.u_store.bank_write_address[b], 3'b000})};
        pending[word] = 1'b0;
      end
    end
  end

  // Start one case after the other, a few cycles apart
  always @(posedge clk) begin
    start <= 1'b0;
    if (rst_n && !running && next_case < cases) begin
      if (gap > 0) begin
        gap--;
      end else begin
        start <= 1'b1;
        current <= next_case;
        start_cycle <= cycle + 1;
        running <= 1'b1;
        words_sent = 0;
        lags_seen = 0;
        idle_left = $urandom_range(0, 16);
      end
    end
    if (running && cycle == start_cycle + FFT_LAG_LAST + 1) begin
      if (lags_seen != 1024) begin
        fail($sformatf("%0d lags seen", lags_seen));
      end
      $display("case %0d done: exponent %0d, %0d lags, errors so far %0d",
               current, expected_exponent[current], lags_seen, errors);
      running <= 1'b0;
      next_case <= next_case + 1;
      gap = $urandom_range(0, 5);
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR");
    end
    if (!$value$plusargs("cases=%d", cases)) begin
      $fatal(1, "no +cases=N");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("fault=%s", fault)) begin
      srs_fault_pkg::fault_path = fault;
      $display("fault: stuck-at-1 bit %0d of word %0d in %s", srs_fault_pkg::fault_bit,
               srs_fault_pkg::fault_word, fault);
    end
    void'($urandom(seed));
    $readmemh({vectors, "/window.hex"}, window_words, 0, cases * 512 - 1);
    $readmemh({vectors, "/reference.hex"}, reference_points, 0, cases * 2048 - 1);
    $readmemh({vectors, "/lags.hex"}, expected_lags, 0, cases * 1024 - 1);
    $readmemh({vectors, "/exponent.hex"}, expected_exponent, 0, cases - 1);
    $display("FFT engine bench: %0d units, %0d cases, seed %0d", B, cases, seed);
    $display("schedule: load budget %0d, reference lead %0d, lags %0d to %0d",
             FFT_LOAD_BUDGET, FFT_REF_LEAD, FFT_LAG_FIRST, FFT_LAG_LAST);
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    wait (next_case == cases);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: %0d cases", cases);
    $finish;
  end

  // Watchdog
  initial begin
    #(10 * 30000 * 70);
    $fatal(1, "FAIL: timeout");
  end

endmodule
