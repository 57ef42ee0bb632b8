// Runs of the top-level testbench, included into module pme_tb

  localparam int BENCH_WINDOW_BASE = 12'h012;
  localparam int BENCH_HBM_BASE = 12'h040;
  localparam int BENCH_LP_BASE = 8'h05;

  // every line of both pages of every swap since the last reset, against the model
  task automatic check_swapped_pages();
    for (int index = 0; index < board.done_pod.size(); index++) begin
      void'(board.check_page(board.done_pod[index], board.done_s[index]));
      void'(board.check_page(board.done_pod[index], board.done_f[index]));
    end
  endtask

  task automatic check_clean_counters();
    register_check(REG_DROP_COUNT, 32'h0, 32'hffff_ffff, "DROP_COUNT");
    register_check(REG_OOW_COUNT, 32'(board.out_of_window_count), 32'hffff_ffff, "OOW_COUNT");
  endtask

  // a slow page of the pod that no earlier step has touched
  function automatic int fresh_slow_page(int pod, int hint);
    int page;
    page = hint;
    for (int step = 0; step < PAGES_PER_POD; step++) begin
      if (board.remap[pod][page] >= FAST_SLOTS && !reserved_page.exists(page_key(pod, page))) begin
        return page;
      end
      page = FAST_SLOTS + (page + 97 - FAST_SLOTS) % (PAGES_PER_POD - FAST_SLOTS);
    end
    return hint;
  endfunction

  // make pages hot with background traffic paused, then predict their promotions
  task automatic heat_pages(int pods[$], int pages[$], inout int skips[PODS], input bit hot_fast = 0);
    int saved_load;
    saved_load = background_load;
    background_load = 0;
    drain();
    foreach (pods[index]) begin
      board.tracker[pods[index]].clear();
    end

    // Two fast pages each accessed far more often than the slow page in the same
    // epoch: counted, they would win the group's nomination and be skipped.
    if (hot_fast) begin
      for (int access = 0; access < 3 * board.threshold; access++) begin
        foreach (pods[index]) begin
          page_push(pods[index], board.inverted[pods[index]][FAST_SLOTS - 2], $urandom_range(0, 4095), 1'b0);
          page_push(pods[index], board.inverted[pods[index]][FAST_SLOTS - 3], $urandom_range(0, 4095), 1'b1);
        end
      end
    end
    foreach (pods[index]) begin
      heat_page(pods[index], pages[index]);
    end
    drain();
    foreach (pods[index]) begin
      skips[pods[index]] += predict_promotions(pods[index]);
    end
    burst_done_cycle = cycle;
    background_load = saved_load;
  endtask

  // four lookups of every page with an entry in the given words of either table
  task automatic affected_lookups(int pod, int pair_words[$], int skip_location);
    int pages[int];
    int page;
    foreach (pair_words[index]) begin
      for (int field = 0; field < FIELDS; field++) begin
        int entry;
        entry = pair_words[index] + FAST_SLOTS * field;
        pages[entry] = 1;
        pages[board.inverted[pod][entry]] = 1;
      end
    end
    if (pages.first(page)) begin
      do begin
        if (board.remap[pod][page] != skip_location) begin
          int line;
          line = $urandom_range(1, LINES_PER_PAGE - 2);
          page_push(pod, page, 0, 1'b0);
          page_push(pod, page, LINES_PER_PAGE - 1, 1'b0);
          page_push(pod, page, line, 1'b1);
          page_push(pod, page, line, 1'b0);
        end
      end while (pages.next(page));
    end
  endtask

  // ------------------------------------------------------------------
  // Tracker epochs with an exact cut-off. The epoch timer is kept stopped
  // (EPOCH_CYCLES = 0) and started for one pulse with no lookup in flight, so
  // every slow lookup before it is presented to the tracker well before cycle T.

  localparam int NOMINATION_QUEUE = TRACKER_COUNTERS / TRACKER_GROUP;
  localparam int TRACKER_PULSE_CYCLES = 120;

  int queue_fill[PODS];
  int dropped_nominations[PODS];
  int epoch_plans[PODS][$];

  // The model's nominations of one pod at an epoch end. With the sequencer busy the
  // queue keeps them, up to 14, and drops the rest; a page that is fast, or will be by
  // the time the sequencer reaches it (queued, or the page being promoted), is skipped.
  function automatic void predict_exact(int pod, bit busy, inout int skips[PODS]);
    int nominations[$];
    if (!board.enable) begin
      board.tracker[pod].clear();
      return;
    end
    board.tracker[pod].epoch_end(board.threshold, nominations);
    if (!busy) begin
      queue_fill[pod] = 0;
    end
    foreach (nominations[index]) begin
      bit pending;
      int page;
      page = nominations[index];
      if (busy && queue_fill[pod] >= NOMINATION_QUEUE) begin
        dropped_nominations[pod]++;
        continue;
      end
      if (busy) begin
        queue_fill[pod]++;
      end
      pending = 0;
      foreach (board.expected_promotions[pod][other]) begin
        if (board.expected_promotions[pod][other] == page) begin
          pending = 1;
        end
      end
      if (board.pair[pod] != null && board.pair[pod].ls_known && board.pair[pod].s == page) begin
        pending = 1;
      end
      if (board.remap[pod][page] < FAST_SLOTS || pending) begin
        skips[pod]++;
      end else begin
        board.expected_promotions[pod].push_back(page);
      end
    end
  endfunction

  // one epoch end; busy: every pod's sequencer is in a swap and takes no nomination
  task automatic epoch_pulse(inout int skips[PODS], input bit busy);
    longint first_start;
    longint second_done;
    drain();
    wait_cycles(4);
    for (int pod = 0; pod < PODS; pod++) begin
      predict_exact(pod, busy, skips);
    end
    first_start = cycle;
    register_write(REG_EPOCH_CYCLES, TRACKER_PULSE_CYCLES);
    wait_cycles(TRACKER_PULSE_CYCLES + 8);
    register_write(REG_EPOCH_CYCLES, 32'h0);
    second_done = cycle;
    if (second_done >= first_start + 2 * TRACKER_PULSE_CYCLES) begin
      board.fail("epoch pulse: the timer was not stopped before a second pulse could come");
    end
    wait_cycles(24);
    if (busy) begin
      for (int pod = 0; pod < PODS; pod++) begin
        if (board.pair[pod] == null) begin
          board.fail($sformatf("pod %0d finished its swap before the epoch's nominations were queued", pod));
        end
      end
    end
  endtask

  // Slow pages that fill counters in order; none of them is swapped in these runs.
  function automatic int filler_page(int index);
    return 1300 + 7 * index;
  endfunction

  // The accesses of one pod in an epoch that starts with clear counters: fillers take
  // the counters below `target` in order, the page under test takes counter `target`
  // and a second page counter target + 1, fillers take the rest up to `fill_to`, and
  // with `fillers_twice` each filler is then accessed once more, in the same order.
  // Last, both pages are accessed up to their counts and `extra` new pages follow.
  function automatic void plan_epoch(int pod, int target, int page, int page_count, int second_page, int second_count,
                                     int fill_to, int extra, bit fillers_twice = 0);
    int filler;
    int first_left;
    int second_left;
    filler = 0;
    for (int counter = 0; counter < fill_to; counter++) begin
      if (counter == target) begin
        epoch_plans[pod].push_back(page);
      end else if (counter == target + 1 && second_page >= 0) begin
        epoch_plans[pod].push_back(second_page);
      end else begin
        epoch_plans[pod].push_back(filler_page(filler));
        filler++;
      end
    end
    if (fillers_twice) begin
      for (int index = 0; index < filler; index++) begin
        epoch_plans[pod].push_back(filler_page(index));
      end
    end
    first_left = page_count - 1;
    second_left = (second_page >= 0) ? second_count - 1 : 0;
    while (first_left > 0 || second_left > 0) begin
      if (first_left > 0) begin
        epoch_plans[pod].push_back(page);
        first_left--;
      end
      if (second_left > 0) begin
        epoch_plans[pod].push_back(second_page);
        second_left--;
      end
    end
    for (int index = 0; index < extra; index++) begin
      epoch_plans[pod].push_back(2500 + index);
    end
  endfunction

  // Sends the plans of all pods interleaved. The page being promoted is read in the
  // last chunk, which is closed only at the end of its swap, so it resolves slow.
  task automatic send_plans();
    int sent;
    bit left;
    sent = 0;
    do begin
      left = 0;
      for (int pod = 0; pod < PODS; pod++) begin
        if (epoch_plans[pod].size() > 0) begin
          int page;
          int line;
          page = epoch_plans[pod].pop_front();
          line = (board.pair[pod] != null && page == board.pair[pod].s) ? LINES_PER_PAGE - 64 + $urandom_range(0, 63) :
                 $urandom_range(0, LINES_PER_PAGE - 1);
          page_push(pod, page, line, (sent % 7) == 3);
          sent++;
          left = 1;
        end
      end
    end while (left);
    drain();
  endtask

  // Lookups of S, F and a page that shares a word with each, in every region of the
  // mid-swap rule. Pod 0 keeps the reference bit of its fast slot 0 clear.
  task automatic region_lookups(int pod);
    int committed;
    int s;
    int f;
    if (board.pair[pod] == null || !board.pair[pod].ls_known || !board.pair[pod].lf_known) begin
      return;
    end
    committed = board.pair[pod].committed;
    s = board.pair[pod].s;
    f = board.pair[pod].f;
    if (committed > 64) begin
      page_push(pod, f, committed / 2, 1'b0);
      page_push(pod, (f + FAST_SLOTS) % PAGES_PER_POD, committed / 3, 1'b1);
      page_push(pod, (s + FAST_SLOTS) % PAGES_PER_POD, committed / 2, 1'b0);
      if (pod != 0) begin
        page_push(pod, s, committed / 2, 1'b1);
        page_push(pod, s, committed - 1 - $urandom_range(0, 20), 1'b0);
      end
    end
    page_push(pod, s, LINES_PER_PAGE - 1 - $urandom_range(0, 30), 1'b1);
    if (pod != 0) begin
      page_push(pod, s, committed + $urandom_range(0, 40), 1'b0);
      page_push(pod, f, committed + $urandom_range(0, 40), 1'b1);
      page_push(pod, f, LINES_PER_PAGE - 1 - $urandom_range(0, 30), 1'b0);
    end
  endtask

  // Back-to-back lookups of one pod in both remap SRAMs while its table commit and
  // the page checks after it use them; a lookup let through then reads a wrong word.
  task automatic commit_flood(int pod, int count);
    for (int index = 0; index < count; index++) begin
      int page;
      do begin
        page = FAST_SLOTS * $urandom_range(0, FIELDS - 1) + 256 * (index % 2) + $urandom_range(0, 255);
      end while (pod == 0 && (board.remap[pod][page] == 0 || page == 0 || page == 2048));
      page_push(pod, page, $urandom_range(0, LINES_PER_PAGE - 1), (index % 5) == 2);
    end
  endtask

  // ------------------------------------------------------------------
  // Sustained traffic. The lookup rate and latency first; then all four pods
  // swapping at once, three of them on pairs whose table commits share a word,
  // share an SRAM, or use both SRAMs. While they swap, tracker epochs with every
  // counter taken, decrements, saturation, ties, pages accessed twice and
  // thresholds at 0, 1 and above the counts fill each pod's nomination queue with
  // exactly predicted nominations; lookups of both pages in every region of the
  // mid-swap rule, and back-to-back lookups while each table commit holds the
  // remap SRAMs. Then lookups of every page in the written words, a second victim
  // choice at a committed slot after a lap of the clock hand, and a third after
  // it, each in a swap alone at the longest swap-read latency, which gives the
  // copy rate. Last, one more victim choice in every pod, cut short by a core
  // reset.
  task automatic test_workload();
    int skips[PODS];
    int pods[$];
    int pages[$];
    int count;
    longint first;
    int swaps_before;
    int victims[PODS];
    int goals[PODS];

    for (int pod = 0; pod < PODS; pod++) begin
      skips[pod] = 0;
    end
    configure(BENCH_WINDOW_BASE, BENCH_HBM_BASE, BENCH_LP_BASE, 400, 8);
    set_all_ready();
    board.exact_promotions = 1;
    board.exact_victims = 1;
    swap_read_latency = SWAP_READ_LATENCY_MAX;

    // One request into an idle pipeline. The lookups here keep off fast slots
    // below 256, so that the first victims are fast slot 0.
    page_push(0, 300, 5, 1'b0, 1'b1);
    drain();
    wait_cycles(16);

    // Valid held high for 2,100 requests: runs to one page (one line among them),
    // runs to one pod, and requests spread over pods, pages and both tiers.
    for (int index = 0; index < 2100; index++) begin
      case ((index / 200) % 4)
        0: page_push(1, 700, $urandom_range(0, LINES_PER_PAGE - 1), (index % 4) == 0, 1'b1);
        1: page_push(2, $urandom_range(256, PAGES_PER_POD - 1), $urandom_range(0, LINES_PER_PAGE - 1), (index % 3) == 0,
                     1'b1);
        2: page_push(3, 4000 + (index % 2), 17, (index % 5) == 0, 1'b1);
        default: page_push($urandom_range(0, PODS - 1), $urandom_range(256, PAGES_PER_POD - 1),
                           $urandom_range(0, LINES_PER_PAGE - 1), (index % 3) == 0, 1'b1);
      endcase
    end
    handshake_cycles.delete();
    record_handshakes = 1;
    drain();
    record_handshakes = 0;
    if (handshake_cycles.size() < 2100) begin
      board.fail($sformatf("lookup rate: only %0d handshakes recorded", handshake_cycles.size()));
    end else begin
      first = handshake_cycles[0];
      count = 0;
      foreach (handshake_cycles[index]) begin
        if (handshake_cycles[index] < first + 2000) begin
          count++;
        end
      end
      $display("FIGURE lookup_per_kcycle %0d", (count * 1000) / 2000);
    end
    if (board.latency_samples == 0) begin
      board.fail("lookup latency: no uncontended request was measured");
    end else begin
      $display("FIGURE lookup_latency_cycles %0d", board.latency_max);
    end

    // Swaps with background traffic that keeps off the clock hand's path and off
    // slow pages, so that the tracker sees only the accesses below. The epoch timer
    // is stopped and pulsed once per tracker epoch.
    register_write(REG_EPOCH_CYCLES, 32'h0);
    wait_cycles(8);
    for (int pod = 0; pod < PODS; pod++) begin
      board.tracker[pod].clear();
      queue_fill[pod] = 0;
      dropped_nominations[pod] = 0;
    end
    register_write(REG_CTRL, 32'h1);
    background_fast_low = 256;
    background_write_percent = 30;
    background_slow_percent = 0;
    background_load = 40;

    // All four pods at once. The first victim of pod 0 is fast slot 0, so F = 0
    // in word 0 of SRAM 0, and S = 2048 shares word 0 with F in both tables (fields
    // 4 and 0). Pod 2: S = 612 is in word 100 of the same SRAM as F = 201. Pod 3:
    // S = 773 is in word 261, in the other SRAM. Two fast pages of each pod
    // are made far hotter than S in the same epoch; the tracker must ignore them.
    // Pods 1, 2 and 3 first set the reference bits of fast slots 0 to 99, 200 and
    // 150, so that their hands clear those and take slots 100, 201 and 151 (both F
    // still in SRAM 0).
    pods = {0, 1, 2, 3};
    pages = {2048, 2238, 612, 773};
    victims = '{0, 100, 201, 151};
    for (int pod = 1; pod < PODS; pod++) begin
      for (int slot = 0; slot < victims[pod]; slot++) begin
        page_push(pod, board.inverted[pod][slot], $urandom_range(0, LINES_PER_PAGE - 1), 1'b0);
      end
    end
    foreach (pods[index]) begin
      reserved_page[page_key(pods[index], pages[index])] = 1;
      for (int access = 0; access < 3 * board.threshold; access++) begin
        page_push(pods[index], board.inverted[pods[index]][FAST_SLOTS - 2], $urandom_range(0, 4095), 1'b0);
        page_push(pods[index], board.inverted[pods[index]][FAST_SLOTS - 3], $urandom_range(0, 4095), 1'b1);
      end
      for (int access = 0; access < board.threshold; access++) begin
        page_push(pods[index], pages[index], $urandom_range(0, LINES_PER_PAGE - 1), access % 3 == 1);
      end
    end
    epoch_pulse(skips, 1'b0);
    for (int pod = 0; pod < PODS; pod++) begin
      wait_pair_started(pod, 4000);
    end
    swaps_before = 0;

    // Tracker epochs while every sequencer is busy with its swap. In each, the page
    // being promoted is placed in a chosen counter by the order of first accesses and
    // is the only page at the threshold, so it is nominated and later skipped.
    // 1: every counter taken, the page at 256 in counter 5, 27, 22 or 28, then a new
    //    page with no counter free decrements every count (256 to 255 borrows
    //    through eight bits) and frees the fillers; threshold 255.
    begin
      int targets[PODS];
      int expected;
      targets = '{5, 27, 22, 28};
      for (int pod = 0; pod < PODS; pod++) begin
        plan_epoch(pod, targets[pod], pages[pod], 256, -1, 0, TRACKER_COUNTERS, 1);
      end
      send_plans();
      expected = board.tracker[0].count_of(pages[0]);
      for (int pod = 0; pod < PODS; pod++) begin
        if (board.tracker[pod].count_of(pages[pod]) != 255 || board.tracker[pod].index_of(pages[pod]) != targets[pod]) begin
          board.fail($sformatf("tracker model of pod %0d: page %0d in counter %0d with count %0d, planned 255 in counter %0d",
                               pod, pages[pod], board.tracker[pod].index_of(pages[pod]),
                               board.tracker[pod].count_of(pages[pod]), targets[pod]));
        end
      end
      register_write(REG_PROMOTE_THRESHOLD, 32'(expected));
      epoch_pulse(skips, 1'b1);
    end

    // 2: pod 1, its page and page 3001 in counters 35 and 36 both past 1,023
    //    accesses: both saturate, and the tie goes to the lower counter. Pods 3
    //    and 2 hold their page alone in counters 36 and 92 for 1,024 accesses,
    //    which must stop at 1,023 and not wrap.
    begin
      plan_epoch(1, 35, pages[1], 1030, 3001, 1040, 37, 0);
      plan_epoch(3, 36, pages[3], 1024, -1, 0, 37, 0);
      plan_epoch(2, 92, pages[2], 1024, -1, 0, 93, 0);
      send_plans();
      register_write(REG_PROMOTE_THRESHOLD, 32'd1023);
      epoch_pulse(skips, 1'b1);
    end

    // 3: every counter taken, the page and a second page with equal counts in
    //    counters 110/111, 104/105, 90/91 and 93/94, past group 7; threshold 3.
    begin
      int targets[PODS];
      targets = '{110, 104, 90, 93};
      for (int pod = 0; pod < PODS; pod++) begin
        plan_epoch(pod, targets[pod], pages[pod], 3, 3100 + pod, 3, TRACKER_COUNTERS, 0);
      end
      send_plans();
      register_write(REG_PROMOTE_THRESHOLD, 32'd3);
      epoch_pulse(skips, 1'b1);
    end

    // 4: the page in one more counter per pod, with free counters above it, so
    //    that its hits count in the group while the free pointer is elsewhere:
    //    counters 31, 63, 67 and 71, then 0, 81 (beside 1 in counter 80 and 2 in
    //    counter 82), and 31 in pods 2 and 3, whose pages have tag bit 3 clear;
    //    threshold 3. Pod 0 drops a nomination at the end of epoch 7, which hides
    //    a lost one, so its share here only fills its queue.
    for (int round = 0; round < 2; round++) begin
      int targets[PODS];
      targets = (round == 0) ? '{31, 63, 67, 71} : '{0, 81, 31, 31};
      for (int pod = 0; pod < PODS; pod++) begin
        if (targets[pod] == 81) begin
          plan_epoch(pod, targets[pod], pages[pod], 3, 3101, 2, targets[pod] + 2, 0);
        end else begin
          plan_epoch(pod, targets[pod], pages[pod], 3, -1, 0, targets[pod] + 1, 0);
        end
      end
      send_plans();
      register_write(REG_PROMOTE_THRESHOLD, 32'd3);
      epoch_pulse(skips, 1'b1);
    end

    // 5: group maxima taken through each comparison path; threshold 64.
    //    Pod 0: the page at 64 in counter 81 beside 1 in counter 80 and 2 in
    //    counter 82 (queue fill only). Pod 1: 64 in counter 54 beside 1 in
    //    counter 55. Pod 2: 64 in counter 20 beside 1 in counters 21 to 23.
    //    Pod 3: every counter taken and the page at 64 in counter 4, then a
    //    decrement borrows through six bits to 63, below the threshold, so pod 3
    //    nominates nothing.
    begin
      plan_epoch(0, 81, pages[0], 64, 3100, 2, 83, 0);
      plan_epoch(1, 54, pages[1], 64, -1, 0, 56, 0);
      plan_epoch(2, 20, pages[2], 64, -1, 0, 24, 0);
      plan_epoch(3, 4, pages[3], 64, -1, 0, TRACKER_COUNTERS, 1);
      send_plans();
      if (board.tracker[3].count_of(pages[3]) != 63) begin
        board.fail($sformatf("tracker model of pod 3: page %0d at count %0d, planned 63", pages[3],
                             board.tracker[3].count_of(pages[3])));
      end
      register_write(REG_PROMOTE_THRESHOLD, 32'd64);
      epoch_pulse(skips, 1'b1);
    end

    // 6: every counter taken by a page accessed twice, and the page at 3 in counter
    //    47, 13, 58 or 100; threshold 3. Nothing decrements, so a counter that
    //    misses a hit on its own page, or a free pointer that names no counter or
    //    two, leaves a page without a counter, and the decrement that follows takes
    //    the page below the threshold.
    begin
      int targets[PODS];
      targets = '{47, 13, 58, 100};
      for (int pod = 0; pod < PODS; pod++) begin
        plan_epoch(pod, targets[pod], pages[pod], 3, -1, 0, TRACKER_COUNTERS, 0, 1'b1);
      end
      send_plans();
      for (int pod = 0; pod < PODS; pod++) begin
        if (board.tracker[pod].count_of(pages[pod]) != 3 || board.tracker[pod].index_of(pages[pod]) != targets[pod] ||
            board.tracker[pod].count_of(filler_page(0)) != 2) begin
          board.fail($sformatf("tracker model of pod %0d: page %0d in counter %0d with count %0d, planned 3 in counter %0d with fillers at 2",
                               pod, pages[pod], board.tracker[pod].index_of(pages[pod]),
                               board.tracker[pod].count_of(pages[pod]), targets[pod]));
        end
      end
      register_write(REG_PROMOTE_THRESHOLD, 32'd3);
      epoch_pulse(skips, 1'b1);
    end

    // 7: threshold above every count, then 0 (taken as 1), then 1 in epochs with
    //    one or two accesses of the page, until pods 1 to 3 have 13 nominations
    //    queued (the 14th push since reset writes the last queue entry) and pod 0
    //    has 14 and drops one. A queue that never drops keeps every difference in
    //    the number of nominations visible in the skip count.
    goals = '{NOMINATION_QUEUE + 1, NOMINATION_QUEUE - 1, NOMINATION_QUEUE - 1, NOMINATION_QUEUE - 1};
    for (int epoch = 0; epoch < 20; epoch++) begin
      bit left;
      left = 0;
      for (int pod = 0; pod < PODS; pod++) begin
        if (epoch == 0 || queue_fill[pod] + dropped_nominations[pod] < goals[pod]) begin
          plan_epoch(pod, 0, pages[pod], (epoch == 0) ? 2 : 1, -1, 0, 1, 0);
          left = 1;
        end
      end
      if (!left) begin
        break;
      end
      send_plans();
      if (epoch < 3) begin
        register_write(REG_PROMOTE_THRESHOLD, (epoch == 0) ? 32'd3 : (epoch == 1) ? 32'd0 : 32'd1);
      end
      epoch_pulse(skips, 1'b1);
    end
    for (int pod = 0; pod < PODS; pod++) begin
      if (queue_fill[pod] + dropped_nominations[pod] != goals[pod] ||
          dropped_nominations[pod] != ((pod == 0) ? 1 : 0)) begin
        board.fail($sformatf("tracker plan: pod %0d queue holds %0d with %0d dropped, the plan needs %0d", pod,
                             queue_fill[pod], dropped_nominations[pod], goals[pod]));
      end
    end
    board.note($sformatf("tracker epochs done, lines committed per pod: %0d %0d %0d %0d",
                         (board.pair[0] == null) ? -1 : board.pair[0].committed,
                         (board.pair[1] == null) ? -1 : board.pair[1].committed,
                         (board.pair[2] == null) ? -1 : board.pair[2].committed,
                         (board.pair[3] == null) ? -1 : board.pair[3].committed));

    // Lookups of both pages of each pair and their word neighbours in every region
    // of the mid-swap rule, twice; then back-to-back lookups of each pod in both
    // remap SRAMs from just before its last line commits.
    for (int round = 0; round < 2; round++) begin
      for (int waited = 0; waited < 20000 && board.pair[3] != null && board.pair[3].committed < 2000 + 1000 * round;
           waited++) begin
        @(posedge clk);
      end
      for (int pod = 0; pod < PODS; pod++) begin
        region_lookups(pod);
      end
    end
    begin
      bit flooded[PODS];
      for (int pod = 0; pod < PODS; pod++) begin
        flooded[pod] = 0;
      end
      for (int waited = 0; waited < 200000 && board.total_swaps < swaps_before + 4; waited++) begin
        @(posedge clk);
        for (int pod = 0; pod < PODS; pod++) begin
          if (!flooded[pod] && board.pair[pod] != null && board.pair[pod].committed >= LINES_PER_PAGE - 12) begin
            background_load = 0;
            commit_flood(pod, 48);
            flooded[pod] = 1;
          end
        end
      end
    end
    if (board.total_swaps < swaps_before + 4) begin
      board.fail($sformatf("all-pod swaps: %0d of 4 completed", board.total_swaps - swaps_before));
    end
    background_load = 0;
    drain();
    wait_cycles(200);
    for (int index = 0; index < board.done_pod.size(); index++) begin
      if (board.done_f[index] != victims[board.done_pod[index]]) begin
        board.fail($sformatf("pod %0d swapped with page %0d, not page %0d, so its table-commit case was not run",
                             board.done_pod[index], board.done_f[index], victims[board.done_pod[index]]));
      end
    end

    // With tracking off, since these reads would make the demoted pages hot:
    // every page in the words that the three commits wrote, and lines of every
    // swapped page through the fabric. Fast slot 0 of pod 0 is left alone. An
    // epoch end with tracking off clears the counts of the lookups above.
    register_write(REG_CTRL, 32'h0);
    epoch_pulse(skips, 1'b0);
    for (int index = 0; index < board.done_pod.size(); index++) begin
      int pod;
      int words[$];
      pod = board.done_pod[index];
      if (pod != 1) begin
        words = {board.done_s[index] % FAST_SLOTS, board.done_f[index] % FAST_SLOTS,
                 board.remap[pod][board.done_s[index]] % FAST_SLOTS,
                 board.remap[pod][board.done_f[index]] % FAST_SLOTS};
        affected_lookups(pod, words, (pod == 0) ? 0 : -1);
      end
    end
    for (int index = 0; index < board.done_pod.size(); index++) begin
      int both[$];
      if (board.done_pod[index] != 0) begin
        both = {board.done_s[index], board.done_f[index]};
        read_back_pages(board.done_pod[index], both, 12);
      end
    end
    drain();

    // Pod 0 again, alone, at the longest swap-read latency. Reference bits on
    // fast slots 1 to 511 send the hand round to slot 0, so the victim page is
    // read from the inverted entry that the commit wrote (2048). S = 1124 is in
    // word 100 and F = 2048 in word 0 of both tables, so each table commit writes
    // two words of one SRAM, and remap[F] goes into field 4.
    register_write(REG_CTRL, 32'h1);
    for (int slot = 1; slot < FAST_SLOTS; slot++) begin
      page_push(0, board.inverted[0][slot], $urandom_range(0, LINES_PER_PAGE - 1), 1'b0);
    end
    drain();
    register_write(REG_PROMOTE_THRESHOLD, 32'd8);
    reserved_page[page_key(0, 1124)] = 1;
    for (int access = 0; access < 8; access++) begin
      page_push(0, 1124, $urandom_range(0, LINES_PER_PAGE - 1), access % 3 == 1);
    end
    epoch_pulse(skips, 1'b0);
    wait_swaps(swaps_before + 5, 40000);
    drain();
    if (board.done_f[board.done_f.size() - 1] != 2048) begin
      board.fail("the second swap of pod 0 did not take fast slot 0 again");
    end
    register_write(REG_CTRL, 32'h0);
    begin
      int words[$];
      words = {0, 1124 % FAST_SLOTS};
      affected_lookups(0, words, -1);
    end
    drain();

    // Pod 0 a third time, alone. The lap left the hand at fast slot 1 and cleared
    // every bit that it passed, all of them set. Lookups set the clear bits up to
    // the first clear slot of 432 to 447, so the hand stops there; a group whose
    // bits the hand failed to clear in the lap sends it further.
    begin
      int target;
      int page;
      int words[$];
      target = clear_slot(0, 432, 447);
      register_write(REG_CTRL, 32'h1);
      for (int slot = board.hand[0]; slot < target; slot++) begin
        if (!board.reference[0][slot]) begin
          page_push(0, board.inverted[0][slot], $urandom_range(0, LINES_PER_PAGE - 1), slot % 5 == 2);
        end
      end
      drain();
      if (target < 0 || board.predict_victim(0) != target) begin
        board.fail($sformatf("third swap of pod 0: the hand would stop at fast slot %0d, not %0d",
                             board.predict_victim(0), target));
      end
      page = fresh_slow_page(0, 1760);
      reserved_page[page_key(0, page)] = 1;
      for (int access = 0; access < 8; access++) begin
        page_push(0, page, $urandom_range(0, LINES_PER_PAGE - 1), access % 3 == 1);
      end
      epoch_pulse(skips, 1'b0);
      wait_swaps(swaps_before + 6, 40000);
      drain();
      register_write(REG_CTRL, 32'h0);
      words = {target, page % FAST_SLOTS};
      affected_lookups(0, words, -1);
      drain();
    end
    if (board.copy_full_count == 0) begin
      board.fail("copy rate: no swap ran alone at the longest swap-read latency");
    end else begin
      $display("FIGURE copy_bytes_per_kcycle %0d", board.copy_full_min);
    end

    // registers agree with what the tiers saw
    check_swapped_pages();
    wait_cycles(400);
    check_pod_stats(1'b1, skips);
    check_idle_status();
    check_clean_counters();

    victim_probe(skips);
  endtask

  // first slot from `low` to `high` whose reference bit the model holds clear, else -1
  function automatic int clear_slot(int pod, int low, int high);
    for (int slot = low; slot <= high; slot++) begin
      if (!board.reference[pod][slot]) begin
        return slot;
      end
    end
    return -1;
  endfunction

  // One more victim choice in every pod, from where each hand stands after the
  // swaps above: pod 0 round the top slots and through a group that its last
  // search cleared, to fast slot 258 past set slots 256 and 257; pod 1 to the
  // first clear slot of 180 to 191, past set slots 176 to 179; pods 2 and 3 over
  // the background's bits up to the top slots. Lookups set every clear bit before
  // each target, the victims are checked at their first swap read, and a core
  // reset then cuts the swaps short.
  task automatic victim_probe(inout int skips[PODS]);
    int targets[PODS];
    int lows[PODS];
    targets[0] = clear_slot(0, 258, 258);
    targets[1] = clear_slot(1, 180, 191);
    targets[2] = clear_slot(2, 496, 511);
    targets[3] = clear_slot(3, 480, 511);
    register_write(REG_CTRL, 32'h1);
    lows = '{258, 180, 496, 480};
    for (int pod = 0; pod < PODS; pod++) begin
      int last;
      last = (targets[pod] < 0) ? lows[pod] : targets[pod];
      for (int slot = board.hand[pod]; slot != last; slot = (slot + 1) % FAST_SLOTS) begin
        if (!board.reference[pod][slot]) begin
          page_push(pod, board.inverted[pod][slot], $urandom_range(0, LINES_PER_PAGE - 1), slot % 5 == 2);
        end
      end
    end
    drain();
    for (int pod = 0; pod < PODS; pod++) begin
      if (targets[pod] >= 0 && board.predict_victim(pod) != targets[pod]) begin
        board.fail($sformatf("victim probe: pod %0d would stop at fast slot %0d, not %0d", pod,
                             board.predict_victim(pod), targets[pod]));
      end
    end
    for (int pod = 0; pod < PODS; pod++) begin
      int page;
      page = fresh_slow_page(pod, 3333 + 41 * pod);
      reserved_page[page_key(pod, page)] = 1;
      for (int access = 0; access < board.threshold; access++) begin
        page_push(pod, page, $urandom_range(0, LINES_PER_PAGE - 1), access % 3 == 1);
      end
    end
    epoch_pulse(skips, 1'b0);
    for (int pod = 0; pod < PODS; pod++) begin
      wait_pair_started(pod, 4000);
      if (board.pair[pod] != null) begin
        board.note($sformatf("victim probe: pod %0d takes fast slot %0d", pod, board.pair[pod].lf));
      end
    end
    #(0.23);
    pulse_reset(1'b1, 1'b0, minimum_reset());
    wait_initialised();
  endtask

  // ------------------------------------------------------------------
  // Back-to-back reads and writes to the pages being swapped under random tier
  // back-pressure; request ports held low across a commit with lookups in flight.
  task automatic hammer_pair(int pod, bit hold_across_commit);
    int s;
    int f;
    bit held;
    held = 0;
    wait_pair_started(pod, 40000);
    if (board.pair[pod] == null) begin
      return;
    end
    s = board.pair[pod].s;
    f = board.pair[pod].f;

    board.note($sformatf("pod %0d swaps page %0d with page %0d, lookups of both follow the copy", pod, s, f));
    while (board.pair[pod] != null && board.pair[pod].s == s) begin
      int front;
      front = board.pair[pod].read_front();
      if (fabric_queue.size() < 3) begin
        int line;
        case ($urandom_range(0, 3))
          0: line = $urandom_range(0, front);
          1: line = front + $urandom_range(200, 1500);
          default: line = front + $urandom_range(0, 48) - 16;
        endcase
        if (line < 0) begin
          line = 0;
        end
        if (line >= LINES_PER_PAGE) begin
          line = LINES_PER_PAGE - 1;
        end
        page_push(pod, $urandom_range(0, 1) ? s : f, line, $urandom_range(0, 1));
      end
      if (hold_across_commit && !held && front >= LINES_PER_PAGE - 48) begin
        held = 1;
        req_hold[TIER_HBM] = 1;
        req_hold[TIER_LP] = 1;
        for (int index = 0; index < 48; index++) begin
          page_push(pod, (index % 2) ? s : f, (index % 3 == 0) ? $urandom_range(0, LINES_PER_PAGE - 1) :
                    LINES_PER_PAGE - 1 - $urandom_range(0, 40), index % 4 == 1);
        end
        // held until the last line has committed and the tables are rewritten
        for (int waited = 0; waited < 3000 && board.pair[pod] != null; waited++) begin
          @(posedge clk);
        end
        if (board.pair[pod] != null) begin
          board.fail("the swap does not complete while the request ports are held");
        end
        wait_cycles(60);
        req_hold[TIER_HBM] = 0;
        req_hold[TIER_LP] = 0;
      end
      @(posedge clk);
    end
    if (hold_across_commit && !held) begin
      board.fail("the request ports were never held across the commit");
    end

    if (board.last_to_old == 0 || board.last_to_new == 0) begin
      board.fail($sformatf("mid-swap lookups of pod %0d: %0d to the old and %0d to the new location, both are needed",
                           pod, board.last_to_old, board.last_to_new));
    end

    // both pages right after the swap
    for (int index = 0; index < 200; index++) begin
      page_push(pod, (index % 2) ? s : f, $urandom_range(0, LINES_PER_PAGE - 1), index % 3 == 0);
    end
    drain();
  endtask

  task automatic wait_quiet(int quiet_cycles, int limit);
    int quiet;
    quiet = 0;
    for (int waited = 0; waited < limit && quiet < quiet_cycles; waited++) begin
      @(posedge clk);
      quiet = board.any_pair_active() ? 0 : quiet + 1;
    end
    if (quiet < quiet_cycles) begin
      board.fail("swaps do not come to rest");
    end
  endtask

  task automatic test_midswap();
    int skips[PODS];
    int pods[$];
    int pages[$];
    for (int pod = 0; pod < PODS; pod++) begin
      skips[pod] = 0;
    end
    configure(BENCH_WINDOW_BASE, BENCH_HBM_BASE, BENCH_LP_BASE, 500, 8);
    board.exact_promotions = 1;
    board.exact_victims = 1;
    register_write(REG_CTRL, 32'h1);

    // pod 2, request ports held low across the commit
    set_random_ready(70, 80, 75);
    swap_read_latency = 60;
    pods = {2};
    pages = {fresh_slow_page(2, 3001)};
    heat_pages(pods, pages, skips);

    // a started swap runs to its end; with tracking off the hammered pages are not nominated again
    wait_pair_started(2, 40000);
    register_write(REG_CTRL, 32'h0);
    hammer_pair(2, 1'b1);

    set_all_ready();
    wait_quiet(300, 100000);
    drain();
    check_swapped_pages();
    wait_cycles(500);
    check_pod_stats(1'b1, skips);
    check_clean_counters();
  endtask

  // ------------------------------------------------------------------
  // Long stretches of back-pressure on each tier port during swaps; every swap
  // write is checked against the read of its line on the same tier.
  task automatic test_backpressure();
    int skips[PODS];
    int pods[$];
    int pages[$];
    bit done;
    for (int pod = 0; pod < PODS; pod++) begin
      skips[pod] = 0;
    end
    configure(BENCH_WINDOW_BASE, BENCH_HBM_BASE, BENCH_LP_BASE, 500, 8);
    board.exact_promotions = 1;
    board.exact_victims = 1;
    register_write(REG_CTRL, 32'h1);
    swap_read_latency = SWAP_READ_LATENCY_MAX;
    background_fast_low = 256;
    background_load = 30;

    for (int round = 0; round < 1; round++) begin
      int target;
      set_all_ready();
      pods = {3};
      pages = {fresh_slow_page(3, 3900)};
      heat_pages(pods, pages, skips);
      target = board.total_swaps + 1;
      done = 0;
      fork
        begin
          wait_swaps(target, 400000);
          done = 1;
        end
        begin
          int step;
          step = 0;
          while (!done && step < 7) begin
            set_random_ready(90, 90, 90);
            case (step % 7)
              0: swr_hold[TIER_LP] = 1;
              1: swr_hold[TIER_HBM] = 1;
              2: srd_hold[TIER_LP] = 1;
              3: srd_hold[TIER_HBM] = 1;
              4: begin
                swr_hold[TIER_LP] = 1;
                srd_hold[TIER_HBM] = 1;
              end
              5: begin
                req_hold[TIER_HBM] = 1;
                req_hold[TIER_LP] = 1;
              end
              default: set_random_ready(30, 30, 30);
            endcase
            for (int waited = 0; waited < 500 + 200 * (step % 3) && !done; waited++) begin
              @(posedge clk);
            end
            set_all_ready();
            for (int waited = 0; waited < 150 && !done; waited++) begin
              @(posedge clk);
            end
            step++;
          end
        end
      join
    end
    set_all_ready();
    background_load = 0;
    drain();
    check_swapped_pages();
    wait_cycles(1000);
    check_pod_stats(1'b1, skips);
    check_idle_status();
    check_clean_counters();
  endtask

  // ------------------------------------------------------------------
  // Core and APB resets alone and together, at the minimum length, in traffic,
  // mid-swap and in each cycle of an APB transfer across the clocks.
  task automatic reconfigure_after_reset(int epoch_cycles, int threshold);
    wait_initialised();
    register_write(REG_EPOCH_CYCLES, 32'(epoch_cycles));
    register_write(REG_PROMOTE_THRESHOLD, 32'(threshold));
    register_write(REG_CTRL, 32'h1);
    board.history_window = 2 * longint'(epoch_cycles) + 80000;
  endtask

  task automatic check_first_request_taken();
    drain(4000);
    if (first_accept_after_release < 0) begin
      board.fail("the request offered after the reset is never accepted");
    end
  endtask

  task automatic core_reset_in_transfer(int offset, bit with_apb);
    bit [31:0] value;
    bit error_flag;
    bit completed;
    fork
      apb_transfer(1'b0, REG_PROMOTE_THRESHOLD, '0, value, error_flag, completed);
      begin
        @(posedge pclk);
        wait_cycles(offset);
        #(0.005 + 0.157 * (offset % 8));
        pulse_reset(1'b1, with_apb, minimum_reset(), offset % PODS, 100 + offset);
      end
    join
    if (!with_apb) begin
      if (!completed) begin
        board.fail($sformatf("APB read cut by a core reset %0d cycles into it never completes", offset));
      end else if (!error_flag && value[9:0] != 6 && value[9:0] != RESET_THRESHOLD) begin
        board.fail($sformatf("APB read cut by a core reset %0d cycles into it returns %08h", offset, value));
      end
    end
    check_first_request_taken();
    wait_initialised();
    register_check(REG_PROMOTE_THRESHOLD, RESET_THRESHOLD, 32'h3ff, "PROMOTE_THRESHOLD after a core reset");
    if (offset % 4 == 0) begin
      register_write(REG_PROMOTE_THRESHOLD, 32'd6);
      register_check(REG_PROMOTE_THRESHOLD, 6, 32'h3ff, "PROMOTE_THRESHOLD written after a core reset");
    end
  endtask

  task automatic apb_reset_in_transfer(int offset);
    bit [31:0] value;
    bit error_flag;
    bit completed;
    fork
      apb_transfer(1'b1, REG_PROMOTE_THRESHOLD, 32'd5, value, error_flag, completed);
      begin
        repeat (offset) @(posedge pclk);
        #(1.7 + 0.9 * (offset % 4));
        pulse_reset(1'b0, 1'b1, minimum_reset());
      end
    join

    // the cut write either happened or not; the access right after the release works
    register_read(REG_PROMOTE_THRESHOLD, value);
    if (value[9:0] != 5 && value[9:0] != 6) begin
      board.fail($sformatf("PROMOTE_THRESHOLD reads %0d after an APB reset cut its write, expected 5 or 6",
                           value[9:0]));
    end
    register_write(REG_PROMOTE_THRESHOLD, 32'd6);
    register_check(REG_PROMOTE_THRESHOLD, 6, 32'h3ff, "PROMOTE_THRESHOLD after an APB reset");
  endtask

  task automatic test_resets();
    int skips[PODS];
    int pods[$];
    int pages[$];
    int swaps_before;
    bit [31:0] value;
    int beats;
    int highest;
    int lowest;
    for (int pod = 0; pod < PODS; pod++) begin
      skips[pod] = 0;
    end

    // the bases keep their reset values, so requests queued across a reset stay in the window
    wait_initialised();
    reconfigure_after_reset(400, 6);
    board.exact_promotions = 0;
    board.exact_victims = 0;
    swap_read_latency = SWAP_READ_LATENCY_MAX;
    background_fast_low = 0;
    background_load = 60;
    set_random_ready(90, 95, 95);

    // core reset alone in traffic; an APB access during the initialisation fails
    wait_cycles(300 + $urandom_range(0, 200));
    #(0.21);
    pulse_reset(1'b1, 1'b0, minimum_reset(), 0, 55);
    register_read(REG_STATUS, value, 1'b1);
    register_write(REG_CTRL, 32'h1, 1'b1);
    wait_initialised();
    register_check(REG_CTRL, 32'h0, 32'h1, "CTRL after a write during initialisation");
    register_check(REG_EPOCH_CYCLES, RESET_EPOCH_CYCLES, 32'hffff_ffff, "EPOCH_CYCLES after a core reset");
    reconfigure_after_reset(400, 6);

    // One swap in pod 1: an APB reset alone early in it, which the swap and the
    // traffic ride through, then a core reset alone, after which the read data
    // still in flight arrives and is dropped.
    background_load = 0;
    pods = {1};
    pages = {fresh_slow_page(1, 2900)};
    heat_pages(pods, pages, skips);
    background_load = 60;
    wait_pair_started(1, 40000);
    while (board.pair[1] != null && board.pair[1].read_front() < 500) begin
      @(posedge clk);
    end
    apb_reset_in_transfer(2);
    while (board.pair[1] != null && board.pair[1].read_front() < 1500) begin
      @(posedge clk);
    end
    if (board.pair[1] == null || board.pair[1].committed < 1000) begin
      board.fail("the swap did not carry on through the APB reset");
    end
    #(0.33);
    pulse_reset(1'b1, 1'b0, minimum_reset(), 2, 300);
    wait_cycles(SWAP_READ_LATENCY_MAX + 20);

    // Every beat from the seventh edge after the release, when the core logic runs
    // again, is counted; none from before the release. Beats in between may be.
    beats = beats_after_release;
    highest = beats;
    lowest = beats;
    for (int edge_index = 0; edge_index < 6; edge_index++) begin
      lowest -= beats_early[edge_index];
    end
    reconfigure_after_reset(400, 6);
    register_read(REG_DROP_COUNT, value);
    if (lowest <= 0) begin
      board.fail("no swap read data arrived after the core reset, so dropping is untested");
    end else if (int'(value) > highest || int'(value) < lowest) begin
      board.fail($sformatf("DROP_COUNT %0d after a core reset mid-swap, expected %0d to %0d (beats in the first edges after the release: %0d %0d %0d %0d %0d %0d)",
                           value, lowest, highest, beats_early[0], beats_early[1], beats_early[2], beats_early[3],
                           beats_early[4], beats_early[5]));
    end else begin
      board.note($sformatf("DROP_COUNT %0d, %0d beats arrived after the reset ended", value, beats));
    end

    // both resets together in traffic
    wait_cycles(300);
    #(0.41);
    pulse_reset(1'b1, 1'b1, minimum_reset(), 3, 77);
    check_first_request_taken();
    wait_initialised();

    // A run from a random start state differs from the others only up to the first
    // reset, so it stops here; the cycle-by-cycle resets below are deterministic.
    if ($test$plusargs("start_only")) begin
      background_load = 0;
      drain();
      wait_quiet(200, 100000);
      return;
    end

    // Core reset, then both, in each core cycle of an APB read crossing to the
    // core and back: every cycle while the request crosses, every sixth while the
    // acknowledge crosses on the slower clock. The bench keeps the register reset
    // values here, and the engine stays disabled.
    background_load = 0;
    drain();
    for (int offset = 0; offset < 48; offset += (offset < 12) ? 1 : 6) begin
      core_reset_in_transfer(offset, 1'b0);
    end
    for (int offset = 0; offset < 48; offset += 24) begin
      core_reset_in_transfer(offset, 1'b1);
    end

    // APB reset alone in each APB cycle of a write
    for (int offset = 0; offset < 8; offset++) begin
      apb_reset_in_transfer(offset);
    end

    background_load = 0;
    drain();
    wait_quiet(200, 100000);
  endtask

  // ------------------------------------------------------------------
  // Registers: reset values, read-back, errors during reset and initialisation,
  // read-only and unmapped offsets, bases refused while enabled or mid-swap.
  task automatic test_apb();
    bit [31:0] value;
    int skips[PODS];
    int pods[$];
    int pages[$];
    int waited;
    bit [11:0] unmapped[$];
    bit [11:0] read_only[$];
    for (int pod = 0; pod < PODS; pod++) begin
      skips[pod] = 0;
    end

    // during the initialisation after power-on
    register_write(REG_CTRL, 32'h1, 1'b1);
    register_read(REG_CTRL, value, 1'b1);
    wait_initialised();

    // reset values
    register_check(REG_CTRL, 32'h0, 32'h1, "CTRL reset value");
    register_check(REG_STATUS, 32'h1, 32'h1f1, "STATUS reset value");
    register_check(REG_WINDOW_BASE, RESET_WINDOW_BASE, 32'h7ff, "WINDOW_BASE reset value");
    register_check(REG_HBM_BASE, RESET_HBM_BASE, 32'h7ff, "HBM_BASE reset value");
    register_check(REG_LP_BASE, RESET_LP_BASE, 32'hff, "LP_BASE reset value");
    register_check(REG_EPOCH_CYCLES, RESET_EPOCH_CYCLES, 32'hffff_ffff, "EPOCH_CYCLES reset value");
    register_check(REG_PROMOTE_THRESHOLD, RESET_THRESHOLD, 32'h3ff, "PROMOTE_THRESHOLD reset value");
    register_check(REG_OOW_COUNT, 32'h0, 32'hffff_ffff, "OOW_COUNT reset value");
    register_check(REG_OOW_ADDR_HI, 32'h0, 32'h8000_0000, "OOW_ADDR_HI valid after reset");
    register_check(REG_DROP_COUNT, 32'h0, 32'hffff_ffff, "DROP_COUNT reset value");
    for (int pod = 0; pod < PODS; pod++) begin
      register_check(REG_POD_STATS + 12'(4 * pod), 32'h0, 32'hffff_ffff, "POD_STATS reset value");
    end

    // read-back of every writable bit
    register_write(REG_WINDOW_BASE, 32'h0000_07ff);
    register_check(REG_WINDOW_BASE, 32'h7ff, 32'h7ff, "WINDOW_BASE all ones");
    register_write(REG_HBM_BASE, 32'h0000_0555);
    register_check(REG_HBM_BASE, 32'h555, 32'h7ff, "HBM_BASE pattern");
    register_write(REG_LP_BASE, 32'h0000_00aa);
    register_check(REG_LP_BASE, 32'haa, 32'hff, "LP_BASE pattern");
    register_write(REG_EPOCH_CYCLES, 32'ha5a5_5a5a);
    register_check(REG_EPOCH_CYCLES, 32'ha5a5_5a5a, 32'hffff_ffff, "EPOCH_CYCLES pattern");
    register_write(REG_PROMOTE_THRESHOLD, 32'h0000_03ff);
    register_check(REG_PROMOTE_THRESHOLD, 32'h3ff, 32'h3ff, "PROMOTE_THRESHOLD all ones");

    // read-only and unmapped offsets
    read_only = {REG_STATUS, REG_OOW_COUNT, REG_OOW_ADDR_LO, REG_OOW_ADDR_HI, REG_DROP_COUNT, REG_POD_STATS,
                 REG_POD_STATS + 12'h00c};
    foreach (read_only[index]) begin
      register_write(read_only[index], 32'hffff_ffff, 1'b1);
    end
    register_check(REG_OOW_COUNT, 32'h0, 32'hffff_ffff, "OOW_COUNT after a refused write");
    register_check(REG_DROP_COUNT, 32'h0, 32'hffff_ffff, "DROP_COUNT after a refused write");
    register_check(REG_POD_STATS, 32'h0, 32'hffff_ffff, "POD_STATS after a refused write");
    unmapped = {12'h02c, 12'h040, 12'h044, 12'h100, 12'h800, 12'hffc};
    foreach (unmapped[index]) begin
      register_read(unmapped[index], value, 1'b1);
      register_write(unmapped[index], 32'h1234_5678, 1'b1);
    end
    register_check(REG_CTRL, 32'h0, 32'h1, "CTRL after writes to unmapped offsets");

    // accesses while the core is in reset fail and change nothing
    rst_n = 1'b0;
    register_read(REG_CTRL, value, 1'b1);
    register_write(REG_WINDOW_BASE, 32'h5, 1'b1);
    register_write(REG_CTRL, 32'h1, 1'b1);
    #(minimum_reset());
    rst_n = 1'b1;
    register_read(REG_STATUS, value, 1'b1);
    wait_initialised();
    register_check(REG_WINDOW_BASE, RESET_WINDOW_BASE, 32'h7ff, "WINDOW_BASE after a write during reset");
    register_check(REG_CTRL, 32'h0, 32'h1, "CTRL after a write during reset");

    // the bases take effect while disabled
    configure(BENCH_WINDOW_BASE, BENCH_HBM_BASE, BENCH_LP_BASE, 0, 6);
    set_random_ready(80, 100, 100);
    for (int index = 0; index < 300; index++) begin
      page_push($urandom_range(0, PODS - 1), $urandom_range(0, PAGES_PER_POD - 1), $urandom_range(0, 4095),
                $urandom_range(0, 1));
    end
    drain();

    // enabled: base writes are refused, in traffic
    register_write(REG_CTRL, 32'h1);
    background_fast_low = 0;
    background_load = 50;
    register_write(REG_WINDOW_BASE, 32'h0ab, 1'b1);
    register_write(REG_HBM_BASE, 32'h0cd, 1'b1);
    register_write(REG_LP_BASE, 32'h0ef, 1'b1);
    register_check(REG_WINDOW_BASE, BENCH_WINDOW_BASE, 32'h7ff, "WINDOW_BASE after a refused write");
    register_check(REG_HBM_BASE, BENCH_HBM_BASE, 32'h7ff, "HBM_BASE after a refused write");
    register_check(REG_LP_BASE, BENCH_LP_BASE, 32'hff, "LP_BASE after a refused write");

    // EPOCH_CYCLES = 0 stops the timer: a hot page is not swapped
    board.exact_promotions = 0;
    board.exact_victims = 0;
    pods = {3};
    pages = {fresh_slow_page(3, 999)};
    heat_pages(pods, pages, skips);
    background_load = 0;
    wait_cycles(1000);
    if (board.total_swaps != 0 || board.any_pair_active()) begin
      board.fail("a swap starts while EPOCH_CYCLES = 0");
    end

    // The timer restarted: the page is nominated and swapped, alone, with every
    // tier port ready and the shortest swap-read latency.
    set_all_ready();
    swap_read_latency = 1;
    register_write(REG_EPOCH_CYCLES, 32'd400);
    board.history_window = 80000;
    wait_pair_started(3, 20000);
    background_load = 50;
    while (board.pair[3] != null && board.pair[3].read_front() < 300) begin
      @(posedge clk);
    end

    // mid-swap: STATUS shows it, and base writes are refused even once disabled
    register_read(REG_STATUS, value);
    if (board.pair[3] != null && (value[7] != 1'b1 || value[8] != 1'b1 || value[6:4] != 3'b000)) begin
      board.fail($sformatf("STATUS reads %08h during a swap in pod 3", value));
    end
    register_write(REG_CTRL, 32'h0);
    register_write(REG_WINDOW_BASE, 32'h0ab, 1'b1);
    register_write(REG_HBM_BASE, 32'h0cd, 1'b1);
    register_write(REG_LP_BASE, 32'h0ef, 1'b1);
    if (board.pair[3] == null) begin
      board.fail("the swap ended before the base writes could be tried during it");
    end
    waited = 0;
    while (board.any_pair_active() && waited < 60000) begin
      @(posedge clk);
      waited++;
    end
    background_load = 0;
    drain();
    check_swapped_pages();
    if (board.copy_short_count == 0) begin
      board.fail("copy rate: no swap ran alone at swap-read latency 1");
    end else if (board.copy_short_min < 63500) begin
      board.fail($sformatf("copy rate at swap-read latency 1: %0d bytes per kcycle, below 63,500", board.copy_short_min));
    end else begin
      $display("bench: copy bytes per kcycle at swap-read latency 1: %0d", board.copy_short_min);
    end
    register_check(REG_WINDOW_BASE, BENCH_WINDOW_BASE, 32'h7ff, "WINDOW_BASE after writes refused mid-swap");
    register_check(REG_HBM_BASE, BENCH_HBM_BASE, 32'h7ff, "HBM_BASE after writes refused mid-swap");
    wait_cycles(200);
    check_idle_status();
    check_pod_stats(1'b0, skips);

    // disabled and idle: new bases are taken, and translation follows them
    register_write(REG_WINDOW_BASE, 32'h0ab);
    register_write(REG_HBM_BASE, 32'h0cd);
    register_write(REG_LP_BASE, 32'h0ef);
    board.clear_contents();
    for (int index = 0; index < 300; index++) begin
      page_push($urandom_range(0, PODS - 1), $urandom_range(0, PAGES_PER_POD - 1), $urandom_range(0, 4095),
                $urandom_range(0, 1));
    end
    drain();
    check_clean_counters();
  endtask

  // ------------------------------------------------------------------
  // Addresses outside the window: forwarded unchanged to LPDDR5X with
  // lp_req_error, counted, and the first one held.
  function automatic bit [ADDR_W-1:0] outside_address();
    bit [10:0] unit;
    bit [10:0] difference;
    do begin
      unit = 11'($urandom_range(0, 2047));
      difference = unit - 11'(board.window_base);
    end while (difference < WINDOW_UNITS);
    return {unit, 29'($urandom)};
  endfunction

  task automatic test_window();
    bit [31:0] value;
    bit [ADDR_W-1:0] first;
    configure(12'h100, 12'h123, 8'h42, 0, 16);
    set_random_ready(60, 100, 100);

    // the window's edges: units 0 and 8 inside, 9 and the unit below outside
    first = {11'h0ff, 29'h0abc_def7};
    fabric_push(first, 1'b0);
    fabric_push({11'h100, 29'h0000_0040}, 1'b0);
    fabric_push({11'h108, 29'h1fff_ffff}, 1'b1);
    fabric_push({11'h109, 29'h0000_0000}, 1'b1);
    fabric_push({11'h7ff, 29'h1234_5678}, 1'b0);
    fabric_push({11'h000, 29'h0000_0000}, 1'b0);

    // mixed traffic, runs of outside addresses back to back
    for (int index = 0; index < 800; index++) begin
      if ((index / 20) % 3 == 0) begin
        fabric_push(outside_address(), $urandom_range(0, 1));
      end else begin
        page_push($urandom_range(0, PODS - 1), $urandom_range(0, PAGES_PER_POD - 1), $urandom_range(0, 4095),
                  $urandom_range(0, 1));
      end
    end
    drain();
    wait_cycles(20);
    register_check(REG_OOW_COUNT, 32'(board.out_of_window_count), 32'hffff_ffff, "OOW_COUNT");
    register_check(REG_OOW_ADDR_LO, first[31:0], 32'hffff_ffff, "OOW_ADDR_LO");
    register_check(REG_OOW_ADDR_HI, {1'b1, 23'h0, first[39:32]}, 32'h8000_00ff, "OOW_ADDR_HI");

    // a window that wraps past the top of the address space
    register_write(REG_WINDOW_BASE, 32'h7fc);
    board.clear_contents();
    for (int index = 0; index < 400; index++) begin
      if (index % 4 == 0) begin
        fabric_push(outside_address(), $urandom_range(0, 1));
      end else begin
        page_push($urandom_range(0, PODS - 1), $urandom_range(0, PAGES_PER_POD - 1), $urandom_range(0, 4095),
                  $urandom_range(0, 1));
      end
    end
    drain();
    wait_cycles(20);
    register_check(REG_OOW_COUNT, 32'(board.out_of_window_count), 32'hffff_ffff, "OOW_COUNT after more requests");
    register_check(REG_OOW_ADDR_LO, first[31:0], 32'hffff_ffff, "OOW_ADDR_LO keeps the first address");

    // a core reset clears the count and the held address
    pulse_reset(1'b1, 1'b0, minimum_reset());
    wait_initialised();
    register_check(REG_OOW_COUNT, 32'h0, 32'hffff_ffff, "OOW_COUNT after a core reset");
    register_check(REG_OOW_ADDR_HI, 32'h0, 32'h8000_0000, "OOW_ADDR_HI valid after a core reset");
    fabric_push({11'h009, 29'h0000_1000}, 1'b1);
    drain();
    wait_cycles(20);
    register_check(REG_OOW_COUNT, 32'h1, 32'hffff_ffff, "OOW_COUNT after one request");
    register_check(REG_OOW_ADDR_LO, 32'h2000_1000, 32'hffff_ffff, "OOW_ADDR_LO after the reset");
  endtask

  // ------------------------------------------------------------------
  // Tracker state after resets. Tracking is switched on before the first epoch end
  // after power-on, and again after a core reset that falls on full counters, so the
  // counts, tags, free-counter pointer and queue must all start clean. In each case
  // every count stays below the threshold, no page is nominated and no swap starts.
  task automatic tracker_epoch_without_nomination(inout int skips[PODS], input string when);
    for (int pod = 0; pod < PODS; pod++) begin
      // more pages than counters: every counter taken, then decrements
      plan_epoch(pod, 0, filler_page(120), 2, -1, 0, TRACKER_COUNTERS, 9);
    end
    send_plans();
    register_write(REG_PROMOTE_THRESHOLD, 32'd3);
    epoch_pulse(skips, 1'b0);
    wait_cycles(200);
    for (int pod = 0; pod < PODS; pod++) begin
      if (board.pair[pod] != null || board.expected_promotions[pod].size() != 0) begin
        board.fail($sformatf("pod %0d: a swap starts %s although no count reached the threshold", pod, when));
      end
    end
    check_pod_stats(1'b1, skips);
  endtask

  task automatic test_tracker();
    int skips[PODS];
    for (int pod = 0; pod < PODS; pod++) begin
      skips[pod] = 0;
    end
    board.exact_promotions = 1;
    board.exact_victims = 1;

    // power-on: no epoch end before tracking starts
    wait_initialised();
    register_write(REG_PROMOTE_THRESHOLD, 32'd3);
    register_write(REG_CTRL, 32'h1);
    tracker_epoch_without_nomination(skips, "after power-on");

    // Every counter taken and the last group at 5, so that no counter is free and
    // the pointer names none; then a core reset in traffic.
    for (int pod = 0; pod < PODS; pod++) begin
      plan_epoch(pod, TRACKER_COUNTERS - 8, filler_page(130), 5, -1, 0, TRACKER_COUNTERS, 0);
      for (int counter = TRACKER_COUNTERS - 7; counter < TRACKER_COUNTERS; counter++) begin
        for (int access = 0; access < 4; access++) begin
          epoch_plans[pod].push_back(filler_page(counter - 1));
        end
      end
    end
    send_plans();
    // fast pages, which leave the counters and the pointer as they are
    for (int index = 0; index < 60; index++) begin
      page_push($urandom_range(0, PODS - 1), $urandom_range(0, FAST_SLOTS - 1), $urandom_range(0, LINES_PER_PAGE - 1),
                $urandom_range(0, 1));
    end
    wait_cycles(20);
    #(0.27);
    pulse_reset(1'b1, 1'b0, minimum_reset(), 1, 700);

    // a second core reset from the cycle in which the fabric port takes its first
    // request after the initialisation
    while (first_accept_after_release < 0 && cycle - core_release_cycle < 2000) begin
      @(posedge clk);
    end
    if (first_accept_after_release < 0) begin
      board.fail("the request offered after the core reset is never accepted");
    end
    #(0.19);
    pulse_reset(1'b1, 1'b0, minimum_reset(), 2, 900);
    check_first_request_taken();
    wait_initialised();
    register_write(REG_CTRL, 32'h1);
    tracker_epoch_without_nomination(skips, "after core resets on full counters");
    check_idle_status();
    check_clean_counters();
  endtask
