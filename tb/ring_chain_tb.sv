`timescale 1ns / 1ps

// Four Curacao-DFC blocks on one configuration ring
module ring_chain_tb;

  localparam int BLOCKS = 4;
  localparam int MAX_CONFIG = 2048;
  localparam int MAX_COUNTERS = 64;

  // Ring packet layout
  localparam int PACKET_BYTES = 20;
  localparam int BYTE_ADDRESS = 1;
  localparam int BYTE_WRITE_DATA = 3;
  localparam int BYTE_GAP = 7;
  localparam int BYTE_READ_DATA = 15;
  localparam int BYTE_STATUS = 19;
  localparam int PACKET_IDLE = 1;
  localparam int REQUEST_BYTE_READ = 3;
  localparam int REQUEST_BYTE_WRITE = 7;
  localparam int MAX_RUN = 48;

  localparam logic [7:0] HEADER_WRITE = 8'h40;
  localparam logic [7:0] HEADER_READ = 8'h80;
  localparam logic [7:0] STATUS_DONE = 8'h00;
  localparam logic [7:0] STATUS_UNSERVED = 8'hFF;

  // Register addresses
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_THRESHOLD = 16'h0002;
  localparam logic [15:0] ADDRESS_RESULTS_OUT = 16'h0011;
  localparam logic [15:0] ADDRESS_TREE = 16'h8000;

  // Configuration records
  localparam logic [7:0] RECORD_WRITE = 8'h01;
  localparam logic [7:0] RECORD_READ = 8'h02;

  typedef logic [8 * PACKET_BYTES - 1:0] packet_t;

  typedef struct packed {
    logic [7:0] link;
    logic [31:0] length;
    logic [8 * MAX_RUN - 1:0] data;
  } run_t;

  function automatic logic [7:0] run_byte(input run_t run, input int index);
    return run.data[8 * index +: 8];
  endfunction

  // Clocks
  real clk_period = 12.5;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #7.3;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // Blocks, chained from the host's output back to its input
  logic rst_n = 1'b1;
  logic [BLOCKS - 1:0] ring_rst_n = '1;
  logic [BLOCKS:0] link_valid;
  logic [7:0] link_data [BLOCKS + 1];
  logic host_valid = 1'b0;
  logic [7:0] host_data = '0;
  bit stream_start = 0;
  bit [BLOCKS - 1:0] stream_done;
  int lane_errors [BLOCKS];

  assign link_valid[0] = host_valid;
  assign link_data[0] = host_data;

  for (genvar block = 0; block < BLOCKS; block++) begin : lanes
    ring_chain_lane #(.BLOCK(block)) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n[block]),
      .ring_in_valid(link_valid[block]),
      .ring_in_data(link_data[block]),
      .ring_out_valid(link_valid[block + 1]),
      .ring_out_data(link_data[block + 1]),
      .stream_start(stream_start),
      .stream_done(stream_done[block]),
      .errors(lane_errors[block])
    );
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (%0t)", message, $time);
  endtask

  // Runs of valid bytes on every link, as the next block or the host takes them. Link n
  // leaves block n - 1, and link 4 returns to the host. One queue holds the runs of all links,
  // since the simulator mishandles an array of queues.
  run_t current_run [BLOCKS + 1];
  run_t finished_runs [$];

  always @(posedge ring_clk) begin
    for (int link = 1; link <= BLOCKS; link++) begin
      if (link_valid[link] === 1'b1) begin
        if (current_run[link].length < MAX_RUN) current_run[link].data[8 * current_run[link].length +: 8] = link_data[link];
        current_run[link].length++;
      end else if (current_run[link].length > 0) begin
        current_run[link].link = 8'(link);
        finished_runs.push_back(current_run[link]);
        current_run[link] = '0;
      end
    end
  end

  function automatic int run_count(input int link);
    int count;
    count = 0;
    foreach (finished_runs[k]) if (int'(finished_runs[k].link) == link) count++;
    return count;
  endfunction

  function automatic run_t first_run(input int link);
    foreach (finished_runs[k]) if (int'(finished_runs[k].link) == link) return finished_runs[k];
    return '0;
  endfunction

  task automatic clear_runs();
    finished_runs.delete();
  endtask

  // Host side of the ring
  function automatic packet_t make_packet(input logic [7:0] header, input logic [15:0] address,
                                          input logic [31:0] data);
    packet_t packet;
    packet[7:0] = header;
    packet[8 * BYTE_ADDRESS +: 16] = {address[7:0], address[15:8]};
    for (int i = 0; i < 4; i++) packet[8 * (BYTE_WRITE_DATA + i) +: 8] = data[31 - 8 * i -: 8];
    for (int i = BYTE_GAP; i < BYTE_READ_DATA; i++) packet[8 * i +: 8] = 8'(8'h13 * i + 8'h07);
    packet[8 * BYTE_READ_DATA +: 32] = 32'hA55A_C33C;
    packet[8 * BYTE_STATUS +: 8] = STATUS_UNSERVED;
    return packet;
  endfunction

  task automatic send_packet(input packet_t packet);
    for (int i = 0; i < PACKET_BYTES; i++) begin
      @(negedge ring_clk);
      host_valid = 1'b1;
      host_data = packet[8 * i +: 8];
    end
    repeat (PACKET_IDLE) begin
      @(negedge ring_clk);
      host_valid = 1'b0;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // What a packet to block n should look like after the whole ring: the header's hop count
  // down by four, the read data and status of the target, every other byte as sent. Only
  // the bytes of a run of the given length are compared.
  task automatic check_run(input string what, input packet_t sent, input run_t run, input int length,
                           input bit is_read, input logic [31:0] read_data);
    logic [7:0] expected;
    if (int'(run.length) != length) begin
      fail($sformatf("%s: came back as a run of %0d bytes, expected %0d", what, run.length, length));
      return;
    end
    for (int i = 0; i < length && i < PACKET_BYTES; i++) begin
      expected = sent[8 * i +: 8];
      if (i == 0) expected[3:0] = expected[3:0] - 4'(BLOCKS);
      if (is_read && i >= BYTE_READ_DATA && i < BYTE_STATUS)
        expected = read_data[31 - 8 * (i - BYTE_READ_DATA) -: 8];
      if (i == BYTE_STATUS) expected = STATUS_DONE;
      if (run_byte(run, i) !== expected)
        fail($sformatf("%s: byte %0d came back as %02h, expected %02h", what, i, run_byte(run, i), expected));
    end
  endtask

  // Packets sent back to back, checked in order once they are all back
  typedef struct packed {
    packet_t packet;
    logic is_read;
    logic [31:0] read_data;
  } pending_t;

  pending_t pending [$];
  string pending_what [$];

  task automatic queue_access(input int block, input bit is_read, input logic [15:0] address,
                              input logic [31:0] value, input string what);
    pending_t entry;
    entry.packet = make_packet((is_read ? HEADER_READ : HEADER_WRITE) | 8'(block), address,
                               is_read ? 32'h0 : value);
    entry.is_read = is_read;
    entry.read_data = value;
    send_packet(entry.packet);
    pending.push_back(entry);
    pending_what.push_back(what);
  endtask

  task automatic check_pending();
    run_t returned [$];
    idle(2 * BLOCKS + 4);
    foreach (finished_runs[k]) if (int'(finished_runs[k].link) == BLOCKS) returned.push_back(finished_runs[k]);
    if (returned.size() != pending.size())
      fail($sformatf("%0d packets sent, %0d runs came back", pending.size(), returned.size()));
    while (pending.size() > 0 && returned.size() > 0) begin
      pending_t entry;
      entry = pending.pop_front();
      check_run(pending_what.pop_front(), entry.packet, returned.pop_front(), PACKET_BYTES, entry.is_read,
                entry.read_data);
    end
    pending.delete();
    pending_what.delete();
    clear_runs();
  endtask

  task automatic write_word(input int block, input logic [15:0] address, input logic [31:0] value);
    queue_access(block, 1'b0, address, value, $sformatf("block %0d write %04h", block, address));
    check_pending();
  endtask

  task automatic read_check(input int block, input logic [15:0] address, input logic [31:0] value);
    queue_access(block, 1'b1, address, value, $sformatf("block %0d read %04h", block, address));
    check_pending();
  endtask

  // Configuration of all four blocks by hop count, read back before they are enabled
  logic [63:0] config_records [MAX_CONFIG];
  logic [63:0] counter_records [MAX_COUNTERS];
  logic [95:0] sizes [1 + BLOCKS];
  int config_count;
  int counter_count;

  task automatic play(input bit counters, input int count, input string phase);
    int writes;
    int reads;
    writes = 0;
    reads = 0;
    for (int index = 0; index < count; index++) begin
      logic [63:0] record;
      int block;
      string kind;
      record = counters ? counter_records[index] : config_records[index];
      kind = "write";
      if (record[63:56] == RECORD_READ) kind = "read";
      block = int'(record[55:48]);
      if (!(record[63:56] inside {RECORD_WRITE, RECORD_READ}) || block >= BLOCKS) begin
        fail($sformatf("%s record %0d unreadable: %016h", phase, index, record));
        break;
      end
      queue_access(block, record[63:56] == RECORD_READ, record[47:32], record[31:0],
                   $sformatf("%s %s %0d, block %0d %04h", phase, kind, index, block, record[47:32]));
      if (record[63:56] == RECORD_READ) reads++;
      else writes++;
      if (pending.size() >= 64) check_pending();
    end
    check_pending();
    $display("BENCH INFO: %s: %0d writes and %0d reads by hop count", phase, writes, reads);
  endtask

  // Expected tree and register contents, for the last read-back
  logic [31:0] known_value [BLOCKS][logic [15:0]];

  // Ring reset of block 1 after the block behind it has taken `length` bytes of a packet for
  // `block`. The host goes on sending the rest of the packet, which block 1 must drop.
  task automatic cut(input int block, input bit is_read, input logic [15:0] address, input logic [31:0] value,
                     input int length);
    packet_t packet;
    string what;
    bit made;
    logic [31:0] held;
    logic [31:0] expected;
    string kind;

    kind = "write";
    if (is_read) kind = "read";
    what = $sformatf("ring reset of block 1 at byte %0d of a %s of block %0d", length, kind, block);
    if (!known_value[block].exists(address)) begin
      fail($sformatf("%s: address %04h holds nothing known", what, address));
      return;
    end
    held = known_value[block][address];
    packet = make_packet((is_read ? HEADER_READ : HEADER_WRITE) | 8'(block), address, is_read ? 32'h0 : value);
    idle(4);
    clear_runs();

    fork
      send_packet(packet);
      begin
        // Block 1 has taken byte `length` and shows it, and block 2 has taken `length` bytes
        forever begin
          @(posedge ring_clk);
          #1;
          if (int'(current_run[1].length) == length + 1) break;
        end
        #9;
        ring_rst_n[1] = 1'b0;
        repeat (2) @(negedge ring_clk);
        #5;
        ring_rst_n[1] = 1'b1;
      end
    join
    idle(24);

    // Block 0 forwards the whole packet, block 1 only what left before the reset
    if (run_count(1) != 1 || int'(first_run(1).length) != PACKET_BYTES)
      fail($sformatf("%s: block 0 forwarded %0d runs, the first of %0d bytes", what, run_count(1),
                     first_run(1).length));
    for (int link = 2; link <= BLOCKS; link++) begin
      if (run_count(link) != (length > 0 ? 1 : 0) || int'(first_run(link).length) != length)
        fail($sformatf("%s: block %0d forwarded %0d runs, the first of %0d bytes, expected %0d run of %0d",
                       what, link - 1, run_count(link), first_run(link).length, length > 0, length));
    end

    // The access is made exactly as sent when the run reached the target's request byte
    made = length > (is_read ? REQUEST_BYTE_READ : REQUEST_BYTE_WRITE);
    if (length > 0 && run_count(BLOCKS) > 0)
      check_run(what, packet, first_run(BLOCKS), length, is_read, held);
    clear_runs();

    expected = made && !is_read ? value : held;
    if (!is_read) known_value[block][address] = expected;
    read_check(block, address, expected);
    kind = "not made";
    if (made) kind = "made";
    $display("BENCH INFO: %s: %0d bytes reached blocks 2 and 3, access %s", what, length, kind);
  endtask

  // Watchdog
  initial begin : watchdog
    #8_000_000;
    $display("BENCH FAIL: watchdog at %0t", $time);
    $finish;
  end

  initial begin : control
    int total;
    int waited;

    $readmemh("tests/cases/ring_chain_sizes.hex", sizes);
    $readmemh("tests/cases/ring_chain_config.hex", config_records);
    $readmemh("tests/cases/ring_chain_counters.hex", counter_records);
    config_count = int'(sizes[0][95:64]);
    counter_count = int'(sizes[0][63:32]);
    if (config_count == 0 || config_count > MAX_CONFIG || counter_count == 0 || counter_count > MAX_COUNTERS) begin
      $display("BENCH FAIL: no ring bench vectors (%0d and %0d records)", config_count, counter_count);
      $finish;
    end
    for (int index = 0; index < config_count; index++)
      if (config_records[index][63:56] == RECORD_READ)
        known_value[int'(config_records[index][55:48])][config_records[index][47:32]] = config_records[index][31:0];

    // Both resets asserted across edges
    #1;
    rst_n = 1'b0;
    ring_rst_n = '0;
    repeat (6) @(negedge clk);
    #2;
    rst_n = 1'b1;
    @(negedge ring_clk);
    #3;
    ring_rst_n = '1;
    idle(4);

    // Settings and trees for each block, read back, then the enables
    play(1'b0, config_count, "configuration");

    // Every block classifies its own lane
    stream_start = 1'b1;
    waited = 0;
    while (stream_done != '1 && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    if (stream_done != '1) fail($sformatf("streams not done after %0d cycles: %b", waited, stream_done));
    $display("BENCH INFO: every lane's results out %0d cycles after the streams started", waited);
    play(1'b1, counter_count, "counters");

    // Blocks disabled and idle, so that thresholds and tree words can be written
    for (int block = 0; block < BLOCKS; block++) write_word(block, ADDRESS_CONTROL, 32'h0);
    for (int block = 0; block < BLOCKS; block++) begin
      queue_access(block, 1'b1, ADDRESS_STATUS, 32'h0, $sformatf("block %0d STATUS", block));
      idle(2 * BLOCKS + 4);
      if (run_count(BLOCKS) != 1 || int'(first_run(BLOCKS).length) != PACKET_BYTES
          || run_byte(first_run(BLOCKS), BYTE_STATUS) !== STATUS_DONE
          || (run_byte(first_run(BLOCKS), BYTE_READ_DATA + 3) & 8'h01) !== 8'h01)
        fail($sformatf("block %0d not idle after its streams", block));
      pending.delete();
      pending_what.delete();
      clear_runs();
    end

    // Ring resets of block 1 in mid-packet, for the blocks behind it
    cut(3, 1'b0, ADDRESS_THRESHOLD, 32'h0133_0044, 5);
    cut(2, 1'b0, ADDRESS_TREE + 16'd1, 32'hC001_0001, REQUEST_BYTE_WRITE);
    cut(3, 1'b0, ADDRESS_TREE + 16'd64, 32'hC003_0040, REQUEST_BYTE_WRITE + 1);
    cut(2, 1'b0, ADDRESS_THRESHOLD, 32'h0021_0012, 12);
    cut(3, 1'b1, ADDRESS_THRESHOLD, 32'h0, REQUEST_BYTE_READ);
    cut(2, 1'b1, ADDRESS_TREE + 16'd64, 32'h0, 17);
    cut(3, 1'b0, ADDRESS_TREE + 16'd2, 32'hC003_0002, PACKET_BYTES - 1);
    cut(2, 1'b0, ADDRESS_TREE + 16'd3, 32'hC002_0003, 0);

    // Block 1's counters survive its ring resets, and every block decodes the next packets
    for (int block = 0; block < BLOCKS; block++) begin
      read_check(block, ADDRESS_RESULTS_OUT, counter_records[BLOCKS + block][31:0]);
      read_check(block, ADDRESS_CONTROL, 32'h0);
    end
    total = 0;
    for (int block = 0; block < BLOCKS; block++) begin
      logic [15:0] address;
      if (known_value[block].first(address)) begin
        do begin
          queue_access(block, 1'b1, address, known_value[block][address],
                       $sformatf("final read, block %0d %04h", block, address));
          total++;
          if (pending.size() >= 64) check_pending();
        end while (known_value[block].next(address));
      end
    end
    check_pending();
    $display("BENCH INFO: %0d words read back after the ring resets", total);

    total = errors;
    for (int block = 0; block < BLOCKS; block++) begin
      case (block)
        0: lanes[0].u_lane.report();
        1: lanes[1].u_lane.report();
        2: lanes[2].u_lane.report();
        default: lanes[3].u_lane.report();
      endcase
      total += lane_errors[block];
    end
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", total);
    $finish;
  end

endmodule
