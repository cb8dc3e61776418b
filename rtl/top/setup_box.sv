// Bounding box in bins, clipped to the scissor and the render target.
module setup_box (
  input  logic signed [7:0]  bin_low_x,       // extent >>> 14
  input  logic signed [7:0]  bin_high_x,
  input  logic signed [7:0]  bin_low_y,
  input  logic signed [7:0]  bin_high_y,
  input  logic [4:0]         scissor_low_x,
  input  logic [4:0]         scissor_low_y,
  input  logic [4:0]         scissor_high_x,
  input  logic [4:0]         scissor_high_y,
  output logic [4:0]         bx_min,
  output logic [4:0]         bx_max,
  output logic [4:0]         by_min,
  output logic [4:0]         by_max,
  output logic               empty
);

  logic signed [7:0] limit_low_x;
  logic signed [7:0] limit_high_x;
  logic signed [7:0] limit_low_y;
  logic signed [7:0] limit_high_y;
  logic signed [7:0] clip_low_x;
  logic signed [7:0] clip_high_x;
  logic signed [7:0] clip_low_y;
  logic signed [7:0] clip_high_y;

  // SCISSOR
  // The scissor limits lie in 0..31, so they also clip to the render target.
  assign limit_low_x  = {3'b000, scissor_low_x};
  assign limit_low_y  = {3'b000, scissor_low_y};
  assign limit_high_x = {3'b000, scissor_high_x};
  assign limit_high_y = {3'b000, scissor_high_y};

  // CLIP
  assign clip_low_x  = (bin_low_x > limit_low_x) ? bin_low_x : limit_low_x;
  assign clip_high_x = (bin_high_x < limit_high_x) ? bin_high_x : limit_high_x;
  assign clip_low_y  = (bin_low_y > limit_low_y) ? bin_low_y : limit_low_y;
  assign clip_high_y = (bin_high_y < limit_high_y) ? bin_high_y : limit_high_y;

  assign empty  = (clip_low_x > clip_high_x) || (clip_low_y > clip_high_y);
  assign bx_min = clip_low_x[4:0];
  assign bx_max = clip_high_x[4:0];
  assign by_min = clip_low_y[4:0];
  assign by_max = clip_high_y[4:0];

endmodule
