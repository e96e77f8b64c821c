// Sample ring memories

module srs_part_ring (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              mbist_mode,

  input  logic              write_req,
  input  logic [9:0]        write_word,
  input  logic [127:0]      write_data,

  input  logic              read_req,
  input  logic [9:0]        read_word,
  output logic              read_grant,
  output logic              read_new,
  output logic [127:0]      read_data,

  input  srs_pkg::bist_op_t bist_op,
  input  logic              bist_clear,
  output logic [3:0]        bist_fail
);

  logic [3:0]            port_ce;
  logic [3:0]            port_we;
  logic [3:0][7:0]       port_addr;
  logic [127:0]          port_wdata;
  logic [3:0][127:0]     macro_rdata;

  logic                  read_issued;
  logic [1:0]            read_macro_issued;
  logic                  read_back;
  logic [1:0]            read_macro_back;
  logic                  write_clk;
  logic                  read_clk;

  // Give the writer the macro, so a read of the same macro waits a cycle
  assign read_grant = read_req & ~(write_req & (write_word[9:8] == read_word[9:8]));

  // Register every macro input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ce <= '0;
      port_we <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        port_ce[m] <= (write_req & (write_word[9:8] == 2'(m))) | (read_grant & (read_word[9:8] == 2'(m)));
        port_we[m] <= write_req & (write_word[9:8] == 2'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (write_req && write_word[9:8] == 2'(m)) begin
        port_addr[m] <= write_word[7:0];
      end else if (read_grant && read_word[9:8] == 2'(m)) begin
        port_addr[m] <= read_word[7:0];
      end
    end
  end

  // The writer sends a word every fourth sample and the window reads 512
  // words a block, so both data registers take a gated clock
  srs_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_req),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    port_wdata <= write_data;
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    srs_sram_256x128 u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .mbist_mode (mbist_mode),
      .ce         (port_ce[m]),
      .we         (port_we[m]),
      .addr       (port_addr[m]),
      .wdata      (port_wdata),
      .rdata      (macro_rdata[m]),
      .bist_op    (bist_op),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[m])
    );
  end

  // Follow a read through the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_back <= 1'b0;
      read_new <= 1'b0;
    end else begin
      read_issued <= read_grant;
      read_back <= read_issued;
      read_new <= read_back;
    end
  end

  always_ff @(posedge clk) begin
    read_macro_issued <= read_word[9:8];
    read_macro_back <= read_macro_issued;
  end

  // Window read register, placed beside the macros
  srs_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_back),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_rdata[read_macro_back];
  end

endmodule
