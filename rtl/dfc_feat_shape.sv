// Area and bounding box of the pixels above the shape threshold
module dfc_feat_shape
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
  output logic [5*RAW_WIDTH-1:0]      raw
);

  localparam int ROWS = PPC / 4;
  localparam int IDXW = $clog2(256 / PPC);
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int COUNT_WIDTH = $clog2(PPC + 1);

  // Control pipeline
  logic            mask_valid;
  logic            mask_first;
  logic            mask_last;
  logic            summary_valid;
  logic            summary_first;
  logic            summary_last;
  logic [IDXW-1:0] mask_index;
  logic [IDXW-1:0] summary_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
      mask_first <= 1'b0;
      mask_last <= 1'b0;
      summary_valid <= 1'b0;
      summary_first <= 1'b0;
      summary_last <= 1'b0;
    end else begin
      mask_valid <= slice_valid;
      mask_first <= slice_valid & slice_first;
      mask_last <= slice_valid & slice_last;
      summary_valid <= mask_valid;
      summary_first <= mask_first;
      summary_last <= mask_last;
    end
  end

  // Done goes out with the load of the raw entries, one cycle ahead of their
  // new values, which the feature vector takes a cycle after the last done.
  assign done = summary_last;

  always_ff @(posedge clk) begin
    mask_index <= slice_index;
    summary_index <= mask_index;
  end

  // Mask
  logic [PPC-1:0] mask;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < PPC; lane++) begin
      mask[lane] <= slice_pixels[8*lane +: 8] > th_shape;
    end
  end

  // Columns and rows hit, and the pixel count
  logic [3:0]             column_hit_next;
  logic [ROWS-1:0]        row_hit_next;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [3:0]             column_hit;
  logic [ROWS-1:0]        row_hit;
  logic [COUNT_WIDTH-1:0] count;

  always_comb begin
    column_hit_next = '0;
    row_hit_next = '0;
    count_next = '0;
    for (int lane = 0; lane < PPC; lane++) begin
      column_hit_next[lane%4] = column_hit_next[lane%4] | mask[lane];
      row_hit_next[lane/4] = row_hit_next[lane/4] | mask[lane];
      count_next = count_next + COUNT_WIDTH'(mask[lane]);
    end
  end

  always_ff @(posedge clk) begin
    column_hit <= column_hit_next;
    row_hit <= row_hit_next;
    count <= count_next;
  end

  // Slice bounds
  // x is the slice column followed by the lane column, y the slice row followed
  // by the lane row.
  logic [1:0]          first_column;
  logic [1:0]          last_column;
  logic [ROW_BITS-1:0] first_row;
  logic [ROW_BITS-1:0] last_row;
  logic [3:0]          slice_x_min;
  logic [3:0]          slice_x_max;
  logic [3:0]          slice_y_min;
  logic [3:0]          slice_y_max;

  always_comb begin
    first_column = '0;
    last_column = '0;
    for (int x = 3; x >= 0; x--) begin
      if (column_hit[x]) begin
        first_column = 2'(x);
      end
    end
    for (int x = 0; x < 4; x++) begin
      if (column_hit[x]) begin
        last_column = 2'(x);
      end
    end
    first_row = '0;
    last_row = '0;
    for (int y = ROWS - 1; y >= 0; y--) begin
      if (row_hit[y]) begin
        first_row = ROW_BITS'(y);
      end
    end
    for (int y = 0; y < ROWS; y++) begin
      if (row_hit[y]) begin
        last_row = ROW_BITS'(y);
      end
    end
    slice_x_min = {summary_index[1:0], first_column};
    slice_x_max = {summary_index[1:0], last_column};
    slice_y_min = {summary_index[IDXW-1:2], first_row};
    slice_y_max = {summary_index[IDXW-1:2], last_row};
  end

  // Running area and bounds
  // They start from the values of an empty mask, so a patch with no pixel
  // above the threshold ends with a box of 15, 15, 0, 0.
  logic [8:0] area;
  logic [3:0] x_min;
  logic [3:0] y_min;
  logic [3:0] x_max;
  logic [3:0] y_max;
  logic [8:0] area_next;
  logic [3:0] x_min_next;
  logic [3:0] y_min_next;
  logic [3:0] x_max_next;
  logic [3:0] y_max_next;

  always_comb begin
    if (summary_first) begin
      area_next = '0;
      x_min_next = 4'd15;
      y_min_next = 4'd15;
      x_max_next = 4'd0;
      y_max_next = 4'd0;
    end else begin
      area_next = area;
      x_min_next = x_min;
      y_min_next = y_min;
      x_max_next = x_max;
      y_max_next = y_max;
    end
    area_next = area_next + 9'(count);
    if (column_hit != '0) begin
      if (slice_x_min < x_min_next) begin
        x_min_next = slice_x_min;
      end
      if (slice_y_min < y_min_next) begin
        y_min_next = slice_y_min;
      end
      if (slice_x_max > x_max_next) begin
        x_max_next = slice_x_max;
      end
      if (slice_y_max > y_max_next) begin
        y_max_next = slice_y_max;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (summary_valid) begin
      area <= area_next;
      x_min <= x_min_next;
      y_min <= y_min_next;
      x_max <= x_max_next;
      y_max <= y_max_next;
    end
  end

  // Raw entries
  logic [8:0] raw_area;
  logic [3:0] raw_x_min;
  logic [3:0] raw_y_min;
  logic [3:0] raw_x_max;
  logic [3:0] raw_y_max;

  always_ff @(posedge clk) begin
    if (summary_last) begin
      raw_area <= area_next;
      raw_x_min <= x_min_next;
      raw_y_min <= y_min_next;
      raw_x_max <= x_max_next;
      raw_y_max <= y_max_next;
    end
  end

  assign raw[0 +: RAW_WIDTH] = RAW_WIDTH'(raw_area);
  assign raw[RAW_WIDTH +: RAW_WIDTH] = RAW_WIDTH'(raw_x_min);
  assign raw[2*RAW_WIDTH +: RAW_WIDTH] = RAW_WIDTH'(raw_y_min);
  assign raw[3*RAW_WIDTH +: RAW_WIDTH] = RAW_WIDTH'(raw_x_max);
  assign raw[4*RAW_WIDTH +: RAW_WIDTH] = RAW_WIDTH'(raw_y_max);

endmodule
