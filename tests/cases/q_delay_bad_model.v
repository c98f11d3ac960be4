// bad input for tests/netlist/q_delay_models.py: a register model whose output primitive is not the
// kit's 'buf (Q, int_fwire_IQ);', so no clock-to-Q delay can be placed and the script must fail
`timescale 1ns/10ps
module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
	output Q;
	input CLK, D, RESET_B;
	reg q;
	always @(posedge CLK or negedge RESET_B) q <= !RESET_B ? 1'b0 : D;
	assign Q = q;
endmodule
