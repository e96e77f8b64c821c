// Reference store and broadcast

module srs_ref_store
  import srs_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_mode,
  input  logic                                    mbist_mode,

  input  logic                                    block_start,
  output logic                                    read_done,

  input  logic                                    commit,
  input  logic [8:0]                              commit_address,
  input  logic [127:0]                            commit_data,

  input  bist_op_t                                bist_op,
  input  logic                                    bist_clear,
  output logic [SPINE_MACROS-1:0]                 bist_fail,

  output logic [ANTENNAS-1:0]                     part_ref_valid,
  output logic [ANTENNAS-1:0][32*BFLY_UNITS-1:0]  part_ref_data
);

  localparam int BEAT_BITS = 32 * BFLY_UNITS;
  localparam logic [10:0] POINT_STEP = 11'(BFLY_UNITS);
  localparam logic [10:0] LAST_POINT = 11'(FFT_POINTS - BFLY_UNITS);

  // The read address is set REF_LEAD - 3 cycles after the command register
  // loads, because the macro, the read register, the broadcast register and
  // the output register follow it before the beat is at the partition port.
  localparam int WAIT_BITS = $clog2(REF_LEAD);
  localparam logic [WAIT_BITS-1:0] WAIT_LOAD = WAIT_BITS'(REF_LEAD - 4);

  logic                    waiting;
  logic [WAIT_BITS-1:0]    countdown;
  logic                    reading;
  logic [10:0]             point;
  logic                    read_access;

  logic                    select_valid;
  logic                    select_last;
  logic                    select_bank;
  logic [1:0]              select_quarter;

  logic                    write_pending;
  logic [8:0]              write_address;

  logic [1:0]              macro_ce;
  logic [1:0]              macro_we;
  logic [7:0]              macro_address;
  logic [1:0][127:0]       macro_data;
  logic [127:0]            bank_word;

  logic                    read_valid;
  logic [BEAT_BITS-1:0]    read_data;
  logic                    broadcast_valid;
  logic [BEAT_BITS-1:0]    broadcast_data;

  logic                    read_clk;
  logic                    broadcast_clk;
  logic                    output_clk;

  // A beat never straddles two store words
  initial assert (4 % BFLY_UNITS == 0);

  // Wait for the block's multiply
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      reading <= 1'b0;
    end else if (block_start) begin
      waiting <= 1'b1;
    end else if (waiting && countdown == '0) begin
      waiting <= 1'b0;
      reading <= 1'b1;
    end else if (reading && point == LAST_POINT) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      countdown <= WAIT_LOAD;
    end else if (waiting) begin
      countdown <= countdown - 1'b1;
    end
  end

  // Step through the store points, B a beat
  always_ff @(posedge clk) begin
    if (waiting) begin
      point <= '0;
    end else if (reading) begin
      point <= point + POINT_STEP;
    end
  end

  assign read_access = reading & (point[1:0] == 2'b00);

  // Hold a commit for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      write_address <= commit_address;
    end
  end

  // Word w sits in macro w[8] at address w[7:0]
  always_comb begin
    for (int b = 0; b < SPINE_MACROS; b++) begin
      macro_ce[b] = (read_access & (point[10] == b[0])) | (write_pending & (write_address[8] == b[0]));
      macro_we[b] = write_pending & (write_address[8] == b[0]);
    end
  end

  assign macro_address = write_pending ? write_address[7:0] : point[9:2];

  for (genvar b = 0; b < SPINE_MACROS; b++) begin : g_macro
    srs_sram_256x128 u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .mbist_mode (mbist_mode),
      .ce         (macro_ce[b]),
      .we         (macro_we[b]),
      .addr       (macro_address),
      .wdata      (commit_data),
      .rdata      (macro_data[b]),
      .bist_op    (bist_op),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[b])
    );
  end

  // Track the bank and quarter of each beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_last <= 1'b0;
    end else begin
      select_valid <= reading;
      select_last <= reading & (point == LAST_POINT);
    end
  end

  always_ff @(posedge clk) begin
    select_bank <= point[10];
    select_quarter <= point[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= select_last;
    end
  end

  // Register the read beside the macros
  assign bank_word = select_bank ? macro_data[1] : macro_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= select_valid;
    end
  end

  // Clock the beat registers only while a beat moves, since the store is
  // read for 1,024 cycles a block and idle the rest
  srs_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (select_valid),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= BEAT_BITS'(bank_word >> (32 * select_quarter));
  end

  // Broadcast to the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= read_valid;
    end
  end

  srs_clock_gate u_broadcast_gate (
    .clk       (clk),
    .enable    (read_valid),
    .test_mode (test_mode),
    .gated_clk (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_ref_valid <= '0;
    end else begin
      part_ref_valid <= {ANTENNAS{broadcast_valid}};
    end
  end

  srs_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (broadcast_valid),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      part_ref_data[a] <= broadcast_data;
    end
  end

endmodule
