// Event buffer of two 512x32 two-port SRAMs, written in clk_core and read in clk_link.
module rwb_event_buffer (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        scan_en,

  // MERGE, CLK_CORE
  input  logic        write_valid,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [9:0]  commit_pointer,  // end of the last committed event

  // ALLOCATION AND COUNTERS, CLK_CORE
  output logic [9:0]  link_pointer,    // first word the link has not consumed
  output logic [9:0]  words_free,      // 512 - (commit point - link_pointer)
  output logic [9:0]  dropped_words,   // words dropped this cycle, for LINK_DROPPED

  // LINK TRANSMITTER, CLK_LINK
  output logic        read_ready,
  input  logic        read_enable,
  output logic [63:0] read_data,       // two cycles after read_enable
  output logic        read_stop,
  input  logic        word_sent
);

  localparam int PTR_BITS = 10;        // 9 address bits and a wrap bit

  localparam logic [3:0] HOLD_LAST = 4'd3;   // committed pointer frozen 4 cycles before flush_m falls
  localparam logic [3:0] LOW_LAST  = 4'd11;  // flush_m low at least 12 cycles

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
  logic                flush_m;             // clk_core
  logic                flush_link;
  logic                request_s;           // clk_link
  logic                request_core;
  logic [PTR_BITS-1:0] committed_gray;      // clk_core
  logic [PTR_BITS-1:0] committed_gray_link;
  logic [PTR_BITS-1:0] sent_gray;           // clk_link
  logic [PTR_BITS-1:0] sent_gray_core;

  // Crossing synchronizers have no reset, so that a reset on either side never fakes a pointer or handshake level.
  rwb_sync #(.WIDTH(1)) u_flush_sync (
    .clk   (clk_link),
    .rst_n (1'b1),
    .d     (flush_m),
    .q     (flush_link)
  );

  rwb_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (request_s),
    .q     (request_core)
  );

  rwb_sync #(.WIDTH(PTR_BITS)) u_committed_sync (
    .clk   (clk_link),
    .rst_n (1'b1),
    .d     (committed_gray),
    .q     (committed_gray_link)
  );

  rwb_sync #(.WIDTH(PTR_BITS)) u_sent_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (sent_gray),
    .q     (sent_gray_core)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // CLK_CORE SIDE
  // ---------------------------------------------------------------------------------------------------------------

  // SRAM WRITE
  // Only the enable is reset, so an asynchronous reset can cut a write but never redirect it.
  logic        write_enable_q;
  logic [8:0]  write_address_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_valid;
    end
  end

  logic write_clk;

  rwb_clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (write_valid),
    .test_enable (scan_en),
    .reset_n     (rst_core_n),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (write_valid) begin
      write_address_q <= write_address;
      write_data_q    <= write_data;
    end
  end

  // RESET LEVEL
  // core_live drops at once with the asynchronous reset and stops the committed pointer before the handshake sees
  // core_reset, which is its registered copy and the only level the plain flops below depend on.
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
  logic                reset_pending;
  logic [PTR_BITS-1:0] commit_target;
  logic [PTR_BITS-1:0] committed_binary;
  logic [PTR_BITS-1:0] sent_view;
  logic [PTR_BITS-1:0] sent_core_binary;
  logic                take_pointer;
  logic                core_flush;

  // The merge's commit point is copied every cycle without a reset. It reads 0 from the first cycle of a core reset,
  // and the flush uses it only after the link side has stopped.
  always_ff @(posedge clk_core) begin
    commit_target    <= commit_pointer;
    sent_core_binary <= binary_of(sent_gray_core);
  end

  always_ff @(posedge clk_core) begin
    reset_pending <= core_reset || (reset_pending && master_state != M_FLUSH);
  end

  // The pointers are taken from the cycle after the request is first seen, when the sent pointer, which settled a
  // link cycle before the request rose, has passed its register here.
  assign take_pointer = (master_state == M_FLUSH) && request_seen;
  assign core_flush   = core_reset || reset_pending;

  // The reset level takes the master to M_FLUSH from any state, so that the flops are known within a cycle of it.
  // A reset that cuts M_HOLD or M_LOW keeps request_seen, because the slave may then wait in S_WAIT without a new
  // request and the flush must end on the one already seen.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      master_state <= M_FLUSH;
      flush_m      <= 1'b1;
      request_seen <= (master_state != M_RUN) && (request_seen || request_core);
    end else unique case (master_state)
      M_RUN: begin
        if (core_flush || request_core) begin
          master_state <= M_FLUSH;
          flush_m      <= 1'b1;
          request_seen <= 1'b0;
        end
      end
      M_FLUSH: begin
        request_seen <= request_seen || request_core;
        if (request_seen && !request_core && !core_reset) begin
          master_state <= M_HOLD;
          phase_count  <= '0;
        end
      end
      M_HOLD: begin
        phase_count <= phase_count + 4'd1;
        if (phase_count == HOLD_LAST) begin
          master_state <= M_LOW;
          flush_m      <= 1'b0;
          phase_count  <= '0;
        end
      end
      M_LOW: begin
        if (phase_count != LOW_LAST) begin
          phase_count <= phase_count + 4'd1;
        end else if (core_flush || request_core) begin
          master_state <= M_FLUSH;
          flush_m      <= 1'b1;
          request_seen <= 1'b0;
        end else if (sent_core_binary == committed_binary) begin
          master_state <= M_RUN;
        end
      end
      default: begin
        master_state <= M_FLUSH;
        flush_m      <= 1'b1;
        request_seen <= 1'b0;
      end
    endcase
  end

  // COMMITTED POINTER
  // It steps one word per cycle toward the commit point, so its Gray code changes one bit at a time. While the link
  // is flushed it follows the commit point, and it stays frozen from the hold until the link has loaded it.
  logic                step;
  logic [PTR_BITS-1:0] committed_binary_next;
  logic [PTR_BITS-1:0] committed_gray_next;
  logic [PTR_BITS-1:0] committed_step;

  assign step = (master_state == M_RUN) && core_live && (committed_binary != commit_target);

  always_comb begin
    committed_binary_next = committed_binary;
    committed_gray_next   = committed_gray;
    if (take_pointer) begin
      committed_binary_next = commit_target;
      committed_gray_next   = gray_of(commit_target);
    end else if (step) begin
      committed_binary_next = committed_binary + 1'b1;
      committed_gray_next   = gray_of(committed_binary_next);
    end
  end

  always_ff @(posedge clk_core) begin
    committed_binary <= committed_binary_next;
    committed_gray   <= committed_gray_next;
  end

  // The checks compare with !== so that the unknown state before the first reset passes them.
  assign committed_step = committed_gray_next ^ committed_gray;

  committed_pointer_step : assert property (@(posedge clk_core)
      master_state !== M_RUN || (committed_step & (committed_step - 1'b1)) == '0)
    else $error("committed pointer moved by more than one step");

  committed_behind_commit : assert property (@(posedge clk_core)
      master_state !== M_RUN || core_live !== 1'b1 || PTR_BITS'(commit_target - committed_binary) <= PTR_BITS'(512))
    else $error("committed pointer passed the commit point");

  // LINK POINTER AND DROPS
  // During a link flush the core counts every committed word as dropped and hands its space back at once. A core
  // reset clears the view to the commit point, 0, without a count.
  // The link loads its sent pointer only when it leaves the flush, so until then its pointer still counts from before
  // the flush, and from the old ring after a core reset. A new request can arrive before that leave. The view is
  // therefore held at the commit point of the last take, or at the cleared commit point, until the handshake is back
  // in M_RUN, so that a second take counts only the words committed since the first. Only the reset level itself
  // clears without a count, so an event committed in the cycle after the release is counted too.
  logic [PTR_BITS-1:0] sent_view_next;
  logic                count_drop;
  logic                view_held;

  assign count_drop = take_pointer && !core_reset;

  always_ff @(posedge clk_core) begin
    if (core_reset || take_pointer) begin
      view_held <= 1'b1;
    end else if (master_state == M_RUN) begin
      view_held <= 1'b0;
    end
  end

  always_comb begin
    sent_view_next = sent_view;
    unique case (master_state)
      M_RUN: begin
        sent_view_next = sent_core_binary;
      end
      M_FLUSH: begin
        if (take_pointer || core_reset) begin
          sent_view_next = commit_target;
        end else if (!view_held) begin
          sent_view_next = sent_core_binary;
        end
      end
      default: begin
        sent_view_next = sent_view;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    sent_view <= sent_view_next;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dropped_words <= '0;
      words_free    <= '0;
    end else begin
      dropped_words <= count_drop ? PTR_BITS'(commit_target - sent_view) : '0;
      words_free    <= PTR_BITS'(512) - PTR_BITS'(commit_target - sent_view);
    end
  end

  assign link_pointer = sent_view;

  // ---------------------------------------------------------------------------------------------------------------
  // CLK_LINK SIDE
  // ---------------------------------------------------------------------------------------------------------------

  // RESET LEVEL
  logic link_live;
  logic link_reset;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      link_live <= 1'b0;
    end else begin
      link_live <= 1'b1;
    end
  end

  always_ff @(posedge clk_link) begin
    link_reset <= !link_live;
  end

  // FLUSH HANDSHAKE, SLAVE
  slave_state_t slave_state;
  logic         slave_held;
  logic         slave_flush_seen;
  logic         leave;

  assign leave = (slave_state == S_WAIT) && !flush_link;

  // The request rises one cycle after the link stops, because the last word on the pins is counted at the edge
  // that stops it. The core then sees the final sent pointer before it sees the request.
  // The reset level takes the slave to S_REQUEST from any state. From S_RUN the request still rises a cycle later,
  // and from S_WAIT it rises at once.
  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      slave_state      <= S_REQUEST;
      request_s        <= slave_state != S_RUN;
      slave_held       <= (slave_state == S_REQUEST) && request_s;
      slave_flush_seen <= flush_link || ((slave_state == S_REQUEST) && slave_flush_seen);
    end else unique case (slave_state)
      S_RUN: begin
        if (link_reset || flush_link) begin
          slave_state      <= S_REQUEST;
          request_s        <= 1'b0;
          slave_held       <= 1'b0;
          slave_flush_seen <= flush_link;
        end
      end
      S_REQUEST: begin
        request_s        <= 1'b1;
        slave_held       <= request_s;
        slave_flush_seen <= slave_flush_seen || flush_link;
        if (slave_held && slave_flush_seen && !link_reset) begin
          slave_state <= S_WAIT;
          request_s   <= 1'b0;
        end
      end
      S_WAIT: begin
        if (leave) begin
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

  assign read_stop = (slave_state != S_RUN) || link_reset || flush_link;

  // READ AND SENT POINTERS
  // Both are loaded from the committed pointer when the link leaves the flush. The committed pointer has then been
  // frozen for four core cycles, longer than the two link cycles its copy here lags behind flush_m.
  logic [PTR_BITS-1:0] committed_link_binary;
  logic [PTR_BITS-1:0] read_pointer;
  logic [PTR_BITS-1:0] read_pointer_next;
  logic [PTR_BITS-1:0] sent_binary;
  logic [PTR_BITS-1:0] sent_binary_next;
  logic [PTR_BITS-1:0] sent_gray_next;
  logic [PTR_BITS-1:0] sent_step;
  logic                read_take;
  logic                send_count;

  assign read_take  = read_enable && !read_stop;
  assign send_count = word_sent;

  always_ff @(posedge clk_link) begin
    committed_link_binary <= binary_of(committed_gray_link);
  end

  always_comb begin
    read_pointer_next = read_pointer;
    sent_binary_next  = sent_binary;
    sent_gray_next    = sent_gray;
    if (leave) begin
      read_pointer_next = committed_link_binary;
      sent_binary_next  = committed_link_binary;
      sent_gray_next    = gray_of(committed_link_binary);
    end else begin
      if (read_take) begin
        read_pointer_next = read_pointer + 1'b1;
      end
      if (send_count) begin
        sent_binary_next = sent_binary + 1'b1;
        sent_gray_next   = gray_of(sent_binary_next);
      end
    end
  end

  always_ff @(posedge clk_link) begin
    read_pointer <= read_pointer_next;
    sent_binary  <= sent_binary_next;
    sent_gray    <= sent_gray_next;
    read_ready   <= !read_stop && (committed_link_binary != read_pointer_next);
  end

  assign sent_step = sent_gray_next ^ sent_gray;

  sent_pointer_step : assert property (@(posedge clk_link)
      slave_state !== S_RUN || (sent_step & (sent_step - 1'b1)) == '0)
    else $error("link sent pointer moved by more than one step");

  // ---------------------------------------------------------------------------------------------------------------
  // SRAMS
  // ---------------------------------------------------------------------------------------------------------------

  logic [31:0] read_low;
  logic [31:0] read_high;

  rwb_sram_2p512x32 u_sram_low (
    .a_clk    (clk_core),
    .a_enable (write_enable_q),
    .a_addr   (write_address_q),
    .a_wdata  (write_data_q[31:0]),
    .b_clk    (clk_link),
    .b_enable (read_take),
    .b_addr   (read_pointer[8:0]),
    .b_rdata  (read_low)
  );

  rwb_sram_2p512x32 u_sram_high (
    .a_clk    (clk_core),
    .a_enable (write_enable_q),
    .a_addr   (write_address_q),
    .a_wdata  (write_data_q[63:32]),
    .b_clk    (clk_link),
    .b_enable (read_take),
    .b_addr   (read_pointer[8:0]),
    .b_rdata  (read_high)
  );

  // Read data register beside the macros, with nothing between.
  always_ff @(posedge clk_link) begin
    read_data <= {read_high, read_low};
  end

endmodule
