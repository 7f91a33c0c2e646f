// ============================================================================
// sf_tiny.v
// Hand-written scan netlist with known fault classes (scan_faults.py self-test)
// ============================================================================
// One chain scan_in -> r0 -> r1 -> r2 -> r3 -> scan_out. r2 sits behind a
// clock gate whose test enable is test_mode, so its enable logic (u_en) is
// never observed; a tie cell makes u_dead's A side constant; a black box
// drives X into u_xand and takes u_bbin's output; u_short has two inputs on
// one net, so a stuck-at-1 on either never changes its output.
module sf_tiny (clk, test_mode, scan_en, a, b, scan_in, scan_out, y, y2, y3);
 input clk;
 input test_mode;
 input scan_en;
 input a;
 input b;
 input scan_in;
 output scan_out;
 output y;
 output y2;
 output y3;

 wire se_b, q0n, q1n, q2n, q3n, n_d0, n_d1, n_d2, n_d3, en, gclk, lo, dead;
 wire bbo, bbi, xa;

 BUFx2_ASAP7_75t_R ib_se (.A(scan_en),
    .Y(se_b));
 NAND2x1_ASAP7_75t_R u_d0 (.A(a),
    .B(b),
    .Y(n_d0));
 SDFHx1_ASAP7_75t_R r0 (.CLK(clk),
    .D(n_d0),
    .SE(se_b),
    .SI(scan_in),
    .QN(q0n));
 XOR2x1_ASAP7_75t_R u_d1 (.A(q0n),
    .B(q2n),
    .Y(n_d1));
 SDFHx1_ASAP7_75t_R r1 (.CLK(clk),
    .D(n_d1),
    .SE(se_b),
    .SI(q0n),
    .QN(q1n));
 AND2x2_ASAP7_75t_R u_en (.A(q1n),
    .B(b),
    .Y(en));
 ICGx1_ASAP7_75t_R u_icg (.ENA(en),
    .SE(test_mode),
    .CLK(clk),
    .GCLK(gclk));
 INVx1_ASAP7_75t_R u_d2 (.A(q1n),
    .Y(n_d2));
 SDFHx1_ASAP7_75t_R r2 (.CLK(gclk),
    .D(n_d2),
    .SE(se_b),
    .SI(q1n),
    .QN(q2n));
 TIELOx1_ASAP7_75t_R u_tie (.L(lo));
 AND2x2_ASAP7_75t_R u_dead (.A(lo),
    .B(a),
    .Y(dead));
 OR2x2_ASAP7_75t_R u_d3 (.A(q2n),
    .B(dead),
    .Y(n_d3));
 SDFHx1_ASAP7_75t_R r3 (.CLK(clk),
    .D(n_d3),
    .SE(se_b),
    .SI(q2n),
    .QN(q3n));
 BUFx2_ASAP7_75t_R u_so (.A(q3n),
    .Y(scan_out));
 INVx1_ASAP7_75t_R u_y (.A(q3n),
    .Y(y));
 INVx1_ASAP7_75t_R u_bbin (.A(b),
    .Y(bbi));
 sf_bb u_bb (.I(q3n),
    .I2(bbi),
    .O(bbo));
 AND2x2_ASAP7_75t_R u_xand (.A(bbo),
    .B(q0n),
    .Y(xa));
 BUFx2_ASAP7_75t_R u_y2 (.A(xa),
    .Y(y2));
 AO32x1_ASAP7_75t_R u_short (.A1(a),
    .A2(b),
    .A3(b),
    .B1(q0n),
    .B2(q1n),
    .Y(y3));
 TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
