// RTL and routed netlist in lockstep, built in the place of fosston_vcs under fvs_tb
`timescale 1ns / 1ps

module fosston_vcs (
  input  logic        clk_core,
  input  logic        clk_fab,
  input  logic        rst_core_n,
  input  logic        rst_fab_n,

  input  logic        stat_valid,
  input  logic        stat_sof,
  input  logic        stat_eof,
  input  logic [63:0] stat_data,
  output logic        stat_ready,

  output logic        crd_valid,
  output logic [63:0] crd_data,
  input  logic        crd_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RTL copy
  logic        rtl_stat_ready;
  logic        rtl_crd_valid;
  logic [63:0] rtl_crd_data;
  logic [7:0]  rtl_scan_out;

  fosston_vcs_rtl u_rtl (
    .clk_core   (clk_core),
    .clk_fab    (clk_fab),
    .rst_core_n (rst_core_n),
    .rst_fab_n  (rst_fab_n),
    .stat_valid (stat_valid),
    .stat_sof   (stat_sof),
    .stat_eof   (stat_eof),
    .stat_data  (stat_data),
    .stat_ready (rtl_stat_ready),
    .crd_valid  (rtl_crd_valid),
    .crd_data   (rtl_crd_data),
    .crd_ready  (crd_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (rtl_scan_out)
  );

  // Netlist copy, whose outputs drive the testbench
  wire        gates_stat_ready;
  wire        gates_crd_valid;
  wire [63:0] gates_crd_data;
  wire [7:0]  gates_scan_out;

  fosston_vcs_gates u_gates (
    .clk_core   (clk_core),
    .clk_fab    (clk_fab),
    .rst_core_n (rst_core_n),
    .rst_fab_n  (rst_fab_n),
    .stat_valid (stat_valid),
    .stat_sof   (stat_sof),
    .stat_eof   (stat_eof),
    .stat_data  (stat_data),
    .stat_ready (gates_stat_ready),
    .crd_valid  (gates_crd_valid),
    .crd_data   (gates_crd_data),
    .crd_ready  (crd_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (gates_scan_out)
  );

  assign stat_ready = gates_stat_ready;
  assign crd_valid = gates_crd_valid;
  assign crd_data = gates_crd_data;
  assign scan_out = gates_scan_out;

  // Start of comparison. Every variable starts at 0, but the netlist's flops hold QN, so a
  // register without reset can start at opposite values in the two copies. We compare
  // only once each reset pin has been low, both are high again and a copy raises stat_ready,
  // which the fabric side does only at the end of the reset handshake. crd_data comes from flops
  // without reset that load only with a credit, so it joins at the first edge on which a copy
  // shows crd_valid.
  bit core_reset_seen = 0;
  bit fab_reset_seen = 0;
  bit comparing = 0;
  bit comparing_data = 0;
  longint compares = 0;

  task automatic compare(string port, logic [63:0] rtl_value, logic [63:0] gates_value);
    compares++;
    if (rtl_value !== gates_value) begin
      $display("LOCKSTEP FAIL %0.3f %s rtl=%0h gates=%0h", $realtime, port, rtl_value, gates_value);
      $fatal(1, "the netlist differs from the RTL");
    end
  endtask

  // Both edges of both clocks. The values read are those settled before the edge, so every
  // change is seen at the next edge of either clock.
  always @(posedge clk_core or negedge clk_core or posedge clk_fab or negedge clk_fab) begin
    if (rst_core_n !== 1'b1) core_reset_seen = 1;
    if (rst_fab_n !== 1'b1) fab_reset_seen = 1;
    if (!comparing && core_reset_seen && fab_reset_seen && rst_core_n === 1'b1 && rst_fab_n === 1'b1
        && (rtl_stat_ready === 1'b1 || gates_stat_ready === 1'b1)) begin
      comparing = 1;
      $display("LOCKSTEP START %0.3f", $realtime);
    end
    if (comparing && !comparing_data && (rtl_crd_valid === 1'b1 || gates_crd_valid === 1'b1)) begin
      comparing_data = 1;
      $display("LOCKSTEP DATA %0.3f", $realtime);
    end

    if (comparing) begin
      compare("stat_ready", 64'(rtl_stat_ready), 64'(gates_stat_ready));
      compare("crd_valid", 64'(rtl_crd_valid), 64'(gates_crd_valid));
    end
    if (comparing_data) compare("crd_data", rtl_crd_data, gates_crd_data);
  end

  final $display("LOCKSTEP COMPARES %0d", compares);

endmodule
