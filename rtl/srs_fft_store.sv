// FFT point store and bank crossbars

module srs_fft_store
  import srs_pkg::*;
  import srs_fft_pkg::*;
(
  input  logic                          clk,
  input  logic                          test_mode,
  input  logic                          mbist_mode,

  input  logic [FFT_SLOTS-1:0]          read_enable,
  input  logic [FFT_SLOTS-1:0][2:0]     read_bank,
  input  logic [FFT_SLOTS-1:0][6:0]     read_address,
  output logic [FFT_SLOTS-1:0][63:0]    read_word,

  input  logic [FFT_SLOTS-1:0]          write_enable,
  input  logic [FFT_SLOTS-1:0][2:0]     write_bank,
  input  logic [FFT_SLOTS-1:0][6:0]     write_address,
  input  logic [FFT_SLOTS-1:0][63:0]    write_word,

  input  bist_op_t                      bist_op,
  input  logic                          bist_clear,
  output logic [7:0]                    bist_fail
);

  logic [7:0]                 bank_read;
  logic [7:0][6:0]            bank_read_address;
  logic [7:0][63:0]           bank_read_word;
  logic [7:0]                 bank_write;
  logic [7:0][6:0]            bank_write_address;
  logic [7:0][63:0]           bank_write_word;
  logic [FFT_SLOTS-1:0][2:0]  select_bank;

  // Route slot addresses to banks
  always_comb begin
    bank_read = '0;
    bank_read_address = '0;
    bank_write = '0;
    bank_write_address = '0;
    bank_write_word = '0;
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < FFT_SLOTS; s++) begin
        if (read_enable[s] && read_bank[s] == 3'(b)) begin
          bank_read[b] = 1'b1;
          bank_read_address[b] = read_address[s];
        end
        if (write_enable[s] && write_bank[s] == 3'(b)) begin
          bank_write[b] = 1'b1;
          bank_write_address[b] = write_address[s];
          bank_write_word[b] = write_word[s];
        end
      end
    end
  end

  // Banks
  for (genvar b = 0; b < 8; b++) begin : gen_bank
    srs_rf_128x64 u_rf (
      .clk        (clk),
      .test_mode  (test_mode),
      .mbist_mode (mbist_mode),
      .re         (bank_read[b]),
      .raddr      (bank_read_address[b]),
      .rdata      (bank_read_word[b]),
      .we         (bank_write[b]),
      .waddr      (bank_write_address[b]),
      .wdata      (bank_write_word[b]),
      .bist_op    (bist_op),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[b])
    );
  end

  // Crossbar read register, with nothing but the bank select after the macros
  always_ff @(posedge clk) begin
    select_bank <= read_bank;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < FFT_SLOTS; s++) begin
      read_word[s] <= bank_read_word[select_bank[s]];
    end
  end

endmodule
