module nse_lane_context (
  input         clk,
  input         rst,
  input         scan_en,

  input         load_valid,
  input  [79:0] load_query,

  input         issue_node,
  input         issue_particle,
  input  [1:0]  issue_bank,
  input         drop,

  input         step_valid,
  input         step_overlap,
  input         step_leaf,
  input  [9:0]  step_address,
  input  [6:0]  step_count,
  input         particle_inside,
  input         refill_valid,
  input  [13:0] refill_entry,
  input         in_flight,

  input         radius_write,
  input         radius_square_write,
  input  [15:0] radius_h,
  input  [15:0] radius_lower,
  input  [15:0] radius_upper,
  input         radius_below,
  input         radius_above,
  input  [3:0]  radius_restarts,
  input  [31:0] radius_square,
  input         radius_final,
  input         radius_cap,

  input         summary_taken,

  output        radius_request,
  output        radius_init,
  output        summary_request,
  output        final_walk,
  output        node_ready,
  output [9:0]  node_address,
  output [3:0]  particle_ready,
  output [7:0]  stream_group,

  output [15:0] query_x,
  output [15:0] query_y,
  output [15:0] query_z,
  output [15:0] tag,
  output [15:0] h,
  output [15:0] lower,
  output [15:0] upper,
  output        below,
  output        above,
  output [3:0]  restarts,
  output [31:0] square,
  output [11:0] count,
  output        cap_flag,
  output        error_flag,
  output        error_kind,

  output        spill,
  output        refill,
  output [3:0]  stack_index,
  output [13:0] spill_entry
);

  localparam [1:0] IDLE    = 2'd0;
  localparam [1:0] RADIUS  = 2'd1;
  localparam [1:0] WALK    = 2'd2;
  localparam [1:0] SUMMARY = 2'd3;

  reg [1:0]  state;
  reg        init_pending;
  reg        final_q;
  reg        cap_q;
  reg        error_q;
  reg        error_kind_q;
  reg        overflow;
  reg        node_busy;

  reg [15:0] query_x_q;
  reg [15:0] query_y_q;
  reg [15:0] query_z_q;
  reg [15:0] tag_q;
  reg [15:0] h_q;
  reg [15:0] lower_q;
  reg [15:0] upper_q;
  reg        below_q;
  reg        above_q;
  reg [3:0]  restarts_q;
  reg [31:0] square_q;

  reg [11:0] count_q;
  reg [11:0] tests;

  reg [13:0] top0;
  reg [13:0] top1;
  reg [4:0]  depth;

  reg        stream_valid;
  reg [7:0]  stream_group_q;
  reg [9:0]  stream_last;
  reg [3:0]  stream_taken;

  reg        queue_valid;
  reg [9:0]  queue_address;
  reg [6:0]  queue_count;

  // walk status
  wire walking = (state == WALK);
  wire tests_full = tests[11];
  wire work_left = (depth != 5'd0) | stream_valid | queue_valid;
  wire walk_end = walking & ~in_flight & ~node_busy & (overflow | tests_full | ~work_left);
  wire promote = walking & ~stream_valid & queue_valid;

  // node step decode
  wire [3:0]  top_left = top0[13:10];
  wire        top_last = (top_left == 4'd1);
  wire [13:0] top_advanced = {top_left - 4'd1, top0[9:0] + 10'd1};
  wire        step_push = step_overlap & ~step_leaf;
  wire        step_queue = step_overlap & step_leaf & (step_count != 7'd0);
  wire [13:0] child_group = {step_count[3:0], step_address};
  wire        stack_full = depth[4];

  // stream masks
  wire [9:0] queue_last = queue_address + {3'd0, queue_count} - 10'd1;
  wire       queue_single_group = (queue_address[9:2] == queue_last[9:2]);
  reg  [3:0] below_first;
  reg  [3:0] above_last;
  reg  [3:0] above_stream_last;

  always @(*) begin
    case (queue_address[1:0])
      2'd0: below_first = 4'b0000;
      2'd1: below_first = 4'b0001;
      2'd2: below_first = 4'b0011;
      default: below_first = 4'b0111;
    endcase
  end

  always @(*) begin
    case (queue_last[1:0])
      2'd0: above_last = 4'b1110;
      2'd1: above_last = 4'b1100;
      2'd2: above_last = 4'b1000;
      default: above_last = 4'b0000;
    endcase
  end

  always @(*) begin
    case (stream_last[1:0])
      2'd0: above_stream_last = 4'b1110;
      2'd1: above_stream_last = 4'b1100;
      2'd2: above_stream_last = 4'b1000;
      default: above_stream_last = 4'b0000;
    endcase
  end

  wire [3:0] issue_bit = 4'b0001 << issue_bank;
  wire [3:0] taken_next = stream_taken | issue_bit;
  wire       group_done = (taken_next == 4'b1111);
  wire       stream_at_last = (stream_group_q == stream_last[9:2]);
  wire [7:0] group_next = stream_group_q + 8'd1;
  wire       group_next_last = (group_next == stream_last[9:2]);

  // clock gate
  wire context_enable = rst | load_valid | issue_node | issue_particle | drop | step_valid |
                        particle_inside | refill_valid | radius_write | summary_taken |
                        walk_end | promote;
  wire context_clk;

  nse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (context_enable),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  // query state
  always @(posedge context_clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (load_valid) begin
      state <= RADIUS;
    end else if (radius_write) begin
      state <= WALK;
    end else if (walk_end) begin
      if (overflow | (tests_full & work_left) | final_q)
        state <= SUMMARY;
      else
        state <= RADIUS;
    end else if (summary_taken) begin
      state <= IDLE;
    end
  end

  always @(posedge context_clk) begin
    if (load_valid) begin
      init_pending <= 1'b1;
      error_q <= 1'b0;
      error_kind_q <= 1'b0;
    end else if (radius_write) begin
      init_pending <= 1'b0;
    end else if (walk_end) begin
      error_q <= overflow | (tests_full & work_left);
      error_kind_q <= overflow;
    end
  end

  always @(posedge context_clk) begin
    if (load_valid) begin
      query_x_q <= load_query[15:0];
      query_y_q <= load_query[31:16];
      query_z_q <= load_query[47:32];
      tag_q <= load_query[79:64];
    end
  end

  // radius state
  always @(posedge context_clk) begin
    if (load_valid) begin
      h_q <= load_query[63:48];
    end else if (radius_write) begin
      h_q <= radius_h;
      lower_q <= radius_lower;
      upper_q <= radius_upper;
      below_q <= radius_below;
      above_q <= radius_above;
      restarts_q <= radius_restarts;
      final_q <= radius_final;
      cap_q <= radius_cap;
    end
  end

  always @(posedge context_clk) begin
    if (radius_write & radius_square_write)
      square_q <= radius_square;
  end

  // counters
  always @(posedge context_clk) begin
    if (radius_write)
      count_q <= 12'd0;
    else if (particle_inside)
      count_q <= count_q + 12'd1;
  end

  always @(posedge context_clk) begin
    if (radius_write)
      tests <= 12'd0;
    else if ((issue_node | issue_particle) & ~drop)
      tests <= tests + 12'd1;
    else if (drop & ~(issue_node | issue_particle))
      tests <= tests - 12'd1;
  end

  // node step in flight
  always @(posedge context_clk) begin
    if (rst)
      node_busy <= 1'b0;
    else if (issue_node)
      node_busy <= 1'b1;
    else if (drop | step_valid)
      node_busy <= 1'b0;
  end

  // stack top
  always @(posedge context_clk) begin
    if (rst) begin
      depth <= 5'd0;
      overflow <= 1'b0;
    end else if (radius_write) begin
      top0 <= {4'd1, 10'd0};
      depth <= 5'd1;
      overflow <= 1'b0;
    end else if (step_valid) begin
      if (step_push & ~top_last) begin
        if (stack_full) begin
          overflow <= 1'b1;
        end else begin
          top0 <= child_group;
          top1 <= top_advanced;
          depth <= depth + 5'd1;
        end
      end else if (step_push) begin
        top0 <= child_group;
      end else if (~top_last) begin
        top0 <= top_advanced;
      end else begin
        top0 <= top1;
        depth <= depth - 5'd1;
      end
    end else if (refill_valid) begin
      top1 <= refill_entry;
    end
  end

  // bucket queue
  always @(posedge context_clk) begin
    if (rst) begin
      queue_valid <= 1'b0;
    end else if (radius_write) begin
      queue_valid <= 1'b0;
    end else if (step_valid & step_queue) begin
      queue_valid <= 1'b1;
      queue_address <= step_address;
      queue_count <= step_count;
    end else if (promote) begin
      queue_valid <= 1'b0;
    end
  end

  // bucket stream
  always @(posedge context_clk) begin
    if (rst) begin
      stream_valid <= 1'b0;
    end else if (radius_write) begin
      stream_valid <= 1'b0;
    end else if (promote) begin
      stream_valid <= 1'b1;
      stream_group_q <= queue_address[9:2];
      stream_last <= queue_last;
      stream_taken <= below_first | (queue_single_group ? above_last : 4'b0000);
    end else if (issue_particle) begin
      if (group_done & stream_at_last) begin
        stream_valid <= 1'b0;
      end else if (group_done) begin
        stream_group_q <= group_next;
        stream_taken <= group_next_last ? above_stream_last : 4'b0000;
      end else begin
        stream_taken <= taken_next;
      end
    end
  end

  // outputs
  wire issue_open = walking & ~tests_full & ~overflow;

  assign radius_request = (state == RADIUS);
  assign radius_init = init_pending;
  assign summary_request = (state == SUMMARY);
  assign final_walk = final_q;
  assign node_ready = issue_open & ~node_busy & (depth != 5'd0) & ~queue_valid;
  assign node_address = top0[9:0];
  assign particle_ready = {4{issue_open & stream_valid}} & ~stream_taken;
  assign stream_group = stream_group_q;

  assign query_x = query_x_q;
  assign query_y = query_y_q;
  assign query_z = query_z_q;
  assign tag = tag_q;
  assign h = h_q;
  assign lower = lower_q;
  assign upper = upper_q;
  assign below = below_q;
  assign above = above_q;
  assign restarts = restarts_q;
  assign square = square_q;
  assign count = count_q;
  assign cap_flag = cap_q;
  assign error_flag = error_q;
  assign error_kind = error_kind_q;

  // spill or refill of the second entry
  assign spill = step_valid & step_push & ~top_last & ~stack_full & (depth >= 5'd2);
  assign refill = step_valid & ~step_push & top_last & (depth >= 5'd3);
  assign stack_index = spill ? (depth[3:0] - 4'd2) : (depth[3:0] - 4'd3);
  assign spill_entry = top1;

endmodule
