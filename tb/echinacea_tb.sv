`timescale 1ns/1ps

module echinacea_tb;

  localparam int LANES = 12;
  localparam int N = 8;
  localparam int LATENCY = 18;
  localparam int DRAIN = 4 * N + 24;
  localparam int MAX_WAITS = 64;
  localparam int STOPPED_LIMIT = 40;
  localparam int HISTORY = 1024;
  localparam real HCLK_PERIOD = 10.0;
  localparam real HCLK_START = 3.3;

  localparam logic [11:0] A_CONTROL = 12'h000;
  localparam logic [11:0] A_RELOAD = 12'h004;
  localparam logic [11:0] A_COMMIT = 12'h008;
  localparam logic [11:0] A_INFO = 12'h00c;
  localparam logic [11:0] A_PARAM = 12'h010;
  localparam logic [11:0] A_DELAY = 12'h040;
  localparam logic [11:0] A_STATUS = 12'h080;
  localparam logic [11:0] A_SLIPCOUNT = 12'h0c0;
  localparam logic [11:0] A_WEIGHT = 12'h400;

  localparam logic [31:0] INFO_VALUE = 32'h0000_0806;
  localparam logic [31:0] GARBAGE = 32'hffff_ffff;

  // ports

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [11:0] ant_valid = '0;
  logic [95:0] ant_i = '0;
  logic [95:0] ant_q = '0;
  wire comb_valid;
  wire [15:0] comb_i;
  wire [15:0] comb_q;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // bus multiplexer: the slave of the current data phase drives hready
  logic dphase_sel = 1'b0;
  logic other_ready = 1'b1;
  assign ahb_hready = dphase_sel ? ahb_hreadyout : other_ready;

  echinacea dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ant_valid(ant_valid),
    .ant_i(ant_i),
    .ant_q(ant_q),
    .comb_valid(comb_valid),
    .comb_i(comb_i),
    .comb_q(comb_q),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks

  real clk_period = 7.142;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_START);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  longint clk_edge = 0;
  longint hclk_cycle = 0;
  realtime clk_rise = 0.0;
  realtime hclk_rise = 0.0;
  bit clk_judge = 1'b0;

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
    clk_rise = $realtime;
    if (!rst_n)
      clk_judge <= 1'b1;
  end

  always @(posedge hclk) begin
    hclk_cycle <= hclk_cycle + 1;
    hclk_rise = $realtime;
  end

  // verdict

  bit finished = 1'b0;
  string where = "power-up reset";
  realtime last_progress = 0.0;

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("%0.3f ns: %s", $realtime, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  initial begin
    forever begin
      #20000;
      if ($realtime - last_progress > 200000.0)
        fail($sformatf("watchdog: no progress for 200 us, last at %s", where));
      if ($realtime > 20.0e6)
        fail("watchdog: run longer than 20 ms");
    end
  end

  logic [31:0] prng_state = 32'h2545_f491;

  function automatic int prng(input int low, input int high);
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return low + int'(prng_state % (high - low + 1));
  endfunction

  // combined output checker

  typedef struct {
    longint edge_no;
    logic [15:0] i;
    logic [15:0] q;
    string origin;
    bit free;
  } expect_t;

  // a free entry checks only the timing and keeps the value for a later verdict
  expect_t expected[$];
  // outputs of a part whose frame edges the testbench cannot place, judged by the part itself
  bit outputs_open = 1'b0;
  expect_t open_outputs[$];
  logic [15:0] seen_i[$];
  logic [15:0] seen_q[$];
  logic [15:0] held_i = '0;
  logic [15:0] held_q = '0;
  int outputs_checked = 0;
  longint last_valid_edge = -1;
  longint streak_spacing = 0;
  int streak_length = 0;
  longint best_spacing = 0;
  int best_length = 0;

  task automatic note_spacing(input longint edge_no);
    if (last_valid_edge >= 0) begin
      if (edge_no - last_valid_edge == streak_spacing) begin
        streak_length++;
      end else begin
        streak_spacing = edge_no - last_valid_edge;
        streak_length = 1;
      end
      if (streak_length > best_length) begin
        best_length = streak_length;
        best_spacing = streak_spacing;
      end
    end
    last_valid_edge = edge_no;
  endtask

  always @(negedge clk) begin
    if (clk_judge && !finished) begin
      if (!rst_n) begin
        expected.delete();
        if (comb_valid !== 1'b0 || comb_i !== 16'h0 || comb_q !== 16'h0)
          fail($sformatf("%s: clk edge %0d in sample-domain reset, expected comb_* 0, got comb_valid %b comb_i %h comb_q %h",
                         where, clk_edge, comb_valid, comb_i, comb_q));
      end else if (expected.size() != 0 && expected[0].edge_no == clk_edge) begin
        if (expected[0].free && comb_valid !== 1'b1)
          fail($sformatf("%s: clk edge %0d expected comb_valid 1, got comb_valid %b",
                         expected[0].origin, clk_edge, comb_valid));
        if (!expected[0].free && (comb_valid !== 1'b1 || comb_i !== expected[0].i || comb_q !== expected[0].q))
          fail($sformatf("%s: clk edge %0d expected comb_valid 1 comb_i %h comb_q %h, got comb_valid %b comb_i %h comb_q %h",
                         expected[0].origin, clk_edge, expected[0].i, expected[0].q, comb_valid, comb_i, comb_q));
        if (expected[0].free) begin
          seen_i.push_back(comb_i);
          seen_q.push_back(comb_q);
        end
        note_spacing(clk_edge);
        outputs_checked++;
        void'(expected.pop_front());
      end else if (outputs_open && comb_valid === 1'b1) begin
        open_outputs.push_back('{clk_edge, comb_i, comb_q, where, 1'b1});
        outputs_checked++;
      end else begin
        if (comb_valid !== 1'b0)
          fail($sformatf("%s: clk edge %0d comb_valid high with no frame due (next due at edge %0d)",
                         where, clk_edge, expected.size() != 0 ? expected[0].edge_no : -1));
        if (comb_i !== held_i || comb_q !== held_q)
          fail($sformatf("%s: clk edge %0d comb_i/comb_q changed from %h/%h to %h/%h while comb_valid is low",
                         where, clk_edge, held_i, held_q, comb_i, comb_q));
      end
      held_i = comb_i;
      held_q = comb_q;
    end
  end

  // AHB-Lite protocol monitor, sampled mid-cycle

  function automatic bit local_register(input logic [11:0] address);
    return address == A_CONTROL || address == A_RELOAD || address == A_COMMIT || address == A_INFO ||
           address == A_PARAM || (address >= A_DELAY && address < A_DELAY + 4 * LANES && address[1:0] == 2'b00);
  endfunction

  function automatic bit clk_register(input logic [11:0] address);
    return address == A_STATUS || (address >= A_WEIGHT && address < A_WEIGHT + 32 * LANES);
  endfunction

  bit mon_judge = 1'b0;
  bit mon_ready = 1'b1;
  bit mon_addr_sel = 1'b0;
  logic [1:0] mon_addr_trans = 2'b00;
  bit mon_addr_write = 1'b0;
  logic [2:0] mon_addr_size = 3'b010;
  logic [11:0] mon_addr_addr = '0;
  bit mon_active = 1'b0;
  bit mon_write = 1'b0;
  logic [2:0] mon_size = 3'b010;
  logic [11:0] mon_addr = '0;
  int mon_cycles = 0;
  bit mon_last_resp = 1'b0;
  bit mon_last_readyout = 1'b1;
  int transfers_seen = 0;

  always @(negedge hclk) begin
    bit first;
    if (!hresetn) begin
      mon_judge = 1'b1;
      mon_ready = 1'b1;
      mon_addr_sel = 1'b0;
      mon_addr_trans = 2'b00;
      mon_active = 1'b0;
      mon_cycles = 0;
      mon_last_resp = 1'b0;
      mon_last_readyout = 1'b1;
    end else if (mon_judge && !finished) begin
      first = mon_ready;
      if (mon_ready) begin
        mon_active = mon_addr_sel && mon_addr_trans[1];
        mon_write = mon_addr_write;
        mon_size = mon_addr_size;
        mon_addr = mon_addr_addr;
        mon_cycles = 0;
        if (mon_active)
          transfers_seen++;
      end else begin
        mon_cycles++;
      end

      if (!mon_active) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0)
          fail($sformatf("%s: hclk cycle %0d no transfer to this slave in data phase, expected OKAY with hrdata 0, got hreadyout %b hresp %b hrdata %h",
                         where, hclk_cycle, ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end else begin
        if (first && (mon_size != 3'b010 || mon_addr[1:0] != 2'b00) && (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1))
          fail($sformatf("%s: hclk cycle %0d size %0d address %h expected the first ERROR cycle, got hreadyout %b hresp %b",
                         where, hclk_cycle, mon_size, mon_addr, ahb_hreadyout, ahb_hresp));
        if (first && mon_size == 3'b010 && !mon_write && local_register(mon_addr) && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail($sformatf("%s: hclk cycle %0d read of local register %h expected OKAY in the first data-phase cycle, got hreadyout %b hresp %b",
                         where, hclk_cycle, mon_addr, ahb_hreadyout, ahb_hresp));
        if (!first && mon_last_resp && !mon_last_readyout && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1))
          fail($sformatf("%s: hclk cycle %0d second ERROR cycle expected hreadyout 1 hresp 1, got hreadyout %b hresp %b",
                         where, hclk_cycle, ahb_hreadyout, ahb_hresp));
        if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && (first || !mon_last_resp || mon_last_readyout))
          fail($sformatf("%s: hclk cycle %0d ERROR completed without its first cycle", where, hclk_cycle));
        if (!(ahb_hreadyout === 1'b1 && !mon_write) && ahb_hrdata !== 32'h0)
          fail($sformatf("%s: hclk cycle %0d hrdata %h outside the last data-phase cycle of a read",
                         where, hclk_cycle, ahb_hrdata));
        if (mon_cycles > MAX_WAITS)
          fail($sformatf("%s: hclk cycle %0d transfer to %h not answered within %0d cycles",
                         where, hclk_cycle, mon_addr, MAX_WAITS));
      end

      mon_last_resp = ahb_hresp;
      mon_last_readyout = ahb_hreadyout;
      mon_ready = ahb_hready;
      mon_addr_sel = ahb_hsel;
      mon_addr_trans = ahb_htrans;
      mon_addr_write = ahb_hwrite;
      mon_addr_size = ahb_hsize;
      mon_addr_addr = ahb_haddr;
    end
  end

  // shadow of the register bank, as written

  logic [31:0] bank_control = '0;
  logic [31:0] bank_reload = '0;
  logic [31:0] bank_param = '0;
  logic [31:0] bank_delay [LANES];
  logic [31:0] copy_control = '0;
  logic [31:0] copy_reload = '0;
  logic [31:0] copy_param = '0;
  logic [31:0] copy_delay [LANES];

  initial begin
    foreach (bank_delay[a]) begin
      bank_delay[a] = '0;
      copy_delay[a] = '0;
    end
  end

  task automatic snapshot_bank();
    copy_control = bank_control;
    copy_reload = bank_reload;
    copy_param = bank_param;
    foreach (bank_delay[a])
      copy_delay[a] = bank_delay[a];
    bank_reload = '0;
  endtask

  task automatic note_bank_write(input logic [11:0] address, input logic [31:0] data);
    if (address == A_CONTROL)
      bank_control = data;
    else if (address == A_RELOAD)
      bank_reload = data;
    else if (address == A_PARAM)
      bank_param = data;
    else if (address >= A_DELAY && address < A_DELAY + 4 * LANES)
      bank_delay[(address - A_DELAY) / 4] = data;
  endtask

  // AHB-Lite master

  typedef struct {
    bit sel;
    bit [1:0] trans;
    bit write;
    bit [2:0] size;
    bit [11:0] addr;
    bit [31:0] wdata;
    int other_waits;
    bit expect_error;
    bit check_data;
    bit [31:0] expect_data;
    int min_waits;
    int max_waits;
    bit error;
    bit [31:0] rdata;
    int waits;
  } xfer_t;

  xfer_t prog[$];
  xfer_t bus_addr;
  xfer_t bus_data;
  bit bus_addr_valid = 1'b0;
  bit bus_data_valid = 1'b0;
  int bus_data_cycles = 0;
  bit bus_ready = 1'b1;
  bit sample_reset_held = 1'b0;

  function automatic xfer_t ahb_wr(input logic [11:0] address, input logic [31:0] data,
                                   input int min_waits = 0, input int max_waits = MAX_WAITS);
    xfer_t t = '{default: 0};
    t.sel = 1'b1;
    t.trans = 2'b10;
    t.write = 1'b1;
    t.size = 3'b010;
    t.addr = address;
    t.wdata = data;
    t.min_waits = min_waits;
    t.max_waits = max_waits;
    return t;
  endfunction

  function automatic xfer_t ahb_rd(input logic [11:0] address, input logic [31:0] data,
                                   input int min_waits = 0, input int max_waits = MAX_WAITS);
    xfer_t t = ahb_wr(address, GARBAGE, min_waits, max_waits);
    t.write = 1'b0;
    t.check_data = 1'b1;
    t.expect_data = data;
    return t;
  endfunction

  function automatic xfer_t ahb_rd_any(input logic [11:0] address, input int min_waits = 0,
                                       input int max_waits = MAX_WAITS);
    xfer_t t = ahb_rd(address, 0, min_waits, max_waits);
    t.check_data = 1'b0;
    return t;
  endfunction

  function automatic xfer_t ahb_err(input bit write, input logic [11:0] address, input logic [2:0] size = 3'b010);
    xfer_t t = ahb_wr(address, GARBAGE);
    t.write = write;
    t.size = size;
    t.expect_error = 1'b1;
    return t;
  endfunction

  function automatic xfer_t ahb_trans(input bit sel, input logic [1:0] trans, input bit write, input logic [11:0] address);
    xfer_t t = ahb_wr(address, GARBAGE);
    t.sel = sel;
    t.trans = trans;
    t.write = write;
    return t;
  endfunction

  // a transfer to another slave on the same bus, which holds hready low for some cycles
  function automatic xfer_t ahb_other(input bit write, input int waits);
    xfer_t t = ahb_trans(1'b0, 2'b10, write, 12'h000);
    t.other_waits = waits;
    return t;
  endfunction

  task automatic check_result(input xfer_t r);
    string kind = r.write ? "write" : "read";
    if (r.error != r.expect_error)
      fail($sformatf("%s: hclk cycle %0d AHB %s of %h expected %s, got %s",
                     where, hclk_cycle, kind, r.addr, r.expect_error ? "ERROR" : "OKAY", r.error ? "ERROR" : "OKAY"));
    if (!r.error) begin
      if (r.check_data && r.rdata !== r.expect_data)
        fail($sformatf("%s: hclk cycle %0d AHB read of %h expected %h, got %h",
                       where, hclk_cycle, r.addr, r.expect_data, r.rdata));
      if (r.waits < r.min_waits || r.waits > r.max_waits)
        fail($sformatf("%s: hclk cycle %0d AHB %s of %h expected %0d to %0d wait states, got %0d",
                       where, hclk_cycle, kind, r.addr, r.min_waits, r.max_waits, r.waits));
      if (r.write) begin
        note_bank_write(r.addr, r.wdata);
        if (r.addr == A_COMMIT && r.wdata[0] && !sample_reset_held)
          snapshot_bank();
      end
    end
    last_progress = $realtime;
  endtask

  // Each cycle runs bus_begin at 1 ns after the rising edge, then bus_observe, bus_drive and bus_next.
  task automatic bus_begin();
    if (bus_ready) begin
      bus_data = bus_addr;
      bus_data_valid = bus_addr_valid;
      bus_data_cycles = 0;
    end else begin
      bus_data_cycles++;
    end
    dphase_sel = bus_data_valid && bus_data.sel;
    other_ready = !(bus_data_valid && !bus_data.sel && bus_data.trans[1] && bus_data_cycles < bus_data.other_waits);
    ahb_hwdata = (bus_data_valid && bus_data.write) ? bus_data.wdata : GARBAGE;
  endtask

  task automatic bus_observe(output bit completed, output xfer_t result);
    #0.5;
    bus_ready = ahb_hready;
    completed = 1'b0;
    result = bus_data;
    if (bus_data_valid && bus_data_cycles > MAX_WAITS)
      fail($sformatf("%s: hclk cycle %0d AHB transfer to %h not answered within %0d cycles",
                     where, hclk_cycle, bus_data.addr, MAX_WAITS));
    if (bus_ready && bus_data_valid) begin
      completed = 1'b1;
      result.waits = bus_data_cycles;
      result.error = bus_data.sel && bus_data.trans[1] && ahb_hresp;
      result.rdata = ahb_hrdata;
      if (bus_data.sel && bus_data.trans[1])
        check_result(result);
    end
  endtask

  task automatic bus_drive(input xfer_t item, input bit valid);
    bus_addr = item;
    bus_addr_valid = valid;
    ahb_hsel = valid && item.sel;
    ahb_htrans = valid ? item.trans : 2'b00;
    ahb_hwrite = valid && item.write;
    ahb_hsize = valid ? item.size : 3'b010;
    ahb_haddr = valid ? item.addr : 12'h000;
  endtask

  task automatic bus_next();
    @(posedge hclk);
    #1;
    bus_begin();
  endtask

  task automatic bus_sync();
    realtime since = $realtime - hclk_rise;
    if (since <= 1.0) begin
      #(1.0 - since);
    end else begin
      @(posedge hclk);
      #1;
    end
    bus_begin();
  endtask

  task automatic bus_idle();
    xfer_t none = '{default: 0};
    bus_drive(none, 1'b0);
  endtask

  // runs prog pipelined and leaves each result in place
  task automatic run_prog();
    int next_index = 0;
    int done_index = 0;
    bit completed;
    bit accept;
    xfer_t result;
    bus_sync();
    while (done_index < prog.size()) begin
      bus_observe(completed, result);
      if (completed) begin
        prog[done_index] = result;
        done_index++;
      end
      accept = bus_ready;
      if (next_index < prog.size()) begin
        bus_drive(prog[next_index], 1'b1);
        if (accept)
          next_index++;
      end else begin
        bus_idle();
      end
      bus_next();
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data,
                           input int min_waits = 0, input int max_waits = MAX_WAITS);
    prog = {ahb_wr(address, data, min_waits, max_waits)};
    run_prog();
  endtask

  task automatic ahb_check(input logic [11:0] address, input logic [31:0] data,
                           input int min_waits = 0, input int max_waits = MAX_WAITS);
    prog = {ahb_rd(address, data, min_waits, max_waits)};
    run_prog();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output int waits,
                          input int min_waits = 0, input int max_waits = MAX_WAITS);
    prog = {ahb_rd_any(address, min_waits, max_waits)};
    run_prog();
    data = prog[0].rdata;
    waits = prog[0].waits;
  endtask

  task automatic ahb_error(input logic [11:0] address);
    prog = {ahb_err(1'b0, address)};
    run_prog();
  endtask

  // write COMMIT and read it back to back until BUSY clears
  task automatic commit_wait(input int limit);
    xfer_t poll = ahb_rd_any(A_COMMIT);
    xfer_t result;
    bit completed;
    bit accept;
    bit written = 1'b0;
    bit done = 1'b0;
    bit first_read = 1'b1;
    longint start;
    bus_sync();
    start = hclk_cycle;
    while (!done || bus_data_valid) begin
      bus_observe(completed, result);
      if (completed && !result.write && result.addr == A_COMMIT) begin
        if (sample_reset_held && first_read && result.rdata !== 32'h2)
          fail($sformatf("%s: hclk cycle %0d commit in sample-domain reset expected COMMIT to read 2 at once, got %h",
                         where, hclk_cycle, result.rdata));
        first_read = 1'b0;
        if (!result.rdata[0])
          done = 1'b1;
        if (hclk_cycle - start > limit)
          fail($sformatf("%s: hclk cycle %0d commit not done within %0d hclk cycles", where, hclk_cycle, limit));
      end
      accept = bus_ready;
      if (!written) begin
        bus_drive(ahb_wr(A_COMMIT, 32'h1, 0, sample_reset_held ? 0 : MAX_WAITS), 1'b1);
        written = accept;
      end else if (!done) begin
        bus_drive(poll, 1'b1);
      end else begin
        bus_idle();
      end
      bus_next();
    end
  endtask

  // After a sample-domain release, COMMIT is read every cycle. BUSY must rise no later than
  // SAMPLE_RESET falls. With write_held, a bank write placed in the first cycle after the release
  // is seen must be held.
  task automatic release_poll(input logic [31:0] control_value, input bit write_held);
    xfer_t poll = ahb_rd_any(A_COMMIT);
    xfer_t result;
    bit completed;
    bit seen_busy = 1'b0;
    bit want_write = 1'b0;
    bit written = 1'b0;
    bit done = 1'b0;
    longint start;
    bus_sync();
    start = hclk_cycle;
    while (!done || bus_data_valid) begin
      bus_observe(completed, result);
      if (completed && !result.write && result.addr == A_COMMIT) begin
        if (result.rdata[0] && !seen_busy) begin
          seen_busy = 1'b1;
          snapshot_bank();
        end
        if (!result.rdata[1] && !result.rdata[0]) begin
          if (!seen_busy)
            fail($sformatf("%s: hclk cycle %0d SAMPLE_RESET fell before the automatic commit set BUSY",
                           where, hclk_cycle));
          done = 1'b1;
        end
        if (write_held && !result.rdata[1] && result.rdata[0] && !written)
          want_write = 1'b1;
        if (hclk_cycle - start > 100)
          fail($sformatf("%s: hclk cycle %0d automatic commit after the release not done within 100 hclk cycles",
                         where, hclk_cycle));
      end
      if (want_write && !written) begin
        bus_drive(ahb_wr(A_CONTROL, control_value, 1), 1'b1);
        written = bus_ready;
      end else if (!done) begin
        bus_drive(poll, 1'b1);
      end else begin
        bus_idle();
      end
      bus_next();
    end
  endtask

  // wait until the hclk side sees the sample domain in reset
  task automatic wait_sample_reset_seen();
    logic [31:0] data;
    int waits;
    for (int tries = 0; tries < 16; tries++) begin
      ahb_read(A_COMMIT, data, waits);
      if (data[1])
        return;
    end
    fail($sformatf("%s: SAMPLE_RESET not seen within 16 reads after rst_n asserted", where));
  endtask

  // antenna stream

  task automatic ant_cycle(input logic [11:0] valid, input logic [95:0] i, input logic [95:0] q);
    @(negedge clk);
    ant_valid = valid;
    ant_i = i;
    ant_q = q;
  endtask

  task automatic ant_idle(input int cycles);
    repeat (cycles)
      ant_cycle('0, '0, '0);
  endtask

  // the testbench's own expectation for directed parts: adaptation off, weights from the seed table

  bit own_on [LANES];
  int own_delay [LANES];
  int own_w10 [LANES][4];
  longint own_count [LANES];
  int own_xi [LANES][HISTORY];
  int own_xq [LANES][HISTORY];
  int own_shift = 0;
  longint own_last_frame = -1000000;
  int own_overrun = 0;
  logic [11:0] own_miss = '0;

  initial begin
    foreach (own_on[a]) begin
      own_on[a] = 1'b0;
      own_delay[a] = 0;
      own_count[a] = 0;
      for (int j = 0; j < 4; j++)
        own_w10[a][j] = 0;
      for (int k = 0; k < HISTORY; k++) begin
        own_xi[a][k] = 0;
        own_xq[a][k] = 0;
      end
    end
  end

  // Lagrange tap j for a delay of 1 + f/16 samples, times 65536, rounded half away from zero
  function automatic int seed_weight(input int fraction, input int tap);
    longint numerator = 16;
    longint denominator = 1;
    for (int i = 0; i < 4; i++) begin
      if (i != tap) begin
        numerator *= 16 + fraction - 16 * i;
        denominator *= tap - i;
      end
    end
    if (denominator < 0) begin
      numerator = -numerator;
      denominator = -denominator;
    end
    if (numerator >= 0)
      return int'((2 * numerator + denominator) / (2 * denominator));
    return -int'((-2 * numerator + denominator) / (2 * denominator));
  endfunction

  function automatic int operand(input int weight);
    return (weight + 128) >>> 8;
  endfunction

  function automatic logic [15:0] out_word(input longint sum, input int shift);
    longint value = shift > 0 ? (sum + (64'sd1 <<< (shift - 1))) >>> shift : sum;
    if (value > 32767)
      value = 32767;
    if (value < -32768)
      value = -32768;
    return value[15:0];
  endfunction

  function automatic logic [11:0] own_mask();
    logic [11:0] mask = '0;
    foreach (own_on[a])
      mask[a] = own_on[a];
    return mask;
  endfunction

  task automatic own_reset();
    foreach (own_on[a])
      own_on[a] = 1'b0;
    own_shift = 0;
    own_last_frame = -1000000;
    own_overrun = 0;
    own_miss = '0;
  endtask

  // apply the bank copied by the last commit
  task automatic own_apply();
    if (copy_control[12] && (copy_control[11:0] != 0))
      fail($sformatf("%s: directed parts run with adaptation off", where));
    foreach (own_on[a]) begin
      int fraction = int'(copy_delay[a][19:16]);
      if (copy_control[a] && (!own_on[a] || copy_reload[a])) begin
        for (int j = 0; j < 4; j++)
          own_w10[a][j] = operand(seed_weight(fraction, j));
      end
      if (copy_control[a] && !own_on[a])
        own_count[a] = 0;
      own_on[a] = copy_control[a];
      own_delay[a] = int'(copy_delay[a][8:0]);
    end
    own_shift = int'(copy_param[27:24]);
  endtask

  task automatic own_cycle(input logic [11:0] valid, input logic [95:0] i, input logic [95:0] q);
    longint registered;
    longint sum_i = 0;
    longint sum_q = 0;
    ant_cycle(valid, i, q);
    registered = clk_edge + 1;
    if (!rst_n || (valid & own_mask()) == 0)
      return;
    if (registered - own_last_frame < N) begin
      if (own_overrun < 65535)
        own_overrun++;
      return;
    end
    own_last_frame = registered;
    foreach (own_on[a]) begin
      if (own_on[a]) begin
        int slot = int'(own_count[a] % HISTORY);
        own_xi[a][slot] = valid[a] ? int'($signed(i[8 * a +: 8])) : 0;
        own_xq[a][slot] = valid[a] ? int'($signed(q[8 * a +: 8])) : 0;
        if (!valid[a])
          own_miss[a] = 1'b1;
      end
    end
    foreach (own_on[a]) begin
      if (own_on[a] && own_count[a] >= own_delay[a] + 3) begin
        for (int j = 0; j < 4; j++) begin
          int slot = int'((own_count[a] - j - own_delay[a]) % HISTORY);
          sum_i += own_w10[a][j] * own_xi[a][slot];
          sum_q += own_w10[a][j] * own_xq[a][slot];
        end
      end
    end
    foreach (own_on[a])
      if (own_on[a])
        own_count[a]++;
    expected.push_back('{registered + LATENCY, out_word(sum_i, own_shift), out_word(sum_q, own_shift), where, 1'b0});
    last_progress = $realtime;
  endtask

  task automatic own_idle(input int cycles);
    repeat (cycles)
      own_cycle('0, '0, '0);
  endtask

  // frames on every enabled lane; gap 0 picks N to N + 12 cycles at random
  task automatic own_stream(input int frames, input int spacing);
    logic [95:0] i;
    logic [95:0] q;
    int gap;
    for (int k = 0; k < frames; k++) begin
      for (int a = 0; a < LANES; a++) begin
        i[8 * a +: 8] = 8'(prng(-128, 127));
        q[8 * a +: 8] = 8'(prng(-128, 127));
      end
      own_cycle(own_mask(), i, q);
      gap = spacing > 0 ? spacing : N + prng(0, 12);
      own_idle(gap - 1);
    end
  endtask

  task automatic status_check(input int limit);
    logic [31:0] data;
    int waits;
    ahb_read(A_STATUS, data, waits, 1, limit);
    if (data !== {16'(own_overrun), 4'h0, own_miss})
      fail($sformatf("%s: STATUS expected %h, got %h", where, {16'(own_overrun), 4'h0, own_miss}, data));
    own_overrun = 0;
    own_miss = '0;
  endtask

  // a lane miss on the lowest enabled lane, then an overrun
  task automatic status_events();
    logic [11:0] mask = own_mask();
    if ((mask & (mask - 12'd1)) == 0)
      fail($sformatf("%s: a lane miss needs two enabled lanes, mask %h", where, mask));
    own_cycle(mask & (mask - 12'd1), {96{1'b1}}, {96{1'b1}});
    own_idle(2);
    own_cycle(mask, {96{1'b1}}, {96{1'b1}});
    own_idle(N);
    ant_idle(DRAIN);
  endtask

  int plan_delay [LANES];
  int plan_fraction [LANES];

  initial begin
    foreach (plan_delay[a]) begin
      plan_delay[a] = 0;
      plan_fraction[a] = 0;
    end
  end

  // disable every lane, then enable the planned ones so that they load their seeds
  task automatic fresh_config(input logic [11:0] lanes, input int shift);
    logic [31:0] data;
    int waits;
    ant_idle(DRAIN);
    ahb_read(A_STATUS, data, waits);
    ahb_write(A_CONTROL, 32'h0);
    commit_wait(STOPPED_LIMIT);
    own_apply();
    for (int a = 0; a < LANES; a++)
      ahb_write(A_DELAY + 12'(4 * a), {12'h0, 4'(plan_fraction[a]), 7'h0, 9'(plan_delay[a])});
    ahb_write(A_PARAM, {4'h0, 4'(shift), 24'h0});
    ahb_write(A_RELOAD, 32'h0);
    ahb_write(A_CONTROL, {20'h0, lanes});
    commit_wait(STOPPED_LIMIT);
    own_apply();
    own_overrun = 0;
    own_miss = '0;
  endtask

  // resets

  task automatic release_fabric_reset();
    repeat (10)
      @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
  endtask

  task automatic pulse_fabric_reset();
    @(negedge hclk);
    #1.3;
    hresetn = 1'b0;
    release_fabric_reset();
  endtask

  longint reset_edge = 0;

  task automatic assert_sample_reset();
    rst_n = 1'b0;
    sample_reset_held = 1'b1;
    reset_edge = clk_edge;
    own_reset();
  endtask

  // release rst_n between clk edges, offer antenna samples in the first cycles after the release
  // (every lane is disabled until the automatic commit, so none may start a frame), and poll
  task automatic release_sample_reset(input logic [31:0] control_value, input bit write_held = 1'b1);
    while (clk_edge - reset_edge < 8)
      @(negedge clk);
    #2.3;
    rst_n = 1'b1;
    sample_reset_held = 1'b0;
    run_beside(JOB_SAMPLES_AFTER_RELEASE);
    release_poll(control_value, write_held);
    wait_beside();
  endtask

  task automatic samples_after_release();
    logic [95:0] i;
    logic [95:0] q;
    for (int k = 0; k < 4; k++) begin
      for (int a = 0; a < LANES; a++) begin
        i[8 * a +: 8] = 8'(prng(-128, 127));
        q[8 * a +: 8] = 8'(prng(-128, 127));
      end
      ant_cycle(12'hfff, i, q);
    end
    ant_idle(1);
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    hresetn = 1'b0;
    sample_reset_held = 1'b1;
    repeat (10)
      @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    wait_sample_reset_seen();
    release_sample_reset(bank_control);
    own_reset();
  endtask

  // hresetn pulses in the background while the case drives the antenna pins

  bit fabric_pulses = 1'b0;
  bit stream_phase = 1'b0;
  bit pulse_active = 1'b0;
  int pulses_done = 0;

  initial begin
    forever begin
      repeat (300 + prng(0, 400))
        @(posedge hclk);
      if (fabric_pulses && stream_phase) begin
        pulse_active = 1'b1;
        pulse_fabric_reset();
        pulses_done++;
        pulse_active = 1'b0;
      end
    end
  end

  task automatic bus_phase();
    stream_phase = 1'b0;
    wait (!pulse_active);
  endtask

  // case files

  function automatic string trim(input string text);
    int length = text.len();
    while (length > 0 && (text.getc(length - 1) == 8'h0a || text.getc(length - 1) == 8'h0d || text.getc(length - 1) == 8'h20))
      length--;
    return length == 0 ? "" : text.substr(0, length - 1);
  endfunction

  task automatic malformed(input string text);
    fail($sformatf("%s: malformed line '%s'", where, text));
  endtask

  int case_lines = 0;
  int case_frames = 0;

  task automatic run_case(input string name);
    string path = {"tests/cases/", name, ".txt"};
    string text;
    int fd;
    int line_no = 0;
    int count;
    int cycles;
    bit frame_pending = 1'b0;
    bit drain_needed = 1'b1;
    bit after_stream = 1'b0;
    longint frame_edge = 0;
    logic [11:0] valid;
    logic [95:0] sample_i;
    logic [95:0] sample_q;
    logic [3:0] frame;
    logic [15:0] out_i;
    logic [15:0] out_q;
    logic [11:0] address;
    logic [31:0] data;
    byte command;

    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));

    while ($fgets(text, fd) != 0) begin
      line_no++;
      text = trim(text);
      if (text.len() == 0 || text.getc(0) == "#")
        continue;
      where = $sformatf("%s line %0d", path, line_no);
      last_progress = $realtime;
      case_lines++;
      command = text.getc(0);
      if (frame_pending && command != "O")
        fail($sformatf("%s: S line with F = 1 not followed by its O line", where));

      if (command inside {"W", "R", "E", "C"}) begin
        if (after_stream)
          ant_idle(DRAIN);
        after_stream = 1'b0;
        drain_needed = 1'b1;
        bus_phase();
      end

      case (command)
        "S": begin
          count = $sscanf(text, "S %h %h %h %h", valid, sample_i, sample_q, frame);
          if (count != 4 || text.len() != 57 || frame > 1)
            malformed(text);
          if (sample_reset_held && frame != 0)
            fail($sformatf("%s: frame predicted while rst_n is low", where));
          if (drain_needed)
            ant_idle(DRAIN);
          drain_needed = 1'b0;
          after_stream = 1'b1;
          stream_phase = 1'b1;
          ant_cycle(valid, sample_i, sample_q);
          if (frame == 1) begin
            frame_pending = 1'b1;
            frame_edge = clk_edge + 1 + LATENCY;
            case_frames++;
          end
        end
        "O": begin
          count = $sscanf(text, "O %h %h", out_i, out_q);
          if (count != 2 || text.len() != 11)
            malformed(text);
          if (!frame_pending)
            fail($sformatf("%s: O line without a frame", where));
          expected.push_back('{frame_edge, out_i, out_q, where, 1'b0});
          frame_pending = 1'b0;
        end
        "I": begin
          count = $sscanf(text, "I %d", cycles);
          if (count != 1 || cycles < 1)
            malformed(text);
          after_stream = 1'b1;
          stream_phase = 1'b1;
          ant_idle(cycles);
        end
        "W": begin
          count = $sscanf(text, "W %h %h", address, data);
          if (count != 2 || text.len() != 14)
            malformed(text);
          ahb_write(address, data, 0, 0);
        end
        "R": begin
          count = $sscanf(text, "R %h %h", address, data);
          if (count != 2 || text.len() != 14)
            malformed(text);
          ahb_check(address, data, clk_register(address) ? 1 : 0, clk_register(address) ? STOPPED_LIMIT : MAX_WAITS);
        end
        "E": begin
          count = $sscanf(text, "E %h", address);
          if (count != 1 || text.len() != 5)
            malformed(text);
          ahb_error(address);
        end
        "C": begin
          if (text.len() != 1)
            malformed(text);
          commit_wait(STOPPED_LIMIT);
        end
        "X": begin
          if (text.len() != 1 || sample_reset_held)
            malformed(text);
          @(negedge clk);
          ant_valid = '0;
          ant_i = '0;
          ant_q = '0;
          #1.7;
          assert_sample_reset();
          bus_phase();
          wait_sample_reset_seen();
          after_stream = 1'b0;
          drain_needed = 1'b1;
        end
        "Z": begin
          if (text.len() != 1 || !sample_reset_held)
            malformed(text);
          bus_phase();
          release_sample_reset(bank_control);
          after_stream = 1'b0;
          drain_needed = 1'b1;
        end
        default:
          malformed(text);
      endcase
    end
    $fclose(fd);

    if (frame_pending)
      fail($sformatf("%s: S line with F = 1 not followed by its O line", where));
    if (sample_reset_held)
      fail($sformatf("%s: X without Z", path));
    if (case_frames == 0)
      fail($sformatf("%s holds no frame", path));
    stream_phase = 1'b0;
    bus_phase();
    ant_idle(DRAIN);
    $display("%s: %0d lines, %0d frames", path, case_lines, case_frames);
  endtask

  // directed parts

  task automatic stream_with_register_traffic(input int running_limit);
    run_beside(JOB_STREAM_150);
    register_traffic(running_limit);
    wait_beside();
  endtask

  task automatic register_traffic(input int running_limit);
    repeat (20)
      @(posedge hclk);
    ahb_check(A_WEIGHT + 12'h008, 32'h0001_0000, 1, running_limit);
    status_check(running_limit);
    prog = {ahb_wr(A_COMMIT, 32'h1), ahb_wr(A_DELAY + 12'h014, 32'h0000_01ff, 1), ahb_rd(A_DELAY + 12'h014, 32'h0000_01ff)};
    run_prog();
    prog = {ahb_rd(A_WEIGHT + 12'h0e8, 32'(seed_weight(8, 1)), 1, running_limit),
            ahb_rd(A_WEIGHT + 12'h0ec, 32'h0, 1, running_limit),
            ahb_rd(A_WEIGHT + 12'h000, 32'h0, 1, running_limit)};
    run_prog();
    commit_wait(MAX_WAITS);
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    int waits;
    int running_limit = int'($ceil(4 * N * clk_period / HCLK_PERIOD)) + 12;
    logic [2:0] bad_sizes [4] = '{3'b000, 3'b001, 3'b011, 3'b101};
    logic [11:0] unmapped [21] = '{12'h014, 12'h018, 12'h020, 12'h03c, 12'h070, 12'h07c, 12'h084, 12'h0a0,
                                 12'h0bc, 12'h0f0, 12'h0fc, 12'h100, 12'h200, 12'h3fc, 12'h580, 12'h5fc,
                                 12'h600, 12'h7fc, 12'h800, 12'hc00, 12'hffc};
    logic [11:0] status_neighbours [8] = '{12'h084, 12'h088, 12'h090, 12'h0a0, 12'h0c0, 12'h180, 12'h280, 12'h880};

    where = "ahb: INFO and read after write";
    prog = {ahb_rd(A_INFO, INFO_VALUE), ahb_rd(A_INFO, INFO_VALUE),
            ahb_wr(A_CONTROL, GARBAGE, 0, 0), ahb_rd(A_CONTROL, 32'h0000_1fff),
            ahb_wr(A_RELOAD, GARBAGE, 0, 0), ahb_rd(A_RELOAD, 32'h0000_0fff),
            ahb_wr(A_PARAM, GARBAGE, 0, 0), ahb_rd(A_PARAM, 32'h0f0f_ff0f),
            ahb_wr(A_INFO, GARBAGE), ahb_rd(A_INFO, INFO_VALUE),
            ahb_wr(A_COMMIT, 32'h0, 0, 0), ahb_rd(A_COMMIT, 32'h0)};
    for (int a = 0; a < LANES; a++) begin
      prog.push_back(ahb_wr(A_DELAY + 12'(4 * a), GARBAGE, 0, 0));
      prog.push_back(ahb_rd(A_DELAY + 12'(4 * a), 32'h000f_01ff));
    end
    run_prog();
    prog = {ahb_wr(A_CONTROL, 32'h0), ahb_wr(A_RELOAD, 32'h0), ahb_wr(A_PARAM, 32'h0300_0105)};
    for (int a = 0; a < LANES; a++)
      prog.push_back(ahb_wr(A_DELAY + 12'(4 * a), 32'h0));
    prog.push_back(ahb_rd(A_CONTROL, 32'h0));
    prog.push_back(ahb_rd(A_RELOAD, 32'h0));
    prog.push_back(ahb_rd(A_PARAM, 32'h0300_0105));
    // two reads back to back, so that a held value is seen in consecutive cycles
    for (int a = 0; a < LANES; a++) begin
      prog.push_back(ahb_rd(A_DELAY + 12'(4 * a), 32'h0));
      prog.push_back(ahb_rd(A_DELAY + 12'(4 * a), 32'h0));
    end
    run_prog();

    where = "ahb: ERROR responses";
    prog = {};
    foreach (bad_sizes[k]) begin
      prog.push_back(ahb_err(1'b1, A_PARAM, bad_sizes[k]));
      prog.push_back(ahb_err(1'b0, A_PARAM, bad_sizes[k]));
      prog.push_back(ahb_err(1'b0, A_WEIGHT, bad_sizes[k]));
      prog.push_back(ahb_rd(A_PARAM, 32'h0300_0105));
    end
    for (int offset = 1; offset < 4; offset++) begin
      prog.push_back(ahb_err(1'b1, A_PARAM + 12'(offset)));
      prog.push_back(ahb_err(1'b0, A_PARAM + 12'(offset)));
      prog.push_back(ahb_err(1'b1, A_COMMIT + 12'(offset)));
      prog.push_back(ahb_err(1'b0, A_STATUS + 12'(offset)));
      prog.push_back(ahb_err(1'b0, A_WEIGHT + 12'(offset)));
    end
    prog.push_back(ahb_rd(A_PARAM, 32'h0300_0105));
    prog.push_back(ahb_rd(A_COMMIT, 32'h0));
    run_prog();

    where = "ahb: unmapped and reserved addresses";
    prog = {};
    foreach (unmapped[k]) begin
      prog.push_back(ahb_wr(unmapped[k], GARBAGE));
      prog.push_back(ahb_rd(unmapped[k], 32'h0));
    end
    for (int a = 0; a < LANES; a++)
      prog.push_back(ahb_rd(A_SLIPCOUNT + 12'(4 * a), 32'h0, 0, STOPPED_LIMIT));
    prog.push_back(ahb_rd(A_CONTROL, 32'h0));
    prog.push_back(ahb_rd(A_RELOAD, 32'h0));
    prog.push_back(ahb_rd(A_PARAM, 32'h0300_0105));
    prog.push_back(ahb_rd(A_COMMIT, 32'h0));
    prog.push_back(ahb_rd(A_INFO, INFO_VALUE));
    run_prog();

    where = "ahb: commit with the stream stopped";
    plan_delay[0] = 2;
    plan_fraction[0] = 0;
    plan_delay[7] = 5;
    plan_fraction[7] = 8;
    fresh_config(12'h081, 8);

    where = "ahb: weight readback";
    prog = {};
    foreach (own_on[a]) begin
      if (a == 0 || a == 3 || a == 7) begin
        for (int j = 0; j < 4; j++) begin
          logic [31:0] weight = own_on[a] ? 32'(seed_weight(plan_fraction[a], j)) : 32'h0;
          prog.push_back(ahb_rd(A_WEIGHT + 12'(32 * a + 8 * j), weight, 1, STOPPED_LIMIT));
          prog.push_back(ahb_rd(A_WEIGHT + 12'(32 * a + 8 * j + 4), 32'h0, 1, STOPPED_LIMIT));
        end
      end
    end
    run_prog();

    where = "ahb: stream with lanes 0 and 7";
    own_stream(40, N);
    ant_idle(DRAIN);
    status_check(STOPPED_LIMIT);

    where = "ahb: lane miss, overruns and a disabled lane";
    own_cycle(12'h001, {96{1'b1}}, {96{1'b1}});
    own_idle(2);
    own_cycle(12'h081, {96{1'b1}}, {96{1'b1}});
    own_idle(1);
    own_cycle(12'h080, {96{1'b1}}, {96{1'b1}});
    own_idle(N);
    own_cycle(12'h010, {96{1'b1}}, {96{1'b1}});
    own_idle(20);
    own_stream(10, N);
    ant_idle(DRAIN);

    // addresses one bit away from STATUS must neither return nor clear it
    where = "ahb: neighbours of STATUS with events pending";
    prog = {};
    foreach (status_neighbours[k])
      prog.push_back(ahb_rd(status_neighbours[k], 32'h0));
    run_prog();
    status_check(STOPPED_LIMIT);
    status_check(STOPPED_LIMIT);

    where = "ahb: writes while a commit is busy";
    prog = {ahb_wr(A_COMMIT, 32'h1), ahb_rd(A_COMMIT, 32'h1), ahb_rd(A_PARAM, 32'h0800_0000),
            ahb_wr(A_PARAM, 32'h0700_0000, 1), ahb_rd(A_COMMIT, 32'h0), ahb_rd(A_PARAM, 32'h0700_0000)};
    run_prog();
    own_apply();
    own_stream(20, N);
    ant_idle(DRAIN);
    commit_wait(STOPPED_LIMIT);
    own_apply();
    own_stream(20, N);
    ant_idle(DRAIN);
    prog = {ahb_wr(A_COMMIT, 32'h1), ahb_wr(A_COMMIT, 32'h1, 1), ahb_rd(A_COMMIT, 32'h1)};
    run_prog();
    commit_wait(STOPPED_LIMIT);
    own_apply();

    where = "ahb: commit and STATUS read with every lane disabled";
    ahb_write(A_CONTROL, 32'h0);
    commit_wait(STOPPED_LIMIT);
    own_apply();
    own_cycle(12'hfff, {96{1'b1}}, {96{1'b1}});
    own_idle(3);
    own_cycle(12'hfff, {96{1'b1}}, {96{1'b1}});
    own_idle(DRAIN);
    commit_wait(STOPPED_LIMIT);
    status_check(STOPPED_LIMIT);
    ahb_read(A_WEIGHT + 12'h008, data, waits, 1, STOPPED_LIMIT);

    where = "ahb: register traffic with the stream running";
    fresh_config(12'h081, 8);
    stream_with_register_traffic(running_limit);
    own_apply();
    ant_idle(DRAIN);

    where = "ahb: IDLE and BUSY between transfers";
    prog = {ahb_wr(A_DELAY + 12'h004, 32'h0003_0011), ahb_trans(1'b1, 2'b00, 1'b1, A_COMMIT),
            ahb_rd(A_DELAY + 12'h004, 32'h0003_0011), ahb_trans(1'b0, 2'b00, 1'b1, A_COMMIT),
            ahb_trans(1'b1, 2'b00, 1'b1, A_COMMIT), ahb_rd(A_COMMIT, 32'h0),
            ahb_wr(A_DELAY + 12'h008, 32'h0005_0022), ahb_rd(A_DELAY + 12'h008, 32'h0005_0022),
            ahb_wr(A_DELAY + 12'h00c, 32'h0001_0033), ahb_trans(1'b1, 2'b01, 1'b1, A_DELAY + 12'h010),
            ahb_wr(A_DELAY + 12'h010, 32'h0002_0044), ahb_trans(1'b1, 2'b01, 1'b1, A_DELAY + 12'h014),
            ahb_trans(1'b1, 2'b01, 1'b1, A_DELAY + 12'h014), ahb_wr(A_DELAY + 12'h014, 32'h0004_0055),
            ahb_rd(A_DELAY + 12'h00c, 32'h0001_0033), ahb_trans(1'b1, 2'b01, 1'b0, A_DELAY + 12'h010),
            ahb_rd(A_DELAY + 12'h010, 32'h0002_0044), ahb_rd(A_DELAY + 12'h014, 32'h0004_0055),
            ahb_rd(A_COMMIT, 32'h0)};
    prog[10].trans = 2'b11;
    prog[13].trans = 2'b11;
    prog[16].trans = 2'b11;
    prog[17].trans = 2'b11;
    run_prog();

    where = "ahb: transfers held by another slave";
    prog = {ahb_other(1'b1, 3), ahb_wr(A_COMMIT, 32'h0), ahb_rd(A_COMMIT, 32'h0),
            ahb_other(1'b0, 4), ahb_wr(A_PARAM, 32'h0800_0000), ahb_rd(A_PARAM, 32'h0800_0000),
            ahb_other(1'b1, 2), ahb_rd(A_WEIGHT + 12'h008, 32'h0001_0000, 1, STOPPED_LIMIT),
            ahb_other(1'b0, 5), ahb_rd(A_STATUS, 32'h0, 1, STOPPED_LIMIT), ahb_rd(A_COMMIT, 32'h0)};
    run_prog();
    commit_wait(STOPPED_LIMIT);
    own_apply();
    own_stream(30, N);
  endtask

  task automatic latency_impulses();
    logic [95:0] i;
    logic [95:0] q;
    int gap;
    where = "latency: impulses at d = 0, 1 and 511";
    plan_delay[2] = 0;
    plan_fraction[2] = 8;
    plan_delay[5] = 1;
    plan_fraction[5] = 8;
    plan_delay[9] = 511;
    plan_fraction[9] = 8;
    fresh_config(12'h224, 4);
    for (int k = 0; k < 580; k++) begin
      i = '0;
      q = '0;
      foreach (own_on[a]) begin
        if (own_on[a] && (prng(0, 15) == 0 || (a == 9 && (k == 3 || k == 20 || k == 40)))) begin
          i[8 * a +: 8] = 8'(prng(-127, 127));
          q[8 * a +: 8] = 8'(prng(-127, 127));
        end
      end
      own_cycle(own_mask(), i, q);
      gap = k < 520 ? N : k < 540 ? N + 1 : N + prng(0, 12);
      own_idle(gap - 1);
    end
    ant_idle(DRAIN);
  endtask

  // Lanes 0 and 8 are enabled by an idle copy while their valids, and that of
  // the disabled lane 1, are held high in every cycle. The first frame must
  // start on the edge after the copy, which the testbench cannot place, so the
  // outputs are collected and judged by their spacing, their values and the
  // overrun count.
  localparam logic [11:0] HELD_LANES = 12'h101;
  localparam logic [11:0] HELD_VALID = 12'h103;
  localparam int HELD_CYCLES = 160;
  localparam int HELD_SHIFT = 4;
  longint held_last_edge = 0;

  function automatic logic [95:0] held_sample(input int value);
    logic [95:0] word = '0;
    for (int a = 0; a < LANES; a++)
      word[8 * a +: 8] = 8'(value + 3 * a);
    return word;
  endfunction

  task automatic held_valid();
    repeat (HELD_CYCLES)
      ant_cycle(HELD_VALID, held_sample(5), held_sample(-9));
    held_last_edge = clk_edge + 1;
    ant_idle(1);
  endtask

  task automatic enable_under_valid();
    longint commit_edge;
    longint first_frame;
    longint sum_i = 0;
    longint sum_q = 0;
    logic [15:0] late_i;
    logic [15:0] late_q;
    int frames;
    fresh_config(12'h000, HELD_SHIFT);
    where = "lanes: lanes enabled by an idle copy under held valids";
    ahb_write(A_CONTROL, {20'h0, HELD_LANES});
    open_outputs = {};
    outputs_open = 1'b1;
    commit_edge = clk_edge;
    run_beside(JOB_HELD_VALID);
    commit_wait(STOPPED_LIMIT);
    wait_beside();
    ant_idle(DRAIN);
    outputs_open = 1'b0;
    own_apply();

    // seed (0, 65536, 0, 0) passes the sample of the frame before, once three frames are written
    for (int a = 0; a < LANES; a++) begin
      if (HELD_LANES[a]) begin
        sum_i += 256 * (5 + 3 * a);
        sum_q += 256 * (-9 + 3 * a);
      end
    end
    late_i = out_word(sum_i, HELD_SHIFT);
    late_q = out_word(sum_q, HELD_SHIFT);
    frames = open_outputs.size();
    if (frames < 6)
      fail($sformatf("%s: %0d outputs from the held valids, expected at least 6", where, frames));
    first_frame = open_outputs[0].edge_no - LATENCY;
    if (first_frame <= commit_edge)
      fail($sformatf("%s: first frame at clk edge %0d, before the commit at edge %0d", where, first_frame, commit_edge));
    if (open_outputs[frames - 1].edge_no - LATENCY > held_last_edge || open_outputs[frames - 1].edge_no - LATENCY <= held_last_edge - N)
      fail($sformatf("%s: last output at clk edge %0d, held valids ended at edge %0d", where, open_outputs[frames - 1].edge_no, held_last_edge));
    foreach (open_outputs[k]) begin
      if (k > 0 && open_outputs[k].edge_no - open_outputs[k - 1].edge_no != N)
        fail($sformatf("%s: outputs at clk edges %0d and %0d, expected %0d apart",
                       where, open_outputs[k - 1].edge_no, open_outputs[k].edge_no, N));
      if (k < 3 && (open_outputs[k].i !== 16'h0 || open_outputs[k].q !== 16'h0))
        fail($sformatf("%s: output %0d at clk edge %0d expected 0/0 while the lanes fill, got %h/%h",
                       where, k, open_outputs[k].edge_no, open_outputs[k].i, open_outputs[k].q));
      if (k >= 3 && (open_outputs[k].i !== late_i || open_outputs[k].q !== late_q))
        fail($sformatf("%s: output %0d at clk edge %0d expected %h/%h, got %h/%h",
                       where, k, open_outputs[k].edge_no, late_i, late_q, open_outputs[k].i, open_outputs[k].q));
    end

    // every held valid after the first frame is a frame or an overrun
    own_overrun = int'(held_last_edge - first_frame + 1) - frames;
    own_miss = '0;
    status_check(STOPPED_LIMIT);
    ahb_write(A_CONTROL, 32'h0);
    commit_wait(STOPPED_LIMIT);
    own_apply();
  endtask

  task automatic stream_into_sample_reset(input logic [11:0] address);
    run_beside(JOB_STREAM_UNTIL_RESET);
    read_into_reset(address);
    wait_beside();
  endtask

  task automatic stream_while_running();
    while (rst_n)
      own_stream(1, N);
  endtask

  task automatic read_into_reset(input logic [11:0] address);
    xfer_t result;
    bit completed;
    bit done = 1'b0;
    repeat (40)
      @(posedge hclk);
    bus_sync();
    bus_observe(completed, result);
    bus_drive(ahb_err(1'b0, address), 1'b1);
    bus_next();
    #1;
    assert_sample_reset();
    while (!done || bus_data_valid) begin
      bus_observe(completed, result);
      if (completed)
        done = 1'b1;
      bus_idle();
      bus_next();
    end
  endtask

  task automatic reset_sample_directed();
    where = "reset_sample: two lanes streaming";
    plan_delay[0] = 2;
    plan_fraction[0] = 0;
    plan_delay[5] = 0;
    plan_fraction[5] = 0;
    plan_delay[11] = 3;
    plan_fraction[11] = 0;
    fresh_config(12'h021, 8);
    own_stream(30, N);

    where = "reset_sample: rst_n with a weight read pending";
    stream_into_sample_reset(A_WEIGHT + 12'h008);
    ant_idle(1);

    where = "reset_sample: accesses in reset";
    wait_sample_reset_seen();
    prog = {ahb_wr(A_PARAM, 32'h0700_0000, 0, 0), ahb_wr(A_DELAY + 12'h02c, 32'h0000_0003, 0, 0),
            ahb_wr(A_CONTROL, 32'h0000_0821, 0, 0), ahb_rd(A_PARAM, 32'h0700_0000),
            ahb_rd(A_CONTROL, 32'h0000_0821), ahb_err(1'b0, A_STATUS), ahb_err(1'b0, A_WEIGHT),
            ahb_wr(A_COMMIT, 32'h1, 0, 0), ahb_rd(A_COMMIT, 32'h2)};
    run_prog();
    commit_wait(STOPPED_LIMIT);
    for (int k = 0; k < 10; k++) begin
      ant_cycle(12'hfff, {96{1'b1}}, {96{1'b1}});
      ant_idle(N - 1);
    end

    where = "reset_sample: release with a held CONTROL write";
    release_sample_reset(32'h0000_0801);
    own_apply();
    own_stream(30, N);
    ant_idle(DRAIN);

    where = "reset_sample: after the release";
    ahb_check(A_CONTROL, 32'h0000_0801);
    status_check(STOPPED_LIMIT);
    commit_wait(STOPPED_LIMIT);
    own_apply();
    own_stream(30, N);

    // no clk register is read between the ERROR and the STATUS check,
    // because a read left waiting from before the reset would clear the events
    where = "reset_sample: rst_n with a STATUS read pending";
    stream_into_sample_reset(A_STATUS);
    ant_idle(1);
    wait_sample_reset_seen();
    release_sample_reset(bank_control, 1'b0);
    own_apply();
    status_events();
    status_check(STOPPED_LIMIT);

    where = "reset_sample: rst_n with test_mode high";
    test_mode = 1'b1;
    own_stream(20, N);
    ant_idle(DRAIN);
    #1.7;
    assert_sample_reset();
    wait_sample_reset_seen();
    release_sample_reset(bank_control);
    own_apply();
    own_stream(30, N);
    ant_idle(DRAIN);
    status_check(STOPPED_LIMIT);
    commit_wait(STOPPED_LIMIT);
    own_apply();
    own_stream(20, N);
    test_mode = 1'b0;
  endtask

  task automatic stream_with_fabric_pulse();
    run_beside(JOB_STREAM_60);
    delayed_fabric_pulse();
    wait_beside();
  endtask

  task automatic delayed_fabric_pulse();
    repeat (15)
      @(posedge hclk);
    pulse_fabric_reset();
  endtask

  task automatic reset_fabric_directed();
    where = "reset_fabric: two lanes streaming";
    plan_delay[1] = 4;
    plan_fraction[1] = 0;
    plan_delay[6] = 0;
    plan_fraction[6] = 8;
    plan_delay[3] = 0;
    plan_fraction[3] = 0;
    fresh_config(12'h042, 8);
    own_stream(30, N);

    where = "reset_fabric: hresetn in mid-traffic";
    stream_with_fabric_pulse();
    ant_idle(DRAIN);
    ahb_check(A_COMMIT, 32'h0);

    where = "reset_fabric: hresetn with the request toggle at 1";
    commit_wait(STOPPED_LIMIT);
    own_apply();
    prog = {ahb_wr(A_PARAM, 32'h0600_0000, 0, 0), ahb_wr(A_CONTROL, 32'h0000_004a, 0, 0)};
    run_prog();
    stream_with_fabric_pulse();
    ant_idle(DRAIN);
    prog = {ahb_rd(A_PARAM, 32'h0600_0000), ahb_rd(A_CONTROL, 32'h0000_004a), ahb_rd(A_COMMIT, 32'h0)};
    run_prog();
    own_stream(30, N);
    ant_idle(DRAIN);

    where = "reset_fabric: hresetn during a commit, then a write in the first cycle";
    prog = {ahb_wr(A_COMMIT, 32'h1)};
    run_prog();
    hresetn = 1'b0;
    release_fabric_reset();
    ahb_write(A_DELAY + 12'h028, 32'h0005_0123, 0, 0);
    prog = {ahb_rd(A_DELAY + 12'h028, 32'h0005_0123), ahb_rd(A_COMMIT, 32'h0), ahb_rd(A_PARAM, 32'h0600_0000)};
    run_prog();
    own_stream(40, N);
    ant_idle(DRAIN);

    where = "reset_fabric: commit after the fabric resets";
    status_check(STOPPED_LIMIT);
    commit_wait(STOPPED_LIMIT);
    own_apply();
    own_stream(40, N);
    ant_idle(DRAIN);

    // one STATUS read between the two pulses, so that one pulse comes with
    // the read request toggle at 1
    where = "reset_fabric: STATUS kept through hresetn";
    status_check(STOPPED_LIMIT);
    repeat (2) begin
      status_events();
      pulse_fabric_reset();
      status_check(STOPPED_LIMIT);
    end

    where = "reset_fabric: test_mode high with scan_en low";
    test_mode = 1'b1;
    commit_wait(STOPPED_LIMIT);
    own_apply();
    own_stream(30, N);
    ant_idle(DRAIN);
    status_events();
    status_check(STOPPED_LIMIT);
    ahb_check(A_WEIGHT + 12'h028, 32'(seed_weight(0, 1)), 1, STOPPED_LIMIT);
    pulse_fabric_reset();
    ahb_write(A_PARAM, 32'h0500_0000, 0, 0);
    commit_wait(STOPPED_LIMIT);
    own_apply();
    own_stream(30, N);
    ant_idle(DRAIN);
    status_check(STOPPED_LIMIT);
    test_mode = 1'b0;
  endtask

  // reload of an adapting lane around an idle copy

  localparam int SWEEP_LANE = 2;
  localparam int SWEEP_DELAY = 2;
  localparam int SWEEP_GAIN = 200;
  localparam int SWEEP_SHIFT = 2;
  localparam int SWEEP_FRAMES = 6;
  localparam int SWEEP_OFFSETS = 24;

  typedef struct {
    int weight_i [4];
    int weight_q [4];
    int sign_i [3];
    int sign_q [3];
    logic [15:0] lfsr;
    int mu;
  } lane_state_t;

  lane_state_t sweep_state;
  longint sweep_count = 0;
  int sweep_xi [HISTORY];
  int sweep_xq [HISTORY];
  longint sweep_start = 0;
  longint sweep_edges[$];

  function automatic int limit(input longint value, input longint low, input longint high);
    return int'(value < low ? low : value > high ? high : value);
  endfunction

  function automatic int sign_of(input longint value);
    return value > 0 ? 1 : value < 0 ? -1 : 0;
  endfunction

  function automatic void seed_state(inout lane_state_t state, input int fraction);
    for (int j = 0; j < 4; j++) begin
      state.weight_i[j] = seed_weight(fraction, j);
      state.weight_q[j] = 0;
    end
  endfunction

  // one pass of the lane, with count samples written since its enable before the frame
  // A copy without the reload bit takes the new mu after the update of its pass start.
  function automatic void sweep_pass(inout lane_state_t state, input longint count, input bit copy,
                                     input int fraction, input int mu,
                                     output logic [15:0] out_i, output logic [15:0] out_q,
                                     input bit reload = 1'b1);
    int head_i = state.sign_i[0];
    int head_q = state.sign_q[0];
    int dither = int'(state.lfsr) & ((1 << state.mu) - 1);
    longint sum_i = 0;
    longint sum_q = 0;

    // update, or the seed in its place
    if (copy && reload) begin
      seed_state(state, fraction);
    end else if (count >= SWEEP_DELAY + 6) begin
      for (int j = 0; j < 4; j++) begin
        int slot = int'((count - 3 - j - SWEEP_DELAY) % HISTORY);
        int step_i = head_i * sweep_xi[slot] + head_q * sweep_xq[slot];
        int step_q = head_q * sweep_xi[slot] - head_i * sweep_xq[slot];
        state.weight_i[j] = limit(state.weight_i[j] + ((step_i + dither) >>> state.mu), -131072, 130943);
        state.weight_q[j] = limit(state.weight_q[j] + ((step_q + dither) >>> state.mu), -131072, 130943);
      end
    end
    if (copy)
      state.mu = mu;
    state.lfsr = {state.lfsr[14:0], state.lfsr[15] ^ state.lfsr[13] ^ state.lfsr[12] ^ state.lfsr[10]};

    // filter
    if (count >= SWEEP_DELAY + 3) begin
      for (int j = 0; j < 4; j++) begin
        int slot = int'((count - j - SWEEP_DELAY) % HISTORY);
        int w_i = operand(state.weight_i[j]);
        int w_q = operand(state.weight_q[j]);
        sum_i += w_i * sweep_xi[slot] - w_q * sweep_xq[slot];
        sum_q += w_i * sweep_xq[slot] + w_q * sweep_xi[slot];
      end
    end
    out_i = out_word(sum_i, SWEEP_SHIFT);
    out_q = out_word(sum_q, SWEEP_SHIFT);

    // with the lane alone in the sum its error is -1024 times its output
    state.sign_i[0] = state.sign_i[1];
    state.sign_i[1] = state.sign_i[2];
    state.sign_i[2] = -sign_of(sum_i);
    state.sign_q[0] = state.sign_q[1];
    state.sign_q[1] = state.sign_q[2];
    state.sign_q[2] = -sign_of(sum_q);
  endfunction

  // a free frame's output is kept for the trial's verdict
  // An overrun, when asked for, comes that many cycles after the frame. It
  // must change nothing, neither the output nor the update.
  task automatic sweep_frame(input bit free, input int overrun_at = 0);
    logic [95:0] i = '0;
    logic [95:0] q = '0;
    int slot = int'(sweep_count % HISTORY);
    longint registered;
    logic [15:0] out_i = '0;
    logic [15:0] out_q = '0;
    sweep_xi[slot] = prng(-128, 127);
    sweep_xq[slot] = prng(-128, 127);
    i[8 * SWEEP_LANE +: 8] = 8'(sweep_xi[slot]);
    q[8 * SWEEP_LANE +: 8] = 8'(sweep_xq[slot]);
    ant_cycle(12'(1 << SWEEP_LANE), i, q);
    registered = clk_edge + 1;
    if (free)
      sweep_edges.push_back(registered);
    else
      sweep_pass(sweep_state, sweep_count, 1'b0, 0, 0, out_i, out_q);
    expected.push_back('{registered + LATENCY, out_i, out_q, where, free});
    sweep_count++;
    last_progress = $realtime;
    if (overrun_at > 0) begin
      ant_idle(overrun_at - 1);
      ant_cycle(12'(1 << SWEEP_LANE), {96{1'b1}}, {96{1'b1}});
      ant_idle(N - 1 - overrun_at);
    end else begin
      ant_idle(N - 1);
    end
  endtask

  task automatic sweep_resume();
    ant_idle(int'(sweep_start - clk_edge - 1));
    repeat (SWEEP_FRAMES)
      sweep_frame(1'b1);
  endtask

  // Each commit starts on an hclk edge 0.1 to 1.3 ns after a clk edge. The
  // clocks come back to within 6 ps of a phase every five hclk cycles, so the
  // request then reaches the clk side the same number of clk edges after the
  // commit in every trial.
  task automatic commit_phase();
    realtime phase;
    for (int tries = 0; tries < 1000; tries++) begin
      @(posedge hclk);
      #0.05;
      phase = hclk_rise - clk_rise;
      if (phase >= 0.1 && phase < 1.3)
        return;
    end
    fail($sformatf("%s: no hclk edge 0.1 to 1.3 ns after a clk edge in 1000 cycles", where));
  endtask

  function automatic string weight_list(input lane_state_t state);
    string text = "";
    for (int j = 0; j < 4; j++)
      text = {text, $sformatf(" %0d/%0d", state.weight_i[j], state.weight_q[j])};
    return text;
  endfunction

  // Outcome 0 to SWEEP_FRAMES - 1 is a copy at that frame's pass start, and
  // SWEEP_FRAMES a copy while idle before the first frame. A pass start only
  // counts when it lies between the commit and the end of BUSY.
  task automatic sweep_trial(input int offset, input int fraction, input int mu, input bit reload, output int outcome);
    lane_state_t start = sweep_state;
    lane_state_t trial;
    lane_state_t idle_copy;
    lane_state_t read_back;
    longint first_count;
    longint commit_edge;
    longint done_edge;
    longint pass_edge;
    logic [31:0] data;
    int waits;
    bit match;
    logic [15:0] out_i;
    logic [15:0] out_q;

    where = $sformatf("reload: stream resumed %0d clk edges into the commit", offset);
    prog = {ahb_wr(A_DELAY + 12'(4 * SWEEP_LANE), {12'h0, 4'(fraction), 7'h0, 9'(SWEEP_DELAY)}),
            ahb_wr(A_PARAM, {4'h0, 4'(SWEEP_SHIFT), 4'h0, 12'(SWEEP_GAIN), 4'h0, 4'(mu)}),
            ahb_wr(A_RELOAD, reload ? 32'(1 << SWEEP_LANE) : 32'h0)};
    run_prog();
    ant_idle(DRAIN);

    // commit with the stream resumed beside it
    seen_i = {};
    seen_q = {};
    sweep_edges = {};
    first_count = sweep_count;
    commit_phase();
    commit_edge = clk_edge;
    sweep_start = clk_edge + 1 + offset;
    run_beside(JOB_SWEEP);
    commit_wait(MAX_WAITS);
    done_edge = clk_edge;
    wait_beside();
    ant_idle(DRAIN);
    if (sweep_edges.size() != SWEEP_FRAMES || sweep_edges[0] != sweep_start || seen_i.size() != SWEEP_FRAMES)
      fail($sformatf("%s: stream resumed at clk edge %0d with %0d outputs, planned edge %0d",
                     where, sweep_edges.size() != 0 ? sweep_edges[0] : -1, seen_i.size(), sweep_start));

    for (int j = 0; j < 4; j++) begin
      ahb_read(A_WEIGHT + 12'(32 * SWEEP_LANE + 8 * j), data, waits, 1, STOPPED_LIMIT);
      read_back.weight_i[j] = int'($signed(data));
      ahb_read(A_WEIGHT + 12'(32 * SWEEP_LANE + 8 * j + 4), data, waits, 1, STOPPED_LIMIT);
      read_back.weight_q[j] = int'($signed(data));
    end

    // every allowed copy point against the outputs and weights seen
    outcome = -1;
    for (int order = 0; order <= SWEEP_FRAMES && outcome < 0; order++) begin
      if (order < SWEEP_FRAMES) begin
        pass_edge = sweep_edges[order] + 4;
        if (pass_edge <= commit_edge || pass_edge > done_edge)
          continue;
      end
      trial = start;
      if (order == SWEEP_FRAMES) begin
        if (reload)
          seed_state(trial, fraction);
        trial.mu = mu;
      end
      match = 1'b1;
      for (int k = 0; k < SWEEP_FRAMES; k++) begin
        sweep_pass(trial, first_count + k, order == k, fraction, mu, out_i, out_q, reload);
        if (out_i !== seen_i[k] || out_q !== seen_q[k])
          match = 1'b0;
      end
      for (int j = 0; j < 4; j++)
        if (trial.weight_i[j] != read_back.weight_i[j] || trial.weight_q[j] != read_back.weight_q[j])
          match = 1'b0;
      if (order == SWEEP_FRAMES)
        idle_copy = trial;
      if (match) begin
        outcome = order;
        sweep_state = trial;
      end
    end
    if (outcome < 0)
      fail($sformatf("%s: lane %0d matches no allowed copy point, weights read%s, after a copy while idle%s",
                     where, SWEEP_LANE, weight_list(read_back), weight_list(idle_copy)));
  endtask

  task automatic reload_sweep();
    int outcomes [SWEEP_OFFSETS];
    int first_idle = -1;
    int outcome;

    where = "reload: adapting lane";
    sweep_state = '{default: 0};
    sweep_state.lfsr = 16'hace1;
    prog = {ahb_wr(A_DELAY + 12'(4 * SWEEP_LANE), {12'h0, 4'd9, 7'h0, 9'(SWEEP_DELAY)}),
            ahb_wr(A_PARAM, {4'h0, 4'(SWEEP_SHIFT), 4'h0, 12'(SWEEP_GAIN), 4'h0, 4'd3}),
            ahb_wr(A_CONTROL, 32'h1000 | 32'(1 << SWEEP_LANE))};
    run_prog();
    commit_wait(STOPPED_LIMIT);
    seed_state(sweep_state, 9);
    sweep_state.mu = 3;
    for (int k = 0; k < 24; k++)
      sweep_frame(1'b0, k < SWEEP_DELAY + 6 ? 0 : 2 + k % (N - 2));
    ant_idle(DRAIN);

    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      sweep_trial(offset, (3 + 7 * offset) % 16, 2 + offset % 2, 1'b1, outcomes[offset]);
      if (first_idle < 0 && outcomes[offset] == SWEEP_FRAMES)
        first_idle = offset;
    end

    // the sweep must span the copy, from a pass-start copy to one while idle
    where = "reload: sweep";
    if (outcomes[0] == SWEEP_FRAMES || outcomes[SWEEP_OFFSETS - 1] != SWEEP_FRAMES)
      fail($sformatf("%s: offsets 0 to %0d do not span the copy (first outcome %0d, last %0d)",
                     where, SWEEP_OFFSETS - 1, outcomes[0], outcomes[SWEEP_OFFSETS - 1]));
    else
      $display("reload: copy at a pass start for offsets 0 to %0d, while idle from %0d to %0d",
               first_idle - 1, first_idle, SWEEP_OFFSETS - 1);

    // At the last offset with a pass-start copy, the first frame withholds
    // the idle copy. A copy of mu alone must then still leave that pass
    // start's update on the old mu.
    if (first_idle > 0) begin
      sweep_trial(first_idle - 1, 5, 6, 1'b0, outcome);
      if (outcome != outcomes[first_idle - 1])
        fail($sformatf("reload: mu alone at offset %0d: copy point %0d, with the reload bit %0d",
                       first_idle - 1, outcome, outcomes[first_idle - 1]));
    end
  endtask

  // second thread for the directed parts
  // A fixed process stands in for fork/join, because Verilator 5.046 drops
  // the join variable of a fork when it splits a large inlined function.
  localparam int JOB_NONE = 0;
  localparam int JOB_SAMPLES_AFTER_RELEASE = 1;
  localparam int JOB_STREAM_150 = 2;
  localparam int JOB_STREAM_UNTIL_RESET = 3;
  localparam int JOB_STREAM_60 = 4;
  localparam int JOB_SWEEP = 5;
  localparam int JOB_HELD_VALID = 6;
  int beside_job = JOB_NONE;

  task automatic run_beside(input int job);
    beside_job = job;
  endtask

  task automatic wait_beside();
    wait (beside_job == JOB_NONE);
  endtask

  initial begin
    forever begin
      wait (beside_job != JOB_NONE);
      case (beside_job)
        JOB_SAMPLES_AFTER_RELEASE: samples_after_release();
        JOB_STREAM_150: own_stream(150, N);
        JOB_STREAM_UNTIL_RESET: stream_while_running();
        JOB_STREAM_60: own_stream(60, N);
        JOB_SWEEP: sweep_resume();
        JOB_HELD_VALID: held_valid();
        default: fail($sformatf("unknown background job %0d", beside_job));
      endcase
      beside_job = JOB_NONE;
    end
  end

  // main

  initial begin
    string test = "workload";
    string case_name;
    void'($value$plusargs("test=%s", test));
    case_name = test;
    void'($value$plusargs("case=%s", case_name));

    reset_both();

    if (test == "ahb") begin
      test_ahb();
    end else if (test == "reload") begin
      reload_sweep();
    end else begin
      fabric_pulses = test == "reset_fabric";
      run_case(case_name);
      fabric_pulses = 1'b0;
      if (test == "reset_fabric" && pulses_done < 3)
        fail($sformatf("only %0d hresetn pulses during the stream", pulses_done));
      if (test == "reset_fabric")
        $display("%0d hresetn pulses during the stream", pulses_done);
      if (test == "latency")
        latency_impulses();
      if (test == "lanes")
        enable_under_valid();
      if (test == "reset_sample")
        reset_sample_directed();
      if (test == "reset_fabric")
        reset_fabric_directed();
    end

    where = "end of run";
    ant_idle(DRAIN);
    if (expected.size() != 0)
      fail($sformatf("%0d expected outputs never appeared, first due at clk edge %0d from %s",
                     expected.size(), expected[0].edge_no, expected[0].origin));
    if (outputs_checked == 0)
      fail("no combined output was checked");
    $display("%0d combined outputs and %0d AHB transfers checked", outputs_checked, transfers_seen);
    if (test == "workload") begin
      if (best_length < 100)
        fail($sformatf("no sustained stream: longest run of equal output spacing is %0d samples", best_length));
      $display("FIGURE sample_cycles %0d", best_spacing);
    end
    if (!finished)
      $display("BENCH PASS");
    $finish;
  end

endmodule
