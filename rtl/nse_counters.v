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

    output [255:0]         counters
);

    // event registers, in the order of the register map
    reg [NUM_LANES-1:0] events [0:6];
    reg                 load_event;

    always @(posedge clk) begin
        if (rst) begin
            events[0] <= {NUM_LANES{1'b0}};
            events[1] <= {NUM_LANES{1'b0}};
            events[2] <= {NUM_LANES{1'b0}};
            events[3] <= {NUM_LANES{1'b0}};
            events[4] <= {NUM_LANES{1'b0}};
            events[5] <= {NUM_LANES{1'b0}};
            events[6] <= {NUM_LANES{1'b0}};
            load_event <= 1'b0;
        end else begin
            events[0] <= ev_node_test;
            events[1] <= ev_particle_test;
            events[2] <= ev_query_done;
            events[3] <= ev_restart;
            events[4] <= ev_cap;
            events[5] <= ev_error_bound | ev_error_overflow;
            events[6] <= ev_conflict;
            load_event <= ev_load_beat;
        end
    end

    // counters, each behind its own clock gate
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_counter
            wire       counter_clk;
            reg [2:0]  increment;
            reg [31:0] value;

            if (g == 7) begin : g_load
                always @(*) begin
                    increment = {2'd0, load_event};
                end
            end else begin : g_lanes
                integer l;

                always @(*) begin
                    increment = 3'd0;
                    for (l = 0; l < NUM_LANES; l = l + 1)
                        increment = increment + {2'd0, events[g][l]};
                end
            end

            nse_clock_gate u_gate (
                .clk         (clk),
                .enable      (rst || increment != 3'd0),
                .test_enable (scan_en),
                .gated_clk   (counter_clk)
            );

            always @(posedge counter_clk) begin
                if (rst)
                    value <= 32'd0;
                else
                    value <= value + {29'd0, increment};
            end

            assign counters[g*32 +: 32] = value;
        end
    endgenerate

endmodule
