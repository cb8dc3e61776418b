// Extent of a primitive along one axis, with the indices of its lowest and highest vertex.
module setup_extent
  import faaborg_pkg::*;
(
  input  logic [1:0]         ptype,
  input  logic signed [20:0] coord [3],
  input  logic signed [20:0] size,        // line half-width or point half-size
  output logic signed [21:0] low,
  output logic signed [21:0] high,
  output logic signed [21:0] low_wide,    // line widened by 2w, for its minor axis
  output logic signed [21:0] high_wide,
  output logic [1:0]         first,       // lowest vertex, ties to the lower index
  output logic [1:0]         last         // highest vertex, ties to the lower index
);

  logic signed [20:0] pair_low;
  logic signed [20:0] pair_high;

  // ORDER
  always_comb begin
    if ((coord[0] <= coord[1]) && (coord[0] <= coord[2])) begin
      first = 2'd0;
    end else if (coord[1] <= coord[2]) begin
      first = 2'd1;
    end else begin
      first = 2'd2;
    end
    if ((coord[0] >= coord[1]) && (coord[0] >= coord[2])) begin
      last = 2'd0;
    end else if (coord[1] >= coord[2]) begin
      last = 2'd1;
    end else begin
      last = 2'd2;
    end
  end

  assign pair_low  = (coord[0] <= coord[1]) ? coord[0] : coord[1];
  assign pair_high = (coord[0] <= coord[1]) ? coord[1] : coord[0];

  // EXTENT
  always_comb begin
    case (ptype)
      PTYPE_LINE: begin
        low  = 22'(pair_low) - 22'(size);
        high = 22'(pair_high) + 22'(size);
      end
      PTYPE_POINT: begin
        low  = 22'(coord[0]) - 22'(size);
        high = 22'(coord[0]) + 22'(size);
      end
      default: begin
        low  = 22'(coord[first]);
        high = 22'(coord[last]);
      end
    endcase
  end

  // A line's end edges lie w beyond its endpoints, where the centre line has moved
  // up to w along the minor axis, so the minor extent needs 2w.
  always_comb begin
    if (ptype == PTYPE_LINE) begin
      low_wide  = 22'(pair_low) - 22'({size, 1'b0});
      high_wide = 22'(pair_high) + 22'({size, 1'b0});
    end else begin
      low_wide  = low;
      high_wide = high;
    end
  end

endmodule
