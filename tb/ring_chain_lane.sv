`timescale 1ns / 1ps

// One block of the ring bench with its own pixel, descriptor and result streams
module ring_chain_lane #(
  parameter int BLOCK = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output wire        ring_out_valid,
  output wire  [7:0] ring_out_data,
  input  logic       stream_start,
  output bit         stream_done,
  output int         errors
);

  localparam int LIBRARY_WORDS = 64 * 128;
  localparam int MAX_RECORDS = 64;
  localparam int MAX_DESCRIPTORS = 64;
  localparam int MAX_RESULTS = 64;
  localparam int NO_BEAT = 24'hFFFFFF;

  // Design under test
  logic pix_valid = 1'b0;
  logic [31:0] pix_data = '0;
  logic pix_sof = 1'b0;
  logic pix_eol = 1'b0;
  wire pix_ready;
  logic desc_valid = 1'b0;
  logic [31:0] desc_data = '0;
  wire desc_ready;
  wire res_valid;
  wire [63:0] res_data;
  logic res_ready = 1'b1;
  wire [7:0] scan_out;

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
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Vectors
  logic [31:0] line_library [LIBRARY_WORDS];
  logic [63:0] line_records [MAX_RECORDS];
  logic [95:0] descriptor_records [MAX_DESCRIPTORS];
  logic [95:0] result_records [MAX_RESULTS];
  logic [95:0] sizes [1 + 4];

  int record_count = 0;
  int descriptor_count = 0;
  int result_count = 0;
  int beat_total = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: block %0d: %s (%0t)", BLOCK, message, $time);
  endtask

  initial begin : load
    errors = 0;
    $readmemh("tests/cases/line_library.hex", line_library);
    $readmemh("tests/cases/ring_chain_sizes.hex", sizes);
    $readmemh($sformatf("tests/cases/ring_chain_%0d_lines.hex", BLOCK), line_records);
    $readmemh($sformatf("tests/cases/ring_chain_%0d_descriptors.hex", BLOCK), descriptor_records);
    $readmemh($sformatf("tests/cases/ring_chain_%0d_results.hex", BLOCK), result_records);
    record_count = int'(sizes[1 + BLOCK][95:64]);
    descriptor_count = int'(sizes[1 + BLOCK][63:32]);
    result_count = int'(sizes[1 + BLOCK][31:0]);
    if (record_count == 0 || record_count > MAX_RECORDS || descriptor_count > MAX_DESCRIPTORS
        || result_count > MAX_RESULTS)
      fail($sformatf("vector sizes %0d, %0d, %0d out of range", record_count, descriptor_count, result_count));
    for (int index = 0; index < record_count; index++)
      beat_total += int'(line_records[index][47:32]) * int'(line_records[index][63:48]);

    // The stream driver below takes no descriptor in the cycle of a given beat
    for (int index = 0; index < descriptor_count; index++)
      if (descriptor_records[index][95:88] != 8'h00)
        fail($sformatf("descriptor %0d has flags %02h", index, descriptor_records[index][95:88]));
  end

  // Descriptor record fields
  function automatic int descriptor_after(input int index);
    return int'(descriptor_records[index][55:32]);
  endfunction

  function automatic int descriptor_before(input int index);
    return int'(descriptor_records[index][79:56]);
  endfunction

  // Results by tag, since the order across blobs is free
  bit result_seen [MAX_RESULTS];
  int results_received = 0;

  task automatic check_result(input logic [63:0] word);
    int found;
    found = -1;
    for (int k = 0; k < result_count; k++) begin
      if (!result_seen[k] && result_records[k][11:0] == word[11:0]) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected result %016h", word));
      return;
    end
    result_seen[found] = 1'b1;
    results_received++;
    if (word !== result_records[found][63:0])
      fail($sformatf("result of tag %03h: expected %016h, seen %016h", word[11:0], result_records[found][63:0],
                     word));
  endtask

  // Port monitor at the rising edge
  int beats_done = 0;
  int descriptors_done = 0;

  always @(posedge clk) begin
    if (pix_valid && pix_ready) beats_done++;
    if (desc_valid && desc_ready) descriptors_done++;
    if (res_valid && res_ready) check_result(res_data);
    stream_done = beats_done == beat_total && descriptors_done == descriptor_count
      && results_received == result_count;
  end

  // Stream driver: inputs change on the falling edge
  int record_index = 0;
  int record_repeat = 0;
  int record_beat = 0;

  function automatic logic [31:0] beat_word(input int index, input int beat);
    logic [63:0] record;
    record = line_records[index];
    return line_library[int'(record[7:0]) * 128 + (int'(record[23:16]) + beat) % 128];
  endfunction

  task automatic advance_record();
    logic [63:0] record;
    record = line_records[record_index];
    record_beat++;
    if (record_beat >= int'(record[47:32])) begin
      record_beat = 0;
      record_repeat++;
      if (record_repeat >= int'(record[63:48])) begin
        record_repeat = 0;
        record_index++;
      end
    end
  endtask

  initial begin : stream_driver
    int presented_beat;
    int presented_descriptor;
    presented_beat = -1;
    presented_descriptor = -1;
    wait (stream_start);
    forever begin
      logic [63:0] record;
      bit pixel_can;
      @(negedge clk);

      // Retire what was taken at the last edge
      if (pix_valid && beats_done > presented_beat) begin
        pix_valid = 1'b0;
        advance_record();
      end
      if (desc_valid && descriptors_done > presented_descriptor) desc_valid = 1'b0;

      // A descriptor goes once its beat is taken, and holds back the beat that must follow it
      if (!desc_valid && descriptors_done < descriptor_count && beats_done >= descriptor_after(descriptors_done))
      begin
        desc_valid = 1'b1;
        desc_data = descriptor_records[descriptors_done][31:0];
        presented_descriptor = descriptors_done;
      end
      pixel_can = !pix_valid && beats_done < beat_total;
      if (descriptors_done < descriptor_count && descriptor_before(descriptors_done) != NO_BEAT
          && descriptor_before(descriptors_done) <= beats_done)
        pixel_can = 1'b0;

      if (pixel_can) begin
        record = line_records[record_index];
        pix_valid = 1'b1;
        pix_data = beat_word(record_index, record_beat);
        pix_sof = record[8] && record_beat == 0;
        pix_eol = record[9] && record_beat == int'(record[47:32]) - 1;
        presented_beat = beats_done;
      end
    end
  end

  // Stream summary for the end of the run
  task automatic report();
    if (beats_done != beat_total) fail($sformatf("%0d of %0d beats taken", beats_done, beat_total));
    if (descriptors_done != descriptor_count)
      fail($sformatf("%0d of %0d descriptors taken", descriptors_done, descriptor_count));
    if (results_received != result_count)
      fail($sformatf("%0d of %0d results received", results_received, result_count));
    $display("BENCH INFO: block %0d: %0d beats, %0d descriptors, %0d results", BLOCK, beats_done,
             descriptors_done, results_received);
  endtask

endmodule
