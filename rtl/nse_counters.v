module nse_counters #(
    parameter NUM_LANES = 4
) (
    input                  clk,
    input                  rst,
    input                  scan_en,

    input  [NUM_LANES-1:0] ev_node_test,
    input  [NUM_LANES-1:0] ev_particle_test,
    input  [NUM_LANES-1:0] ev_query_done,
    input  [NUM_LANES-1:0] ev_restart,
    input  [NUM_LANES-1:0] ev_cap,
    input  [NUM_LANES-1:0] ev_error_bound,
    input  [NUM_LANES-1:0] ev_error_overflow,
    input  [NUM_LANES-1:0] ev_conflict,
    input                  ev_load_beat,

    output [255:0]         counters,
    output                 carry_pending
);

    // lane events in the order of the register map
    wire [NUM_LANES-1:0] events [0:6];

    assign events[0] = ev_node_test;
    assign events[1] = ev_particle_test;
    assign events[2] = ev_query_done;
    assign events[3] = ev_restart;
    assign events[4] = ev_cap;
    assign events[5] = ev_error_bound | ev_error_overflow;
    assign events[6] = ev_conflict;

    wire [7:0] carries;

    // event counts per cycle, then counters, each behind its own clock gate
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_counter
            wire        counter_clk;
            reg  [2:0]  increment;
            reg  [15:0] low;
            reg  [15:0] high;
            reg         carry;

            if (g == 7) begin : g_load
                always @(posedge clk) begin
                    if (rst)
                        increment <= 3'd0;
                    else
                        increment <= {2'd0, ev_load_beat};
                end
            end else begin : g_lanes
                reg [2:0] sum;
                integer   l;

                always @(*) begin
                    sum = 3'd0;
                    for (l = 0; l < NUM_LANES; l = l + 1)
                        sum = sum + {2'd0, events[g][l]};
                end

                always @(posedge clk) begin
                    if (rst)
                        increment <= 3'd0;
                    else
                        increment <= sum;
                end
            end

            nse_clock_gate u_gate (
                .clk         (clk),
                .enable      (rst || increment != 3'd0 || carry),
                .test_enable (scan_en),
                .gated_clk   (counter_clk)
            );

            // the carry out of the low half reaches the high half a cycle later, so no 32-bit
            // carry chain sits in one cycle and the value reads short while the carry is pending
            always @(posedge counter_clk) begin
                if (rst) begin
                    low <= 16'd0;
                    carry <= 1'b0;
                    high <= 16'd0;
                end else begin
                    {carry, low} <= {1'b0, low} + {14'd0, increment};
                    high <= high + {15'd0, carry};
                end
            end

            assign counters[g*32 +: 32] = {high, low};
            assign carries[g] = carry;
        end
    endgenerate

    assign carry_pending = carries != 8'd0;

endmodule
