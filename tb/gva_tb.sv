// =============================================================================
// gva_tb.sv: self-checking top-level testbench of the aggregator
// =============================================================================

`timescale 1ns/1ps

module gva_tb;
  import gva_model_pkg::*;

  localparam bit [1:0] OKAY   = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  string        test_name;
  int unsigned  seed;
  random_source rng;
  gva_model     model;
  bist_model    bist;
  int           errors;

  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    model = new;
    bist = new(model);
    errors = 0;
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Both clocks come from this one process, so every rising edge of clk_axil
  // falls in the same time step as a rising edge of clk.
  real    period_ns;
  logic   clk;
  logic   clk_axil;
  longint cycle;
  longint axil_cycle;

  initial begin
    period_ns = 8.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    clk_axil = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_axil = ~clk_axil;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  initial axil_cycle = 0;
  always @(posedge clk_axil) axil_cycle <= axil_cycle + 1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR: %0t ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic             rst_n;
  logic             rst_axil_n;
  logic [7:0]       rx_tdata [PORTS];
  logic [PORTS-1:0] rx_tvalid;
  logic [PORTS-1:0] rx_tlast;
  logic [PORTS-1:0] rx_tuser;
  logic [PORTS-1:0] rx_tready;
  logic [63:0]      pay_tdata;
  logic [7:0]       pay_tkeep;
  logic             pay_tlast;
  logic             pay_tvalid;
  logic             pay_tready;
  logic [63:0]      desc_tdata;
  logic             desc_tlast;
  logic             desc_tvalid;
  logic             desc_tready;
  logic [11:0]      axil_awaddr;
  logic             axil_awvalid;
  logic             axil_awready;
  logic [31:0]      axil_wdata;
  logic [3:0]       axil_wstrb;
  logic             axil_wvalid;
  logic             axil_wready;
  logic [1:0]       axil_bresp;
  logic             axil_bvalid;
  logic             axil_bready;
  logic [11:0]      axil_araddr;
  logic             axil_arvalid;
  logic             axil_arready;
  logic [31:0]      axil_rdata;
  logic [1:0]       axil_rresp;
  logic             axil_rvalid;
  logic             axil_rready;
  logic             test_mode;
  logic             scan_en;
  logic [15:0]      scan_in;
  logic [15:0]      scan_out;
  logic             mbist_en;
  logic             mbist_done;
  logic             mbist_fail;

  gva dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .clk_axil     (clk_axil),
    .rst_axil_n   (rst_axil_n),
    .rx0_tdata    (rx_tdata[0]),
    .rx0_tvalid   (rx_tvalid[0]),
    .rx0_tlast    (rx_tlast[0]),
    .rx0_tuser    (rx_tuser[0]),
    .rx0_tready   (rx_tready[0]),
    .rx1_tdata    (rx_tdata[1]),
    .rx1_tvalid   (rx_tvalid[1]),
    .rx1_tlast    (rx_tlast[1]),
    .rx1_tuser    (rx_tuser[1]),
    .rx1_tready   (rx_tready[1]),
    .rx2_tdata    (rx_tdata[2]),
    .rx2_tvalid   (rx_tvalid[2]),
    .rx2_tlast    (rx_tlast[2]),
    .rx2_tuser    (rx_tuser[2]),
    .rx2_tready   (rx_tready[2]),
    .rx3_tdata    (rx_tdata[3]),
    .rx3_tvalid   (rx_tvalid[3]),
    .rx3_tlast    (rx_tlast[3]),
    .rx3_tuser    (rx_tuser[3]),
    .rx3_tready   (rx_tready[3]),
    .rx4_tdata    (rx_tdata[4]),
    .rx4_tvalid   (rx_tvalid[4]),
    .rx4_tlast    (rx_tlast[4]),
    .rx4_tuser    (rx_tuser[4]),
    .rx4_tready   (rx_tready[4]),
    .rx5_tdata    (rx_tdata[5]),
    .rx5_tvalid   (rx_tvalid[5]),
    .rx5_tlast    (rx_tlast[5]),
    .rx5_tuser    (rx_tuser[5]),
    .rx5_tready   (rx_tready[5]),
    .rx6_tdata    (rx_tdata[6]),
    .rx6_tvalid   (rx_tvalid[6]),
    .rx6_tlast    (rx_tlast[6]),
    .rx6_tuser    (rx_tuser[6]),
    .rx6_tready   (rx_tready[6]),
    .rx7_tdata    (rx_tdata[7]),
    .rx7_tvalid   (rx_tvalid[7]),
    .rx7_tlast    (rx_tlast[7]),
    .rx7_tuser    (rx_tuser[7]),
    .rx7_tready   (rx_tready[7]),
    .pay_tdata    (pay_tdata),
    .pay_tkeep    (pay_tkeep),
    .pay_tlast    (pay_tlast),
    .pay_tvalid   (pay_tvalid),
    .pay_tready   (pay_tready),
    .desc_tdata   (desc_tdata),
    .desc_tlast   (desc_tlast),
    .desc_tvalid  (desc_tvalid),
    .desc_tready  (desc_tready),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_en     (mbist_en),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // MAC ports
  // ---------------------------------------------------------------------------

  class mac_frame;
    byte unsigned data[$];
    bit           user;
    int           gap;
    longint       start;
    bit           expect_drop;
  endclass

  mac_frame     mac_queue [PORTS][$];
  mac_frame     mac_current [PORTS];
  bit           mac_sending [PORTS];
  mac_frame     mac_presented [PORTS];
  int           mac_index [PORTS];
  int           mac_gap [PORTS];
  byte unsigned view_data [PORTS][$];
  bit           view_open [PORTS];
  bit           hold_frames;
  mac_frame     held [PORTS][$];
  longint       last_byte_cycle [PORTS];
  int           bytes_lost [PORTS];
  bit           bist_hold;
  int           bist_edges;

  initial begin
    hold_frames = 0;
    bist_hold = 0;
    bist_edges = 0;
    for (int p = 0; p < PORTS; p++) begin
      mac_current[p] = null;
      mac_sending[p] = 0;
      mac_presented[p] = null;
      mac_index[p] = 0;
      mac_gap[p] = 0;
      view_open[p] = 0;
      last_byte_cycle[p] = 0;
      bytes_lost[p] = 0;
      rx_tdata[p] = '0;
    end
    rx_tvalid = '0;
    rx_tlast = '0;
    rx_tuser = '0;
  end

  // mbist_en reaches the core through a synchronizer, which holds it in
  // reset from the fifth clk edge that samples mbist_en high. The BIST reset
  // then lasts until rst_n. Scan test takes the core reset from its pin, so
  // the BIST holds nothing there.
  function automatic bit core_held();
    return !rst_n || (!test_mode && mbist_en && bist_edges == 4) || bist_hold;
  endfunction

  for (genvar port = 0; port < PORTS; port++) begin : mac
    always @(posedge clk) begin
      mac_frame  frame;
      byte unsigned copy[$];

      // Byte offered in the cycle that ends here
      if (core_held()) begin
        view_open[port] = 0;
        view_data[port].delete();
      end
      if (rx_tvalid[port]) begin
        if (rx_tready[port]) begin
          view_open[port] = 1;
          view_data[port].push_back(rx_tdata[port]);
          if (rx_tlast[port]) begin
            last_byte_cycle[port] = cycle;
            copy = view_data[port];
            view_data[port].delete();
            view_open[port] = 0;
            if (hold_frames) begin
              frame = new;
              frame.data = copy;
              frame.user = rx_tuser[port];
              frame.start = cycle;
              held[port].push_back(frame);
            end else begin
              model.frame_end(port, copy, rx_tuser[port], mac_presented[port].expect_drop, cycle);
            end
          end
        end else begin
          bytes_lost[port]++;
          view_open[port] = 0;
          view_data[port].delete();
        end
      end

      // Byte for the next cycle
      if (mac_gap[port] > 0) begin
        mac_gap[port]--;
        rx_tvalid[port] <= 1'b0;
        rx_tlast[port] <= 1'b0;
        rx_tuser[port] <= 1'b0;
      end else begin
        if (!mac_sending[port] && mac_queue[port].size() > 0 && mac_queue[port][0].start <= cycle) begin
          mac_current[port] = mac_queue[port].pop_front();
          mac_index[port] = 0;
          mac_sending[port] = 1;
        end
        if (mac_sending[port]) begin
          frame = mac_current[port];
          mac_presented[port] = frame;
          rx_tvalid[port] <= 1'b1;
          rx_tdata[port] <= frame.data[mac_index[port]];
          if (mac_index[port] == frame.data.size() - 1) begin
            rx_tlast[port] <= 1'b1;
            rx_tuser[port] <= frame.user;
            mac_gap[port] = frame.gap;
            mac_sending[port] = 0;
          end else begin
            rx_tlast[port] <= 1'b0;
            rx_tuser[port] <= 1'b0;
            mac_index[port]++;
          end
        end else begin
          rx_tvalid[port] <= 1'b0;
          rx_tlast[port] <= 1'b0;
          rx_tuser[port] <= 1'b0;
        end
      end
    end
  end

  function automatic void send_bytes(int port, byte_queue_t data, int gap = 20, longint start = 0,
                                     bit user = 0, bit expect_drop = 0);
    mac_frame frame;
    frame = new;
    frame.data = data;
    frame.gap = gap;
    frame.start = start;
    frame.user = user;
    frame.expect_drop = expect_drop;
    mac_queue[port].push_back(frame);
  endfunction

  function automatic void send(int port, gvsp_frame frame, int gap = 20, longint start = 0,
                               bit user = 0, bit expect_drop = 0);
    send_bytes(port, frame.bytes(), gap, start, user, expect_drop);
  endfunction

  function automatic bit port_idle(int port);
    return mac_queue[port].size() == 0 && !mac_sending[port] && !rx_tvalid[port];
  endfunction

  function automatic bit ports_idle();
    for (int p = 0; p < PORTS; p++) if (!port_idle(p)) return 0;
    return 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Payload and descriptor sinks
  // ---------------------------------------------------------------------------

  int           pay_ready_percent;
  int           desc_ready_percent;
  bit           checks_on;
  bit [63:0]    desc_first;
  longint       desc_first_cycle;
  bit           desc_second;
  int           placements_started;
  int           segments_started;
  bit           pay_open;
  longint       pay_first_cycle;
  byte unsigned pay_bytes[$];
  longint       segment_bytes_total;
  longint       segment_cycles_total;
  longint       placement_cycles[$];
  bit           desc_held;
  bit [63:0]    desc_held_data;
  bit           desc_held_last;
  bit           pay_held;
  bit [63:0]    pay_held_data;
  bit [7:0]     pay_held_keep;
  bit           pay_held_last;
  bit           core_ready;
  longint       release_cycle;
  longint       sweep_cycles;
  bit           in_reset_seen;
  bit [2:0]     held_edges;
  int           reset_edges;
  realtime      core_reset_time;

  initial begin
    pay_ready_percent = 100;
    desc_ready_percent = 100;
    checks_on = 0;
    desc_second = 0;
    desc_first = '0;
    desc_first_cycle = 0;
    placements_started = 0;
    segments_started = 0;
    pay_open = 0;
    pay_first_cycle = 0;
    segment_bytes_total = 0;
    segment_cycles_total = 0;
    desc_held = 0;
    pay_held = 0;
    core_ready = 0;
    release_cycle = -1;
    sweep_cycles = -1;
    in_reset_seen = 0;
    reset_edges = 0;
    pay_tready = 1'b0;
    desc_tready = 1'b0;
  end

  always @(posedge clk) begin
    bit in_reset;

    // The core enters reset at the second clk edge after the assertion, so
    // its outputs are judged as in reset from the third edge on. In scan
    // test the pin acts at once.
    held_edges = {held_edges[1:0], core_held()};
    in_reset = held_edges == 3'b111 || (test_mode && !rst_n);
    if (!mbist_en) bist_edges <= 0;
    else if (bist_edges < 4) bist_edges <= bist_edges + 1;
    if (!test_mode && mbist_en && bist_edges == 4) bist_hold <= 1'b1;
    else if (!rst_n) bist_hold <= 1'b0;

    // Core reset and sweep
    if (in_reset) begin
      if (!in_reset_seen) begin
        model.flush();
        if (rst_n) core_reset_time = $realtime;
        if (!rst_n) model.core_reset();
      end else if (!rst_n) begin
        model.core_reset();
      end
      in_reset_seen = 1;
      // A netlist starts from random flip-flops, so outputs are judged
      // from the third edge in reset on.
      if (reset_edges < 3) reset_edges++;
      else checks_on = 1;
      core_ready = 0;
      release_cycle = -1;
      desc_second = 0;
      pay_open = 0;
      pay_bytes.delete();
      placements_started = 0;
      segments_started = 0;
      desc_held = 0;
      pay_held = 0;
    end else if (in_reset_seen) begin
      in_reset_seen = 0;
      release_cycle = cycle;
    end

    if (checks_on) begin
      // Scan test shows the chain ends on scan_out, also while scan_en is low
      if (!test_mode && scan_out != '0) fail($sformatf("scan_out %04h in functional mode", scan_out));
      if (!mbist_en && (mbist_done || mbist_fail)) fail("mbist_done or mbist_fail high with mbist_en low");
      if (rx_tready != '0 && rx_tready != '1) fail($sformatf("rx tready differ between ports: %b", rx_tready));
      if (in_reset && rx_tready != '0) fail("rx tready high in reset");
      if (!core_ready && (pay_tvalid || desc_tvalid)) fail("pay or desc tvalid before the sweep has ended");
      // The slave sees rst_n and the BIST hold through a synchronizer, and its
      // readies may stay high up to the fourth clk_axil edge after either.
      if (!core_ready && rst_axil_n && $realtime - core_reset_time > 8.5 * period_ns
          && (axil_awready || axil_wready || axil_arready))
        fail("AXI4-Lite ready before the sweep has ended");
      if (!core_ready && rx_tready[0] && !in_reset) begin
        core_ready = 1;
        if (release_cycle >= 0) begin
          sweep_cycles = cycle - release_cycle;
          if (sweep_cycles < 259 || sweep_cycles > 270)
            fail($sformatf("rx tready rose %0d cycles after rst_n, expected 259 to 270", sweep_cycles));
        end
      end else if (core_ready && !rx_tready[0]) begin
        fail("rx tready fell outside reset");
        core_ready = 0;
      end
    end

    // Held beats
    if (checks_on && !in_reset && desc_held) begin
      if (!desc_tvalid || desc_tdata != desc_held_data || desc_tlast != desc_held_last)
        fail("desc beat changed before it was accepted");
    end
    if (checks_on && !in_reset && pay_held) begin
      if (!pay_tvalid || pay_tdata != pay_held_data || pay_tkeep != pay_held_keep || pay_tlast != pay_held_last)
        fail("pay beat changed before it was accepted");
    end
    desc_held = desc_tvalid && !desc_tready && !in_reset;
    desc_held_data = desc_tdata;
    desc_held_last = desc_tlast;
    pay_held = pay_tvalid && !pay_tready && !in_reset;
    pay_held_data = pay_tdata;
    pay_held_keep = pay_tkeep;
    pay_held_last = pay_tlast;

    // Descriptor beats, from the first reset on, since a netlist starts from
    // any state
    if (checks_on && !in_reset && desc_tvalid && desc_tready) begin
      if (!desc_second) begin
        if (desc_tlast) fail("desc tlast on the first beat");
        desc_first = desc_tdata;
        desc_first_cycle = cycle;
        desc_second = 1;
        if (desc_tdata[63:60] == KIND_PLACEMENT) begin
          placements_started++;
          placement_cycles.push_back(cycle);
        end
      end else begin
        if (!desc_tlast) fail("desc tlast missing on the second beat");
        desc_second = 0;
        model.descriptor(desc_first, desc_tdata, desc_first_cycle);
      end
    end

    // Payload beats
    if (checks_on && !in_reset && pay_tvalid && pay_tready) begin
      if (!pay_open) begin
        pay_open = 1;
        pay_first_cycle = cycle;
        pay_bytes.delete();
        segments_started++;
        if (segments_started > placements_started)
          fail($sformatf("segment %0d started before its placement", segments_started));
      end
      if (!pay_tlast && pay_tkeep != 8'hFF) fail($sformatf("pay tkeep %02h before the last beat", pay_tkeep));
      if (pay_tkeep == 0 || (pay_tkeep & (pay_tkeep + 8'd1)) != 0) fail($sformatf("pay tkeep %02h is not contiguous", pay_tkeep));
      for (int i = 0; i < 8; i++) if (pay_tkeep[i]) pay_bytes.push_back(pay_tdata[8*i +: 8]);
      if (pay_tlast) begin
        if (pay_bytes.size() > SEGMENT_BYTES) fail($sformatf("segment of %0d bytes", pay_bytes.size()));
        segment_bytes_total += pay_bytes.size();
        segment_cycles_total += cycle - pay_first_cycle + 1;
        model.segment(pay_bytes);
        pay_open = 0;
      end
    end

    pay_tready <= rng.chance(pay_ready_percent);
    desc_tready <= rng.chance(desc_ready_percent);
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master and reset sequencing
  // ---------------------------------------------------------------------------

  class axil_request;
    bit        write;
    bit        read;
    bit [11:0] write_address;
    bit [11:0] read_address;
    bit [31:0] wdata;
    bit [3:0]  strb = 4'hF;
    int        aw_delay;
    int        w_delay;
    int        ar_delay;
    int        axil_reset_at = -1;
    int        core_reset_at = -1;
    bit        at_release;
    bit        aw_done;
    bit        w_done;
    bit        ar_done;
    bit        b_done;
    bit        r_done;
    bit [1:0]  bresp;
    bit [1:0]  rresp;
    bit [31:0] rdata;
    bit        done;
    bit        abandoned;
    int        age;
    longint    accept_cycle = -1;
    longint    core_reset_cycle = -1;
    longint    response_cycle;
  endclass

  axil_request axil_queue[$];
  axil_request axil_active;
  bit          axil_busy;
  int          axil_ready_percent;
  int          core_reset_start;
  int          core_reset_count;
  int          axil_reset_start;
  int          axil_reset_count;
  bit          reset_driven;

  initial begin
    axil_active = null;
    axil_busy = 0;
    axil_ready_percent = 100;
    core_reset_start = 0;
    core_reset_count = 0;
    axil_reset_start = 0;
    axil_reset_count = 0;
    rst_n = 1'b0;
    rst_axil_n = 1'b0;
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
  end

  // Resets are released on a clk_axil edge, which is also a clk edge, so that
  // an access can start in the first cycle after the release. Lengths are in
  // clk_axil cycles.
  always @(posedge clk_axil) begin
    bit axil_next;
    bit core_next;
    bit releasing;
    axil_request request;

    core_next = rst_n;
    if (core_reset_count > 0) begin
      core_reset_count--;
      if (core_reset_count == 0) core_next = 1'b1;
    end else if (core_reset_start > 0) begin
      core_next = 1'b0;
      core_reset_count = core_reset_start;
      core_reset_start = 0;
    end
    axil_next = rst_axil_n;
    if (axil_reset_count > 0) begin
      axil_reset_count--;
      if (axil_reset_count == 0) axil_next = 1'b1;
    end else if (axil_reset_start > 0) begin
      axil_next = 1'b0;
      axil_reset_count = axil_reset_start;
      axil_reset_start = 0;
    end

    // Transfers of the cycle that ends here
    request = axil_active;
    if (rst_axil_n) begin
      if (axil_busy) begin
        if (axil_awvalid && axil_awready) request.aw_done = 1;
        if (axil_wvalid && axil_wready) request.w_done = 1;
        if (axil_arvalid && axil_arready) request.ar_done = 1;
        if ((axil_awvalid && axil_awready) || (axil_wvalid && axil_wready) || (axil_arvalid && axil_arready))
          request.accept_cycle = cycle;
      end
      if (axil_bvalid && axil_bready) begin
        if (!axil_busy || !request.write || !request.aw_done || !request.w_done || request.b_done) begin
          fail("AXI4-Lite write response with no write outstanding");
        end else begin
          request.b_done = 1;
          request.bresp = axil_bresp;
          request.response_cycle = cycle;
        end
      end
      if (axil_rvalid && axil_rready) begin
        if (!axil_busy || !request.read || !request.ar_done || request.r_done) begin
          fail("AXI4-Lite read response with no read outstanding");
        end else begin
          request.r_done = 1;
          request.rresp = axil_rresp;
          request.rdata = axil_rdata;
          request.response_cycle = cycle;
        end
      end
    end else if (axil_busy) begin
      request.abandoned = 1;
      request.done = 1;
      axil_busy = 0;
    end
    if (axil_busy) begin
      if ((!request.write || request.b_done) && (!request.read || request.r_done)) begin
        request.done = 1;
        axil_busy = 0;
      end
    end

    // Next request
    releasing = !rst_axil_n && axil_next;
    if (!axil_busy && axil_next && axil_queue.size() > 0) begin
      if (!axil_queue[0].at_release || releasing || (core_next && !rst_n)) begin
        axil_active = axil_queue.pop_front();
        axil_active.age = 0;
        axil_busy = 1;
      end
    end

    // Resets started by the request in progress
    request = axil_active;
    if (axil_busy && axil_next) begin
      if (request.axil_reset_at == request.age) begin
        axil_next = 1'b0;
        axil_reset_count = 4;
      end
      if (request.core_reset_at == request.age) begin
        core_next = 1'b0;
        core_reset_count = 4;
        request.core_reset_cycle = cycle;
      end
    end

    // A run that places reset edges itself drives both pins alone
    if (!reset_driven) begin
      rst_n <= core_next;
      rst_axil_n <= axil_next;
    end

    // Drive the channels
    if (axil_busy && axil_next) begin
      axil_awvalid <= request.write && !request.aw_done && request.age >= request.aw_delay;
      axil_awaddr <= request.write_address;
      axil_wvalid <= request.write && !request.w_done && request.age >= request.w_delay;
      axil_wdata <= request.wdata;
      axil_wstrb <= request.strb;
      axil_arvalid <= request.read && !request.ar_done && request.age >= request.ar_delay;
      axil_araddr <= request.read_address;
      request.age++;
    end else begin
      axil_awvalid <= 1'b0;
      axil_wvalid <= 1'b0;
      axil_arvalid <= 1'b0;
    end
    axil_bready <= rng.chance(axil_ready_percent);
    axil_rready <= rng.chance(axil_ready_percent);
  end

  task automatic run_request(axil_request request, int limit = 4000);
    longint start;
    start = cycle;
    axil_queue.push_back(request);
    while (!request.done && cycle - start < limit) @(posedge clk);
    if (!request.done) fail($sformatf("AXI4-Lite access to %03h got no response", request.read ? request.read_address : request.write_address));
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data, bit [1:0] expected = OKAY, bit [3:0] strb = 4'hF);
    axil_request request;
    request = new;
    request.write = 1;
    request.write_address = address;
    request.wdata = data;
    request.strb = strb;
    run_request(request);
    if (request.done && !request.abandoned && request.bresp != expected)
      fail($sformatf("write %03h: bresp %0d, expected %0d", address, request.bresp, expected));
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data, input bit [1:0] expected = OKAY);
    axil_request request;
    request = new;
    request.read = 1;
    request.read_address = address;
    run_request(request);
    data = request.rdata;
    if (request.done && !request.abandoned && request.rresp != expected)
      fail($sformatf("read %03h: rresp %0d, expected %0d", address, request.rresp, expected));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] value, bit [1:0] expected = OKAY);
    bit [31:0] data;
    read_register(address, data, expected);
    if (data !== value) fail($sformatf("register %03h reads %08h, expected %08h", address, data, value));
  endtask

  // ---------------------------------------------------------------------------
  // Table operations
  // ---------------------------------------------------------------------------

  function automatic bit [31:0] op_command(bit [2:0] op, int way, int bank, int index);
    return {8'd0, 8'(index), 6'd0, 2'(bank), 3'd0, 1'(way), 1'b0, op};
  endfunction

  task automatic wait_op_done(output bit done);
    bit [31:0] status;
    done = 0;
    for (int i = 0; i < 200; i++) begin
      read_register(REG_STATUS, status);
      if (!status[1] && status[2]) begin
        done = 1;
        return;
      end
    end
    fail("table operation never finished");
  endtask

  task automatic table_op(bit [2:0] op, int way, int bank, int index, bit [63:0] data, output bit [127:0] result);
    bit        done;
    bit [31:0] word;

    result = '0;
    if (op == OP_MATCH_WRITE) begin
      write_register(REG_OP_DATA0, data[31:0]);
      write_register(REG_OP_DATA0 + 4, data[63:32]);
    end
    write_register(REG_OP_CMD, op_command(op, way, bank, index));
    wait_op_done(done);
    case (op)
      OP_MATCH_WRITE:  model.match_write(way, index, data);
      OP_STREAM_CLEAR: model.clear_stream(index);
      default: begin
        for (int i = 0; i < (op == OP_CONTEXT_READ ? 4 : 2); i++) begin
          read_register(REG_OP_DATA0 + 12'(4 * i), word);
          result[32*i +: 32] = word;
        end
      end
    endcase
  endtask

  task automatic match_write(int way, int set, bit [63:0] entry);
    bit [127:0] result;
    table_op(OP_MATCH_WRITE, way, 0, set, entry, result);
  endtask

  task automatic stream_clear(int stream);
    bit [127:0] result;
    table_op(OP_STREAM_CLEAR, 0, 0, stream, '0, result);
  endtask

  task automatic check_read_op(bit [2:0] op, int way, int bank, int index);
    bit [127:0] result;
    bit [127:0] want;
    table_op(op, way, bank, index, '0, result);
    want = model.table_read(op, way, bank, index);
    if (result != want)
      fail($sformatf("table read %0d way %0d bank %0d index %0d: %032h, expected %032h", op, way, bank, index, result, want));
  endtask

  task automatic check_stream_state(int stream);
    check_read_op(OP_CONTEXT_READ, 0, 0, stream);
    for (int bank = 0; bank < 4; bank++) check_read_op(OP_BITMAP_READ, 0, bank, stream);
  endtask

  // ---------------------------------------------------------------------------
  // Cameras
  // ---------------------------------------------------------------------------

  class camera;
    int        port;
    int        stream;
    bit [31:0] ip;
    bit [15:0] udp;
    bit [63:0] block;
    int        packet;
    int        packets;
  endclass

  camera cameras[$];

  function automatic bit [63:0] match_entry(int port, int stream, bit [15:0] udp, bit [31:0] ip);
    return {1'b1, 4'd0, 3'(port), 8'(stream), udp, ip};
  endfunction

  // A camera gets a source address whose set still has a free way.
  task automatic add_camera(int port, int stream, output camera result);
    camera     item;
    bit [7:0]  set;
    int        way;

    item = new;
    item.port = port;
    item.stream = stream;
    item.udp = 16'(20000 + stream);
    item.block = 64'(rng.range(1, 1000));
    item.packet = 0;
    item.packets = 8;
    way = -1;
    for (int attempt = 0; way < 0; attempt++) begin
      item.ip = {8'd10, 8'(port), 8'(stream), 8'(1 + attempt)};
      set = gva_model::hash(item.ip, item.udp);
      for (int w = 0; w < 2 && way < 0; w++) if (!model.match_table[w][set][63]) way = w;
    end
    match_write(way, set, match_entry(port, stream, item.udp, item.ip));
    cameras.push_back(item);
    result = item;
  endtask

  function automatic gvsp_frame camera_frame(camera item, int packet, bit [3:0] format, int length);
    gvsp_frame frame;
    frame = new;
    frame.source_ip = item.ip;
    frame.udp_port = item.udp;
    frame.block_id = item.block;
    frame.packet_id = 32'(packet);
    frame.format = format;
    frame.random_payload(rng, length);
    return frame;
  endfunction

  // Leader, payload packets and trailer, one after the other.
  function automatic gvsp_frame camera_next(camera item, int length);
    gvsp_frame frame;
    bit [3:0]  format;
    format = item.packet == 0 ? FORMAT_LEADER : item.packet == item.packets + 1 ? FORMAT_TRAILER : FORMAT_PAYLOAD;
    frame = camera_frame(item, item.packet, format, length);
    if (format == FORMAT_TRAILER) begin
      item.block++;
      item.packet = 0;
    end else begin
      item.packet++;
    end
    return frame;
  endfunction

  task automatic setup_cameras(int per_port);
    camera item;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < per_port; k++)
        add_camera(p, p * per_port + k, item);
  endtask

  function automatic camera port_camera(int port);
    camera choice[$];
    foreach (cameras[i]) if (cameras[i].port == port) choice.push_back(cameras[i]);
    return choice[rng.range(0, choice.size() - 1)];
  endfunction

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------

  task automatic wait_ready(int limit = 2000);
    longint start;
    start = cycle;
    while (!(rst_n && rx_tready[0] && core_ready) && cycle - start < limit) @(posedge clk);
    if (!rx_tready[0]) fail("core never became ready");
    wait_cycles(2);
  endtask

  task automatic start_core();
    wait_cycles(10);
    core_reset_count = 1;
    axil_reset_count = 1;
    wait_cycles(4);
    wait_ready();
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_STATUS, 32'h1);
  endtask

  task automatic wait_drain(int limit = 20000);
    longint start;
    start = cycle;
    while (!ports_idle() && cycle - start < 200000) @(posedge clk);
    start = cycle;
    while ((model.pending() > 0 || model.segments_expected.size() > 0 || pay_open)
           && cycle - start < limit) @(posedge clk);
    wait_cycles(40);
  endtask

  task automatic check_counters();
    bit [11:0] address;
    bit [31:0] data;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 4; k++) begin
        address = REG_FRAMES_OK + 12'(16 * p + 4 * k);
        read_register(address, data);
        if (data != model.counter(address))
          fail($sformatf("counter %03h reads %0d, expected %0d", address, data, model.counter(address)));
      end
    end
    for (int k = 0; k < 8; k++) begin
      address = REG_HEADERS + 12'(4 * k);
      read_register(address, data);
      if (data != model.counter(address))
        fail($sformatf("counter %03h reads %0d, expected %0d", address, data, model.counter(address)));
    end
  endtask

  task automatic check_all_streams();
    foreach (cameras[i]) check_stream_state(cameras[i].stream);
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------

  // Every port at line rate with the smallest well-formed frames (62 header
  // bytes and 4 to 8 payload bytes) and 20 idle byte times between frames.
  task automatic run_workload();
    int    frames;
    camera item;

    frames = 180;
    void'($value$plusargs("frames=%d", frames));
    start_core();
    setup_cameras(4);
    foreach (cameras[i]) cameras[i].packets = rng.range(6, 14);
    for (int n = 0; n < frames; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        item = port_camera(p);
        send(p, camera_next(item, rng.range(4, 8)), 20);
      end
    end
    wait_drain();
    model.finish();
    $display("FIGURE lost_frames %0d", model.lost_frames);
    check_counters();
    for (int i = 0; i < 4; i++) check_stream_state(cameras[rng.range(0, cameras.size() - 1)].stream);
  endtask

  // ---------------------------------------------------------------------------
  // Run: saturate
  // ---------------------------------------------------------------------------

  // The engine is paused while every port sends four short frames, so each
  // header queue fills and the frames beyond its depth are dropped. FRAMES_OK
  // gives the depth. The figure is taken from the first beats of the
  // placements of these single-segment packets: every placement follows its
  // grant by the same number of cycles while the descriptor stream is free,
  // so their spacing is the grant spacing. It covers the grants made while
  // every queue still held a header, the first 8 * (depth - 1) + 1, or all
  // eight at depth 1.
  task automatic run_saturate();
    int        depth;
    bit [31:0] admitted;
    bit [31:0] dropped;
    int        count;
    real       interval;
    bit [127:0] result;

    start_core();
    setup_cameras(1);
    write_register(REG_CTRL, 32'h0);
    check_read_op(OP_MATCH_READ, 0, 0, gva_model::hash(cameras[0].ip, cameras[0].udp));
    hold_frames = 1;
    for (int n = 0; n < 4; n++) begin
      for (int p = 0; p < PORTS; p++) send(p, camera_next(cameras[p], rng.range(4, 8)), 20);
    end
    while (!ports_idle()) @(posedge clk);
    wait_cycles(50);
    hold_frames = 0;
    depth = -1;
    for (int p = 0; p < PORTS; p++) begin
      read_register(REG_FRAMES_OK + 12'(16 * p), admitted);
      read_register(REG_FRAMES_DROP + 12'(16 * p), dropped);
      if (admitted < 1 || admitted > 3 || admitted + dropped != 4)
        fail($sformatf("port %0d admitted %0d and dropped %0d of 4 frames with the engine paused", p, admitted, dropped));
      if (depth < 0) depth = admitted;
      else if (admitted != depth) fail($sformatf("port %0d admitted %0d frames, port 0 %0d", p, admitted, depth));
      if (held[p].size() != 4) fail($sformatf("port %0d: %0d frames accepted", p, held[p].size()));
      for (int n = 0; n < held[p].size(); n++)
        model.frame_end(p, held[p][n].data, held[p][n].user, n >= admitted, held[p][n].start);
    end
    if (depth < 1) depth = 1;
    $display("header queue depth %0d", depth);
    placement_cycles.delete();
    write_register(REG_CTRL, 32'h1);
    wait_drain();
    count = depth > 1 ? 8 * (depth - 1) + 1 : 8;
    if (placement_cycles.size() < count) begin
      fail($sformatf("%0d placements, expected %0d", placement_cycles.size(), count));
      interval = 1000.0;
    end else begin
      interval = real'(placement_cycles[count - 1] - placement_cycles[0]) / real'(count - 1);
    end
    $display("FIGURE header_interval_cycles %0.2f", interval);
    model.finish();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run: latency
  // ---------------------------------------------------------------------------

  // One frame at a time on an idle block, with desc_tready high. The end to
  // end count is the number of clk edges after the one that accepts the
  // frame's last byte, up to the edge that starts the cycle in which the
  // first beat of the frame's first placement is valid on desc_*, largest
  // over the run. The header is due at its queue head at the seventh of
  // these edges, so the figure is the end to end count less 7. The end to end
  // count is held to 20 on its own, so that a slow admission path cannot hide
  // behind the fixed 7.
  localparam int ADMISSION_CYCLES  = 7;
  localparam int END_TO_END_CYCLES = 20;

  task automatic run_latency();
    camera item;
    int    length;

    start_core();
    setup_cameras(2);
    foreach (cameras[i]) cameras[i].packets = 3;
    for (int n = 0; n < 48; n++) begin
      item = port_camera(n % PORTS);
      length = n < 24 ? rng.range(1, 16) : rng.range(1, 1452);
      send(item.port, camera_next(item, length), 20);
      wait_drain(8000);
      wait_cycles(rng.range(0, 7));
    end
    model.finish();
    if (model.latency_samples < 40) fail($sformatf("only %0d latency samples", model.latency_samples));
    $display("end to end latency %0d cycles", model.latency_max);
    if (model.latency_max > END_TO_END_CYCLES)
      fail($sformatf("end to end latency %0d cycles, limit %0d", model.latency_max, END_TO_END_CYCLES));
    $display("FIGURE header_latency_cycles %0d", model.latency_max - ADMISSION_CYCLES);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run: large
  // ---------------------------------------------------------------------------

  task automatic run_large();
    int     frames;
    longint start;
    bit [31:0] dropped;

    frames = 5;
    void'($value$plusargs("frames=%d", frames));
    start_core();
    setup_cameras(1);
    foreach (cameras[i]) cameras[i].packets = 4;
    segment_bytes_total = 0;
    segment_cycles_total = 0;

    // Frame ends of all eight ports in one cycle
    start = cycle + 20;
    for (int n = 0; n < frames; n++)
      for (int p = 0; p < PORTS; p++) send(p, camera_next(cameras[p], 1448), 20, n == 0 ? start : 0);

    // Frame ends spread over the frame time
    start = cycle + frames * 1530 + 200;
    for (int n = 0; n < frames; n++)
      for (int p = 0; p < PORTS; p++) send(p, camera_next(cameras[p], 1448), 20, n == 0 ? start + p * 191 : 0);

    wait_drain();
    model.finish();
    for (int p = 0; p < PORTS; p++) begin
      read_register(REG_FRAMES_DROP + 12'(16 * p), dropped);
      if (dropped != 0) fail($sformatf("port %0d dropped %0d frames", p, dropped));
    end
    if (model.lost_frames != 0) fail($sformatf("%0d frames lost", model.lost_frames));
    if (segment_cycles_total == 0) fail("no payload seen");
    else $display("FIGURE payload_bytes_per_cycle %0.3f", real'(segment_bytes_total) / real'(segment_cycles_total));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run: free_segments
  // ---------------------------------------------------------------------------

  // The packer gives a packet's FIFO words back segment by segment. Each
  // round sends two 1,452-byte packets of one camera back to back and stops
  // pay_* once four or five of the first packet's six segments have been
  // accepted. The first then holds its slot and at most 107 payload words,
  // so the second (371 words) fits beside it and must be admitted.
  longint segments_accepted;

  initial segments_accepted = 0;

  always @(posedge clk) begin
    if (pay_tvalid && pay_tready && pay_tlast) segments_accepted <= segments_accepted + 1;
  end

  task automatic run_free_segments();
    camera     item;
    longint    start;
    longint    target;
    bit [31:0] dropped;

    start_core();
    setup_cameras(1);
    for (int round = 0; round < 4; round++) begin
      item = cameras[rng.range(0, PORTS - 1)];
      target = segments_accepted + 4 + round % 2;
      send(item.port, camera_frame(item, item.packet, FORMAT_PAYLOAD, 1452), 20);
      send(item.port, camera_frame(item, item.packet + 1, FORMAT_PAYLOAD, 1452), 20);
      item.packet += 2;

      // Stop pay_* once the first segments have left, until the second packet is in
      start = cycle;
      while (segments_accepted < target && cycle - start < 20000) @(negedge clk);
      if (segments_accepted < target) fail("the first packet's segments never left");
      pay_ready_percent = 0;
      while (!port_idle(item.port)) @(posedge clk);
      wait_cycles(40);
      pay_ready_percent = 100;
      wait_drain();
      read_register(REG_FRAMES_DROP + 12'(16 * item.port), dropped);
      if (dropped != 0)
        fail($sformatf("port %0d dropped a packet that fitted beside the segments that were left", item.port));
      item.block++;
      item.packet = 0;
    end
    model.finish();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Memory BIST monitor
  // ---------------------------------------------------------------------------

  // Pins are sampled at the rising edge of clk by one process, and mbist_en
  // changes only at the falling edge, so that no count depends on the order
  // of events in a time step.
  longint bist_enable_edge;
  longint bist_release_edge;
  longint bist_done_edge;
  bit     bist_fail_at_done;
  bit     bist_enable_before;
  bit     bist_reset_before;
  bit     bist_done_before;
  bit     bist_reset_fell;

  initial begin
    bist_enable_edge = -1;
    bist_release_edge = -1;
    bist_done_edge = -1;
    bist_fail_at_done = 0;
    bist_enable_before = 0;
    bist_reset_before = 0;
    bist_done_before = 0;
    bist_reset_fell = 0;
  end

  always @(negedge rst_n) bist_reset_fell = 1;

  always @(posedge clk) begin
    bist.sample(cycle, rst_n, bist_reset_fell, mbist_en, mbist_done, mbist_fail);
    bist_reset_fell = 0;
    if (mbist_en === 1'b1 && !bist_enable_before) bist_enable_edge = cycle;
    if (rst_n === 1'b1 && !bist_reset_before) bist_release_edge = cycle;
    if (mbist_done === 1'b1 && !bist_done_before) begin
      bist_done_edge = cycle;
      bist_fail_at_done = mbist_fail === 1'b1;
    end
    bist_enable_before = mbist_en === 1'b1;
    bist_reset_before = rst_n === 1'b1;
    bist_done_before = mbist_done === 1'b1;
  end

  // A change made by a task at a rising edge is taken at that same edge by
  // the design in some simulators and at the next one in others, so
  // mbist_en is changed at the falling edge.
  task automatic set_mbist_en(bit value);
    @(negedge clk);
    mbist_en <= value;
  endtask

  task automatic wait_bist_done(longint origin, int expected, string origin_name, bit faulty);
    while (bist_done_edge < 0 && cycle - origin < expected + 2000) begin
      @(posedge clk);
      // The hold reaches the core through the clocked reset copy by the eighth
      // edge. In scan test the core keeps running.
      if (cycle - origin >= 8 && rx_tready != {PORTS{test_mode}})
        fail(test_mode ? "rx tready low during BIST in scan test" : "rx tready high during BIST");
    end
    if (bist_done_edge < 0) begin
      fail($sformatf("mbist_done never rose after %s", origin_name));
    end else begin
      $display("BIST ended %0d cycles after %s, mbist_fail %0d", bist_done_edge - origin, origin_name, bist_fail_at_done);
      if (bist_done_edge - origin != expected)
        fail($sformatf("BIST ended %0d cycles after %s, expected %0d", bist_done_edge - origin, origin_name, expected));
      if (bist_fail_at_done != faulty)
        fail($sformatf("mbist_fail %0d with %s", bist_fail_at_done, faulty ? "a faulty SRAM" : "no SRAM fault"));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: mbist
  // ---------------------------------------------------------------------------

  // +sram_fault names stuck-at cells for the SRAM models, which match the
  // letters and digits of their instance paths. The BIST must then fail, and
  // a port whose FIFO holds a fault is left idle.
  string sram_fault;

  initial if (!$value$plusargs("sram_fault=%s", sram_fault)) sram_fault = "";

  function automatic string path_letters(string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      byte c;
      c = text.getc(i);
      if ((c >= "a" && c <= "z") || (c >= "A" && c <= "Z") || (c >= "0" && c <= "9"))
        result = $sformatf("%s%c", result, c);
    end
    return result;
  endfunction

  function automatic bit fifo_faulty(int port);
    string list;
    string part;
    list = path_letters(sram_fault);
    part = path_letters($sformatf("g_port%0d.u_fifo", port));
    for (int i = 0; i + part.len() <= list.len(); i++)
      if (list.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  task automatic run_mbist();
    bit faulty;
    int quiet;

    faulty = sram_fault != "";
    bist.faulty = faulty;
    quiet = 0;
    for (int p = 0; p < PORTS; p++) if (fifo_faulty(p)) quiet++;
    if (faulty) $display("SRAM faults %s, %0d ports idle", sram_fault, quiet);
    start_core();
    if (mbist_done || mbist_fail) fail("mbist_done or mbist_fail high with mbist_en low");
    setup_cameras(1);
    for (int n = 0; n < 10; n++)
      for (int p = 0; p < PORTS; p++) if (!fifo_faulty(p)) send(p, camera_next(cameras[p], rng.range(4, 64)), 20);

    // Entered in mid-traffic
    wait_cycles(300);
    bist_done_edge = -1;
    set_mbist_en(1'b1);
    wait_cycles(4);
    wait_bist_done(bist_enable_edge, BIST_CYCLES, "the rise of mbist_en", faulty);
    for (int p = 0; p < PORTS; p++) mac_queue[p].delete();
    wait_cycles(20);
    if (!mbist_done || mbist_fail != faulty) fail("mbist_done or mbist_fail changed while mbist_en is high");
    set_mbist_en(1'b0);
    wait_cycles(4);
    if (mbist_done || mbist_fail) fail("mbist_done or mbist_fail high after mbist_en fell");

    // Held in reset until rst_n
    for (int n = 0; n < 400; n++) begin
      @(posedge clk);
      if (rx_tready != '0) fail("rx tready high after BIST before rst_n");
    end

    // A new rise of mbist_en without rst_n runs the whole test again, also
    // after the shortest low time
    bist_done_edge = -1;
    set_mbist_en(1'b1);
    wait_cycles(4);
    wait_bist_done(bist_enable_edge, BIST_CYCLES, "the second rise of mbist_en", faulty);
    set_mbist_en(1'b0);
    wait_cycles(BIST_LOW_EDGES);
    bist_done_edge = -1;
    set_mbist_en(1'b1);
    wait_cycles(4);
    wait_bist_done(bist_enable_edge, BIST_CYCLES, "a rise of mbist_en after the shortest low time", faulty);
    set_mbist_en(1'b0);
    wait_cycles(4);
    core_reset_start = 4;
    wait_cycles(12);
    wait_ready();

    // mbist_en held high through an rst_n pulse in mid-test
    set_mbist_en(1'b1);
    wait_cycles(600);
    core_reset_start = 4;
    while (rst_n) @(posedge clk);
    bist_done_edge = -1;
    while (!rst_n) @(posedge clk);
    wait_cycles(2);
    wait_bist_done(bist_release_edge, BIST_RELEASE_CYCLES, "the release of rst_n", faulty);

    // An rst_n pulse after mbist_done clears both outputs and runs the test again
    wait_cycles(20);
    core_reset_start = 4;
    while (rst_n) @(posedge clk);
    bist_done_edge = -1;
    wait_cycles(2);
    if (mbist_done || mbist_fail) fail("mbist_done or mbist_fail high during rst_n");
    while (!rst_n) @(posedge clk);
    wait_cycles(2);
    wait_bist_done(bist_release_edge, BIST_RELEASE_CYCLES, "the release of rst_n after mbist_done", faulty);
    set_mbist_en(1'b0);
    wait_cycles(4);
    core_reset_start = 4;
    wait_cycles(12);
    wait_ready();

    // Scan test with scan_en low: the BIST runs from its own reset pin and
    // leaves the core running
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(4);
    bist_done_edge = -1;
    set_mbist_en(1'b1);
    wait_cycles(4);
    wait_bist_done(bist_enable_edge, BIST_CYCLES, "the rise of mbist_en in scan test", faulty);
    set_mbist_en(1'b0);
    wait_cycles(4);

    // test_mode falls while rst_n is low, since the core's clocked reset is
    // still held by the BIST
    core_reset_start = 4;
    while (rst_n) @(posedge clk);
    wait_cycles(3);
    @(negedge clk);
    test_mode = 1'b0;
    wait_ready();
    cameras.delete();
    setup_cameras(1);
    for (int n = 0; n < 20; n++)
      for (int p = 0; p < PORTS; p++) if (!fifo_faulty(p)) send(p, camera_next(cameras[p], rng.range(4, 300)), 20);
    wait_drain();
    model.finish();
    check_counters();
    check_all_streams();
  endtask

  // ---------------------------------------------------------------------------
  // Run: errors
  // ---------------------------------------------------------------------------

  task automatic run_errors();
    gvsp_frame frame;
    camera     item;
    camera     other;
    byte unsigned data[$];
    bit [31:0] value;

    start_core();
    setup_cameras(1);
    item = cameras[1];

    // Good frames and FCS errors
    send(1, camera_next(item, 40));
    send(1, camera_next(item, 40), 20, 0, 1);
    frame = camera_next(item, 40);
    frame.ethertype = 16'h86DD;
    send(1, frame, 20, 0, 1);

    // Header faults
    frame = camera_next(item, 10); frame.ethertype = 16'h0806; send(1, frame);
    frame = camera_next(item, 10); frame.version_length = 8'h46; send(1, frame);
    frame = camera_next(item, 10); frame.version_length = 8'h65; send(1, frame);
    frame = camera_next(item, 10); frame.total_adjust = 1; send(1, frame);
    frame = camera_next(item, 0); frame.total_adjust = -1; frame.padding = 8; send(1, frame);
    frame = camera_next(item, 10); frame.fragment = 16'h2000; send(1, frame);
    frame = camera_next(item, 10); frame.fragment = 16'h0001; send(1, frame);
    frame = camera_next(item, 10); frame.fragment = 16'h4000; send(1, frame);
    frame = camera_next(item, 10); frame.protocol = 8'd6; send(1, frame);
    frame = camera_next(item, 10); frame.bad_checksum = 1; send(1, frame);
    frame = camera_next(item, 10); frame.udp_adjust = 1; send(1, frame);
    frame = camera_next(item, 10); frame.udp_adjust = -1; send(1, frame);
    frame = camera_next(item, 10); frame.extended_id = 0; send(1, frame);
    frame = camera_next(item, 10); frame.format = 4'd0; send(1, frame);
    frame = camera_next(item, 10); frame.format = 4'd4; send(1, frame);
    frame = camera_next(item, 10); frame.format = 4'd15; send(1, frame);
    frame = camera_next(item, 1453); send(1, frame);
    frame = camera_next(item, 10); frame.truncate_to = 1; send(1, frame);
    frame = camera_next(item, 10); frame.truncate_to = 30; send(1, frame);
    frame = camera_next(item, 0); frame.truncate_to = 61; send(1, frame);
    frame = camera_next(item, 10); frame.truncate_to = 71; send(1, frame);

    // Limits and padding
    send(1, camera_next(item, 0));
    send(1, camera_next(item, 1452));
    frame = camera_next(item, 12); frame.total_adjust = -4; frame.padding = 4; send(1, frame);
    frame = camera_next(item, 7); frame.padding = 30; send(1, frame);
    send(1, camera_next(item, 1));
    send(1, camera_next(item, 256));
    send(1, camera_next(item, 257));
    wait_drain();

    // Unknown stream and wrong port
    frame = camera_next(cameras[2], 20); frame.source_ip = 32'h0B0B_0B0B; send(2, frame);
    frame = camera_next(cameras[2], 20); frame.udp_port = 16'd1; send(2, frame);
    frame = camera_next(cameras[3], 20); send(2, frame);
    frame = camera_next(cameras[2], 20); send(3, frame);
    send(2, camera_next(cameras[2], 20));

    // Receive disabled on ports 3 and 5
    wait_drain();
    write_register(REG_PORT_EN, 32'h0000_00D7);
    model.port_enable = 8'hD7;
    expect_register(REG_PORT_EN, 32'h0000_00D7);
    for (int n = 0; n < 3; n++) begin
      send(3, camera_next(cameras[3], 30));
      send(5, camera_next(cameras[5], 30));
      send(4, camera_next(cameras[4], 30));
    end
    wait_drain();
    write_register(REG_PORT_EN, 32'h0000_00FF);
    model.port_enable = 8'hFF;
    send(3, camera_next(cameras[3], 30));
    send(5, camera_next(cameras[5], 30));

    // No room: with the engine paused the second long frame cannot fit
    wait_drain();
    write_register(REG_CTRL, 32'h0);
    send(4, camera_next(cameras[4], 1452), 20);
    send(4, camera_next(cameras[4], 1452), 20, 0, 0, 1);
    while (!ports_idle()) @(posedge clk);
    wait_cycles(100);
    write_register(REG_CTRL, 32'h1);
    send(4, camera_next(cameras[4], 100));
    wait_drain();
    model.finish();
    check_counters();

    // Counter clear
    write_register(REG_CTRL, 32'h3);
    model.clear_counters();
    expect_register(REG_CTRL, 32'h1);
    check_counters();
    send(6, camera_next(cameras[6], 20));
    wait_drain();
    model.finish();
    check_counters();

    run_limits();
  endtask

  // ---------------------------------------------------------------------------
  // Run: errors, field and count limits
  // ---------------------------------------------------------------------------

  // Window orders that leave bit 14 of every word for last, a block closed
  // with exactly 256 packets received, MISSING beyond 2^28, and wide block IDs
  // and stream numbers, with the descriptor stream held back.
  task automatic run_limits();
    gvsp_frame frame;
    camera     wide[PORTS];
    int        late[$];

    // Single-byte frames, with and without a bad FCS
    for (int p = 0; p < PORTS; p++) begin
      frame = camera_next(cameras[p], 10);
      frame.truncate_to = 1;
      send(p, frame, 20, 0, p[0]);
    end
    wait_drain();
    model.finish();
    check_counters();

    for (int p = 0; p < PORTS; p++) begin
      add_camera(p, 255 - 16 * p, wide[p]);
      wide[p].block = {rng.next(), rng.next()} | (64'd1 << 34);
    end
    desc_ready_percent = 30;

    // Bit 14 of each window word arrives last
    late = '{14, 78, 142, 206};
    for (int p = 0; p <= 255; p++) begin
      if (p inside {late}) continue;
      if (p != 255) send_packet(wide[0], p, p == 0 ? FORMAT_LEADER : FORMAT_PAYLOAD, 1 + p % 3);
      send_packet(wide[1], p, p == 0 ? FORMAT_LEADER : FORMAT_PAYLOAD, 1 + p % 3);
    end
    foreach (late[i]) begin
      send_packet(wide[0], late[i], FORMAT_PAYLOAD, 2);
      send_packet(wide[1], late[i], FORMAT_PAYLOAD, 2);
    end

    // Port 0 closes with 256 received and LAST 300, port 1 with none missing
    send_packet(wide[0], 300, FORMAT_PAYLOAD, 2);
    for (int p = 0; p < 2; p++) begin
      wide[p].block++;
      send_packet(wide[p], 0, FORMAT_LEADER, 3);
    end

    // Each block of the other ports holds only packet 2^20 - 2 and closes
    // with 2^20 - 2 missing, so 264 closes bring MISSING above 2^28.
    for (int n = 0; n < 45; n++) begin
      for (int p = 2; p < PORTS; p++) begin
        send_packet(wide[p], 32'h000F_FFFE, FORMAT_PAYLOAD, n % 2);
        wide[p].block++;
      end
    end
    wait_drain();
    desc_ready_percent = 100;
    model.finish();
    check_counters();
    for (int p = 0; p < PORTS; p++) check_stream_state(wide[p].stream);
  endtask

  // ---------------------------------------------------------------------------
  // Run: registers
  // ---------------------------------------------------------------------------

  task automatic run_registers();
    axil_request request;
    bit [31:0]   data;
    bit [31:0]   previous;
    bit [11:0]   unmapped[$];
    camera       first;
    camera       second;
    bit [7:0]    set;
    bit [31:0]   ip;
    int          busy_hits;
    bit          done;
    bit [2:0]    bad_codes[3];

    start_core();

    // Reset values
    expect_register(REG_CTRL, 32'h1);
    expect_register(REG_PORT_EN, 32'hFF);
    expect_register(REG_OP_CMD, 32'h0);
    for (int i = 0; i < 4; i++) expect_register(REG_OP_DATA0 + 12'(4 * i), 32'h0);
    check_counters();

    // Read and write, reserved bits
    for (int i = 0; i < 4; i++) write_register(REG_OP_DATA0 + 12'(4 * i), 32'hA5A5_0000 + i);
    for (int i = 0; i < 4; i++) expect_register(REG_OP_DATA0 + 12'(4 * i), 32'hA5A5_0000 + i);
    write_register(REG_PORT_EN, 32'hFFFF_FF3C);
    expect_register(REG_PORT_EN, 32'h3C);
    write_register(REG_PORT_EN, 32'hFF);
    write_register(REG_CTRL, 32'hFFFF_FFF1);
    expect_register(REG_CTRL, 32'h1);

    // Byte enables
    write_register(REG_OP_DATA0, 32'h1122_3344);
    write_register(REG_OP_DATA0, 32'hAABB_CCDD, OKAY, 4'b0101);
    expect_register(REG_OP_DATA0, 32'h11BB_33DD);
    write_register(REG_OP_DATA0, 32'h0000_0000, OKAY, 4'b0000);
    expect_register(REG_OP_DATA0, 32'h11BB_33DD);

    // Read-only registers
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE);
    write_register(REG_STATUS, 32'h6);
    expect_register(REG_STATUS, 32'h1);
    write_register(REG_FRAMES_OK + 12'h30, 32'h55);
    write_register(REG_MISSING, 32'h55);
    check_counters();

    // Unlisted addresses
    unmapped = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h034, 12'h0FC, 12'h180, 12'h1FC, 12'h220, 12'h3F0, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'h0, SLVERR);
      write_register(unmapped[i], 32'hFFFF_FFFF, SLVERR);
    end
    expect_register(REG_ID | 12'h3, ID_VALUE);

    // Write and read of one register in the same cycle
    for (int i = 0; i < 3; i++) begin
      request = new;
      request.write = 1;
      request.read = 1;
      request.write_address = i == 2 ? REG_PORT_EN : REG_OP_DATA0 + 12'(4 * i);
      request.read_address = request.write_address;
      request.wdata = i == 2 ? 32'h0000_00F0 : 32'h600D_0000 + i;
      run_request(request);
      if (request.bresp != OKAY || request.rresp != OKAY || request.rdata != request.wdata)
        fail($sformatf("write and read of %03h together: read %08h, expected %08h", request.read_address, request.rdata, request.wdata));
    end
    write_register(REG_PORT_EN, 32'hFF);

    // Address and data apart, in both orders
    for (int i = 0; i < 2; i++) begin
      request = new;
      request.write = 1;
      request.write_address = REG_OP_DATA0 + 12'h8;
      request.wdata = 32'hC0DE_0000 + i;
      request.aw_delay = i == 0 ? 0 : 4;
      request.w_delay = i == 0 ? 4 : 0;
      run_request(request);
      if (request.bresp != OKAY) fail("write with address and data apart failed");
      expect_register(REG_OP_DATA0 + 12'h8, 32'hC0DE_0000 + i);
    end

    // Slow response acceptance
    axil_ready_percent = 30;
    for (int i = 0; i < 6; i++) expect_register(REG_ID, ID_VALUE);
    write_register(REG_OP_DATA0 + 12'hC, 32'h1357_9BDF);
    expect_register(REG_OP_DATA0 + 12'hC, 32'h1357_9BDF);
    axil_ready_percent = 100;

    // Unknown operation codes
    bad_codes = '{3'd0, 3'd6, 3'd7};
    write_register(REG_OP_CMD, op_command(OP_CONTEXT_READ, 0, 0, 1));
    wait_op_done(done);
    read_register(REG_OP_CMD, previous);
    foreach (bad_codes[i]) begin
      write_register(REG_OP_CMD, op_command(bad_codes[i], 0, 0, 3), SLVERR);
      expect_register(REG_OP_CMD, previous);
      expect_register(REG_STATUS, 32'h5);
    end

    // Two ways of one set, way 0 first, and the port check
    start_traffic_cameras(first, second, set);
    ip = first.ip;
    check_read_op(OP_MATCH_READ, 0, 0, set);
    check_read_op(OP_MATCH_READ, 1, 0, set);
    for (int n = 0; n < 12; n++) begin
      send(2, camera_next(first, rng.range(1, 40)));
      send(3, camera_next(second, rng.range(1, 40)));
    end
    wait_drain();
    check_stream_state(first.stream);
    check_stream_state(second.stream);

    // A third source address of the same set is unknown
    for (int attempt = 1; attempt < 256; attempt++) begin
      ip = {8'd172, 8'd16, 8'(attempt), 8'd9};
      if (gva_model::hash(ip, first.udp) == set) break;
    end
    begin
      gvsp_frame frame;
      frame = camera_next(first, 16);
      frame.source_ip = ip;
      send(2, frame);
    end

    // Way 1 duplicates way 0 for another port: way 0 wins
    match_write(1, set, match_entry(6, 77, first.udp, first.ip));
    check_read_op(OP_MATCH_READ, 1, 0, set);
    for (int n = 0; n < 4; n++) send(2, camera_next(first, 16));
    wait_drain();

    // Way 0 invalid: way 1 now sends the stream to port 6
    match_write(0, set, match_entry(2, first.stream, first.udp, first.ip) & ~(64'h1 << 63));
    for (int n = 0; n < 3; n++) send(2, camera_next(first, 16));
    wait_drain();
    for (int n = 0; n < 3; n++) send(6, camera_next(first, 16));
    wait_drain();

    // An entry at another set never hits
    match_write(0, set ^ 8'h01, match_entry(4, 90, 16'd4242, 32'h0A0B_0C0D));
    begin
      gvsp_frame frame;
      frame = camera_next(first, 16);
      frame.source_ip = 32'h0A0B_0C0D;
      frame.udp_port = 16'd4242;
      if (gva_model::hash(frame.source_ip, frame.udp_port) == (set ^ 8'h01)) fail("bench: set choice");
      send(4, frame);
    end
    wait_drain();
    check_stream_state(77);

    // Stream clear
    stream_clear(second.stream);
    check_stream_state(second.stream);
    for (int n = 0; n < 5; n++) send(3, camera_next(second, 24));
    wait_drain();
    check_stream_state(second.stream);

    // Writes while an operation is busy, with the engine loaded
    busy_hits = 0;
    for (int trial = 0; trial < 6; trial++) begin
      axil_request command;
      axil_request follow;
      for (int p = 0; p < PORTS; p++) if (p != 2 && p != 3) send(p, camera_next(port_camera(p), 8), 20);
      wait_cycles(60);
      write_register(REG_OP_DATA0 + 12'hC, 32'h0000_1111);
      command = new;
      command.write = 1;
      command.write_address = REG_OP_CMD;
      command.wdata = op_command(OP_MATCH_READ, 0, 0, set);
      follow = new;
      follow.write = 1;
      follow.write_address = trial % 2 == 0 ? REG_OP_DATA0 + 12'hC : REG_OP_CMD;
      follow.wdata = trial % 2 == 0 ? 32'h0000_2222 : op_command(OP_MATCH_READ, 1, 0, set);
      axil_queue.push_back(command);
      run_request(follow);
      wait_op_done(done);
      if (follow.bresp == SLVERR) busy_hits++;
      if (trial % 2 == 0) expect_register(REG_OP_DATA0 + 12'hC, follow.bresp == SLVERR ? 32'h0000_1111 : 32'h0000_2222);
      else expect_register(REG_OP_CMD, follow.bresp == SLVERR ? command.wdata : follow.wdata);
      wait_drain();
    end
    if (busy_hits == 0) fail("no write met a busy table operation");

    // Host operations go on while the engine is paused
    write_register(REG_CTRL, 32'h0);
    check_read_op(OP_MATCH_READ, 0, 0, set);
    check_read_op(OP_CONTEXT_READ, 0, 0, first.stream);
    write_register(REG_CTRL, 32'h1);

    model.finish();
    check_counters();
    write_register(REG_CTRL, 32'h3);
    model.clear_counters();
    check_counters();
  endtask

  // Two cameras of one set, on ports 2 and 3.
  task automatic start_traffic_cameras(output camera first, output camera second, output bit [7:0] set);
    camera item;
    first = new;
    second = new;
    first.port = 2;
    first.stream = 40;
    first.udp = 16'd30000;
    first.ip = 32'h0A02_2801;
    first.block = 5;
    first.packets = 5;
    second.port = 3;
    second.stream = 41;
    second.udp = 16'd30001;
    set = gva_model::hash(first.ip, first.udp);
    for (int attempt = 0; attempt < 256; attempt++) begin
      second.ip = {8'd10, 8'd3, 8'd41, 8'(attempt)};
      if (gva_model::hash(second.ip, second.udp) == set) break;
    end
    second.block = 900;
    second.packets = 4;
    match_write(0, set, match_entry(2, 40, first.udp, first.ip));
    match_write(1, set, match_entry(3, 41, second.udp, second.ip));
    cameras.push_back(first);
    cameras.push_back(second);
    for (int p = 0; p < PORTS; p++) begin
      if (p != 2 && p != 3) begin
        add_camera(p, 100 + p, item);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: streams
  // ---------------------------------------------------------------------------

  function automatic void send_packet(camera item, int packet, bit [3:0] format, int length = 8,
                                      bit [63:0] block = 0, bit use_block = 0);
    gvsp_frame frame;
    frame = camera_frame(item, packet, format, length);
    if (use_block) frame.block_id = block;
    send(item.port, frame, 20);
  endfunction

  task automatic run_streams();
    camera item;
    int    order[$];
    int    late;

    start_core();
    setup_cameras(1);

    // Duplicates and a completed block
    item = cameras[0];
    send_packet(item, 0, FORMAT_LEADER);
    send_packet(item, 1, FORMAT_PAYLOAD);
    send_packet(item, 2, FORMAT_PAYLOAD);
    send_packet(item, 2, FORMAT_PAYLOAD);
    send_packet(item, 0, FORMAT_LEADER);
    send_packet(item, 3, FORMAT_TRAILER, 0);
    send_packet(item, 1, FORMAT_PAYLOAD);
    send_packet(item, 4, FORMAT_PAYLOAD);
    wait_drain();
    check_stream_state(item.stream);

    // Top of the packet ID range: 2^20 - 2 is taken, 2^20 - 1 is not
    send_packet(item, 32'h000F_FFFE, FORMAT_PAYLOAD, 8, item.block + 1, 1);
    send_packet(item, 32'h000F_FFFF, FORMAT_TRAILER, 8, item.block + 1, 1);
    wait_drain();
    check_stream_state(item.stream);

    // Reordered by more than 64: the late packet fills word 0 while words 1
    // and 2 are already full
    item = cameras[1];
    late = 5;
    for (int p = 0; p <= 199; p++) if (p != late) send_packet(item, p, p == 0 ? FORMAT_LEADER : FORMAT_PAYLOAD, 4);
    wait_drain();
    check_stream_state(item.stream);
    send_packet(item, late, FORMAT_PAYLOAD, 4);
    wait_drain();
    check_stream_state(item.stream);
    send_packet(item, 200, FORMAT_TRAILER, 4);
    wait_drain();
    check_stream_state(item.stream);

    // Trailer first, then the rest out of order, with packets beyond it
    item = cameras[2];
    item.block = 77;
    send_packet(item, 70, FORMAT_TRAILER, 4);
    send_packet(item, 71, FORMAT_PAYLOAD, 4);
    send_packet(item, 60, FORMAT_TRAILER, 4);
    order.delete();
    for (int p = 0; p < 70; p++) order.push_back(p);
    order.shuffle();
    foreach (order[i]) send_packet(item, order[i], order[i] == 0 ? FORMAT_LEADER : FORMAT_PAYLOAD, 4);
    wait_drain();
    check_stream_state(item.stream);

    // A lost packet followed by more than 256 packets, no trailer: the block
    // stays open and its close counts one missing packet
    item = cameras[3];
    item.block = 1000;
    for (int p = 0; p <= 300; p++) if (p != 3) send_packet(item, p, p == 0 ? FORMAT_LEADER : FORMAT_PAYLOAD, 4);
    wait_drain();
    check_stream_state(item.stream);
    send_packet(item, 3, FORMAT_PAYLOAD, 4);
    send_packet(item, 10, FORMAT_PAYLOAD, 4);
    send_packet(item, 0, FORMAT_LEADER, 4, 1001, 1);
    wait_drain();
    check_stream_state(item.stream);

    // The same with a trailer: the skipped hole cannot be filled, so the
    // block never completes and the next block closes it
    item.block = 1001;
    for (int p = 1; p <= 270; p++) if (p != 7) send_packet(item, p, p == 270 ? FORMAT_TRAILER : FORMAT_PAYLOAD, 4);
    wait_drain();
    check_stream_state(item.stream);
    send_packet(item, 7, FORMAT_PAYLOAD, 4);
    send_packet(item, 0, FORMAT_LEADER, 4, 1002, 1);
    wait_drain();
    check_stream_state(item.stream);

    // Stale and far-behind block IDs
    item = cameras[4];
    item.block = 64'd5000;
    send_packet(item, 0, FORMAT_LEADER);
    send_packet(item, 1, FORMAT_PAYLOAD);
    send_packet(item, 5, FORMAT_PAYLOAD, 8, 4999, 1);
    send_packet(item, 0, FORMAT_LEADER, 8, 4984, 1);
    send_packet(item, 2, FORMAT_PAYLOAD);
    send_packet(item, 0, FORMAT_LEADER, 8, 4983, 1);
    send_packet(item, 1, FORMAT_PAYLOAD, 8, 4983, 1);
    send_packet(item, 3, FORMAT_PAYLOAD, 8, 5000, 1);
    send_packet(item, 0, FORMAT_LEADER, 8, 64'h8000_0000_0000_1387, 1);
    send_packet(item, 1, FORMAT_TRAILER, 8, 64'h8000_0000_0000_1387, 1);
    send_packet(item, 0, FORMAT_LEADER, 8, 64'hFFFF_FFFF_FFFF_FFF8, 1);
    send_packet(item, 0, FORMAT_LEADER, 8, 64'h0000_0000_0000_0003, 1);
    send_packet(item, 2, FORMAT_PAYLOAD, 8, 64'hFFFF_FFFF_FFFF_FFFF, 1);
    wait_drain();
    check_stream_state(item.stream);

    // Out of range, behind the window, trailer below the last packet
    item = cameras[5];
    item.block = 300;
    send_packet(item, 32'h0010_0000, FORMAT_PAYLOAD);
    send_packet(item, 32'h000F_FFFF, FORMAT_PAYLOAD);
    send_packet(item, 0, FORMAT_LEADER);
    send_packet(item, 32'h8000_0001, FORMAT_PAYLOAD);
    for (int p = 1; p < 140; p++) send_packet(item, p, FORMAT_PAYLOAD, 2);
    send_packet(item, 20, FORMAT_PAYLOAD);
    send_packet(item, 130, FORMAT_TRAILER);
    send_packet(item, 200, FORMAT_PAYLOAD);
    send_packet(item, 600, FORMAT_PAYLOAD);
    send_packet(item, 300, FORMAT_PAYLOAD);
    send_packet(item, 700, FORMAT_TRAILER);
    send_packet(item, 650, FORMAT_TRAILER);
    wait_drain();
    check_stream_state(item.stream);

    // Camera restart: block 1 is stale after block 9 until the stream is cleared
    item = cameras[6];
    item.block = 9;
    item.packets = 3;
    for (int n = 0; n < 5; n++) send(item.port, camera_next(item, 16));
    item.block = 1;
    item.packet = 0;
    for (int n = 0; n < 5; n++) send(item.port, camera_next(item, 16));
    wait_drain();
    check_stream_state(item.stream);
    stream_clear(item.stream);
    check_stream_state(item.stream);
    item.block = 1;
    item.packet = 0;
    for (int n = 0; n < 10; n++) send(item.port, camera_next(item, 16));
    wait_drain();
    check_stream_state(item.stream);

    // Two streams of one port, interleaved, with a lost trailer
    item = cameras[7];
    begin
      camera extra;
      add_camera(7, 200, extra);
      extra.packets = 4;
      item.packets = 4;
      for (int n = 0; n < 24; n++) begin
        gvsp_frame frame;
        frame = camera_next(n % 2 ? extra : item, rng.range(1, 600));
        if (!(n == 11 && frame.format == FORMAT_TRAILER)) send(7, frame);
      end
      wait_drain();
      check_stream_state(extra.stream);
      check_stream_state(item.stream);
    end

    model.finish();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run: mixed
  // ---------------------------------------------------------------------------

  task automatic run_mixed();
    longint start;
    camera  item;
    int     length;
    bit [31:0] dropped;

    start_core();
    setup_cameras(1);
    foreach (cameras[i]) cameras[i].packets = 6;
    for (int round = 0; round < 3; round++) begin
      // Port 0: a long packet, trailer, leader and short frames
      item = cameras[0];
      start = cycle + 30;
      item.packet = item.packets;
      send(0, camera_next(item, 1452), 20, start);
      send(0, camera_next(item, 8));
      send(0, camera_next(item, 6));
      for (int n = 0; n < 12; n++) send(0, camera_next(item, rng.range(4, 8)));

      // Ports 1 to 7: long packets whose ends meet that of port 0
      for (int p = 1; p < PORTS; p++) begin
        length = round == 2 ? 1452 - 37 * p : 1452;
        for (int n = 0; n < 3; n++)
          send(p, camera_next(cameras[p], length), 20, n == 0 ? start + (1452 - length) : 0);
      end
      wait_drain();
    end
    model.finish();
    for (int p = 0; p < PORTS; p++) begin
      read_register(REG_FRAMES_DROP + 12'(16 * p), dropped);
      if (dropped != 0) fail($sformatf("port %0d dropped %0d frames", p, dropped));
    end
    if (model.lost_frames != 0) fail($sformatf("%0d frames lost", model.lost_frames));
    check_counters();
    check_all_streams();
  endtask

  // ---------------------------------------------------------------------------
  // Run: resets
  // ---------------------------------------------------------------------------

  task automatic background_traffic(int frames, int maximum = 200);
    for (int n = 0; n < frames; n++)
      for (int p = 0; p < PORTS; p++) send(p, camera_next(port_camera(p), rng.range(4, maximum)), 20);
  endtask

  // An access that waits for a reset never starts if the one before it ended
  // first, so every wait here is bounded.
  task automatic wait_request(axil_request request, int limit = 4000);
    longint start;
    start = cycle;
    while (!request.done && cycle - start < limit) @(posedge clk);
    if (!request.done) begin
      fail($sformatf("AXI4-Lite access to %03h never ended", request.read ? request.read_address : request.write_address));
      axil_queue.delete();
    end
  endtask

  task automatic clear_ports();
    for (int p = 0; p < PORTS; p++) mac_queue[p].delete();
  endtask

  task automatic restart_cameras();
    cameras.delete();
    setup_cameras(1);
    foreach (cameras[i]) cameras[i].block += 100;
  endtask

  task automatic run_resets();
    axil_request request;
    axil_request probe;
    bit [31:0]   data;
    bit [127:0]  result;
    bit [63:0]   entry;
    bit [31:0]   command;
    int          first_packet;
    int          cut_operations;
    longint      start;

    start_core();
    setup_cameras(1);

    // Core reset alone in mid-traffic, asserted between clock edges, at its
    // minimum length, and a read waiting in the first cycle after it
    background_traffic(30);
    wait_cycles(700);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_reset_count = 5;
    probe = new;
    probe.read = 1;
    probe.read_address = REG_ID;
    probe.at_release = 1;
    axil_queue.push_back(probe);
    wait_cycles(2);
    clear_ports();
    wait_request(probe);
    if (probe.rresp != OKAY || probe.rdata != ID_VALUE) fail($sformatf("first read after rst_n: %0d %08h", probe.rresp, probe.rdata));
    if (!core_ready) fail("read answered before the sweep ended");
    expect_register(REG_CTRL, 32'h1);
    check_counters();
    restart_cameras();
    background_traffic(6);
    wait_drain();
    model.finish();
    check_counters();

    // Core reset in mid-segment on each port in turn, while the packer has
    // FIFO reads in flight for it. Every port must send again afterwards.
    for (int p = 0; p < PORTS; p++) begin
      send(p, camera_next(port_camera(p), MAX_PAYLOAD), 20);
      start = cycle;
      while (!(pay_open && pay_bytes.size() >= 64 && pay_tvalid && pay_tready) && cycle - start < 4000) @(posedge clk);
      if (!pay_open) fail($sformatf("no segment of port %0d under way before the core reset", p));
      core_reset_start = 4;
      wait_cycles(4);
      clear_ports();
      wait_ready();
      restart_cameras();
      background_traffic(2, 64);
      wait_drain();
      model.finish();
      check_counters();
    end

    // Core reset during a read and a write. One accepted before rst_n and
    // answered after it gets SLVERR (read data 0), any other the normal
    // answer, and one refused until the sweep has ended is performed then.
    for (int k = 0; k < 3; k++) begin
      bit cut;
      bit after;
      bit [1:0] response;

      request = new;
      request.read = k != 1;
      request.write = k == 1;
      request.read_address = REG_ID;
      request.write_address = REG_OP_DATA0;
      request.wdata = 32'h1234_5678;
      request.core_reset_at = k + 1;
      run_request(request);
      response = request.read ? request.rresp : request.bresp;
      cut = request.core_reset_cycle >= 0 && request.accept_cycle <= request.core_reset_cycle
            && request.response_cycle > request.core_reset_cycle;
      after = request.core_reset_cycle < 0 || request.accept_cycle > request.core_reset_cycle;
      // A response given up to the fourth clk_axil edge after rst_n, and so
      // taken by the next edge, may still be the normal one.
      if (cut && (response != SLVERR || (request.read && request.rdata != 0))
          && !(request.response_cycle <= request.core_reset_cycle + 10 && response == OKAY
               && (!request.read || request.rdata == ID_VALUE)))
        fail($sformatf("access cut by rst_n answered %0d %08h", response, request.rdata));
      if (!cut && (response != OKAY || (request.read && request.rdata != ID_VALUE)))
        fail($sformatf("access beside rst_n answered %0d %08h", response, request.rdata));
      $display("access with rst_n at %0d: %s", k + 1, cut ? "cut" : after ? "after" : "before");
      wait_ready();
      expect_register(REG_OP_DATA0, request.write && after ? request.wdata : 32'h0);
    end
    restart_cameras();

    // AXI4-Lite reset alone in mid-traffic: the core goes on
    background_traffic(16);
    wait_cycles(500);
    axil_reset_start = 4;
    probe = new;
    probe.read = 1;
    probe.read_address = REG_ID;
    probe.at_release = 1;
    axil_queue.push_back(probe);
    wait_request(probe);
    if (probe.rresp != OKAY || probe.rdata != ID_VALUE) fail("first read after rst_axil_n");
    wait_drain();
    model.finish();
    check_counters();

    // AXI4-Lite reset with a table operation waiting behind busy ports
    for (int k = 0; k < 4; k++) begin
      int set;
      set = 200 + k;
      entry = match_entry(7, 250, 16'(777 + k), 32'h0C00_0000 + set);
      write_register(REG_OP_DATA0, entry[31:0]);
      write_register(REG_OP_DATA0 + 4, entry[63:32]);

      // Camera 1 stays inside one block with its next two packets, so that a
      // clear taken between its headers changes its context alone
      if (k == 3) begin
        if (cameras[1].packet == 0) begin
          send(cameras[1].port, camera_next(cameras[1], 8));
          wait_drain();
        end
        cameras[1].packets = cameras[1].packet + 4;
        first_packet = cameras[1].packet;
      end
      background_traffic(2, 8);
      wait_cycles(60 + k * 3);
      request = new;
      request.write = 1;
      request.write_address = REG_OP_CMD;
      request.wdata = k == 3 ? op_command(OP_STREAM_CLEAR, 0, 0, cameras[1].stream) : op_command(OP_MATCH_WRITE, 0, 0, set);
      request.axil_reset_at = 2 + k;
      probe = new;
      probe.read = 1;
      probe.read_address = REG_STATUS;
      probe.at_release = 1;
      axil_queue.push_back(request);
      axil_queue.push_back(probe);
      wait_request(request);
      if (!request.abandoned) begin
        axil_queue.delete();
        $display("table operation ended before rst_axil_n");
      end else begin
        wait_request(probe);
        if (probe.rresp != OKAY) fail("first read after rst_axil_n");
      end
      wait_drain();
      for (int i = 0; i < 100; i++) begin
        read_register(REG_STATUS, data);
        if (!data[1]) break;
      end
      if (data[1]) fail("OP_BUSY stays set after rst_axil_n");
      read_register(REG_OP_CMD, command);

      // OP_DONE may only stand for an operation that took effect
      if (k < 3) begin
        table_op(OP_MATCH_READ, 0, 0, set, '0, result);
        if (result[63:0] == entry) model.match_write(0, set, entry);
        else if (result[63:0] != 0) fail($sformatf("match entry %016h after a withdrawn write", result[63:0]));
        else if (data[2] && command == request.wdata) fail("OP_DONE set for a withdrawn MATCH_WRITE");
        $display("MATCH_WRITE cut by rst_axil_n: %s", result[63:0] == entry ? "done" : "withdrawn");
      end else begin
        int stream;
        int taken;
        stream = cameras[1].stream;
        table_op(OP_CONTEXT_READ, 0, 0, stream, '0, result);

        // A clear taken before the header of packet first_packet + j leaves
        // a new block of the packets from there on
        taken = -1;
        for (int j = 0; j < 2; j++)
          if (result == {cameras[1].block, 3'b100, 7'd0, 14'd0, 20'(first_packet + 1), 20'(2 - j)}) taken = j;
        if (result == 0) begin
          model.clear_stream(stream);
        end else if (taken >= 0) begin
          model.clear_stream(stream);
          model.context_block[stream] = cameras[1].block;
          model.context_active[stream] = 1;
          model.context_last[stream] = 20'(first_packet + 1);
          model.context_received[stream] = 20'(2 - taken);
          for (int j = taken; j < 2; j++) model.bitmap[stream][0][first_packet + j] = 1'b1;
        end else if (result != model.context_word(stream)) begin
          fail($sformatf("context %032h after a cut clear, expected %032h", result, model.context_word(stream)));
        end else if (data[2] && command == request.wdata) begin
          fail("OP_DONE set for a withdrawn STREAM_CLEAR");
        end
        $display("STREAM_CLEAR cut by rst_axil_n: %s", result == 0 ? "done" : taken >= 0 ? "done between headers" : "withdrawn");
      end
      model.finish();
    end
    check_counters();

    // rst_axil_n in each cycle of an OP_CMD write, until the write is answered
    // first. A CONTEXT_READ that the write started is withdrawn or its result
    // dropped, so OP_DONE stays clear and OP_DATA keeps its value. Its result
    // would arrive in cycle 8 of a slot granted after the write, at least four
    // cycles after a cut that comes before the write response, so the 3-cycle
    // allowance cannot apply.
    cut_operations = 0;
    for (int k = 0; k < 40; k++) begin
      for (int i = 0; i < 4; i++) write_register(REG_OP_DATA0 + 12'(4 * i), {16'hC07D, 8'(k), 8'(i)});
      request = new;
      request.write = 1;
      request.write_address = REG_OP_CMD;
      request.wdata = op_command(OP_CONTEXT_READ, 0, 0, 100 + k);
      request.axil_reset_at = k;
      probe = new;
      probe.read = 1;
      probe.read_address = REG_STATUS;
      probe.at_release = 1;
      axil_queue.push_back(request);
      axil_queue.push_back(probe);
      wait_request(request);
      if (!request.abandoned) begin
        axil_queue.delete();
        if (k < 3) fail($sformatf("OP_CMD write of %0d cycles", k));
        break;
      end
      wait_request(probe);
      if (probe.rresp != OKAY) fail("first read after rst_axil_n");
      for (int i = 0; i < 100; i++) begin
        read_register(REG_STATUS, data);
        if (!data[1]) break;
      end
      if (data[1]) fail("OP_BUSY stays set after rst_axil_n");
      read_register(REG_OP_CMD, command);
      if (command == request.wdata) begin
        cut_operations++;
        if (data[2]) fail($sformatf("OP_DONE set by a CONTEXT_READ cut by rst_axil_n in cycle %0d", k));
        for (int i = 0; i < 4; i++) expect_register(REG_OP_DATA0 + 12'(4 * i), {16'hC07D, 8'(k), 8'(i)});
      end
      $display("OP_CMD write cut by rst_axil_n in cycle %0d: %s", k, command == request.wdata ? "taken" : "lost");
    end
    if (cut_operations == 0) fail("no OP_CMD write took effect before rst_axil_n cut it");

    // rst_axil_n in each cycle of a read and of a write in turn, until the
    // access ends before the reset
    for (int w = 0; w < 2; w++) begin
      for (int k = 0; k < 40; k++) begin
        write_register(REG_OP_DATA0 + 8, 32'h0000_00AA);
        request = new;
        request.write = w == 1;
        request.read = w == 0;
        request.read_address = REG_OP_DATA0 + 8;
        request.write_address = REG_OP_DATA0 + 8;
        request.wdata = 32'h0000_00BB;
        request.axil_reset_at = k;
        probe = new;
        probe.read = 1;
        probe.read_address = REG_ID;
        probe.at_release = 1;
        axil_queue.push_back(request);
        axil_queue.push_back(probe);
        wait_request(request);
        if (!request.abandoned) begin
          axil_queue.delete();
          if (k < 3) fail($sformatf("access of %0d cycles", k));
          if (request.read && request.rdata != 32'hAA) fail("read before rst_axil_n");
          break;
        end
        wait_request(probe);
        if (probe.rresp != OKAY || probe.rdata != ID_VALUE)
          fail($sformatf("read after rst_axil_n in cycle %0d: %0d %08h", k, probe.rresp, probe.rdata));
        read_register(REG_OP_DATA0 + 8, data);
        if (data != 32'hAA && !(w == 1 && data == 32'hBB)) fail($sformatf("OP_DATA2 %08h after a cut access", data));
        wait_cycles(rng.range(0, 3));
      end
    end

    // Both resets, in both orders, overlapping, at their minimum lengths
    for (int k = 0; k < 3; k++) begin
      background_traffic(8);
      wait_cycles(300);
      if (k == 0) begin
        axil_reset_start = 4;
        wait_cycles(2);
        core_reset_start = 4;
      end else if (k == 1) begin
        core_reset_start = 4;
        wait_cycles(4);
        axil_reset_start = 4;
      end else begin
        core_reset_start = 4;
        axil_reset_start = 4;
      end
      probe = new;
      probe.read = 1;
      probe.read_address = REG_PORT_EN;
      probe.at_release = 1;
      axil_queue.push_back(probe);
      wait_cycles(3);
      clear_ports();
      wait_request(probe);
      if (probe.rresp != OKAY || probe.rdata != 32'hFF) fail($sformatf("first read after both resets: %0d %08h", probe.rresp, probe.rdata));
      wait_ready();
      check_counters();
      restart_cameras();
    end

    // A read held behind a write response that is not taken, cut first by
    // rst_n and then by rst_axil_n. The first read after both is served
    // normally.
    axil_ready_percent = 0;
    request = new;
    request.write = 1;
    request.read = 1;
    request.write_address = REG_OP_DATA0;
    request.read_address = REG_OP_DATA0;
    request.wdata = 32'h5AFE_0001;
    request.core_reset_at = 2;
    request.axil_reset_at = 12;
    probe = new;
    probe.read = 1;
    probe.read_address = REG_ID;
    probe.at_release = 1;
    axil_queue.push_back(request);
    axil_queue.push_back(probe);
    wait_request(request);
    if (!request.abandoned || request.r_done) fail("read behind a held write response was not cut by rst_axil_n");
    axil_ready_percent = 100;
    wait_request(probe);
    if (probe.rresp != OKAY || probe.rdata != ID_VALUE)
      fail($sformatf("first read after rst_n and rst_axil_n cut a held read: %0d %08h", probe.rresp, probe.rdata));
    wait_ready();
    restart_cameras();

    // Memory BIST with no fault, left through rst_n
    wait_drain();
    set_mbist_en(1'b1);
    start = cycle;
    while (!mbist_done && cycle - start < 15000) @(posedge clk);
    if (!mbist_done || mbist_fail) fail($sformatf("BIST without a fault: mbist_done %0d, mbist_fail %0d", mbist_done, mbist_fail));
    set_mbist_en(1'b0);
    wait_cycles(4);
    core_reset_start = 4;
    wait_cycles(12);
    wait_ready();

    // rst_n in mid-test, with mbist_en falling while it is low. By then every
    // table word holds the ones of the second March element, which the sweep
    // must clear.
    set_mbist_en(1'b1);
    wait_cycles(1200);
    core_reset_start = 4;
    while (rst_n) @(posedge clk);
    wait_cycles(2);
    set_mbist_en(1'b0);
    wait_ready();
    for (int way = 0; way < 2; way++) begin
      check_read_op(OP_MATCH_READ, way, 0, 0);
      check_read_op(OP_MATCH_READ, way, 0, 255);
    end
    check_stream_state(0);
    check_stream_state(255);
    restart_cameras();

    background_traffic(6);
    wait_drain();
    model.finish();
    check_counters();
    check_all_streams();
  endtask

  // ---------------------------------------------------------------------------
  // Run: random
  // ---------------------------------------------------------------------------

  // Blocks of random size with reordering, duplicates and losses, random
  // payload sizes and back-pressure on both east streams.
  task automatic run_random();
    int        frames;
    camera     item;
    gvsp_frame pending[PORTS][$];
    int        total;
    int        count;
    int        a;
    int        b;

    frames = 90;
    void'($value$plusargs("frames=%d", frames));
    start_core();
    setup_cameras(2);
    pay_ready_percent = rng.range(55, 90);
    desc_ready_percent = rng.range(50, 90);
    $display("pay ready %0d%%, desc ready %0d%%", pay_ready_percent, desc_ready_percent);
    for (int p = 0; p < PORTS; p++) begin
      while (pending[p].size() < frames) begin
        gvsp_frame block[$];
        gvsp_frame swap;
        item = port_camera(p);
        item.packets = rng.range(2, 30);
        count = item.packets + 2;
        for (int n = 0; n < count; n++) begin
          int length;
          length = rng.chance(15) ? rng.range(257, 1452) : rng.range(0, 256);
          block.push_back(camera_next(item, length));
        end
        for (int n = 0; n < count / 3; n++) begin
          a = rng.range(0, count - 1);
          b = rng.range(0, count - 1);
          swap = block[a];
          block[a] = block[b];
          block[b] = swap;
        end
        if (rng.chance(30)) block.delete(rng.range(0, block.size() - 1));
        if (rng.chance(30)) block.push_back(block[rng.range(0, block.size() - 1)]);
        if (rng.chance(10)) begin
          gvsp_frame stale;
          stale = camera_frame(item, 1, FORMAT_PAYLOAD, 20);
          stale.block_id = item.block - 64'(rng.range(2, 20));
          block.push_back(stale);
        end
        foreach (block[i]) pending[p].push_back(block[i]);
      end
    end
    total = 0;
    foreach (pending[p]) begin
      foreach (pending[p][i]) send(p, pending[p][i], rng.range(60, 400));
      total += pending[p].size();
    end
    wait_drain(60000);
    model.finish();
    check_counters();
    check_all_streams();
  endtask

  // ---------------------------------------------------------------------------
  // Block events against the payload
  // ---------------------------------------------------------------------------

  // A COMPLETE or CLOSE may be valid on desc_* only when the segment of every
  // placement that left before it has had its last beat accepted, and two
  // cycles after the last of those beats at the earliest. It is judged when
  // its first beat is first seen valid.
  typedef struct packed {
    bit [63:0] placement;
    bit        block_end;
  } open_segment_t;

  localparam int BLOCK_END_PACKET = 4;

  open_segment_t open_segments[$];
  int            open_segment_beats;
  bit            order_second_beat;
  longint        last_beat_cycle;
  bit            event_judged;
  int            block_end_lengths [STREAMS][$];
  int            block_events_checked;
  int            block_events_near;

  // Back-pressure at block ends
  int            ends_pattern;
  int            ends_from;
  int            ends_hold;
  bit            ends_head_held;
  int            ends_holds;

  initial begin
    open_segment_beats = 0;
    order_second_beat = 0;
    block_events_checked = 0;
    block_events_near = 0;
    ends_pattern = 0;
    ends_from = 1;
    ends_hold = 0;
    ends_head_held = 0;
    ends_holds = 0;
    last_beat_cycle = -100;
    event_judged = 0;
  end

  // The last segment of a block's last packet, as the run that sends such
  // blocks has listed it
  function automatic bit block_end_segment(bit [63:0] placement);
    int stream;
    stream = placement[59:52];
    if (block_end_lengths[stream].size() == 0 || placement[31:0] != BLOCK_END_PACKET) return 0;
    if (int'(placement[42:32]) + int'(placement[51:43]) != block_end_lengths[stream][0]) return 0;
    void'(block_end_lengths[stream].pop_front());
    return 1;
  endfunction

  function automatic int segment_beats(bit [63:0] placement);
    return (int'(placement[51:43]) + 7) / 8;
  endfunction

  always @(posedge clk) begin
    open_segment_t item;
    int            stream;
    int            remaining;
    string         event_name;

    if (core_held()) begin
      open_segments.delete();
      open_segment_beats = 0;
      order_second_beat = 0;
      event_judged = 0;
      ends_hold = 0;
      ends_head_held = 0;
    end else begin
      // Block events
      if (desc_tvalid && !order_second_beat && !event_judged
          && (desc_tdata[63:60] == KIND_COMPLETE || desc_tdata[63:60] == KIND_CLOSE)) begin
        event_judged = 1;
        stream = desc_tdata[59:52];
        if (desc_tdata[63:60] == KIND_COMPLETE) event_name = "COMPLETE";
        else event_name = "CLOSE";
        if (cycle - last_beat_cycle <= 4) block_events_near++;
        if (open_segments.size() > 0) begin
          fail($sformatf("%s of stream %0d valid before the last payload beat of stream %0d packet %0d offset %0d",
                         event_name, stream, open_segments[0].placement[59:52],
                         open_segments[0].placement[31:0], open_segments[0].placement[42:32]));
        end else if (cycle - last_beat_cycle < 2) begin
          fail($sformatf("%s of stream %0d valid %0d cycle after the last payload beat ahead of it",
                         event_name, stream, cycle - last_beat_cycle));
        end
      end

      // Descriptor beats
      if (desc_tvalid && desc_tready) begin
        if (!order_second_beat) begin
          event_judged = 0;
          if (desc_tdata[63:60] == KIND_PLACEMENT) begin
            item.placement = desc_tdata;
            item.block_end = block_end_segment(desc_tdata);
            open_segments.push_back(item);
          end else if (desc_tdata[63:60] == KIND_COMPLETE || desc_tdata[63:60] == KIND_CLOSE) begin
            block_events_checked++;
          end
        end
        order_second_beat = !order_second_beat;
      end

      // Payload beats
      if (pay_tvalid && pay_tready && open_segments.size() > 0) begin
        open_segment_beats++;
        if (pay_tlast) begin
          last_beat_cycle = cycle;
          void'(open_segments.pop_front());
          open_segment_beats = 0;
          ends_head_held = 0;
        end
      end

      // Ready for the next cycles
      remaining = -1;
      if (open_segments.size() > 0 && open_segments[0].block_end)
        remaining = segment_beats(open_segments[0].placement) - open_segment_beats;
      case (ends_pattern)
        1, 3: begin
          if (ends_hold > 0) begin
            ends_hold--;
            if (ends_hold == 0) pay_ready_percent = 100;
          end else if (remaining > 0 && remaining <= ends_from && !ends_head_held) begin
            ends_head_held = 1;
            ends_holds++;
            ends_hold = rng.range(2, 40);
            ends_from = rng.range(1, 4);
            pay_ready_percent = 0;
          end
          if (ends_pattern == 3) desc_ready_percent = 50;
        end
        2: begin
          if (remaining > ends_from && open_segment_beats > 0 && !ends_head_held) begin
            ends_head_held = 1;
            ends_holds++;
            desc_ready_percent = 0;
          end else if (remaining <= ends_from) begin
            if (desc_ready_percent == 0) ends_from = rng.range(0, 2);
            desc_ready_percent = 100;
          end
        end
        4: begin
          if (ends_hold > 0) begin
            ends_hold--;
          end else begin
            ends_hold = rng.range(20, 120);
            pay_ready_percent = pay_ready_percent == 0 ? 100 : 0;
            if (pay_ready_percent == 0) ends_holds++;
          end
        end
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Run: block ends
  // ---------------------------------------------------------------------------

  // Blocks of five packets whose last packet ends the block in one of three
  // ways: a trailer that completes it, a trailer after a lost packet, or a
  // lost trailer. The latter two are closed by the next block's leader. The
  // gaps keep the offered load below what the held streams drain, so that
  // no FIFO overflows.
  task automatic send_block(camera item, int ending);
    gvsp_frame frame;
    int        length;
    int        choice;

    for (int packet = 0; packet <= BLOCK_END_PACKET; packet++) begin
      if (ending == 1 && packet == 2) continue;
      if (packet < BLOCK_END_PACKET) begin
        length = rng.range(0, 300);
      end else begin
        choice = rng.range(0, 3);
        length = choice == 0 ? rng.range(1, 8) : choice == 1 ? rng.range(9, 64)
               : choice == 2 ? rng.range(200, 264) : rng.range(500, MAX_PAYLOAD);
        block_end_lengths[item.stream].push_back(length);
      end
      frame = camera_frame(item, packet,
                           packet == 0 ? FORMAT_LEADER :
                           packet == BLOCK_END_PACKET && ending != 2 ? FORMAT_TRAILER : FORMAT_PAYLOAD,
                           length);
      send(item.port, frame, rng.range(400, 900));
    end
    item.block++;
  endtask

  task automatic run_block_ends();
    int blocks;

    blocks = 4;
    void'($value$plusargs("blocks=%d", blocks));
    fresh_core();
    setup_cameras(1);
    ends_holds = 0;
    block_events_checked = 0;
    block_events_near = 0;

    // Patterns: pay_tready low over the last beats, desc_tready low while the
    // payload drains, the first with desc_tready at 50%, and long pay holds
    for (int pattern = 1; pattern <= 4; pattern++) begin
      ends_pattern = pattern;
      ends_hold = 0;
      pay_ready_percent = 100;
      desc_ready_percent = 100;
      for (int b = 0; b < blocks; b++)
        for (int p = 0; p < PORTS; p++) send_block(cameras[p], rng.range(0, 2));
      wait_drain(40000);
      ends_pattern = 0;
      pay_ready_percent = 100;
      desc_ready_percent = 100;
      $display("pattern %0d: %0d holds, %0d block events, %0d within 4 cycles of their last beat",
               pattern, ends_holds, block_events_checked, block_events_near);
    end

    // Close the blocks left open
    for (int p = 0; p < PORTS; p++) send_packet(cameras[p], 0, FORMAT_LEADER, 8);
    wait_drain();
    model.finish();
    check_counters();
    check_all_streams();
    if (ends_holds < 40) fail($sformatf("only %0d holds at block ends", ends_holds));
    if (block_events_checked < 2 * blocks * PORTS) fail($sformatf("only %0d block events", block_events_checked));
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset phases
  // ---------------------------------------------------------------------------

  localparam int      ACCESS_TABLE_WRITE    = 0;
  localparam int      ACCESS_REGISTER_WRITE = 1;
  localparam int      ACCESS_REGISTER_READ  = 2;
  localparam realtime EDGE_MARGIN_NS        = 0.2;
  localparam realtime RESET_MINIMUM_NS      = 64.0;
  localparam int      NO_RESET              = -1000;

  realtime access_accept_time;
  realtime access_valid_time;
  realtime access_response_time;
  realtime reset_assert_time;
  bit      reset_pulse_done;

  initial begin
    access_accept_time = -1;
    access_valid_time = -1;
    access_response_time = -1;
    reset_assert_time = -1;
    reset_pulse_done = 1;
  end

  always @(posedge clk_axil) begin
    if (rst_axil_n) begin
      if ((axil_awvalid && axil_awready) || (axil_wvalid && axil_wready) || (axil_arvalid && axil_arready))
        access_accept_time = $realtime;
      if ((axil_bvalid && axil_bready) || (axil_rvalid && axil_rready))
        access_response_time = $realtime;
    end
  end

  always @(posedge axil_bvalid or posedge axil_rvalid) begin
    if (access_valid_time < 0) access_valid_time = $realtime;
  end

  function automatic bit on_clock_edge(realtime at);
    realtime phase;
    phase = at - period_ns / 2.0;
    phase = phase - period_ns * $floor(phase / period_ns);
    return phase < 0.001 || phase > period_ns - 0.001;
  endfunction

  // A change on a clk edge is made by a clocked process with a nonblocking
  // assignment, so that every register and the bench's own monitors sample
  // the old level at the edge. A delay that ends on the edge, or a task that
  // waits for it, would race them.
  bit edge_change_pending;
  bit edge_change_core;
  bit edge_change_level;

  initial edge_change_pending = 0;

  always @(posedge clk) begin
    if (edge_change_pending) begin
      if (edge_change_core) rst_n <= edge_change_level;
      else rst_axil_n <= edge_change_level;
      edge_change_pending = 0;
    end
  end

  task automatic drive_reset(bit core, bit level, realtime at);
    if (on_clock_edge(at)) begin
      #(at - $realtime - 1.0);
      edge_change_core = core;
      edge_change_level = level;
      edge_change_pending = 1;
    end else begin
      #(at - $realtime);
      if (core) rst_n = level;
      else rst_axil_n = level;
    end
  endtask

  task automatic reset_pulse(bit core, realtime at, realtime length);
    reset_assert_time = at;
    drive_reset(core, 1'b0, at);
    drive_reset(core, 1'b1, at + length);
    #2;
    reset_pulse_done = 1;
  endtask

  function automatic string access_name(int kind);
    if (kind == ACCESS_TABLE_WRITE) return "table write";
    if (kind == ACCESS_REGISTER_WRITE) return "register write";
    return "register read";
  endfunction

  function automatic string traffic_name(bit traffic);
    if (traffic) return " with traffic";
    return "";
  endfunction

  function automatic string reset_name(bit core);
    if (core) return "rst_n";
    return "rst_axil_n";
  endfunction

  // Slave outputs in rst_axil_n. The response valids are gated with the pin,
  // and the readies fall at the third clk_axil edge at the latest, so they are
  // judged from the fourth on.
  realtime axil_reset_time;

  initial begin
    core_reset_time = 0;
    axil_reset_time = 0;
  end

  always @(negedge rst_n) core_reset_time = $realtime;

  always @(negedge rst_axil_n) axil_reset_time = $realtime;

  always @(posedge clk_axil) begin
    if (checks_on && rst_axil_n === 1'b0 && (axil_bvalid || axil_rvalid))
      fail("AXI4-Lite response valid during rst_axil_n");
    if (checks_on && rst_axil_n === 1'b0 && $realtime - axil_reset_time > 6.0 * period_ns
        && (axil_awready || axil_wready || axil_arready))
      fail("AXI4-Lite ready three clk_axil edges into rst_axil_n");
  end

  // Set, neighbours and values of the table write
  bit [7:0]  trial_set;
  bit [63:0] trial_old_entry;
  bit [63:0] trial_new_entry;
  int        trial_stream;
  bit [31:0] trial_read_command;
  bit [31:0] trial_command;
  bit        trial_done;

  function automatic bit [63:0] neighbour_entry(int way, int set);
    return {1'b1, 4'd0, 3'd6, 8'(200 + way), 16'(40000 + set), 32'hC0A8_0000 + 32'(set)};
  endfunction

  task automatic choose_trial_set();
    for (int set = 1; set < SETS - 1; set++) begin
      bit free;
      free = 1;
      for (int w = 0; w < 2; w++)
        for (int k = -1; k <= 1; k++) if (model.match_table[w][set + k][63]) free = 0;
      if (free) begin
        trial_set = 8'(set);
        break;
      end
    end
    trial_stream = 250;
    trial_old_entry = match_entry(5, 201, 16'h1111, 32'hC0A8_1111);
    trial_new_entry = match_entry(6, 202, 16'h2222, 32'hC0A8_2222);
    trial_read_command = op_command(OP_CONTEXT_READ, 0, 0, trial_stream);
  endtask

  task automatic write_neighbours();
    match_write(1, trial_set - 1, neighbour_entry(1, trial_set - 1));
    match_write(1, trial_set, neighbour_entry(1, trial_set));
    match_write(0, trial_set + 1, neighbour_entry(0, trial_set + 1));
  endtask

  task automatic check_neighbours();
    for (int k = -1; k <= 1; k++)
      for (int w = 0; w < 2; w++) check_read_op(OP_MATCH_READ, w, 0, trial_set + k);
  endtask

  // One access with one reset pulse. offset counts clk periods from the edge at
  // which the access's valid signals rise, and side moves the assertion just
  // before (-1) or after (+1) that edge. outcome is 0 for an access answered
  // normally, 1 for SLVERR, 2 for one abandoned without effect, 3 for an
  // abandoned write that took effect, and 4 for a table write answered
  // before rst_axil_n whose operation was withdrawn or its result dropped.
  task automatic reset_trial(int kind, bit core, int offset, int side, realtime length, bit traffic,
                             bit counters, output int outcome, output int span);
    axil_request request;
    bit [31:0]   data_words[4];
    bit [31:0]   port_old;
    bit [31:0]   port_new;
    bit [31:0]   command;
    bit [31:0]   status;
    bit [31:0]   value;
    bit [31:0]   expected;
    bit [127:0]  result;
    bit [31:0]   ctrl_expected;
    bit [31:0]   port_expected;
    bit [31:0]   command_expected;
    bit [31:0]   data_expected[4];
    bit          done_expected;
    bit          presented_before;
    bit          cut;
    bit          effect;
    realtime     last_axil_edge;
    bit [1:0]    response;
    bit [31:0]   read_data;
    realtime     start;
    string       where;

    where = $sformatf("%s with %s at edge %0d", access_name(kind), reset_name(core), offset);
    if (side < 0) where = {where, " less 0.2 ns"};
    if (side > 0) where = {where, " plus 0.2 ns"};
    where = $sformatf("%s, %0.1f ns long", where, length);
    if (offset == NO_RESET) where = $sformatf("%s without reset", access_name(kind));

    // Known state. rst_n clears the neighbours anyway, so they are written
    // for rst_axil_n alone.
    if (kind == ACCESS_TABLE_WRITE) begin
      if (!core && !model.match_table[1][trial_set][63]) write_neighbours();
      match_write(0, trial_set, trial_old_entry);
    end
    port_old = kind == ACCESS_REGISTER_WRITE ? 32'h3C : kind == ACCESS_REGISTER_READ ? 32'h96 : 32'hFF;
    port_new = 32'hC3;
    write_register(REG_PORT_EN, port_old);
    model.port_enable = port_old[7:0];
    if (kind == ACCESS_TABLE_WRITE) begin
      table_op(OP_CONTEXT_READ, 0, 0, trial_stream, '0, result);
      if (result != model.context_word(trial_stream)) fail($sformatf("%s: context %032h before the trial", where, result));
      trial_command = trial_read_command;
      trial_done = 1;
    end
    data_words[0] = kind == ACCESS_TABLE_WRITE ? trial_new_entry[31:0] : 32'hD00D_0000 + 32'(offset & 16'hFFFF);
    data_words[1] = kind == ACCESS_TABLE_WRITE ? trial_new_entry[63:32] : 32'hD11D_0000 + 32'(length);
    data_words[2] = 32'hD22D_0000 + 32'(kind);
    data_words[3] = {16'hD33D, 8'(side + 1), 8'(core)};
    for (int i = 0; i < 4; i++) write_register(REG_OP_DATA0 + 12'(4 * i), data_words[i]);

    // Access, with the reset placed against the edge that starts it
    request = new;
    request.write = kind != ACCESS_REGISTER_READ;
    request.read = kind == ACCESS_REGISTER_READ;
    request.write_address = kind == ACCESS_TABLE_WRITE ? REG_OP_CMD : REG_PORT_EN;
    request.read_address = REG_PORT_EN;
    request.wdata = kind == ACCESS_TABLE_WRITE ? op_command(OP_MATCH_WRITE, 0, 0, trial_set) : port_new;
    if (traffic) begin
      background_traffic(2, 8);
      wait_cycles(rng.range(40, 70));
    end
    @(posedge clk_axil);
    #1;
    start = $realtime - 1.0 + 2.0 * period_ns;
    access_accept_time = -1;
    access_valid_time = -1;
    access_response_time = -1;
    reset_assert_time = -1;
    axil_queue.push_back(request);
    if (offset != NO_RESET) begin
      reset_pulse_done = 0;
      fork
        reset_pulse(core, start + offset * period_ns + side * EDGE_MARGIN_NS, length);
      join_none
    end
    wait_request(request, 3000);
    for (int i = 0; i < 400 && !reset_pulse_done; i++) @(posedge clk);
    if (!reset_pulse_done) fail($sformatf("%s: reset pulse never ended", where));
    if (core && offset != NO_RESET) wait_ready();
    else wait_cycles(6);
    span = access_response_time < 0 ? -1 : int'((access_response_time - start) / period_ns);
    response = request.read ? request.rresp : request.bresp;
    read_data = request.rdata;

    // Answer. The slave sees rst_n through a synchronizer, so an access that
    // it accepts up to the fourth clk_axil edge after the assertion is cut,
    // and a response that it gives by then may still be the normal one.
    last_axil_edge = start + 2.0 * period_ns * ($floor((reset_assert_time - start) / (2.0 * period_ns)) + 4.0);
    presented_before = access_valid_time >= 0 && access_valid_time <= reset_assert_time;
    outcome = 0;
    cut = 0;
    effect = 1;
    if (offset == NO_RESET || (!core && !request.abandoned)) begin
      expected = port_old;
    end else if (!core) begin
      cut = 1;
      outcome = 2;
    end else if (access_valid_time >= 0 && access_valid_time <= last_axil_edge
                 && (presented_before || response == OKAY)) begin
      expected = port_old;
      effect = 0;
    end else if (access_accept_time >= 0 && access_accept_time <= last_axil_edge) begin
      cut = 1;
      outcome = 1;
      effect = 0;
      if (request.abandoned) fail($sformatf("%s: access abandoned on rst_n", where));
      else if (response != SLVERR || (request.read && read_data != 0))
        fail($sformatf("%s: accepted before rst_n took effect, answered %0d with %08h, expected SLVERR with 0",
                       where, response, read_data));
    end else begin
      expected = 32'hFF;
    end
    if (!cut) begin
      if (request.abandoned) fail($sformatf("%s: access abandoned with no reset of the slave", where));
      else if (response != OKAY) fail($sformatf("%s: answered %0d, expected OKAY", where, response));
      else if (request.read && read_data != expected) fail($sformatf("%s: read %08h, expected %08h", where, read_data, expected));
    end

    // Expected registers
    ctrl_expected = 32'h1;
    port_expected = port_old;
    command_expected = trial_command;
    done_expected = trial_done;
    for (int i = 0; i < 4; i++) data_expected[i] = data_words[i];
    if (core && offset != NO_RESET) begin
      port_expected = 32'hFF;
      command_expected = 32'h0;
      done_expected = 0;
      for (int i = 0; i < 4; i++) data_expected[i] = 32'h0;
    end
    if (!cut && effect) begin
      if (kind == ACCESS_REGISTER_WRITE) port_expected = port_new;
      if (kind == ACCESS_TABLE_WRITE) command_expected = request.wdata;
    end

    // OP_BUSY clears in bounded time, and the first access after a reset of
    // the slave is served normally
    for (int i = 0; i < 100; i++) begin
      read_register(REG_STATUS, status);
      if (!status[1]) break;
    end
    if (status[1]) fail($sformatf("%s: OP_BUSY stays set", where));
    read_register(REG_PORT_EN, value);
    read_register(REG_OP_CMD, command);

    // Writes cut by rst_axil_n may or may not have taken effect
    if (!core && cut && kind == ACCESS_REGISTER_WRITE && value == port_new) begin
      port_expected = port_new;
      outcome = 3;
    end
    if (!core && kind == ACCESS_TABLE_WRITE && command == request.wdata) begin
      command_expected = request.wdata;
      if (cut) outcome = 3;
    end
    if (value != port_expected) fail($sformatf("%s: PORT_EN %08h, expected %08h", where, value, port_expected));
    if (command != command_expected) fail($sformatf("%s: OP_CMD %08h, expected %08h", where, command, command_expected));
    model.port_enable = port_expected[7:0];

    // Table write: entry and OP_DONE. OP_DONE may be kept only by an
    // operation that was answered before the reset.
    if (kind == ACCESS_TABLE_WRITE && command == request.wdata) begin
      table_op(OP_MATCH_READ, 0, 0, trial_set, '0, result);
      if (core && offset != NO_RESET) begin
        done_expected = 1;
        if (result[63:0] != 0) fail($sformatf("%s: entry %016h after rst_n", where, result[63:0]));
      end else begin
        done_expected = status[2];
        if (result[63:0] != trial_new_entry && result[63:0] != trial_old_entry)
          fail($sformatf("%s: entry %016h, neither old nor new", where, result[63:0]));
        else if (status[2] && result[63:0] != trial_new_entry)
          fail($sformatf("%s: OP_DONE set for a withdrawn table write", where));
        else if (status[2] && cut)
          fail($sformatf("%s: OP_DONE set for a table write cut before its answer", where));
        if (result[63:0] == trial_new_entry) model.match_write(0, trial_set, trial_new_entry);
        if (!cut && !status[2]) outcome = 4;
      end

      // The read is a table operation of its own
      command_expected = op_command(OP_MATCH_READ, 0, 0, trial_set);
      data_expected[0] = result[31:0];
      data_expected[1] = result[63:32];
    end
    expected = {29'd0, done_expected, 1'b0, 1'b1};
    if (status != expected) fail($sformatf("%s: STATUS %08h, expected %08h", where, status, expected));

    // Every other register
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CTRL, ctrl_expected);
    expect_register(REG_OP_CMD, command_expected);
    for (int i = 0; i < 4; i++) expect_register(REG_OP_DATA0 + 12'(4 * i), data_expected[i]);
    if (traffic) begin
      wait_drain();
      model.finish();
    end
    if (counters || traffic) check_counters();
    if (kind == ACCESS_TABLE_WRITE && !core) check_neighbours();
    else if (kind == ACCESS_TABLE_WRITE && command_expected != op_command(OP_MATCH_READ, 0, 0, trial_set))
      check_read_op(OP_MATCH_READ, 0, 0, trial_set);
    trial_command = command_expected;
    trial_done = done_expected;
  endtask

  // Every clk edge from one before the access to span after it, each just
  // before, at and just after the edge at the minimum length, and once more
  // with a longer pulse. With traffic, one trial an edge. The counters are
  // read after every fourth trial, and after each with traffic.
  task automatic reset_sweep(int kind, bit core, bit traffic, int extra);
    int outcome;
    int span;
    int trial_span;
    int counts[5];
    int trials;
    int offset;
    int pass;
    int trial_offset;
    int side;
    realtime length;
    bit [127:0] result;

    table_op(OP_CONTEXT_READ, 0, 0, trial_stream, '0, result);
    trial_command = trial_read_command;
    trial_done = 1;
    foreach (counts[i]) counts[i] = 0;
    trials = 0;
    span = 0;

    // One call site, since the simulator copies a task into every caller.
    // Offset -2 is the reference access without reset; passes 0 to 2 are
    // the sides of the edge at the minimum length and pass 3 the longer pulse.
    offset = -2;
    pass = 0;
    while (offset <= span + extra) begin
      bit skip;
      skip = 0;
      if (offset == -2) begin
        trial_offset = NO_RESET;
        side = 0;
        length = 0.0;
      end else if (pass < 3) begin
        trial_offset = offset;
        skip = traffic && pass != 1;
        if (!skip) side = traffic ? rng.range(-1, 1) : pass - 1;
        length = RESET_MINIMUM_NS;
      end else begin
        trial_offset = offset;
        skip = traffic && offset % 2 == 0;
        if (!skip) begin
          side = rng.range(-1, 1);
          length = RESET_MINIMUM_NS + rng.range(1, 400) + 0.37;
        end
      end

      if (!skip) begin
        reset_trial(kind, core, trial_offset, side, length, traffic, offset == -2 || trials % 4 == 3, outcome,
                    trial_span);
        if (offset == -2) begin
          span = trial_span;
          if (span < 0) begin
            fail("reference access got no answer");
            span = 12;
          end
        end else begin
          counts[outcome]++;
          trials++;
        end
      end

      if (offset == -2 || pass == 3) begin
        offset++;
        pass = 0;
      end else begin
        pass++;
      end
    end
    $display("%s, %s%s: %0d trials over %0d edges, normal %0d, SLVERR %0d, abandoned %0d, abandoned and taken %0d, operation dropped %0d",
             access_name(kind), reset_name(core), traffic_name(traffic), trials, span + extra + 2,
             counts[0], counts[1], counts[2], counts[3], counts[4]);
    if (counts[0] == 0 || counts[0] == trials) fail("reset sweep never cut the access, or cut every one");
    check_counters();
  endtask

  // From the start of a run, or after the traffic of another
  task automatic fresh_core();
    if (!rst_n) begin
      start_core();
    end else begin
      wait_drain();
      model.finish();
      core_reset_start = 4;
      while (rst_n) @(posedge clk);
      wait_ready();
    end
    cameras.delete();
  endtask

  task automatic run_reset_phases();
    fresh_core();
    reset_driven = 1;
    choose_trial_set();

    // Core reset on each access, then the AXI4-Lite reset, then again with
    // headers competing for the grant slots
    for (int sweep = 0; sweep < 7; sweep++) begin
      int  kind;
      bit  core;
      bit  traffic;
      kind = sweep == 6 ? ACCESS_TABLE_WRITE : sweep % 3;
      core = sweep < 3;
      traffic = sweep == 6;
      if (sweep == 3) begin
        setup_cameras(1);
        choose_trial_set();
      end
      reset_sweep(kind, core, traffic, traffic ? 16 : kind == ACCESS_TABLE_WRITE ? 8 : 1);
    end

    write_register(REG_PORT_EN, 32'hFF);
    model.port_enable = 8'hFF;
    reset_driven = 0;
    background_traffic(4);
    wait_drain();
    model.finish();
    check_counters();
    check_all_streams();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  longint watchdog_cycles;

  initial begin
    // About twice the longest run
    watchdog_cycles = 900000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #1;
    wait (cycle >= watchdog_cycles);
    $display("ERROR: watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles);
    $display("BENCH FAIL");
    $finish;
  end

  // Each run is a process of its own, which keeps the simulator's code for
  // any one process small enough to compile quickly.
  bit run_done;

  initial begin
    #1;
    if (test_name == "workload") begin
      run_workload();
      run_done = 1;
    end
  end

  initial begin
    #1;
    if (test_name == "saturate") begin
      run_saturate();
      run_done = 1;
    end
  end

  initial begin
    #1;
    if (test_name == "latency") begin
      run_latency();
      run_done = 1;
    end
  end

  initial begin
    #1;
    if (test_name == "large") begin
      run_large();
      run_done = 1;
    end
  end

  initial begin
    #1;
    if (test_name == "free_segments") begin
      run_free_segments();
      run_done = 1;
    end
  end

  initial begin
    #1;
    if (test_name == "mbist") begin
      run_mbist();
      run_done = 1;
    end
  end

  initial begin
    #1;
    if (test_name == "errors") begin
      run_errors();
      run_done = 1;
    end
  end

  initial begin
    #1;
    if (test_name == "registers") begin
      run_registers();
      run_done = 1;
    end
  end

  initial begin
    #1;
    if (test_name == "streams") begin
      run_streams();
      run_done = 1;
    end
  end

  initial begin
    #1;
    if (test_name inside {"mixed", "block_ends"}) begin
      if (test_name == "mixed") run_mixed();
      run_block_ends();
      run_done = 1;
    end
  end

  initial begin
    #1;
    if (test_name inside {"resets", "reset_phases"}) begin
      if (test_name == "resets") run_resets();
      run_reset_phases();
      run_done = 1;
    end
  end

  initial begin
    #1;
    if (test_name == "random") begin
      run_random();
      run_done = 1;
    end
  end

  initial begin
    #1;
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    if (!(test_name inside {"workload", "saturate", "latency", "large", "free_segments", "mbist", "errors", "registers", "streams", "mixed",
                              "resets", "random", "block_ends", "reset_phases"})) begin
      fail($sformatf("unknown run %s", test_name));
    end else begin
      wait (run_done);
    end
    errors += model.errors;
    $display("%0d descriptors and %0d segments checked, %0d cycles, %0d errors",
             model.descriptors_checked, model.segments_checked, cycle, errors);
    if (errors == 0 && model.descriptors_checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
