// port-only views of the kit's cells and macros, so that yosys can elaborate the RTL
// and Icarus can take the kit's own models in their place

(* blackbox *)
module sg13g2_buf_8 (
  output X,
  input A
);
endmodule

(* blackbox *)
module sg13g2_mux2_2 (
  output X,
  input A0,
  input A1,
  input S
);
endmodule

(* blackbox *)
module sg13g2_slgcp_1 (
  output GCLK,
  input GATE,
  input CLK,
  input SCE
);
endmodule

(* blackbox *)
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [7:0] A_ADDR,
  input [63:0] A_DIN,
  input A_DLY,
  output [63:0] A_DOUT,
  input [63:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM
);
endmodule

(* blackbox *)
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [7:0] A_ADDR,
  input [47:0] A_DIN,
  input A_DLY,
  output [47:0] A_DOUT,
  input [47:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [47:0] A_BIST_DIN,
  input [47:0] A_BIST_BM
);
endmodule

(* blackbox *)
module sg13g2_IOPadIn (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss,
  inout pad,
  output p2c
);
endmodule

(* blackbox *)
module sg13g2_IOPadOut16mA (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss,
  inout pad,
  input c2p
);
endmodule

(* blackbox *)
module sg13g2_IOPadOut30mA (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss,
  inout pad,
  input c2p
);
endmodule

(* blackbox *)
module sg13g2_IOPadVdd (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss
);
endmodule

(* blackbox *)
module sg13g2_IOPadVss (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss
);
endmodule

(* blackbox *)
module sg13g2_IOPadIOVdd (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss
);
endmodule

(* blackbox *)
module sg13g2_IOPadIOVss (
  inout iovdd,
  inout iovss,
  inout vdd,
  inout vss
);
endmodule
