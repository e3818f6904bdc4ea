// The kit's flip-flop models change Q in the same time step as CLK, and the
// clock buffers and gates have no delay, so a flip-flop further down a clock
// tree samples its neighbour's new Q and the chain loses bits. The netlist's
// flip-flops are renamed to these wrappers, which delay Q by 1 ns.

module unit_delay_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
    output Q;
    input CLK, D, RESET_B, SCD, SCE;
    wire flop_q;

    sg13g2_sdfrbpq_1 flop (.Q(flop_q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

    assign #1 Q = flop_q;
endmodule

module unit_delay_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
    output Q;
    input CLK, D, RESET_B, SCD, SCE;
    wire flop_q;

    sg13g2_sdfrbpq_2 flop (.Q(flop_q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

    assign #1 Q = flop_q;
endmodule
