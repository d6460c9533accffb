module nse_snapshot_cdc (
    input              clk_fabric,
    input              rst_fabric,
    input              start,
    output reg         done,
    output reg [31:0]  status_copy,
    output reg [255:0] counter_copy,

    input              clk_core,
    input              scan_en,
    input      [31:0]  status_word,
    input      [255:0] counters,
    input              carry_pending
);

    wire request_synced;
    wire acknowledge_synced;
    reg  request;
    reg  acknowledge;

    // fabric side

    // after a fabric reset the acknowledge must stay low for eight cycles before a new
    // request, so that the answer to a cut request is never taken for a new one
    reg  [7:0] settle;
    reg        pending;

    nse_sync #(.WIDTH(1)) u_acknowledge_sync (
        .clk (clk_fabric),
        .d   (acknowledge),
        .q   (acknowledge_synced)
    );

    wire settled = settle[7];
    wire capture = request && acknowledge_synced;

    always @(posedge clk_fabric) begin
        if (rst_fabric)
            settle <= 8'd0;
        else
            settle <= ({settle[6:0], 1'b1} & {8{~acknowledge_synced}}) | {8{settle[7]}};
    end

    always @(posedge clk_fabric) begin
        if (rst_fabric) begin
            pending <= 1'b0;
            request <= 1'b0;
            done <= 1'b0;
        end else begin
            pending <= (pending || start) && !capture;
            if (capture)
                request <= 1'b0;
            else if (pending && settled && !acknowledge_synced)
                request <= 1'b1;
            done <= capture;
        end
    end

    // no reset, loaded as the acknowledge rises and held until the next request
    reg [287:0] hold;

    wire copy_clk;

    nse_clock_gate u_copy_gate (
        .clk         (clk_fabric),
        .enable      (capture || rst_fabric),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk) begin
        if (rst_fabric) begin
            status_copy <= 32'd0;
            counter_copy <= 256'd0;
        end else begin
            status_copy <= hold[31:0];
            counter_copy <= hold[287:32];
        end
    end

    // core side, running through a core reset

    nse_sync #(.WIDTH(1)) u_request_sync (
        .clk (clk_core),
        .d   (request),
        .q   (request_synced)
    );

    // a counter reads short in the cycle its carry is in flight, so the capture waits for a
    // cycle with none
    wire capture_core = request_synced && !acknowledge && !carry_pending;

    always @(posedge clk_core) begin
        acknowledge <= capture_core || (request_synced && acknowledge);
    end

    wire hold_clk;

    nse_clock_gate u_hold_gate (
        .clk         (clk_core),
        .enable      (capture_core),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold <= {counters, status_word};
    end

endmodule
