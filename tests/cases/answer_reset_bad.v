// Ring target answer, bad netlist
module ring_answer (core_clk, ring_clk, core_rst_n, test_mode, take, finish, reg_rdata, reg_code, ring_out);
 input core_clk;
 input ring_clk;
 input core_rst_n;
 input test_mode;
 input take;
 input finish;
 input [1:0] reg_rdata;
 input reg_code;
 output [2:0] ring_out;
 wire one, first_qn, second_d, second_qn, released, pin_in_test, core_reset_n;
 wire valid_d, valid_qn, valid_q, valid_now, toggle_qn, toggle_seen, seen_qn, in_flight_qn;
 wire [1:0] data_d;
 wire [1:0] data_qn;
 wire code_d, code_qn;
 wire [1:0] read_d;
 wire last_d;

 // Core reset synchroniser, bypassed in test mode
 TIEHIx1_ASAP7_75t_R tie (.H(one));
 DFFASRHQNx1_ASAP7_75t_R \u_core_reset.stages[0]$_DFF_PN0_ (.CLK(core_clk), .D(one), .RESETN(core_rst_n), .SETN(one), .QN(first_qn));
 INVx1_ASAP7_75t_R stage_inverter (.A(first_qn), .Y(second_d));
 DFFASRHQNx1_ASAP7_75t_R \u_core_reset.stages[1]$_DFF_PN0_ (.CLK(core_clk), .D(second_d), .RESETN(core_rst_n), .SETN(one), .QN(second_qn));
 NOR2x1_ASAP7_75t_R release_gate (.A(test_mode), .B(second_qn), .Y(released));
 AND2x2_ASAP7_75t_R bypass_gate (.A(test_mode), .B(core_rst_n), .Y(pin_in_test));
 OR2x2_ASAP7_75t_R reset_gate (.A(released), .B(pin_in_test), .Y(core_reset_n));

 // Ring target: the request flag gated by the reset selects every answer bit
 AND2x2_ASAP7_75t_R valid_reset (.A(take), .B(core_reset_n), .Y(valid_d));
 DFFHQNx1_ASAP7_75t_R \u_ring_target.valid$_SDFF_PN0_ (.CLK(core_clk), .D(valid_d), .QN(valid_qn));
 INVx1_ASAP7_75t_R valid_inverter (.A(valid_qn), .Y(valid_q));
 AND2x2_ASAP7_75t_R valid_gate (.A(valid_q), .B(core_reset_n), .Y(valid_now));
 AND2x2_ASAP7_75t_R data_gate_0 (.A(valid_now), .B(reg_rdata[0]), .Y(data_d[0]));
 AND2x2_ASAP7_75t_R data_gate_1 (.A(valid_now), .B(reg_rdata[1]), .Y(data_d[1]));
 AND2x2_ASAP7_75t_R code_gate (.A(valid_now), .B(reg_code), .Y(code_d));
 DFFHQNx1_ASAP7_75t_R \u_ring_target.ack_rdata[0]$_DFFE_PP_ (.CLK(core_clk), .D(data_d[0]), .QN(data_qn[0]));
 DFFHQNx1_ASAP7_75t_R \u_ring_target.ack_rdata[1]$_DFFE_PP_ (.CLK(core_clk), .D(data_d[1]), .QN(data_qn[1]));
 DFFHQNx1_ASAP7_75t_R \u_ring_target.ack_code[0]$_DFFE_PP_ (.CLK(core_clk), .D(code_d), .QN(code_qn));
 DFFHQNx1_ASAP7_75t_R \u_ring_target.ack_toggle$_DFF_P_ (.CLK(core_clk), .D(take), .QN(toggle_qn));

 // Ring node: the acknowledge synchroniser and the registers that take the answer
 BUFx2_ASAP7_75t_R toggle_buffer (.A(toggle_qn), .Y(toggle_seen));
 DFFHQNx1_ASAP7_75t_R \u_ring_node.u_ack_sync.first_stage$_DFF_P_ (.CLK(ring_clk), .D(toggle_seen), .QN(seen_qn));
 DFFHQNx1_ASAP7_75t_R \u_ring_node.in_flight$_DFF_P_ (.CLK(ring_clk), .D(finish), .QN(in_flight_qn));
 NOR2x1_ASAP7_75t_R read_gate_0 (.A(in_flight_qn), .B(data_qn[0]), .Y(read_d[0]));
 NOR2x1_ASAP7_75t_R read_gate_1 (.A(in_flight_qn), .B(data_qn[1]), .Y(read_d[1]));
 NOR2x1_ASAP7_75t_R last_gate (.A(in_flight_qn), .B(code_qn), .Y(last_d));
 DFFHQNx1_ASAP7_75t_R \u_ring_node.read_data[0]$_DFFE_PP_ (.CLK(ring_clk), .D(read_d[0]), .QN(ring_out[0]));
 DFFHQNx1_ASAP7_75t_R \u_ring_node.read_data[1]$_DFFE_PP_ (.CLK(ring_clk), .D(read_d[1]), .QN(ring_out[1]));
 DFFHQNx1_ASAP7_75t_R \u_ring_node.last_code[0]$_DFFE_PP_ (.CLK(ring_clk), .D(last_d), .QN(ring_out[2]));
endmodule
