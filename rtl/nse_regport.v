module nse_regport (
    input              clk,
    input              rst,

    input              ahb_hsel,
    // verilator lint_off UNUSEDSIGNAL
    input      [11:0]  ahb_haddr,
    input      [1:0]   ahb_htrans,
    // verilator lint_on UNUSEDSIGNAL
    input              ahb_hwrite,
    input      [2:0]   ahb_hsize,
    // verilator lint_off UNUSEDSIGNAL
    input      [31:0]  ahb_hwdata,
    // verilator lint_on UNUSEDSIGNAL
    input              ahb_hready,
    output reg [31:0]  ahb_hrdata,
    output reg         ahb_hreadyout,
    output             ahb_hresp,

    output reg [8:0]   window_lo,
    output reg [8:0]   window_hi,
    output reg [3:0]   restart_cap,
    output     [1:0]   clear_set,
    output             word_written,
    input              write_pending,

    output             snapshot_start,
    input              snapshot_done,
    input      [31:0]  status_copy,
    input      [255:0] counter_copy
);

    localparam [31:0] ID_VALUE = 32'h4E53_4541;

    localparam [9:0] ADDRESS_ID = 10'h000;
    localparam [9:0] ADDRESS_CONFIG = 10'h001;
    localparam [9:0] ADDRESS_STATUS = 10'h002;

    localparam [1:0] STATUS_IDLE = 2'd0;
    localparam [1:0] STATUS_WRITES = 2'd1;
    localparam [1:0] STATUS_SNAPSHOT = 2'd2;

    // address phase
    wire       address_valid = ahb_hsel && ahb_hready && ahb_htrans[1];
    wire [9:0] address_word = ahb_haddr[11:2];
    wire       address_read = address_valid && !ahb_hwrite;
    wire       address_status_read = address_read && address_word == ADDRESS_STATUS;

    reg       data_write;
    reg [9:0] data_word;
    reg [1:0] status_phase;

    always @(posedge clk) begin
        if (rst) begin
            data_write <= 1'b0;
        end else begin
            data_write <= address_valid && ahb_hwrite && ahb_hsize == 3'b010;
        end
    end

    always @(posedge clk) begin
        if (address_valid)
            data_word <= address_word;
    end

    // data phase writes
    wire write_config = data_write && data_word == ADDRESS_CONFIG;
    wire write_status = data_write && data_word == ADDRESS_STATUS;

    always @(posedge clk) begin
        if (rst) begin
            window_lo <= 9'd60;
            window_hi <= 9'd68;
            restart_cap <= 4'd12;
        end else if (write_config) begin
            window_lo <= ahb_hwdata[8:0];
            window_hi <= ahb_hwdata[17:9];
            restart_cap <= ahb_hwdata[21:18];
        end
    end

    assign clear_set = write_status ? ahb_hwdata[1:0] : 2'b00;
    assign word_written = write_config || write_status;

    // read data, decoded in the address phase
    // a read right behind a configuration write takes the new value from the write data
    wire [21:0] config_value = write_config ? ahb_hwdata[21:0] : {restart_cap, window_hi, window_lo};
    reg  [31:0] read_value;

    always @(*) begin
        case (address_word)
            ADDRESS_ID: read_value = ID_VALUE;
            ADDRESS_CONFIG: read_value = {10'd0, config_value};
            10'h004: read_value = counter_copy[31:0];
            10'h005: read_value = counter_copy[63:32];
            10'h006: read_value = counter_copy[95:64];
            10'h007: read_value = counter_copy[127:96];
            10'h008: read_value = counter_copy[159:128];
            10'h009: read_value = counter_copy[191:160];
            10'h00A: read_value = counter_copy[223:192];
            10'h00B: read_value = counter_copy[255:224];
            default: read_value = 32'd0;
        endcase
    end

    // status reads wait for earlier writes to reach the core, then take a snapshot
    assign snapshot_start = status_phase == STATUS_WRITES && !write_pending;

    always @(posedge clk) begin
        if (rst) begin
            status_phase <= STATUS_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= 32'd0;
        end else begin
            case (status_phase)
                STATUS_IDLE: begin
                    if (address_status_read) begin
                        status_phase <= STATUS_WRITES;
                        ahb_hreadyout <= 1'b0;
                    end else if (address_read) begin
                        ahb_hrdata <= read_value;
                    end
                end
                STATUS_WRITES: begin
                    if (!write_pending)
                        status_phase <= STATUS_SNAPSHOT;
                end
                STATUS_SNAPSHOT: begin
                    if (snapshot_done) begin
                        status_phase <= STATUS_IDLE;
                        ahb_hreadyout <= 1'b1;
                        ahb_hrdata <= status_copy;
                    end
                end
                default: begin
                    status_phase <= STATUS_IDLE;
                    ahb_hreadyout <= 1'b1;
                end
            endcase
        end
    end

    assign ahb_hresp = 1'b0;

endmodule
