module nse_engine #(
    parameter NUM_LANES = 4
) (
    input          clk_core,
    input          clk_fabric,
    input          rst_core_n,
    input          rst_fabric_n,

    input          query_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  [127:0] query_data,
    // verilator lint_on UNUSEDSIGNAL
    output         query_ready,

    input          load_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  [127:0] load_data,
    // verilator lint_on UNUSEDSIGNAL
    output         load_ready,

    output         result_valid,
    output [63:0]  result_data,
    input          result_ready,

    input          ahb_hsel,
    input  [11:0]  ahb_haddr,
    input  [1:0]   ahb_htrans,
    input          ahb_hwrite,
    input  [2:0]   ahb_hsize,
    input  [31:0]  ahb_hwdata,
    input          ahb_hready,
    output [31:0]  ahb_hrdata,
    output         ahb_hreadyout,
    output         ahb_hresp,

    input          scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  [7:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output [7:0]   scan_out
);

    // resets
    wire rst_core;
    wire rst_fabric = ~rst_fabric_n;

    nse_reset_sync u_core_reset (
        .clk        (clk_core),
        .reset_in_n (rst_core_n),
        .reset      (rst_core)
    );

    // scan chains are stitched in the layout
    assign scan_out = 8'd0;

    // input registers at the query and load pins
    reg        query_valid_q;
    reg [79:0] query_data_q;
    reg        load_valid_q;
    reg        load_target_q;
    reg [9:0]  load_address_q;
    reg [86:0] load_record_q;

    always @(posedge clk_core) begin
        if (rst_core) begin
            query_valid_q <= 1'b0;
            load_valid_q <= 1'b0;
        end else begin
            query_valid_q <= query_valid;
            load_valid_q <= load_valid;
        end
    end

    always @(posedge clk_core) begin
        query_data_q <= query_data[79:0];
        load_target_q <= load_data[126];
        load_address_q <= load_data[121:112];
        load_record_q <= load_data[86:0];
    end

    // configuration and status crossings
    wire [8:0]   fabric_window_lo;
    wire [8:0]   fabric_window_hi;
    wire [3:0]   fabric_restart_cap;
    wire [1:0]   clear_set;
    wire         word_written;
    wire         write_pending;
    wire         snapshot_start;
    wire         snapshot_done;
    wire [31:0]  status_copy;
    wire [255:0] counter_copy;

    wire [8:0]   cfg_window_lo;
    wire [8:0]   cfg_window_hi;
    wire [3:0]   cfg_restart_cap;
    wire         cfg_received;
    wire         clear_bound;
    wire         clear_overflow;
    wire [31:0]  status_word;
    wire [255:0] counters;
    wire         carry_pending;

    nse_regport u_regport (
        .clk            (clk_fabric),
        .rst            (rst_fabric),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .window_lo      (fabric_window_lo),
        .window_hi      (fabric_window_hi),
        .restart_cap    (fabric_restart_cap),
        .clear_set      (clear_set),
        .word_written   (word_written),
        .write_pending  (write_pending),
        .snapshot_start (snapshot_start),
        .snapshot_done  (snapshot_done),
        .status_copy    (status_copy),
        .counter_copy   (counter_copy)
    );

    nse_config_cdc u_config_cdc (
        .clk_fabric      (clk_fabric),
        .rst_fabric      (rst_fabric),
        .window_lo       (fabric_window_lo),
        .window_hi       (fabric_window_hi),
        .restart_cap     (fabric_restart_cap),
        .clear_set       (clear_set),
        .word_written    (word_written),
        .write_pending   (write_pending),
        .clk_core        (clk_core),
        .rst_core        (rst_core),
        .cfg_window_lo   (cfg_window_lo),
        .cfg_window_hi   (cfg_window_hi),
        .cfg_restart_cap (cfg_restart_cap),
        .cfg_received    (cfg_received),
        .clear_bound     (clear_bound),
        .clear_overflow  (clear_overflow)
    );

    nse_snapshot_cdc u_snapshot_cdc (
        .clk_fabric    (clk_fabric),
        .rst_fabric    (rst_fabric),
        .start         (snapshot_start),
        .done          (snapshot_done),
        .status_copy   (status_copy),
        .counter_copy  (counter_copy),
        .clk_core      (clk_core),
        .scan_en       (scan_en),
        .status_word   (status_word),
        .counters      (counters),
        .carry_pending (carry_pending)
    );

    // dispatch and tree loading
    wire [NUM_LANES*8-1:0] ctx_done;
    wire [NUM_LANES-1:0]   ctx_load_valid;
    wire [2:0]             ctx_load_index;
    wire [79:0]            ctx_load_query;
    wire                   load_accept;
    wire                   tree_loaded;
    wire                   loading;
    wire                   busy;
    wire [5:0]             free_count;

    nse_dispatch #(.NUM_LANES(NUM_LANES)) u_dispatch (
        .clk              (clk_core),
        .rst              (rst_core),
        .port_query_valid (query_valid),
        .port_load_valid  (load_valid),
        .port_load_last   (load_data[127]),
        .query_valid      (query_valid_q),
        .query_data       (query_data_q),
        .load_valid       (load_valid_q),
        .config_received  (cfg_received),
        .ctx_done         (ctx_done),
        .query_ready      (query_ready),
        .load_ready       (load_ready),
        .load_accept      (load_accept),
        .ctx_load_valid   (ctx_load_valid),
        .ctx_load_index   (ctx_load_index),
        .ctx_load_query   (ctx_load_query),
        .tree_loaded      (tree_loaded),
        .loading          (loading),
        .busy             (busy),
        .free_count       (free_count)
    );

    wire        load_write;
    wire        load_target;
    wire [9:0]  load_address;
    wire [86:0] load_wdata;

    nse_loader u_loader (
        .clk             (clk_core),
        .rst             (rst_core),
        .load_accept     (load_accept),
        .load_target_in  (load_target_q),
        .load_address_in (load_address_q),
        .load_record_in  (load_record_q),
        .load_write      (load_write),
        .load_target     (load_target),
        .load_address    (load_address),
        .load_wdata      (load_wdata)
    );

    // lanes
    wire [1:0]               phase;
    wire [NUM_LANES-1:0]     req_valid;
    wire [NUM_LANES-1:0]     req_kind;
    wire [NUM_LANES-1:0]     req_owned;
    wire [NUM_LANES*10-1:0]  req_addr;
    wire [NUM_LANES-1:0]     req_grant;
    wire [NUM_LANES*87-1:0]  rd_data;
    wire [NUM_LANES-1:0]     res_valid;
    wire [NUM_LANES*64-1:0]  res_data;
    wire [NUM_LANES-1:0]     res_credit;
    wire [NUM_LANES-1:0]     ev_node_test;
    wire [NUM_LANES-1:0]     ev_particle_test;
    wire [NUM_LANES-1:0]     ev_conflict;
    wire [NUM_LANES-1:0]     ev_restart;
    wire [NUM_LANES-1:0]     ev_cap;
    wire [NUM_LANES-1:0]     ev_error_bound;
    wire [NUM_LANES-1:0]     ev_error_overflow;
    wire [NUM_LANES-1:0]     ev_query_done;

    genvar i;
    generate
        for (i = 0; i < NUM_LANES; i = i + 1) begin : g_lane
            nse_lane #(.LANE(i)) u_lane (
                .clk               (clk_core),
                .rst               (rst_core),
                .scan_en           (scan_en),
                .cfg_window_lo     (cfg_window_lo),
                .cfg_window_hi     (cfg_window_hi),
                .cfg_restart_cap   (cfg_restart_cap),
                .ctx_load_valid    (ctx_load_valid[i]),
                .ctx_load_index    (ctx_load_index),
                .ctx_load_query    (ctx_load_query),
                .ctx_done          (ctx_done[i*8 +: 8]),
                .phase             (phase),
                .req_valid         (req_valid[i]),
                .req_kind          (req_kind[i]),
                .req_addr          (req_addr[i*10 +: 10]),
                .req_owned         (req_owned[i]),
                .req_grant         (req_grant[i]),
                .rd_data           (rd_data[i*87 +: 87]),
                .res_valid         (res_valid[i]),
                .res_data          (res_data[i*64 +: 64]),
                .res_credit        (res_credit[i]),
                .ev_node_test      (ev_node_test[i]),
                .ev_particle_test  (ev_particle_test[i]),
                .ev_conflict       (ev_conflict[i]),
                .ev_restart        (ev_restart[i]),
                .ev_cap            (ev_cap[i]),
                .ev_error_bound    (ev_error_bound[i]),
                .ev_error_overflow (ev_error_overflow[i]),
                .ev_query_done     (ev_query_done[i])
            );
        end
    endgenerate

    // banks and crossbar
    wire [3:0]    node_ce;
    wire [3:0]    node_we;
    wire [31:0]   node_addr;
    wire [347:0]  node_wdata;
    wire [347:0]  node_rdata;
    wire [3:0]    particle_ce;
    wire [3:0]    particle_we;
    wire [31:0]   particle_addr;
    wire [347:0]  particle_wdata;
    wire [347:0]  particle_rdata;

    nse_bank_xbar #(.NUM_LANES(NUM_LANES)) u_xbar (
        .clk            (clk_core),
        .rst            (rst_core),
        .phase          (phase),
        .req_valid      (req_valid),
        .req_kind       (req_kind),
        .req_owned      (req_owned),
        .req_addr       (req_addr),
        .req_grant      (req_grant),
        .rd_data        (rd_data),
        .load_write     (load_write),
        .load_target    (load_target),
        .load_address   (load_address),
        .load_wdata     (load_wdata),
        .node_ce        (node_ce),
        .node_we        (node_we),
        .node_addr      (node_addr),
        .node_wdata     (node_wdata),
        .node_rdata     (node_rdata),
        .particle_ce    (particle_ce),
        .particle_we    (particle_we),
        .particle_addr  (particle_addr),
        .particle_wdata (particle_wdata),
        .particle_rdata (particle_rdata)
    );

    nse_bank_ram u_node_bank0 (
        .clk   (clk_core),
        .ce    (node_ce[0]),
        .we    (node_we[0]),
        .addr  (node_addr[7:0]),
        .wdata (node_wdata[86:0]),
        .rdata (node_rdata[86:0])
    );

    nse_bank_ram u_node_bank1 (
        .clk   (clk_core),
        .ce    (node_ce[1]),
        .we    (node_we[1]),
        .addr  (node_addr[15:8]),
        .wdata (node_wdata[173:87]),
        .rdata (node_rdata[173:87])
    );

    nse_bank_ram u_node_bank2 (
        .clk   (clk_core),
        .ce    (node_ce[2]),
        .we    (node_we[2]),
        .addr  (node_addr[23:16]),
        .wdata (node_wdata[260:174]),
        .rdata (node_rdata[260:174])
    );

    nse_bank_ram u_node_bank3 (
        .clk   (clk_core),
        .ce    (node_ce[3]),
        .we    (node_we[3]),
        .addr  (node_addr[31:24]),
        .wdata (node_wdata[347:261]),
        .rdata (node_rdata[347:261])
    );

    nse_bank_ram u_particle_bank0 (
        .clk   (clk_core),
        .ce    (particle_ce[0]),
        .we    (particle_we[0]),
        .addr  (particle_addr[7:0]),
        .wdata (particle_wdata[86:0]),
        .rdata (particle_rdata[86:0])
    );

    nse_bank_ram u_particle_bank1 (
        .clk   (clk_core),
        .ce    (particle_ce[1]),
        .we    (particle_we[1]),
        .addr  (particle_addr[15:8]),
        .wdata (particle_wdata[173:87]),
        .rdata (particle_rdata[173:87])
    );

    nse_bank_ram u_particle_bank2 (
        .clk   (clk_core),
        .ce    (particle_ce[2]),
        .we    (particle_we[2]),
        .addr  (particle_addr[23:16]),
        .wdata (particle_wdata[260:174]),
        .rdata (particle_rdata[260:174])
    );

    nse_bank_ram u_particle_bank3 (
        .clk   (clk_core),
        .ce    (particle_ce[3]),
        .we    (particle_we[3]),
        .addr  (particle_addr[31:24]),
        .wdata (particle_wdata[347:261]),
        .rdata (particle_rdata[347:261])
    );

    // results
    nse_result_merge #(.NUM_LANES(NUM_LANES)) u_result_merge (
        .clk             (clk_core),
        .rst             (rst_core),
        .scan_en         (scan_en),
        .lane_res_valid  (res_valid),
        .lane_res_data   (res_data),
        .lane_res_credit (res_credit),
        .result_valid    (result_valid),
        .result_data     (result_data),
        .result_ready    (result_ready)
    );

    // counters and status
    nse_counters #(.NUM_LANES(NUM_LANES)) u_counters (
        .clk               (clk_core),
        .rst               (rst_core),
        .scan_en           (scan_en),
        .ev_node_test      (ev_node_test),
        .ev_particle_test  (ev_particle_test),
        .ev_query_done     (ev_query_done),
        .ev_restart        (ev_restart),
        .ev_cap            (ev_cap),
        .ev_error_bound    (ev_error_bound),
        .ev_error_overflow (ev_error_overflow),
        .ev_conflict       (ev_conflict),
        .ev_load_beat      (load_write),
        .counters          (counters),
        .carry_pending     (carry_pending)
    );

    nse_status u_status (
        .clk             (clk_core),
        .rst             (rst_core),
        .error_bound     (|ev_error_bound),
        .error_overflow  (|ev_error_overflow),
        .clear_bound     (clear_bound),
        .clear_overflow  (clear_overflow),
        .tree_loaded     (tree_loaded),
        .loading         (loading),
        .busy            (busy),
        .config_received (cfg_received),
        .free_count      (free_count),
        .status_word     (status_word)
    );

endmodule
