`timescale 1ns / 1ps

// Self-checking top-level testbench for Curacao-DFC, run once per +test=NAME
module curacao_dfc_tb;

  // Vector memories
  localparam int LIBRARY_WORDS = 64 * 128;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_DESCRIPTORS = 2048;
  localparam int MAX_RESULTS = 2048;
  localparam int MAX_OPERATIONS = 8192;
  localparam int MAX_BEATS = 262144;

  // Program operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SIZES = 8'h01;
  localparam logic [7:0] OP_WATCHDOG = 8'h02;
  localparam logic [7:0] OP_BEATS_RUN = 8'h03;
  localparam logic [7:0] OP_BEATS_WAIT = 8'h04;
  localparam logic [7:0] OP_DESC_WAIT = 8'h05;
  localparam logic [7:0] OP_RESULTS_WAIT = 8'h06;
  localparam logic [7:0] OP_CYCLES = 8'h07;
  localparam logic [7:0] OP_WRITE = 8'h08;
  localparam logic [7:0] OP_READ = 8'h09;
  localparam logic [7:0] OP_PACKET = 8'h0A;
  localparam logic [7:0] OP_RES_READY = 8'h0B;
  localparam logic [7:0] OP_MARK = 8'h0C;
  localparam logic [7:0] OP_CORE_RESET = 8'h0D;
  localparam logic [7:0] OP_RING_RESET = 8'h0E;
  localparam logic [7:0] OP_IDLE_WAIT = 8'h0F;
  localparam logic [7:0] OP_QUEUE_FULL = 8'h10;
  localparam logic [7:0] OP_HOLD_CHECK = 8'h11;
  localparam logic [7:0] OP_INTERVAL = 8'h12;
  localparam logic [7:0] OP_DROPS = 8'h13;
  localparam logic [7:0] OP_LATENCY = 8'h14;
  localparam logic [7:0] OP_HANDSHAKE = 8'h15;
  localparam logic [7:0] OP_TEST_MODE = 8'h16;
  localparam logic [7:0] OP_OFFER = 8'h17;
  localparam logic [7:0] OP_EXPECT_TAG = 8'h18;

  // Ring status codes
  localparam logic [7:0] STATUS_DONE = 8'h00;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h02;
  localparam logic [7:0] STATUS_LATE = 8'h04;
  localparam logic [7:0] STATUS_BUSY = 8'h05;

  // Register addresses
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_THRESHOLD = 16'h0002;
  localparam logic [15:0] ADDRESS_SCALE = 16'h0004;
  localparam logic [15:0] ADDRESS_DROP_STALE = 16'h0012;
  localparam logic [15:0] ADDRESS_DROP_UNRESOLVED = 16'h0013;
  localparam logic [15:0] ADDRESS_TREE = 16'h8000;

  localparam logic [7:0] HEADER_WRITE = 8'h40;
  localparam logic [7:0] HEADER_READ = 8'h80;

  // Ring packet layout, the one place that knows it
  localparam int PACKET_BYTES = 20;
  localparam int BYTE_ADDRESS = 1;
  localparam int BYTE_WRITE_DATA = 3;
  localparam int BYTE_GAP = 7;
  localparam int BYTE_READ_DATA = 15;
  localparam int BYTE_STATUS = 19;
  localparam int PACKET_IDLE = 1;
  localparam int REQUEST_BYTE_WRITE = 7;

  typedef logic [8 * PACKET_BYTES - 1:0] packet_t;

  // Core reset sequence, in rising clk edges counted from the first that samples rst_n low
  localparam int RESET_LAST_TRANSFER_EDGE = 4;

  // A change of rst_n this close before an edge may be taken one edge later
  localparam real RESET_WINDOW_NS = 0.3;

  // Clocks
  real clk_period = 12.5;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  bit clock_stopped = 0;

  // The core clock can be stopped low, to make the core miss a ring access
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      while (clock_stopped) #(clk_period / 2.0);
    end
  end

  // The ring clock is asynchronous, so it starts at an unrelated phase
  initial begin
    #7.3;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // Design under test
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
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
  logic res_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Vectors
  logic [31:0] line_library [LIBRARY_WORDS];
  logic [63:0] line_records [MAX_RECORDS];
  logic [95:0] descriptor_records [MAX_DESCRIPTORS];
  logic [95:0] result_records [MAX_RESULTS];
  logic [127:0] program_words [MAX_OPERATIONS];

  int record_count = 0;
  int descriptor_count = 0;
  int result_count = 0;
  int beat_total = 0;
  logic [31:0] program_flags = '0;
  bit random_gaps = 0;
  bit queue_may_fill = 0;

  // Run state
  string test_name;
  int unsigned seed = 1;
  int errors = 0;
  int error_limit = 5;
  int unsigned cycle = 0;

  // Bench random numbers, independent of the simulator's own generator
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (test %s, cycle %0d, %0t)", message, test_name, cycle, $time);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // Core reset as the ports see it. A low sample at edge 1 puts the core in reset at edge 4,
  // and the third edge that samples rst_n high releases it. Ready may rise in the cycle after
  // the release, so only from the cycle after that is it held to the rules of normal
  // operation. The sequence is followed twice, once as sampled and once with a change inside
  // the window taken one edge late, and the ports are judged only where both agree.
  logic [2:0] early_samples = '1;
  logic [2:0] late_samples = '1;
  bit early_in_reset = 0;
  bit late_in_reset = 0;
  bit rst_n_before = 1'b1;
  real rst_n_changed = 0.0;
  bit core_quiet = 0;
  bit core_running = 0;
  bit core_released = 0;
  int unsigned core_release_cycle = 0;

  always @(rst_n) rst_n_changed = $realtime;

  function automatic bit reset_next(input bit in_reset, input logic [2:0] samples);
    return in_reset ? !samples[1] : !samples[2];
  endfunction

  // Ring reset as the block sees it: asserted at once, released two edges later
  logic ring_sync_1 = 1'b0;
  logic ring_sync_2 = 1'b0;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_sync_1 <= 1'b0;
      ring_sync_2 <= 1'b0;
    end else begin
      ring_sync_1 <= 1'b1;
      ring_sync_2 <= ring_sync_1;
    end
  end

  bit ring_reset_seen = 0;
  int ring_epoch = 0;

  always @(negedge ring_rst_n) begin
    ring_reset_seen = 1'b1;
    ring_epoch++;
  end

  // Stream state shared by the drivers and the monitor
  int beats_done = 0;
  int beat_limit = 0;
  int descriptors_done = 0;
  int mark = 0;
  int unsigned beat_fire_cycle [MAX_BEATS];
  int unsigned descriptor_fire_cycle [MAX_DESCRIPTORS];
  bit next_beat_may_hold = 0;
  int offer_beat = -1;
  int offer_descriptor = 0;
  int offer_delay = 0;
  int result_position = 0;
  int results_received = 0;
  int stale_skips = 0;
  int lost_skips = 0;
  int unsigned result_fire_cycle [MAX_RESULTS];
  bit result_resolved [MAX_RESULTS];
  logic [63:0] received_words [$];
  int unsigned first_valid_cycle = 0;
  bit result_waiting = 0;
  int worst_latency = -1;
  int latency_probes = 0;
  int res_mode = 1;
  int res_run = 0;

  // Descriptor record fields
  function automatic int descriptor_after(input int index);
    return int'(descriptor_records[index][55:32]);
  endfunction

  function automatic int descriptor_before(input int index);
    return int'(descriptor_records[index][79:56]);
  endfunction

  function automatic int descriptor_mark(input int index);
    return int'(descriptor_records[index][87:80]);
  endfunction

  function automatic bit descriptor_same_beat(input int index);
    return descriptor_records[index][88];
  endfunction

  // Result checking, by tag: the order of results across blobs is free
  task automatic check_result(input logic [63:0] word);
    logic [95:0] expected;
    int found;
    found = -1;
    received_words.push_back(word);
    check_overwrite(word[11:0]);
    for (int k = result_position; k < result_count; k++) begin
      if (!result_resolved[k] && result_records[k][11:0] == word[11:0]) begin
        if (found < 0) found = k;
        if (result_records[k][63:0] === word) begin
          found = k;
          break;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected result %016h", word));
      return;
    end
    expected = result_records[found];
    result_resolved[found] = 1'b1;
    result_fire_cycle[found] = cycle;
    if (word !== expected[63:0]) begin
      fail($sformatf("result %0d (descriptor %0d): expected %016h, seen %016h", found, expected[95:72],
                     expected[63:0], word));
    end else begin
      results_received++;
      if (expected[66]) begin
        int latency;
        latency = int'(first_valid_cycle) - int'(descriptor_fire_cycle[int'(expected[95:72])]);
        latency_probes++;
        if (latency > worst_latency) worst_latency = latency;
      end
    end
    while (result_position < result_count && result_resolved[result_position]) result_position++;
  endtask

  // Results that may have been dropped are given up once nothing more arrives
  task automatic give_up_optional(input int count);
    for (int k = result_position; k < count; k++) begin
      if (!result_resolved[k] && (result_records[k][64] || result_records[k][65])) begin
        if (result_records[k][64]) stale_skips++;
        else lost_skips++;
        result_resolved[k] = 1'b1;
      end
    end
    while (result_position < result_count && result_resolved[result_position]) result_position++;
  endtask

  function automatic bit required_missing(input int count);
    for (int k = result_position; k < count; k++)
      if (!result_resolved[k] && !result_records[k][64] && !result_records[k][65]) return 1'b1;
    return 1'b0;
  endfunction

  // Independent check of a rule: this tag came out with this word, whatever the vectors said
  task automatic expect_tag(input logic [11:0] tag, input logic [63:0] word);
    bit seen;
    seen = 1'b0;
    foreach (received_words[k]) begin
      if (received_words[k][11:0] == tag) begin
        seen = 1'b1;
        if (received_words[k] !== word)
          fail($sformatf("tag %03h came out as %016h, the rule gives %016h", tag, received_words[k], word));
      end
    end
    if (!seen) fail($sformatf("tag %03h never came out as a result; the rule gives %016h", tag, word));
  endtask

  // Overwrite rule at the ports. The bench numbers the lines itself and resolves each
  // descriptor to its top line T by the rules of the specification. A blob that comes out was
  // fetched from edge S >= D + 2, D being its descriptor's transfer, and lines T+32 on reuse
  // the slots of its patch. Line T+32 may begin at S at the earliest. Of lines T+33 on, one
  // beat at most is taken before the fetch has issued its reads, since it waits in the
  // writer's input register, and the next beat comes at S + PATCH_READS + 1 at the earliest.
  localparam int PATCH_READS = 32;
  localparam int LINE_INDEX_MODULUS = 8192;

  int track_lines = 0;
  bit track_begun = 0;
  int track_frame_cur = 0;
  int track_frame_prev = 0;
  bit track_cur_valid = 0;
  bit track_prev_valid = 0;
  int line_first_beat [MAX_BEATS];
  int descriptor_top [MAX_DESCRIPTORS];
  int tag_descriptor [4096] = '{default: -1};

  task automatic track_beat(input int index);
    if (pix_sof) begin
      if (track_begun) track_lines++;
      track_frame_prev = track_frame_cur;
      track_prev_valid = track_cur_valid;
      track_frame_cur = track_lines;
      track_cur_valid = 1'b1;
      track_begun = 1'b0;
    end
    if (!track_begun) line_first_beat[track_lines] = index;
    track_begun = 1'b1;
    if (pix_eol) begin
      track_lines++;
      track_begun = 1'b0;
    end
  endtask

  // A core reset restarts the line count and forgets both frame starts
  task automatic track_reset();
    if (track_begun) track_lines++;
    track_begun = 1'b0;
    track_cur_valid = 1'b0;
    track_prev_valid = 1'b0;
  endtask

  function automatic int resolve_top(input logic [31:0] word);
    int index;
    int current;
    int previous;
    index = int'(word[19:7]);
    if (!track_cur_valid) return -1;
    current = track_lines - track_frame_cur;
    if (index <= current)
      return track_frame_cur + index + (current - index) / LINE_INDEX_MODULUS * LINE_INDEX_MODULUS;
    previous = track_frame_cur - track_frame_prev;
    if (track_prev_valid && index < previous)
      return track_frame_prev + index + (previous - 1 - index) / LINE_INDEX_MODULUS * LINE_INDEX_MODULUS;
    return -1;
  endfunction

  // The result names its descriptor by tag, the latest one transferred with it
  task automatic check_overwrite(input logic [11:0] tag);
    int descriptor;
    int top;
    int start;
    int begun;
    int first;
    descriptor = tag_descriptor[tag];
    if (descriptor < 0) return;
    top = descriptor_top[descriptor];
    if (top < 0) return;
    start = int'(descriptor_fire_cycle[descriptor]) + 2;
    begun = track_lines + int'(track_begun);
    if (begun > top + 32) begin
      first = line_first_beat[top + 32];
      if (int'(beat_fire_cycle[first]) < start)
        fail($sformatf("descriptor %0d fetched, but line T+32 began %0d cycles after it",
                       descriptor, int'(beat_fire_cycle[first]) - int'(descriptor_fire_cycle[descriptor])));
    end
    if (begun > top + 33) begin
      first = line_first_beat[top + 33];
      if (first + 1 < beats_done && int'(beat_fire_cycle[first + 1]) < start + PATCH_READS + 1)
        fail($sformatf("descriptor %0d: beat %0d of line T+33 on taken %0d cycles after it, while its fetch could read",
                       descriptor, first + 1,
                       int'(beat_fire_cycle[first + 1]) - int'(descriptor_fire_cycle[descriptor])));
    end
  endtask

  // Core side monitor: samples every signal as it stands at the rising edge
  bit pix_fire = 0;
  bit desc_fire = 0;
  bit res_fire = 0;
  bit result_pending = 0;
  logic [63:0] result_pending_data = '0;

  // Outputs are judged once both resets have acted, since a netlist starts in any state
  bit core_checked = 0;
  bit ring_checked = 0;

  task automatic monitor_core(input bit quiet, input bit running);
    pix_fire = pix_valid && pix_ready;
    desc_fire = desc_valid && desc_ready;
    res_fire = res_valid && res_ready;

    // Nothing is taken or offered in reset, and everything works from the first cycle after it
    if (quiet) begin
      track_reset();
      if (pix_ready !== 1'b0) fail("pix_ready high in core reset");
      if (desc_ready !== 1'b0) fail("desc_ready high in core reset");
      if (res_valid !== 1'b0) fail("res_valid high in core reset");
    end else if (running) begin
      if (pix_ready !== 1'b1 && !next_beat_may_hold)
        fail($sformatf("pix_ready low before beat %0d, which is no line start a fetch may hold", beats_done));
      if (desc_ready !== 1'b1 && !queue_may_fill) fail("desc_ready low with the queue far from full");
    end

    // A waiting result stays in place unless a reset intervened
    if (result_pending && running) begin
      if (res_valid !== 1'b1) fail("res_valid dropped before the transfer");
      else if (res_data !== result_pending_data) fail("res_data changed while res_valid waited");
    end
    result_pending = res_valid && !res_ready && running;
    result_pending_data = res_data;

    if (res_valid === 1'b1 && !result_waiting) begin
      result_waiting = 1'b1;
      first_valid_cycle = cycle;
    end

    if (desc_fire) begin
      if (descriptors_done >= descriptor_count) begin
        fail("descriptor taken that the bench did not send");
      end else begin
        descriptor_fire_cycle[descriptors_done] = cycle;
        descriptor_top[descriptors_done] = resolve_top(desc_data);
        tag_descriptor[desc_data[31:20]] = descriptors_done;
        if (descriptor_same_beat(descriptors_done)
            && !(pix_fire && beats_done == descriptor_after(descriptors_done)))
          fail($sformatf("descriptor %0d not taken in the cycle of beat %0d", descriptors_done,
                         descriptor_after(descriptors_done)));
      end
      descriptors_done++;
    end

    if (pix_fire) begin
      if (beats_done < MAX_BEATS) begin
        beat_fire_cycle[beats_done] = cycle;
        track_beat(beats_done);
      end
      beats_done++;
    end

    if (res_fire) begin
      check_result(res_data);
      result_waiting = 1'b0;
    end
  endtask

  // The state after the last edge decides what the ports show up to this one
  always @(posedge clk) begin
    bit late_sample;
    bit in_reset_before;
    if (test_mode) begin
      core_quiet = !rst_n;
      core_running = rst_n && rst_n_before;
    end else begin
      core_quiet = early_in_reset && late_in_reset;
      core_running = !early_in_reset && !late_in_reset && !core_released;
    end
    if (core_checked) monitor_core(core_quiet, core_running);

    late_sample = $realtime - rst_n_changed < RESET_WINDOW_NS ? early_samples[0] : rst_n;
    in_reset_before = early_in_reset || late_in_reset;
    early_in_reset = reset_next(early_in_reset, early_samples);
    late_in_reset = reset_next(late_in_reset, late_samples);
    early_samples = {early_samples[1:0], rst_n};
    late_samples = {late_samples[1:0], late_sample};
    rst_n_before = rst_n;
    core_released = in_reset_before && !early_in_reset && !late_in_reset;
    if (core_released) core_release_cycle = cycle;
    if (early_in_reset && late_in_reset) core_checked = 1'b1;
  end

  // Core outputs change only at a rising clk edge, since a core reset is applied through a
  // flop: an asynchronous clear between edges would also reach the banks' inputs there
  initial begin : output_edges
    logic [66:0] after_edge;
    logic [66:0] before_edge;
    bit mode_after;
    forever begin
      @(posedge clk);
      #0.01;
      after_edge = {pix_ready, desc_ready, res_valid, res_data};
      mode_after = test_mode;
      #(clk_period - 0.02);
      before_edge = {pix_ready, desc_ready, res_valid, res_data};
      if (core_checked && !mode_after && !test_mode && before_edge !== after_edge)
        fail($sformatf("core outputs changed between clk edges: ready %b%b, res_valid %b to %b%b, %b",
                       after_edge[66], after_edge[65], after_edge[64], before_edge[66], before_edge[65],
                       before_edge[64]));
    end
  end

  // Stream drivers: inputs change on the falling edge
  int record_index = 0;
  int record_repeat = 0;
  int record_beat = 0;
  int presented_beat = 0;
  int presented_descriptor = 0;
  int pixel_gap = 0;
  int descriptor_delay = 0;
  bit descriptor_delay_drawn = 0;

  function automatic logic [31:0] beat_word(input int index, input int beat);
    logic [63:0] record;
    int source;
    int offset;
    record = line_records[index];
    source = int'(record[7:0]);
    offset = (int'(record[23:16]) + beat) % 128;
    return line_library[source * 128 + offset];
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
    presented_beat = -1;
    presented_descriptor = -1;
    forever begin
      logic [63:0] record;
      bit pixel_can;
      bit descriptor_can;
      int next;
      @(negedge clk);

      // Retire what was taken at the last edge
      if (pix_valid && beats_done > presented_beat) begin
        pix_valid = 1'b0;
        advance_record();
        if (random_gaps && next_random() % 4 == 0) pixel_gap = 1 + int'(next_random() % 3);
      end
      if (desc_valid && descriptors_done > presented_descriptor) begin
        desc_valid = 1'b0;
        descriptor_delay_drawn = 1'b0;
      end

      // Whether the next beat may go now, before any descriptor gating
      next = beats_done;
      pixel_can = !pix_valid && next < beat_total && next < beat_limit && pixel_gap == 0;
      if (descriptors_done < descriptor_count && descriptor_before(descriptors_done) <= next)
        pixel_can = 1'b0;

      // A timed beat is offered from the given edge after its descriptor's transfer
      if (next == offer_beat && (descriptors_done <= offer_descriptor
          || int'(cycle) < int'(descriptor_fire_cycle[offer_descriptor]) + offer_delay))
        pixel_can = 1'b0;

      // Descriptor
      descriptor_can = 1'b0;
      if (!desc_valid && descriptors_done < descriptor_count) begin
        int index;
        index = descriptors_done;
        descriptor_can = beats_done >= descriptor_after(index) && mark >= descriptor_mark(index);
        if (descriptor_can && random_gaps && !descriptor_delay_drawn) begin
          descriptor_delay = int'(next_random() % 8);
          descriptor_delay_drawn = 1'b1;
        end
        if (descriptor_can && descriptor_delay > 0) begin
          descriptor_delay--;
          descriptor_can = 1'b0;
        end
        if (descriptor_same_beat(index))
          descriptor_can = descriptor_can && beats_done == descriptor_after(index) && pixel_can;
        if (descriptor_can) begin
          desc_valid = 1'b1;
          desc_data = descriptor_records[index][31:0];
          presented_descriptor = index;
        end
      end

      // A beat that goes with a descriptor waits for it
      if (descriptors_done < descriptor_count && descriptor_same_beat(descriptors_done)
          && descriptor_after(descriptors_done) == next && !descriptor_can)
        pixel_can = 1'b0;

      if (pixel_can) begin
        record = line_records[record_index];
        pix_valid = 1'b1;
        pix_data = beat_word(record_index, record_beat);
        pix_sof = record[8] && record_beat == 0;
        pix_eol = record[9] && record_beat == int'(record[47:32]) - 1;
        presented_beat = next;
      end else if (!pix_valid && pixel_gap > 0) begin
        pixel_gap--;
      end

      record = line_records[record_index];
      next_beat_may_hold = record_index < record_count && record_beat == 0 && record[10];

      // Result ready
      case (res_mode)
        0: res_ready = 1'b0;
        1: res_ready = 1'b1;
        2: res_ready = next_random() % 5 < 3;
        default: begin
          // Long stalls, so that results wait in both buffer entries
          if (res_run > 0) begin
            res_run--;
          end else begin
            res_ready = !res_ready;
            res_run = res_ready ? int'(next_random() % 40) : 20 + int'(next_random() % 120);
          end
        end
      endcase
    end
  end

  // Ring monitor: checks the one-stage forwarding and the packet framing, and collects what
  // comes back. A packet is one unbroken run of valid bytes, whose first byte alone is a
  // header, and nothing after its 20th byte is changed. After a ring reset the block takes no
  // byte until it has seen ring_in_valid low, and an idle cycle at the releasing edge counts.
  bit ring_expect_valid = 0;
  logic [7:0] ring_expect_data = '0;
  bit ring_expect_checked = 0;
  bit ring_framed = 0;
  int ring_position = 0;
  logic [3:0] ring_hop = '0;
  logic [1:0] ring_operation = '0;
  logic [7:0] ring_received [$];

  task automatic monitor_ring(input bit running);
    bit expected_valid;
    expected_valid = ring_expect_valid && !ring_reset_seen && ring_rst_n;

    if (ring_out_valid !== expected_valid)
      fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expected_valid));
    else if (ring_out_valid && ring_expect_checked && ring_out_data !== ring_expect_data)
      fail($sformatf("ring byte %0d forwarded as %02h, expected %02h", ring_position - 1, ring_out_data,
                     ring_expect_data));
    if (ring_out_valid === 1'b1) ring_received.push_back(ring_out_data);

    // What this edge captures comes out at the next one
    ring_expect_checked = 1'b1;
    ring_expect_data = ring_in_data;
    if (!running) begin
      ring_framed = !ring_in_valid;
      ring_position = 0;
      ring_expect_valid = 1'b0;
      return;
    end

    if (!ring_in_valid) begin
      ring_framed = 1'b1;
      ring_position = 0;
      ring_expect_valid = 1'b0;
    end else begin
      ring_expect_valid = ring_framed;
      if (ring_framed) begin
        if (ring_position == 0) begin
          ring_hop = ring_in_data[3:0];
          ring_operation = ring_in_data[7:6];
          ring_expect_data = {ring_in_data[7:4], ring_in_data[3:0] - 4'd1};
        end else if (ring_position < PACKET_BYTES && ring_hop == 4'd0) begin
          if (ring_position == BYTE_STATUS) ring_expect_checked = 1'b0;
          if (ring_position >= BYTE_READ_DATA && ring_operation == 2'b10) ring_expect_checked = 1'b0;
        end
        ring_position++;
      end
    end
  endtask

  always @(posedge ring_clk) begin
    if (ring_checked) monitor_ring((test_mode || ring_sync_2) && ring_rst_n);
    else ring_checked = !ring_rst_n;
    ring_reset_seen = 1'b0;
  end

  // Ring controller
  function automatic packet_t make_packet(input logic [7:0] header, input logic [15:0] address,
                                          input logic [31:0] data);
    packet_t packet;
    packet[7:0] = header;
    packet[8 * BYTE_ADDRESS +: 16] = {address[7:0], address[15:8]};
    for (int i = 0; i < 4; i++) packet[8 * (BYTE_WRITE_DATA + i) +: 8] = data[31 - 8 * i -: 8];
    for (int i = BYTE_GAP; i < BYTE_READ_DATA; i++) packet[8 * i +: 8] = 8'(8'h11 * i);
    packet[8 * BYTE_READ_DATA +: 32] = 32'h3CC3_5AA5;
    packet[8 * BYTE_STATUS +: 8] = 8'hFF;
    return packet;
  endfunction

  function automatic logic [7:0] packet_status(input packet_t packet);
    return packet[8 * BYTE_STATUS +: 8];
  endfunction

  function automatic logic [31:0] packet_read_data(input packet_t packet);
    logic [31:0] value;
    for (int i = 0; i < 4; i++) value[31 - 8 * i -: 8] = packet[8 * (BYTE_READ_DATA + i) +: 8];
    return value;
  endfunction

  // Sends the first count bytes of a packet and then the idle that ends it. A ring reset
  // aborts the packet unless the sender upstream goes on with it regardless.
  task automatic ring_send_bytes(input packet_t packet, input int count, input bit through_reset,
                                 output bit aborted);
    aborted = 1'b0;
    for (int i = 0; i < count; i++) begin
      @(negedge ring_clk);
      if (!ring_rst_n && !through_reset) begin
        aborted = 1'b1;
        ring_in_valid = 1'b0;
        break;
      end
      ring_in_valid = 1'b1;
      ring_in_data = packet[8 * i +: 8];
    end
    if (!aborted) begin
      repeat (PACKET_IDLE) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
    end
  endtask

  task automatic ring_send(input packet_t packet, output bit aborted);
    ring_send_bytes(packet, PACKET_BYTES, 1'b0, aborted);
  endtask

  // One run of valid bytes, then idle cycles enough for its handshake to finish
  localparam int RUN_IDLE = 16;

  task automatic ring_run_bytes(input logic [7:0] run [$], output logic [7:0] returned [$]);
    ring_received.delete();
    foreach (run[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = run[i];
    end
    repeat (RUN_IDLE) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
    end
    returned = ring_received;
    ring_received.delete();
    if (returned.size() != run.size())
      fail($sformatf("run of %0d bytes came back as %0d bytes", run.size(), returned.size()));
  endtask

  task automatic ring_run(input packet_t packet, input int count, output packet_t returned);
    logic [7:0] run [$];
    logic [7:0] back [$];
    for (int i = 0; i < count; i++) run.push_back(packet[8 * i +: 8]);
    ring_run_bytes(run, back);
    returned = '0;
    foreach (back[i]) if (i < PACKET_BYTES) returned[8 * i +: 8] = back[i];
  endtask

  task automatic ring_run_pair(input packet_t first, input packet_t second, output packet_t first_returned,
                               output packet_t second_returned);
    logic [7:0] run [$];
    logic [7:0] back [$];
    for (int i = 0; i < PACKET_BYTES; i++) run.push_back(first[8 * i +: 8]);
    for (int i = 0; i < PACKET_BYTES; i++) run.push_back(second[8 * i +: 8]);
    ring_run_bytes(run, back);
    first_returned = '0;
    second_returned = '0;
    foreach (back[i]) begin
      if (i < PACKET_BYTES) first_returned[8 * i +: 8] = back[i];
      else if (i < 2 * PACKET_BYTES) second_returned[8 * (i - PACKET_BYTES) +: 8] = back[i];
    end
  endtask

  task automatic ring_receive(input int epoch, output packet_t reply, output bit lost);
    int waited;
    lost = 1'b0;
    waited = 0;
    while (ring_received.size() < PACKET_BYTES && ring_epoch == epoch && waited < 64) begin
      @(posedge ring_clk);
      #1;
      waited++;
    end
    if (ring_epoch != epoch) begin
      lost = 1'b1;
      return;
    end
    if (ring_received.size() < PACKET_BYTES) begin
      fail("ring packet did not come back");
      lost = 1'b1;
      ring_received.delete();
      return;
    end
    for (int i = 0; i < PACKET_BYTES; i++) reply[8 * i +: 8] = ring_received.pop_front();
  endtask

  task automatic ring_gap();
    if (random_gaps) repeat (int'(next_random() % 4)) @(negedge ring_clk);
  endtask

  task automatic ring_access(input logic [7:0] header, input logic [15:0] address, input logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] read_data, output bit lost);
    packet_t reply;
    bit aborted;
    int epoch;
    epoch = ring_epoch;
    ring_send(make_packet(header, address, data), aborted);
    if (aborted) begin
      lost = 1'b1;
      return;
    end
    ring_receive(epoch, reply, lost);
    status = packet_status(reply);
    read_data = packet_read_data(reply);
  endtask

  // Checks of program accesses, which may be sent back to back
  typedef struct packed {
    logic [7:0] header;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [7:0] accepted;
    logic [7:0] flags;
    logic [7:0] expected_header;
    logic [7:0] expected_status;
    logic raw;
  } ring_check_t;

  ring_check_t ring_checks [$];
  int ring_check_epoch = 0;

  task automatic check_reply(input ring_check_t check, input packet_t reply);
    logic [7:0] status;
    logic [31:0] read_data;
    logic [31:0] expected;
    int tolerance;
    status = packet_status(reply);
    read_data = packet_read_data(reply);

    if (check.raw) begin
      if (reply[7:0] !== check.expected_header)
        fail($sformatf("packet header %02h came back as %02h, expected %02h", check.header, reply[7:0],
                       check.expected_header));
      if (status !== check.expected_status)
        fail($sformatf("packet header %02h: status %02h, expected %02h", check.header, status,
                       check.expected_status));
      return;
    end

    if (status > 8'd7 || !check.accepted[status[2:0]]) begin
      fail($sformatf("%s %04h: status %02h, accepted %08b", check.header == HEADER_READ ? "read" : "write",
                     check.address, status, check.accepted));
      return;
    end
    if (check.header == HEADER_READ && status == STATUS_DONE) begin
      expected = check.data;
      if (check.flags[0]) expected = expected + 32'(stale_skips);
      if (check.flags[1]) expected = expected - 32'(stale_skips);
      tolerance = int'(check.flags[7:4]);
      if (!((read_data & check.mask) >= (expected & check.mask)
            && (read_data & check.mask) <= (expected & check.mask) + 32'(tolerance)))
        fail($sformatf("read %04h: %08h, expected %08h (mask %08h)", check.address, read_data, expected,
                       check.mask));
    end
  endtask

  task automatic collect_replies(input bit all);
    packet_t reply;
    bit lost;
    while (ring_checks.size() > 0 && (all || ring_received.size() >= PACKET_BYTES)) begin
      ring_receive(ring_check_epoch, reply, lost);
      if (lost) begin
        fail("ring packet lost without a ring reset");
        ring_checks.delete();
      end else begin
        check_reply(ring_checks.pop_front(), reply);
      end
    end
  endtask

  task automatic issue(input ring_check_t check, input logic [31:0] data, input bit more_follow);
    bit aborted;
    if (ring_checks.size() == 0) begin
      ring_gap();
      ring_check_epoch = ring_epoch;
    end
    ring_send(make_packet(check.header, check.address, data), aborted);
    if (aborted) fail("ring packet aborted without a ring reset");
    ring_checks.push_back(check);
    collect_replies(!more_follow);
  endtask

  // Plain accesses for the bench's own use, retried while the block is busy or in reset
  task automatic read_word(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    bit lost;
    for (int attempt = 0; attempt < 12; attempt++) begin
      ring_access(HEADER_READ, address, 32'h0, status, value, lost);
      if (!lost && status == STATUS_DONE) return;
      if (!lost && status != STATUS_BUSY && status != STATUS_CORE_RESET && status != STATUS_LATE) begin
        fail($sformatf("read %04h: status %02h", address, status));
        return;
      end
      repeat (8) @(negedge ring_clk);
    end
    fail($sformatf("read %04h never completed", address));
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] value);
    logic [7:0] status;
    logic [31:0] read_data;
    bit lost;
    ring_access(HEADER_WRITE, address, value, status, read_data, lost);
    if (lost || status != STATUS_DONE) fail($sformatf("write %04h: status %02h", address, status));
  endtask

  // Waits with a limit
  task automatic wait_beats(input int count, input int limit);
    int waited;
    waited = 0;
    while (beats_done < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (beats_done < count) fail($sformatf("beat %0d not taken, %0d taken", count, beats_done));
  endtask

  task automatic wait_descriptors(input int count, input int limit);
    int waited;
    waited = 0;
    while (descriptors_done < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (descriptors_done < count)
      fail($sformatf("descriptor %0d not taken, %0d taken", count, descriptors_done));
  endtask

  task automatic wait_results(input int count, input int limit);
    int waited;
    waited = 0;
    while (result_position < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    give_up_optional(count);
    if (result_position < count)
      fail($sformatf("result %0d missing, %0d received", result_position, results_received));
  endtask

  // Core reset with transfers before it takes effect, accesses during it and transfers just
  // after it. What was offered when rst_n fell goes through up to edge 4, and what is offered
  // during the reset is taken within two edges of the release.
  task automatic core_reset(input int length, input int window_limit, input int after_limit, input int flags);
    logic [7:0] status;
    logic [31:0] read_data;
    bit lost;
    int start;
    int unsigned release_before;

    @(posedge clk);
    #1;
    beat_limit = window_limit;
    mark = int'(flags[15:8]);
    @(negedge clk);
    #2;
    rst_n = 1'b0;
    start = int'(cycle);
    release_before = core_release_cycle;

    fork
      begin
        if (!test_mode) begin
          repeat (RESET_LAST_TRANSFER_EDGE + 1) @(posedge clk);
          #1;
          if (pix_valid) fail($sformatf("beat %0d offered as rst_n fell not taken by edge %0d", beats_done,
                                        RESET_LAST_TRANSFER_EDGE));
          if (desc_valid) fail($sformatf("descriptor %0d offered as rst_n fell not taken by edge %0d",
                                         descriptors_done, RESET_LAST_TRANSFER_EDGE));
        end
        beat_limit = after_limit;
        mark = int'(flags[23:16]);
      end
      begin
        if (flags[0]) begin
          repeat (3) @(negedge ring_clk);
          ring_access(HEADER_READ, ADDRESS_STATUS, 32'h0, status, read_data, lost);
          if (lost || status != STATUS_CORE_RESET) fail($sformatf("access in core reset: status %02h", status));
        end
        while (int'(cycle) - start < length) @(negedge clk);
        @(negedge clk);
        #2;
        rst_n = 1'b1;
      end
    join

    fork
      if (flags[1]) begin
        ring_access(HEADER_READ, ADDRESS_CONTROL, 32'h0, status, read_data, lost);
        if (lost || !(status == STATUS_DONE || status == STATUS_CORE_RESET))
          fail($sformatf("access at the end of core reset: status %02h", status));
        else if (status == STATUS_DONE && read_data != 32'h0)
          fail($sformatf("CONTROL after core reset reads %08h", read_data));
      end
      if (flags[2]) begin
        int beats_before;
        int descriptors_before;
        bit beat_offered;
        bit descriptor_offered;
        while (core_release_cycle == release_before) begin
          @(posedge clk);
          #1;
        end
        beats_before = beats_done;
        descriptors_before = descriptors_done;
        beat_offered = pix_valid;
        descriptor_offered = desc_valid;
        if (!beat_offered || !descriptor_offered) fail("nothing offered for the first cycle after core reset");
        for (int edge_index = 1; edge_index <= 2; edge_index++) begin
          @(posedge clk);
          #1;
          if (beats_done > beats_before && descriptors_done > descriptors_before) begin
            $display("BENCH INFO: first beat and descriptor after core reset taken %0d edges after the release",
                     edge_index);
            break;
          end
        end
        if (beat_offered && beats_done != beats_before + 1)
          fail($sformatf("beat %0d offered in core reset not taken by the second edge after the release",
                         beats_before));
        if (descriptor_offered && descriptors_done != descriptors_before + 1)
          fail($sformatf("descriptor %0d offered in core reset not taken by the second edge after the release",
                         descriptors_before));
      end
    join
  endtask

  // Ring reset in the middle of a packet; returns in time for a packet in the first cycle after
  task automatic ring_reset(input int byte_index, input int length, input logic [7:0] header,
                            input logic [15:0] address, input logic [31:0] data);
    bit aborted;
    collect_replies(1'b1);
    fork
      ring_send(make_packet(header, address, data), aborted);
      begin
        repeat (byte_index + 1) @(negedge ring_clk);
        #5;
        ring_rst_n = 1'b0;
        repeat (length) @(negedge ring_clk);
        #5;
        ring_rst_n = 1'b1;
      end
    join
    ring_in_valid = 1'b0;
    repeat (2) @(posedge ring_clk);
    #1;
    ring_received.delete();
    ring_first_packet();
  endtask

  // A packet in the first cycle after a ring reset's release, with an idle cycle at the
  // releasing edge, is decoded
  task automatic ring_first_packet();
    bit aborted;
    logic [7:0] status;
    ring_send(make_packet(HEADER_READ, ADDRESS_CONTROL, 32'h0), aborted);
    repeat (3) @(posedge ring_clk);
    #1;
    if (ring_received.size() == PACKET_BYTES) begin
      status = ring_received[BYTE_STATUS];
      if (!(status inside {STATUS_DONE, STATUS_BUSY}))
        fail($sformatf("read in the first cycle after a ring reset: status %02h", status));
    end else begin
      fail($sformatf("packet in the first cycle after a ring reset came back with %0d bytes",
                     ring_received.size()));
    end
    ring_received.delete();
  endtask

  // Resets at every offset of a write and a read handshake
  logic [31:0] tree_known [64];
  logic [31:0] threshold_known = '0;
  localparam logic [31:0] WORD_ZERO = 32'hC0DE_0A5F;

  task automatic handshake_iteration(input bit ring_side, input bit is_read, input int step,
                                     input int iteration);
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] readback;
    logic [31:0] read_data;
    logic [7:0] status;
    bit lost;
    bit aborted;
    packet_t reply;
    int epoch;
    real offset;
    bit to_threshold;

    to_threshold = ring_side && iteration % 2 == 0;
    address = to_threshold ? ADDRESS_THRESHOLD : ADDRESS_TREE + 16'(1 + iteration % 63);
    old_value = to_threshold ? threshold_known : tree_known[1 + iteration % 63];
    new_value = {iteration[7:0], 8'h5C, ~iteration[7:0], 8'hA3};
    if (to_threshold) new_value = new_value & 32'h01FF_00FF;
    offset = (is_read ? 21.1 : 181.1) + 12.5 * step;

    epoch = ring_epoch;
    status = 8'hFF;
    lost = 1'b0;
    fork
      begin
        ring_send(make_packet(is_read ? HEADER_READ : HEADER_WRITE, address, new_value), aborted);
        if (aborted) lost = 1'b1;
        else ring_receive(epoch, reply, lost);
        status = packet_status(reply);
        read_data = packet_read_data(reply);
      end
      begin
        @(negedge ring_clk);
        #(offset);
        if (ring_side) begin
          ring_rst_n = 1'b0;
          #(60.0);
          ring_rst_n = 1'b1;
        end else begin
          rst_n = 1'b0;
          #((iteration % 2 == 0 ? 3 : 17) * clk_period);
          rst_n = 1'b1;
        end
      end
    join
    ring_in_valid = 1'b0;
    repeat (3) @(posedge ring_clk);
    #1;
    if (ring_epoch != epoch) ring_received.delete();
    repeat (4) @(negedge clk);

    if (!lost && !(status inside {STATUS_DONE, STATUS_CORE_RESET, STATUS_LATE, STATUS_BUSY}))
      fail($sformatf("handshake %s %s step %0d: status %02h", ring_side ? "ring" : "core",
                     is_read ? "read" : "write", step, status));

    if (is_read) begin
      if (!lost && status == STATUS_DONE && read_data !== old_value)
        fail($sformatf("handshake %s read step %0d: %04h read as %08h, holds %08h",
                       ring_side ? "ring" : "core", step, address, read_data, old_value));
    end else begin
      read_word(address, readback);
      if (!lost && status == STATUS_DONE && readback !== new_value)
        fail($sformatf("handshake %s write step %0d: done, but %04h reads %08h, written %08h",
                       ring_side ? "ring" : "core", step, address, readback, new_value));
      else if (!lost && status == STATUS_BUSY && readback !== old_value)
        fail($sformatf("handshake %s write step %0d: busy, but %04h reads %08h, held %08h",
                       ring_side ? "ring" : "core", step, address, readback, old_value));
      else if (readback !== old_value && readback !== new_value)
        fail($sformatf("handshake %s write step %0d: %04h reads %08h, neither %08h nor %08h",
                       ring_side ? "ring" : "core", step, address, readback, old_value, new_value));
      if (to_threshold) threshold_known = readback;
      else tree_known[1 + iteration % 63] = readback;
    end

    read_word(ADDRESS_TREE, readback);
    if (readback !== WORD_ZERO)
      fail($sformatf("handshake %s %s step %0d: tree word 0 changed to %08h", ring_side ? "ring" : "core",
                     is_read ? "read" : "write", step, readback));
  endtask

  task automatic handshake_sweeps(input logic [31:0] selection);
    int iteration;
    iteration = 0;
    write_word(ADDRESS_TREE, WORD_ZERO);
    for (int word = 1; word < 64; word++) begin
      tree_known[word] = 32'h7000_0000 + 32'(word * 32'h0101);
      write_word(ADDRESS_TREE + 16'(word), tree_known[word]);
    end
    threshold_known = 32'h0011_0022;
    write_word(ADDRESS_THRESHOLD, threshold_known);

    for (int side = 0; side < 2; side++) begin
      if (!selection[side]) continue;
      write_word(ADDRESS_THRESHOLD, threshold_known);
      for (int is_read = 0; is_read < 2; is_read++) begin
        for (int step = 0; step < (is_read ? 47 : 49); step++) begin
          handshake_iteration(side == 1, is_read == 1, step, iteration);
          iteration++;
        end
      end
    end
    $display("BENCH INFO: %0d reset offsets swept", iteration);
  endtask

  // Core clock stopped during a write: the answer is late, and the next access finds the block busy
  task automatic stopped_clock();
    logic [7:0] status;
    logic [31:0] read_data;
    logic [31:0] value;
    bit lost;

    write_word(ADDRESS_TREE + 16'd70, 32'h1111_0070);
    write_word(ADDRESS_TREE + 16'd71, 32'h1111_0071);
    fork
      ring_access(HEADER_WRITE, ADDRESS_TREE + 16'd70, 32'h2222_0070, status, read_data, lost);
      begin
        repeat (4) @(negedge ring_clk);
        clock_stopped = 1'b1;
      end
    join
    if (lost || status != STATUS_LATE) fail($sformatf("write with the core clock stopped: status %02h", status));

    ring_access(HEADER_WRITE, ADDRESS_TREE + 16'd71, 32'h2222_0071, status, read_data, lost);
    if (lost || status != STATUS_BUSY) fail($sformatf("write after a late answer: status %02h", status));
    ring_access(HEADER_READ, ADDRESS_TREE + 16'd71, 32'h0, status, read_data, lost);
    if (lost || status != STATUS_BUSY) fail($sformatf("read after a late answer: status %02h", status));

    clock_stopped = 1'b0;
    repeat (20) @(negedge ring_clk);
    read_word(ADDRESS_TREE + 16'd70, value);
    if (value !== 32'h1111_0070 && value !== 32'h2222_0070)
      fail($sformatf("late write left %08h", value));
    read_word(ADDRESS_TREE + 16'd71, value);
    if (value !== 32'h1111_0071) fail($sformatf("write refused as busy was made: %08h", value));
    read_word(ADDRESS_TREE, value);
    if (value !== WORD_ZERO) fail($sformatf("tree word 0 changed to %08h", value));

    // Clock stopped with the acknowledge up, then a ring reset: the ring side must wait it out
    write_word(ADDRESS_TREE + 16'd72, 32'h1111_0072);
    fork
      ring_access(HEADER_WRITE, ADDRESS_TREE + 16'd72, 32'h2222_0072, status, read_data, lost);
      begin
        repeat (11) @(negedge ring_clk);
        clock_stopped = 1'b1;
      end
    join
    if (lost || !(status inside {STATUS_DONE, STATUS_LATE}))
      fail($sformatf("write as the core clock stops: status %02h", status));
    $display("BENCH INFO: write as the core clock stops: status %02h", status);
    ring_access(HEADER_WRITE, ADDRESS_TREE + 16'd71, 32'h3333_0071, status, read_data, lost);
    if (lost || status != STATUS_BUSY) fail($sformatf("write before the handshake ends: status %02h", status));

    @(negedge ring_clk);
    #5;
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    #5;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    #1;
    ring_received.delete();
    ring_access(HEADER_READ, ADDRESS_TREE + 16'd71, 32'h0, status, read_data, lost);
    if (lost || !(status inside {STATUS_LATE, STATUS_BUSY}))
      fail($sformatf("read after a ring reset with the core clock stopped: status %02h", status));
    $display("BENCH INFO: read after a ring reset with the core clock stopped: status %02h", status);

    clock_stopped = 1'b0;
    repeat (20) @(negedge ring_clk);
    read_word(ADDRESS_TREE + 16'd72, value);
    if (value !== 32'h1111_0072 && value !== 32'h2222_0072)
      fail($sformatf("write as the core clock stopped left %08h", value));
    read_word(ADDRESS_TREE + 16'd71, value);
    if (value !== 32'h1111_0071) fail($sformatf("write refused as busy was made: %08h", value));
    read_word(ADDRESS_TREE, value);
    if (value !== WORD_ZERO) fail($sformatf("tree word 0 changed to %08h", value));
  endtask

  // Whole tree image, known to the bench
  logic [31:0] tree_image [1024];

  task automatic write_word_retry(input logic [15:0] address, input logic [31:0] value);
    logic [7:0] status;
    logic [31:0] read_data;
    bit lost;
    for (int attempt = 0; attempt < 12; attempt++) begin
      ring_access(HEADER_WRITE, address, value, status, read_data, lost);
      if (!lost && status == STATUS_DONE) return;
      if (!lost && status != STATUS_BUSY && status != STATUS_CORE_RESET && status != STATUS_LATE) begin
        fail($sformatf("write %04h: status %02h", address, status));
        return;
      end
      repeat (8) @(negedge ring_clk);
    end
    fail($sformatf("write %04h never completed", address));
  endtask

  task automatic load_image();
    for (int word = 0; word < 1024; word++) begin
      tree_image[word] = 32'(word) * 32'h0101_0101 ^ 32'h5A3C_0000;
      write_word(ADDRESS_TREE + 16'(word), tree_image[word]);
    end
  endtask

  task automatic check_image();
    logic [31:0] value;
    int wrong;
    wrong = 0;
    for (int word = 0; word < 1024; word++) begin
      read_word(ADDRESS_TREE + 16'(word), value);
      if (value !== tree_image[word]) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("tree word %0d reads %08h, holds %08h", word, value, tree_image[word]));
      end
    end
    $display("BENCH INFO: tree image read back, %0d words wrong", wrong);
  endtask

  // Core reset at several phases of a clk cycle around a ring write of tree 3, offset 5
  // (bank 1, word 69): that word may take the new value or keep the old, and no other changes
  task automatic reset_phases();
    localparam int WORD = 3 * 64 + 5;
    real phases [8] = '{0.04, 0.2, 0.36, 0.5, 0.64, 0.8, 0.96, 0.996};
    int iteration;
    iteration = 0;
    for (int delay = 0; delay < 8; delay++) begin
      foreach (phases[p]) begin
        packet_t reply;
        logic [31:0] new_value;
        logic [31:0] value;
        logic [7:0] status;
        bit aborted;
        bit lost;
        int epoch;
        new_value = {8'(iteration), 8'hE1, ~8'(iteration), 8'h1E};
        epoch = ring_epoch;
        status = 8'hFF;
        lost = 1'b0;
        fork
          begin
            ring_send(make_packet(HEADER_WRITE, ADDRESS_TREE + 16'(WORD), new_value), aborted);
            if (aborted) lost = 1'b1;
            else ring_receive(epoch, reply, lost);
            status = packet_status(reply);
          end
          begin
            repeat (REQUEST_BYTE_WRITE + 1) @(negedge ring_clk);
            @(posedge ring_clk);
            repeat (delay + 1) @(posedge clk);
            #(phases[p] * clk_period);
            rst_n = 1'b0;
            repeat (6) @(posedge clk);
            #(0.3 * clk_period);
            rst_n = 1'b1;
          end
        join
        repeat (3) @(posedge ring_clk);
        #1;
        ring_received.delete();
        if (!lost && !(status inside {STATUS_DONE, STATUS_CORE_RESET, STATUS_LATE, STATUS_BUSY}))
          fail($sformatf("core reset %0d cycles after the request, phase %.3f: status %02h", delay, phases[p],
                         status));
        read_word(ADDRESS_TREE + 16'(WORD), value);
        if (value !== tree_image[WORD] && value !== new_value)
          fail($sformatf("core reset %0d cycles after the request, phase %.3f: word %0d reads %08h, neither %08h nor %08h",
                         delay, phases[p], WORD, value, tree_image[WORD], new_value));
        tree_image[WORD] = value;
        iteration++;
      end
    end
    $display("BENCH INFO: %0d core reset phases swept", iteration);
  endtask

  // Ring reset at each byte of a write packet that goes on arriving from upstream: the cut
  // packet is made once as sent or not at all, nothing is decoded from its remaining bytes,
  // and the next packet is decoded
  task automatic ring_cuts();
    logic [31:0] value;
    logic [31:0] threshold;
    packet_t returned;
    packet_t second;
    packet_t second_returned;
    bit aborted;
    for (int position = 0; position < PACKET_BYTES; position++) begin
      packet_t packet;
      int cut_word;
      int next_word;
      logic [31:0] new_value;
      cut_word = 300 + position;
      next_word = 400 + position;
      new_value = ~tree_image[cut_word];
      packet = make_packet(HEADER_WRITE, ADDRESS_TREE + 16'(cut_word), new_value);

      // Misaligned, the gap bytes read as writes to tree word 64
      for (int i = BYTE_GAP; i < BYTE_READ_DATA; i++) packet[8 * i +: 8] = i % 2 == 1 ? HEADER_WRITE : 8'h80;

      fork
        ring_send_bytes(packet, PACKET_BYTES, 1'b1, aborted);
        begin
          repeat (position + 1) @(negedge ring_clk);
          #5;
          ring_rst_n = 1'b0;
          @(negedge ring_clk);
          #5;
          ring_rst_n = 1'b1;
        end
      join
      repeat (3) @(posedge ring_clk);
      #1;
      ring_received.delete();

      write_word_retry(ADDRESS_TREE + 16'(next_word), ~tree_image[next_word]);
      tree_image[next_word] = ~tree_image[next_word];
      read_word(ADDRESS_TREE + 16'(next_word), value);
      if (value !== tree_image[next_word])
        fail($sformatf("ring reset at byte %0d: the next packet wrote %08h, sent %08h", position, value,
                       tree_image[next_word]));
      read_word(ADDRESS_TREE + 16'(cut_word), value);
      if (value !== tree_image[cut_word] && !(position > REQUEST_BYTE_WRITE && value === new_value))
        fail($sformatf("ring reset at byte %0d: word %0d reads %08h, held %08h", position, cut_word, value,
                       tree_image[cut_word]));
      tree_image[cut_word] = value;
    end
    $display("BENCH INFO: ring reset at each of %0d packet bytes", PACKET_BYTES);

    // Short runs: one that ends before the request byte makes no access, and one that ends
    // later has made it as sent
    threshold = 32'h0055_0033;
    write_word(ADDRESS_THRESHOLD, threshold);
    ring_run(make_packet(HEADER_WRITE, ADDRESS_THRESHOLD, 32'h0122_0044), REQUEST_BYTE_WRITE, returned);
    ring_run(make_packet(HEADER_WRITE, ADDRESS_TREE + 16'd500, ~tree_image[500]), REQUEST_BYTE_WRITE + 1,
             returned);
    tree_image[500] = ~tree_image[500];
    ring_run(make_packet(HEADER_WRITE, ADDRESS_TREE + 16'd501, ~tree_image[501]), PACKET_BYTES - 1, returned);
    tree_image[501] = ~tree_image[501];
    read_word(ADDRESS_THRESHOLD, value);
    if (value !== threshold)
      fail($sformatf("run of %0d bytes wrote THRESHOLD: %08h", REQUEST_BYTE_WRITE, value));
    for (int word = 500; word < 502; word++) begin
      read_word(ADDRESS_TREE + 16'(word), value);
      if (value !== tree_image[word])
        fail($sformatf("short run to tree word %0d: reads %08h, sent %08h", word, value, tree_image[word]));
    end

    // A short read still carries its read data
    ring_run(make_packet(HEADER_READ, ADDRESS_THRESHOLD, 32'h0), PACKET_BYTES - 1, returned);
    if (packet_read_data(returned) !== threshold)
      fail($sformatf("run of %0d bytes read THRESHOLD as %08h, holds %08h", PACKET_BYTES - 1,
                     packet_read_data(returned), threshold));

    // Two packets with no idle cycle between them: the first is served and the second passes
    // unchanged, its header included
    second = make_packet(HEADER_WRITE, ADDRESS_TREE + 16'd502, ~tree_image[502]);
    ring_run_pair(make_packet(HEADER_WRITE, ADDRESS_THRESHOLD, 32'h0101_00A0), second, returned,
                  second_returned);
    if (packet_status(returned) !== STATUS_DONE)
      fail($sformatf("first of two packets without a gap: status %02h", packet_status(returned)));
    if (second_returned !== second) fail("second of two packets without a gap came back changed");
    threshold = 32'h0101_00A0;
    read_word(ADDRESS_THRESHOLD, value);
    if (value !== threshold)
      fail($sformatf("first of two packets without a gap: THRESHOLD reads %08h, written %08h", value,
                     threshold));
  endtask

  // Program interpreter
  task automatic run_program();
    int position;
    bit running;
    position = 2;
    running = 1'b1;
    while (running) begin
      logic [127:0] word;
      logic [7:0] code;
      logic [23:0] a;
      logic [31:0] b;
      logic [31:0] c;
      logic [31:0] d;
      bit next_is_ring;
      ring_check_t check;
      word = program_words[position];
      code = word[127:120];
      a = word[119:96];
      b = word[95:64];
      c = word[63:32];
      d = word[31:0];
      next_is_ring = program_words[position + 1][127:120] inside {OP_WRITE, OP_READ, OP_PACKET};
      position++;
      if (code != OP_WRITE && code != OP_READ && code != OP_PACKET) collect_replies(1'b1);

      case (code)
        OP_END: running = 1'b0;

        OP_BEATS_RUN: beat_limit = int'(a);

        OP_BEATS_WAIT: begin
          beat_limit = int'(a);
          wait_beats(int'(a), 200000);
        end

        OP_DESC_WAIT: wait_descriptors(int'(a), 20000);

        OP_RESULTS_WAIT: wait_results(int'(a), int'(b));

        OP_CYCLES: repeat (int'(a)) @(negedge clk);

        OP_WRITE, OP_READ: begin
          check = '0;
          check.header = code == OP_WRITE ? HEADER_WRITE : HEADER_READ;
          check.address = a[15:0];
          check.flags = a[23:16];
          check.data = b;
          check.accepted = c[7:0];
          check.mask = d;
          issue(check, code == OP_WRITE ? b : 32'h0, next_is_ring);
        end

        OP_PACKET: begin
          check = '0;
          check.raw = 1'b1;
          check.header = a[7:0];
          check.expected_header = a[15:8];
          check.address = b[15:0];
          check.expected_status = d[7:0];
          issue(check, c, next_is_ring);
        end

        OP_RES_READY: res_mode = int'(a);

        OP_MARK: mark = int'(a);

        OP_CORE_RESET: core_reset(int'(a), int'(b), int'(c), int'(d));

        OP_RING_RESET: ring_reset(int'(a), int'(b), c[23:16], c[15:0], d);

        OP_IDLE_WAIT: begin
          logic [31:0] value;
          int start;
          start = int'(cycle);
          value = '0;
          while (!value[0] && int'(cycle) - start < int'(a)) read_word(ADDRESS_STATUS, value);
          if (!value[0]) fail("STATUS never showed idle");
        end

        OP_QUEUE_FULL: begin
          repeat (600) @(negedge clk);
          if (descriptors_done < int'(a) || descriptors_done > int'(b))
            fail($sformatf("%0d descriptors taken before the queue filled, expected %0d to %0d",
                           descriptors_done, a, b));
          if (!(desc_valid && !desc_ready)) fail("desc_ready high with the queue full");
        end

        OP_HOLD_CHECK: begin
          int held;
          int first_low;
          int first_high;
          int second_low;
          int second_high;
          string window;
          first_low = int'(c[15:0]);
          first_high = int'(c[31:16]);
          second_low = int'(d[15:0]);
          second_high = int'(d[31:16]);
          wait_beats(int'(b) + 1, second_high + 200);
          held = int'(beat_fire_cycle[int'(b)]) - int'(descriptor_fire_cycle[int'(a)]);
          window = $sformatf("%0d to %0d or %0d to %0d", first_low, first_high, second_low, second_high);
          if (!(held >= first_low && held <= first_high)
              && !(held >= second_low && held <= second_high))
            fail($sformatf("line start %0d taken %0d cycles after descriptor %0d, expected %s", b, held, a,
                           window));
          $display("BENCH INFO: line start %0d taken %0d cycles after descriptor %0d", b, held, a);
        end

        OP_INTERVAL: begin
          int worst;
          worst = 0;
          for (int k = int'(a) + 1; k <= int'(b); k++)
            if (int'(result_fire_cycle[k] - result_fire_cycle[k - 1]) > worst)
              worst = int'(result_fire_cycle[k] - result_fire_cycle[k - 1]);
          $display("BENCH INFO: results %0d to %0d in %0d cycles", a, b,
                   result_fire_cycle[int'(b)] - result_fire_cycle[int'(a)]);
          $display("FIGURE blob_interval_cycles %0d", worst);
        end

        OP_DROPS: begin
          logic [31:0] stale;
          logic [31:0] unresolved;
          read_word(ADDRESS_DROP_STALE, stale);
          read_word(ADDRESS_DROP_UNRESOLVED, unresolved);
          if (stale != b || unresolved != c)
            fail($sformatf("drops %0d stale and %0d unresolved, expected %0d and %0d", stale, unresolved,
                           b, c));
          $display("FIGURE blobs_dropped %0d", stale + unresolved);
        end

        OP_LATENCY: begin
          if (latency_probes == 0) fail("no latency measured");
          $display("BENCH INFO: %0d blobs timed", latency_probes);
          $display("FIGURE latency_cycles %0d", worst_latency);
        end

        OP_HANDSHAKE: begin
          if (a[1:0] != 2'b00) handshake_sweeps(32'(a));
          if (a[2]) stopped_clock();
          if (a[4:3] != 2'b00) begin
            load_image();
            if (a[3]) reset_phases();
            if (a[4]) ring_cuts();
            check_image();
          end
        end

        OP_EXPECT_TAG: expect_tag(a[11:0], {b, c});

        OP_OFFER: begin
          offer_beat = int'(a);
          offer_descriptor = int'(b);
          offer_delay = int'(c);
        end

        OP_TEST_MODE: begin
          @(negedge clk);
          test_mode = a[0];
        end

        default: begin
          fail($sformatf("unknown operation %02h at %0d", code, position - 1));
          running = 1'b0;
        end
      endcase
    end
  endtask

  // Bank stop at the core reset. A line of slot j (bank j) is cut by a core reset, with the
  // beats taken at edges 1 to 4 of the reset sequence all 0xFF over zeros. After the reset a
  // one-beat line in the same slot leaves those words stale, and a blob over them reads them
  // back. Four trees count the pixels above zero in steps of four, so the result shows how
  // many of the four beats reached the bank. Every bank is deselected at edge 3, so that number
  // must be the same for all eight banks, and the beat taken at edge 4 never lands.
  localparam int STOP_SOURCE_ZERO = 62;
  localparam int STOP_SOURCE_ONES = 63;
  localparam int STOP_COLUMN = 4;

  task automatic stream_lines(input int source, input int beats, input int repeats, input bit sof, input bit eol);
    line_records[record_count] = {16'(repeats), 16'(beats), 16'h0000, 5'b0, 1'b0, eol, sof, 8'(source)};
    record_count++;
    beat_total += beats * repeats;
  endtask

  task automatic stop_pulse(input int cycles);
    @(negedge clk);
    #2;
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    #2;
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
  endtask

  function automatic logic [63:0] stop_expected(input int landed, input logic [11:0] tag);
    logic [11:0] below;
    logic [11:0] above;
    below = 12'(4 - landed);
    above = 12'(landed);
    return {12'd0, 12'd0, above, below, 1'b0, below == above, above > below ? 2'd1 : 2'd0, tag};
  endfunction

  task automatic bank_stop_sweep();
    int first_landed;
    int cut_beat;
    int waited;
    logic [63:0] word;
    logic [11:0] tag;
    int landed;

    if (beats_done != beat_total || descriptors_done != descriptor_count) begin
      fail("bank stop sweep: the program left beats or descriptors unsent");
      return;
    end
    random_gaps = 1'b0;
    offer_beat = -1;
    res_mode = 0;
    beat_limit = beat_total;
    for (int word_index = 0; word_index < 128; word_index++) begin
      line_library[STOP_SOURCE_ZERO * 128 + word_index] = 32'h0000_0000;
      line_library[STOP_SOURCE_ONES * 128 + word_index] = 32'hFFFF_FFFF;
    end
    first_landed = -1;

    for (int bank = 0; bank < 8; bank++) begin
      stop_pulse(8);

      // Trees 0 to 3 split the area at 2, 6, 10 and 14; the others add nothing
      if (bank == 0) begin
        for (int tree = 0; tree < 16; tree++) begin
          if (tree < 4) begin
            write_word_retry(ADDRESS_TREE + 16'(tree * 64), {1'b0, 5'd4, 16'(4 * tree + 2), 4'd0, 6'd1});
            write_word_retry(ADDRESS_TREE + 16'(tree * 64 + 1), {1'b1, 21'd0, 2'd0, 8'd1});
            write_word_retry(ADDRESS_TREE + 16'(tree * 64 + 2), {1'b1, 21'd0, 2'd1, 8'd1});
          end else begin
            write_word_retry(ADDRESS_TREE + 16'(tree * 64), {1'b1, 21'd0, 2'd3, 8'd0});
          end
        end
      end

      // Slot j holds zeros, then 31 short lines bring the writer back to it
      if (bank > 0) stream_lines(STOP_SOURCE_ZERO, 1, bank, 1'b0, 1'b1);
      stream_lines(STOP_SOURCE_ZERO, 8, 1, 1'b0, 1'b1);
      stream_lines(STOP_SOURCE_ZERO, 1, 31, 1'b0, 1'b1);
      stream_lines(STOP_SOURCE_ZERO, 4, 1, 1'b0, 1'b0);
      cut_beat = beat_total;
      stream_lines(STOP_SOURCE_ONES, 4, 1, 1'b0, 1'b0);
      beat_limit = beat_total;

      // rst_n falls as the first 0xFF beat is offered, so edge 1 takes it
      wait_beats(cut_beat, 2000);
      #2;
      rst_n = 1'b0;
      repeat (12) @(negedge clk);
      if (beats_done != cut_beat + 4)
        fail($sformatf("bank stop %0d: %0d of the four beats offered as rst_n fell taken", bank,
                       beats_done - cut_beat));
      #2;
      rst_n = 1'b1;

      // A new frame, a one-beat line in slot j and a blob over the stale words
      tag = 12'hE00 + 12'(bank);
      stream_lines(STOP_SOURCE_ZERO, 1, 1, 1'b1, 1'b1);
      if (bank > 0) stream_lines(STOP_SOURCE_ZERO, 1, bank, 1'b0, 1'b1);
      descriptor_records[descriptor_count] = {7'd0, 1'b0, 8'd0, 24'hFF_FFFF, 24'(beat_total),
                                              tag, 13'(bank), 7'(STOP_COLUMN)};
      descriptor_count++;
      stream_lines(STOP_SOURCE_ZERO, 2 * STOP_COLUMN, 15, 1'b0, 1'b1);
      beat_limit = beat_total;
      repeat (6) @(negedge clk);
      write_word_retry(ADDRESS_CONTROL, 32'h1);

      waited = 0;
      while (res_valid !== 1'b1 && waited < 5000) begin
        @(negedge clk);
        waited++;
      end
      if (res_valid !== 1'b1) begin
        fail($sformatf("bank stop %0d: no result", bank));
        continue;
      end
      word = res_data;
      landed = int'(word[39:28]);
      $display("BENCH INFO: bank stop %0d: %0d of the beats taken at edges 1 to 4 reached the bank", bank, landed);
      if (landed > 3 || word !== stop_expected(landed, tag))
        fail($sformatf("bank stop %0d: result %016h, no count of 0 to 3 words landed gives it", bank, word));
      else if (first_landed < 0)
        first_landed = landed;
      else if (landed != first_landed)
        fail($sformatf("bank stop %0d: %0d words of the cut line landed, %0d in bank 0", bank, landed,
                       first_landed));
    end

    // The held result goes with a last reset
    stop_pulse(8);
    res_mode = 1;
  endtask

  // Clock gates in test mode. With scan_en high every gate passes clk, so each register behind
  // a gate takes its D input at every edge. Without stitched chains the queue slots then load
  // the descriptor at the port, and THRESHOLD and the scales the data of the last ring write,
  // so all of them must come out changed. This needs a netlist without scan chains, where
  // scan_en has no other effect, and the trees and zero line of the bank stop sweep.
  localparam logic [11:0] GATE_TAG = 12'hABC;

  task automatic clock_gate_bypass();
    logic [15:0] address [5];
    logic [31:0] written [5];
    logic [31:0] value;
    logic [31:0] last_data;
    int start;
    int first_beat;
    logic [63:0] held_result;

    write_word_retry(ADDRESS_CONTROL, 32'h0);
    start = int'(cycle);
    value = '0;
    while (value[1:0] != 2'b11 && int'(cycle) - start < 20000) read_word(ADDRESS_STATUS, value);
    if (value[1:0] != 2'b11 || value[5]) begin
      fail($sformatf("clock gate run: STATUS %08h, not idle with queue and results empty", value));
      return;
    end

    // Sixteen blobs fill the queue while the block is disabled
    queue_may_fill = 1'b1;
    first_beat = beat_total;
    stream_lines(STOP_SOURCE_ZERO, 8, 1, 1'b1, 1'b1);
    stream_lines(STOP_SOURCE_ZERO, 8, 20, 1'b0, 1'b1);
    for (int blob = 0; blob < 16; blob++) begin
      descriptor_records[descriptor_count] = {7'd0, 1'b0, 8'd0, 24'hFF_FFFF, 24'(first_beat + 40),
                                              12'hD00 + 12'(blob), 13'(blob % 5), 7'd0};
      descriptor_count++;
    end
    beat_limit = beat_total;
    wait_beats(beat_total, 5000);
    wait_descriptors(descriptor_count, 100);
    repeat (8) @(negedge clk);
    read_word(ADDRESS_STATUS, value);
    if (value[2:0] != 3'b101) fail($sformatf("clock gate run: STATUS %08h with the queue full", value));

    address[0] = ADDRESS_THRESHOLD;
    written[0] = 32'h0011_0022;
    for (int k = 0; k < 4; k++) begin
      address[k + 1] = ADDRESS_SCALE + 16'(k);
      written[k + 1] = 32'h1111_1111 * 32'(k + 1);
    end
    foreach (address[i]) write_word(address[i], written[i]);

    // The last write leaves data that differs from every register in its implemented bits
    last_data = 32'h5A5A_5A5A;
    write_word(ADDRESS_CONTROL, last_data);
    foreach (address[i]) begin
      read_word(address[i], value);
      if (value !== written[i]) fail($sformatf("register %04h reads %08h before scan_en, written %08h",
                                               address[i], value, written[i]));
    end

    // An idle descriptor at the port names line 2, column 0. The result register still holds the
    // last result of the bank stop sweep, and the engine's result word differs from it.
    @(negedge clk);
    held_result = res_data;
    desc_data = {GATE_TAG, 13'd2, 7'd0};
    test_mode = 1'b1;
    @(negedge clk);
    scan_en = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b0;
    @(negedge clk);
    test_mode = 1'b0;

    foreach (address[i]) begin
      read_word(address[i], value);
      if (value === written[i])
        fail($sformatf("register %04h kept %08h through four clk edges with scan_en high", address[i], value));
      $display("BENCH INFO: register %04h reads %08h after scan_en, %08h before", address[i], value, written[i]);
    end
    if (res_valid !== 1'b0 || res_data === held_result)
      fail($sformatf("res_data kept %016h through four clk edges with scan_en high", res_data));

    // Every queued blob now carries the port's descriptor, and its patch is all zero
    for (int blob = 0; blob < 16; blob++) begin
      result_records[result_count] = {32'd0, stop_expected(0, GATE_TAG)};
      result_count++;
    end
    write_word(ADDRESS_CONTROL, 32'h1);
    wait_results(result_count, 5000);
    queue_may_fill = 1'b0;
  endtask

  // Watchdog
  int watchdog_cycles = 2000000;

  initial begin : watchdog
    wait (cycle > 0);
    while (int'(cycle) < watchdog_cycles) @(posedge clk);
    $display("BENCH FAIL: watchdog after %0d cycles (test %s)", watchdog_cycles, test_name);
    $finish;
  end

  // Run
  initial begin : control
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    random_state = random_state ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;

    $readmemh("tests/cases/line_library.hex", line_library);
    $readmemh({"tests/cases/", test_name, "_program.hex"}, program_words);
    $readmemh({"tests/cases/", test_name, "_lines.hex"}, line_records);
    $readmemh({"tests/cases/", test_name, "_descriptors.hex"}, descriptor_records);
    $readmemh({"tests/cases/", test_name, "_results.hex"}, result_records);

    if (program_words[0][127:120] !== OP_SIZES || program_words[1][127:120] !== OP_WATCHDOG) begin
      $display("BENCH FAIL: no program for test %s", test_name);
      $finish;
    end
    record_count = int'(program_words[0][119:96]);
    descriptor_count = int'(program_words[0][95:64]);
    result_count = int'(program_words[0][63:32]);
    program_flags = program_words[0][31:0];
    random_gaps = program_flags[0];
    queue_may_fill = program_flags[1];
    watchdog_cycles = int'(program_words[1][119:96]);
    beat_total = 0;
    for (int index = 0; index < record_count; index++)
      beat_total += int'(line_records[index][47:32]) * int'(line_records[index][63:48]);
    if (beat_total > MAX_BEATS) begin
      $display("BENCH FAIL: %0d beats exceed the bench's %0d", beat_total, MAX_BEATS);
      $finish;
    end

    // Both resets asserted by an edge, so that a netlist's flops see them
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge clk);
    #2;
    rst_n = 1'b1;
    @(negedge ring_clk);
    #3;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    run_program();
    if (test_name == "core_reset") begin
      bank_stop_sweep();
      if ($test$plusargs("clock_gates")) clock_gate_bypass();
    end

    // Nothing else may arrive
    repeat (300) @(negedge clk);
    wait_results(result_count, 1);
    if (beats_done != beat_total) fail($sformatf("%0d of %0d beats taken", beats_done, beat_total));
    if (descriptors_done != descriptor_count)
      fail($sformatf("%0d of %0d descriptors taken", descriptors_done, descriptor_count));
    $display("BENCH INFO: %s: %0d beats, %0d descriptors, %0d results, %0d dropped as allowed, %0d cycles",
             test_name, beats_done, descriptors_done, results_received, stale_skips + lost_skips, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
