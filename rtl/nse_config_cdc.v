module nse_config_cdc (
    input        clk_fabric,
    input        rst_fabric,
    input  [8:0] window_lo,
    input  [8:0] window_hi,
    input  [3:0] restart_cap,
    input  [1:0] clear_set,
    input        word_written,
    output       write_pending,

    input        clk_core,
    input        rst_core,
    output [8:0] cfg_window_lo,
    output [8:0] cfg_window_hi,
    output [3:0] cfg_restart_cap,
    output       cfg_received,
    output       clear_bound,
    output       clear_overflow
);

    localparam [31:0] DEFAULT_WORD = 32'h0030_883C;

    wire request_synced;
    wire acknowledge_synced;
    reg  request;
    reg  acknowledge;

    // fabric side

    // after a fabric reset the acknowledge must stay low for eight cycles before the
    // holding register is reloaded, so that a core capture of a cut request still
    // sees a stable word
    reg  [7:0] settle;
    reg  [1:0] clears_waiting;
    reg        writes_waiting;
    reg        writes_sent;

    // no reset, and kept whole since the spare bits carry metal changes
    (* keep *) reg [31:0] hold;

    nse_sync #(.WIDTH(1)) u_acknowledge_sync (
        .clk (clk_fabric),
        .d   (acknowledge),
        .q   (acknowledge_synced)
    );

    wire settled = settle[7];
    wire load_hold = settled && !request && !acknowledge_synced;
    wire round_done = request && acknowledge_synced;

    always @(posedge clk_fabric) begin
        if (rst_fabric)
            settle <= 8'd0;
        else
            settle <= ({settle[6:0], 1'b1} & {8{~acknowledge_synced}}) | {8{settle[7]}};
    end

    always @(posedge clk_fabric) begin
        if (rst_fabric) begin
            request <= 1'b0;
            clears_waiting <= 2'b00;
        end else begin
            if (round_done)
                request <= 1'b0;
            else if (load_hold)
                request <= 1'b1;
            clears_waiting <= (load_hold ? 2'b00 : clears_waiting) | clear_set;
        end
    end

    always @(posedge clk_fabric) begin
        if (load_hold)
            hold <= {5'd0, 1'b0, clears_waiting, 2'b00, restart_cap, window_hi, window_lo};
    end

    // a write is pending until a round loaded after it has been acknowledged
    always @(posedge clk_fabric) begin
        if (rst_fabric) begin
            writes_waiting <= 1'b0;
            writes_sent <= 1'b0;
        end else begin
            writes_waiting <= (writes_waiting && !load_hold) || word_written;
            if (load_hold)
                writes_sent <= writes_waiting;
            else if (round_done)
                writes_sent <= 1'b0;
        end
    end

    assign write_pending = writes_waiting || writes_sent;

    // core side, running through a core reset

    nse_sync #(.WIDTH(1)) u_request_sync (
        .clk (clk_core),
        .d   (request),
        .q   (request_synced)
    );

    always @(posedge clk_core) begin
        acknowledge <= request_synced;
    end

    wire capture = request_synced && !acknowledge;

    // verilator lint_off UNUSEDSIGNAL
    (* keep *) reg [31:0] word;
    // verilator lint_on UNUSEDSIGNAL
    reg                   received;
    reg                   captured;

    always @(posedge clk_core) begin
        if (rst_core) begin
            word <= DEFAULT_WORD;
            received <= 1'b0;
            captured <= 1'b0;
        end else begin
            captured <= capture;
            if (capture) begin
                word <= hold;
                received <= 1'b1;
            end
        end
    end

    assign cfg_window_lo = word[8:0];
    assign cfg_window_hi = word[17:9];
    assign cfg_restart_cap = word[21:18];
    assign cfg_received = received;
    assign clear_bound = captured && word[24];
    assign clear_overflow = captured && word[25];

endmodule
