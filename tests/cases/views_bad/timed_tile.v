// ============================================================================
// timed_tile.v : reduced tile with registers for the SDC checks
// ============================================================================

module rx_timing_tile (adc_xi,
    clk,
    out_valid,
    out_xi,
    scan_enable,
    scan_in,
    scan_out);
 input [1:0] adc_xi;
 input clk;
 output out_valid;
 output [1:0] out_xi;
 input scan_enable;
 input scan_in;
 output scan_out;

 wire clk_0;
 wire clk_1;
 wire sample;
 wire held_0;
 wire held_1;
 wire held_2;
 wire shift;

 BUFx4_ASAP7_75t_L clock_0 (.A(clk),
    .Y(clk_0));
 BUFx4_ASAP7_75t_L clock_1 (.A(clk_0),
    .Y(clk_1));
 AND2x2_ASAP7_75t_L sample_0 (.A(adc_xi[0]),
    .B(adc_xi[1]),
    .Y(sample));
 AO21x1_ASAP7_75t_L shift_0 (.A1(scan_enable),
    .A2(scan_in),
    .B(sample),
    .Y(shift));
 DFFHQNx1_ASAP7_75t_L held_reg_0 (.CLK(clk_0),
    .D(shift),
    .QN(held_0));
 DFFHQNx1_ASAP7_75t_L held_reg_1 (.CLK(clk_1),
    .D(held_0),
    .QN(held_1));
 DFFHQNx1_ASAP7_75t_L held_reg_2 (.CLK(clk_1),
    .D(held_1),
    .QN(held_2));
 INVx2_ASAP7_75t_L out_0 (.A(held_1),
    .Y(out_xi[0]));
 INVx2_ASAP7_75t_L out_1 (.A(held_2),
    .Y(out_xi[1]));
 BUFx2_ASAP7_75t_L out_2 (.A(held_2),
    .Y(out_valid));
 BUFx2_ASAP7_75t_L out_3 (.A(held_0),
    .Y(scan_out));
endmodule
