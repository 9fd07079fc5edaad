// Register port front end in clk_cfg and the register file in clk_core.
module rwb_regs #(
  parameter int STAT_LATENCY = 4       // core cycles from stat_sel here to its stat_data here
) (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // REGISTER PORT, CLK_CFG
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,       // no register has a bit above 15
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // CONFIGURATION, CLK_CORE
  output logic        trigger_enable,  // CONTROL[0]
  output logic        arm_set,         // pulse on a write of CONTROL[1] = 1
  output logic [15:0] bcr_preset,
  output logic [7:0]  cfg_offset,
  output logic [3:0]  cfg_width,       // WIDTH register, window width - 1
  output logic [3:0]  cfg_accept,
  output logic [3:0]  cfg_pileup,

  // STATUS, CLK_CORE
  input  logic        armed,
  input  logic        trigger_busy,
  input  logic        window_busy,     // pending triggers or windows in flight
  input  logic        restart_active,
  input  logic [15:0] crossing,        // core crossing count t

  // COUNTER INCREMENTS, CLK_CORE
  input  logic        count_trigger,
  input  logic [3:0]  count_lost,      // triggers lost this cycle
  input  logic        count_event,
  input  logic        count_bcr,
  input  logic [9:0]  count_dropped,   // link words dropped this cycle

  // TILE COUNTERS, CLK_CORE
  output logic [2:0]  stat_sel,        // to all four tiles
  input  logic [63:0] stat_data        // tile T in [16T+15:16T]
);

  import rwb_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4C4E_5257;

  localparam logic [7:0] REG_ID            = 8'd0;
  localparam logic [7:0] REG_CONTROL       = 8'd1;
  localparam logic [7:0] REG_OFFSET        = 8'd2;
  localparam logic [7:0] REG_WIDTH         = 8'd3;
  localparam logic [7:0] REG_ACCEPT        = 8'd4;
  localparam logic [7:0] REG_PILEUP        = 8'd5;
  localparam logic [7:0] REG_BCR_PRESET    = 8'd6;
  localparam logic [7:0] REG_STATUS        = 8'd7;
  localparam logic [7:0] REG_TRIGGERS      = 8'd8;
  localparam logic [7:0] REG_TRIGGERS_LOST = 8'd9;
  localparam logic [7:0] REG_EVENTS        = 8'd10;
  localparam logic [7:0] REG_BCR_PULSES    = 8'd11;
  localparam logic [7:0] REG_LINK_DROPPED  = 8'd12;
  localparam logic [7:0] REG_CROSSING      = 8'd13;

  localparam logic [3:0] SAMPLE_COUNT = 4'(STAT_LATENCY);

  typedef enum logic [1:0] {
    P_IDLE,
    P_LAUNCH,
    P_WAIT,
    P_DONE
  } port_state_t;

  // CROSSING SIGNALS
  logic        access_request;         // clk_cfg
  logic        request_core;
  logic        access_ack;             // clk_core
  logic        ack_cfg;
  logic        write_pin;              // clk_cfg, held while the request is up
  logic [7:0]  address_pin;
  logic [15:0] wdata_pin;
  logic [31:0] read_hold;              // clk_core, held while the acknowledge is up

  // Neither synchronizer is reset, so an access waiting through a core reset is still seen, and a stale acknowledge
  // from before a clk_cfg reset still blocks the next request until it falls.
  rwb_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (access_request),
    .q     (request_core)
  );

  rwb_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk_cfg),
    .rst_n (1'b1),
    .d     (access_ack),
    .q     (ack_cfg)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // CLK_CFG FRONT END
  // ---------------------------------------------------------------------------------------------------------------

  port_state_t port_state;
  logic        request_pin;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= cfg_req;
    end
  end

  // The held fields have no reset and load only when an access is launched, because the core can still capture
  // them for two of its cycles after a clk_cfg reset has dropped the request. A reset then leaves the core the
  // access that the host asked for.
  logic launch;

  assign launch = (port_state == P_IDLE) && request_pin && !ack_cfg;

  always_ff @(posedge clk_cfg) begin
    if (launch) begin
      write_pin   <= cfg_write;
      address_pin <= cfg_addr;
      wdata_pin   <= cfg_wdata[15:0];
    end
  end

  // The request rises one cycle after the access is captured, so the held fields settle long before the core
  // samples them.
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      port_state     <= P_IDLE;
      access_request <= 1'b0;
      cfg_ack        <= 1'b0;
      cfg_rdata      <= '0;
    end else begin
      unique case (port_state)
        P_IDLE: begin
          if (launch) begin
            port_state <= P_LAUNCH;
          end
        end
        P_LAUNCH: begin
          port_state     <= P_WAIT;
          access_request <= 1'b1;
        end
        P_WAIT: begin
          if (ack_cfg) begin
            port_state     <= P_DONE;
            access_request <= 1'b0;
            cfg_ack        <= 1'b1;
            cfg_rdata      <= read_hold;
          end
        end
        P_DONE: begin
          if (!request_pin && !ack_cfg) begin
            port_state <= P_IDLE;
            cfg_ack    <= 1'b0;
          end
        end
        default: begin
          port_state <= P_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // CLK_CORE ACCESS
  // ---------------------------------------------------------------------------------------------------------------

  // Every access runs the same sequence: capture, perform (write or sample the register), wait for the tile
  // counters, then acknowledge. The acknowledge is a plain flop, so an access performed before a core reset still
  // completes with its read data, and one not yet performed waits until the reset ends.
  logic        access_active;
  logic [3:0]  access_count;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_wdata;
  logic        perform;
  logic        finish;

  assign perform = access_active && access_count == 4'd0;
  assign finish  = access_active && access_count == SAMPLE_COUNT;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_active  <= 1'b0;
      access_count   <= '0;
      access_write   <= 1'b0;
      access_address <= '0;
      access_wdata   <= '0;
    end else if (!access_active) begin
      if (request_core && !access_ack) begin
        access_active  <= 1'b1;
        access_count   <= '0;
        access_write   <= write_pin;
        access_address <= address_pin;
        access_wdata   <= wdata_pin;
      end
    end else begin
      access_count <= access_count + 4'd1;
      if (finish) begin
        access_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    access_ack <= request_core && (access_ack || finish);
  end

  assign stat_sel = access_address[2:0];

  // REGISTER FILE
  logic        control_enable;
  logic        refused;
  logic [7:0]  offset_value;
  logic [3:0]  width_value;
  logic [3:0]  accept_value;
  logic [3:0]  pileup_value;
  logic [15:0] preset_value;
  logic        busy;

  assign busy = window_busy || trigger_busy;

  // REFUSAL RULE
  // The rule is judged on the values the write would leave: W + ACCEPT <= OFFSET <= 255 - 6 W - MARGIN, W = WIDTH + 1.
  logic       window_write;
  logic [7:0] next_offset;
  logic [3:0] next_width;
  logic [3:0] next_accept;
  logic [9:0] lower_bound;
  logic [9:0] upper_sum;
  logic       rule_holds;

  assign window_write = access_address == REG_OFFSET || access_address == REG_WIDTH
                     || access_address == REG_ACCEPT || access_address == REG_PILEUP;
  assign next_offset  = access_address == REG_OFFSET ? access_wdata[7:0] : offset_value;
  assign next_width   = access_address == REG_WIDTH ? access_wdata[3:0] : width_value;
  assign next_accept  = access_address == REG_ACCEPT ? access_wdata[3:0] : accept_value;
  assign lower_bound  = 10'(next_width) + 10'd1 + 10'(next_accept);
  assign upper_sum    = 10'(next_offset) + 10'd6 * (10'(next_width) + 10'd1) + 10'(MARGIN);
  assign rule_holds   = lower_bound <= 10'(next_offset) && upper_sum <= 10'd255;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      control_enable <= 1'b0;
      arm_set        <= 1'b0;
      refused        <= 1'b0;
      offset_value   <= 8'd64;
      width_value    <= 4'd7;
      accept_value   <= 4'd4;
      pileup_value   <= 4'd2;
      preset_value   <= '0;
    end else begin
      arm_set <= perform && access_write && access_address == REG_CONTROL && access_wdata[1];
      if (perform && access_write) begin
        if (access_address == REG_CONTROL) begin
          control_enable <= access_wdata[0];
        end
        if (access_address == REG_BCR_PRESET) begin
          preset_value <= access_wdata[15:0];
        end
        if (access_address == REG_STATUS && access_wdata[1]) begin
          refused <= 1'b0;
        end
        if (window_write) begin
          if (control_enable || busy || !rule_holds) begin
            refused <= 1'b1;
          end else begin
            offset_value <= next_offset;
            width_value  <= next_width;
            accept_value <= next_accept;
            if (access_address == REG_PILEUP) begin
              pileup_value <= access_wdata[3:0];
            end
          end
        end
      end
    end
  end

  assign trigger_enable = control_enable;
  assign bcr_preset     = preset_value;
  assign cfg_offset     = offset_value;
  assign cfg_width      = width_value;
  assign cfg_accept     = accept_value;
  assign cfg_pileup     = pileup_value;

  // TOP COUNTERS
  // Increments are registered first, so a counter is read as it stood before an increment of the same cycle.
  logic        trigger_q;
  logic [3:0]  lost_q;
  logic        event_q;
  logic        bcr_q;
  logic [9:0]  dropped_q;
  logic [31:0] triggers_count;
  logic [31:0] lost_count;
  logic [31:0] events_count;
  logic [31:0] bcr_count;
  logic [31:0] dropped_count;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      trigger_q <= 1'b0;
      lost_q    <= '0;
      event_q   <= 1'b0;
      bcr_q     <= 1'b0;
      dropped_q <= '0;
    end else begin
      trigger_q <= count_trigger;
      lost_q    <= count_lost;
      event_q   <= count_event;
      bcr_q     <= count_bcr;
      dropped_q <= count_dropped;
    end
  end

  logic counter_enable;
  logic counter_clk;

  assign counter_enable = trigger_q || lost_q != '0 || event_q || bcr_q || dropped_q != '0;

  rwb_clock_gate u_counter_gate (
    .clk         (clk_core),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .reset_n     (rst_core_n),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      triggers_count <= '0;
      lost_count     <= '0;
      events_count   <= '0;
      bcr_count      <= '0;
      dropped_count  <= '0;
    end else begin
      if (trigger_q) begin
        triggers_count <= triggers_count + 32'd1;
      end
      if (lost_q != '0) begin
        lost_count <= lost_count + 32'(lost_q);
      end
      if (event_q) begin
        events_count <= events_count + 32'd1;
      end
      if (bcr_q) begin
        bcr_count <= bcr_count + 32'd1;
      end
      if (dropped_q != '0) begin
        dropped_count <= dropped_count + 32'(dropped_q);
      end
    end
  end

  // READ
  // Registers are sampled when the access is performed. A tile counter arrives STAT_LATENCY cycles after stat_sel.
  logic [31:0] register_value;
  logic [31:0] read_value;
  logic        tile_access;
  logic [1:0]  tile_index;
  logic [15:0] tile_value;

  always_comb begin
    unique case (access_address)
      REG_ID:            register_value = ID_VALUE;
      REG_CONTROL:       register_value = {30'd0, armed, control_enable};
      REG_OFFSET:        register_value = {24'd0, offset_value};
      REG_WIDTH:         register_value = {28'd0, width_value};
      REG_ACCEPT:        register_value = {28'd0, accept_value};
      REG_PILEUP:        register_value = {28'd0, pileup_value};
      REG_BCR_PRESET:    register_value = {16'd0, preset_value};
      REG_STATUS:        register_value = {29'd0, restart_active, refused, busy};
      REG_TRIGGERS:      register_value = triggers_count;
      REG_TRIGGERS_LOST: register_value = lost_count;
      REG_EVENTS:        register_value = events_count;
      REG_BCR_PULSES:    register_value = bcr_count;
      REG_LINK_DROPPED:  register_value = dropped_count;
      REG_CROSSING:      register_value = {16'd0, crossing};
      default:           register_value = '0;
    endcase
  end

  assign tile_access = access_address >= 8'd16 && access_address < 8'd48;
  assign tile_index  = 2'(access_address[5:3] - 3'd2);
  assign tile_value  = stat_data[16*tile_index +: 16];

  logic read_clk;

  rwb_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (perform || finish),
    .test_enable (scan_en),
    .reset_n     (rst_core_n),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_value <= '0;
    end else if (perform) begin
      read_value <= register_value;
    end
  end

  // read_hold is not reset, so that data of an access completed before a core reset survives it.
  always_ff @(posedge read_clk) begin
    if (finish) begin
      read_hold <= tile_access ? {16'd0, tile_value} : read_value;
    end
  end

endmodule
