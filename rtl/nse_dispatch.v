module nse_dispatch #(
    parameter NUM_LANES = 4
) (
    input                        clk,
    input                        rst,

    input                        port_query_valid,
    input                        port_load_valid,
    input                        port_load_last,
    input                        query_valid,
    input  [79:0]                query_data,
    input                        load_valid,
    input                        config_received,
    input  [NUM_LANES*8-1:0]     ctx_done,

    output reg                   query_ready,
    output reg                   load_ready,
    output                       load_accept,

    output reg [NUM_LANES-1:0]   ctx_load_valid,
    output reg [2:0]             ctx_load_index,
    output reg [79:0]            ctx_load_query,

    output                       tree_loaded,
    output                       loading,
    output                       busy,
    output [5:0]                 free_count
);

    localparam integer CONTEXTS = NUM_LANES * 8;

    localparam [1:0] LOADING = 2'd0;
    localparam [1:0] QUERIES = 2'd1;
    localparam [1:0] DRAINING = 2'd2;

    reg  [1:0]          state;
    reg  [1:0]          state_next;
    reg                 query_ready_seen;
    reg                 load_ready_seen;
    reg  [5:0]          free_q;
    reg  [CONTEXTS-1:0] busy_q;
    reg  [CONTEXTS-1:0] choice;

    // B0 moves the threshold to 2 by rewiring the tie cells on these inputs
    (* keep *) reg [5:0] threshold;

    always @(posedge clk) begin
        threshold <= 6'd1;
    end

    // transfers at the ports in this cycle
    wire query_take = port_query_valid && query_ready;
    wire last_take = port_load_valid && port_load_last && load_ready;

    // the same transfers one cycle later, with their registered beats
    wire query_accept = query_valid && query_ready_seen;

    assign load_accept = load_valid && load_ready_seen;

    always @(posedge clk) begin
        if (rst) begin
            query_ready_seen <= 1'b0;
            load_ready_seen <= 1'b0;
        end else begin
            query_ready_seen <= query_ready;
            load_ready_seen <= load_ready;
        end
    end

    // stream owner
    // a query taken in this cycle or the one before is not yet in busy_q, so draining
    // also needs query_ready low in both
    wire drained = !query_ready && !query_ready_seen && busy_q == {CONTEXTS{1'b0}};

    always @(*) begin
        state_next = state;
        case (state)
            LOADING: begin
                if (last_take)
                    state_next = QUERIES;
            end
            QUERIES: begin
                if (port_load_valid)
                    state_next = DRAINING;
            end
            DRAINING: begin
                if (drained)
                    state_next = LOADING;
            end
            default: state_next = LOADING;
        endcase
    end

    always @(posedge clk) begin
        if (rst)
            state <= LOADING;
        else
            state <= state_next;
    end

    // releases and free count
    reg [5:0] release_count;
    integer r;

    always @(*) begin
        release_count = 6'd0;
        for (r = 0; r < CONTEXTS; r = r + 1)
            release_count = release_count + {5'd0, ctx_done[r]};
    end

    wire [5:0] free_next = free_q + release_count - {5'd0, query_accept};

    always @(posedge clk) begin
        if (rst)
            free_q <= CONTEXTS[5:0];
        else
            free_q <= free_next;
    end

    // ready flops from the next cycle's state
    // both outcomes of this cycle's query transfer are compared in advance, so the port
    // inputs only select and gate
    wire enough_if_kept = free_next >= threshold;
    wire enough_if_taken = free_next > threshold;
    wire enough_free = query_take ? enough_if_taken : enough_if_kept;

    always @(posedge clk) begin
        if (rst) begin
            query_ready <= 1'b0;
            load_ready <= 1'b0;
        end else begin
            query_ready <= state == QUERIES && config_received && !port_load_valid && enough_free;
            load_ready <= state_next == LOADING;
        end
    end

    // context occupancy
    wire [CONTEXTS-1:0] busy_kept = busy_q & ~ctx_done;
    wire [CONTEXTS-1:0] busy_taken = busy_kept | choice;

    always @(posedge clk) begin
        if (rst)
            busy_q <= {CONTEXTS{1'b0}};
        else if (query_accept)
            busy_q <= busy_taken;
        else
            busy_q <= busy_kept;
    end

    // next context, in the lane with most free contexts, then the lowest lane and context
    // lanes are compared pairwise rather than in a chain, and the choice is kept one-hot
    function [CONTEXTS-1:0] next_choice;
        input [CONTEXTS-1:0] occupied;
        integer               l;
        integer               j;
        integer               c;
        reg [NUM_LANES*4-1:0] lane_free;
        reg [CONTEXTS-1:0]    first_free;
        reg [NUM_LANES-1:0]   wins;
        reg                   found;
        begin
            for (l = 0; l < NUM_LANES; l = l + 1) begin
                lane_free[l*4 +: 4] = 4'd0;
                found = 1'b0;
                for (c = 0; c < 8; c = c + 1) begin
                    lane_free[l*4 +: 4] = lane_free[l*4 +: 4] + {3'd0, ~occupied[l*8+c]};
                    first_free[l*8+c] = !occupied[l*8+c] && !found;
                    found = found || !occupied[l*8+c];
                end
            end

            for (l = 0; l < NUM_LANES; l = l + 1) begin
                wins[l] = 1'b1;
                for (j = 0; j < NUM_LANES; j = j + 1) begin
                    if (j < l && lane_free[j*4 +: 4] >= lane_free[l*4 +: 4])
                        wins[l] = 1'b0;
                    if (j > l && lane_free[j*4 +: 4] > lane_free[l*4 +: 4])
                        wins[l] = 1'b0;
                end
            end

            for (c = 0; c < CONTEXTS; c = c + 1)
                next_choice[c] = wins[c/8] && first_free[c];
        end
    endfunction

    // both outcomes of this cycle's acceptance are prepared, so it only selects
    wire [CONTEXTS-1:0] next_if_kept = next_choice(busy_kept);
    wire [CONTEXTS-1:0] next_if_taken = next_choice(busy_taken);

    always @(posedge clk) begin
        if (rst)
            choice <= {{(CONTEXTS-1){1'b0}}, 1'b1};
        else if (query_accept)
            choice <= next_if_taken;
        else
            choice <= next_if_kept;
    end

    // context write towards the lanes
    reg [2:0] choice_index;
    integer   k;

    always @(*) begin
        choice_index = 3'd0;
        for (k = 0; k < CONTEXTS; k = k + 1) begin
            if (choice[k])
                choice_index = choice_index | k[2:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            ctx_load_valid <= {NUM_LANES{1'b0}};
        end else begin
            for (k = 0; k < NUM_LANES; k = k + 1)
                ctx_load_valid[k] <= query_accept && choice[k*8 +: 8] != 8'd0;
        end
    end

    always @(posedge clk) begin
        if (query_accept) begin
            ctx_load_index <= choice_index;
            ctx_load_query <= query_data;
        end
    end

    assign tree_loaded = state == QUERIES || state == DRAINING;
    assign loading = state == LOADING;
    assign busy = busy_q != {CONTEXTS{1'b0}};
    assign free_count = free_q;

endmodule
