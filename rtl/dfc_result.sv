// Two-entry result buffer in front of res_valid and res_data.
module dfc_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        result_reserve,
  input  logic        result_valid,
  input  logic [63:0] result_word,
  output logic        result_space,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  output logic        count_result_out,
  output logic        not_empty
);

  // Occupancy
  logic       out_full;
  logic       spare_full;
  logic [1:0] reserved;
  logic       take;
  logic       load_out;
  logic       load_spare;
  logic [2:0] claimed;

  assign take = out_full && res_ready;
  assign load_out = (!out_full || take) && (spare_full || result_valid);
  assign load_spare = result_valid && !load_out;
  assign claimed = {2'b00, out_full} + {2'b00, spare_full} + {1'b0, reserved};
  assign result_space = claimed < 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_full <= 1'b0;
      spare_full <= 1'b0;
      reserved <= 2'd0;
      count_result_out <= 1'b0;
    end else begin
      out_full <= load_out || (out_full && !take);
      spare_full <= load_spare || (spare_full && !load_out);
      reserved <= reserved + {1'b0, result_reserve} - {1'b0, result_valid};
      count_result_out <= take;
    end
  end

  // Entries
  logic        out_clk;
  logic        spare_clk;
  logic [63:0] out_word;
  logic [63:0] spare_word;

  dfc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  dfc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (load_spare),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= spare_full ? spare_word : result_word;
  end

  always_ff @(posedge spare_clk) begin
    spare_word <= result_word;
  end

  assign res_valid = out_full;
  assign res_data = out_word;
  assign not_empty = out_full;

endmodule
