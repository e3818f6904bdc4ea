module cmb_sched #(
    parameter N = 8
) (
    input          clk,
    input          rst_n,
    input          frame_start,
    input          commit_pending,
    input          read_pending,
    output [18:1]  frame_step,
    output [8:0]   write_pointer_next,
    output         idle,
    output         commit_ready_next,
    output         commit_due,
    output         commit_now,
    output         read_now
);

    localparam [5:0] QUIET = 4 * N;

    reg  [18:2] step;
    reg  [8:0]  pointer;
    reg  [5:0]  quiet;
    reg         idle_reg;
    reg         ready;

    wire        idle_next;
    wire        ready_next;

    // frame steps
    assign frame_step = {step, frame_start};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            step <= 17'd0;
        else
            step <= frame_step[17:1];
    end

    // write pointer, copied for each channel
    assign write_pointer_next = frame_start ? pointer + 9'd1 : pointer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pointer <= 9'd0;
        else
            pointer <= write_pointer_next;
    end

    // idle after 4N cycles without a frame
    assign idle_next = ~frame_start & (quiet >= QUIET - 6'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quiet <= QUIET;
            idle_reg <= 1'b1;
        end else begin
            idle_reg <= idle_next;
            if (frame_start)
                quiet <= 6'd0;
            else if (quiet != QUIET)
                quiet <= quiet + 6'd1;
        end
    end

    assign idle = idle_reg;

    // copy and read slots
    // An idle copy is withheld in a cycle where a frame starts, because frame_start
    // is only known within that cycle and the frame has already used the old lane enables.
    assign ready_next = commit_pending & ~commit_now & (frame_step[3] | idle_next);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ready <= 1'b0;
        else
            ready <= ready_next;
    end

    assign commit_ready_next = ready_next;
    assign commit_due = ready & commit_pending;
    assign commit_now = ready & commit_pending & ~frame_start;
    assign read_now = read_pending & (frame_step[5] | idle_reg);

endmodule
