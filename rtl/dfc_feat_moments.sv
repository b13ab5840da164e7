// First and second moments of the intensity and of the thresholded mask
//
// We split each coordinate into the slice offset and the lane offset
// (x = 4c + lx, y = h + ly with h = ROWS g) and first reduce a slice to sums
// weighted by the lane offsets alone, which need only constant shifts. The
// slice offsets then enter as rows gated by the bits of c and g, as in
// sum x y v = 4 c h S + 4 c Sy + h Sx + Sxy, and the rows go straight into
// carry-save accumulators that two closing stages resolve, low half first.
// The intensity and the mask share this datapath, each at its own widths.
module dfc_feat_moments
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
  input  logic [7:0]                  th_shape,
  output logic                        done,
  output logic [11*RAW_WIDTH-1:0]     raw
);

  localparam int ROWS = PPC / 4;
  localparam int IDXW = $clog2(256 / PPC);
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int SLICE_ROW_BITS = IDXW - 2;
  localparam int LANE_Y_SUM = ROWS * (ROWS - 1) / 2;
  localparam int LANE_YY_SUM = (ROWS - 1) * ROWS * (2 * ROWS - 1) / 6;
  localparam int MAX_ROWS = 18;
  localparam int LOW_BITS = 12;

  localparam int ROW_WIDTH = 23;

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
    for (int level = 0; level < 6; level++) begin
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

  // Largest value of each moment over a patch of values up to top
  function automatic int moment_width(input int top, input int moment);
    case (moment)
      0: return $clog2(top * 256 + 1);
      1, 2: return $clog2(top * 1920 + 1);
      3, 4: return $clog2(top * 19840 + 1);
      default: return $clog2(top * 14400 + 1);
    endcase
  endfunction

  // Rows that a slice adds to each moment
  function automatic int row_count(input int moment);
    case (moment)
      0: return 1;
      1: return 3;
      2: return 1 + SLICE_ROW_BITS;
      3: return 7;
      4: return 1 + 2 * SLICE_ROW_BITS + SLICE_ROW_BITS * (SLICE_ROW_BITS - 1) / 2;
      default: return 4 + 3 * SLICE_ROW_BITS;
    endcase
  endfunction

  // Control pipeline
  logic            column_valid;
  logic            column_last;
  logic            slice_sum_valid;
  logic            slice_sum_last;
  logic [1:0]      closing;
  logic [IDXW-1:0] column_index;
  logic [IDXW-1:0] slice_sum_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_last <= 1'b0;
      slice_sum_valid <= 1'b0;
      slice_sum_last <= 1'b0;
      closing <= '0;
    end else begin
      column_valid <= slice_valid;
      column_last <= slice_valid & slice_last;
      slice_sum_valid <= column_valid;
      slice_sum_last <= column_last;
      closing <= {closing[0], slice_sum_last};
    end
  end

  // Done goes out with the load of the raw entries, one cycle ahead of their
  // new values, which the feature vector takes a cycle after the last done.
  assign done = closing[1];

  always_ff @(posedge clk) begin
    column_index <= slice_index;
    slice_sum_index <= column_index;
  end

  // Slice offset bits at the accumulators
  logic [1:0]                column;
  logic [SLICE_ROW_BITS-1:0] slice_row;

  assign column = slice_sum_index[1:0];
  assign slice_row = slice_sum_index[IDXW-1:2];

  // Intensity (source 0) and mask (source 1)
  logic [22:0] raw_moment [2][6];

  for (genvar source = 0; source < 2; source++) begin : path
    localparam int TOP = (source == 0) ? 255 : 1;
    localparam int VALUE_BITS = (source == 0) ? 8 : 1;
    localparam int C_BITS = $clog2(TOP * ROWS + 1);
    localparam int D_BITS = $clog2(TOP * LANE_Y_SUM + 1);
    localparam int E_BITS = $clog2(TOP * LANE_YY_SUM + 1);
    localparam int S_BITS = $clog2(TOP * PPC + 1);
    localparam int SX_BITS = $clog2(TOP * ROWS * 6 + 1);
    localparam int SXX_BITS = $clog2(TOP * ROWS * 14 + 1);
    localparam int SY_BITS = $clog2(TOP * 4 * LANE_Y_SUM + 1);
    localparam int SYY_BITS = $clog2(TOP * 4 * LANE_YY_SUM + 1);
    localparam int SXY_BITS = $clog2(TOP * 6 * LANE_Y_SUM + 1);

    // Moments: sum, x, y, xx, yy, xy; the mask has no sum of its own
    localparam int FIRST = (source == 0) ? 0 : 1;

    logic [VALUE_BITS-1:0] value [PPC];

    for (genvar lane = 0; lane < PPC; lane++) begin : lane_value
      if (source == 0) begin : intensity
        assign value[lane] = slice_pixels[8*lane +: 8];
      end else begin : mask
        assign value[lane] = slice_pixels[8*lane +: 8] > th_shape;
      end
    end

    // Column sums weighted by the lane row
    logic [C_BITS-1:0] column_sum_next [4];
    logic [D_BITS-1:0] column_y_next [4];
    logic [E_BITS-1:0] column_yy_next [4];
    logic [C_BITS-1:0] column_sum [4];
    logic [D_BITS-1:0] column_y [4];
    logic [E_BITS-1:0] column_yy [4];

    always_comb begin
      for (int x = 0; x < 4; x++) begin
        column_sum_next[x] = '0;
        column_y_next[x] = '0;
        column_yy_next[x] = '0;
        for (int y = 0; y < ROWS; y++) begin
          column_sum_next[x] = column_sum_next[x] + C_BITS'(value[4*y+x]);
          column_y_next[x] = column_y_next[x] + D_BITS'(y) * D_BITS'(value[4*y+x]);
          column_yy_next[x] = column_yy_next[x] + E_BITS'(y * y) * E_BITS'(value[4*y+x]);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int x = 0; x < 4; x++) begin
        column_sum[x] <= column_sum_next[x];
        column_y[x] <= column_y_next[x];
        column_yy[x] <= column_yy_next[x];
      end
    end

    // Slice sums weighted by the lane offsets
    logic [S_BITS-1:0]   sum;
    logic [SX_BITS-1:0]  sum_x;
    logic [SY_BITS-1:0]  sum_y;
    logic [SYY_BITS-1:0] sum_yy;

    always_ff @(posedge clk) begin
      sum <= S_BITS'(column_sum[0]) + S_BITS'(column_sum[1]) + S_BITS'(column_sum[2]) + S_BITS'(column_sum[3]);
      sum_x <= SX_BITS'(column_sum[1]) + 2 * SX_BITS'(column_sum[2]) + 3 * SX_BITS'(column_sum[3]);
      sum_y <= SY_BITS'(column_y[0]) + SY_BITS'(column_y[1]) + SY_BITS'(column_y[2]) + SY_BITS'(column_y[3]);
      sum_yy <= SYY_BITS'(column_yy[0]) + SYY_BITS'(column_yy[1]) + SYY_BITS'(column_yy[2]) + SYY_BITS'(column_yy[3]);
    end

    // Sxx and Sxy carry weights of up to nine, so they stay in carry-save form
    logic [SXX_BITS-1:0]    sum_xx [2];
    logic [SXY_BITS-1:0]    sum_xy [2];
    logic [2*ROW_WIDTH-1:0] sum_xx_next;
    logic [2*ROW_WIDTH-1:0] sum_xy_next;

    always_comb begin
      row_set_t xx_rows;
      row_set_t xy_rows;

      xx_rows = '0;
      xx_rows[0 +: 4*ROW_WIDTH] = {row_t'(column_sum[3]), row_t'(column_sum[3]) << 3, row_t'(column_sum[2]) << 2,
                                   row_t'(column_sum[1])};
      sum_xx_next = carry_save(xx_rows, 4);
      xy_rows = '0;
      xy_rows[0 +: 4*ROW_WIDTH] = {row_t'(column_y[3]), row_t'(column_y[3]) << 1, row_t'(column_y[2]) << 1,
                                   row_t'(column_y[1])};
      sum_xy_next = carry_save(xy_rows, 4);
    end

    always_ff @(posedge clk) begin
      sum_xx[0] <= sum_xx_next[SXX_BITS-1:0];
      sum_xx[1] <= sum_xx_next[ROW_WIDTH +: SXX_BITS];
      sum_xy[0] <= sum_xy_next[SXY_BITS-1:0];
      sum_xy[1] <= sum_xy_next[ROW_WIDTH +: SXY_BITS];
    end

    // Rows of each moment for this slice
    // With h = ROWS g, h S is the sum over the bits of g of S shifted by
    // ROW_BITS + j, and 4c S likewise over the bits of c.
    row_t rows [6][MAX_ROWS];

    always_comb begin
      row_t s;
      row_t sx;
      row_t sy;
      int   slot;

      s = row_t'(sum);
      sx = row_t'(sum_x);
      sy = row_t'(sum_y);
      for (int moment = 0; moment < 6; moment++) begin
        for (int row = 0; row < MAX_ROWS; row++) begin
          rows[moment][row] = '0;
        end
      end

      rows[0][0] = s;

      rows[1][0] = row_t'(sum_x);
      rows[1][1] = column[0] ? s << 2 : '0;
      rows[1][2] = column[1] ? s << 3 : '0;

      rows[2][0] = row_t'(sum_y);
      for (int j = 0; j < SLICE_ROW_BITS; j++) begin
        rows[2][1+j] = slice_row[j] ? s << (ROW_BITS + j) : '0;
      end

      // 16 c^2 S + 8 c Sx + Sxx, with c^2 = c0 + 4 c1 + 4 c0 c1
      rows[3][0] = row_t'(sum_xx[0]);
      rows[3][1] = row_t'(sum_xx[1]);
      rows[3][2] = column[0] ? s << 4 : '0;
      rows[3][3] = column[1] ? s << 6 : '0;
      rows[3][4] = (column[0] && column[1]) ? s << 6 : '0;
      rows[3][5] = column[0] ? sx << 3 : '0;
      rows[3][6] = column[1] ? sx << 4 : '0;

      // h^2 S + 2 h Sy + Syy, with g^2 = sum g_j 4^j + sum over j < k of g_j g_k 2^(j+k+1)
      slot = 1;
      rows[4][0] = row_t'(sum_yy);
      for (int j = 0; j < SLICE_ROW_BITS; j++) begin
        rows[4][slot] = slice_row[j] ? s << (2 * ROW_BITS + 2 * j) : '0;
        rows[4][slot+1] = slice_row[j] ? sy << (1 + ROW_BITS + j) : '0;
        slot = slot + 2;
        for (int k = j + 1; k < SLICE_ROW_BITS; k++) begin
          rows[4][slot] = (slice_row[j] && slice_row[k]) ? s << (2 * ROW_BITS + j + k + 1) : '0;
          slot = slot + 1;
        end
      end

      // 4 c h S + 4 c Sy + h Sx + Sxy
      slot = 2;
      rows[5][0] = row_t'(sum_xy[0]);
      rows[5][1] = row_t'(sum_xy[1]);
      for (int i = 0; i < 2; i++) begin
        rows[5][slot] = column[i] ? sy << (2 + i) : '0;
        slot = slot + 1;
        for (int j = 0; j < SLICE_ROW_BITS; j++) begin
          rows[5][slot] = (column[i] && slice_row[j]) ? s << (2 + i + ROW_BITS + j) : '0;
          slot = slot + 1;
        end
      end
      for (int j = 0; j < SLICE_ROW_BITS; j++) begin
        rows[5][slot] = slice_row[j] ? sx << (ROW_BITS + j) : '0;
        slot = slot + 1;
      end
    end

    // Carry-save accumulators and the closing stages
    for (genvar moment = FIRST; moment < 6; moment++) begin : accumulate
      localparam int W = moment_width(TOP, moment);

      logic [W-1:0]           accumulator [2];
      logic [2*ROW_WIDTH-1:0] accumulator_next;
      logic [W-1:0]           raw_value;

      always_comb begin
        row_set_t all_rows;

        all_rows = '0;
        all_rows[0 +: 2*ROW_WIDTH] = {row_t'(accumulator[1]), row_t'(accumulator[0])};
        for (int row = 0; row < MAX_ROWS - 2; row++) begin
          all_rows[ROW_WIDTH*(2+row) +: ROW_WIDTH] = rows[moment][row];
        end
        accumulator_next = carry_save(all_rows, 2 + row_count(moment));
      end

      always_ff @(posedge clk) begin
        if (slice_valid && slice_first) begin
          accumulator[0] <= '0;
          accumulator[1] <= '0;
        end else if (slice_sum_valid) begin
          accumulator[0] <= accumulator_next[W-1:0];
          accumulator[1] <= accumulator_next[ROW_WIDTH +: W];
        end
      end

      // Wide moments are resolved low half first, narrow ones in one stage
      if (W > LOW_BITS) begin : split
        logic [LOW_BITS:0] low_sum;

        always_ff @(posedge clk) begin
          if (closing[0]) begin
            low_sum <= (LOW_BITS+1)'(accumulator[0][LOW_BITS-1:0]) + (LOW_BITS+1)'(accumulator[1][LOW_BITS-1:0]);
          end
          if (closing[1]) begin
            raw_value <= {accumulator[0][W-1:LOW_BITS] + accumulator[1][W-1:LOW_BITS] + (W-LOW_BITS)'(low_sum[LOW_BITS]),
                          low_sum[LOW_BITS-1:0]};
          end
        end
      end else begin : whole
        always_ff @(posedge clk) begin
          if (closing[1]) begin
            raw_value <= accumulator[0] + accumulator[1];
          end
        end
      end

      assign raw_moment[source][moment] = 23'(raw_value);
    end
  end

  assign raw[0 +: RAW_WIDTH] = RAW_WIDTH'(raw_moment[0][0]);
  for (genvar moment = 1; moment < 6; moment++) begin : raw_entries
    assign raw[RAW_WIDTH*moment +: RAW_WIDTH] = RAW_WIDTH'(raw_moment[0][moment]);
    assign raw[RAW_WIDTH*(5+moment) +: RAW_WIDTH] = RAW_WIDTH'(raw_moment[1][moment]);
  end

endmodule
