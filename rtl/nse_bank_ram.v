module nse_bank_ram #(
    parameter WIDTH = 87
) (
    input              clk,
    input              ce,
    input              we,
    input  [7:0]       addr,
    input  [WIDTH-1:0] wdata,
    output [WIDTH-1:0] rdata
);

    // verilator lint_off UNUSEDSIGNAL
    wire [127:0] macro_rdata;
    // verilator lint_on UNUSEDSIGNAL

    // bits above the record are written as zero and not read
    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   ({{(128-WIDTH){1'b0}}, wdata}),
        .rd_out  (macro_rdata)
    );

    assign rdata = macro_rdata[WIDTH-1:0];

endmodule
