// Scaling and the double-buffered feature vector
//
// The four units hold their raw entries from their done pulse, so we wait for
// the last of the four and then scale all 32 entries into the back buffer in
// one write. The back buffer moves to the front once the tree engine releases
// the front, possibly in the cycle of the release. A new patch may start only
// when the back buffer is empty and no patch is in the units, so the units
// never hold two patches.
module dfc_feature_vector
  import dfc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    slice_valid,
  input  logic                                    slice_first,
  input  logic [11:0]                             patch_tag,
  input  logic                                    patch_clip,
  input  logic                                    done_contrast,
  input  logic                                    done_shape,
  input  logic                                    done_moments,
  input  logic                                    done_hog,
  input  logic [4*RAW_WIDTH-1:0]                  raw_contrast,
  input  logic [5*RAW_WIDTH-1:0]                  raw_shape,
  input  logic [11*RAW_WIDTH-1:0]                 raw_moments,
  input  logic [12*RAW_WIDTH-1:0]                 raw_hog,
  input  logic [127:0]                            scales,
  output logic                                    patch_ready,
  output logic                                    vec_valid,
  output logic [FEATURE_COUNT*FEATURE_WIDTH-1:0]  vec_features,
  output logic [11:0]                             vec_tag,
  output logic                                    vec_clip,
  input  logic                                    vec_release,
  output logic                                    busy
);

  // Patch in flight
  logic       in_flight;
  logic [3:0] unit_done;
  logic [3:0] done_now;
  logic       back_write;
  logic       back_full;
  logic       front_load;

  assign done_now = {done_hog, done_moments, done_shape, done_contrast};
  assign back_write = in_flight & ((unit_done | done_now) == 4'hf);
  assign front_load = back_full & (!vec_valid | vec_release);
  assign patch_ready = !in_flight & !back_full;
  assign busy = in_flight | back_full | vec_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      unit_done <= '0;
      back_full <= 1'b0;
      vec_valid <= 1'b0;
    end else begin
      if (slice_valid && slice_first) begin
        in_flight <= 1'b1;
      end else if (back_write) begin
        in_flight <= 1'b0;
      end
      if (back_write) begin
        unit_done <= '0;
      end else begin
        unit_done <= unit_done | done_now;
      end
      if (back_write) begin
        back_full <= 1'b1;
      end else if (front_load) begin
        back_full <= 1'b0;
      end
      if (front_load) begin
        vec_valid <= 1'b1;
      end else if (vec_release) begin
        vec_valid <= 1'b0;
      end
    end
  end

  // A patch starts only on patch_ready, and every done belongs to it
  always_ff @(posedge clk) begin
    if (rst_n && slice_valid && slice_first) begin
      assert (patch_ready);
    end
    if (rst_n && done_now != '0) begin
      assert (in_flight);
    end
  end

  // Scaling
  logic [32*RAW_WIDTH-1:0]                 raw;
  logic [FEATURE_COUNT*FEATURE_WIDTH-1:0]  scaled;

  assign raw = {raw_hog, raw_moments, raw_shape, raw_contrast};

  for (genvar entry = 0; entry < FEATURE_COUNT; entry++) begin : scale
    logic [RAW_WIDTH-1:0] shifted;

    assign shifted = raw[RAW_WIDTH*entry +: RAW_WIDTH] >> scales[4*entry +: 4];
    assign scaled[FEATURE_WIDTH*entry +: FEATURE_WIDTH] =
        (shifted[RAW_WIDTH-1:FEATURE_WIDTH] != '0) ? '1 : shifted[FEATURE_WIDTH-1:0];
  end

  // Back buffer
  // The tag and clip flag go straight into the back buffer at the first
  // slice, which is free then because a patch starts only with the back buffer
  // empty.
  logic                                   back_clock;
  logic [FEATURE_COUNT*FEATURE_WIDTH-1:0] back_features;
  logic [11:0]                            back_tag;
  logic                                   back_clip;

  dfc_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_write),
    .test_enable (scan_en),
    .gated_clk   (back_clock)
  );

  always_ff @(posedge back_clock) begin
    back_features <= scaled;
  end

  always_ff @(posedge clk) begin
    if (slice_valid && slice_first) begin
      back_tag <= patch_tag;
      back_clip <= patch_clip;
    end
  end

  // Front buffer
  logic front_clock;

  dfc_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_load),
    .test_enable (scan_en),
    .gated_clk   (front_clock)
  );

  always_ff @(posedge front_clock) begin
    vec_features <= back_features;
    vec_tag <= back_tag;
    vec_clip <= back_clip;
  end

endmodule
