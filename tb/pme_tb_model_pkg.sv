// Transaction-level reference model and scoreboard of the page migration engine
package pme_tb_model_pkg;

  import pme_pkg::*;
  import pme_tb_pkg::*;

  // Misra-Gries counters of one pod, as the specification gives them
  class tracker_model;

    int counters;
    int tags[];
    int counts[];

    function new(int counter_total);
      counters = counter_total;
      tags = new[counter_total];
      counts = new[counter_total];
      clear();
    endfunction

    function void clear();
      for (int index = 0; index < counters; index++) begin
        tags[index] = 0;
        counts[index] = 0;
      end
    endfunction

    function void access(int page);
      int free_index;
      free_index = -1;

      // hit
      for (int index = 0; index < counters; index++) begin
        if (counts[index] > 0 && tags[index] == page) begin
          if (counts[index] < (1 << COUNT_W) - 1) begin
            counts[index]++;
          end
          return;
        end
      end

      // lowest free counter
      for (int index = 0; index < counters; index++) begin
        if (counts[index] == 0) begin
          free_index = index;
          break;
        end
      end
      if (free_index >= 0) begin
        tags[free_index] = page;
        counts[free_index] = 1;
        return;
      end

      // no free counter
      for (int index = 0; index < counters; index++) begin
        counts[index]--;
      end
    endfunction

    // count of a page, 0 when no counter holds it
    function int count_of(int page);
      for (int index = 0; index < counters; index++) begin
        if (counts[index] > 0 && tags[index] == page) begin
          return counts[index];
        end
      end
      return 0;
    endfunction

    // counter that holds a page, -1 when none
    function int index_of(int page);
      for (int index = 0; index < counters; index++) begin
        if (counts[index] > 0 && tags[index] == page) begin
          return index;
        end
      end
      return -1;
    endfunction

    // each group of eight nominates its highest count at or above the threshold
    function void epoch_end(int threshold, ref int nominations[$]);
      for (int group = 0; group < counters / TRACKER_GROUP; group++) begin
        int best;
        best = -1;
        for (int index = group * TRACKER_GROUP; index < (group + 1) * TRACKER_GROUP; index++) begin
          if (counts[index] > 0 && counts[index] >= threshold) begin
            if (best < 0 || counts[index] > counts[best]) begin
              best = index;
            end
          end
        end
        if (best >= 0) begin
          nominations.push_back(tags[best]);
        end
      end
      clear();
    endfunction

  endclass

  // one fabric request between its handshake and its tier
  typedef struct {
    int order;
    int tag;
    bit [39:0] address;
    bit write;
    longint cycle;
    bit in_window;
    int pod;
    int page;
    int line;
    int offset;
    bit seen_valid;
    longint valid_cycle;
    bit uncontended;
  } request_t;

  // the pair a pod is swapping, as seen at the tier ports
  class swap_pair;
    int pod;
    bit lf_known;
    bit ls_known;
    int lf;
    int ls;
    int s;
    int f;
    bit srd_hbm[LINES_PER_PAGE];
    bit srd_lp[LINES_PER_PAGE];
    bit swr_hbm[LINES_PER_PAGE];
    bit swr_lp[LINES_PER_PAGE];
    longint srd_hbm_cycle[LINES_PER_PAGE];
    longint srd_lp_cycle[LINES_PER_PAGE];
    longint swr_hbm_cycle[LINES_PER_PAGE];
    longint swr_lp_cycle[LINES_PER_PAGE];
    line_t data_hbm[LINES_PER_PAGE];
    line_t data_lp[LINES_PER_PAGE];
    int lines_read_hbm;
    int lines_read_lp;
    int committed;
    int to_old;
    int to_new;
    longint first_cycle;
    longint first_swr_hbm;
    longint last_swr_hbm;
    longint first_swr_lp;
    longint last_swr_lp;
    bit solo;
    bit full_latency;
    bit short_latency;
    bit always_ready;

    function new(int pod_index, longint now);
      pod = pod_index;
      lf_known = 0;
      ls_known = 0;
      lf = -1;
      ls = -1;
      s = -1;
      f = -1;
      lines_read_hbm = 0;
      lines_read_lp = 0;
      committed = 0;
      to_old = 0;
      to_new = 0;
      first_cycle = now;
      first_swr_hbm = -1;
      last_swr_hbm = -1;
      first_swr_lp = -1;
      last_swr_lp = -1;
      solo = 1;
      full_latency = 1;
      short_latency = 1;
      always_ready = 1;
      for (int line = 0; line < LINES_PER_PAGE; line++) begin
        srd_hbm[line] = 0;
        srd_lp[line] = 0;
        swr_hbm[line] = 0;
        swr_lp[line] = 0;
      end
    endfunction

    // highest line whose swap read has been accepted on either side
    function int read_front();
      return (lines_read_hbm > lines_read_lp) ? lines_read_hbm : lines_read_lp;
    endfunction

  endclass

  class pme_scoreboard;

    // run state
    int errors;
    int error_limit;
    longint cycle;
    bit verbose;

    // register shadow
    int window_base;
    int hbm_base;
    int lp_base;
    int threshold;
    int epoch_cycles;
    bit enable;

    // mapping and contents
    int remap[PODS][PAGES_PER_POD];
    int inverted[PODS][PAGES_PER_POD];
    int origin[PODS][PAGES_PER_POD];
    line_t page_data[int];
    bit unknown_page[int];
    line_t hbm_memory[longint];
    line_t lp_memory[longint];

    // requests in flight
    request_t outstanding[int];
    int next_sequence;
    int last_sequence[int];
    int delivered[2];
    int fabric_accepted;
    int out_of_window_count;
    bit [39:0] first_out_of_window;
    bit out_of_window_seen;

    // latency figure
    int latency_max;
    int latency_samples;

    // swaps
    swap_pair pair[PODS];
    int swaps[PODS];
    int total_swaps;
    int expected_promotions[PODS][$];
    bit exact_promotions;
    bit exact_victims;
    int hand[PODS];
    bit reference[PODS][FAST_SLOTS];
    tracker_model tracker[PODS];
    longint slow_history[int][$];
    longint history_window;
    longint last_completion[PODS];
    int done_pod[$];
    int done_s[$];
    int done_f[$];
    int last_to_old;
    int last_to_new;

    // copy figures
    int copy_full_min;
    int copy_full_count;
    int copy_short_min;
    int copy_short_count;

    // reset
    bit reset_active;
    longint reset_assert_cycle;
    longint reset_release_cycle;

    function new();
      errors = 0;
      error_limit = 40;
      cycle = 0;
      verbose = 0;
      for (int pod = 0; pod < PODS; pod++) begin
        tracker[pod] = new(TRACKER_COUNTERS);
      end
      copy_full_min = 0;
      copy_full_count = 0;
      copy_short_min = 0;
      copy_short_count = 0;
      latency_max = 0;
      latency_samples = 0;
      total_swaps = 0;
      last_to_old = 0;
      last_to_new = 0;
      next_sequence = 0;
      fabric_accepted = 0;
      delivered[0] = 0;
      delivered[1] = 0;
      reset_active = 0;
      reset_assert_cycle = 0;
      reset_release_cycle = 0;
      exact_promotions = 0;
      exact_victims = 0;
      history_window = 0;
      for (int pod = 0; pod < PODS; pod++) begin
        for (int page = 0; page < PAGES_PER_POD; page++) begin
          origin[pod][page] = page;
        end
      end
      reset_state();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) begin
        $display("BENCH ERROR t=%0t cycle=%0d: %s", $time, cycle, message);
      end
      if (errors == error_limit + 1) begin
        $display("BENCH ERROR further errors are counted, not printed");
      end
    endfunction

    function void note(string message);
      $display("bench t=%0t cycle=%0d: %s", $time, cycle, message);
    endfunction

    // state that a core reset returns to
    function void reset_state();
      window_base = RESET_WINDOW_BASE;
      hbm_base = RESET_HBM_BASE;
      lp_base = RESET_LP_BASE;
      threshold = RESET_THRESHOLD;
      epoch_cycles = RESET_EPOCH_CYCLES;
      enable = 0;
      for (int pod = 0; pod < PODS; pod++) begin
        for (int page = 0; page < PAGES_PER_POD; page++) begin
          remap[pod][page] = page;
          inverted[pod][page] = page;
        end
        for (int slot = 0; slot < FAST_SLOTS; slot++) begin
          reference[pod][slot] = 0;
        end
        hand[pod] = 0;
        pair[pod] = null;
        swaps[pod] = 0;
        expected_promotions[pod].delete();
        tracker[pod].clear();
        last_completion[pod] = -1;
      end
      outstanding.delete();
      last_sequence.delete();
      slow_history.delete();
      done_pod.delete();
      done_s.delete();
      done_f.delete();
      out_of_window_count = 0;
      out_of_window_seen = 0;
      first_out_of_window = '0;
    endfunction

    // tier memory models
    function line_t memory_read(int tier, bit [39:0] address);
      longint key;
      key = longint'(address >> 6);
      if (tier == TIER_HBM) begin
        if (hbm_memory.exists(key)) begin
          return hbm_memory[key];
        end
      end else begin
        if (lp_memory.exists(key)) begin
          return lp_memory[key];
        end
      end
      return initial_line(address_pod(tier, address), address_location(tier, address), address_line(address));
    endfunction

    function void memory_write(int tier, bit [39:0] address, line_t data);
      longint key;
      key = longint'(address >> 6);
      if (tier == TIER_HBM) begin
        hbm_memory[key] = data;
      end else begin
        lp_memory[key] = data;
      end
    endfunction

    // forget every written line, as if the tiers were loaded afresh
    function void clear_contents();
      hbm_memory.delete();
      lp_memory.delete();
      page_data.delete();
      unknown_page.delete();
      for (int pod = 0; pod < PODS; pod++) begin
        for (int page = 0; page < PAGES_PER_POD; page++) begin
          origin[pod][page] = remap[pod][page];
        end
      end
    endfunction

    // what the page holds now, or 0 with known = 0
    function line_t expected_line(int pod, int page, int line, output bit known);
      int key;
      key = line_key(pod, page, line);
      known = 1;
      if (page_data.exists(key)) begin
        return page_data[key];
      end
      if (unknown_page.exists(page_key(pod, page))) begin
        known = 0;
        return '0;
      end
      return initial_line(pod, origin[pod][page], line);
    endfunction

    function int tier_of(int location);
      return (location < FAST_SLOTS) ? TIER_HBM : TIER_LP;
    endfunction

    function bit [39:0] address_of(int pod, int location, int line);
      return location_address(hbm_base, lp_base, pod, location, line, 0);
    endfunction

    // fabric handshake
    function void fabric_accept(int tag, bit [39:0] address, bit write, bit uncontended);
      request_t request;
      bit [10:0] difference;
      request.order = next_sequence;
      next_sequence++;
      request.tag = tag;
      request.address = address;
      request.write = write;
      request.cycle = cycle;
      difference = address[39:29] - 11'(window_base);
      request.in_window = (difference < WINDOW_UNITS);
      request.pod = int'(address[19:18]);
      request.page = int'(difference) * FAST_SLOTS + int'(address[28:20]);
      request.line = int'(address[17:6]);
      request.offset = int'(address[5:0]);
      request.seen_valid = 0;
      request.valid_cycle = 0;
      request.uncontended = uncontended;
      if (outstanding.exists(tag)) begin
        fail($sformatf("fabric tag %03h accepted again before its first request reached a tier", tag));
      end
      outstanding[tag] = request;
      fabric_accepted++;
      if (!request.in_window) begin
        if (!out_of_window_seen) begin
          first_out_of_window = address;
          out_of_window_seen = 1;
        end
        out_of_window_count++;
      end
    endfunction

    // first cycle a tier shows the request
    function void tier_valid(int tag);
      if (outstanding.exists(tag)) begin
        if (!outstanding[tag].seen_valid) begin
          outstanding[tag].seen_valid = 1;
          outstanding[tag].valid_cycle = cycle;
        end
      end
    endfunction

    function string request_text(request_t request);
      if (!request.in_window) begin
        return $sformatf("request tag %03h seq %0d address %010h (outside the window)", request.tag,
                         request.order, request.address);
      end
      return $sformatf("request tag %03h seq %0d %s pod %0d page %0d line %0d", request.tag, request.order,
                       request.write ? "write" : "read", request.pod, request.page, request.line);
    endfunction

    // a request accepted at a tier's request port
    function void tier_request(int tier, int tag, bit [39:0] address, bit write, bit error_flag);
      request_t request;
      int pod;
      int page;
      int line;
      int old_location;
      int new_location;
      int seen_location;
      bit role_s;
      bit role_f;
      bit legal;
      int key;
      line_t seen_data;
      line_t expected;
      bit known;

      if (!outstanding.exists(tag)) begin
        fail($sformatf("%s request tag %03h address %010h: no fabric request with this tag is in flight",
                       tier_name(tier), tag, address));
        return;
      end
      request = outstanding[tag];
      outstanding.delete(tag);
      delivered[tier]++;

      if (write != request.write) begin
        fail($sformatf("%s: write flag %0d, expected %0d", request_text(request), write, request.write));
      end

      // outside the window: forwarded unchanged with the error flag
      if (!request.in_window) begin
        if (tier != TIER_LP || address != request.address || error_flag != 1'b1) begin
          fail($sformatf("%s: expected on LPDDR5X unchanged with lp_req_error = 1, seen on %s address %010h error %0d",
                         request_text(request), tier_name(tier), address, error_flag));
        end
        return;
      end
      if (error_flag) begin
        fail($sformatf("%s: lp_req_error = 1 on a request inside the window", request_text(request)));
      end

      // latency of uncontended requests
      if (request.uncontended && request.seen_valid) begin
        int latency;
        latency = int'(request.valid_cycle - request.cycle);
        latency_samples++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end

      // translation
      pod = request.pod;
      page = request.page;
      line = request.line;
      old_location = remap[pod][page];
      new_location = -1;
      seen_location = address_location(tier, address);
      role_s = 0;
      role_f = 0;
      if (pair[pod] != null) begin
        role_s = pair[pod].ls_known && page == pair[pod].s;
        role_f = pair[pod].lf_known && page == pair[pod].f;
        if (role_s && pair[pod].lf_known) begin
          new_location = pair[pod].lf;
        end
        if (role_f && pair[pod].ls_known) begin
          new_location = pair[pod].ls;
        end
      end
      if (tier == TIER_HBM && address[39:29] != 11'(hbm_base)) begin
        fail($sformatf("%s: HBM3 address %010h does not carry HBM_BASE %03h", request_text(request), address,
                       hbm_base));
      end
      if (tier == TIER_LP && address[39:32] != 8'(lp_base)) begin
        fail($sformatf("%s: LPDDR5X address %010h does not carry LP_BASE %02h", request_text(request), address,
                       lp_base));
      end
      if (address_pod(tier, address) != pod || address_line(address) != line || int'(address[5:0]) != request.offset) begin
        fail($sformatf("%s: %s address %010h has the wrong pod, line or offset", request_text(request),
                       tier_name(tier), address));
      end
      legal = 0;
      if (seen_location == old_location) begin
        legal = 1;
        if (role_s || role_f) begin
          pair[pod].to_old++;
        end
        if (role_s && pair[pod].srd_lp[line]) begin
          legal = 0;
          fail($sformatf("%s: sent to its old slow slot %0d after that line's swap read (cycle %0d)",
                         request_text(request), old_location - FAST_SLOTS, pair[pod].srd_lp_cycle[line]));
        end
        if (role_f && pair[pod].srd_hbm[line]) begin
          legal = 0;
          fail($sformatf("%s: sent to its old fast slot %0d after that line's swap read (cycle %0d)",
                         request_text(request), old_location, pair[pod].srd_hbm_cycle[line]));
        end
      end else if (new_location >= 0 && seen_location == new_location) begin
        legal = 1;
        pair[pod].to_new++;
        if (!(pair[pod].swr_hbm[line] && pair[pod].swr_lp[line] && pair[pod].swr_hbm_cycle[line] < cycle &&
              pair[pod].swr_lp_cycle[line] < cycle)) begin
          legal = 0;
          fail($sformatf("%s: sent to the new location %0d before the line was committed (both swap writes accepted)",
                         request_text(request), new_location));
        end
      end else begin
        fail($sformatf("%s: expected location %0d%s, seen %s location %0d (address %010h)", request_text(request),
                       old_location, (new_location >= 0) ? $sformatf(" or %0d", new_location) : "",
                       tier_name(tier), seen_location, address));
      end

      // requests to one line leave in arrival order
      key = line_key(pod, page, line);
      if (last_sequence.exists(key)) begin
        if (last_sequence[key] > request.order) begin
          fail($sformatf("%s: reached its tier after request seq %0d to the same line", request_text(request),
                         last_sequence[key]));
        end
      end
      if (!last_sequence.exists(key) || last_sequence[key] < request.order) begin
        last_sequence[key] = request.order;
      end

      // contents at the address the engine chose
      seen_data = memory_read(tier, address);
      if (write) begin
        line_t data;
        data = write_line(request.order);
        memory_write(tier, address, data);
        page_data[key] = data;
      end else begin
        expected = expected_line(pod, page, line, known);
        if (!known) begin
          page_data[key] = seen_data;
        end else if (seen_data != expected) begin
          fail($sformatf("%s: %s address %010h: %s", request_text(request), tier_name(tier), address,
                         line_difference(seen_data, expected)));
        end
      end

      // tracker feed and reference bits
      if (seen_location >= FAST_SLOTS) begin
        if (enable) begin
          int history_key;
          history_key = page_key(pod, page);
          tracker[pod].access(page);
          slow_history[history_key].push_back(cycle);
          if (slow_history[history_key].size() > 64) begin
            void'(slow_history[history_key].pop_front());
          end
        end
      end else begin
        reference[pod][seen_location] = 1;
      end
    endfunction

    // victim choice: the clock hand from its position, clearing set bits
    function int predict_victim(int pod);
      int slot;
      slot = hand[pod];
      for (int step = 0; step < 2 * FAST_SLOTS; step++) begin
        if (!reference[pod][slot]) begin
          return slot;
        end
        slot = (slot + 1) % FAST_SLOTS;
      end
      return slot;
    endfunction

    function void take_victim(int pod, int slot);
      int predicted;
      int position;
      predicted = predict_victim(pod);
      if (exact_victims && predicted != slot) begin
        fail($sformatf("pod %0d victim: expected fast slot %0d (hand at %0d), seen %0d", pod, predicted, hand[pod],
                       slot));
      end
      // the hand clears what it passes; with every bit set it clears them all
      position = hand[pod];
      if (slot == position && reference[pod][slot]) begin
        for (int other = 0; other < FAST_SLOTS; other++) begin
          reference[pod][other] = 0;
        end
      end
      for (int step = 0; step < 2 * FAST_SLOTS && position != slot; step++) begin
        reference[pod][position] = 0;
        position = (position + 1) % FAST_SLOTS;
      end
      hand[pod] = (slot + 1) % FAST_SLOTS;
    endfunction

    function void take_promotion(int pod, int page);
      int history_key;
      int count;
      if (exact_promotions) begin
        if (expected_promotions[pod].size() == 0) begin
          fail($sformatf("pod %0d swaps page %0d, which no nomination predicts", pod, page));
        end else begin
          int expected;
          expected = expected_promotions[pod].pop_front();
          if (expected != page) begin
            fail($sformatf("pod %0d swaps page %0d, expected the nominated page %0d", pod, page, expected));
          end
        end
      end

      // the page needs threshold slow lookups within one epoch, so within the window
      history_key = page_key(pod, page);
      count = 0;
      if (slow_history.exists(history_key)) begin
        for (int index = 0; index < slow_history[history_key].size(); index++) begin
          if (slow_history[history_key][index] >= cycle - history_window) begin
            count++;
          end
        end
      end
      if (count < threshold) begin
        fail($sformatf("pod %0d swaps page %0d after only %0d slow lookups in the last %0d cycles (threshold %0d)",
                       pod, page, count, history_window, threshold));
      end
    endfunction

    function swap_pair pair_of(int pod);
      if (pair[pod] == null) begin
        pair[pod] = new(pod, cycle);
      end
      return pair[pod];
    endfunction

    // swap read accepted; returns the line the tier gives back
    function line_t swap_read(int tier, bit [39:0] address);
      int pod;
      int location;
      int line;
      swap_pair active;
      line_t data;
      pod = address_pod(tier, address);
      location = address_location(tier, address);
      line = address_line(address);
      data = memory_read(tier, address);
      if (address[5:0] != 0) begin
        fail($sformatf("%s swap read address %010h has a byte offset", tier_name(tier), address));
      end
      if ((tier == TIER_HBM && address[39:29] != 11'(hbm_base)) || (tier == TIER_LP && address[39:32] != 8'(lp_base))) begin
        fail($sformatf("%s swap read address %010h does not carry the tier base", tier_name(tier), address));
      end
      active = pair_of(pod);
      if (tier == TIER_HBM) begin
        if (!active.lf_known) begin
          active.lf_known = 1;
          active.lf = location;
          active.f = inverted[pod][location];
          take_victim(pod, location);
        end else if (location != active.lf) begin
          fail($sformatf("pod %0d HBM3 swap read of fast slot %0d while its pair uses fast slot %0d", pod, location,
                         active.lf));
          return data;
        end
        if (active.srd_hbm[line]) begin
          fail($sformatf("pod %0d HBM3 swap read of fast slot %0d line %0d repeated", pod, location, line));
        end
        active.srd_hbm[line] = 1;
        active.srd_hbm_cycle[line] = cycle;
        active.data_hbm[line] = data;
        if (line + 1 > active.lines_read_hbm) begin
          active.lines_read_hbm = line + 1;
        end
      end else begin
        if (!active.ls_known) begin
          active.ls_known = 1;
          active.ls = location;
          active.s = inverted[pod][location];
          take_promotion(pod, active.s);
        end else if (location != active.ls) begin
          fail($sformatf("pod %0d LPDDR5X swap read of slow slot %0d while its pair uses slow slot %0d", pod,
                         location - FAST_SLOTS, active.ls - FAST_SLOTS));
          return data;
        end
        if (active.srd_lp[line]) begin
          fail($sformatf("pod %0d LPDDR5X swap read of slow slot %0d line %0d repeated", pod,
                         location - FAST_SLOTS, line));
        end
        active.srd_lp[line] = 1;
        active.srd_lp_cycle[line] = cycle;
        active.data_lp[line] = data;
        if (line + 1 > active.lines_read_lp) begin
          active.lines_read_lp = line + 1;
        end
      end
      return data;
    endfunction

    // swap write accepted
    function void swap_write(int tier, bit [39:0] address, line_t data);
      int pod;
      int location;
      int line;
      swap_pair active;
      pod = address_pod(tier, address);
      location = address_location(tier, address);
      line = address_line(address);
      memory_write(tier, address, data);
      if (address[5:0] != 0) begin
        fail($sformatf("%s swap write address %010h has a byte offset", tier_name(tier), address));
      end
      if ((tier == TIER_HBM && address[39:29] != 11'(hbm_base)) || (tier == TIER_LP && address[39:32] != 8'(lp_base))) begin
        fail($sformatf("%s swap write address %010h does not carry the tier base", tier_name(tier), address));
      end
      active = pair[pod];
      if (active == null) begin
        fail($sformatf("%s swap write to pod %0d location %0d line %0d with no swap in progress", tier_name(tier),
                       pod, location, line));
        return;
      end
      if (tier == TIER_HBM) begin
        // LPDDR5X data into the fast slot
        if (!active.lf_known || location != active.lf) begin
          fail($sformatf("pod %0d HBM3 swap write to fast slot %0d line %0d before a swap read of that slot", pod,
                         location, line));
          return;
        end
        if (!active.srd_hbm[line] || active.srd_hbm_cycle[line] >= cycle) begin
          fail($sformatf("pod %0d HBM3 swap write of fast slot %0d line %0d before HBM3 accepted its swap read",
                         pod, location, line));
        end
        if (!active.srd_lp[line]) begin
          fail($sformatf("pod %0d HBM3 swap write of line %0d before the line was read from LPDDR5X", pod, line));
        end else if (data != active.data_lp[line]) begin
          fail($sformatf("pod %0d HBM3 swap write of fast slot %0d line %0d differs from the line read from LPDDR5X: %s",
                         pod, location, line, line_difference(data, active.data_lp[line])));
        end
        if (active.swr_hbm[line]) begin
          fail($sformatf("pod %0d HBM3 swap write of line %0d repeated", pod, line));
          return;
        end
        active.swr_hbm[line] = 1;
        active.swr_hbm_cycle[line] = cycle;
        if (active.first_swr_hbm < 0) begin
          active.first_swr_hbm = cycle;
        end
        active.last_swr_hbm = cycle;
      end else begin
        if (!active.ls_known || location != active.ls) begin
          fail($sformatf("pod %0d LPDDR5X swap write to slow slot %0d line %0d before a swap read of that slot", pod,
                         location - FAST_SLOTS, line));
          return;
        end
        if (!active.srd_lp[line] || active.srd_lp_cycle[line] >= cycle) begin
          fail($sformatf("pod %0d LPDDR5X swap write of slow slot %0d line %0d before LPDDR5X accepted its swap read",
                         pod, location - FAST_SLOTS, line));
        end
        if (!active.srd_hbm[line]) begin
          fail($sformatf("pod %0d LPDDR5X swap write of line %0d before the line was read from HBM3", pod, line));
        end else if (data != active.data_hbm[line]) begin
          fail($sformatf("pod %0d LPDDR5X swap write of slow slot %0d line %0d differs from the line read from HBM3: %s",
                         pod, location - FAST_SLOTS, line, line_difference(data, active.data_hbm[line])));
        end
        if (active.swr_lp[line]) begin
          fail($sformatf("pod %0d LPDDR5X swap write of line %0d repeated", pod, line));
          return;
        end
        active.swr_lp[line] = 1;
        active.swr_lp_cycle[line] = cycle;
        if (active.first_swr_lp < 0) begin
          active.first_swr_lp = cycle;
        end
        active.last_swr_lp = cycle;
      end
      if (active.swr_hbm[line] && active.swr_lp[line]) begin
        active.committed++;
        if (active.committed == LINES_PER_PAGE) begin
          complete_pair(pod);
        end
      end
    endfunction

    function void complete_pair(int pod);
      swap_pair done;
      int rate_hbm;
      int rate_lp;
      int rate;
      done = pair[pod];
      remap[pod][done.s] = done.lf;
      remap[pod][done.f] = done.ls;
      inverted[pod][done.lf] = done.s;
      inverted[pod][done.ls] = done.f;
      swaps[pod]++;
      total_swaps++;
      last_completion[pod] = cycle;
      pair[pod] = null;
      done_pod.push_back(pod);
      done_s.push_back(done.s);
      done_f.push_back(done.f);

      // both pages in full at their new locations
      void'(check_page(pod, done.s));
      void'(check_page(pod, done.f));

      // bytes written to each tier per 1,000 cycles, first to last swap write
      rate_hbm = int'((64'(LINES_PER_PAGE) * 64 * 1000) / 64'(done.last_swr_hbm - done.first_swr_hbm + 1));
      rate_lp = int'((64'(LINES_PER_PAGE) * 64 * 1000) / 64'(done.last_swr_lp - done.first_swr_lp + 1));
      rate = (rate_hbm < rate_lp) ? rate_hbm : rate_lp;
      last_to_old = done.to_old;
      last_to_new = done.to_new;
      note($sformatf("pod %0d swapped page %0d (slow slot %0d) with page %0d (fast slot %0d) in %0d cycles, %0d bytes per kcycle%s; mid-swap requests to its pages: %0d old, %0d new",
                     pod, done.s, done.ls - FAST_SLOTS, done.f, done.lf, cycle - done.first_cycle, rate,
                     done.solo ? "" : ", beside other swaps", done.to_old, done.to_new));
      if (done.solo && done.always_ready && done.full_latency) begin
        if (copy_full_count == 0 || rate < copy_full_min) begin
          copy_full_min = rate;
        end
        copy_full_count++;
      end
      if (done.solo && done.always_ready && done.short_latency) begin
        if (copy_short_count == 0 || rate < copy_short_min) begin
          copy_short_min = rate;
        end
        copy_short_count++;
      end
    endfunction

    // conditions of the cycle for the pairs in flight
    function void cycle_update(bit latency_full, bit latency_short, bit all_ready);
      int active_count;
      active_count = 0;
      for (int pod = 0; pod < PODS; pod++) begin
        if (pair[pod] != null) begin
          active_count++;
        end
      end
      for (int pod = 0; pod < PODS; pod++) begin
        if (pair[pod] != null) begin
          if (active_count > 1) begin
            pair[pod].solo = 0;
          end
          if (!latency_full) begin
            pair[pod].full_latency = 0;
          end
          if (!latency_short) begin
            pair[pod].short_latency = 0;
          end
          if (!all_ready) begin
            pair[pod].always_ready = 0;
          end
        end
      end
    endfunction

    function bit any_pair_active();
      for (int pod = 0; pod < PODS; pod++) begin
        if (pair[pod] != null) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // core reset pin asserted
    function void reset_assert();
      reset_active = 1;
      reset_assert_cycle = cycle;
    endfunction

    // Core reset pin released: the mapping returns to identity while the tiers keep
    // what they hold, so each page takes the contents of the location of its number.
    // The two locations of a swap cut short hold a mix of both pages.
    function void reset_release();
      int new_origin[PODS][PAGES_PER_POD];
      line_t new_data[int];
      bit new_unknown[int];
      int key;
      reset_active = 0;
      reset_release_cycle = cycle;
      for (int pod = 0; pod < PODS; pod++) begin
        for (int location = 0; location < PAGES_PER_POD; location++) begin
          new_origin[pod][location] = origin[pod][inverted[pod][location]];
        end
      end
      if (page_data.first(key)) begin
        do begin
          int pod;
          int page;
          int line;
          pod = key >> 25;
          page = (key >> 12) & 13'h1fff;
          line = key & 12'hfff;
          new_data[line_key(pod, remap[pod][page], line)] = page_data[key];
        end while (page_data.next(key));
      end
      if (unknown_page.first(key)) begin
        do begin
          int pod;
          int page;
          pod = key >> 13;
          page = key & 13'h1fff;
          new_unknown[page_key(pod, remap[pod][page])] = 1;
        end while (unknown_page.next(key));
      end
      for (int pod = 0; pod < PODS; pod++) begin
        if (pair[pod] != null) begin
          if (pair[pod].lf_known) begin
            new_unknown[page_key(pod, pair[pod].lf)] = 1;
          end
          if (pair[pod].ls_known) begin
            new_unknown[page_key(pod, pair[pod].ls)] = 1;
          end
          note($sformatf("core reset cuts the swap of pod %0d short after %0d committed lines", pod,
                         pair[pod].committed));
        end
      end
      page_data.delete();
      if (new_data.first(key)) begin
        do begin
          if (!new_unknown.exists(key >> 12)) begin
            page_data[key] = new_data[key];
          end
        end while (new_data.next(key));
      end
      unknown_page = new_unknown;
      origin = new_origin;
      reset_state();
    endfunction

    // compare every line of a page with the tier memory at its location
    function int check_page(int pod, int page);
      int location;
      int tier;
      int mismatches;
      location = remap[pod][page];
      tier = tier_of(location);
      mismatches = 0;
      for (int line = 0; line < LINES_PER_PAGE; line++) begin
        line_t expected;
        line_t seen;
        bit known;
        expected = expected_line(pod, page, line, known);
        seen = memory_read(tier, address_of(pod, location, line));
        if (known && seen != expected) begin
          mismatches++;
          if (mismatches <= 3) begin
            fail($sformatf("pod %0d page %0d line %0d at location %0d: %s", pod, page, line, location,
                           line_difference(seen, expected)));
          end
        end
      end
      if (mismatches > 3) begin
        fail($sformatf("pod %0d page %0d: %0d lines differ in all", pod, page, mismatches));
      end
      return mismatches;
    endfunction

  endclass

endpackage
