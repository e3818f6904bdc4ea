// Each weight bank decodes the frame start for itself, because one decode
// could not reach the form stages of all twelve banks in the cycle. Synthesis
// keeps the copies apart until after mapping.
(* keep_hierarchy *)
module cmb_frame_detect (
    input  [11:0] valid_enabled,
    input         spaced,
    output        frame_start
);

    assign frame_start = (|valid_enabled) & spaced;

endmodule
