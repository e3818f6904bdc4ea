// Synthesis would merge equal registers into one that drives the whole
// block, so each copy is kept in a module of its own until after mapping.
(* keep_hierarchy *)
module cmb_duplicate #(
    parameter WIDTH = 1
) (
    input                   clk,
    input                   rst_n,
    input      [WIDTH-1:0]  d,
    output reg [WIDTH-1:0]  q
);

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            q <= {WIDTH{1'b0}};
        else
            q <= d;

endmodule

// copy of a register bank with a load enable and a synchronous clear
(* keep_hierarchy *)
module cmb_duplicate_load #(
    parameter WIDTH = 1
) (
    input                   clk,
    input                   clear,
    input                   load,
    input      [WIDTH-1:0]  d,
    output reg [WIDTH-1:0]  q
);

    always @(posedge clk)
        if (clear)
            q <= {WIDTH{1'b0}};
        else if (load)
            q <= d;

endmodule
