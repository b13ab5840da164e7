// Minimum, maximum, mean and variance of one patch
//
// Minimum and maximum go through compare-select trees, at most two levels per
// stage. The pixel sum and the sum of squares stay in carry-save form from the
// lanes to the accumulators, because adders map to carry chains that a 16-bit
// sum already nearly fills. Once the patch is in, four short stages resolve the
// sums, square the integer mean and subtract.
module dfc_feat_contrast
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
  output logic                        done,
  output logic [4*RAW_WIDTH-1:0]      raw
);

  localparam int PAIRS = PPC / 2;
  localparam int GROUPS = PPC / 4;
  localparam int BLOCKS = PPC / 8;
  localparam int MAX_ROWS = 32;

  localparam int ROW_WIDTH = 24;

  typedef logic [ROW_WIDTH-1:0]          row_t;
  typedef logic [MAX_ROWS*ROW_WIDTH-1:0] row_set_t;

  // Carry-save reduction of the first count rows of a set to two, returned as
  // {carry row, sum row}
  function automatic logic [2*ROW_WIDTH-1:0] carry_save(input row_set_t rows_in, input int count);
    row_set_t rows;
    row_set_t next;
    row_t     a;
    row_t     b;
    row_t     c;
    int       remaining;
    int       produced;

    rows = rows_in;
    next = rows_in;
    remaining = count;
    for (int level = 0; level < 10; level++) begin
      if (remaining > 2) begin
        produced = 0;
        for (int i = 0; i < MAX_ROWS; i += 3) begin
          if (i + 2 < remaining) begin
            a = rows[ROW_WIDTH*i +: ROW_WIDTH];
            b = rows[ROW_WIDTH*(i+1) +: ROW_WIDTH];
            c = rows[ROW_WIDTH*(i+2) +: ROW_WIDTH];
            next[ROW_WIDTH*produced +: ROW_WIDTH] = a ^ b ^ c;
            next[ROW_WIDTH*(produced+1) +: ROW_WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
            produced = produced + 2;
          end else begin
            for (int j = i; j < i + 3; j++) begin
              if (j < remaining) begin
                next[ROW_WIDTH*produced +: ROW_WIDTH] = rows[ROW_WIDTH*j +: ROW_WIDTH];
                produced = produced + 1;
              end
            end
          end
        end
        rows = next;
        remaining = produced;
      end
    end
    if (remaining > 1) begin
      return rows[2*ROW_WIDTH-1:0];
    end else begin
      return {row_t'(0), rows[ROW_WIDTH-1:0]};
    end
  endfunction

  // Partial products of an 8-bit square, placed as rows first to first+7 of a
  // set: the diagonal terms in one row and the doubled cross terms of bit i in
  // the row after
  function automatic row_set_t square_rows(input row_set_t rows_in, input logic [7:0] value, input int first);
    row_set_t rows;
    row_t     diagonal;

    rows = rows_in;
    diagonal = '0;
    for (int i = 0; i < 8; i++) begin
      diagonal[2*i] = value[i];
    end
    rows[ROW_WIDTH*first +: ROW_WIDTH] = diagonal;
    for (int i = 0; i < 7; i++) begin
      rows[ROW_WIDTH*(first+1+i) +: ROW_WIDTH] = value[i] ? (row_t'(value) >> (i + 1)) << (2 * i + 2) : '0;
    end
    return rows;
  endfunction

  // Control pipeline
  logic       group_valid;
  logic       group_first;
  logic       group_last;
  logic       block_valid;
  logic       block_first;
  logic [3:0] closing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
      block_valid <= 1'b0;
      block_first <= 1'b0;
      closing <= '0;
    end else begin
      group_valid <= slice_valid;
      group_first <= slice_valid & slice_first;
      group_last <= slice_valid & slice_last;
      block_valid <= group_valid;
      block_first <= group_first;
      closing <= {closing[2:0], group_last};
    end
  end

  // Done goes out with the load of the raw entries, one cycle ahead of their
  // new values, which the feature vector takes a cycle after the last done.
  assign done = closing[3];

  // Lane stage: pair minima and maxima, group sums and squares in carry-save form
  logic [7:0]  pair_min [PAIRS];
  logic [7:0]  pair_max [PAIRS];
  logic [9:0]  group_sum_row [GROUPS][2];
  logic [17:0] group_square_row [GROUPS][2];

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (slice_pixels[16*pair +: 8] < slice_pixels[16*pair+8 +: 8]) begin
        pair_min[pair] <= slice_pixels[16*pair +: 8];
        pair_max[pair] <= slice_pixels[16*pair+8 +: 8];
      end else begin
        pair_min[pair] <= slice_pixels[16*pair+8 +: 8];
        pair_max[pair] <= slice_pixels[16*pair +: 8];
      end
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : lane_group
    row_set_t                pixel_rows;
    row_set_t                square_rows_in;
    logic [2*ROW_WIDTH-1:0]  pixel_pair;
    logic [2*ROW_WIDTH-1:0]  square_pair;

    always_comb begin
      pixel_rows = '0;
      square_rows_in = '0;
      for (int lane = 0; lane < 4; lane++) begin
        pixel_rows[ROW_WIDTH*lane +: ROW_WIDTH] = row_t'(slice_pixels[8*(4*group+lane) +: 8]);
        square_rows_in = square_rows(square_rows_in, slice_pixels[8*(4*group+lane) +: 8], 8 * lane);
      end
      pixel_pair = carry_save(pixel_rows, 4);
      square_pair = carry_save(square_rows_in, 32);
    end

    always_ff @(posedge clk) begin
      group_sum_row[group][0] <= pixel_pair[9:0];
      group_sum_row[group][1] <= pixel_pair[ROW_WIDTH +: 10];
      group_square_row[group][0] <= square_pair[17:0];
      group_square_row[group][1] <= square_pair[ROW_WIDTH +: 18];
    end
  end

  // Block stage: minimum and maximum of eight lanes
  logic [7:0] block_min_next [BLOCKS];
  logic [7:0] block_max_next [BLOCKS];
  logic [7:0] block_min [BLOCKS];
  logic [7:0] block_max [BLOCKS];

  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      block_min_next[block] = pair_min[4*block];
      block_max_next[block] = pair_max[4*block];
      for (int pair = 4 * block + 1; pair < 4 * block + 4; pair++) begin
        if (pair_min[pair] < block_min_next[block]) begin
          block_min_next[block] = pair_min[pair];
        end
        if (pair_max[pair] > block_max_next[block]) begin
          block_max_next[block] = pair_max[pair];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int block = 0; block < BLOCKS; block++) begin
      block_min[block] <= block_min_next[block];
      block_max[block] <= block_max_next[block];
    end
  end

  // Sum and sum of squares, accumulated in carry-save form
  logic [15:0]            sum_row [2];
  logic [23:0]            square_row [2];
  logic [2*ROW_WIDTH-1:0] sum_next;
  logic [2*ROW_WIDTH-1:0] square_next;

  always_comb begin
    row_set_t pixel_rows;
    row_set_t square_rows_in;

    pixel_rows = '0;
    square_rows_in = '0;
    pixel_rows[0 +: 2*ROW_WIDTH] = {row_t'(sum_row[1]), row_t'(sum_row[0])};
    square_rows_in[0 +: 2*ROW_WIDTH] = {square_row[1], square_row[0]};
    for (int group = 0; group < GROUPS; group++) begin
      pixel_rows[ROW_WIDTH*(2+2*group) +: 2*ROW_WIDTH] = {row_t'(group_sum_row[group][1]), row_t'(group_sum_row[group][0])};
      square_rows_in[ROW_WIDTH*(2+2*group) +: 2*ROW_WIDTH] = {row_t'(group_square_row[group][1]), row_t'(group_square_row[group][0])};
    end
    sum_next = carry_save(pixel_rows, 2 + 2 * GROUPS);
    square_next = carry_save(square_rows_in, 2 + 2 * GROUPS);
  end

  always_ff @(posedge clk) begin
    if (slice_valid && slice_first) begin
      for (int row = 0; row < 2; row++) begin
        sum_row[row] <= '0;
        square_row[row] <= '0;
      end
    end else if (group_valid) begin
      sum_row[0] <= sum_next[15:0];
      sum_row[1] <= sum_next[ROW_WIDTH +: 16];
      square_row[0] <= square_next[23:0];
      square_row[1] <= square_next[ROW_WIDTH +: 24];
    end
  end

  // Running minimum and maximum
  logic [7:0] minimum;
  logic [7:0] maximum;
  logic [7:0] minimum_next;
  logic [7:0] maximum_next;

  always_comb begin
    minimum_next = block_first ? block_min[0] : minimum;
    maximum_next = block_first ? block_max[0] : maximum;
    for (int block = 0; block < BLOCKS; block++) begin
      if (block_min[block] < minimum_next) begin
        minimum_next = block_min[block];
      end
      if (block_max[block] > maximum_next) begin
        maximum_next = block_max[block];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_valid) begin
      minimum <= minimum_next;
      maximum <= maximum_next;
    end
  end

  // Closing stages
  // 0: resolve the sum and the carry out of the low byte of the square sum
  // 1: square the integer mean into two rows, resolve the upper square sum
  // 2: resolve the squared mean
  // 3: subtract
  logic [15:0] sum;
  logic        square_low_carry;
  logic [15:0] mean_square_row [2];
  logic [15:0] square_high;
  logic [15:0] mean_square;
  logic [8:0]  square_low;
  logic [2*ROW_WIDTH-1:0] mean_square_next;

  assign square_low = 9'(square_row[0][7:0]) + 9'(square_row[1][7:0]);

  assign mean_square_next = carry_save(square_rows('0, sum[15:8], 0), 8);

  always_ff @(posedge clk) begin
    if (closing[0]) begin
      sum <= sum_row[0] + sum_row[1];
      square_low_carry <= square_low[8];
    end
    if (closing[1]) begin
      mean_square_row[0] <= mean_square_next[15:0];
      mean_square_row[1] <= mean_square_next[ROW_WIDTH +: 16];
      square_high <= square_row[0][23:8] + square_row[1][23:8] + 16'(square_low_carry);
    end
    if (closing[2]) begin
      mean_square <= mean_square_row[0] + mean_square_row[1];
    end
  end

  // Raw entries
  logic [7:0]  raw_minimum;
  logic [7:0]  raw_maximum;
  logic [15:0] raw_sum;
  logic [15:0] raw_variance;

  always_ff @(posedge clk) begin
    if (closing[3]) begin
      raw_minimum <= minimum;
      raw_maximum <= maximum;
      raw_sum <= sum;
      raw_variance <= square_high - mean_square;
    end
  end

  assign raw[0 +: RAW_WIDTH] = RAW_WIDTH'(raw_minimum);
  assign raw[RAW_WIDTH +: RAW_WIDTH] = RAW_WIDTH'(raw_maximum);
  assign raw[2*RAW_WIDTH +: RAW_WIDTH] = RAW_WIDTH'(raw_sum);
  assign raw[3*RAW_WIDTH +: RAW_WIDTH] = RAW_WIDTH'(raw_variance);

endmodule
