`timescale 1ns/1ps

module reset_xprop_tb;

  localparam real CORE_PERIOD = 1.1111;
  localparam real FABRIC_PERIOD = 2.0;
  localparam real FABRIC_OFFSET = 0.37;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int STATUS_READS = 16;
  localparam int WAIT_LIMIT = 256;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam int STATUS_CONFIG_RECEIVED = 7;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic ahb_hsel = 1'b0;
  logic ahb_hwrite = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic [2:0] ahb_hsize = 3'd2;
  wire query_ready;
  wire load_ready;
  wire result_valid;
  wire [63:0] result_data;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [7:0] scan_out;

  // the engine is the only slave, so the bus's HREADY is its own
  nse_engine dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .query_valid(1'b0),
    .query_data(128'd0),
    .query_ready(query_ready),
    .load_valid(1'b0),
    .load_data(128'd0),
    .load_ready(load_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_ready(1'b1),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hreadyout),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(32'd0),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clocks
  // unrelated periods and a phase offset, as the two clocks are asynchronous
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(FABRIC_OFFSET);
    forever #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;
  end

  // resets at their minimum lengths from power-up
  // the core reset is asynchronous and leaves between edges. the fabric reset
  // is an AHB input and changes just after an edge.
  bit checking = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD / 2);
    rst_core_n = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    #0.1;
    rst_fabric_n = 1'b1;
  end

  // control outputs
  localparam int OUTPUTS = 5;
  localparam string OUTPUT_NAMES[OUTPUTS] = '{"query_ready", "load_ready", "result_valid", "ahb_hreadyout", "ahb_hresp"};
  wire [OUTPUTS-1:0] outputs = {ahb_hresp, ahb_hreadyout, result_valid, load_ready, query_ready};
  int unknown_count[OUTPUTS] = '{default: 0};
  realtime first_unknown[OUTPUTS];
  int samples = 0;

  task automatic sample_outputs();
    samples++;
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(outputs[i])) begin
        if (unknown_count[i] == 0)
          first_unknown[i] = $realtime;
        unknown_count[i]++;
      end
    end
  endtask

  always @(posedge clk_core)
    if (checking)
      sample_outputs();

  always @(posedge clk_fabric)
    if (checking)
      sample_outputs();

  // one STATUS read, whose data phase ends at the first edge with HREADYOUT high
  task automatic read_status(output logic [31:0] data, output int waits);
    @(posedge clk_fabric);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = ADDR_STATUS;
    waits = 0;
    do begin
      @(posedge clk_fabric);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    do begin
      @(posedge clk_fabric);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT);
    data = ahb_hrdata;
  endtask

  initial begin
    string label;
    logic [31:0] status;
    int waits;
    int reads;
    bit received;
    realtime received_at;
    realtime start;
    int passed;

    if (!$value$plusargs("label=%s", label))
      label = "netlist";
    wait (rst_core_n === 1'b1 && rst_fabric_n === 1'b1);
    start = $realtime;
    checking = 1'b1;
    sample_outputs();

    // configuration copy
    // STATUS is read until the core reports the configuration received
    received = 1'b0;
    reads = 0;
    while (!received && reads < STATUS_READS) begin
      read_status(status, waits);
      reads++;
      if (waits >= WAIT_LIMIT || $isunknown(status))
        break;
      if (status[STATUS_CONFIG_RECEIVED]) begin
        received = 1'b1;
        received_at = $realtime;
      end
    end
    repeat (8) @(posedge clk_fabric);
    sample_outputs();
    checking = 1'b0;

    passed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] == 0) begin
        passed++;
        $display("PASS %s %s: known at all %0d clock edges from %.1f to %.1f ns, %b at the end",
                 label, OUTPUT_NAMES[i], samples, start, $realtime, outputs[i]);
      end else begin
        $display("FAIL %s %s: unknown at %0d of %0d clock edges, first at %.1f ns",
                 label, OUTPUT_NAMES[i], unknown_count[i], samples, first_unknown[i]);
      end
    end
    if (received) begin
      passed++;
      $display("PASS %s configuration: received, STATUS 0x%08h at %.1f ns, %.1f ns after both resets, read %0d",
               label, status, received_at, received_at - start, reads);
    end else if (waits >= WAIT_LIMIT) begin
      $display("FAIL %s configuration: a STATUS read waited %0d fabric cycles", label, waits);
    end else if ($isunknown(status)) begin
      $display("FAIL %s configuration: STATUS read %0d gave 0x%08h", label, reads, status);
    end else begin
      $display("FAIL %s configuration: not received after %0d STATUS reads, last 0x%08h", label, reads, status);
    end
    $display("reset xprop %s: %0d passed, %0d failed", label, passed, OUTPUTS + 1 - passed);
    if (passed != OUTPUTS + 1)
      $error("reset xprop");
    $finish;
  end

endmodule
