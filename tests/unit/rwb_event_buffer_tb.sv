// Event buffer and link transmitter: events from a merge model checked word by word at the link, with resets.
module rwb_event_buffer_tb;

  localparam realtime CORE_HALF = 3.906ns;
  localparam realtime LINK_HALF = 6.25ns;

  logic        clk_core;
  logic        clk_link;
  logic        rst_core_n;
  logic        rst_link_n;
  logic        write_valid;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic [9:0]  commit_pointer;
  logic [9:0]  link_pointer;
  logic [9:0]  words_free;
  logic [9:0]  dropped_words;
  logic        read_ready;
  logic        read_enable;
  logic [63:0] read_data;
  logic        read_stop;
  logic        word_sent;
  logic        link_valid;
  logic        link_first;
  logic [63:0] link_data;

  rwb_event_buffer dut_buffer (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_link       (clk_link),
    .rst_link_n     (rst_link_n),
    .scan_en        (1'b0),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .commit_pointer (commit_pointer),
    .link_pointer   (link_pointer),
    .words_free     (words_free),
    .dropped_words  (dropped_words),
    .read_ready     (read_ready),
    .read_enable    (read_enable),
    .read_data      (read_data),
    .read_stop      (read_stop),
    .word_sent      (word_sent)
  );

  rwb_link_tx dut_link (
    .clk_link    (clk_link),
    .rst_link_n  (rst_link_n),
    .read_ready  (read_ready),
    .read_enable (read_enable),
    .read_data   (read_data),
    .read_stop   (read_stop),
    .word_sent   (word_sent),
    .link_valid  (link_valid),
    .link_first  (link_first),
    .link_data   (link_data)
  );

  initial begin
    clk_core = 1'b0;
    forever #CORE_HALF clk_core = ~clk_core;
  end

  initial begin
    clk_link = 1'b0;
    #1.7ns;
    forever #LINK_HALF clk_link = ~clk_link;
  end

  int errors;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // WORD FORMATS
  // Header: event number [63:48], epoch [47:36], data words [35:27]. Data word: epoch [63:56], event [55:40],
  // index [39:31], random bits below. The epoch counts core resets.
  function automatic logic [63:0] header_word(input int epoch, input int number, input int words);
    return {16'(number), 12'(epoch), 9'(words), 27'h5A5A5A5};
  endfunction

  logic [30:0] payload [int];

  function automatic int word_key(input int epoch, input int number, input int index);
    return (epoch * 65536 + number) * 512 + index;
  endfunction

  function automatic logic [63:0] data_word(input int epoch, input int number, input int index);
    return {8'(epoch), 16'(number), 9'(index), payload[word_key(epoch, number, index)]};
  endfunction

  // MERGE MODEL
  int          epoch;
  int          event_number;
  logic [9:0]  alloc_pointer;
  int          max_words;
  int          idle_percent;
  logic        merge_on;
  int          words_committed;
  int          committed_events [int];  // epoch * 65536 + number -> data words
  int          committed_by_epoch [int];  // words with headers

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #0.5ns;
  endtask

  // A core reset in the middle of an event abandons it, as the merge's own reset does, also one that came and went
  // while the model waited.
  task automatic write_word(input logic [9:0] address, input logic [63:0] data);
    write_valid   = 1'b1;
    write_address = address[8:0];
    write_data    = data;
    core_cycles(1);
    write_valid = 1'b0;
  endtask

  task automatic build_event();
    int         words;
    int         number;
    int         start_epoch;
    logic [9:0] base;
    start_epoch = epoch;
    words  = ($urandom_range(9) == 0) ? $urandom_range(256, 100) : $urandom_range(max_words);
    number = event_number;
    while (10'(alloc_pointer + 10'(words + 1) - link_pointer) > 10'd512) begin
      core_cycles(1);
      if (!rst_core_n || epoch != start_epoch) begin
        return;
      end
    end
    base = alloc_pointer;
    alloc_pointer = alloc_pointer + 10'(words + 1);
    for (int index = 0; index < words; index++) begin
      payload[word_key(epoch, number, index)] = 31'($urandom);
      while ($urandom_range(99) < idle_percent) begin
        core_cycles(1);
      end
      if (!rst_core_n || epoch != start_epoch) begin
        return;
      end
      write_word(base + 10'(index + 1), data_word(epoch, number, index));
    end
    if (!rst_core_n || epoch != start_epoch) begin
      return;
    end
    committed_events[epoch * 65536 + number] = words;
    committed_by_epoch[epoch] += words + 1;
    words_committed += words + 1;
    // The header write and the commit fall in one cycle, as the merge does it.
    write_valid    = 1'b1;
    write_address  = base[8:0];
    write_data     = header_word(epoch, number, words);
    commit_pointer = alloc_pointer;
    event_number   = (number + 1) % 65536;
    core_cycles(1);
    write_valid = 1'b0;
  endtask

  // A core reset clears the merge as well: new epoch, event numbers and pointers from 0.
  task automatic reset_core(input int length);
    rst_core_n     = 1'b0;
    write_valid    = 1'b0;
    commit_pointer = '0;
    alloc_pointer  = '0;
    event_number   = 0;
    epoch++;
    core_cycles(length);
    rst_core_n = 1'b1;
  endtask

  logic merge_busy;

  always begin
    if (merge_on && rst_core_n) begin
      merge_busy = 1'b1;
      build_event();
      merge_busy = 1'b0;
    end else begin
      core_cycles(1);
    end
  end

  // LINK CHECKER
  int          sent_words;
  int          dropped_total;
  int          headers;
  int          link_epoch;
  int          link_number;
  int          words_expected;
  int          word_index;
  logic        in_event;
  int          idle_with_data;
  int          busy_cycles;
  logic        measure;
  int          after_core_reset;
  logic        core_reset_seen;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      dropped_total += dropped_words;
    end
  end

  logic        outputs_settled;         // cleared for the first edges of a random start

  always @(posedge clk_link) begin
    if ($isunknown({link_valid, link_first}) && rst_link_n) begin
      fail("link control output unknown");
    end
    if (!rst_link_n && link_valid && outputs_settled) begin
      fail("link word while clk_link is in reset");
    end
    if (!rst_core_n) begin
      core_reset_seen = 1'b1;
    end
    if (core_reset_seen && link_valid) begin
      after_core_reset++;
    end
    if (measure) begin
      busy_cycles++;
      if (!link_valid) begin
        idle_with_data++;
      end
    end
    if (link_valid && outputs_settled) begin
      sent_words++;
      if (link_first) begin
        headers++;
        if (in_event) begin
          fail($sformatf("header after %0d of %0d words of event %0d", word_index, words_expected, link_number));
        end
        if (link_data[26:0] != 27'h5A5A5A5) begin
          fail($sformatf("header word %h is not a header", link_data));
        end
        if (!committed_events.exists(int'(link_data[47:36]) * 65536 + int'(link_data[63:48]))) begin
          fail($sformatf("header of event %0d epoch %0d never committed", link_data[63:48], link_data[47:36]));
        end else if (committed_events[int'(link_data[47:36]) * 65536 + int'(link_data[63:48])]
                     != int'(link_data[35:27])) begin
          fail("header word count differs from the event's");
        end
        if (int'(link_data[47:36]) == link_epoch && int'(link_data[63:48]) <= link_number && headers > 1) begin
          fail($sformatf("event %0d after event %0d", link_data[63:48], link_number));
        end
        link_epoch     = int'(link_data[47:36]);
        link_number    = int'(link_data[63:48]);
        words_expected = int'(link_data[35:27]);
        word_index     = 0;
        in_event       = words_expected != 0;
      end else begin
        if (!in_event) begin
          fail($sformatf("data word %h outside an event", link_data));
        end else if (link_data != data_word(link_epoch, link_number, word_index)) begin
          fail($sformatf("event %0d word %0d is %h, expected %h", link_number, word_index, link_data,
                         data_word(link_epoch, link_number, word_index)));
        end
        word_index++;
        in_event = word_index < words_expected;
      end
    end
  end

  task automatic link_cycles(input int count);
    repeat (count) @(posedge clk_link);
    #0.5ns;
  endtask

  // A link reset cuts the event in flight, and the next word must be a header.
  task automatic reset_link(input int length);
    rst_link_n = 1'b0;
    link_cycles(length);
    in_event   = 1'b0;
    rst_link_n = 1'b1;
  endtask

  task automatic drain();
    int guard;
    merge_on = 1'b0;
    guard = 0;
    while ((merge_busy || link_pointer != commit_pointer || dut_buffer.master_state != 0) && guard < 20000) begin
      core_cycles(1);
      guard++;
    end
    link_cycles(20);
    if (guard >= 20000) begin
      fail("buffer did not drain");
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // HANDSHAKE SWEEP
  // ---------------------------------------------------------------------------------------------------------------

  localparam realtime CORE_PERIOD  = 2 * CORE_HALF;
  localparam realtime CORE_MINIMUM = 8 * CORE_PERIOD;
  localparam realtime LINK_MINIMUM = 16 * LINK_HALF;

  // WORD ACCOUNTS
  // Words are counted by epoch: committed by the merge model, sent at the link by the epoch of their header, and
  // dropped as dropped_words reports them while the core runs. An epoch that no core reset cut must balance.
  logic        sweep_on;
  int          sent_by_epoch [int];
  int          dropped_by_epoch [int];
  logic        delivered [int];
  int          duplicated;

  function automatic int words_of(ref int counts [int], input int key);
    return counts.exists(key) ? counts[key] : 0;
  endfunction

  always @(posedge clk_core) begin
    if (sweep_on && rst_core_n && dropped_words != '0) begin
      dropped_by_epoch[epoch] += int'(dropped_words);
    end
  end

  always @(posedge clk_link) begin
    if (sweep_on && link_valid && outputs_settled) begin
      if (link_first) begin
        if (delivered.exists(int'(link_data[47:36]) * 65536 + int'(link_data[63:48]))) begin
          duplicated++;
          fail($sformatf("event %0d of epoch %0d sent twice", link_data[63:48], link_data[47:36]));
        end
        delivered[int'(link_data[47:36]) * 65536 + int'(link_data[63:48])] = 1'b1;
        sent_by_epoch[int'(link_data[47:36])] += 1;
      end else begin
        sent_by_epoch[link_epoch] += 1;
      end
    end
  end

  // LOW TIME
  int          low_cycles;
  int          shortest_low;
  int          cut_lows;

  always @(posedge clk_core) begin
    if (dut_buffer.flush_m === 1'b0 && dut_buffer.master_state == 3) begin
      low_cycles++;
    end else begin
      if (sweep_on && low_cycles > 0 && low_cycles < 12) begin
        cut_lows++;
        if (low_cycles < shortest_low) begin
          shortest_low = low_cycles;
        end
      end
      low_cycles = 0;
    end
  end

  int          slave_requests;

  always @(posedge dut_buffer.request_s) begin
    slave_requests++;
  end

  // RESET DRIVERS
  // Overlapping holds of one reset merge into one longer reset. A core reset clears the merge model as its own
  // reset does. The link must be done with the cut event 8 link cycles after the core reset asserts, after which
  // the next word must be a header.
  int          core_holds;
  int          link_holds;

  task automatic hold_core_reset(input realtime length);
    if (core_holds == 0) begin
      rst_core_n     = 1'b0;
      write_valid    = 1'b0;
      commit_pointer = '0;
      alloc_pointer  = '0;
      event_number   = 0;
      epoch++;
      fork
        begin
          #(16 * LINK_HALF);
          in_event    = 1'b0;
          link_epoch  = epoch;
          link_number = -1;
        end
      join_none
    end
    core_holds++;
    #length;
    core_holds--;
    if (core_holds == 0) begin
      rst_core_n = 1'b1;
    end
  endtask

  // A link reset that falls on a link edge would race the checker, so it moves 0.1 ns off the edge.
  task automatic hold_link_reset(input realtime length);
    real since_edge;
    since_edge = $realtime - 1.7 - LINK_HALF;
    since_edge = since_edge - 2 * LINK_HALF * $floor(since_edge / (2 * LINK_HALF));
    if (since_edge < 0.05 || since_edge > 2 * LINK_HALF - 0.05) begin
      #0.1ns;
    end
    link_holds++;
    rst_link_n = 1'b0;
    #length;
    link_holds--;
    if (link_holds == 0) begin
      in_event   = 1'b0;
      rst_link_n = 1'b1;
    end
  endtask

  // ONE CASE
  // initiator: 0 rst_core_n, 1 rst_link_n. reference: 0 the last hold cycle before flush_m falls, 1 request_s rises,
  // 2 request_s falls. The core reset asserts offset core cycles and phase after the reference.
  int          sweep_cases;
  int          merged_cases;
  int          second_requests;
  int          cut_epochs;

  task automatic sweep_case(input int initiator, input int reference, input int offset, input realtime phase,
                            input logic together);
    int      errors_then;
    int      requests_then;
    int      guard;
    int      epoch_before;
    logic    found;
    errors_then   = errors;
    requests_then = slave_requests;
    merge_on      = 1'b1;
    core_cycles($urandom_range(300, 40));
    #($urandom_range(7000, 0) * 1ps);

    fork
      if (initiator == 0) begin
        hold_core_reset(CORE_MINIMUM);
      end else begin
        hold_link_reset(LINK_MINIMUM);
      end
    join_none

    found = 1'b0;
    guard = 0;
    while (!found && guard < 2000) begin
      @(posedge clk_core);
      #0.1ns;
      guard++;
      unique case (reference)
        0: found = dut_buffer.master_state == 2 && dut_buffer.phase_count == dut_buffer.HOLD_LAST && rst_core_n;
        1: found = dut_buffer.request_s === 1'b1;
        default: found = dut_buffer.request_s === 1'b0 && dut_buffer.slave_state == 2 && rst_link_n;
      endcase
    end
    if (!found) begin
      fail("sweep reference never reached");
    end

    if (reference == 0) begin
      #((offset + 1) * CORE_PERIOD + phase - 0.1ns);
    end else begin
      #(offset * CORE_PERIOD + phase - 0.1ns);
    end
    if (!rst_core_n) begin
      merged_cases++;
    end
    epoch_before = epoch;
    fork
      hold_core_reset(CORE_MINIMUM);
      if (together) begin
        hold_link_reset(LINK_MINIMUM);
      end
    join_none
    #1ns;
    while (core_holds != 0 || link_holds != 0) begin
      core_cycles(1);
    end

    guard = 0;
    while (!(dut_buffer.master_state == 0 && dut_buffer.slave_state == 0) && guard < 4000) begin
      core_cycles(1);
      guard++;
    end
    if (guard >= 4000) begin
      fail($sformatf("handshake not complete 31 us after the resets (master %0d, slave %0d)",
                     dut_buffer.master_state, dut_buffer.slave_state));
    end

    core_cycles(400);
    drain();
    if (words_free != 10'd512) begin
      fail($sformatf("%0d words free after the drain", words_free));
    end
    if (words_of(committed_by_epoch, epoch) != words_of(sent_by_epoch, epoch) + words_of(dropped_by_epoch, epoch)) begin
      fail($sformatf("epoch %0d: %0d words committed, %0d sent and %0d dropped", epoch,
                     words_of(committed_by_epoch, epoch), words_of(sent_by_epoch, epoch),
                     words_of(dropped_by_epoch, epoch)));
    end
    for (int cut = epoch_before - 1; cut < epoch; cut++) begin
      if (words_of(sent_by_epoch, cut) + words_of(dropped_by_epoch, cut) > words_of(committed_by_epoch, cut)) begin
        fail($sformatf("cut epoch %0d: %0d words committed, %0d sent and %0d dropped", cut,
                       words_of(committed_by_epoch, cut), words_of(sent_by_epoch, cut),
                       words_of(dropped_by_epoch, cut)));
      end
      cut_epochs++;
    end
    sweep_cases++;
    if (slave_requests - requests_then > 1) begin
      second_requests++;
    end
    if (errors != errors_then) begin
      $display("  in case initiator %0d, reference %0d, offset %0d, phase %0.1f ns, together %0b, %0d requests",
               initiator, reference, offset, phase, together, slave_requests - requests_then);
    end
  endtask

  task automatic handshake_sweep();
    realtime phases [2] = '{1.0ns, 4.9ns};
    sweep_cases     = 0;
    merged_cases    = 0;
    second_requests = 0;
    cut_epochs      = 0;
    duplicated      = 0;
    shortest_low    = 1000;
    cut_lows        = 0;
    idle_percent    = 30;
    max_words       = 20;
    link_epoch      = epoch;
    link_number     = -1;
    in_event        = 1'b0;
    sweep_on        = 1'b1;
    for (int together = 0; together < 2; together++) begin
      for (int initiator = 0; initiator < 2; initiator++) begin
        for (int phase = 0; phase < 2; phase++) begin
          for (int offset = -1; offset <= 13; offset++) begin
            sweep_case(initiator, 0, offset, phases[phase], together[0]);
          end
          for (int reference = 1; reference < 3; reference++) begin
            for (int offset = 0; offset <= 5; offset++) begin
              sweep_case(initiator, reference, offset, phases[phase], together[0]);
            end
          end
        end
      end
    end
    sweep_on = 1'b0;
    $display("handshake sweep: %0d cases (%0d with the core still in reset), %0d cut low times, shortest %0d cycles",
             sweep_cases, merged_cases, cut_lows, shortest_low);
    $display("handshake sweep: %0d cases with a second request, %0d events sent twice, %0d cut epochs checked",
             second_requests, duplicated, cut_epochs);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // FLUSHES IN CLOSE SUCCESSION
  // ---------------------------------------------------------------------------------------------------------------

  // WORD QUEUE
  // Committed words are queued in ring order with their epoch and pointer, and each word at the link must be the
  // head of the queue. A take drops the words of older epochs without a count and the words before its commit point
  // with one, and dropped_words must show that count in the next cycle.
  typedef struct {
    int          epoch;
    logic [9:0]  pointer;
    logic [63:0] word;
  } queued_word_t;

  logic         close_on;
  queued_word_t word_queue [$];
  int           close_committed [int];   // words by epoch
  int           close_sent [int];
  int           close_dropped [int];
  int           close_errors;
  logic         count_due;
  int           count_expected;
  int           take_words;
  logic [9:0]   last_link_pointer;
  logic         commit_busy;
  string        close_case;
  logic         taken;                   // a take since the master was last in M_RUN
  logic         taking;
  logic         retaken;
  int           retaken_cases;

  task automatic close_error(input string message);
    errors++;
    close_errors++;
    $error("%s: %s", close_case, message);
  endtask

  always @(posedge clk_link) begin
    if (close_on && link_valid && outputs_settled) begin
      if (word_queue.size() == 0) begin
        close_error($sformatf("link word %h was never committed or was dropped", link_data));
      end else begin
        if (link_data != word_queue[0].word) begin
          close_error($sformatf("link word %h, expected %h of epoch %0d at pointer %0d", link_data,
                                word_queue[0].word, word_queue[0].epoch, word_queue[0].pointer));
        end
        close_sent[word_queue[0].epoch] += 1;
        void'(word_queue.pop_front());
      end
    end
  end

  // Signals are read before the edge updates them, so a take and its commit point are those the RTL acts on.
  always @(posedge clk_core) begin
    if (close_on) begin
      if (rst_core_n) begin
        if (dropped_words != (count_due ? 10'(count_expected) : 10'd0)) begin
          close_error($sformatf("%0d words dropped, expected %0d", dropped_words, count_due ? count_expected : 0));
        end
        close_dropped[epoch] += int'(dropped_words);
      end
      count_due = 1'b0;

      // SECOND TAKE BEFORE M_RUN
      if (dut_buffer.take_pointer === 1'b1 && !taking && taken) begin
        retaken = 1'b1;
      end
      taking = dut_buffer.take_pointer === 1'b1;
      taken  = (taken || taking) && dut_buffer.master_state != 0;

      if (dut_buffer.take_pointer === 1'b1) begin
        while (word_queue.size() != 0 && word_queue[0].epoch != epoch) begin
          void'(word_queue.pop_front());
        end
        take_words = 0;
        while (word_queue.size() != 0 && 10'(dut_buffer.commit_target - word_queue[0].pointer) != 10'd0
               && 10'(dut_buffer.commit_target - word_queue[0].pointer) <= 10'd512) begin
          void'(word_queue.pop_front());
          take_words++;
        end
        if (rst_core_n && dut_buffer.core_reset === 1'b0) begin
          count_due      = 1'b1;
          count_expected = take_words;
        end
      end

      // LINK POINTER
      // A core reset clears the pointer to 0, so the reference restarts from the pointer at the end of the reset.
      if (!rst_core_n || dut_buffer.core_reset !== 1'b0) begin
        last_link_pointer = link_pointer;
      end else begin
        if (10'(link_pointer - last_link_pointer) > 10'd512) begin
          close_error($sformatf("link pointer stepped back from %0d to %0d", last_link_pointer, link_pointer));
        end
        if (10'(commit_pointer - link_pointer) > 10'd512) begin
          close_error($sformatf("link pointer %0d is %0d words behind the commit point %0d", link_pointer,
                                10'(commit_pointer - link_pointer), commit_pointer));
        end
        if (words_free > 10'd512) begin
          close_error($sformatf("%0d words free", words_free));
        end
        last_link_pointer = link_pointer;
      end
    end
  end

  // EVENTS
  // The events are written back to back. A core reset abandons the event being written.
  task automatic commit_events(input int count, input int words);
    int           number;
    int           start_epoch;
    logic [9:0]   base;
    queued_word_t entry;
    start_epoch = epoch;
    commit_busy = 1'b1;
    for (int item = 0; item < count && epoch == start_epoch; item++) begin
      while (10'(alloc_pointer + 10'(words + 1) - link_pointer) > 10'd512 && epoch == start_epoch) begin
        core_cycles(1);
      end
      number        = event_number;
      base          = alloc_pointer;
      alloc_pointer = alloc_pointer + 10'(words + 1);
      for (int index = 0; index < words && epoch == start_epoch; index++) begin
        payload[word_key(epoch, number, index)] = 31'($urandom);
        write_word(base + 10'(index + 1), data_word(epoch, number, index));
      end
      if (epoch == start_epoch) begin
        committed_events[epoch * 65536 + number] = words;
        write_valid    = 1'b1;
        write_address  = base[8:0];
        write_data     = header_word(epoch, number, words);
        commit_pointer = alloc_pointer;
        entry.epoch    = epoch;
        entry.pointer  = base;
        entry.word     = write_data;
        word_queue.push_back(entry);
        for (int index = 0; index < words; index++) begin
          entry.pointer = base + 10'(index + 1);
          entry.word    = data_word(epoch, number, index);
          word_queue.push_back(entry);
        end
        close_committed[epoch] += words + 1;
        event_number = (number + 1) % 65536;
        core_cycles(1);
        write_valid = 1'b0;
      end
    end
    commit_busy = 1'b0;
  endtask

  task automatic wait_sent(input int base, input int count);
    while (words_of(close_sent, epoch) - base < count) begin
      @(posedge clk_link);
      #0.1ns;
    end
  endtask

  // A handshake that never completes is reported, then released by one more link reset so that the run goes on.
  task automatic settle();
    int guard;
    guard = 0;
    while ((commit_busy || link_pointer != commit_pointer || dut_buffer.master_state != 0
            || dut_buffer.slave_state != 0) && guard < 4000) begin
      core_cycles(1);
      guard++;
    end
    if (guard >= 4000) begin
      close_error($sformatf("handshake stuck 31 us after the resets (master %0d, slave %0d)",
                            dut_buffer.master_state, dut_buffer.slave_state));
      hold_link_reset(LINK_MINIMUM);
      settle();
    end
    link_cycles(20);
    if (word_queue.size() != 0 || words_free != 10'd512) begin
      close_error($sformatf("%0d words left in the queue, %0d words free after the drain", word_queue.size(),
                            words_free));
    end
  endtask

  task automatic end_case();
    if (retaken) begin
      retaken_cases++;
    end
    retaken = 1'b0;
  endtask

  task automatic check_balance(input int key, input int committed, input int sent, input int dropped);
    committed = words_of(close_committed, key) - committed;
    sent      = words_of(close_sent, key) - sent;
    dropped   = words_of(close_dropped, key) - dropped;
    if (dropped != committed - sent) begin
      close_error($sformatf("%0d words committed, %0d sent and %0d dropped, expected %0d dropped", committed,
                            sent, dropped, committed - sent));
    end
  endtask

  // TWO OR THREE LINK RESETS
  // The first cuts the first event after its sixth word, and each later one asserts delay link cycles after the
  // previous release, at the same phase to the link clock.
  int           link_pair_cases;

  task automatic link_pair(input int delay, input realtime phase, input int third_delay);
    int    key;
    int    committed;
    int    sent;
    int    dropped;
    close_case = (third_delay > 0) ? $sformatf("link resets %0d and %0d cycles apart at %0.1f ns", delay,
                                               third_delay, phase)
                                   : $sformatf("link resets %0d cycles apart at %0.1f ns", delay, phase);
    key       = epoch;
    committed = words_of(close_committed, key);
    sent      = words_of(close_sent, key);
    dropped   = words_of(close_dropped, key);
    fork
      commit_events(5, 64);
      begin
        wait_sent(sent, 6);
        #(phase - 0.1ns);
        hold_link_reset(LINK_MINIMUM);
        #(delay * 2 * LINK_HALF);
        hold_link_reset(LINK_MINIMUM);
        if (third_delay > 0) begin
          #(third_delay * 2 * LINK_HALF);
          hold_link_reset(LINK_MINIMUM);
        end
      end
    join
    settle();
    check_balance(key, committed, sent, dropped);
    link_pair_cases++;
    end_case();
  endtask

  // CORE RESET, THEN LINK RESET
  // The core reset cuts a backlog on the link. Only the words committed after its release may be counted, and
  // none are in the quiet cases.
  int           core_link_cases;

  task automatic core_then_link(input int delay, input realtime phase, input int sent_before, input logic busy);
    int    key;
    int    sent;
    close_case = $sformatf("link reset %0d cycles after a core reset at %0.1f ns", delay, phase);
    if (busy) begin
      close_case = {close_case, ", busy"};
    end
    sent = words_of(close_sent, epoch);
    commit_events(3, 64);
    wait_sent(sent, sent_before);
    #(phase - 0.1ns);
    hold_core_reset(CORE_MINIMUM);
    key = epoch;
    fork
      begin
        #(delay * 2 * LINK_HALF);
        hold_link_reset(LINK_MINIMUM);
      end
      if (busy) begin
        commit_events(3, 20);
      end
    join
    settle();
    check_balance(key, 0, 0, 0);

    // The buffer must carry traffic again, word for word.
    sent = words_of(close_sent, key);
    commit_events(2, 12);
    settle();
    if (words_of(close_sent, key) - sent != 26) begin
      close_error($sformatf("%0d of 26 words sent after the flushes", words_of(close_sent, key) - sent));
    end
    core_link_cases++;
    end_case();
  endtask

  // CORE RESET IN THE HOLD OR LOW TIME
  // A link reset cuts the traffic, and the core reset asserts offset core cycles after the master enters M_HOLD,
  // optionally followed by a link reset delay link cycles after the core's release.
  int           hold_cases;

  task automatic core_in_hold(input int offset, input realtime phase, input int delay);
    int    key;
    int    committed;
    int    sent;
    int    dropped;
    int    guard;
    close_case = $sformatf("core reset %0d cycles into the hold at %0.1f ns", offset, phase);
    if (delay > 0) begin
      close_case = {close_case, $sformatf(", link reset %0d cycles after", delay)};
    end
    key       = epoch;
    committed = words_of(close_committed, key);
    sent      = words_of(close_sent, key);
    dropped   = words_of(close_dropped, key);
    fork
      commit_events(4, 64);
      begin
        wait_sent(sent, 6);
        #(phase - 0.1ns);
        fork
          hold_link_reset(LINK_MINIMUM);
        join_none
        guard = 0;
        while (dut_buffer.master_state != 2 && guard < 4000) begin
          core_cycles(1);
          guard++;
        end
        if (guard >= 4000) begin
          close_error("master never reached M_HOLD after the link reset");
        end
        core_cycles(offset);
        #(phase - 0.5ns);
        hold_core_reset(CORE_MINIMUM);
        if (delay > 0) begin
          #(delay * 2 * LINK_HALF);
          hold_link_reset(LINK_MINIMUM);
        end
      end
    join
    while (link_holds != 0) begin
      core_cycles(1);
    end
    commit_events(2, 12);
    settle();
    if (words_of(close_sent, key) + words_of(close_dropped, key) - sent - dropped
        > words_of(close_committed, key) - committed) begin
      close_error($sformatf("cut epoch %0d with %0d words committed, %0d sent and %0d dropped", key,
                            words_of(close_committed, key) - committed, words_of(close_sent, key) - sent,
                            words_of(close_dropped, key) - dropped));
    end
    check_balance(epoch, 0, 0, 0);
    hold_cases++;
    end_case();
  endtask

  task automatic close_flushes();
    realtime phases [4] = '{0.6ns, 3.7ns, 6.8ns, 9.9ns};
    realtime core_phases [2] = '{1.0ns, 4.9ns};
    merge_on        = 1'b0;
    commit_busy     = 1'b0;
    close_errors    = 0;
    close_case      = "";
    count_due       = 1'b0;
    taken           = 1'b0;
    taking          = 1'b0;
    retaken         = 1'b0;
    retaken_cases   = 0;
    link_pair_cases = 0;
    core_link_cases = 0;
    hold_cases      = 0;
    link_epoch      = epoch;
    link_number     = event_number - 1;
    in_event        = 1'b0;
    word_queue.delete();
    last_link_pointer = link_pointer;
    close_on        = 1'b1;

    for (int phase = 0; phase < 4; phase++) begin
      for (int delay = 1; delay <= 12; delay++) begin
        link_pair(delay, phases[phase], 0);
      end
    end
    for (int delay = 2; delay <= 8; delay += 3) begin
      for (int third = 1; third <= 8; third++) begin
        link_pair(delay, phases[third % 4], third);
      end
    end

    for (int phase = 0; phase < 4; phase++) begin
      for (int delay = 1; delay <= 8; delay++) begin
        core_then_link(delay, phases[phase], 100 + 10 * phase, 1'b0);
        core_then_link(delay, phases[phase], 100 + 10 * phase, 1'b1);
      end
    end

    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = 0; offset < 20; offset++) begin
        core_in_hold(offset, core_phases[phase], 0);
        core_in_hold(offset, core_phases[phase], 3);
      end
    end

    close_on = 1'b0;
    $display("close flushes: %0d link reset cases, %0d core then link, %0d core reset in the hold, %0d errors",
             link_pair_cases, core_link_cases, hold_cases, close_errors);
    $display("close flushes: %0d cases with a second take before M_RUN", retaken_cases);
    if (close_errors == 0) begin
      $display("PASS rwb_event_buffer_tb close flushes");
    end
  endtask

  initial begin
    errors          = 0;
    sweep_on        = 1'b0;
    close_on        = 1'b0;
    core_holds      = 0;
    link_holds      = 0;
    low_cycles      = 0;
    slave_requests  = 0;
    epoch           = 0;
    event_number    = 0;
    alloc_pointer   = '0;
    commit_pointer  = '0;
    write_valid     = 1'b0;
    write_address   = '0;
    write_data      = '0;
    merge_on        = 1'b0;
    max_words       = 30;
    idle_percent    = 0;
    words_committed = 0;
    sent_words      = 0;
    dropped_total   = 0;
    headers         = 0;
    link_epoch      = -1;
    link_number     = -1;
    in_event        = 1'b0;
    measure         = 1'b0;
    core_reset_seen = 1'b0;
    merge_busy      = 1'b0;
    outputs_settled = 1'b1;
    rst_core_n      = 1'b0;
    rst_link_n      = 1'b0;

    // RANDOM START
    // Run with +verilator+rand+reset+2 and a seed, so that every flop starts random. Both resets are held 500 ns,
    // and after the release the buffer must be empty and carry traffic word for word.
    if ($test$plusargs("random_start")) begin
      fork
        begin
          #40us;
          $fatal(1, "FAIL rwb_event_buffer_tb random start: %0d of %0d words sent by 40 us", sent_words,
                 words_committed);
        end
      join_none

      // The first edges act on random state before the resets reach the flops, so the buffer's assertions and the
      // link checker are held off until both resets have been applied for a few cycles of each clock.
      outputs_settled = 1'b0;
      $assertoff(0, dut_buffer);
      #100ns;
      $asserton(0, dut_buffer);
      outputs_settled = 1'b1;
      #400ns;
      rst_core_n = 1'b1;
      rst_link_n = 1'b1;
      core_cycles(60);
      if (words_free != 10'd512 || link_pointer != 10'd0 || dut_buffer.master_state != 0) begin
        fail($sformatf("after a random start: %0d words free, link pointer %0d, master state %0d", words_free,
                       link_pointer, dut_buffer.master_state));
      end
      merge_on = 1'b1;
      core_cycles(2000);
      drain();
      if (words_free != 10'd512 || sent_words != words_committed || dropped_total != 0) begin
        fail($sformatf("random start: %0d words free, %0d sent and %0d dropped of %0d", words_free, sent_words,
                       dropped_total, words_committed));
      end
      $display("random start: %0d committed, %0d sent, %0d headers", words_committed, sent_words, headers);
      if (errors == 0) begin
        $display("PASS rwb_event_buffer_tb random start");
      end else begin
        $fatal(1, "FAIL rwb_event_buffer_tb random start: %0d errors", errors);
      end
      $finish;
    end

    // POWER-UP
    #150ns;
    rst_link_n = 1'b1;
    #20ns;
    rst_core_n = 1'b1;
    core_cycles(40);
    if (words_free != 10'd512 || link_pointer != 10'd0) begin
      fail($sformatf("after reset: %0d words free, link pointer %0d", words_free, link_pointer));
    end

    // SUSTAINED TRAFFIC
    // The merge writes faster than the link drains, so once the buffer holds a backlog the link sends every cycle.
    merge_on = 1'b1;
    core_cycles(2000);
    measure = 1'b1;
    link_cycles(3000);
    measure = 1'b0;
    if (idle_with_data != 0) begin
      fail($sformatf("%0d idle link cycles with the buffer full", idle_with_data));
    end
    drain();
    if (words_free != 10'd512 || sent_words != words_committed) begin
      fail($sformatf("drained: %0d words free, %0d sent of %0d", words_free, sent_words, words_committed));
    end

    // SPARSE TRAFFIC
    merge_on     = 1'b1;
    idle_percent = 60;
    max_words    = 8;
    core_cycles(3000);
    drain();

    // LINK RESETS IN TRAFFIC
    idle_percent = 10;
    max_words    = 40;
    merge_on     = 1'b1;
    for (int round = 0; round < 30; round++) begin
      link_cycles($urandom_range(300, 10));
      #($urandom_range(12000, 100) * 1ps);
      reset_link((round % 5 == 0) ? $urandom_range(400, 100) : $urandom_range(12, 8));
    end
    drain();
    if (sent_words + dropped_total != words_committed) begin
      fail($sformatf("words: %0d sent + %0d dropped != %0d committed", sent_words, dropped_total, words_committed));
    end
    $display("link resets: %0d committed, %0d sent, %0d dropped", words_committed, sent_words, dropped_total);

    // CORE RESETS IN TRAFFIC
    // Half the rounds run sparse traffic, so that the link has caught up with the commit point when the reset
    // asserts and any step past it would be sent.
    merge_on = 1'b1;
    for (int round = 0; round < 40; round++) begin
      idle_percent = (round < 20) ? 10 : 85;
      max_words    = (round < 20) ? 40 : 6;
      core_cycles($urandom_range(600, 20));
      #($urandom_range(7000, 100) * 1ps);
      core_reset_seen  = 1'b0;
      after_core_reset = 0;
      fork
        reset_core($urandom_range(20, 8));
        begin
          @(posedge clk_core);
          core_reset_seen = 1'b1;
        end
      join
      link_cycles(1);
      // The flush reaches the link at most 2 core and 3 link cycles after the pin (a synchronizer may resolve one
      // edge late), and the word already in the output register still goes out: 66 ns, so at most 6 link edges.
      if (after_core_reset > 6) begin
        fail($sformatf("%0d link words after the core reset asserted", after_core_reset));
      end
      link_epoch  = epoch;
      link_number = -1;
      in_event    = 1'b0;
      core_reset_seen = 1'b0;
    end

    // BOTH RESETS, OVERLAPPING
    idle_percent = 30;
    max_words    = 20;
    for (int round = 0; round < 20; round++) begin
      core_cycles($urandom_range(400, 20));
      fork
        reset_core($urandom_range(30, 8));
        begin
          #($urandom_range(200000, 0) * 1ps);
          reset_link($urandom_range(16, 8));
        end
      join
      link_epoch  = epoch;
      link_number = -1;
      in_event    = 1'b0;
    end
    drain();
    if (link_pointer != commit_pointer || words_free != 10'd512) begin
      fail("buffer not empty at the end");
    end

    // HANDSHAKE SWEEP
    handshake_sweep();
    drain();

    // FLUSHES IN CLOSE SUCCESSION
    close_flushes();
    drain();

    $display("%0d words sent, %0d headers", sent_words, headers);
    if (errors == 0) begin
      $display("PASS rwb_event_buffer_tb");
    end else begin
      $fatal(1, "FAIL rwb_event_buffer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
