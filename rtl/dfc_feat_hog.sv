// Gradient orientation histogram of one patch
//
// We keep only the slice rows that later gradients still need and compute a
// row once its neighbours are present: rows 0 to ROWS-2 of a slice one cycle
// after it arrives, its bottom row four cycles after, with the row below taken
// from the incoming slice. After the last slice the idle row units take over the
// bottom rows of the last slice row, so the last pixels enter the gradient
// stage two cycles after the last slice at 16 PPC and three at 8 PPC.
module dfc_feat_hog
  import dfc_pkg::*;
#(
  parameter int PPC = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        slice_valid,
  input  logic                        slice_first,
  input  logic                        slice_last,
  input  logic [$clog2(256/PPC)-1:0]  slice_index,
  input  logic [8*PPC-1:0]            slice_pixels,
  input  logic [8:0]                  th_edge,
  output logic                        done,
  output logic [12*RAW_WIDTH-1:0]     raw
);

  localparam int ROWS = PPC / 4;
  localparam int SLICES = 256 / PPC;
  localparam int IDXW = $clog2(SLICES);
  localparam int LAST_SLICE_ROW = SLICES / 4 - 1;
  localparam int DRAIN_UNITS = (ROWS - 1 < 2) ? ROWS - 1 : 2;

  // Delay line
  // Rows ROWS-2 and ROWS-1 of a slice are kept for four cycles (bottom row
  // gradients and the drain), its bottom row for five (row above the next slice
  // row), and its right column for two (left neighbour of the next slice).
  logic [8*PPC-1:0] delayed_slice;
  logic [63:0]      delayed_lower [2:4];
  logic [31:0]      delayed_bottom;
  logic [7:0]       delayed_right [ROWS-1];
  logic [IDXW-1:0]  delayed_index [1:4];
  logic             delayed_valid [1:4];
  logic             delayed_last [1:4];

  always_ff @(posedge clk) begin
    delayed_slice <= slice_pixels;
    delayed_lower[2] <= delayed_slice[8*PPC-1 -: 64];
    delayed_lower[3] <= delayed_lower[2];
    delayed_lower[4] <= delayed_lower[3];
    delayed_bottom <= delayed_lower[4][63:32];
    delayed_index[1] <= slice_index;
    for (int stage = 2; stage <= 4; stage++) begin
      delayed_index[stage] <= delayed_index[stage-1];
    end
  end

  for (genvar row = 0; row < ROWS - 1; row++) begin : right_column
    always_ff @(posedge clk) begin
      delayed_right[row] <= delayed_slice[8*(4*row+3) +: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 4; stage++) begin
        delayed_valid[stage] <= 1'b0;
        delayed_last[stage] <= 1'b0;
      end
    end else begin
      delayed_valid[1] <= slice_valid;
      delayed_last[1] <= slice_valid & slice_last;
      for (int stage = 2; stage <= 4; stage++) begin
        delayed_valid[stage] <= delayed_valid[stage-1];
        delayed_last[stage] <= delayed_last[stage-1];
      end
    end
  end

  // Row unit windows
  // Unit u takes one row of four pixels with the rows above and below and the
  // outer neighbours at both ends. Border pixels are repeated at the patch edge.
  logic [7:0] center [ROWS][4];
  logic [7:0] above [ROWS][4];
  logic [7:0] below [ROWS][4];
  logic [7:0] left [ROWS];
  logic [7:0] right [ROWS];
  logic       unit_valid [ROWS];

  logic [1:0] upper_column;
  logic       upper_top;
  logic [1:0] bottom_column;
  logic       bottom_last_row;

  assign upper_column = delayed_index[1][1:0];
  assign upper_top = (delayed_index[1][IDXW-1:2] == '0);
  assign bottom_column = delayed_index[4][1:0];
  assign bottom_last_row = (delayed_index[4][IDXW-1:2] == (IDXW-2)'(LAST_SLICE_ROW));

  for (genvar unit = 0; unit < ROWS - 1; unit++) begin : upper_unit
    logic [7:0] own_center [4];
    logic [7:0] own_above [4];
    logic [7:0] own_below [4];
    logic [7:0] own_left;
    logic [7:0] own_right;

    always_comb begin
      for (int x = 0; x < 4; x++) begin
        own_center[x] = delayed_slice[8*(4*unit+x) +: 8];
        own_below[x] = delayed_slice[8*(4*unit+4+x) +: 8];
        if (unit > 0) begin
          own_above[x] = delayed_slice[8*(4*unit-4+x) +: 8];
        end else if (upper_top) begin
          own_above[x] = own_center[x];
        end else begin
          own_above[x] = delayed_bottom[8*x +: 8];
        end
      end
      if (upper_column == 2'd0) begin
        own_left = own_center[0];
      end else begin
        own_left = delayed_right[unit];
      end
      if (upper_column == 2'd3) begin
        own_right = own_center[3];
      end else begin
        own_right = slice_pixels[8*(4*unit) +: 8];
      end
    end

    // In the drain cycle unit u takes the bottom row of slice SLICES-1-u,
    // which sits in delay stage 2+u, is in slice column 3-u and needs no row
    // below.
    if (unit < DRAIN_UNITS) begin : helper
      logic drain;

      assign drain = delayed_last[2];

      always_comb begin
        for (int x = 0; x < 4; x++) begin
          center[unit][x] = drain ? delayed_lower[2+unit][32+8*x +: 8] : own_center[x];
          above[unit][x] = drain ? delayed_lower[2+unit][8*x +: 8] : own_above[x];
          below[unit][x] = drain ? delayed_lower[2+unit][32+8*x +: 8] : own_below[x];
        end
        left[unit] = drain ? delayed_lower[3+unit][56 +: 8] : own_left;
        if (unit == 0) begin
          right[unit] = drain ? delayed_lower[2][56 +: 8] : own_right;
        end else begin
          right[unit] = drain ? delayed_lower[1+unit][32 +: 8] : own_right;
        end
        unit_valid[unit] = drain | delayed_valid[1];
      end
    end else begin : plain
      always_comb begin
        for (int x = 0; x < 4; x++) begin
          center[unit][x] = own_center[x];
          above[unit][x] = own_above[x];
          below[unit][x] = own_below[x];
        end
        left[unit] = own_left;
        right[unit] = own_right;
        unit_valid[unit] = delayed_valid[1];
      end
    end
  end

  // Bottom unit
  // It also repeats the bottom rows that the drain units took. Those sums
  // reach the accumulators after the raw entries are taken and are cleared
  // by the next first slice, so they need no guard.
  always_comb begin
    for (int x = 0; x < 4; x++) begin
      center[ROWS-1][x] = delayed_lower[4][32+8*x +: 8];
      above[ROWS-1][x] = delayed_lower[4][8*x +: 8];
      if (bottom_last_row) begin
        below[ROWS-1][x] = center[ROWS-1][x];
      end else begin
        below[ROWS-1][x] = slice_pixels[8*x +: 8];
      end
    end
    if (bottom_column == 2'd0) begin
      left[ROWS-1] = center[ROWS-1][0];
    end else begin
      left[ROWS-1] = delayed_bottom[24 +: 8];
    end
    if (bottom_column == 2'd3) begin
      right[ROWS-1] = center[ROWS-1][3];
    end else begin
      right[ROWS-1] = delayed_lower[3][32 +: 8];
    end
    unit_valid[ROWS-1] = delayed_valid[4];
  end

  // Gradients, magnitude and bin
  // An invalid lane gets a zero magnitude, so the sums below need no valid
  // term. The magnitudes are reset because the accumulators take their sums
  // without a valid flag. Each pair of lanes also gets the sum of its two
  // magnitudes, which lets one adder input per pair serve every bin.
  logic [8:0] magnitude [PPC];
  logic [7:0] bin_select [PPC];
  logic [9:0] pair_magnitude [PPC/2];
  logic [7:0] abs_gx [PPC];
  logic [7:0] abs_gy [PPC];
  logic       magnitude_last;

  for (genvar lane = 0; lane < PPC; lane++) begin : gradient
    localparam int UNIT = lane / 4;
    localparam int X = lane % 4;
    logic [7:0] east;
    logic [7:0] west;
    logic       neg_gx;
    logic       neg_gy;

    assign east = (X == 3) ? right[UNIT] : center[UNIT][(X+1)%4];
    assign west = (X == 0) ? left[UNIT] : center[UNIT][(X+3)%4];
    assign neg_gx = east < west;
    assign neg_gy = below[UNIT][X] < above[UNIT][X];
    assign abs_gx[lane] = neg_gx ? west - east : east - west;
    assign abs_gy[lane] = neg_gy ? above[UNIT][X] - below[UNIT][X] : below[UNIT][X] - above[UNIT][X];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        magnitude[lane] <= '0;
      end else if (unit_valid[UNIT]) begin
        magnitude[lane] <= 9'(abs_gx[lane]) + 9'(abs_gy[lane]);
      end else begin
        magnitude[lane] <= '0;
      end
    end

    // The bin is kept one-hot so that the bin sums start without a decoder
    always_ff @(posedge clk) begin
      bin_select[lane] <= 8'b1 << {neg_gy, neg_gx, abs_gy[lane] > abs_gx[lane]};
    end
  end

  for (genvar pair = 0; pair < PPC / 2; pair++) begin : pair_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_magnitude[pair] <= '0;
      end else if (unit_valid[pair/2]) begin
        pair_magnitude[pair] <= 10'(abs_gx[2*pair]) + 10'(abs_gy[2*pair]) + 10'(abs_gx[2*pair+1]) + 10'(abs_gy[2*pair+1]);
      end else begin
        pair_magnitude[pair] <= '0;
      end
    end
  end

  // Accumulators, cleared by the first slice of a patch
  // A pair adds its pair magnitude to a bin that holds both lanes, and the
  // magnitude of one lane to a bin that holds only that lane.
  logic [9:0]  pair_term [8][PPC/2];
  logic [16:0] histogram [8];
  logic [16:0] total;
  logic [8:0]  strong_count;
  logic        accumulate_last;
  logic [16:0] histogram_next [8];
  logic [16:0] total_next;
  logic [8:0]  strong_next;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int pair = 0; pair < PPC / 2; pair++) begin
        if (bin_select[2*pair][b] && bin_select[2*pair+1][b]) begin
          pair_term[b][pair] = pair_magnitude[pair];
        end else if (bin_select[2*pair][b]) begin
          pair_term[b][pair] = 10'(magnitude[2*pair]);
        end else if (bin_select[2*pair+1][b]) begin
          pair_term[b][pair] = 10'(magnitude[2*pair+1]);
        end else begin
          pair_term[b][pair] = '0;
        end
      end
    end
    for (int b = 0; b < 8; b++) begin
      histogram_next[b] = histogram[b];
      for (int pair = 0; pair < PPC / 2; pair++) begin
        histogram_next[b] = histogram_next[b] + 17'(pair_term[b][pair]);
      end
    end
    total_next = total;
    for (int pair = 0; pair < PPC / 2; pair++) begin
      total_next = total_next + 17'(pair_magnitude[pair]);
    end
    strong_next = strong_count;
    for (int lane = 0; lane < PPC; lane++) begin
      strong_next = strong_next + 9'(magnitude[lane] > th_edge);
    end
  end

  always_ff @(posedge clk) begin
    if (slice_valid && slice_first) begin
      for (int b = 0; b < 8; b++) begin
        histogram[b] <= '0;
      end
      total <= '0;
      strong_count <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        histogram[b] <= histogram_next[b];
      end
      total <= total_next;
      strong_count <= strong_next;
    end
  end

  // Dominant bin
  // All 28 pairs are compared at once to keep the search in one stage. A bin
  // wins when it is above every lower bin and not below any higher one, which
  // gives the lowest index on a tie.
  logic [7:0]  greater [8];
  logic [7:0]  wins;
  logic [2:0]  dominant;
  logic [16:0] dominant_value;

  always_comb begin
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        greater[a][b] = (b < a) && (histogram[a] > histogram[b]);
      end
    end
    for (int a = 0; a < 8; a++) begin
      wins[a] = 1'b1;
      for (int b = 0; b < 8; b++) begin
        if (b < a) begin
          wins[a] = wins[a] & greater[a][b];
        end
        if (b > a) begin
          wins[a] = wins[a] & !greater[b][a];
        end
      end
    end
    dominant = '0;
    dominant_value = '0;
    for (int a = 0; a < 8; a++) begin
      if (wins[a]) begin
        dominant = dominant | 3'(a);
        dominant_value = dominant_value | histogram[a];
      end
    end
  end

  // Raw entries, held until the next patch closes
  logic [16:0] raw_histogram [8];
  logic [16:0] raw_total;
  logic [8:0]  raw_strong;
  logic [2:0]  raw_dominant;
  logic [16:0] raw_dominant_value;

  always_ff @(posedge clk) begin
    if (accumulate_last) begin
      for (int b = 0; b < 8; b++) begin
        raw_histogram[b] <= histogram[b];
      end
      raw_total <= total;
      raw_strong <= strong_count;
      raw_dominant <= dominant;
      raw_dominant_value <= dominant_value;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : raw_bins
    assign raw[RAW_WIDTH*b +: RAW_WIDTH] = RAW_WIDTH'(raw_histogram[b]);
  end
  assign raw[RAW_WIDTH*8 +: RAW_WIDTH] = RAW_WIDTH'(raw_total);
  assign raw[RAW_WIDTH*9 +: RAW_WIDTH] = RAW_WIDTH'(raw_strong);
  assign raw[RAW_WIDTH*10 +: RAW_WIDTH] = RAW_WIDTH'(raw_dominant);
  assign raw[RAW_WIDTH*11 +: RAW_WIDTH] = RAW_WIDTH'(raw_dominant_value);

  // The delay line shifts on every cycle, so the slices of a patch must come
  // on consecutive cycles, and a new patch must wait for done.
  always_ff @(posedge clk) begin
    if (rst_n && delayed_valid[1] && !delayed_last[1]) begin
      assert (slice_valid && slice_index == delayed_index[1] + 1'b1);
    end
    if (rst_n && slice_valid && slice_first) begin
      assert (!delayed_valid[1] && !delayed_valid[2] && !delayed_valid[3] && !delayed_valid[4]
              && !magnitude_last && !accumulate_last);
    end
  end

  // Control pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_last <= 1'b0;
      accumulate_last <= 1'b0;
    end else begin
      magnitude_last <= delayed_last[4-DRAIN_UNITS];
      accumulate_last <= magnitude_last;
    end
  end

  // Done goes out with the load of the raw entries, one cycle ahead of their
  // new values, which the feature vector takes a cycle after the last done.
  assign done = accumulate_last;

endmodule
