// Descriptor queue. A descriptor is registered at the port together with the
// frame start that its line index falls in, as the writer stood before the
// transfer. In the next cycle its top line and age are formed and it takes one
// of 16 entries, or it is dropped when no frame start fits. Entries leave in
// order from the head, and each entry's age counts completed lines and
// saturates at 63.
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

  // Frame of the line index. A top line 63 or more lines back is marked far
  // here. The 13-bit difference formed a cycle later would wrap for a line
  // near the start of a frame of almost 8192 lines.
  logic        take;
  logic [12:0] line_index;
  logic [12:0] current_lines;
  logic [12:0] previous_lines;
  logic        in_current;
  logic        in_previous;
  logic [14:0] current_limit;
  logic [14:0] previous_limit;
  logic        far_current;
  logic        far_previous;

  assign take = desc_valid && desc_ready;
  assign line_index = desc_data[19:7];
  assign current_lines = line_count - frame_cur;
  assign previous_lines = frame_cur - frame_prev;
  assign in_current = frame_cur_valid && line_index <= current_lines;
  assign in_previous = frame_prev_valid && line_index < previous_lines;
  assign current_limit = {2'd0, current_lines} - 15'd63;
  assign previous_limit = {2'd0, current_lines} + {2'd0, previous_lines} - 15'd63;
  assign far_current = !current_limit[14] && {2'd0, line_index} <= current_limit;
  assign far_previous = !previous_limit[14] && {2'd0, line_index} <= previous_limit;

  // Descriptor register
  logic        pending_valid;
  logic        pending_found;
  logic        pending_far;
  logic [12:0] pending_base;
  logic [31:0] pending_desc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    pending_found <= in_current || in_previous;
    pending_far <= in_current ? far_current : far_previous;
    pending_base <= in_current ? frame_cur : frame_prev;
    pending_desc <= desc_data;
  end

  // Top line and age. A line completed in this cycle is counted here, since
  // the entry misses this cycle's aging.
  logic [12:0] top_line;
  logic [12:0] distance;
  logic [5:0]  distance_clipped;
  logic [5:0]  age_start;
  logic        write;

  assign top_line = pending_base + pending_desc[19:7];
  assign distance = line_count - top_line;
  assign distance_clipped = (pending_far || distance > 13'd63) ? 6'd63 : distance[5:0];
  assign age_start = distance_clipped + {5'd0, line_done && distance_clipped != 6'd63};
  assign write = pending_valid && pending_found;

  assign count_desc_in = pending_valid;
  assign count_drop_unresolved = pending_valid && !pending_found;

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
      desc_ready <= {1'b0, count_next} + {5'd0, take} < 6'd16;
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

    assign selected = write && write_pointer == 4'(entry);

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
      end else if (line_done && age != 6'd63) begin
        age <= age + 6'd1;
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
