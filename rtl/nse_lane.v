module nse_lane #(
  parameter LANE = 0
) (
  input         clk,
  input         rst,
  input         scan_en,

  input  [8:0]  cfg_window_lo,
  input  [8:0]  cfg_window_hi,
  input  [3:0]  cfg_restart_cap,

  input         ctx_load_valid,
  input  [2:0]  ctx_load_index,
  input  [79:0] ctx_load_query,
  output [7:0]  ctx_done,

  input  [1:0]  phase,
  output        req_valid,
  output        req_kind,
  output [9:0]  req_addr,
  output        req_owned,
  input         req_grant,
  input  [86:0] rd_data,

  output        res_valid,
  output [63:0] res_data,
  input         res_credit,

  output        ev_node_test,
  output        ev_particle_test,
  output        ev_conflict,
  output        ev_restart,
  output        ev_cap,
  output        ev_error_bound,
  output        ev_error_overflow,
  output        ev_query_done
);

  localparam integer LANE_BANK = LANE % 4;
  localparam [1:0] LANE_OFFSET = LANE_BANK[1:0];

  genvar c;

  // context outputs
  wire [7:0]   radius_request;
  wire [7:0]   radius_init;
  wire [7:0]   summary_request;
  wire [7:0]   final_walk;
  wire [7:0]   node_ready;
  wire [79:0]  node_address;
  wire [31:0]  particle_ready;
  wire [63:0]  stream_group;
  wire [127:0] query_x;
  wire [127:0] query_y;
  wire [127:0] query_z;
  wire [127:0] tag;
  wire [127:0] h;
  wire [127:0] lower;
  wire [127:0] upper;
  wire [7:0]   below;
  wire [7:0]   above;
  wire [31:0]  restarts;
  wire [255:0] square;
  wire [95:0]  count;
  wire [7:0]   cap_flag;
  wire [7:0]   error_flag;
  wire [7:0]   error_kind;
  wire [7:0]   spill;
  wire [7:0]   refill;
  wire [31:0]  stack_index;
  wire [111:0] spill_entry;

  // context inputs
  wire [7:0]   load_vector;
  wire [7:0]   issue_node;
  wire [7:0]   issue_particle;
  wire [7:0]   drop_vector;
  wire [7:0]   step_vector;
  wire [7:0]   inside_vector;
  wire [7:0]   refill_vector;
  wire [7:0]   in_flight;
  wire [7:0]   radius_vector;
  wire [7:0]   summary_taken;

  // pipeline registers
  reg          req_valid_q;
  reg          req_kind_q;
  reg  [9:0]   req_addr_q;
  reg          req_owned_q;
  reg  [2:0]   context_1;

  reg          valid_2;
  reg          kind_2;
  reg  [2:0]   context_2;

  reg          valid_3;
  reg          kind_3;
  reg  [2:0]   context_3;
  reg  [86:0]  record_3;
  reg  [15:0]  point_x_3;
  reg  [15:0]  point_y_3;
  reg  [15:0]  point_z_3;

  reg          valid_4;
  reg          kind_4;
  reg  [2:0]   context_4;
  reg  [31:0]  payload_4;

  reg          valid_5;
  reg          kind_5;
  reg  [2:0]   context_5;
  reg  [31:0]  payload_5;

  reg          valid_6;
  reg          kind_6;
  reg  [2:0]   context_6;
  reg  [31:0]  payload_6;

  reg          valid_7;
  reg          kind_7;
  reg  [2:0]   context_7;
  reg  [31:0]  payload_7;

  reg          refill_pending;
  reg  [2:0]   refill_context;

  reg  [3:0]   credits;
  reg          conflict_q;

  wire         hit_7;
  wire [63:0]  stack_rd_data;

  // radius unit outputs
  wire         radius_write;
  wire [2:0]   radius_context;
  wire         radius_square_write;
  wire [15:0]  radius_h;
  wire [15:0]  radius_lower;
  wire [15:0]  radius_upper;
  wire         radius_below;
  wire         radius_above;
  wire [3:0]   radius_restarts;
  wire [31:0]  radius_square;
  wire         radius_final;
  wire         radius_cap;
  wire         radius_restart_event;

  // issue
  wire [1:0]   owned_bank = phase + LANE_OFFSET;
  wire         summary_waiting = (summary_request != 8'd0);
  wire         final_credit = (credits != 4'd0) & ~summary_waiting;
  wire [7:0]   owned_node;
  wire [7:0]   other_node;
  wire [7:0]   owned_particle;
  wire         issue_valid;
  wire         issue_kind;
  wire         issue_owned;
  wire [7:0]   issue_select;
  wire [2:0]   issue_context;

  generate
    for (c = 0; c < 8; c = c + 1) begin : g_class
      wire node_owned = (node_address[c * 10 +: 2] == owned_bank);
      assign owned_node[c] = node_ready[c] & node_owned;
      assign other_node[c] = node_ready[c] & ~node_owned;
      assign owned_particle[c] = particle_ready[c * 4 + owned_bank] & (~final_walk[c] | final_credit);
    end
  endgenerate

  nse_lane_issue u_issue (
    .clk            (clk),
    .rst            (rst),
    .owned_node     (owned_node),
    .owned_particle (owned_particle),
    .other_node     (other_node),
    .issue_valid    (issue_valid),
    .issue_kind     (issue_kind),
    .issue_owned    (issue_owned),
    .issue_select   (issue_select),
    .issue_context  (issue_context)
  );

  reg [9:0] selected_node_address;
  reg [7:0] selected_group;
  integer   i;
  integer   j;
  integer   k;

  always @(*) begin
    selected_node_address = 10'd0;
    selected_group = 8'd0;
    for (i = 0; i < 8; i = i + 1) begin
      selected_node_address = selected_node_address | (node_address[i * 10 +: 10] & {10{issue_select[i]}});
      selected_group = selected_group | (stream_group[i * 8 +: 8] & {8{issue_select[i]}});
    end
  end

  wire [9:0] issue_address = issue_kind ? {selected_group, owned_bank} : selected_node_address;
  wire       final_issue = issue_kind & ((issue_select & final_walk) != 8'd0);

  assign issue_node = issue_select & {8{~issue_kind}};
  assign issue_particle = issue_select & {8{issue_kind}};

  // request register
  always @(posedge clk) begin
    if (rst)
      req_valid_q <= 1'b0;
    else
      req_valid_q <= issue_valid;
  end

  always @(posedge clk) begin
    req_kind_q <= issue_kind;
    req_addr_q <= issue_address;
    req_owned_q <= issue_owned;
    context_1 <= issue_context;
  end

  assign req_valid = req_valid_q;
  assign req_kind = req_kind_q;
  assign req_addr = req_addr_q;
  assign req_owned = req_owned_q;

  // grant or drop
  wire drop = req_valid_q & ~req_grant;

  always @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      conflict_q <= 1'b0;
    end else begin
      valid_2 <= req_valid_q & req_grant;
      conflict_q <= drop;
    end
  end

  always @(posedge clk) begin
    kind_2 <= req_kind_q;
    context_2 <= context_1;
  end

  // read register
  always @(posedge clk) begin
    if (rst)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2;
  end

  always @(posedge clk) begin
    kind_3 <= kind_2;
    context_3 <= context_2;
    record_3 <= rd_data;
    point_x_3 <= query_x[context_2 * 16 +: 16];
    point_y_3 <= query_y[context_2 * 16 +: 16];
    point_z_3 <= query_z[context_2 * 16 +: 16];
  end

  // record fields
  wire [7:0] child_mask = record_3[59:52];
  wire       leaf_3 = (child_mask == 8'd0);
  wire [3:0] child_count = {3'd0, child_mask[0]} + {3'd0, child_mask[1]} + {3'd0, child_mask[2]} +
                           {3'd0, child_mask[3]} + {3'd0, child_mask[4]} + {3'd0, child_mask[5]} +
                           {3'd0, child_mask[6]} + {3'd0, child_mask[7]};
  wire [9:0] target_address = leaf_3 ? record_3[79:70] : record_3[69:60];
  wire [6:0] target_count = leaf_3 ? record_3[86:80] : {3'd0, child_count};
  wire [31:0] payload_3 = kind_3 ? record_3[79:48] : {14'd0, leaf_3, target_count, target_address};

  nse_distance u_distance (
    .clk           (clk),
    .point_x       (point_x_3),
    .point_y       (point_y_3),
    .point_z       (point_z_3),
    .center_x      (record_3[15:0]),
    .center_y      (record_3[31:16]),
    .center_z      (record_3[47:32]),
    .level         (record_3[51:48]),
    .is_particle   (kind_3),
    .square_radius (square[context_5 * 32 +: 32]),
    .hit           (hit_7)
  );

  // side band
  always @(posedge clk) begin
    if (rst) begin
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
    end
  end

  always @(posedge clk) begin
    kind_4 <= kind_3;
    context_4 <= context_3;
    payload_4 <= payload_3;
    kind_5 <= kind_4;
    context_5 <= context_4;
    payload_5 <= payload_4;
    kind_6 <= kind_5;
    context_6 <= context_5;
    payload_6 <= payload_5;
    kind_7 <= kind_6;
    context_7 <= context_6;
    payload_7 <= payload_6;
  end

  // write-back
  wire [7:0] context_7_select = 8'd1 << context_7;
  wire       final_7 = ((context_7_select & final_walk) != 8'd0);
  wire       neighbor = valid_7 & kind_7 & hit_7 & final_7;
  wire       credit_return = valid_7 & kind_7 & ~hit_7 & final_7;

  assign step_vector = context_7_select & {8{valid_7 & ~kind_7}};
  assign inside_vector = context_7_select & {8{valid_7 & kind_7 & hit_7}};

  // stack spill and refill
  reg [3:0]  step_index;
  reg [13:0] step_entry;

  always @(*) begin
    step_index = 4'd0;
    step_entry = 14'd0;
    for (j = 0; j < 8; j = j + 1) begin
      step_index = step_index | (stack_index[j * 4 +: 4] & {4{step_vector[j]}});
      step_entry = step_entry | (spill_entry[j * 14 +: 14] & {14{step_vector[j]}});
    end
  end

  wire       stack_write = (spill != 8'd0);
  wire       stack_read = (refill != 8'd0);
  wire [6:0] stack_address = {context_7, step_index};

  nse_stack_ram u_stack (
    .clk     (clk),
    .rd_en   (stack_read),
    .rd_addr (stack_address),
    .rd_data (stack_rd_data),
    .wr_en   (stack_write),
    .wr_addr (stack_address),
    .wr_data ({50'd0, step_entry})
  );

  always @(posedge clk) begin
    if (rst)
      refill_pending <= 1'b0;
    else
      refill_pending <= stack_read;
  end

  always @(posedge clk) begin
    refill_context <= context_7;
  end

  assign refill_vector = (8'd1 << refill_context) & {8{refill_pending}};

  // tests in flight per context
  assign in_flight = ((8'd1 << context_1) & {8{req_valid_q}}) |
                     ((8'd1 << context_2) & {8{valid_2}}) |
                     ((8'd1 << context_3) & {8{valid_3}}) |
                     ((8'd1 << context_4) & {8{valid_4}}) |
                     ((8'd1 << context_5) & {8{valid_5}}) |
                     ((8'd1 << context_6) & {8{valid_6}}) |
                     ((8'd1 << context_7) & {8{valid_7}}) |
                     refill_vector;

  assign drop_vector = (8'd1 << context_1) & {8{drop}};
  assign load_vector = (8'd1 << ctx_load_index) & {8{ctx_load_valid}};
  assign radius_vector = (8'd1 << radius_context) & {8{radius_write}};

  // contexts
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_context
      nse_lane_context u_context (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .load_valid          (load_vector[c]),
        .load_query          (ctx_load_query),
        .issue_node          (issue_node[c]),
        .issue_particle      (issue_particle[c]),
        .issue_bank          (owned_bank),
        .drop                (drop_vector[c]),
        .step_valid          (step_vector[c]),
        .step_overlap        (hit_7),
        .step_leaf           (payload_7[17]),
        .step_address        (payload_7[9:0]),
        .step_count          (payload_7[16:10]),
        .particle_inside     (inside_vector[c]),
        .refill_valid        (refill_vector[c]),
        .refill_entry        (stack_rd_data[13:0]),
        .in_flight           (in_flight[c]),
        .radius_write        (radius_vector[c]),
        .radius_square_write (radius_square_write),
        .radius_h            (radius_h),
        .radius_lower        (radius_lower),
        .radius_upper        (radius_upper),
        .radius_below        (radius_below),
        .radius_above        (radius_above),
        .radius_restarts     (radius_restarts),
        .radius_square       (radius_square),
        .radius_final        (radius_final),
        .radius_cap          (radius_cap),
        .summary_taken       (summary_taken[c]),
        .radius_request      (radius_request[c]),
        .radius_init         (radius_init[c]),
        .summary_request     (summary_request[c]),
        .final_walk          (final_walk[c]),
        .node_ready          (node_ready[c]),
        .node_address        (node_address[c * 10 +: 10]),
        .particle_ready      (particle_ready[c * 4 +: 4]),
        .stream_group        (stream_group[c * 8 +: 8]),
        .query_x             (query_x[c * 16 +: 16]),
        .query_y             (query_y[c * 16 +: 16]),
        .query_z             (query_z[c * 16 +: 16]),
        .tag                 (tag[c * 16 +: 16]),
        .h                   (h[c * 16 +: 16]),
        .lower               (lower[c * 16 +: 16]),
        .upper               (upper[c * 16 +: 16]),
        .below               (below[c]),
        .above               (above[c]),
        .restarts            (restarts[c * 4 +: 4]),
        .square              (square[c * 32 +: 32]),
        .count               (count[c * 12 +: 12]),
        .cap_flag            (cap_flag[c]),
        .error_flag          (error_flag[c]),
        .error_kind          (error_kind[c]),
        .spill               (spill[c]),
        .refill              (refill[c]),
        .stack_index         (stack_index[c * 4 +: 4]),
        .spill_entry         (spill_entry[c * 14 +: 14])
      );
    end
  endgenerate

  // radius controller
  nse_radius u_radius (
    .clk              (clk),
    .rst              (rst),
    .window_lo        (cfg_window_lo),
    .window_hi        (cfg_window_hi),
    .restart_cap      (cfg_restart_cap),
    .request          (radius_request),
    .request_init     (radius_init),
    .context_h        (h),
    .context_lower    (lower),
    .context_upper    (upper),
    .context_below    (below),
    .context_above    (above),
    .context_restarts (restarts),
    .context_count    (count),
    .write            (radius_write),
    .write_context    (radius_context),
    .write_square     (radius_square_write),
    .h                (radius_h),
    .lower            (radius_lower),
    .upper            (radius_upper),
    .below            (radius_below),
    .above            (radius_above),
    .restarts         (radius_restarts),
    .square           (radius_square),
    .final_walk       (radius_final),
    .cap              (radius_cap),
    .restart_event    (radius_restart_event)
  );

  // summary choice: waiting summaries are taken in turn, the lowest waiting
  // context above the one taken last, else the lowest waiting context
  reg  [2:0] summary_last;
  wire [7:0] summary_after = summary_request & ~((8'd2 << summary_last) - 8'd1);
  wire [7:0] summary_turn = (summary_after != 8'd0) ? summary_after : summary_request;
  wire [7:0] summary_pick = summary_turn & (~summary_turn + 8'd1);
  wire       summary_go = summary_waiting & ~neighbor & (credits != 4'd0);
  wire [2:0] summary_index = {|(summary_pick & 8'b1111_0000), |(summary_pick & 8'b1100_1100),
                              |(summary_pick & 8'b1010_1010)};

  always @(posedge clk) begin
    if (rst)
      summary_last <= 3'd7;
    else if (summary_go)
      summary_last <= summary_index;
  end

  assign summary_taken = summary_pick & {8{summary_go}};

  reg [15:0] summary_tag;
  reg [15:0] summary_h;
  reg [11:0] summary_count;
  reg [3:0]  summary_restarts;
  reg [15:0] neighbor_tag;

  always @(*) begin
    summary_tag = 16'd0;
    summary_h = 16'd0;
    summary_count = 12'd0;
    summary_restarts = 4'd0;
    neighbor_tag = 16'd0;
    for (k = 0; k < 8; k = k + 1) begin
      summary_tag = summary_tag | (tag[k * 16 +: 16] & {16{summary_pick[k]}});
      summary_h = summary_h | (h[k * 16 +: 16] & {16{summary_pick[k]}});
      summary_count = summary_count | (count[k * 12 +: 12] & {12{summary_pick[k] & ~error_flag[k]}});
      summary_restarts = summary_restarts | (restarts[k * 4 +: 4] & {4{summary_pick[k]}});
      neighbor_tag = neighbor_tag | (tag[k * 16 +: 16] & {16{context_7_select[k]}});
    end
  end

  wire summary_cap = ((summary_pick & cap_flag) != 8'd0);
  wire summary_error = ((summary_pick & error_flag) != 8'd0);
  wire summary_kind = ((summary_pick & error_flag & error_kind) != 8'd0);

  wire [63:0] summary_beat = {11'd0, 1'b0, summary_restarts, summary_h, summary_count,
                              summary_kind, summary_error, summary_cap, 1'b1, summary_tag};
  wire [63:0] neighbor_beat = {payload_7, 16'd0, neighbor_tag};

  // result beat
  reg        res_valid_q;
  reg [63:0] res_data_q;
  reg [7:0]  ctx_done_q;
  reg        query_done_q;
  reg        cap_q;
  reg        error_bound_q;
  reg        error_overflow_q;

  always @(posedge clk) begin
    if (rst) begin
      res_valid_q <= 1'b0;
      ctx_done_q <= 8'd0;
      query_done_q <= 1'b0;
      cap_q <= 1'b0;
      error_bound_q <= 1'b0;
      error_overflow_q <= 1'b0;
    end else begin
      res_valid_q <= neighbor | summary_go;
      ctx_done_q <= summary_taken;
      query_done_q <= summary_go;
      cap_q <= summary_go & summary_cap;
      error_bound_q <= summary_go & summary_error & ~summary_kind;
      error_overflow_q <= summary_go & summary_kind;
    end
  end

  always @(posedge clk) begin
    if (neighbor)
      res_data_q <= neighbor_beat;
    else if (summary_go)
      res_data_q <= summary_beat;
  end

  // result credits
  wire [3:0] credits_taken = {3'd0, final_issue} + {3'd0, summary_go};
  wire [3:0] credits_given = {3'd0, credit_return} + {3'd0, res_credit};

  always @(posedge clk) begin
    if (rst)
      credits <= 4'd8;
    else
      credits <= credits + credits_given - credits_taken;
  end

  assign res_valid = res_valid_q;
  assign res_data = res_data_q;
  assign ctx_done = ctx_done_q;

  // events
  assign ev_node_test = valid_2 & ~kind_2;
  assign ev_particle_test = valid_2 & kind_2;
  assign ev_conflict = conflict_q;
  assign ev_restart = radius_restart_event;
  assign ev_cap = cap_q;
  assign ev_error_bound = error_bound_q;
  assign ev_error_overflow = error_overflow_q;
  assign ev_query_done = query_done_q;

endmodule
