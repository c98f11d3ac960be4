`timescale 1ns/1ps

module bist_netlist_tb;

  localparam real PERIOD_NS = 7.272;
  localparam int BIST_LIMIT = 20000;
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CTRL = 7'h01;
  localparam logic [6:0] STATUS = 7'h06;
  localparam logic [6:0] BIST_FAIL = 7'h07;
  localparam logic [6:0] IRQ_STATUS = 7'h08;
  localparam logic [6:0] IRQ_ENABLE = 7'h09;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic smp_clk = 1'b0;
  wire spi_sck;
  wire spi_cs_n;
  wire spi_mosi;
  wire rpt_clk;
  wire rpt_valid;
  wire [7:0] rpt_data;
  wire spi_miso;
  wire irq;

  meilen_bd dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .smp_clk(smp_clk),
    .smp_valid(1'b0),
    .smp_i(8'h00),
    .smp_q(8'h00),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .rpt_clk(rpt_clk),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .spi_miso(spi_miso),
    .irq(irq)
  );

  spi_host host (
    .sck(spi_sck),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #5.0 smp_clk = ~smp_clk;

  logic [23:0] answer;
  int errors = 0;

  task automatic read_reg(input logic [6:0] address, output logic [15:0] data);
    host.transfer({1'b0, address, 16'h0000}, answer);
    host.transfer({1'b0, 7'h00, 16'h0000}, answer);
    if (answer[22:16] !== address) begin
      $display("read of 0x%02h answered for address 0x%02h", address, answer[22:16]);
      errors++;
    end
    data = answer[15:0];
  endtask

  // stuck-at-0 read data bit on one macro, numbered as in BIST_FAIL. The macro is chosen by number because
  // Icarus compares a string against the labels of a case statement wrongly.
  int stuck = -1;

  initial begin
    if ($value$plusargs("stuck=%d", stuck)) begin
      #1;
      case (stuck)
        0: force dut.\u_core/u_cand0/u_macro .A_DOUT[9] = 1'b0;
        1: force dut.\u_core/u_cand1/u_macro .A_DOUT[9] = 1'b0;
        2: force dut.\u_core/u_chist_even/u_macro .A_DOUT[9] = 1'b0;
        3: force dut.\u_core/u_chist_odd/u_macro .A_DOUT[9] = 1'b0;
        4: force dut.\u_core/u_shist0/u_macro .A_DOUT[9] = 1'b0;
        5: force dut.\u_core/u_shist1/u_macro .A_DOUT[9] = 1'b0;
        6: force dut.\u_core/u_rfifo/u_macro .A_DOUT[9] = 1'b0;
        default: begin
          $display("BIST NETLIST FAIL: no macro %0d", stuck);
          $finish;
        end
      endcase
      $display("read data bit 9 of macro %0d held at 0", stuck);
    end
  end

  // no descriptor may leave during the run
  int valid_cycles = 0;

  always @(negedge clk)
    if (rst_n === 1'b1 && rpt_valid !== 1'b0)
      valid_cycles++;

  initial begin
    string names[7];
    logic [15:0] id;
    logic [15:0] status;
    logic [15:0] failed;
    logic [15:0] irq_status;
    realtime start;
    int cycles;

    names = '{"u_cand0", "u_cand1", "u_chist_even", "u_chist_odd", "u_shist0", "u_shist1", "u_rfifo"};

    #2.0;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    #200.0;
    read_reg(ID, id);
    $display("ID 0x%04h", id);
    if (id !== 16'h4D42)
      errors++;

    // The end of BIST is timed on irq from the last SPI edge of the request, which comes 100 ns before the
    // host returns.
    host.transfer({1'b1, IRQ_ENABLE, 16'h0004}, answer);
    host.transfer({1'b1, CTRL, 16'h0001}, answer);
    start = $realtime - 100.0;
    while (irq !== 1'b1 && $realtime - start < 1.5 * BIST_LIMIT * PERIOD_NS)
      #(PERIOD_NS);
    cycles = int'(($realtime - start) / PERIOD_NS);
    if (irq === 1'b1) begin
      $display("irq %0d core cycles after the request", cycles);
    end else begin
      $display("no irq within %0d core cycles", cycles);
      errors++;
    end
    if (cycles >= BIST_LIMIT)
      errors++;

    read_reg(STATUS, status);
    read_reg(BIST_FAIL, failed);
    read_reg(IRQ_STATUS, irq_status);
    $display("STATUS 0x%04h, BIST_FAIL 0x%04h, IRQ_STATUS 0x%04h", status, failed, irq_status);
    for (int k = 0; k < 7; k++)
      $display("%0s: %0s", names[k], failed[k] === 1'b0 ? "pass" : failed[k] === 1'b1 ? "fail" : "unknown");
    if (status !== 16'h0002 || failed !== 16'h0000 || irq_status !== 16'h0004)
      errors++;
    if (valid_cycles != 0) begin
      $display("rpt_valid not low in %0d core cycles", valid_cycles);
      errors++;
    end

    if (errors != 0)
      $display("BIST NETLIST FAIL: %0d errors", errors);
    else
      $display("BIST NETLIST PASS");
    $finish;
  end

endmodule
