// Register block through its host port: map, refusal rule, counters, tile counters and both resets.
module rwb_regs_tb;
  import rwb_pkg::*;

  localparam realtime CFG_HALF  = 50ns;
  localparam realtime CORE_HALF = 3.906ns;
  localparam int      LATENCY   = 4;

  logic        clk_cfg;
  logic        clk_core;
  logic        rst_cfg_n;
  logic        rst_core_n;
  logic        cfg_req;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        trigger_enable;
  logic        arm_set;
  logic [15:0] bcr_preset;
  logic [7:0]  cfg_offset;
  logic [3:0]  cfg_width;
  logic [3:0]  cfg_accept;
  logic [3:0]  cfg_pileup;
  logic        armed;
  logic        trigger_busy;
  logic        window_busy;
  logic        restart_active;
  logic [15:0] crossing;
  logic        count_trigger;
  logic [3:0]  count_lost;
  logic        count_event;
  logic        count_bcr;
  logic [9:0]  count_dropped;
  logic [2:0]  stat_sel;
  logic [63:0] stat_data;

  rwb_regs #(.STAT_LATENCY(LATENCY)) dut (
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (1'b0),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .trigger_enable (trigger_enable),
    .arm_set        (arm_set),
    .bcr_preset     (bcr_preset),
    .cfg_offset     (cfg_offset),
    .cfg_width      (cfg_width),
    .cfg_accept     (cfg_accept),
    .cfg_pileup     (cfg_pileup),
    .armed          (armed),
    .trigger_busy   (trigger_busy),
    .window_busy    (window_busy),
    .restart_active (restart_active),
    .crossing       (crossing),
    .count_trigger  (count_trigger),
    .count_lost     (count_lost),
    .count_event    (count_event),
    .count_bcr      (count_bcr),
    .count_dropped  (count_dropped),
    .stat_sel       (stat_sel),
    .stat_data      (stat_data)
  );

  initial begin
    clk_cfg = 1'b0;
    #13ns;
    forever #CFG_HALF clk_cfg = ~clk_cfg;
  end

  initial begin
    clk_core = 1'b0;
    forever #CORE_HALF clk_core = ~clk_core;
  end

  int errors;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // TILE COUNTER MODEL
  // Tile T returns a value made of T and the select it saw LATENCY core cycles earlier.
  logic [2:0] select_line [LATENCY];

  function automatic logic [15:0] tile_counter(input int tile, input logic [2:0] select);
    return 16'(16'hA000 + tile * 16'h0100 + select * 16'h0011);
  endfunction

  always @(posedge clk_core) begin
    select_line[0] <= stat_sel;
    for (int stage = 1; stage < LATENCY; stage++) begin
      select_line[stage] <= select_line[stage-1];
    end
  end

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      stat_data[16*tile +: 16] = tile_counter(tile, select_line[LATENCY-1]);
    end
  end

  // COUNTER MODEL
  logic        traffic;
  logic [31:0] expected [8:12];
  int          arm_pulses;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int index = 8; index <= 12; index++) begin
        expected[index] = '0;
      end
    end else begin
      if (count_trigger) expected[8] += 32'd1;
      if (count_lost != 0) expected[9] += 32'(count_lost);
      if (count_event) expected[10] += 32'd1;
      if (count_bcr) expected[11] += 32'd1;
      if (count_dropped != 0) expected[12] += 32'(count_dropped);
      if (arm_set) arm_pulses++;
    end
    #1ns;
    count_trigger <= traffic && $urandom_range(3) == 0;
    count_lost    <= (traffic && $urandom_range(7) == 0) ? 4'($urandom_range(9, 1)) : 4'd0;
    count_event   <= traffic && $urandom_range(4) == 0;
    count_bcr     <= traffic && $urandom_range(30) == 0;
    count_dropped <= (traffic && $urandom_range(20) == 0) ? 10'($urandom_range(512, 1)) : 10'd0;
    crossing      <= crossing + 16'd1;
  end

  // HOST PORT
  // The host keeps every field stable from the request until the acknowledge, as the protocol requires.
  logic        port_abandon;

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge clk_cfg);
    #1ns;
  endtask

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int guard;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    guard     = 0;
    while (!cfg_ack && guard < 1000 && !port_abandon) begin
      cfg_cycles(1);
      guard++;
    end
    if (port_abandon) begin
      cfg_req = 1'b0;
      return;
    end
    if (guard >= 1000) begin
      fail($sformatf("no acknowledge for address %0d", address));
    end
    value     = cfg_rdata;
    cfg_req   = 1'b0;
    cfg_write = 1'bx;
    cfg_addr  = 'x;
    cfg_wdata = 'x;
    guard     = 0;
    while (cfg_ack && guard < 1000) begin
      if (cfg_rdata != value) begin
        fail("read data changed while the acknowledge was high");
      end
      cfg_cycles(1);
      guard++;
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    access(1'b0, address, 32'hDEAD_BEEF, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] read_value;
    read_register(address, read_value);
    if (read_value !== value) begin
      fail($sformatf("register %0d reads %h, expected %h", address, read_value, value));
    end
  endtask

  always @(posedge clk_cfg) begin
    if (rst_cfg_n && cfg_ack && !$past(cfg_ack) && !$past(cfg_req)) begin
      fail("acknowledge rose without a request");
    end
    if (cfg_ack && !rst_core_n) begin
      if (!$past(cfg_ack)) begin
        fail("acknowledge rose while clk_core is in reset");
      end
    end
  end

  // READ DATA RULE
  // cfg_rdata changes only at the clk_cfg edge at which cfg_ack rises.
  always @(posedge clk_cfg) begin
    if (rst_cfg_n && $past(rst_cfg_n) && cfg_rdata !== $past(cfg_rdata) && !(cfg_ack && !$past(cfg_ack))) begin
      fail($sformatf("read data changed from %h to %h without a rising acknowledge", $past(cfg_rdata), cfg_rdata));
    end
  end

  // REFUSAL MODEL
  logic [7:0] model_offset;
  logic [3:0] model_width;
  logic [3:0] model_accept;
  logic [3:0] model_pileup;
  logic       model_refused;
  logic       model_enable;

  function automatic logic rule(input int offset, input int width, input int accept);
    return width + 1 + accept <= offset && offset <= 255 - 6 * (width + 1) - MARGIN;
  endfunction

  task automatic model_reset();
    model_offset  = 8'd64;
    model_width   = 4'd7;
    model_accept  = 4'd4;
    model_pileup  = 4'd2;
    model_refused = 1'b0;
    model_enable  = 1'b0;
  endtask

  task automatic window_write(input logic [7:0] address, input logic [31:0] data);
    int offset;
    int width;
    int accept;
    offset = (address == 8'd2) ? int'(data[7:0]) : int'(model_offset);
    width  = (address == 8'd3) ? int'(data[3:0]) : int'(model_width);
    accept = (address == 8'd4) ? int'(data[3:0]) : int'(model_accept);
    write_register(address, data);
    if (model_enable || window_busy || trigger_busy || !rule(offset, width, accept)) begin
      model_refused = 1'b1;
    end else begin
      model_offset = 8'(offset);
      model_width  = 4'(width);
      model_accept = 4'(accept);
      if (address == 8'd5) begin
        model_pileup = data[3:0];
      end
    end
  endtask

  task automatic check_window_registers();
    expect_register(8'd2, {24'd0, model_offset});
    expect_register(8'd3, {28'd0, model_width});
    expect_register(8'd4, {28'd0, model_accept});
    expect_register(8'd5, {28'd0, model_pileup});
    expect_register(8'd7, {29'd0, restart_active, model_refused, window_busy || trigger_busy});
    if (cfg_offset != model_offset || cfg_width != model_width || cfg_accept != model_accept
        || cfg_pileup != model_pileup) begin
      fail("configuration outputs differ from the registers");
    end
  endtask

  task automatic check_counters_exact();
    traffic = 1'b0;
    cfg_cycles(2);
    for (int index = 8; index <= 12; index++) begin
      expect_register(8'(index), expected[index]);
    end
  endtask

  // Core cycles from the release of rst_core_n to the access being performed.
  int          release_time;
  int          perform_delay;
  logic [31:0] low_after;

  always @(posedge clk_core) begin
    if (dut.perform) begin
      perform_delay = release_time;
    end
    release_time++;
  end

  // CAPTURE MONITOR
  localparam realtime CORE_PERIOD = 2 * CORE_HALF;
  localparam realtime CFG_PERIOD  = 2 * CFG_HALF;

  logic    sweep_on;
  string   placement;
  int      captures;
  logic    active_before;
  realtime core_edge;

  function automatic string access_kind(input logic write, input logic [7:0] address);
    if (write) begin
      return $sformatf("write %0d", address);
    end
    return $sformatf("read %0d", address);
  endfunction

  task automatic sweep_error(input string message);
    errors++;
    $error("%s: %s", placement, message);
  endtask

  // The host holds cfg_write, cfg_addr and cfg_wdata from the request until the acknowledge or the abandon, so a
  // capture is compared with the pins themselves.
  always @(posedge clk_core) begin
    core_edge = $realtime;
    if (sweep_on && dut.access_active && !active_before) begin
      captures++;
      if (dut.access_write !== cfg_write || dut.access_address !== cfg_addr
          || dut.access_wdata !== cfg_wdata[15:0]) begin
        sweep_error($sformatf("core captured write %b address %0d data %h, host drove write %b address %0d data %h",
                              dut.access_write, dut.access_address, dut.access_wdata, cfg_write, cfg_addr,
                              cfg_wdata[15:0]));
      end
    end
    if (sweep_on && !rst_cfg_n && cfg_ack) begin
      sweep_error("cfg_ack high in the clk_cfg reset");
    end
    active_before = dut.access_active;
  end

  // CLK_CFG RESET AROUND THE CAPTURE
  logic [31:0] sweep_value [1:7];
  int          sweep_arms;

  // The reset is placed CYCLE core cycles and PHASE after the core edge at which the request's first
  // synchronizer stage can first see it. That edge is the first one after the clk_cfg edge following the launch.
  task automatic reset_trial(input logic write, input logic [7:0] address, input logic [31:0] data,
                             input int cycle, input realtime phase, output int taken);
    logic [31:0] ignored;
    logic [31:0] readback;
    logic [31:0] expected_value;
    realtime     first_stage;

    placement = $sformatf("%s, reset %0d cycles + %.1f ns from the first stage", access_kind(write, address),
                          cycle, phase);
    captures  = 0;
    fork
      access(write, address, data, ignored);
      begin
        repeat (2) @(posedge clk_cfg);
        first_stage = core_edge + CORE_PERIOD * $ceil(($realtime + CFG_PERIOD - core_edge) / CORE_PERIOD);
        #(first_stage + cycle * CORE_PERIOD + phase - $realtime);
        if (cycle >= 0 && !dut.access_request) begin
          sweep_error("request not launched by the first stage edge");
        end
        port_abandon = 1'b1;
        rst_cfg_n    = 1'b0;
        cfg_cycles(9);
        rst_cfg_n = 1'b1;
      end
    join
    port_abandon = 1'b0;
    taken        = captures;
    if (taken > 1) begin
      sweep_error($sformatf("%0d captures for one access", taken));
    end

    // Registers after the reset
    // A captured access is performed, because rst_cfg_n leaves the core running.
    for (int index = 1; index <= 7; index++) begin
      read_register(8'(index), readback);
      expected_value = (write && index == address && taken > 0) ? data : sweep_value[index];
      if (readback !== expected_value) begin
        sweep_error($sformatf("register %0d reads %h after the reset, old value %h, expected %h", index, readback,
                              sweep_value[index], expected_value));
      end
      sweep_value[index] = readback;
    end
    if (bcr_preset !== sweep_value[6][15:0] || cfg_offset !== sweep_value[2][7:0]
        || trigger_enable !== sweep_value[1][0]) begin
      sweep_error("configuration outputs differ from the registers");
    end
    if (arm_pulses != sweep_arms) begin
      sweep_error("arm pulse in the sweep");
    end
  endtask

  logic [31:0] value;

  // Writes at and beside the bounds W + ACCEPT <= OFFSET <= 255 - 6 W - MARGIN, from OFFSET 64, WIDTH 7, ACCEPT 4.
  localparam int UPPER_8  = 255 - 6 * 8 - MARGIN;
  localparam int UPPER_16 = 255 - 6 * 16 - MARGIN;

  logic [7:0] boundary_address [12] = '{8'd2, 8'd2, 8'd2, 8'd2, 8'd3, 8'd2, 8'd3, 8'd4, 8'd4, 8'd2, 8'd2, 8'd5};
  logic [31:0] boundary_data   [12] = '{32'd12, 32'd11, 32'(UPPER_8), 32'(UPPER_8 + 1), 32'd15, 32'(UPPER_16),
                                        32'd15, 32'd15, 32'd14, 32'd30, 32'd31, 32'd9};

  initial begin
    errors         = 0;
    arm_pulses     = 0;
    traffic        = 1'b0;
    port_abandon   = 1'b0;
    sweep_on       = 1'b0;
    cfg_req        = 1'b0;
    cfg_write      = 1'b0;
    cfg_addr       = '0;
    cfg_wdata      = '0;
    armed          = 1'b0;
    trigger_busy   = 1'b0;
    window_busy    = 1'b0;
    restart_active = 1'b0;
    crossing       = '0;
    count_trigger  = 1'b0;
    count_lost     = '0;
    count_event    = 1'b0;
    count_bcr      = 1'b0;
    count_dropped  = '0;
    rst_cfg_n      = 1'b0;
    rst_core_n     = 1'b0;
    model_reset();
    #850ns;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    cfg_cycles(2);

    // RESET VALUES AND MAP
    expect_register(8'd0, 32'h4C4E_5257);
    expect_register(8'd1, 32'd0);
    expect_register(8'd6, 32'd0);
    check_window_registers();
    for (int index = 8; index <= 12; index++) begin
      expect_register(8'(index), 32'd0);
    end
    expect_register(8'd14, 32'd0);
    expect_register(8'd48, 32'd0);
    expect_register(8'd255, 32'd0);
    write_register(8'd0, 32'h1234_5678);
    write_register(8'd14, 32'hFFFF_FFFF);
    write_register(8'd8, 32'hFFFF_FFFF);
    expect_register(8'd0, 32'h4C4E_5257);
    expect_register(8'd8, 32'd0);
    expect_register(8'd7, 32'd0);

    // CONTROL, PRESET AND STATUS INPUTS
    write_register(8'd6, 32'hFFFF_ABCD);
    expect_register(8'd6, 32'h0000_ABCD);
    if (bcr_preset != 16'hABCD) fail("bcr_preset output");
    write_register(8'd1, 32'd1);
    model_enable = 1'b1;
    if (!trigger_enable) fail("enable output low after CONTROL[0] = 1");
    armed = 1'b1;
    expect_register(8'd1, 32'd3);
    armed = 1'b0;
    write_register(8'd1, 32'd2);
    model_enable = 1'b0;
    if (trigger_enable) fail("enable output high after CONTROL[0] = 0");
    if (arm_pulses != 1) fail($sformatf("%0d arm pulses for one arm write", arm_pulses));
    write_register(8'd1, 32'd0);
    if (arm_pulses != 1) fail("arm pulse on a write of CONTROL[1] = 0");
    crossing = 16'h7777;
    traffic  = 1'b0;
    begin
      logic [31:0] crossing_read;
      read_register(8'd13, crossing_read);
      if (crossing_read[31:16] != 0) fail("CROSSING upper half");
    end
    restart_active = 1'b1;
    expect_register(8'd7, 32'd4);
    restart_active = 1'b0;

    // TILE COUNTERS
    for (int tile = 0; tile < 4; tile++) begin
      for (int select = 0; select < 8; select++) begin
        expect_register(8'(16 + 8 * tile + select), {16'd0, tile_counter(tile, 3'(select))});
      end
    end
    expect_register(8'd47, {16'd0, tile_counter(3, 3'd7)});
    expect_register(8'd16, {16'd0, tile_counter(0, 3'd0)});

    // REFUSAL RULE
    window_write(8'd2, 32'd255);
    check_window_registers();
    write_register(8'd7, 32'hFFFF_FFFD);
    check_window_registers();
    write_register(8'd7, 32'd2);
    model_refused = 1'b0;
    check_window_registers();
    // Each bound is written on both sides, one write at a time, with STATUS[1] cleared in between.
    write_register(8'd7, 32'd0);
    check_window_registers();
    foreach (boundary_address[step]) begin
      window_write(boundary_address[step], boundary_data[step]);
      check_window_registers();
      write_register(8'd7, 32'd2);
      model_refused = 1'b0;
    end
    for (int trial = 0; trial < 120; trial++) begin
      logic [7:0] address;
      address      = 8'($urandom_range(5, 2));
      window_busy  = $urandom_range(5) == 0;
      trigger_busy = $urandom_range(5) == 0;
      if ($urandom_range(6) == 0) begin
        model_enable = !model_enable;
        write_register(8'd1, {31'd0, model_enable});
      end
      window_write(address, (address == 8'd2) ? $urandom_range(255) : $urandom_range(15));
      if (trial % 10 == 0) begin
        check_window_registers();
        if ($urandom_range(1)) begin
          write_register(8'd7, 32'd2);
          model_refused = 1'b0;
        end
      end
    end
    window_busy  = 1'b0;
    trigger_busy = 1'b0;
    model_enable = 1'b0;
    write_register(8'd1, 32'd0);
    check_window_registers();

    // COUNTERS
    traffic = 1'b1;
    for (int trial = 0; trial < 30; trial++) begin
      logic [31:0] low;
      logic [31:0] high;
      int          index;
      index = $urandom_range(12, 8);
      low   = expected[index];
      read_register(8'(index), value);
      high  = expected[index];
      if (value < low || value > high) begin
        fail($sformatf("counter %0d reads %0d outside %0d..%0d", index, value, low, high));
      end
    end
    check_counters_exact();
    dut.dropped_count = 32'hFFFF_FF00;
    expected[12]      = 32'hFFFF_FF00;
    traffic = 1'b1;
    cfg_cycles(60);
    check_counters_exact();
    if (expected[12] > 32'h0001_0000) fail("LINK_DROPPED did not wrap in the test");

    // CORE RESET WITH AN ACCESS WAITING
    // The request arrives during the reset and is performed within three core cycles of the release.
    write_register(8'd6, 32'h0000_1111);
    rst_core_n = 1'b0;
    model_reset();
    fork
      write_register(8'd6, 32'h0000_2222);
      begin
        cfg_cycles(4);
        if (cfg_ack) fail("access completed during the core reset");
        @(posedge clk_core);
        #1ns;
        release_time  = 0;
        perform_delay = -1;
        rst_core_n    = 1'b1;
      end
    join
    if (perform_delay < 0 || perform_delay > 3) begin
      fail($sformatf("waiting access performed %0d core cycles after the release", perform_delay));
    end
    expect_register(8'd6, 32'h0000_2222);
    check_counters_exact();

    // CORE RESET AFTER THE ACCESS WAS PERFORMED
    // The read completes with the value read before the reset.
    write_register(8'd6, 32'h0000_3333);
    fork
      read_register(8'd6, value);
      begin
        wait (dut.access_ack);
        #2ns;
        rst_core_n = 1'b0;
        #80ns;
        rst_core_n = 1'b1;
      end
    join
    if (value != 32'h0000_3333) fail($sformatf("read across a core reset gave %h", value));
    model_reset();
    expect_register(8'd6, 32'h0000_0000);

    // CLK_CFG RESET IN AN ACCESS
    // The abandoned access never acknowledges, and the port works again afterwards.
    fork
      begin
        port_abandon = 1'b0;
        write_register(8'd6, 32'h0000_4444);
      end
      begin
        cfg_cycles(2);
        port_abandon = 1'b1;
        rst_cfg_n    = 1'b0;
        cfg_cycles(10);
        if (cfg_ack) fail("acknowledge high in a clk_cfg reset");
        rst_cfg_n = 1'b1;
      end
    join
    port_abandon = 1'b0;
    cfg_cycles(4);
    expect_register(8'd0, 32'h4C4E_5257);

    // A request held through a clk_cfg reset is performed again after it, so a counter read returns a value from
    // after the reset and not the one acknowledged before it.
    traffic = 1'b1;
    fork
      read_register(8'd8, value);
      begin
        wait (dut.access_ack);
        #2ns;
        rst_cfg_n = 1'b0;
        cfg_cycles(3);
        rst_cfg_n = 1'b1;
        low_after = expected[8];
      end
    join
    if (value < low_after) begin
      fail($sformatf("held request across a clk_cfg reset returned %0d, from before the reset (%0d)", value,
                     low_after));
    end
    traffic = 1'b0;
    write_register(8'd6, 32'h0000_5555);
    expect_register(8'd6, 32'h0000_5555);

    // CLK_CFG RESET AROUND THE CORE CAPTURE
    // Every placement must leave the core either no access or exactly the one driven, and the port must serve
    // the reads that follow the release.
    begin
      logic [7:0]  sweep_address [3] = '{8'd6, 8'd2, 8'd6};
      logic        sweep_write [3]   = '{1'b1, 1'b1, 1'b0};
      logic [31:0] first_data [3]    = '{32'h0000_C35A, 32'd90, 32'h0000_A7E1};
      logic [31:0] second_data [3]   = '{32'h0000_3CA5, 32'd165, 32'h0000_A7E1};
      realtime     phases [3]        = '{0.5ns, 3.9ns, 7.3ns};

      for (int index = 1; index <= 7; index++) begin
        read_register(8'(index), sweep_value[index]);
      end
      sweep_arms    = arm_pulses;
      active_before = dut.access_active;
      sweep_on      = 1'b1;
      foreach (sweep_address[kind]) begin
        int placed;
        int captured;
        placed   = 0;
        captured = 0;
        for (int cycle = -4; cycle <= 5; cycle++) begin
          foreach (phases[step]) begin
            logic [31:0] data;
            int          taken;
            data = (sweep_value[sweep_address[kind]] == first_data[kind]) ? second_data[kind] : first_data[kind];
            reset_trial(sweep_write[kind], sweep_address[kind], data, cycle, phases[step], taken);
            placed++;
            captured += taken;
          end
        end
        placement = access_kind(sweep_write[kind], sweep_address[kind]);
        $display("clk_cfg reset sweep, %s: core captured the access in %0d of %0d placements", placement, captured,
                 placed);
        if (captured == 0 || captured == placed) begin
          sweep_error("placements do not straddle the capture");
        end
      end
      sweep_on = 1'b0;
      write_register(8'd6, 32'h0000_6666);
      expect_register(8'd6, 32'h0000_6666);
    end

    if (errors == 0) begin
      $display("PASS rwb_regs_tb");
    end else begin
      $fatal(1, "FAIL rwb_regs_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
