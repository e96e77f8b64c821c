// FFT store macro clocks

`timescale 1ns / 1ps

module tb_store_clocks;

  import srs_pkg::*;
  import srs_fft_pkg::*;

  localparam int BANKS = 8;
  localparam int WORDS = 128;
  localparam int RANDOM_CYCLES = 4000;

  logic                        clk = 1'b0;
  logic [FFT_SLOTS-1:0]        read_enable = '0;
  logic [FFT_SLOTS-1:0][2:0]   read_bank = '0;
  logic [FFT_SLOTS-1:0][6:0]   read_address = '0;
  logic [FFT_SLOTS-1:0][63:0]  read_word;
  logic [FFT_SLOTS-1:0]        write_enable = '0;
  logic [FFT_SLOTS-1:0][2:0]   write_bank = '0;
  logic [FFT_SLOTS-1:0][6:0]   write_address = '0;
  logic [FFT_SLOTS-1:0][63:0]  write_word = '0;
  logic [7:0]                  bist_fail;

  // Clock edges seen at each macro's read and write pins, and the accesses asked for
  int read_edges [BANKS];
  int write_edges [BANKS];
  int reads_asked [BANKS];
  int writes_asked [BANKS];
  logic [63:0] shadow [BANKS][WORDS];
  int errors = 0;

  always #0.5 clk = ~clk;

  srs_fft_store u_store (
    .clk           (clk),
    .test_mode     (1'b0),
    .mbist_mode    (1'b0),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_word     (read_word),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_word    (write_word),
    .bist_op       ('0),
    .bist_clear    (1'b0),
    .bist_fail     (bist_fail)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_count
    always @(posedge u_store.gen_bank[b].u_rf.u_macro.rclk) begin
      read_edges[b]++;
    end
    always @(posedge u_store.gen_bank[b].u_rf.u_macro.wclk) begin
      write_edges[b]++;
    end
  end

  function automatic void check(bit condition, string name, string text);
    if (!condition) begin
      $error("%s: %s", name, text);
      errors++;
    end
  endfunction

  // Compare the clock edges of every macro with the accesses asked for in one cycle
  function automatic void check_clocks(int cycle, int reads_before [BANKS], int writes_before [BANKS],
                                       bit [BANKS-1:0] read_asked, bit [BANKS-1:0] write_asked);
    for (int b = 0; b < BANKS; b++) begin
      check(read_edges[b] - reads_before[b] == int'(read_asked[b]), "macro_read_clock",
            $sformatf("cycle %0d: bank %0d read clock pulsed %0d times, %0d reads asked", cycle, b,
                      read_edges[b] - reads_before[b], read_asked[b]));
      check(write_edges[b] - writes_before[b] == int'(write_asked[b]), "macro_write_clock",
            $sformatf("cycle %0d: bank %0d write clock pulsed %0d times, %0d writes asked", cycle, b,
                      write_edges[b] - writes_before[b], write_asked[b]));
    end
  endfunction

  initial begin
    int reads_before [BANKS];
    int writes_before [BANKS];
    bit [BANKS-1:0] read_asked;
    bit [BANKS-1:0] write_asked;
    bit [BANKS-1:0] used;
    logic [FFT_SLOTS-1:0] expect_valid;
    logic [FFT_SLOTS-1:0][63:0] expect_word;
    int bank;
    int checked_reads = 0;

    foreach (read_edges[b]) begin
      read_edges[b] = 0;
      write_edges[b] = 0;
      reads_asked[b] = 0;
      writes_asked[b] = 0;
    end
    expect_valid = '0;

    // Let the clock gates settle with no access
    repeat (4) @(posedge clk);
    @(negedge clk);

    // Fill every word of every bank, one slot a bank
    for (int w = 0; w < WORDS; w++) begin
      for (int pass = 0; pass < BANKS / FFT_SLOTS; pass++) begin
        for (int s = 0; s < FFT_SLOTS; s++) begin
          write_enable[s] = 1'b1;
          write_bank[s] = 3'(pass * FFT_SLOTS + s);
          write_address[s] = 7'(w);
          write_word[s] = {$urandom, $urandom};
          shadow[pass * FFT_SLOTS + s][w] = write_word[s];
          writes_asked[pass * FFT_SLOTS + s]++;
        end
        @(negedge clk);
      end
    end
    write_enable = '0;
    repeat (4) @(negedge clk);
    $display("tb_store_clocks: %0d words written", BANKS * WORDS);

    // Random reads and writes on distinct banks, checked edge by edge
    for (int cycle = 0; cycle < RANDOM_CYCLES + 2; cycle++) begin
      used = '0;
      read_asked = '0;
      write_asked = '0;
      for (int s = 0; s < FFT_SLOTS; s++) begin
        read_enable[s] = (cycle < RANDOM_CYCLES) && ($urandom % 4 == 0);
        write_enable[s] = (cycle < RANDOM_CYCLES) && ($urandom % 4 == 0);
        do begin
          bank = $urandom % BANKS;
        end while (used[bank]);
        used[bank] = 1'b1;
        read_bank[s] = 3'(bank);
        read_address[s] = 7'($urandom);
        read_asked[bank] |= read_enable[s];
        do begin
          bank = $urandom % BANKS;
        end while (used[bank]);
        used[bank] = 1'b1;
        write_bank[s] = 3'(bank);
        write_address[s] = 7'($urandom);
        write_word[s] = {$urandom, $urandom};
        write_asked[bank] |= write_enable[s];
      end
      reads_before = read_edges;
      writes_before = write_edges;

      // Take the read words asked for one cycle earlier
      @(posedge clk);
      #0.1;
      for (int s = 0; s < FFT_SLOTS; s++) begin
        if (expect_valid[s]) begin
          check(read_word[s] === expect_word[s], "store_read_data",
                $sformatf("cycle %0d slot %0d: read %016h, expected %016h", cycle, s, read_word[s],
                          expect_word[s]));
          checked_reads++;
        end
      end
      check_clocks(cycle, reads_before, writes_before, read_asked, write_asked);

      // Note what the reads return and what the writes leave
      for (int s = 0; s < FFT_SLOTS; s++) begin
        expect_valid[s] = read_enable[s];
        expect_word[s] = shadow[read_bank[s]][read_address[s]];
        if (read_enable[s]) begin
          reads_asked[read_bank[s]]++;
        end
      end
      for (int s = 0; s < FFT_SLOTS; s++) begin
        if (write_enable[s]) begin
          shadow[write_bank[s]][write_address[s]] = write_word[s];
          writes_asked[write_bank[s]]++;
        end
      end
      @(negedge clk);
    end
    read_enable = '0;
    write_enable = '0;

    // Idle cycles move no macro clock
    reads_before = read_edges;
    writes_before = write_edges;
    repeat (100) @(posedge clk);
    #0.1;
    for (int b = 0; b < BANKS; b++) begin
      check(read_edges[b] == reads_before[b] && write_edges[b] == writes_before[b], "macro_idle_clock",
            $sformatf("bank %0d: %0d read and %0d write clock edges in 100 idle cycles", b,
                      read_edges[b] - reads_before[b], write_edges[b] - writes_before[b]));
    end

    for (int b = 0; b < BANKS; b++) begin
      $display("tb_store_clocks: bank %0d: %0d reads, %0d read clock edges, %0d writes, %0d write clock edges",
               b, reads_asked[b], read_edges[b], writes_asked[b], write_edges[b]);
    end
    $display("tb_store_clocks: %0d read words checked", checked_reads);
    if (errors == 0) begin
      $display("tb_store_clocks: 1 passed, 0 failed");
      $finish;
    end else begin
      $fatal(1, "tb_store_clocks: 0 passed, 1 failed (%0d errors)", errors);
    end
  end

endmodule
