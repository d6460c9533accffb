module nse_result_merge #(
    parameter NUM_LANES = 4
) (
    input                         clk,
    input                         rst,
    input                         scan_en,

    input      [NUM_LANES-1:0]    lane_res_valid,
    input      [NUM_LANES*64-1:0] lane_res_data,
    output reg [NUM_LANES-1:0]    lane_res_credit,

    output reg                    result_valid,
    output reg [63:0]             result_data,
    input                         result_ready
);

    localparam LANE_BITS = NUM_LANES > 4 ? 3 : 2;

    wire [NUM_LANES-1:0]    not_empty;
    wire [NUM_LANES*64-1:0] head;
    wire [NUM_LANES-1:0]    pop;

    // per-lane fifos, eight beats each
    genvar g;
    generate
        for (g = 0; g < NUM_LANES; g = g + 1) begin : g_fifo
            reg  [3:0]   write_pointer;
            reg  [3:0]   read_pointer;
            wire [511:0] entries;

            // pointers carry a wrap bit, so pop only selects the next read pointer
            always @(posedge clk) begin
                if (rst) begin
                    write_pointer <= 4'd0;
                    read_pointer <= 4'd0;
                end else begin
                    if (lane_res_valid[g])
                        write_pointer <= write_pointer + 4'd1;
                    if (pop[g])
                        read_pointer <= read_pointer + 4'd1;
                end
            end

            genvar e;
            for (e = 0; e < 8; e = e + 1) begin : g_entry
                wire       entry_clk;
                reg [63:0] data;

                nse_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (lane_res_valid[g] && write_pointer[2:0] == e),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    data <= lane_res_data[g*64 +: 64];
                end

                assign entries[e*64 +: 64] = data;
            end

            assign not_empty[g] = write_pointer != read_pointer;
            assign head[g*64 +: 64] = entries[read_pointer[2:0]*64 +: 64];
        end
    endgenerate

    // round robin, the lowest lane above the one served last, else the lowest lane
    reg [LANE_BITS-1:0] last_served;
    reg [LANE_BITS-1:0] select;
    integer k;

    always @(*) begin
        select = last_served;
        for (k = NUM_LANES - 1; k >= 0; k = k - 1) begin
            if (not_empty[k])
                select = k[LANE_BITS-1:0];
        end
        for (k = NUM_LANES - 1; k >= 0; k = k - 1) begin
            if (not_empty[k] && k[LANE_BITS-1:0] > last_served)
                select = k[LANE_BITS-1:0];
        end
    end

    wire found = not_empty != {NUM_LANES{1'b0}};

    // result_ready arrives late from its pin, so it only selects between prepared values
    wire advance = !result_valid || result_ready;

    generate
        for (g = 0; g < NUM_LANES; g = g + 1) begin : g_pop
            wire candidate = found && select == g[LANE_BITS-1:0];

            assign pop[g] = advance && candidate;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            last_served <= {LANE_BITS{1'b0}};
            lane_res_credit <= {NUM_LANES{1'b0}};
            result_valid <= 1'b0;
        end else begin
            lane_res_credit <= pop;
            if (advance) begin
                result_valid <= found;
                if (found)
                    last_served <= select;
            end
        end
    end

    reg [63:0] selected;

    always @(*) begin
        selected = head[63:0];
        for (k = 1; k < NUM_LANES; k = k + 1) begin
            if (select == k[LANE_BITS-1:0])
                selected = head[k*64 +: 64];
        end
    end

    always @(posedge clk) begin
        if (advance && found)
            result_data <= selected;
    end

endmodule
