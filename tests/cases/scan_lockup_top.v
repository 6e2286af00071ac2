module scan_lockup_block (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire first_q;
 wire second_q;
 wire third_q;
 wire fourth_q;
 wire fifth_q;

 SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first_q));
 SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(first_q), .SE(scan_en), .SI(first_q), .QN(second_q));
 SDFHx1_ASAP7_75t_SL third (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(scan_in[1]), .QN(third_q));
 SDFHx1_ASAP7_75t_R fourth (.CLK(clk), .D(third_q), .SE(scan_en), .SI(third_q), .QN(fourth_q));
 assign scan_out[0] = second_q;
 SDFHx1_ASAP7_75t_R fifth (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(fourth_q), .QN(fifth_q));
 BUFx2_ASAP7_75t_R out_buffer (.A(fifth_q), .Y(scan_out[1]));
endmodule

module scan_lockup_top (clk, aclk, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input aclk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire core_q;
 wire interface_q;
 wire lockup_q;
 wire inverted_q;
 wire buffered_in;
 wire segment_q;
 wire segment_lockup_q;

 SDFHx1_ASAP7_75t_R core_flop (.CLK(clk), .D(test_mode), .SE(scan_en), .SI(scan_in[0]), .QN(core_q));
 SDFHx1_ASAP7_75t_R interface_flop (.CLK(aclk), .D(core_q), .SE(scan_en), .SI(core_q), .QN(interface_q));
 DLLx1_ASAP7_75t_R interface_lockup (.CLK(aclk), .D(interface_q), .Q(lockup_q));
 INVx1_ASAP7_75t_R lockup_inverter (.A(lockup_q), .Y(inverted_q));
 BUFx2_ASAP7_75t_R in_buffer (.A(scan_in[1]), .Y(buffered_in));
 SDFHx1_ASAP7_75t_R segment_flop (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(buffered_in), .QN(segment_q));
 DLLx1_ASAP7_75t_R segment_lockup (.CLK(clk), .D(segment_q), .Q(segment_lockup_q));
 scan_lockup_block block (.clk(clk), .scan_en(scan_en), .scan_in({ segment_lockup_q, inverted_q }),
    .scan_out(scan_out));
endmodule
