module nse_status (
    input         clk,
    input         rst,
    input         error_bound,
    input         error_overflow,
    input         clear_bound,
    input         clear_overflow,
    input         tree_loaded,
    input         loading,
    input         busy,
    input         config_received,
    input  [5:0]  free_count,
    output [31:0] status_word
);

    reg sticky_bound;
    reg sticky_overflow;

    // an event in the cycle of a clear wins
    always @(posedge clk) begin
        if (rst) begin
            sticky_bound <= 1'b0;
            sticky_overflow <= 1'b0;
        end else begin
            sticky_bound <= error_bound || (sticky_bound && !clear_bound);
            sticky_overflow <= error_overflow || (sticky_overflow && !clear_overflow);
        end
    end

    // spare bits for a metal change, inputs tied low
    (* keep *) reg [1:0]  spare_low;
    (* keep *) reg [17:0] spare_high;

    always @(posedge clk) begin
        spare_low <= 2'd0;
        spare_high <= 18'd0;
    end

    assign status_word = {spare_high, free_count, config_received, busy, loading, tree_loaded,
                          spare_low, sticky_overflow, sticky_bound};

endmodule
