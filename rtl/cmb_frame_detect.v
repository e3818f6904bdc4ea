// Each weight bank registers the frame start for itself, decoded a cycle
// early, because neither one decode nor one register could reach the form
// stages of all twelve banks in the cycle. Synthesis keeps the copies apart
// until after mapping.
(* keep_hierarchy *)
module cmb_frame_detect (
    input         clk,
    input         rst_n,
    input  [11:0] valid_enabled,
    input         spaced,
    output reg    frame_start
);

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            frame_start <= 1'b0;
        else
            frame_start <= (|valid_enabled) & spaced;

endmodule
