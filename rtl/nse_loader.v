module nse_loader (
    input             clk,
    input             rst,
    input             load_accept,
    input             load_target_in,
    input      [9:0]  load_address_in,
    input      [86:0] load_record_in,
    output reg        load_write,
    output reg        load_target,
    output reg [9:0]  load_address,
    output reg [86:0] load_wdata
);

    always @(posedge clk) begin
        if (rst)
            load_write <= 1'b0;
        else
            load_write <= load_accept;
    end

    always @(posedge clk) begin
        if (load_accept) begin
            load_target <= load_target_in;
            load_address <= load_address_in;
            load_wdata <= load_record_in;
        end
    end

endmodule
