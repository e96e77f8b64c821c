// Port faults for the bench's own checks

module srs_tb_faults
  import srs_pkg::*;
  import srs_tb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,

  input  logic                       dut_smp_tready,
  input  logic [63:0]                dut_rpt_tdata,
  input  logic                       dut_rpt_tvalid,
  input  logic                       dut_rpt_tlast,
  input  logic [RING_BITS-1:0]       dut_ring_out,
  input  logic [TOP_SCAN_CHAINS-1:0] dut_scan_out,
  input  logic [RING_BITS-1:0]       ring_in,
  input  logic                       rpt_tready,

  output logic                       dut_rpt_tready,
  output logic                       smp_tready,
  output logic [63:0]                rpt_tdata,
  output logic                       rpt_tvalid,
  output logic                       rpt_tlast,
  output logic [RING_BITS-1:0]       ring_out,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  typedef enum int {
    NONE,
    TVALID_GAP,
    TDATA_CHANGE,
    TLAST_EVERY_BEAT,
    REPORT_BIT,
    FORWARD_CHANGE,
    ACCEPT_IN_RESET,
    SLOW_AFTER_RESET,
    TREADY_DROP,
    TREADY_IN_RESET,
    TVALID_IN_RESET,
    SCAN_OUT_HIGH,
    STATUS_BUSY_LOW,
    STATUS_PENDING_LOW,
    STATUS_OVERFLOW_LOW,
    DROP_COUNT_ZERO,
    MBIST_FAIL_LOST,
    STATUS_REFUSED_LOW,
    SCALE_RESET_WRONG,
    REPORT_LOST,
    COMMIT_EARLY,
    SYMBOLS_MASK_WRONG,
    RLAST_UNKNOWN,
    REPORT_LATE,
    COMB_BIT_LOW,
    TLAST_CHANGE,
    BEAT_GAP,
    VALID_AFTER_RESET,
    HELD_STUCK,
    HELD_LOST_IN_RING_RESET,
    REVISION_ALWAYS_ACCEPTED,
    HELD_EARLY
  } fault_e;

  // Cycles for which the first report is hidden, enough to push a search past a symbol
  localparam int LATE_CYCLES = 8000;

  fault_e fault = NONE;
  logic [RING_BITS-1:0] ring_in_seen;
  logic [RING_BITS-1:0] entered;
  logic stalled = 1'b0;
  logic struck = 1'b0;
  int since_release = 1 << 20;
  longint unsigned up_cycles = 0;
  int commits = 0;
  int hidden_cycles = 0;
  logic hiding;
  int beats_taken = 0;
  logic gapped = 1'b0;
  logic gap;
  logic offered = 1'b0;
  logic report_taken = 1'b0;
  int since_ring_release = 1 << 20;

  initial begin
    int number;
    number = 0;
    void'($value$plusargs("fault=%d", number));
    fault = fault_e'(number);
    ring_in_seen = '0;
    entered = '0;
    if (fault != NONE) begin
      $display("fault %0d (%s) injected at the ports", number, fault.name());
    end
  end

  // Track stalls, resets and the ring beat that leaves now
  always @(posedge clk) begin
    stalled <= dut_rpt_tvalid && !rpt_tready;
    up_cycles <= rst_n ? up_cycles + 1 : 0;
    if (hiding) begin
      hidden_cycles <= hidden_cycles + 1;
    end
    if (stalled && !struck && (fault == TVALID_GAP || fault == TDATA_CHANGE || fault == TLAST_CHANGE)) begin
      struck <= 1'b1;
    end
    if (rpt_tvalid && rpt_tready) begin
      beats_taken <= beats_taken + 1;
    end
    if (gap) begin
      gapped <= 1'b1;
    end
    if (rst_n && dut_rpt_tvalid === 1'b1) begin
      offered <= 1'b1;
    end
    if (rst_n && dut_rpt_tvalid === 1'b1 && rpt_tready === 1'b1 && dut_rpt_tlast === 1'b1) begin
      report_taken <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    ring_in_seen <= ring_in;
    entered <= ring_in_seen;
    since_release <= (!ring_rst_n || !rst_n) ? 0 : since_release + 1;
    since_ring_release <= !ring_rst_n ? 0 : since_ring_release + 1;
    if (is_request(entered) && entered[RING_WRITE] && entered[25:16] == REG_REF_COMMIT && dut_ring_out[RING_ACCEPT]) begin
      commits <= commits + 1;
    end
  end

  // Tell an accepted read of one register
  function automatic bit read_of(logic [9:0] index);
    return is_request(entered) && !entered[RING_WRITE] && entered[25:16] == index && dut_ring_out[RING_ACCEPT];
  endfunction

  // Hold the first report back from both sides of the stream
  assign hiding = fault == REPORT_LATE && dut_rpt_tvalid === 1'b1 && hidden_cycles < LATE_CYCLES;

  // Hide the second beat of the first report for one cycle, with the block held
  assign gap = fault == BEAT_GAP && beats_taken == 1 && !gapped && dut_rpt_tvalid === 1'b1;

  // Corrupt one output as the fault says
  always_comb begin
    dut_rpt_tready = rpt_tready && !hiding && !gap;
    smp_tready = dut_smp_tready;
    rpt_tdata = dut_rpt_tdata;
    rpt_tvalid = dut_rpt_tvalid;
    rpt_tlast = dut_rpt_tlast;
    ring_out = dut_ring_out;
    scan_out = dut_scan_out;
    case (fault)
      TVALID_GAP: rpt_tvalid = dut_rpt_tvalid && !(stalled && !struck);
      TDATA_CHANGE: rpt_tdata[0] = dut_rpt_tdata[0] ^ (stalled && !struck);
      TLAST_EVERY_BEAT: rpt_tlast = dut_rpt_tvalid;
      REPORT_BIT: rpt_tdata[16] = ~dut_rpt_tdata[16];
      FORWARD_CHANGE: ring_out[32] = dut_ring_out[32] ^ !dut_ring_out[RING_VALID];
      ACCEPT_IN_RESET: ring_out[RING_ACCEPT] = dut_ring_out[RING_ACCEPT] || (!rst_n && is_request(entered));
      SLOW_AFTER_RESET: if (since_release < 30 && is_request(entered)) ring_out = entered;
      TREADY_DROP: smp_tready = dut_smp_tready && up_cycles != 5000;
      TREADY_IN_RESET: smp_tready = dut_smp_tready || !rst_n;
      TVALID_IN_RESET: rpt_tvalid = dut_rpt_tvalid || !rst_n;
      SCAN_OUT_HIGH: scan_out[0] = 1'b1;
      STATUS_BUSY_LOW: if (read_of(REG_STATUS)) ring_out[ST_BUSY] = 1'b0;
      STATUS_PENDING_LOW: if (read_of(REG_STATUS)) ring_out[ST_REF_PENDING] = 1'b0;
      STATUS_OVERFLOW_LOW: if (read_of(REG_STATUS)) ring_out[ST_OVERFLOW] = 1'b0;
      DROP_COUNT_ZERO: if (read_of(REG_DROP_COUNT)) ring_out[15:0] = '0;
      MBIST_FAIL_LOST: if (read_of(REG_MBIST_FAIL0 + 10'd1)) ring_out[15:0] = '0;
      STATUS_REFUSED_LOW: if (read_of(REG_STATUS)) ring_out[ST_ARM_REFUSED] = 1'b0;
      SCALE_RESET_WRONG: if (read_of(REG_CFAR_SCALE)) ring_out[0] = ~dut_ring_out[0];
      REPORT_LOST: rpt_tvalid = 1'b0;
      COMMIT_EARLY: if (commits >= REF_WORDS && is_request(entered) && entered[RING_WRITE] && entered[25:16] == REG_REF_COMMIT) ring_out[RING_ACCEPT] = 1'b1;
      SYMBOLS_MASK_WRONG: if (read_of(REG_SYMBOLS)) ring_out[2] = 1'b1;
      RLAST_UNKNOWN: rpt_tlast = 1'bx;
      REPORT_LATE: rpt_tvalid = dut_rpt_tvalid && !hiding;
      COMB_BIT_LOW: if (read_of(REG_COMB)) ring_out[1] = 1'b0;
      TLAST_CHANGE: rpt_tlast = dut_rpt_tlast ^ (stalled && !struck);
      BEAT_GAP: rpt_tvalid = dut_rpt_tvalid && !gap;
      VALID_AFTER_RESET: rpt_tvalid = dut_rpt_tvalid || up_cycles == 100;
      HELD_STUCK: if (report_taken && read_of(REG_STATUS)) ring_out[ST_REPORT_HELD] = 1'b1;
      HELD_LOST_IN_RING_RESET: if (since_ring_release < 30 && read_of(REG_STATUS)) ring_out[ST_REPORT_HELD] = 1'b0;
      REVISION_ALWAYS_ACCEPTED: if (is_request(entered) && entered[25:16] == REG_REVISION) ring_out[RING_ACCEPT] = 1'b1;
      HELD_EARLY: if (offered && read_of(REG_STATUS)) ring_out[ST_REPORT_HELD] = 1'b1;
      default: ;
    endcase
  end

endmodule
