module nse_distance (
  input         clk,

  input  [15:0] point_x,
  input  [15:0] point_y,
  input  [15:0] point_z,
  input  [15:0] center_x,
  input  [15:0] center_y,
  input  [15:0] center_z,
  input  [3:0]  level,
  input         is_particle,

  input  [31:0] square_radius,

  output        hit
);

  // half size
  wire [15:0] half_size = is_particle ? 16'd0 : (16'h8000 >> level);

  // outside distance per axis
  // p - c - s and c - p - s add to -2s, so at most one of them is positive.
  wire [17:0] above_x = {2'b00, point_x} - {2'b00, center_x} - {2'b00, half_size};
  wire [17:0] below_x = {2'b00, center_x} - {2'b00, point_x} - {2'b00, half_size};
  wire [17:0] above_y = {2'b00, point_y} - {2'b00, center_y} - {2'b00, half_size};
  wire [17:0] below_y = {2'b00, center_y} - {2'b00, point_y} - {2'b00, half_size};
  wire [17:0] above_z = {2'b00, point_z} - {2'b00, center_z} - {2'b00, half_size};
  wire [17:0] below_z = {2'b00, center_z} - {2'b00, point_z} - {2'b00, half_size};

  wire [15:0] outside_x = ~above_x[17] ? above_x[15:0] : (~below_x[17] ? below_x[15:0] : 16'd0);
  wire [15:0] outside_y = ~above_y[17] ? above_y[15:0] : (~below_y[17] ? below_y[15:0] : 16'd0);
  wire [15:0] outside_z = ~above_z[17] ? above_z[15:0] : (~below_z[17] ? below_z[15:0] : 16'd0);

  reg [15:0] distance_x;
  reg [15:0] distance_y;
  reg [15:0] distance_z;

  always @(posedge clk) begin
    distance_x <= outside_x;
    distance_y <= outside_y;
    distance_z <= outside_z;
  end

  // byte products
  // bit 1 of a square is always zero, so it is not stored.
  wire [15:0] high_square_x = distance_x[15:8] * distance_x[15:8];
  wire [15:0] low_square_x = distance_x[7:0] * distance_x[7:0];
  wire [15:0] high_square_y = distance_y[15:8] * distance_y[15:8];
  wire [15:0] low_square_y = distance_y[7:0] * distance_y[7:0];
  wire [15:0] high_square_z = distance_z[15:8] * distance_z[15:8];
  wire [15:0] low_square_z = distance_z[7:0] * distance_z[7:0];

  reg [14:0] high_x;
  reg [15:0] cross_x;
  reg [14:0] low_x;
  reg [14:0] high_y;
  reg [15:0] cross_y;
  reg [14:0] low_y;
  reg [14:0] high_z;
  reg [15:0] cross_z;
  reg [14:0] low_z;

  always @(posedge clk) begin
    high_x <= {high_square_x[15:2], high_square_x[0]};
    cross_x <= distance_x[15:8] * distance_x[7:0];
    low_x <= {low_square_x[15:2], low_square_x[0]};
    high_y <= {high_square_y[15:2], high_square_y[0]};
    cross_y <= distance_y[15:8] * distance_y[7:0];
    low_y <= {low_square_y[15:2], low_square_y[0]};
    high_z <= {high_square_z[15:2], high_square_z[0]};
    cross_z <= distance_z[15:8] * distance_z[7:0];
    low_z <= {low_square_z[15:2], low_square_z[0]};
  end

  // squares, second half, and three-way sum
  wire [31:0] byte_squares_x = {high_x[14:1], 1'b0, high_x[0], low_x[14:1], 1'b0, low_x[0]};
  wire [31:0] byte_squares_y = {high_y[14:1], 1'b0, high_y[0], low_y[14:1], 1'b0, low_y[0]};
  wire [31:0] byte_squares_z = {high_z[14:1], 1'b0, high_z[0], low_z[14:1], 1'b0, low_z[0]};
  wire [33:0] square_x = {2'b00, byte_squares_x} + {9'd0, cross_x, 9'd0};
  wire [33:0] square_y = {2'b00, byte_squares_y} + {9'd0, cross_y, 9'd0};
  wire [33:0] square_z = {2'b00, byte_squares_z} + {9'd0, cross_z, 9'd0};

  reg [33:0] distance_square;
  reg [31:0] radius_square;

  always @(posedge clk) begin
    distance_square <= square_x + square_y + square_z;
    radius_square <= square_radius;
  end

  // compare
  reg hit_q;

  always @(posedge clk) begin
    hit_q <= (distance_square <= {2'b00, radius_square});
  end

  assign hit = hit_q;

endmodule
