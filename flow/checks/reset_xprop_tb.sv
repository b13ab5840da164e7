// Four-state check of the gate-level netlist through and after both resets

`timescale 1ns / 1ps

module reset_xprop_tb;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 96;
  localparam int REPORTED = 10;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic pix_valid = 1'b0;
  logic [31:0] pix_data = 32'h0;
  logic pix_sof = 1'b0;
  logic pix_eol = 1'b0;
  logic desc_valid = 1'b0;
  logic [31:0] desc_data = 32'h0;
  logic res_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h0;
  wire pix_ready;
  wire desc_ready;
  wire res_valid;
  wire [63:0] res_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [7:0] scan_out;

  // 80 MHz core clock, 25 MHz ring clock at an unrelated phase
  always #6.25 clk = ~clk;

  initial begin
    #3.1;
    forever #20 ring_clk = ~ring_clk;
  end

  curacao_dfc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_ready(pix_ready),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  // Power-up state of the core reset synchronizer
  // Its four flops have no reset, and rst_n_reg selects its next state with its own output.
  // Synthesis builds that select from AND-OR gates, which stay unknown for an unknown select
  // even when both inputs are 0, so a four-state run never clears the flop while rst_n is
  // low and the core reset never asserts. The flops are therefore held at a known state
  // (bits 0 to 3 of +power_up, stage1 first) through the first core edge, as on silicon,
  // and the script runs all 16 states.
  int unsigned power_up;

  initial begin
    if (!$value$plusargs("power_up=%d", power_up)) begin
      $display("+power_up is not set");
      $display("RESET XPROP FAIL");
      $finish;
    end
    if (power_up[0]) force dut.\u_core_reset_sync.stage1  = 1'b1;
    else force dut.\u_core_reset_sync.stage1  = 1'b0;
    if (power_up[1]) force dut.\u_core_reset_sync.stage2  = 1'b1;
    else force dut.\u_core_reset_sync.stage2  = 1'b0;
    if (power_up[2]) force dut.\u_core_reset_sync.stop_n_reg  = 1'b1;
    else force dut.\u_core_reset_sync.stop_n_reg  = 1'b0;
    if (power_up[3]) force dut.\u_core_reset_sync.rst_n_reg  = 1'b1;
    else force dut.\u_core_reset_sync.rst_n_reg  = 1'b0;
    @(negedge clk);
    release dut.\u_core_reset_sync.stage1 ;
    release dut.\u_core_reset_sync.stage2 ;
    release dut.\u_core_reset_sync.stop_n_reg ;
    release dut.\u_core_reset_sync.rst_n_reg ;
  end

  int core_checks = 0;
  int ring_checks = 0;
  int failures = 0;
  int scan_unknown = 0;
  bit checking = 1'b0;

  task automatic miss(input string what);
    if (failures < REPORTED) begin
      $display("%.1f ns: %s", $realtime, what);
    end
    failures++;
  endtask

  // Control outputs, and data outputs while their valid is high
  always @(negedge clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(pix_ready)) miss($sformatf("pix_ready is %b", pix_ready));
      if ($isunknown(desc_ready)) miss($sformatf("desc_ready is %b", desc_ready));
      if ($isunknown(res_valid)) miss($sformatf("res_valid is %b", res_valid));
      if (res_valid === 1'b1 && $isunknown(res_data)) miss($sformatf("res_data is %h with res_valid high", res_data));
      if ($isunknown(scan_out)) scan_unknown++;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) miss($sformatf("ring_out_valid is %b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        miss($sformatf("ring_out_data is %h with ring_out_valid high", ring_out_data));
      end
    end
  end

  // Both resets asserted with the clocks running, checked from the fourth core edge on,
  // where the synchronized core reset has taken effect
  initial begin
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // A few pixel beats and idle ring bytes after the release
    @(negedge clk);
    for (int beat = 0; beat < RUN_CYCLES; beat++) begin
      pix_valid = 1'b1;
      pix_sof = beat == 0;
      pix_eol = beat % 16 == 15;
      pix_data = 32'h0101_0101 * beat;
      @(negedge clk);
    end
    pix_valid = 1'b0;
    repeat (8) @(negedge clk);

    $display("%0d core and %0d ring samples, %0d unknown, scan_out unknown in %0d core samples", core_checks,
             ring_checks, failures, scan_unknown);
    if (failures == 0 && core_checks > RUN_CYCLES && ring_checks > RUN_CYCLES / 4) begin
      $display("RESET XPROP PASS");
    end else begin
      $display("RESET XPROP FAIL");
    end
    $finish;
  end
endmodule
