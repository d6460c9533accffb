`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 256;
  localparam int MAX_SHIFTS = 8192;
  localparam real PERIOD = 10.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire query_ready;
  wire load_ready;
  wire result_valid;
  wire [63:0] result_data;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  // both clocks share one edge in shift mode
  nse_engine dut (
    .clk_core(clock),
    .clk_fabric(clock),
    .rst_core_n(1'b1),
    .rst_fabric_n(1'b1),
    .query_valid(1'b0),
    .query_data(128'd0),
    .query_ready(query_ready),
    .load_valid(1'b0),
    .load_data(128'd0),
    .load_ready(load_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_ready(1'b0),
    .ahb_hsel(1'b0),
    .ahb_hwrite(1'b0),
    .ahb_hready(1'b1),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  int flops[CHAINS];
  int lockups[CHAINS];
  int next_position[CHAINS];
  bit stream[CHAINS][MAX_SHIFTS];
  int mismatches[CHAINS];
  int first_mismatch[CHAINS];
  int unreadable = 0;

  // chain listing
  // every row is a flop or a lockup latch at its position in its chain, the
  // rows of a chain in order from scan_in
  task automatic read_listing(input string path);
    int file;
    int fields;
    int chain;
    int position;
    string line;
    string kind;
    string element;
    string clock_name;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL scan listing: %s cannot be opened", path);
      unreadable++;
      return;
    end
    if ($fgets(line, file) == 0 || line.substr(0, 4) != "chain") begin
      $display("FAIL scan listing: %s has no header line", path);
      unreadable++;
    end
    while ($fgets(line, file) != 0) begin
      fields = $sscanf(line, "%d %d %s %s %s", chain, position, kind, element, clock_name);
      if (fields != 5 || chain < 0 || chain >= CHAINS || position != next_position[chain]
          || (kind != "flop" && kind != "lockup")) begin
        $display("FAIL scan listing: unparsed line '%s'", line.substr(0, line.len() - 2));
        unreadable++;
        continue;
      end
      next_position[chain]++;
      if (kind == "flop")
        flops[chain]++;
      else
        lockups[chain]++;
    end
    $fclose(file);
  endtask

  initial begin
    string listing;
    int longest;
    int shifts;
    int passed;
    logic [31:0] lfsr;

    if (!$value$plusargs("chains=%s", listing)) begin
      $display("FAIL scan listing: no +chains=PATH given");
      $error("scan shift");
      $finish;
    end
    foreach (flops[k]) begin
      flops[k] = 0;
      lockups[k] = 0;
      next_position[k] = 0;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end
    read_listing(listing);
    longest = 0;
    foreach (flops[k]) begin
      if (flops[k] == 0) begin
        $display("FAIL scan listing: chain %0d has no flop", k);
        unreadable++;
      end
      longest = flops[k] > longest ? flops[k] : longest;
    end
    if (longest + CHECKED_BITS > MAX_SHIFTS) begin
      $display("FAIL scan listing: a chain of %0d flops is longer than the bench holds", longest);
      unreadable++;
    end
    if (unreadable > 0) begin
      $error("scan shift");
      $finish;
    end

    // patterns
    // a maximal-length sequence of its own for each chain, so that a chain one
    // flop longer or shorter, or two chains crossed, cannot match
    foreach (stream[k]) begin
      lfsr = 32'h1 + 32'h9E37_79B9 * (k + 1);
      for (int t = 0; t < MAX_SHIFTS; t++) begin
        stream[k][t] = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      end
    end

    // shift
    // inputs change while the clock is low, and outputs are read a quarter
    // period after each rising edge. after s rising edges a chain of n flops
    // shows the bit shifted in at edge s - n + 1, inverted when n is odd.
    shifts = longest + CHECKED_BITS;
    for (int s = 1; s <= shifts; s++) begin
      foreach (stream[k])
        scan_in[k] = stream[k][s - 1];
      @(posedge clock);
      #(PERIOD / 4);
      foreach (flops[k]) begin
        int index;
        index = s - flops[k];
        if (index >= 0 && index < CHECKED_BITS) begin
          if (scan_out[k] !== (stream[k][index] ^ flops[k][0])) begin
            if (mismatches[k] == 0)
              first_mismatch[k] = s;
            mismatches[k]++;
          end
        end
      end
      @(negedge clock);
    end

    passed = 0;
    foreach (flops[k]) begin
      if (mismatches[k] == 0) begin
        passed++;
        $display("PASS scan chain %0d: %0d flops, %0d lockup latches, %0d bits at scan_out[%0d] after %0d shifts%s",
                 k, flops[k], lockups[k], CHECKED_BITS, k, flops[k], flops[k][0] ? ", inverted" : "");
      end else begin
        $display("FAIL scan chain %0d: %0d flops, %0d of %0d bits at scan_out[%0d] differ, first after %0d shifts",
                 k, flops[k], mismatches[k], CHECKED_BITS, k, first_mismatch[k]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, CHAINS - passed);
    if (passed != CHAINS)
      $error("scan shift");
    $finish;
  end

endmodule
