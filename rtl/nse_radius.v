module nse_radius (
  input          clk,
  input          rst,

  input  [8:0]   window_lo,
  input  [8:0]   window_hi,
  input  [3:0]   restart_cap,

  input  [7:0]   request,
  input  [7:0]   request_init,
  input  [127:0] context_h,
  input  [127:0] context_lower,
  input  [127:0] context_upper,
  input  [7:0]   context_below,
  input  [7:0]   context_above,
  input  [31:0]  context_restarts,
  input  [95:0]  context_count,

  output         write,
  output [2:0]   write_context,
  output         write_square,
  output [15:0]  h,
  output [15:0]  lower,
  output [15:0]  upper,
  output         below,
  output         above,
  output [3:0]   restarts,
  output [31:0]  square,
  output         final_walk,
  output         cap,
  output         restart_event
);

  localparam [2:0] IDLE     = 3'd0;
  localparam [2:0] DECIDE   = 3'd1;
  localparam [2:0] CHECK    = 3'd2;
  localparam [2:0] MULTIPLY = 3'd3;
  localparam [2:0] WRITE    = 3'd4;

  reg [2:0]  state;
  reg [2:0]  selected;
  reg        init;
  reg [15:0] h_q;
  reg [15:0] lower_q;
  reg [15:0] upper_q;
  reg        below_q;
  reg        above_q;
  reg [3:0]  restarts_q;
  reg [11:0] count;
  reg [15:0] candidate;
  reg        final_q;
  reg        cap_q;
  reg        restart_q;
  reg        square_q;
  reg [32:0] product;
  reg [3:0]  step;

  // waiting contexts are served in turn: the lowest requesting context above
  // the one served last, else the lowest requesting context, so that a waiting
  // context is taken after at most the other seven
  reg  [2:0] served_last;
  wire [7:0] request_after = request & ~((8'd2 << served_last) - 8'd1);
  wire [7:0] request_turn = (request_after != 8'd0) ? request_after : request;
  wire [7:0] pick = request_turn & (~request_turn + 8'd1);
  wire [2:0] pick_index;

  assign pick_index[0] = |(pick & 8'b1010_1010);
  assign pick_index[1] = |(pick & 8'b1100_1100);
  assign pick_index[2] = |(pick & 8'b1111_0000);

  // window and next h
  wire        count_low = (count < {3'd0, window_lo});
  wire        count_high = (count > {3'd0, window_hi});
  wire [16:0] midpoint_low = {1'b0, h_q} + {1'b0, upper_q};
  wire [16:0] midpoint_high = {1'b0, lower_q} + {1'b0, h_q};
  wire [16:0] doubled = {h_q, 1'b0};
  wire [15:0] grown = doubled[16] ? 16'hffff : doubled[15:0];
  wire [15:0] halved = (h_q[15:1] == 15'd0) ? 16'd1 : {1'b0, h_q[15:1]};
  wire [15:0] bound_gap = upper_q - lower_q;

  wire stop = (restarts_q >= restart_cap) | (candidate == h_q) | (below_q & above_q & (bound_gap <= 16'd1));

  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      served_last <= 3'd7;
    end else begin
      case (state)
        IDLE: begin
          if (request != 8'd0) begin
            state <= DECIDE;
            served_last <= pick_index;
          end
        end
        DECIDE: begin
          if (init)
            state <= MULTIPLY;
          else if (count_low | count_high)
            state <= CHECK;
          else
            state <= WRITE;
        end
        CHECK: begin
          if (stop)
            state <= WRITE;
          else
            state <= MULTIPLY;
        end
        MULTIPLY: begin
          if (step == 4'd15)
            state <= WRITE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    case (state)
      IDLE: begin
        selected <= pick_index;
        init <= |(pick & request_init);
        h_q <= context_h[pick_index * 16 +: 16];
        lower_q <= context_lower[pick_index * 16 +: 16];
        upper_q <= context_upper[pick_index * 16 +: 16];
        below_q <= |(pick & context_below);
        above_q <= |(pick & context_above);
        restarts_q <= context_restarts[pick_index * 4 +: 4];
        count <= context_count[pick_index * 12 +: 12];
        restart_q <= 1'b0;
        square_q <= 1'b0;
      end
      DECIDE: begin
        if (init) begin
          if (h_q == 16'd0)
            h_q <= 16'd1;
          below_q <= 1'b0;
          above_q <= 1'b0;
          restarts_q <= 4'd0;
          final_q <= 1'b0;
          cap_q <= 1'b0;
          square_q <= 1'b1;
        end else if (count_low) begin
          below_q <= 1'b1;
          lower_q <= h_q;
          candidate <= above_q ? midpoint_low[16:1] : grown;
        end else if (count_high) begin
          above_q <= 1'b1;
          upper_q <= h_q;
          candidate <= below_q ? midpoint_high[16:1] : halved;
        end else begin
          final_q <= 1'b1;
          cap_q <= 1'b0;
        end
      end
      CHECK: begin
        if (stop) begin
          final_q <= 1'b1;
          cap_q <= 1'b1;
        end else begin
          final_q <= 1'b0;
          cap_q <= 1'b0;
          h_q <= candidate;
          restarts_q <= restarts_q + 4'd1;
          restart_q <= 1'b1;
          square_q <= 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // h * h by shift and add
  // the multiplier is loaded with the value that h takes on entry to the multiply.
  wire [15:0] multiplier_start = (state == CHECK) ? candidate : ((h_q == 16'd0) ? 16'd1 : h_q);

  always @(posedge clk) begin
    if (state != MULTIPLY) begin
      step <= 4'd0;
      product <= {17'd0, multiplier_start};
    end else begin
      step <= step + 4'd1;
      if (product[0])
        product <= {1'b0, product[32:16] + {1'b0, h_q}, product[15:1]};
      else
        product <= {1'b0, product[32:1]};
    end
  end

  assign write = (state == WRITE);
  assign write_context = selected;
  assign write_square = square_q;
  assign h = h_q;
  assign lower = lower_q;
  assign upper = upper_q;
  assign below = below_q;
  assign above = above_q;
  assign restarts = restarts_q;
  assign square = product[31:0];
  assign final_walk = final_q;
  assign cap = cap_q;
  assign restart_event = (state == WRITE) & restart_q;

endmodule
