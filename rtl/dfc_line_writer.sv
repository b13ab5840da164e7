// Pixel writer. Line count, beat count and frame starts follow the port
// transfers in the same edge, and each stored beat then passes an input
// register and a write register that drives the banks. While a fetch of top
// line T is reading, pix_ready is held low at the start of a line W with
// W - T >= 32. The hold comes from the fetch's registers, so a line start at
// the edge after the fetch starts, or a sof beat in mid-line, can still begin
// such a line, and a beat of line T+33 or later then waits in the input
// register until the reads are done.
module dfc_line_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  input  logic [31:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,
  output logic        pix_ready,

  output logic [7:0]  lb_wr_en,
  output logic [8:0]  lb_wr_addr,
  output logic [31:0] lb_wr_data,

  output logic [12:0] line_count,
  output logic        line_begun,
  output logic [12:0] frame_cur,
  output logic [12:0] frame_prev,
  output logic        frame_cur_valid,
  output logic        frame_prev_valid,
  output logic        frame_cur_long,
  output logic        frame_prev_long,

  input  logic [12:0] hold_top_line,
  input  logic        hold_valid,

  output logic        count_short_line,
  output logic        count_long_line
);

  // Beat position. The port inputs arrive late in the cycle, so the sums are
  // formed from registers alone and the markers only select among them. The
  // sums are kept as nets, because synthesis would otherwise fold the selects
  // back into their carry chains.
  logic        take;
  logic        close;
  (* keep *) logic [12:0] line_plus_one;
  (* keep *) logic [12:0] line_plus_two;
  logic [12:0] beat_line;
  logic [7:0]  beat_index;
  logic        stored;
  logic [7:0]  beats;
  logic [7:0]  beats_advanced;
  logic        long_line;

  assign take = pix_valid && pix_ready;
  assign close = pix_sof && line_begun;
  assign line_plus_one = line_count + 13'd1;
  assign line_plus_two = line_count + 13'd2;
  assign beat_line = close ? line_plus_one : line_count;
  assign beat_index = pix_sof ? 8'd0 : beats;
  assign beats_advanced = beats + {7'd0, !beats[7]};
  assign stored = take && !beat_index[7];

  // Line and frame state. A sof beat that also ends its line after closing a
  // partial one completes two lines.
  logic line_done;

  assign line_done = take && (pix_eol || close);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= '0;
    end else if (line_done) begin
      line_count <= (close && pix_eol) ? line_plus_two : line_plus_one;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_begun <= 1'b0;
      beats <= '0;
      long_line <= 1'b0;
    end else if (take && pix_eol) begin
      line_begun <= 1'b0;
      beats <= '0;
      long_line <= 1'b0;
    end else if (take) begin
      line_begun <= 1'b1;
      beats <= pix_sof ? 8'd1 : beats_advanced;
      long_line <= (long_line && !pix_sof) || beat_index[7];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cur <= '0;
      frame_prev <= '0;
      frame_cur_valid <= 1'b0;
      frame_prev_valid <= 1'b0;
    end else if (take && pix_sof) begin
      frame_cur <= line_begun ? line_plus_one : line_count;
      frame_prev <= frame_cur;
      frame_cur_valid <= 1'b1;
      frame_prev_valid <= frame_cur_valid;
    end
  end

  // Frames of 8192 lines or more. The flag is set when the frame's completed
  // lines reach 8192, which the count shows by coming back to the frame start.
  logic wrap_next;

  assign wrap_next = frame_cur_valid && line_plus_one == frame_cur;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cur_long <= 1'b0;
      frame_prev_long <= 1'b0;
    end else if (take && pix_sof) begin
      frame_cur_long <= 1'b0;
      frame_prev_long <= frame_cur_long || (line_begun && wrap_next);
    end else if (take && pix_eol && wrap_next) begin
      frame_cur_long <= 1'b1;
    end
  end

  // Short and long line pulses. The one case of two short lines in a beat
  // leaves the second pending for a cycle.
  logic short_closed;
  logic short_ended;
  logic short_pending;

  assign short_closed = take && close && !beats[7];
  assign short_ended = take && pix_eol && (pix_sof || beats < 8'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_pending <= 1'b0;
      count_short_line <= 1'b0;
      count_long_line <= 1'b0;
    end else begin
      short_pending <= (short_closed && short_ended) || (short_pending && (short_closed || short_ended));
      count_short_line <= short_pending || short_closed || short_ended;
      count_long_line <= take && beat_index[7] && !long_line;
    end
  end

  // Input register. Every stored beat lies 15 to 33 lines after the top line
  // of a fetch that is reading, so six bits of the difference suffice. Line
  // T+32 itself may be written at once, because the fetch reads its slot in
  // the first tile row, ahead of the writer.
  logic        input_valid;
  logic [5:0]  input_line;
  logic [6:0]  input_beat;
  logic [31:0] input_data;
  logic [5:0]  input_distance;
  logic        stall;

  assign input_distance = input_line - hold_top_line[5:0];
  assign stall = input_valid && hold_valid && input_distance > 6'd32;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= stored || stall;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      input_line <= beat_line[5:0];
      input_beat <= beat_index[6:0];
      input_data <= pix_data;
    end
  end

  // Ready for the next cycle. While the fetch reads, ready is low before the
  // first beat of a line 32 or more after its top line, and while a beat
  // waits in the input register.
  logic [5:0] distance;
  logic [5:0] distance_plus_one;
  logic [5:0] distance_plus_two;
  logic       hold_start;
  logic       hold_input;

  assign distance = line_count[5:0] - hold_top_line[5:0];
  assign distance_plus_one = line_plus_one[5:0] - hold_top_line[5:0];
  assign distance_plus_two = line_plus_two[5:0] - hold_top_line[5:0];
  assign hold_start = take ? pix_eol && (close ? distance_plus_two[5] : distance_plus_one[5]) : !line_begun && distance[5];

  // A beat stalls only while its distance exceeds 32, and that alone holds
  // ready low
  assign hold_input = stall || (stored && (close ? distance_plus_one > 6'd32 : distance > 6'd32));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= !(hold_valid && (hold_start || hold_input));
    end
  end

  // Write register at the bank pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_wr_en <= '0;
    end else begin
      lb_wr_en <= (input_valid && !stall) ? 8'(1) << input_line[2:0] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    lb_wr_addr <= {input_line[4:3], input_beat};
    lb_wr_data <= input_data;
  end

endmodule
