`timescale 1ns/1ps

module model_compare_tb;

  localparam int CYCLES = 20000;

  // the core clock rises at 0 and the BIST clock at 2.5 ns, so that both are low while the inputs change
  logic clk = 1'b0;
  logic bist_clk = 1'b0;

  always #5.0 clk = ~clk;

  initial begin
    #2.5;
    forever #5.0 bist_clk = ~bist_clk;
  end

  logic        bist_en;
  logic        men;
  logic        wen;
  logic        ren;
  logic [7:0]  addr;
  logic [63:0] din;
  logic [63:0] bm;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  wire  [63:0] dout_wide;
  wire  [47:0] dout_narrow;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_shist1 (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout_wide),
    .A_BM(bm),
    .A_BIST_CLK(bist_clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist u_chist_even (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din[47:0]),
    .A_DLY(1'b1),
    .A_DOUT(dout_narrow),
    .A_BM(bm[47:0]),
    .A_BIST_CLK(bist_clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din[47:0]),
    .A_BIST_BM(bist_bm[47:0])
  );

  // addresses favour the first, a middle and the last word, where the fault lists plant their cells
  function automatic logic [7:0] pick_address();
    case ($urandom_range(0, 5))
      0: return 8'h00;
      1: return 8'h5A;
      2: return 8'hFF;
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [63:0] pick_mask();
    case ($urandom_range(0, 3))
      0: return {$urandom, $urandom};
      1: return {$urandom, $urandom} & {$urandom, $urandom};
      default: return '1;
    endcase
  endfunction

  function automatic logic [63:0] pick_data();
    case ($urandom_range(0, 3))
      0: return '0;
      1: return '1;
      default: return {$urandom, $urandom};
    endcase
  endfunction

  task automatic drive();
    if ($urandom_range(0, 49) == 0)
      bist_en = ~bist_en;
    men = $urandom_range(0, 4) != 0;
    wen = $urandom_range(0, 1);
    ren = $urandom_range(0, 1);
    addr = pick_address();
    din = pick_data();
    bm = pick_mask();
    bist_men = $urandom_range(0, 4) != 0;
    bist_wen = $urandom_range(0, 1);
    bist_ren = $urandom_range(0, 1);
    bist_addr = pick_address();
    bist_din = pick_data();
    bist_bm = pick_mask();
  endtask

  // one line per cycle, compared between the builds with the kit's macro models and with the fault models
  initial begin
    int known;
    known = 0;
    bist_en = 1'b0;
    drive();
    for (int k = 0; k < CYCLES; k++) begin
      #8.75;
      $display("%0d %h %h", k, dout_wide, dout_narrow);
      if (!$isunknown({dout_wide, dout_narrow}))
        known++;
      drive();
      #1.25;
    end
    $display("known outputs in %0d of %0d cycles", known, CYCLES);
    if (known < CYCLES / 2)
      $display("MODEL TRACE FAIL");
    else
      $display("MODEL TRACE END");
    $finish;
  end

endmodule
