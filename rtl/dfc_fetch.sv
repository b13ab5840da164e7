// Patch fetch. The entry that the queue selects, the first one with a
// complete patch, is judged by its age each cycle: an entry whose top line has
// been overwritten is dropped at once, and an intact one starts a fetch when
// the block is enabled and the feature units can take a patch. A fetch issues
// one slice of bank reads per cycle, captures each bank's data in a flop at its
// read pins, selects between banks j and j+4, and rotates the four words into
// tile rows.
module dfc_fetch #(
  parameter  int PPC  = 16,
  localparam int IDXW = $clog2(256 / PPC)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,

  input  logic               head_valid,
  input  logic [6:0]         head_col,
  input  logic [12:0]        head_top_line,
  input  logic [11:0]        head_tag,
  input  logic [5:0]         head_age,
  output logic               head_pop,

  input  logic               line_begun,
  output logic [12:0]        hold_top_line,
  output logic               hold_valid,

  output logic [7:0]         lb_rd_en,
  output logic [8*9-1:0]     lb_rd_addr,
  input  logic [8*32-1:0]    lb_rd_data,

  input  logic               patch_ready,
  output logic               slice_valid,
  output logic               slice_first,
  output logic               slice_last,
  output logic [IDXW-1:0]    slice_index,
  output logic [8*PPC-1:0]   slice_pixels,
  output logic [11:0]        patch_tag,
  output logic               patch_clip,

  output logic               count_drop_stale,
  output logic               busy
);

  localparam int LINES  = PPC / 4;
  localparam int SLICES = 256 / PPC;

  // Decision on the selected entry, whose age is exact and at least 16
  logic overwritten;
  logic start;
  logic drop;

  assign overwritten = head_age > 6'd32 || (head_age == 6'd32 && line_begun);
  assign start = head_valid && !overwritten && enable && patch_ready && !busy;
  assign drop = head_valid && overwritten;
  assign head_pop = start || drop;

  // The drop count is registered, so that the selection cone ends here and not
  // in the counter's carry chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_drop_stale <= 1'b0;
    end else begin
      count_drop_stale <= drop;
    end
  end

  // Slice counter
  logic            reading;
  logic [IDXW-1:0] slice_count;
  logic            final_slice;

  assign final_slice = slice_count == IDXW'(SLICES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      slice_count <= '0;
    end else if (start) begin
      reading <= 1'b1;
      slice_count <= IDXW'(1);
    end else if (reading) begin
      reading <= !final_slice;
      slice_count <= slice_count + 1'b1;
    end
  end

  // Patch registers
  logic [12:0] patch_top;
  logic [6:0]  patch_col;

  always_ff @(posedge clk) begin
    if (start) begin
      patch_top <= head_top_line;
      patch_col <= head_col;
      patch_tag <= head_tag;
      patch_clip <= head_col > 7'd124;
    end
  end

  // Writer hold, from registers alone. A start is not passed on in its own
  // cycle, because its cone through the queue selection would reach the
  // writer's input register enable. The writer can then take one line start
  // at the edge after the start edge, and parks it when it would overwrite a
  // line that the fetch has still to read.
  assign hold_valid = reading;
  assign hold_top_line = patch_top;

  // Read addresses
  logic            issue;
  logic [4:0]      source_top;
  logic [6:0]      source_col;
  logic [IDXW-1:0] source_slice;
  logic [4:0]      row_base;
  logic [7:0]      column;
  logic [7:0]      read_enable;
  logic [8*9-1:0]  read_address;

  assign issue = reading || start;
  assign source_top = reading ? patch_top[4:0] : head_top_line[4:0];
  assign source_col = reading ? patch_col : head_col;
  assign source_slice = reading ? slice_count : '0;
  assign row_base = source_top + 5'(LINES * source_slice[IDXW-1:2]);
  assign column = {1'b0, source_col} + 8'(source_slice[1:0]);

  for (genvar bank = 0; bank < 8; bank++) begin : g_address
    logic [2:0] offset;
    logic       wrapped;

    assign offset = 3'(bank) - row_base[2:0];
    assign wrapped = 3'(bank) < row_base[2:0];
    assign read_enable[bank] = issue && !column[7] && offset < 3'(LINES);
    assign read_address[bank*9 +: 9] = {row_base[4:3] + {1'b0, wrapped}, column[6:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_rd_en <= '0;
    end else begin
      lb_rd_en <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    lb_rd_addr <= read_address;
  end

  // Slice control, one stage per cycle of the read path
  logic            valid_a;
  logic            valid_b;
  logic            valid_c;
  logic            valid_d;
  logic            first_a;
  logic            first_b;
  logic            first_c;
  logic            first_d;
  logic            last_a;
  logic            last_b;
  logic            last_c;
  logic            last_d;
  logic [IDXW-1:0] index_a;
  logic [IDXW-1:0] index_b;
  logic [IDXW-1:0] index_c;
  logic [IDXW-1:0] index_d;
  logic            blank_a;
  logic            blank_b;
  logic            blank_c;
  logic            blank_d;
  logic [1:0]      rotate_a;
  logic [1:0]      rotate_b;
  logic [1:0]      rotate_c;
  logic [1:0]      rotate_d;
  logic [3:0]      select_b;
  logic [3:0]      select_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      slice_valid <= 1'b0;
    end else begin
      valid_a <= issue;
      valid_b <= valid_a;
      valid_c <= valid_b;
      valid_d <= valid_c;
      slice_valid <= valid_d;
    end
  end

  always_ff @(posedge clk) begin
    first_a <= start;
    first_b <= first_a;
    first_c <= first_b;
    first_d <= first_c;
    slice_first <= first_d;

    last_a <= reading && final_slice;
    last_b <= last_a;
    last_c <= last_b;
    last_d <= last_c;
    slice_last <= last_d;

    index_a <= source_slice;
    index_b <= index_a;
    index_c <= index_b;
    index_d <= index_c;
    slice_index <= index_d;

    blank_a <= column[7];
    blank_b <= blank_a;
    blank_c <= blank_b;
    blank_d <= blank_c;

    rotate_a <= row_base[1:0];
    rotate_b <= rotate_a;
    rotate_c <= rotate_b;
    rotate_d <= rotate_c;

    select_b <= lb_rd_en[7:4];
    select_c <= select_b;
  end

  assign busy = reading || valid_a || valid_b || valid_c || valid_d || slice_valid;

  // Capture at the read pins. Sky130 read data settles only after the falling
  // edge, so nothing may sit between the pins and these flops.
  logic [8*32-1:0] captured;

  always_ff @(posedge clk) begin
    captured <= lb_rd_data;
  end

  // Pair select between banks j and j+4
  logic [4*32-1:0] paired;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      paired[pair*32 +: 32] <= select_c[pair] ? captured[(pair+4)*32 +: 32] : captured[pair*32 +: 32];
    end
  end

  // Rotation into tile rows, with columns past the lane edge as zero
  for (genvar row = 0; row < LINES; row++) begin : g_row
    logic [1:0] source_pair;

    assign source_pair = rotate_d + 2'(row);

    always_ff @(posedge clk) begin
      slice_pixels[row*32 +: 32] <= blank_d ? 32'd0 : paired[source_pair*32 +: 32];
    end
  end

endmodule
