module nse_reset_sync (
    input  clk,
    input  reset_in_n,
    output reset
);

    wire reset_in_synced_n;
    reg  reset_q;

    nse_sync #(.WIDTH(1)) u_sync (
        .clk (clk),
        .d   (reset_in_n),
        .q   (reset_in_synced_n)
    );

    // extra stage drives the reset tree, so the synchronizer's last flop has one load
    always @(posedge clk) begin
        reset_q <= ~reset_in_synced_n;
    end

    assign reset = reset_q;

endmodule
