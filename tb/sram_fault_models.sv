`timescale 1ns/1ps

// stuck-at cells of the +faults list on the read data of the kit's core
module sram_stuck_cells #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             read,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] core_dout,
  output logic [WIDTH-1:0] dout
);

  localparam int FAULT_MAX = 8;

  logic [27:0]      fault_row[0:FAULT_MAX-1];
  logic [WIDTH-1:0] stuck_low[0:255];
  logic [WIDTH-1:0] stuck_high[0:255];
  logic             planted = 1'b0;
  logic [7:0]       read_addr;

  function automatic string macro_name(int number);
    if (number == 0) return "u_cand0";
    if (number == 1) return "u_cand1";
    if (number == 2) return "u_chist_even";
    if (number == 3) return "u_chist_odd";
    if (number == 4) return "u_shist0";
    if (number == 5) return "u_shist1";
    if (number == 6) return "u_rfifo";
    return "";
  endfunction

  function automatic bit separator(string path, int position);
    return path.substr(position, position) == "." || path.substr(position, position) == "/";
  endfunction

  // the instance name as a whole segment of the path, so that RTL and flat netlists match alike
  function automatic bit in_path(string path, string name);
    int last = path.len() - name.len();
    for (int k = 1; k <= last; k++)
      if (separator(path, k - 1) && path.substr(k, k + name.len() - 1) == name
          && (k == last || separator(path, k + name.len())))
        return 1'b1;
    return 1'b0;
  endfunction

  // no declaration inside the initial block, so that %m names the instance and no block of it
  string here;
  string path;
  int own;
  int address;
  int position;

  initial begin
    here = $sformatf("%m");
    own = -1;
    for (int k = 0; k < 7; k++)
      if (in_path(here, macro_name(k)))
        own = k;
    for (int k = 0; k < 256; k++) begin
      stuck_low[k] = '0;
      stuck_high[k] = '0;
    end
    for (int k = 0; k < FAULT_MAX; k++)
      fault_row[k] = '0;
    if ($value$plusargs("faults=%s", path))
      $readmemh(path, fault_row);
    for (int k = 0; k < FAULT_MAX; k++)
      if (fault_row[k][27:24] != 0 && own >= 0 && int'(fault_row[k][19:16]) == own) begin
        address = int'(fault_row[k][15:8]);
        position = int'(fault_row[k][7:0]);
        if (position >= WIDTH || fault_row[k][27:24] > 4'd2) begin
          $display("%s: fault row %0d (%07h) does not fit a %0d-bit macro", here, k, fault_row[k], WIDTH);
          $fatal(1);
        end
        if (fault_row[k][27:24] == 4'd1)
          stuck_low[address][position] = 1'b1;
        else
          stuck_high[address][position] = 1'b1;
        planted = 1'b1;
        $display("%s: bit %0d of word 0x%02h stuck at %0d", here, position, fault_row[k][15:8], fault_row[k][27:24] - 1);
      end
  end

  // the core updates its output at every read, write-through included. Byte masks need no care, because a
  // stuck cell shows at every read whatever the core stored under it.
  always @(posedge clk)
    if (read)
      read_addr <= addr;

  // without a planted cell the core's output passes unchanged, unknown bits included
  assign dout = planted ? (core_dout & ~stuck_low[read_addr]) | stuck_high[read_addr] : core_dout;

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(core_dout),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  // same port select as the core
  sram_stuck_cells #(
    .WIDTH(64)
  ) u_stuck (
    .clk(A_BIST_EN ? A_BIST_CLK : A_CLK),
    .read(A_BIST_EN ? A_BIST_MEN && A_BIST_REN : A_MEN && A_REN),
    .addr(A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .core_dout(core_dout),
    .dout(A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [47:0] A_DIN,
  input  wire        A_DLY,
  output wire [47:0] A_DOUT,
  input  wire [47:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [47:0] A_BIST_DIN,
  input  wire [47:0] A_BIST_BM
);

  wire [47:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(48),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(core_dout),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  sram_stuck_cells #(
    .WIDTH(48)
  ) u_stuck (
    .clk(A_BIST_EN ? A_BIST_CLK : A_CLK),
    .read(A_BIST_EN ? A_BIST_MEN && A_BIST_REN : A_MEN && A_REN),
    .addr(A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .core_dout(core_dout),
    .dout(A_DOUT)
  );

endmodule
