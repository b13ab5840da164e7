// Configuration, status and counter registers. A ring request is taken from
// its synchronizer, its address and data are copied into the core domain, and
// the access is decoded, checked against the lock rule and carried out. The
// read data and status are loaded first, and the acknowledge follows a cycle
// later and stays up until the request falls.
module dfc_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ring_req,
  input  logic [15:0]  ring_addr,
  input  logic [31:0]  ring_wdata,
  input  logic         ring_write,
  output logic         core_ack,
  output logic [31:0]  core_rdata,
  output logic [2:0]   core_status,
  output logic         core_in_reset,

  output logic         enable,
  output logic [7:0]   th_shape,
  output logic [8:0]   th_edge,
  output logic [127:0] scales,

  input  logic         datapath_idle,
  input  logic         queue_empty,
  input  logic         queue_full,
  input  logic         frame_cur_valid,
  input  logic         frame_prev_valid,
  input  logic         result_not_empty,
  input  logic [12:0]  line_count,

  input  logic         count_desc_in,
  input  logic         count_result_out,
  input  logic         count_drop_stale,
  input  logic         count_drop_unresolved,
  input  logic         count_short_line,
  input  logic         count_long_line,
  input  logic [2:0]   count_depth_errors,

  output logic         cfg_tree_req,
  output logic         cfg_tree_we,
  output logic [9:0]   cfg_tree_addr,
  output logic [31:0]  cfg_tree_wdata,
  input  logic [31:0]  cfg_tree_rdata,
  input  logic         cfg_tree_ack
);

  localparam logic [2:0] STATUS_DONE = 3'h0;
  localparam logic [2:0] STATUS_REFUSED = 3'h1;
  localparam logic [2:0] STATUS_BAD = 3'h3;

  // Request synchronizer
  logic req_sync;

  dfc_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_req),
    .q     (req_sync)
  );

  // Core reset status
  // The flag stays up after the release until the synchronizer has settled
  // and shows the request low, so a request from before the reset is never
  // served a second time.
  logic       in_reset;
  logic [1:0] settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
      settle <= 2'd0;
    end else begin
      if (settle != 2'd2) begin
        settle <= settle + 2'd1;
      end
      if (settle == 2'd2 && !req_sync) begin
        in_reset <= 1'b0;
      end
    end
  end

  assign core_in_reset = in_reset;

  // Access sequence
  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    TREE,
    ANSWER
  } state_t;

  state_t state;
  logic   take;

  assign take = state == IDLE && req_sync && !in_reset;

  // Access capture
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_write;

  always_ff @(posedge clk) begin
    if (take) begin
      access_addr <= ring_addr;
      access_wdata <= ring_wdata;
      access_write <= ring_write;
    end
  end

  // Address decode
  logic       is_control;
  logic       is_status;
  logic       is_threshold;
  logic       is_scale;
  logic       is_counter;
  logic       is_tree;
  logic       is_locked;
  logic       is_writable;
  logic       is_mapped;
  logic       bad;
  logic       refused;
  logic [2:0] status;
  logic       write_ok;
  logic       tree_ok;

  assign is_control = access_addr == 16'h0000;
  assign is_status = access_addr == 16'h0001;
  assign is_threshold = access_addr == 16'h0002;
  assign is_scale = access_addr[15:2] == 14'h0001;
  assign is_counter = access_addr[15:3] == 13'h0002;
  assign is_tree = access_addr[15:10] == 6'b100000;

  assign is_locked = is_threshold || is_scale || is_tree;
  assign is_writable = is_control || is_locked;
  assign is_mapped = is_writable || is_status || is_counter;

  assign bad = !is_mapped || (access_write && !is_writable);
  assign refused = is_locked && (enable || !datapath_idle);
  assign status = bad ? STATUS_BAD : refused ? STATUS_REFUSED : STATUS_DONE;

  assign write_ok = state == DECODE && status == STATUS_DONE && access_write;
  assign tree_ok = state == DECODE && status == STATUS_DONE && is_tree;

  assign cfg_tree_req = tree_ok;
  assign cfg_tree_we = access_write;
  assign cfg_tree_addr = access_addr[9:0];
  assign cfg_tree_wdata = access_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      core_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (tree_ok) begin
            state <= TREE;
          end else begin
            state <= ANSWER;
          end
        end
        TREE: begin
          if (cfg_tree_ack) begin
            state <= ANSWER;
          end
        end
        ANSWER: begin
          if (!core_ack && req_sync) begin
            core_ack <= 1'b1;
          end else if (!req_sync) begin
            core_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write_ok && is_control) begin
      enable <= access_wdata[0];
    end
  end

  // Threshold register
  logic threshold_clk;

  dfc_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (write_ok && is_threshold),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      th_shape <= 8'd0;
      th_edge <= 9'd0;
    end else begin
      th_shape <= access_wdata[7:0];
      th_edge <= access_wdata[24:16];
    end
  end

  // Scale registers
  for (genvar k = 0; k < 4; k++) begin : g_scale
    logic        scale_write;
    logic        scale_clk;
    logic [31:0] scale;

    assign scale_write = write_ok && is_scale && access_addr[1:0] == k;

    dfc_clock_gate u_scale_gate (
      .clk         (clk),
      .enable      (scale_write),
      .test_enable (scan_en),
      .gated_clk   (scale_clk)
    );

    always_ff @(posedge scale_clk or negedge rst_n) begin
      if (!rst_n) begin
        scale <= 32'd0;
      end else begin
        scale <= access_wdata;
      end
    end

    assign scales[k * 32 +: 32] = scale;
  end

  // Event counters, saturating
  logic [7:0][15:0] count_view;
  logic [6:0][2:0]  increment;

  assign increment[0] = {2'b00, count_desc_in};
  assign increment[1] = {2'b00, count_result_out};
  assign increment[2] = {2'b00, count_drop_stale};
  assign increment[3] = {2'b00, count_drop_unresolved};
  assign increment[4] = {2'b00, count_short_line};
  assign increment[5] = {2'b00, count_long_line};
  assign increment[6] = count_depth_errors;

  for (genvar i = 0; i < 7; i++) begin : g_counter
    logic [15:0] count;
    logic [16:0] sum;

    assign sum = {1'b0, count} + {14'd0, increment[i]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 16'd0;
      end else begin
        count <= sum[16] ? 16'hffff : sum[15:0];
      end
    end

    assign count_view[i] = count;
  end

  assign count_view[7] = {3'd0, line_count};

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (is_control) begin
      read_value[0] = enable;
    end
    if (is_status) begin
      read_value[5:0] = {result_not_empty, frame_prev_valid, frame_cur_valid, queue_full, queue_empty, datapath_idle};
    end
    if (is_threshold) begin
      read_value[7:0] = th_shape;
      read_value[24:16] = th_edge;
    end
    if (is_scale) begin
      read_value = scales[access_addr[1:0] * 32 +: 32];
    end
    if (is_counter) begin
      read_value[15:0] = count_view[access_addr[2:0]];
    end
  end

  // Answer registers, held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (state == DECODE && !tree_ok) begin
      core_rdata <= status == STATUS_DONE ? read_value : 32'd0;
      core_status <= status;
    end else if (state == TREE && cfg_tree_ack) begin
      core_rdata <= cfg_tree_rdata;
      core_status <= STATUS_DONE;
    end
  end

endmodule
