module nse_engine (clk_core,
    query_valid,
    result_valid);
 input clk_core;
 input query_valid;
 output result_valid;

 wire clock;
 wire busy;
 wire busy_n;
 wire both;
 wire valid_q;
 wire [1:0] read;

 BUFx2_ASAP7_75t_R clkbuf_0_clk_core (.A(clk_core),
    .Y(clock));
 DFFHQNx1_ASAP7_75t_L \u_dispatch.busy_q$_DFF_P_  (.CLK(clock),
    .D(both),
    .QN(busy));
 INVx1_ASAP7_75t_R _000001_ (.A(busy),
    .Y(busy_n));
 AND2x2_ASAP7_75t_R _000002_ (.A(busy_n),
    .B(query_valid),
    .Y(both));
 DFFHQNx1_ASAP7_75t_L \u_result_merge.result_valid$_DFF_P_  (.CLK(clock),
    .D(both),
    .QN(valid_q));
 BUFx2_ASAP7_75t_R output1 (.A(valid_q),
    .Y(result_valid));
 fakeram_256x128 \u_node_bank0.u_macro  (.clk(clock),
    .ce_in(busy_n),
    .rd_out({read[1],
    read[0]}));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule
