module cmb_ahb_regs #(
    parameter NUM_MACS = 6
) (
    input               hclk,
    input               hresetn,

    input               ahb_hsel,
    input       [11:0]  ahb_haddr,
    input       [1:0]   ahb_htrans,
    input               ahb_hwrite,
    input       [2:0]   ahb_hsize,
    input       [31:0]  ahb_hwdata,
    input               ahb_hready,
    output      [31:0]  ahb_hrdata,
    output              ahb_hreadyout,
    output              ahb_hresp,

    output reg          commit_req,
    output reg          read_req,
    output reg          read_status,
    output reg  [6:0]   read_index,
    input               commit_ack,
    input               read_ack,
    input               sample_reset_seen,
    input       [27:0]  read_hold,

    output reg  [11:0]  bank_lane_en,
    output reg          bank_adapt_en,
    output reg  [11:0]  bank_reload,
    output reg  [3:0]   bank_mu,
    output reg  [11:0]  bank_gain,
    output reg  [3:0]   bank_shift,
    output reg  [107:0] bank_delay,
    output reg  [47:0]  bank_frac
);

    localparam [31:0] INFO = (48 / NUM_MACS) * 256 + NUM_MACS;

    reg         hreadyout_q;
    reg         hresp_q;
    reg [31:0]  hrdata_q;
    reg [15:0]  write_select;
    reg         read_wait;
    reg         read_sent;
    reg         commit_armed;
    reg         commit_wait;
    reg         fabric_up;

    // address phase decode
    wire [9:0] word = ahb_haddr[11:2];
    wire transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
    wire malformed = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);

    wire hit_control = word == 10'h000;
    wire hit_reload = word == 10'h001;
    wire hit_commit = word == 10'h002;
    wire hit_info = word == 10'h003;
    wire hit_param = word == 10'h004;
    wire hit_delay = (word[9:4] == 6'h01) & (word[3:2] != 2'b11);
    wire hit_status = word == 10'h020;
    wire hit_weight = (word[9:8] == 2'b01) & ~word[7] & ~(word[6] & word[5]);
    wire clk_register = hit_status | hit_weight;

    wire [11:0] delay_decode = 12'd1 << word[3:0];
    wire [15:0] write_target = {delay_decode & {12{hit_delay}}, hit_param, hit_commit, hit_reload, hit_control};

    // data phase write
    wire [15:0] write_now = write_select & {16{hreadyout_q}};
    wire commit_write = write_now[2] & ahb_hwdata[0];
    wire bank_clear = sample_reset_seen & ~fabric_up;

    // commit handshake
    wire commit_idle = commit_req == commit_ack;
    wire commit_send = commit_armed & ~commit_wait & ~sample_reset_seen & commit_idle;
    wire commit_done = commit_wait & ~sample_reset_seen & commit_idle;
    wire armed_next = sample_reset_seen | commit_write | (commit_armed & ~commit_send);
    wire wait_next = ~sample_reset_seen & (commit_send | (commit_wait & ~commit_done));
    wire busy_next = ~sample_reset_seen & (armed_next | wait_next);

    // read handshake
    wire read_idle = read_req == read_ack;
    wire read_send = read_wait & ~read_sent & ~sample_reset_seen & read_idle;
    wire read_done = read_wait & read_sent & ~sample_reset_seen & read_idle;

    // bank next state
    wire [11:0] lane_en_next = bank_clear ? 12'd0 : write_now[0] ? ahb_hwdata[11:0] : bank_lane_en;
    wire adapt_en_next = bank_clear ? 1'b0 : write_now[0] ? ahb_hwdata[12] : bank_adapt_en;
    wire [11:0] reload_next = bank_clear | commit_done ? 12'd0 : write_now[1] ? ahb_hwdata[11:0] : bank_reload;
    wire [3:0] mu_next = bank_clear ? 4'd0 : write_now[3] ? ahb_hwdata[3:0] : bank_mu;
    wire [11:0] gain_next = bank_clear ? 12'd0 : write_now[3] ? ahb_hwdata[19:8] : bank_gain;
    wire [3:0] shift_next = bank_clear ? 4'd0 : write_now[3] ? ahb_hwdata[27:24] : bank_shift;

    wire [107:0] delay_next;
    wire [47:0] frac_next;

    genvar lane;
    generate
        for (lane = 0; lane < 12; lane = lane + 1) begin : delay_lane
            assign delay_next[9*lane +: 9] = bank_clear ? 9'd0 : write_now[4+lane] ? ahb_hwdata[8:0] : bank_delay[9*lane +: 9];
            assign frac_next[4*lane +: 4] = bank_clear ? 4'd0 : write_now[4+lane] ? ahb_hwdata[19:16] : bank_frac[4*lane +: 4];
        end
    endgenerate

    // the bank keeps its value through a fabric reset alone and clears only
    // while both domains are in reset
    always @(posedge hclk) begin
        bank_lane_en <= lane_en_next;
        bank_adapt_en <= adapt_en_next;
        bank_reload <= reload_next;
        bank_mu <= mu_next;
        bank_gain <= gain_next;
        bank_shift <= shift_next;
        bank_delay <= delay_next;
        bank_frac <= frac_next;
    end

    // read copy of the delay registers
    // The delay registers drive their clk-side copies in the SRAM channels
    // and are placed beside them, about 1.4 mm from the register port, so
    // their read within the port's input budget crossed the block twice. The
    // port reads a copy of its own instead, loaded with the same data, which
    // is placed by the port.
    wire [107:0] port_delay;
    wire [47:0]  port_frac;

    generate
        for (lane = 0; lane < 12; lane = lane + 1) begin : port_lane
            cmb_duplicate_load #(
                .WIDTH (13)
            ) port_copy (
                .clk   (hclk),
                .clear (bank_clear),
                .load  (write_now[4+lane]),
                .d     ({ahb_hwdata[19:16], ahb_hwdata[8:0]}),
                .q     ({port_frac[4*lane +: 4], port_delay[9*lane +: 9]})
            );
        end
    endgenerate

    // local read data, taken from the next state so that a read directly
    // after a write returns the new value; the write data joins the delay
    // read after the register select
    wire delay_written = write_now[4 + word[3:0]];
    wire [8:0] delay_read = bank_clear ? 9'd0 : delay_written ? ahb_hwdata[8:0] : port_delay[9*word[3:0] +: 9];
    wire [3:0] frac_read = bank_clear ? 4'd0 : delay_written ? ahb_hwdata[19:16] : port_frac[4*word[3:0] +: 4];

    wire [31:0] local_word =
          ({32{hit_control}} & {19'd0, adapt_en_next, lane_en_next})
        | ({32{hit_reload}} & {20'd0, reload_next})
        | ({32{hit_commit}} & {30'd0, sample_reset_seen, busy_next})
        | ({32{hit_info}} & INFO)
        | ({32{hit_param}} & {4'd0, shift_next, 4'd0, gain_next, 4'd0, mu_next})
        | ({32{hit_delay}} & {12'd0, frac_read, 7'd0, delay_read});

    wire [31:0] hold_word = read_status ? {read_hold[27:12], 4'd0, read_hold[11:0]} : {{4{read_hold[27]}}, read_hold};

    // response
    always @(posedge hclk or negedge hresetn)
        if (!hresetn) begin
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b0;
            hrdata_q <= 32'd0;
            write_select <= 16'd0;
            read_wait <= 1'b0;
        end else if (!hreadyout_q) begin
            if (hresp_q) begin
                hreadyout_q <= 1'b1;
            end else if (read_wait) begin
                if (sample_reset_seen) begin
                    hresp_q <= 1'b1;
                    read_wait <= 1'b0;
                end else if (read_done) begin
                    hreadyout_q <= 1'b1;
                    hrdata_q <= hold_word;
                    read_wait <= 1'b0;
                end
            end else begin
                hreadyout_q <= ~busy_next;
            end
        end else begin
            hresp_q <= 1'b0;
            hrdata_q <= 32'd0;
            write_select <= 16'd0;
            if (transfer) begin
                if (malformed) begin
                    hreadyout_q <= 1'b0;
                    hresp_q <= 1'b1;
                end else if (ahb_hwrite) begin
                    write_select <= write_target;
                    hreadyout_q <= ~((|write_target) & busy_next);
                end else if (clk_register) begin
                    hreadyout_q <= 1'b0;
                    hresp_q <= sample_reset_seen;
                    read_wait <= ~sample_reset_seen;
                end else begin
                    hrdata_q <= local_word;
                end
            end
        end

    assign ahb_hreadyout = hreadyout_q;
    assign ahb_hresp = hresp_q;
    assign ahb_hrdata = hrdata_q;

    // the read address crosses to clk qualified by the request, so it keeps
    // its value through a fabric reset
    always @(posedge hclk)
        if (hreadyout_q & transfer & ~malformed & ~ahb_hwrite & clk_register) begin
            read_status <= hit_status;
            read_index <= word[6:0];
        end

    // handshakes
    always @(posedge hclk or negedge hresetn)
        if (!hresetn) begin
            commit_req <= 1'b0;
            commit_armed <= 1'b0;
            commit_wait <= 1'b0;
            read_req <= 1'b0;
            read_sent <= 1'b0;
            fabric_up <= 1'b0;
        end else begin
            fabric_up <= 1'b1;
            commit_armed <= armed_next;
            commit_wait <= wait_next;
            if (sample_reset_seen)
                commit_req <= 1'b0;
            else if (commit_send)
                commit_req <= ~commit_req;
            if (sample_reset_seen)
                read_req <= 1'b0;
            else if (read_send)
                read_req <= ~read_req;
            if (sample_reset_seen | read_done)
                read_sent <= 1'b0;
            else if (read_send)
                read_sent <= 1'b1;
        end

endmodule
