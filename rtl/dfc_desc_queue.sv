// Descriptor queue. A descriptor is registered at the port together with the
// writer's line count and frame starts as they stood before the transfer. In
// the next cycle its frame, top line and age are formed from these registers,
// and it takes one of 16 entries, or it is dropped when no frame start fits.
// Entries leave in order from the head, and each entry's age counts completed
// lines and saturates at 63.
module dfc_desc_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        desc_valid,
  input  logic [31:0] desc_data,
  output logic        desc_ready,

  input  logic [12:0] line_count,
  input  logic        line_done,
  input  logic        line_begun,
  input  logic [12:0] frame_cur,
  input  logic [12:0] frame_prev,
  input  logic        frame_cur_valid,
  input  logic        frame_prev_valid,

  output logic        head_valid,
  output logic [6:0]  head_col,
  output logic [12:0] head_top_line,
  output logic [11:0] head_tag,
  output logic [5:0]  head_age,
  input  logic        head_pop,

  output logic        count_desc_in,
  output logic        count_drop_unresolved,
  output logic        queue_empty,
  output logic        queue_full
);

  // Descriptor register. The descriptor arrives late in the cycle, so it is
  // only registered here, and the writer's state of the same cycle is
  // registered beside it for the frame lookup in the next cycle.
  logic        take;
  logic        pending_valid;
  logic [31:0] pending_desc;
  logic [12:0] pending_current_lines;
  logic [12:0] pending_previous_lines;
  logic [12:0] pending_frame_cur;
  logic [12:0] pending_frame_prev;
  logic        pending_cur_valid;
  logic        pending_prev_valid;
  logic [1:0]  pending_count_low;

  assign take = desc_valid && desc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    pending_desc <= desc_data;
    pending_current_lines <= line_count - frame_cur;
    pending_previous_lines <= frame_cur - frame_prev;
    pending_frame_cur <= frame_cur;
    pending_frame_prev <= frame_prev;
    pending_cur_valid <= frame_cur_valid;
    pending_prev_valid <= frame_prev_valid;
    pending_count_low <= line_count[1:0];
  end

  // Frame of the line index. The distance back into the previous frame is
  // kept to 14 bits, because two frames together can span more than 8192
  // lines.
  logic [12:0] line_index;
  logic        in_current;
  logic        in_previous;
  logic        found;
  logic [12:0] current_distance;
  logic [13:0] previous_distance;
  logic [13:0] distance;
  logic [12:0] top_line;

  assign line_index = pending_desc[19:7];
  assign in_current = pending_cur_valid && line_index <= pending_current_lines;
  assign in_previous = pending_prev_valid && line_index < pending_previous_lines;
  assign found = in_current || in_previous;
  assign current_distance = pending_current_lines - line_index;
  assign previous_distance = {1'b0, pending_current_lines} + {1'b0, pending_previous_lines} - {1'b0, line_index};
  assign distance = in_current ? {1'b0, current_distance} : previous_distance;
  assign top_line = in_current ? pending_frame_cur + line_index : pending_frame_prev + line_index;

  // Age at the write. The writer completes at most two lines at an edge, so
  // the low two bits of its count give the lines completed at the transfer
  // edge. A line completed in this cycle is counted as well, since the entry
  // misses this cycle's aging. line_done follows the pixel port late in the
  // cycle and only selects between two ages. Both are kept as nets, because
  // synthesis would otherwise fold the select into an adder's carry chain.
  logic [1:0]  lines_completed;
  logic [14:0] age_wide;
  (* keep *) logic [5:0] age_clipped;
  (* keep *) logic [5:0] age_clipped_advanced;
  logic [5:0]  age_start;
  logic        write;

  assign lines_completed = line_count[1:0] - pending_count_low;
  assign age_wide = {1'b0, distance} + {13'd0, lines_completed};
  assign age_clipped = age_wide > 15'd63 ? 6'd63 : age_wide[5:0];
  assign age_clipped_advanced = age_wide > 15'd62 ? 6'd63 : age_wide[5:0] + 6'd1;
  assign age_start = line_done ? age_clipped_advanced : age_clipped;
  assign write = pending_valid && found;

  assign count_desc_in = pending_valid;
  assign count_drop_unresolved = pending_valid && !found;

  // Pointers and occupancy
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;
  logic [4:0] count_next;

  assign count_next = count + {4'd0, write} - {4'd0, head_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      desc_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {3'd0, write};
      read_pointer <= read_pointer + {3'd0, head_pop};
      count <= count_next;
      desc_ready <= take ? count_next < 5'd15 : count_next < 5'd16;
    end
  end

  // Entries
  logic [15:0][31:0] entry_data;
  logic [15:0][5:0]  entry_age;

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        selected;
    logic        entry_clk;
    logic [31:0] data;
    logic [5:0]  age;

    // Kept as a net, so that line_done stays out of the adder
    (* keep *) logic [5:0] age_advanced;

    assign selected = write && write_pointer == 4'(entry);
    assign age_advanced = age == 6'd63 ? age : age + 6'd1;

    dfc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (selected),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {pending_desc[31:20], pending_desc[6:0], top_line};
    end

    always_ff @(posedge clk) begin
      if (selected) begin
        age <= age_start;
      end else if (line_done) begin
        age <= age_advanced;
      end
    end

    assign entry_data[entry] = data;
    assign entry_age[entry] = age;
  end

  // Head
  assign head_valid = count != 5'd0;
  assign head_tag = entry_data[read_pointer][31:20];
  assign head_col = entry_data[read_pointer][19:13];
  assign head_top_line = entry_data[read_pointer][12:0];
  assign head_age = entry_age[read_pointer];

  assign queue_empty = count == 5'd0 && !pending_valid;
  assign queue_full = count[4];

endmodule
