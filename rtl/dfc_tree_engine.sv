// Tree engine. Four walkers evaluate the 16 trees of a blob in exactly 48
// cycles on the two single-port tree banks, walker A of each bank on even
// cycles and walker B on odd ones. A node takes two cycles, the bank read and
// then the feature select, compare and next-address select, which drives the
// bank address pins without a register. Leaves add their scores to four class
// sums, and the argmax of the sums with the last leaves added goes straight to
// the result buffer in the cycle of the last leaf.
module dfc_tree_engine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         vec_valid,
  input  logic [511:0] vec_features,
  input  logic [11:0]  vec_tag,
  input  logic         vec_clip,
  output logic         vec_release,

  output logic         result_reserve,
  output logic         result_valid,
  output logic [63:0]  result_word,
  input  logic         result_space,

  output logic [1:0]   bank_en,
  output logic [1:0]   bank_we,
  output logic [17:0]  bank_addr,
  output logic [63:0]  bank_wdata,
  input  logic [63:0]  bank_rdata,

  input  logic         cfg_tree_req,
  input  logic         cfg_tree_we,
  input  logic [9:0]   cfg_tree_addr,
  input  logic [31:0]  cfg_tree_wdata,
  output logic [31:0]  cfg_tree_rdata,
  output logic         cfg_tree_ack,

  output logic [2:0]   count_depth_errors,
  output logic         busy
);

  // Schedule
  logic       running;
  logic [1:0] slot;
  logic [3:0] step;
  logic       start;
  logic       issue;
  logic       phase;
  logic       root;
  logic       last_read;
  logic       blob_end;

  assign start = !running && vec_valid && result_space;
  assign issue = running || start;
  assign phase = step[0];
  assign root = step[3:1] == 3'd0;
  assign last_read = step[3:1] == 3'd5;
  assign blob_end = slot == 2'd3 && step == 4'd11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot <= 2'd0;
      step <= 4'd0;
    end else if (issue) begin
      running <= !blob_end;
      if (step == 4'd11) begin
        step <= 4'd0;
        slot <= slot + 2'd1;
      end else begin
        step <= step + 4'd1;
      end
    end
  end

  assign result_reserve = start;
  assign vec_release = blob_end;

  // Node words, captured straight from the bank read pins
  logic [1:0][31:0] node_word;

  always_ff @(posedge clk) begin
    node_word <= bank_rdata;
  end

  // Read pipeline tags
  logic [1:0] read_stage1;
  logic [1:0] read_stage2;
  logic       last_stage1;
  logic       last_stage2;
  logic       end_stage1;
  logic       end_stage2;
  logic       result_pending;
  logic [1:0] walker_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 2'b00;
      read_stage2 <= 2'b00;
      last_stage1 <= 1'b0;
      last_stage2 <= 1'b0;
      end_stage1 <= 1'b0;
      end_stage2 <= 1'b0;
      result_pending <= 1'b0;
    end else begin
      read_stage1 <= walker_read;
      read_stage2 <= read_stage1;
      last_stage1 <= last_read;
      last_stage2 <= last_stage1;
      end_stage1 <= blob_end;
      end_stage2 <= end_stage1;
      result_pending <= end_stage2;
    end
  end

  assign busy = running || end_stage1 || end_stage2;

  // Configuration access
  logic       cfg_bank;
  logic [8:0] cfg_word;
  logic       cfg_stage1;
  logic       cfg_stage2;
  logic       cfg_bank_stage1;
  logic       cfg_bank_stage2;

  assign cfg_bank = cfg_tree_addr[6];
  assign cfg_word = {cfg_tree_addr[9:7], cfg_tree_addr[5:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_stage1 <= 1'b0;
      cfg_stage2 <= 1'b0;
    end else begin
      cfg_stage1 <= cfg_tree_req;
      cfg_stage2 <= cfg_stage1;
    end
  end

  always_ff @(posedge clk) begin
    cfg_bank_stage1 <= cfg_bank;
    cfg_bank_stage2 <= cfg_bank_stage1;
  end

  assign cfg_tree_ack = cfg_stage2;
  assign cfg_tree_rdata = node_word[cfg_bank_stage2];

  // Walkers and bank ports
  // The first feature select comes in the third cycle of a blob, after the
  // root reads, so the vector may fill the front buffer up to a cycle after
  // it raises vec_valid. An earlier select would need the vector changed too.
  logic [1:0]       leaf;
  logic [1:0]       depth_error;
  logic [1:0][1:0]  leaf_class;
  logic [1:0][11:0] leaf_score;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [4:0]  feature_index;
    logic [15:0] threshold;
    logic [5:0]  child;
    logic [5:0]  child_next;
    logic [15:0] feature;
    logic        below;
    logic [5:0]  offset;
    logic        internal;
    logic        cfg_select;

    assign feature_index = node_word[b][30:26];
    assign threshold = node_word[b][25:10];
    assign child = node_word[b][5:0];
    assign child_next = child + 6'd1;
    assign feature = vec_features[feature_index * 16 +: 16];
    assign below = feature < threshold;
    assign offset = below ? child : child_next;

    assign internal = read_stage2[b] && !node_word[b][31];
    assign walker_read[b] = root ? issue : internal;
    assign cfg_select = cfg_tree_req && cfg_bank == b;

    assign bank_en[b] = walker_read[b] || cfg_select;
    assign bank_we[b] = cfg_select && cfg_tree_we;
    assign bank_addr[b * 9 +: 9] = cfg_tree_req ? cfg_word : {slot, phase, root ? 6'd0 : offset};
    assign bank_wdata[b * 32 +: 32] = cfg_tree_wdata;

    assign leaf[b] = read_stage2[b] && node_word[b][31];
    assign depth_error[b] = internal && last_stage2;
    assign leaf_class[b] = node_word[b][9:8];
    assign leaf_score[b] = {{4{node_word[b][7]}}, node_word[b][7:0]};
  end

  assign count_depth_errors = {1'b0, depth_error[0] && depth_error[1], depth_error[0] ^ depth_error[1]};

  // Class sums
  // A 12-bit ripple carry is too slow at the slow corner, so the three
  // addends are first compressed to two and then added in two halves, with
  // the upper half carry-selected. The sums restart from zero in the cycle
  // after a result, when the first leaves of a following blob can arrive.
  logic [3:0][11:0] class_sum;
  logic [3:0][11:0] sum_next;

  for (genvar k = 0; k < 4; k++) begin : g_class
    logic [11:0] add0;
    logic [11:0] add1;
    logic [11:0] base;
    logic [11:0] partial;
    logic [11:0] carry;
    logic [6:0]  low;
    logic [5:0]  high;
    logic [5:0]  high_plus_one;

    assign add0 = leaf[0] && leaf_class[0] == k ? leaf_score[0] : 12'd0;
    assign add1 = leaf[1] && leaf_class[1] == k ? leaf_score[1] : 12'd0;
    assign base = result_pending ? 12'd0 : class_sum[k];

    assign partial = base ^ add0 ^ add1;
    assign carry = {(base[10:0] & add0[10:0]) | (base[10:0] & add1[10:0]) | (add0[10:0] & add1[10:0]), 1'b0};

    assign low = {1'b0, partial[5:0]} + {1'b0, carry[5:0]};
    assign high = partial[11:6] + carry[11:6];
    assign high_plus_one = partial[11:6] + carry[11:6] + 6'd1;
    assign sum_next[k] = {low[6] ? high_plus_one : high, low[5:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_sum <= '0;
    end else begin
      class_sum <= sum_next;
    end
  end

  // The front vector is released before the last leaves land, so its tag and
  // clip flag are kept here.
  logic [11:0] result_tag;
  logic        result_clip;

  always_ff @(posedge clk) begin
    if (blob_end) begin
      result_tag <= vec_tag;
      result_clip <= vec_clip;
    end
  end

  // Argmax, lowest index on a tie
  logic signed [11:0] s0;
  logic signed [11:0] s1;
  logic signed [11:0] s2;
  logic signed [11:0] s3;
  logic [3:0]         win;
  logic [1:0]         best;
  logic               tie;

  assign s0 = sum_next[0];
  assign s1 = sum_next[1];
  assign s2 = sum_next[2];
  assign s3 = sum_next[3];

  assign win[0] = s0 >= s1 && s0 >= s2 && s0 >= s3;
  assign win[1] = s1 > s0 && s1 >= s2 && s1 >= s3;
  assign win[2] = s2 > s0 && s2 > s1 && s2 >= s3;
  assign win[3] = s3 > s0 && s3 > s1 && s3 > s2;

  assign best = {win[2] || win[3], win[1] || win[3]};
  assign tie = (win[0] && (s0 == s1 || s0 == s2 || s0 == s3))
            || (win[1] && (s1 == s2 || s1 == s3))
            || (win[2] && s2 == s3);

  assign result_valid = end_stage2;
  assign result_word = {sum_next[3], sum_next[2], sum_next[1], sum_next[0], result_clip, tie, best, result_tag};

endmodule
