// Crossing counter and trigger capture in clk_bx, with the entry FIFO into clk_core.
module rwb_trigger_rx (
  input  logic        clk_bx,
  input  logic        rst_bx_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // TRIGGER PINS, CLK_BX
  input  logic        trg_accept,
  input  logic        trg_bcr,

  // REGISTERS, CLK_CORE
  input  logic        trigger_enable,  // CONTROL[0]
  input  logic        arm_set,         // pulse: CONTROL[1] written with 1
  input  logic [15:0] bcr_preset,      // BCR_PRESET
  output logic        armed,           // CONTROL[1] read value
  output logic        trigger_busy,    // enable change not yet seen back from clk_bx

  // ENTRIES, CLK_CORE
  output logic        entry_valid,
  output logic [15:0] entry_count,
  output logic        entry_accept,
  output logic        entry_bcr,
  output logic        entry_load,
  output logic        entry_enabled,
  output logic        entry_dropped    // a flush dropped entries before this one
);

  localparam int DEPTH       = 8;
  localparam int PTR_BITS    = 4;      // address and wrap bit
  localparam int ENTRY_BITS  = 20;
  localparam logic [3:0] HOLD_LAST = 4'd2;   // flush_m held 3 cycles after the pointer is taken
  localparam logic [3:0] LOW_LAST  = 4'd11;  // flush_m low 12 cycles, seen by the slowest clk_bx
  localparam logic [3:0] SETTLE_LAST = 4'd8;  // flush held 9 cycles past a reset that cut the low time

  typedef enum logic [1:0] {
    M_RUN,
    M_FLUSH,
    M_HOLD,
    M_LOW
  } master_state_t;

  typedef enum logic [1:0] {
    S_RUN,
    S_REQUEST,
    S_WAIT
  } slave_state_t;

  typedef enum logic [2:0] {
    ARM_IDLE,
    ARM_PREPARE,
    ARM_REQUEST,
    ARM_ENTRY,
    ARM_RETURN
  } arm_state_t;

  function automatic logic [PTR_BITS-1:0] gray_of(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] binary_of(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] value;
    value[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int bit_index = PTR_BITS - 2; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index+1] ^ gray[bit_index];
    end
    return value;
  endfunction

  // CROSSING SIGNALS
  logic                  enable_sent;     // clk_core
  logic                  enable_bx;
  logic                  arm_request;     // clk_core
  logic                  arm_bx;
  logic                  arm_done;        // clk_bx
  logic                  arm_done_core;
  logic [15:0]           preset_hold;     // clk_core, stable while armed
  logic                  flush_m;         // clk_core
  logic                  flush_bx;
  logic                  request_s;       // clk_bx
  logic                  request_core;
  logic [PTR_BITS-1:0]   write_gray;      // clk_bx
  logic [PTR_BITS-1:0]   write_gray_core;
  logic [PTR_BITS-1:0]   read_gray;       // clk_core
  logic [PTR_BITS-1:0]   read_gray_bx;
  logic [ENTRY_BITS-1:0] storage [DEPTH]; // written in clk_bx, read in clk_core

  // Crossing synchronizers have no reset, so that a reset on either side never fakes a pointer or handshake level.
  rwb_sync #(.WIDTH(1)) u_enable_sync (
    .clk   (clk_bx),
    .rst_n (1'b1),
    .d     (enable_sent),
    .q     (enable_bx)
  );

  rwb_sync #(.WIDTH(1)) u_arm_sync (
    .clk   (clk_bx),
    .rst_n (1'b1),
    .d     (arm_request),
    .q     (arm_bx)
  );

  rwb_sync #(.WIDTH(1)) u_arm_done_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (arm_done),
    .q     (arm_done_core)
  );

  rwb_sync #(.WIDTH(1)) u_flush_sync (
    .clk   (clk_bx),
    .rst_n (1'b1),
    .d     (flush_m),
    .q     (flush_bx)
  );

  rwb_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (request_s),
    .q     (request_core)
  );

  rwb_sync #(.WIDTH(PTR_BITS)) u_write_pointer_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  rwb_sync #(.WIDTH(PTR_BITS)) u_read_pointer_sync (
    .clk   (clk_bx),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_bx)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // CLK_BX SIDE
  // ---------------------------------------------------------------------------------------------------------------

  // The clk_bx logic resets synchronously from a registered copy of the reset, so that nothing written into the FIFO
  // changes in the middle of a cycle when rst_bx_n asserts.
  logic bx_reset;

  always_ff @(posedge clk_bx) begin
    bx_reset <= !rst_bx_n;
  end

  // FLUSH HANDSHAKE, SLAVE
  slave_state_t slave_state;
  logic         slave_held;               // request held for two cycles
  logic         slave_flush_seen;
  logic         write_run;

  always_ff @(posedge clk_bx) begin
    unique case (slave_state)
      S_RUN: begin
        if (bx_reset || flush_bx) begin
          slave_state      <= S_REQUEST;
          request_s        <= 1'b1;
          slave_held       <= 1'b0;
          slave_flush_seen <= flush_bx;
        end
      end
      S_REQUEST: begin
        request_s        <= 1'b1;
        slave_held       <= 1'b1;
        slave_flush_seen <= slave_flush_seen || flush_bx;
        if (slave_held && slave_flush_seen && !bx_reset) begin
          slave_state <= S_WAIT;
          request_s   <= 1'b0;
        end
      end
      // A reset here restarts the request at once rather than after flush_bx falls. From power-up, flush_bx can
      // stay high for good while the core waits for a request, and the pointer is only cleared in S_REQUEST.
      S_WAIT: begin
        if (bx_reset) begin
          slave_state      <= S_REQUEST;
          request_s        <= 1'b1;
          slave_held       <= 1'b0;
          slave_flush_seen <= flush_bx;
        end else if (!flush_bx) begin
          slave_state <= S_RUN;
        end
      end
      default: begin
        slave_state      <= S_REQUEST;
        request_s        <= 1'b1;
        slave_held       <= 1'b0;
        slave_flush_seen <= 1'b0;
      end
    endcase
  end

  assign write_run = (slave_state == S_RUN) && !bx_reset && !flush_bx;

  // TRIGGER CAPTURE
  logic        accept_pin;
  logic        bcr_pin;
  logic        enabled_bx;
  logic [15:0] crossing;
  logic        load_mark;
  logic        armed_bx;
  logic [15:0] preset_copy;
  logic        count_load;
  logic        write_enable;

  assign count_load = bcr_pin && armed_bx && !enabled_bx;

  // crossing is the count of the cycle whose pins accept_pin and bcr_pin hold, so each entry pairs the pins with
  // the count of the same cycle. It holds 0 for the first two cycles after the reset, which are the cycle that
  // ends with the release and the first one after it, both crossing 0.
  logic count_run;

  always_ff @(posedge clk_bx) begin
    if (bx_reset) begin
      accept_pin <= 1'b0;
      bcr_pin    <= 1'b0;
      enabled_bx <= 1'b0;
      crossing   <= '0;
      count_run  <= 1'b0;
      load_mark  <= 1'b1;
    end else begin
      accept_pin <= trg_accept;
      bcr_pin    <= trg_bcr;
      enabled_bx <= enable_bx;
      crossing   <= count_load ? preset_copy : crossing + {15'd0, count_run};
      count_run  <= 1'b1;
      load_mark  <= count_load || !write_enable;
    end
  end

  // ARM AND PRESET
  // The preset is copied when the arm arrives and used one cycle later at the earliest, well after it settled.
  always_ff @(posedge clk_bx) begin
    if (bx_reset || !arm_bx) begin
      armed_bx <= 1'b0;
      arm_done <= 1'b0;
    end else if (count_load) begin
      armed_bx <= 1'b0;
      arm_done <= 1'b1;
    end else if (!armed_bx && !arm_done) begin
      armed_bx <= 1'b1;
    end
  end

  always_ff @(posedge clk_bx) begin
    if (bx_reset) begin
      preset_copy <= '0;
    end else if (arm_bx && !armed_bx && !arm_done) begin
      preset_copy <= preset_hold;
    end
  end

  // FIFO WRITE
  logic [PTR_BITS-1:0] write_binary;
  logic                full;

  assign full         = write_gray == {~read_gray_bx[PTR_BITS-1:PTR_BITS-2], read_gray_bx[PTR_BITS-3:0]};
  assign write_enable = write_run && !full;

  // The writer clears its pointer only while it is in reset and the core is flushing, so the core never reads it
  // mid-change, and the core then takes the cleared value.
  logic [PTR_BITS-1:0] write_binary_next;
  logic [PTR_BITS-1:0] write_gray_next;
  logic [PTR_BITS-1:0] write_step;

  always_comb begin
    write_binary_next = write_binary;
    write_gray_next   = write_gray;
    if (slave_state == S_REQUEST && bx_reset && flush_bx) begin
      write_binary_next = '0;
      write_gray_next   = '0;
    end else if (write_enable) begin
      write_binary_next = write_binary + 1'b1;
      write_gray_next   = gray_of(write_binary_next);
    end
  end

  always_ff @(posedge clk_bx) begin
    write_binary <= write_binary_next;
    write_gray   <= write_gray_next;
  end

  // FIFO STORE
  logic storage_clk;

  rwb_clock_gate u_storage_gate (
    .clk         (clk_bx),
    .enable      (write_enable),
    .test_enable (scan_en),
    .reset_n     (rst_bx_n),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (write_enable) begin
      storage[write_binary[PTR_BITS-2:0]] <= {crossing, accept_pin && enabled_bx, bcr_pin, load_mark, enabled_bx};
    end
  end

  // The checks compare with !== so that the unknown state before the first reset passes them.
  assign write_step = write_gray_next ^ write_gray;

  write_pointer_step : assert property (@(posedge clk_bx) write_run !== 1'b1 || (write_step & (write_step - 1'b1)) == '0)
    else $error("trigger FIFO write pointer moved by more than one step");

  // ---------------------------------------------------------------------------------------------------------------
  // CLK_CORE SIDE
  // ---------------------------------------------------------------------------------------------------------------

  // core_live drops at once with the asynchronous reset and stops reads before the handshake sees core_reset, which
  // is its registered copy and the only level the plain flops below depend on.
  logic core_live;
  logic core_reset;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_live <= 1'b0;
    end else begin
      core_live <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    core_reset <= !core_live;
  end

  // FLUSH HANDSHAKE, MASTER
  master_state_t       master_state;
  logic [3:0]          phase_count;
  logic                request_seen;
  logic                low_cut;
  logic                reset_pending;
  logic                read_run;
  logic                take_pointer;
  logic [PTR_BITS-1:0] read_binary;

  assign take_pointer = (master_state == M_FLUSH) && (request_seen || request_core);

  always_ff @(posedge clk_core) begin
    reset_pending <= core_reset || (reset_pending && master_state != M_FLUSH);
  end

  // The reset level takes the master to M_FLUSH from any state, so that the flops are known within a cycle of it.
  // A reset that cuts M_HOLD or M_LOW keeps request_seen, because the slave may then wait in S_WAIT without a new
  // request and the flush must end on the one already seen.
  // A reset in M_LOW may also come after the slave saw flush_m fall and started writing. The flush then lasts 9
  // cycles past the reset, so at least 17 from its rise, while that slave stops and raises a new request within 16
  // (4 clk_bx and 3 core edges). The pointer is therefore never taken while the slave still writes an entry of the
  // reset, which the core would read after it.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      master_state <= M_FLUSH;
      flush_m      <= 1'b1;
      request_seen <= (master_state != M_RUN) && (request_seen || request_core);
      low_cut      <= (master_state == M_LOW) || (master_state == M_FLUSH && low_cut);
      phase_count  <= '0;
    end else unique case (master_state)
      M_RUN: begin
        if (core_reset || reset_pending || request_core) begin
          master_state <= M_FLUSH;
          flush_m      <= 1'b1;
          request_seen <= 1'b0;
          low_cut      <= 1'b0;
        end
      end
      M_FLUSH: begin
        flush_m      <= 1'b1;
        request_seen <= request_seen || request_core;
        if (phase_count < SETTLE_LAST) begin
          phase_count <= phase_count + 4'd1;
        end
        if (request_seen && !request_core && !core_reset && (!low_cut || phase_count >= SETTLE_LAST)) begin
          master_state <= M_HOLD;
          phase_count  <= '0;
          low_cut      <= 1'b0;
        end
      end
      M_HOLD: begin
        phase_count <= phase_count + 4'd1;
        if (phase_count >= HOLD_LAST) begin
          master_state <= M_LOW;
          flush_m      <= 1'b0;
          phase_count  <= '0;
        end
      end
      M_LOW: begin
        phase_count <= phase_count + 4'd1;
        if (phase_count >= LOW_LAST) begin
          if (core_reset || reset_pending || request_core) begin
            master_state <= M_FLUSH;
            flush_m      <= 1'b1;
            request_seen <= 1'b0;
            low_cut      <= 1'b0;
          end else begin
            master_state <= M_RUN;
          end
        end
      end
      default: begin
        master_state <= M_FLUSH;
        flush_m      <= 1'b1;
        request_seen <= 1'b0;
        low_cut      <= 1'b0;
      end
    endcase
  end

  // FIFO READ
  logic read;

  assign read_run = (master_state == M_RUN) && core_live;
  assign read     = read_run && (read_gray != write_gray_core);

  logic [PTR_BITS-1:0] read_binary_next;
  logic [PTR_BITS-1:0] read_gray_next;
  logic [PTR_BITS-1:0] read_step;

  always_comb begin
    read_binary_next = read_binary;
    read_gray_next   = read_gray;
    if (take_pointer) begin
      read_binary_next = binary_of(write_gray_core);
      read_gray_next   = write_gray_core;
    end else if (read) begin
      read_binary_next = read_binary + 1'b1;
      read_gray_next   = gray_of(read_binary_next);
    end
  end

  always_ff @(posedge clk_core) begin
    read_binary <= read_binary_next;
    read_gray   <= read_gray_next;
  end

  assign read_step = read_gray_next ^ read_gray;

  read_pointer_step : assert property (@(posedge clk_core) read_run !== 1'b1 || (read_step & (read_step - 1'b1)) == '0)
    else $error("trigger FIFO read pointer moved by more than one step");

  // DROPPED ENTRIES
  // Entries still in the FIFO when the clk_bx side has stopped are dropped. Only a flush outside a core reset is
  // reported, since the core restarts after a core reset anyway.
  logic dropped_pending;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dropped_pending <= 1'b0;
    end else if (master_state == M_FLUSH && request_core && !request_seen && !core_reset && !reset_pending) begin
      dropped_pending <= dropped_pending || (read_gray != write_gray_core);
    end else if (read) begin
      dropped_pending <= 1'b0;
    end
  end

  // ENTRY OUTPUT
  logic [ENTRY_BITS-1:0] entry_word;

  assign entry_word = storage[read_binary[PTR_BITS-2:0]];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      entry_valid   <= 1'b0;
      entry_count   <= '0;
      entry_accept  <= 1'b0;
      entry_bcr     <= 1'b0;
      entry_load    <= 1'b0;
      entry_enabled <= 1'b0;
      entry_dropped <= 1'b0;
    end else begin
      entry_valid <= read;
      if (read) begin
        {entry_count, entry_accept, entry_bcr, entry_load, entry_enabled} <= entry_word;
        entry_dropped <= dropped_pending;
      end
    end
  end

  // ENABLE
  // A new enable is sent only once the entries show the previous one, so every change reaches clk_bx in order and
  // trigger_busy tells exactly when clk_bx has seen triggers off.
  logic enabled_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      enable_sent  <= 1'b0;
      enabled_seen <= 1'b0;
      trigger_busy <= 1'b0;
    end else begin
      if (enabled_seen == enable_sent) begin
        enable_sent <= trigger_enable;
      end
      if (read) begin
        enabled_seen <= entry_word[0];
      end
      trigger_busy <= enable_sent || enabled_seen;
    end
  end

  // ARM
  // The arm stays readable until the core has read the entry with the loaded count, and a new request waits for
  // the previous acknowledge to fall.
  arm_state_t arm_state;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      arm_state   <= ARM_IDLE;
      arm_request <= 1'b0;
      preset_hold <= '0;
    end else begin
      unique case (arm_state)
        ARM_IDLE: begin
          if (arm_set) begin
            arm_state   <= ARM_PREPARE;
            preset_hold <= bcr_preset;
          end
        end
        ARM_PREPARE: begin
          if (!arm_done_core) begin
            arm_state   <= ARM_REQUEST;
            arm_request <= 1'b1;
          end
        end
        ARM_REQUEST: begin
          if (arm_done_core) begin
            arm_state   <= ARM_ENTRY;
            arm_request <= 1'b0;
          end
        end
        ARM_ENTRY: begin
          if (read && entry_word[1]) begin
            arm_state <= ARM_RETURN;
          end
        end
        ARM_RETURN: begin
          if (!arm_done_core) begin
            arm_state <= ARM_IDLE;
          end
        end
        default: begin
          arm_state <= ARM_IDLE;
        end
      endcase
    end
  end

  assign armed = arm_state != ARM_IDLE;

endmodule
