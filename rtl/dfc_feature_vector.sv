// Scaling and the double-buffered feature vector
//
// Each unit raises done in the cycle in which its raw registers load, and
// holds the new entries until its next done, so those registers serve as the
// back buffer. Once the last unit is done and the engine has released the
// front buffer, we raise vec_valid and scale all 32 entries into the front
// buffer in the next cycle. That is early enough because the engine reads the
// tree roots first and selects features only from its third cycle.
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

  // Patch in flight, closed and held in the units, then claimed by the front
  logic       in_flight;
  logic       closed;
  logic       claimed;
  logic [3:0] unit_done;
  logic [3:0] done_now;
  logic       closing;
  logic       front_free;
  logic       front_load;

  assign done_now = {done_hog, done_moments, done_shape, done_contrast};
  assign closing = in_flight & !closed & ((unit_done | done_now) == 4'hf);
  assign front_free = !vec_valid | vec_release;
  assign front_load = closed & (claimed | front_free);
  assign patch_ready = !in_flight;
  assign busy = in_flight | vec_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      closed <= 1'b0;
      claimed <= 1'b0;
      unit_done <= '0;
      vec_valid <= 1'b0;
    end else begin
      if (slice_valid && slice_first) begin
        in_flight <= 1'b1;
      end else if (front_load) begin
        in_flight <= 1'b0;
      end
      if (front_load) begin
        closed <= 1'b0;
        claimed <= 1'b0;
        unit_done <= '0;
      end else begin
        closed <= closed | closing;
        claimed <= claimed | (closing & front_free);
        unit_done <= unit_done | done_now;
      end
      if ((closing && front_free) || front_load) begin
        vec_valid <= 1'b1;
      end else if (vec_release) begin
        vec_valid <= 1'b0;
      end
    end
  end

  // A patch starts only on patch_ready, and every done belongs to it. A
  // claimed front buffer is loaded in the engine's first cycle at the latest.
  always_ff @(posedge clk) begin
    if (rst_n && slice_valid && slice_first) begin
      assert (patch_ready);
    end
    if (rst_n && done_now != '0) begin
      assert (in_flight && !closed && (unit_done & done_now) == '0);
    end
    if (rst_n && claimed) begin
      assert (front_load && !vec_release);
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

  // Tag and clip flag of the patch in the units
  logic [11:0] patch_tag_held;
  logic        patch_clip_held;

  always_ff @(posedge clk) begin
    if (slice_valid && slice_first) begin
      patch_tag_held <= patch_tag;
      patch_clip_held <= patch_clip;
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
    vec_features <= scaled;
    vec_tag <= patch_tag_held;
    vec_clip <= patch_clip_held;
  end

endmodule
