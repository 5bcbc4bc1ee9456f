// Counter pair hold across fabric resets that abandon a counter access
`timescale 1ns/1ps

module tb_count_hold;

  localparam int LANES = 16;
  localparam int RESET_CYCLES = 8;
  localparam int WARMUP_CORE_CYCLES = 40;
  localparam int DATA_PHASE_LIMIT = 12;
  localparam int HANG_CYCLES = 64;
  localparam int SETTLE_LIMIT = 64;
  localparam int IDLE_GAP = 6;
  localparam int LAGS = 3;

  localparam bit [11:0] ADDR_SHORT = 12'h008;
  localparam bit [11:0] ADDR_ORPHAN = 12'h00C;
  localparam bit [11:0] ADDR_CLEAR = 12'h010;

  localparam bit [1:0] HTRANS_IDLE = 2'b00;
  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;

  typedef enum int {CLEAR, SHORT, ORPHAN} access_t;

  // clocks
  real period_ns = 0.952;
  real fabric_period_ns = 2.5;
  real fabric_drive_ns = 0.2;
  real after_edge_ns = 0.05;
  int  tries = 3;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The odd start keeps fabric edges off the core edges (1 ps grid).
  initial begin
    #0.301;
    forever #(fabric_period_ns / 2.0) fabric_clk = ~fabric_clk;
  end

  // design
  logic                 core_rst_n = 1'b0;
  logic                 fabric_rst_n = 1'b0;
  logic [8*LANES-1:0]   sym_data = '0;
  logic                 sym_valid = 1'b0;
  logic                 sym_first = 1'b0;
  wire  [2*LANES-1:0]   lab_data;
  wire                  lab_valid;
  wire                  lab_first;
  logic                 ahb_hsel = 1'b0;
  logic [11:0]          ahb_haddr = '0;
  logic [1:0]           ahb_htrans = HTRANS_IDLE;
  logic                 ahb_hwrite = 1'b0;
  logic [2:0]           ahb_hsize = 3'd2;
  logic [2:0]           ahb_hburst = '0;
  logic [3:0]           ahb_hprot = '0;
  logic                 ahb_hmastlock = 1'b0;
  logic [31:0]          ahb_hwdata = '0;
  wire  [31:0]          ahb_hrdata;
  wire                  ahb_hreadyout;
  wire                  ahb_hresp;
  logic                 scan_en = 1'b0;
  logic [16:0]          scan_in = '0;
  wire  [16:0]          scan_out;

  // One slave on the bus, so HREADY is its own HREADYOUT.
  wire                  ahb_hready = ahb_hreadyout;

  motueka_tsd dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .sym_data      (sym_data),
    .sym_valid     (sym_valid),
    .sym_first     (sym_first),
    .lab_data      (lab_data),
    .lab_valid     (lab_valid),
    .lab_first     (lab_first),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // results
  int unsigned passed = 0;
  int unsigned failed = 0;
  bit          watching = 1'b0;
  string       scenario_error = "";
  int unsigned scenario_breaks = 0;
  int unsigned late_takes = 0;

  function automatic void note_error(string reason);
    if (scenario_breaks == 0) scenario_error = reason;
    scenario_breaks++;
  endfunction

  // The handshake has settled once the request, both stages of each
  // synchronizer and the acknowledge are all low.
  function automatic bit handshake_settled();
    return dut.u_regs.count_request === 1'b0
        && dut.u_input.u_request_sync.stage_1 === 1'b0
        && dut.u_input.u_request_sync.stage_2 === 1'b0
        && dut.u_input.count_acknowledge === 1'b0
        && dut.u_regs.u_acknowledge_sync.stage_1 === 1'b0
        && dut.u_regs.u_acknowledge_sync.stage_2 === 1'b0;
  endfunction

  function automatic string pair_text(logic clear, logic select);
    return $sformatf("count_clear %b count_select %b", clear, select);
  endfunction

  // Pair monitor at the fabric edges. We read the slave's flops at the edge,
  // before their nonblocking updates land, and again just after it.
  logic raised_clear;
  logic raised_select;
  logic after_clear;
  logic after_select;
  bit   after_valid = 1'b0;

  always @(posedge fabric_clk) begin
    logic request_before;
    logic clear_before;
    logic select_before;
    logic reset_before;
    bit   settled_before;
    logic request_now;
    logic clear_now;
    logic select_now;
    bit   rose;
    bit   changed;
    real  edge_time;

    edge_time = $realtime;
    request_before = dut.u_regs.count_request;
    clear_before = dut.u_regs.count_clear;
    select_before = dut.u_regs.count_select;
    reset_before = fabric_rst_n;
    settled_before = handshake_settled();

    if (watching && after_valid && (clear_before !== after_clear || select_before !== after_select)) begin
      note_error($sformatf("pair changed between fabric edges, %s before %0.3f ns",
                           pair_text(clear_before, select_before), edge_time));
    end

    #(after_edge_ns);
    request_now = dut.u_regs.count_request;
    clear_now = dut.u_regs.count_clear;
    select_now = dut.u_regs.count_select;
    rose = (request_before === 1'b0 && request_now === 1'b1);
    changed = (clear_now !== clear_before || select_now !== select_before);

    if (watching && changed && !rose) begin
      note_error($sformatf("%s became %s at %0.3f ns, an edge where count_request went %b to %b (fabric_rst_n %b)",
                           pair_text(clear_before, select_before), pair_text(clear_now, select_now),
                           edge_time, request_before, request_now, reset_before));
    end

    if (watching && rose && !settled_before) begin
      note_error($sformatf("count_request rose at %0.3f ns before the last handshake settled", edge_time));
    end

    if (rose) begin
      raised_clear = clear_now;
      raised_select = select_now;
    end
    after_clear = clear_now;
    after_select = select_now;
    after_valid = 1'b1;
  end

  // The core samples the pair when it takes a request, so it must still be the
  // pair that was raised with it, even for a request a fabric reset abandoned.
  always @(posedge core_clk) begin
    if (watching && dut.u_input.request_new === 1'b1 && dut.u_regs.count_request === 1'b0) begin
      late_takes++;
    end
    if (watching && dut.u_input.request_new === 1'b1
        && (dut.u_regs.count_clear !== raised_clear || dut.u_regs.count_select !== raised_select)) begin
      note_error($sformatf("core took a request at %0.3f ns with %s, raised with %s", $realtime,
                           pair_text(dut.u_regs.count_clear, dut.u_regs.count_select),
                           pair_text(raised_clear, raised_select)));
    end
  end

  // bus
  function automatic string access_name(access_t access);
    case (access)
      CLEAR: return "clear";
      SHORT: return "short";
      default: return "orphan";
    endcase
  endfunction

  function automatic bit [11:0] access_address(access_t access);
    case (access)
      CLEAR: return ADDR_CLEAR;
      SHORT: return ADDR_SHORT;
      default: return ADDR_ORPHAN;
    endcase
  endfunction

  task automatic next_fabric();
    @(posedge fabric_clk);
    #(fabric_drive_ns);
  endtask

  task automatic drive_address(access_t access);
    ahb_hsel = 1'b1;
    ahb_haddr = access_address(access);
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = (access == CLEAR);
  endtask

  task automatic drive_data(access_t access);
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = (access == CLEAR) ? 32'h0000_0001 : 32'h0000_0000;
  endtask

  // Data phase of the following access, up to the edge where hreadyout is
  // high. A stuck bus ends in a fabric reset, so that later scenarios run.
  task automatic finish_access(access_t access);
    int cycles = 0;
    bit done = 1'b0;
    while (!done && cycles < HANG_CYCLES) begin
      @(posedge fabric_clk);
      cycles++;
      if (ahb_hreadyout === 1'b1) begin
        done = 1'b1;
        if (ahb_hresp !== 1'b0) begin
          note_error($sformatf("following %s ended with hresp %b", access_name(access), ahb_hresp));
        end
        if (access != CLEAR && $isunknown(ahb_hrdata)) begin
          note_error($sformatf("following %s read %h", access_name(access), ahb_hrdata));
        end
      end
    end
    #(fabric_drive_ns);
    ahb_hwdata = '0;

    if (!done) begin
      note_error($sformatf("following %s hung, hreadyout low for %0d cycles", access_name(access), cycles));
      fabric_rst_n = 1'b0;
      next_fabric();
      fabric_rst_n = 1'b1;
    end else if (cycles > DATA_PHASE_LIMIT) begin
      note_error($sformatf("following %s took a data phase of %0d cycles, over %0d",
                           access_name(access), cycles, DATA_PHASE_LIMIT));
    end
  endtask

  task automatic wait_settled();
    int cycles = 0;
    while (!handshake_settled() && cycles < SETTLE_LIMIT) begin
      next_fabric();
      cycles++;
    end
    if (!handshake_settled()) begin
      note_error($sformatf("handshake still busy %0d cycles after the following access", cycles));
    end
    repeat (IDLE_GAP) next_fabric();
  endtask

  // One scenario. The first access starts with the handshake idle and raises
  // count_request at edge R (its address phase for a read, its data phase for
  // a clear). fabric_rst_n is sampled low at R+1+lag and high at the next
  // edge, which also samples the following access's address phase.
  task automatic run_scenario(access_t first, int lag, access_t later, int try_index);
    string name;
    name = $sformatf("%s_reset_%0d_then_%s_try_%0d", access_name(first), lag, access_name(later), try_index);
    scenario_error = "";
    scenario_breaks = 0;

    drive_address(first);
    next_fabric();
    drive_data(first);
    if (first == CLEAR) next_fabric();
    if (dut.u_regs.count_request !== 1'b1) begin
      note_error($sformatf("first %s did not raise count_request", access_name(first)));
    end

    repeat (lag) next_fabric();
    fabric_rst_n = 1'b0;
    next_fabric();
    fabric_rst_n = 1'b1;
    drive_address(later);
    next_fabric();
    drive_data(later);
    finish_access(later);
    wait_settled();

    if (scenario_breaks == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      if (scenario_breaks > 1) begin
        $display("FAIL %s: %s (and %0d more)", name, scenario_error, scenario_breaks - 1);
      end else begin
        $display("FAIL %s: %s", name, scenario_error);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("tries=%d", tries));
    $display("core period %0.3f ns, fabric period %0.3f ns", period_ns, fabric_period_ns);

    // resets
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    #0.1;
    core_rst_n = 1'b1;
    next_fabric();
    fabric_rst_n = 1'b1;
    repeat (WARMUP_CORE_CYCLES) @(posedge core_clk);
    repeat (IDLE_GAP) next_fabric();
    watching = 1'b1;

    // scenarios
    for (int try_index = 0; try_index < tries; try_index++) begin
      for (int first = CLEAR; first <= ORPHAN; first++) begin
        for (int lag = 0; lag < LAGS; lag++) begin
          for (int later = CLEAR; later <= ORPHAN; later++) begin
            run_scenario(access_t'(first), lag, access_t'(later), try_index);
          end
        end
      end
    end
    watching = 1'b0;

    $display("core took %0d requests after the fabric side had withdrawn them", late_takes);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $display("COUNT HOLD FAIL");
      $fatal(1, "counter pair not held");
    end
    $display("COUNT HOLD PASS");
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $display("FAIL watchdog: run still going at 200 us");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
