`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic [7:0] scan_in = 8'hxx;
  wire rpt_clk;
  wire rpt_valid;
  wire [7:0] rpt_data;
  wire spi_miso;
  wire irq;

  meilen_bd dut (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .smp_clk(1'b0),
    .smp_valid(1'b0),
    .smp_i(scan_in),
    .smp_q(8'h00),
    .spi_sck(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .rpt_clk(rpt_clk),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .spi_miso(spi_miso),
    .irq(irq)
  );

  logic [31:0] chain_word[0:CHAINS-1];
  logic [MAX_CYCLES-1:0] pattern[0:CHAINS-1];
  int length[CHAINS];
  int first_known[CHAINS];
  int early[CHAINS];
  int wrong[CHAINS];
  int first_wrong[CHAINS];

  initial begin
    string path;
    int longest;
    int total;
    int failed;
    int valid_high;
    int outputs_known_from;
    logic [15:0] lfsr;
    logic expected;

    // chain lengths traced from the netlist
    for (int k = 0; k < CHAINS; k++)
      chain_word[k] = 'x;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no +chains file");
      $finish;
    end
    $readmemh(path, chain_word);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (^chain_word[k] === 1'bx || chain_word[k][15:0] == 0 || chain_word[k][15:0] > MAX_CYCLES / 4) begin
        $display("SCAN SHIFT FAIL: no usable length for chain %0d in %s", k, path);
        $finish;
      end
      length[k] = chain_word[k][15:0];
      if (length[k] > longest)
        longest = length[k];
    end
    total = 2 * longest + MARGIN;
    failed = 0;
    valid_high = 0;
    outputs_known_from = -1;

    // a different maximal-length sequence on each chain
    for (int k = 0; k < CHAINS; k++) begin
      lfsr = 16'hACE1 ^ (16'h1F35 * (k + 1));
      if (lfsr == 0)
        lfsr = 16'h0001;
      for (int cycle = 0; cycle < total; cycle++) begin
        pattern[k][cycle] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      first_known[k] = -1;
      early[k] = 0;
      wrong[k] = 0;
      first_wrong[k] = -1;
    end

    // Scan data change 5 ns after the rising edge and are strobed 5 ns before the next, inside the 10 ns input
    // and output delays of the scan_shift constraints.
    #40;
    for (int cycle = 0; cycle < total; cycle++) begin
      clk = 1'b1;
      #5;
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = pattern[k][cycle];
      #15;
      clk = 1'b0;
      #15;
      for (int k = 0; k < CHAINS; k++) begin
        if (rpt_data[k] !== 1'bx && first_known[k] < 0)
          first_known[k] = cycle;
        if (cycle < length[k]) begin
          if (rpt_data[k] !== 1'bx)
            early[k]++;
        end else begin
          expected = pattern[k][cycle - length[k]] ^ chain_word[k][16];
          if (rpt_data[k] !== expected) begin
            if (first_wrong[k] < 0)
              first_wrong[k] = cycle;
            wrong[k]++;
          end
        end
      end
      if (rpt_valid !== 1'b0)
        valid_high++;
      if (^{spi_miso, irq} === 1'bx)
        outputs_known_from = -1;
      else if (outputs_known_from < 0)
        outputs_known_from = cycle;
      #5;
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (early[k] == 0 && wrong[k] == 0) begin
        $display("chain %0d: %0d shift cycles, first bit out after %0d, pass", k, length[k], first_known[k]);
      end else begin
        $display("chain %0d: %0d shift cycles, first bit out after %0d, fail", k, length[k], first_known[k]);
        $display("  %0d cycles known early, %0d of %0d bits wrong, the first in cycle %0d",
                 early[k], wrong[k], total - length[k], first_wrong[k]);
        failed++;
      end
    end
    if (outputs_known_from < 0)
      $display("spi_miso and irq: still unknown at the end of the shift");
    else
      $display("spi_miso and irq: known from shift cycle %0d on", outputs_known_from);
    if (valid_high != 0) begin
      $display("rpt_valid: not low in %0d of %0d shift cycles, fail", valid_high, total);
      failed++;
    end
    if (failed != 0)
      $display("SCAN SHIFT FAIL: %0d of %0d checks failed in %0d shift cycles", failed, CHAINS + 1, total);
    else
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, total);
    $finish;
  end

endmodule
