package rcc_model_pkg;

  // REQUEST KINDS
  localparam int KIND_COMBINABLE  = 0;
  localparam int KIND_SINGLE_ADD  = 1;   // add opcode, unaligned or class disabled
  localparam int KIND_OTHER       = 2;   // load, store, swap and the rest
  localparam int KIND_CONFIG_WRITE = 3;
  localparam int KIND_CONFIG_READ = 4;

  // OUTCOMES OF A COMBINABLE REQUEST
  localparam int OUTCOME_JOIN   = 1;
  localparam int OUTCOME_OPEN   = 2;
  localparam int OUTCOME_SINGLE = 4;

  localparam int POOL_SLOTS = 384;
  localparam int ID_COUNT   = 128;
  localparam int CLAIM_CYCLES = 16;

  typedef bit [56:0] word_t;             // destination and address[47:3]

  function automatic word_t word_of(bit [11:0] destination, bit [47:0] address);
    return {destination, address[47:3]};
  endfunction

  function automatic int set_of(bit [11:0] destination, bit [47:0] address);
    return int'(destination[6:0] ^ address[9:3]);
  endfunction

  typedef class rcc_request;

  class rcc_list;
    int id;
    longint sent_cycle;
    bit [11:0] destination;
    bit [47:0] address;
    bit [3:0] opcode;
    bit [63:0] operand;
    bit add;
    word_t word;
    bit [63:0] fetched;
    bit accepted;
    longint accept_cycle;
    bit first_sent;
    bit first_exempt;
    rcc_request members[$];
    bit [63:0] answered_sum;
    bit done;
    longint done_cycle;
    int ready_wait;
    bit starved;
    longint expiry;
  endclass

  class rcc_request;
    int index;
    longint cycle;
    bit [11:0] destination;
    bit [11:0] source;
    bit [11:0] tag;
    bit [47:0] address;
    bit [3:0] opcode;
    bit [63:0] operand;
    int kind;
    int window;
    word_t word;
    int set;
    bit [63:0] expected;
    bit answered;
    longint answer_cycle;
    rcc_list list;
    int position;
  endclass

  class rcc_key_state;
    rcc_list current;
    rcc_list previous;
    bit unknown;
  endclass

  class rcc_model;
    int errors;
    int reports_left = 40;
    longint now;
    int further_bound = 4096;
    int first_bound = 8;

    // CONFIGURATION REGISTERS
    bit [6:0] window;
    bit [15:0] enable;
    longint change_cycle[$];
    int change_value[$];

    // EPOCH STATE, CLEARED BY A RESET
    rcc_request requests[$];
    rcc_request by_tag[bit [23:0]];
    rcc_request other_waiting[bit [63:0]];
    rcc_list lists[$];
    rcc_list holder[int];
    longint dropped_at[int];
    bit [63:0] dropped_value[int];
    rcc_list active[word_t][$];
    rcc_list first_waiting[$];
    rcc_list splitting[$];
    int unanswered;
    longint epoch_start;

    // STATISTICS OF THE RUN
    int total_requests;
    int total_responses;
    int total_lists;
    int total_members;
    int merged_lists;
    int largest_list;
    int accepted_results;
    int dropped_results;
    int checked_requests;
    int excused_outcomes;
    int first_checked;
    int early_reuse;
    int longest_wait;
    int full_proven;
    int turns_checked[3];
    int most_overtaken[3];

    function new();
      clear_registers(0);
    endfunction

    function void error(string text);
      errors++;
      if (reports_left > 0) begin
        reports_left--;
        $display("ERROR cycle %0d: %s", now, text);
      end
    endfunction

    function void clear_registers(longint cycle);
      window = 7'd16;
      enable = 16'hFFFF;
      change_cycle.delete();
      change_value.delete();
      change_cycle.push_back(cycle);
      change_value.push_back(16);
    endfunction

    function int clamp_window(bit [63:0] operand);
      int value;
      value = int'(operand[6:0]);
      if (value < 8) value = 8;
      if (value > 64) value = 64;
      return value;
    endfunction

    function bit [63:0] register_value(int index);
      case (index)
        0: return {57'd0, window};
        1: return {48'd0, enable};
        default: return 64'd0;
      endcase
    endfunction

    // INGRESS TRANSFER
    function void ingress(bit [159:0] flit, longint cycle);
      rcc_request request;
      bit [23:0] name;
      now = cycle;
      request = new;
      request.index = requests.size();
      request.cycle = cycle;
      request.operand = flit[63:0];
      request.address = flit[111:64];
      request.opcode = flit[115:112];
      request.tag = flit[127:116];
      request.source = flit[139:128];
      request.destination = flit[151:140];
      request.word = word_of(request.destination, request.address);
      request.set = set_of(request.destination, request.address);
      request.window = int'(window);
      if (request.opcode == 4'hE) begin
        request.kind = KIND_CONFIG_WRITE;
        if (request.address[5:3] == 3'd0) begin
          window = 7'(clamp_window(request.operand));
          change_cycle.push_back(cycle);
          change_value.push_back(int'(window));
        end
        if (request.address[5:3] == 3'd1)
          enable = request.operand[15:0];
      end else if (request.opcode == 4'hF) begin
        request.kind = KIND_CONFIG_READ;
        request.expected = register_value(int'(request.address[5:3]));
      end else if (request.opcode[3:1] == 3'b001) begin
        if (request.address[2:0] == 3'd0 && enable[request.destination[11:8]])
          request.kind = KIND_COMBINABLE;
        else
          request.kind = KIND_SINGLE_ADD;
      end else begin
        request.kind = KIND_OTHER;
        if (other_waiting.exists(request.operand))
          error($sformatf("bench: operand %h of a single request is not unique", request.operand));
        other_waiting[request.operand] = request;
      end
      if (request.kind != KIND_CONFIG_WRITE)
        unanswered++;
      name = {request.source, request.tag};
      if (by_tag.exists(name))
        error($sformatf("bench: source and tag %h reused", name));
      by_tag[name] = request;
      requests.push_back(request);
      total_requests++;
    endfunction

    // CROSSBAR REQUEST
    function void crossbar_request(bit [159:0] flit, longint cycle, bit [63:0] fetched);
      rcc_list list;
      rcc_request request;
      now = cycle;
      list = new;
      list.sent_cycle = cycle;
      list.operand = flit[63:0];
      list.address = flit[111:64];
      list.opcode = flit[115:112];
      list.destination = flit[151:140];
      list.id = int'(flit[122:116]);
      list.word = word_of(list.destination, list.address);
      list.add = (list.opcode[3:1] == 3'b001);
      list.fetched = fetched;
      if (flit[159:152] != 8'd0)
        error($sformatf("xreq_flit reserved bits %h are not zero", flit[159:152]));
      if (flit[139:128] != 12'd0)
        error($sformatf("xreq_flit source %h is not zero", flit[139:128]));
      if (flit[127:123] != 5'd0)
        error($sformatf("xreq_flit tag %h has bits above the list ID", flit[127:116]));
      if (requests.size() == 0)
        error($sformatf("crossbar request ID %0d with no request accepted since reset", list.id));
      if (holder.exists(list.id) && !holder[list.id].accepted)
        error($sformatf("crossbar request reuses ID %0d, outstanding since cycle %0d with no result", list.id, holder[list.id].sent_cycle));
      else if (holder.exists(list.id))
        early_reuse++;
      if (dropped_at.exists(list.id) && cycle - dropped_at[list.id] <= 4)
        $display("note cycle %0d: request ID %0d sent %0d cycles after a result for that ID, which must have been dropped",
                 cycle, list.id, cycle - dropped_at[list.id]);
      holder[list.id] = list;
      if (list.add) begin
        if (list.operand == 64'd0)
          error($sformatf("crossbar add ID %0d has operand 0, which no list of nonzero operands can give", list.id));
        active[list.word].push_back(list);
      end else if (other_waiting.exists(list.operand)) begin
        request = other_waiting[list.operand];
        other_waiting.delete(list.operand);
        request.list = list;
        if (list.destination != request.destination || list.address != request.address || list.opcode != request.opcode)
          error($sformatf("single request %0d is not forwarded unchanged (destination %h address %h opcode %h, sent %h %h %h)",
                          request.index, request.destination, request.address, request.opcode,
                          list.destination, list.address, list.opcode));
      end else begin
        error($sformatf("crossbar request ID %0d opcode %h operand %h matches no waiting request", list.id, list.opcode, list.operand));
      end
      lists.push_back(list);
      total_lists++;
    endfunction

    // CROSSBAR RESULT; RETURNS 1 WHEN THE BLOCK MUST ACCEPT IT
    function bit crossbar_result(int id, bit [63:0] value, longint cycle);
      rcc_list list;
      now = cycle;
      if (!holder.exists(id) || holder[id].accepted) begin
        dropped_results++;
        dropped_at[id] = cycle;
        dropped_value[id] = value;
        return 0;
      end
      list = holder[id];
      list.accepted = 1;
      list.accept_cycle = cycle;
      list.ready_wait = 0;
      foreach (first_waiting[i])
        if (!first_waiting[i].first_sent)
          list.first_exempt = 1;
      first_waiting.push_back(list);
      splitting.push_back(list);
      accepted_results++;
      return 1;
    endfunction

    function void finish_list(rcc_list list, longint cycle);
      rcc_list entries[$];
      list.done = 1;
      list.done_cycle = cycle;
      if (holder.exists(list.id) && holder[list.id] == list)
        holder.delete(list.id);
      if (list.add) begin
        entries = active[list.word];
        foreach (entries[i])
          if (entries[i] == list) begin
            entries.delete(i);
            break;
          end
        if (entries.size() == 0)
          active.delete(list.word);
        else
          active[list.word] = entries;
      end
      foreach (splitting[i])
        if (splitting[i] == list) begin
          splitting.delete(i);
          break;
        end
      if (list.members.size() > 1)
        merged_lists++;
      if (list.members.size() > largest_list)
        largest_list = list.members.size();
    endfunction

    // RESPONSE TRANSFER
    function void response(bit [95:0] flit, longint cycle);
      rcc_request request;
      rcc_list list;
      rcc_request last;
      rcc_list candidates[$];
      bit [63:0] value;
      bit [23:0] name;
      bit found;
      now = cycle;
      total_responses++;
      value = flit[63:0];
      name = {flit[87:76], flit[75:64]};
      if (flit[95:92] != 4'd0)
        error($sformatf("rsp_flit bits 95:92 are %h", flit[95:92]));
      if (!by_tag.exists(name)) begin
        error($sformatf("response for source %h tag %h matches no request of this reset", flit[87:76], flit[75:64]));
        return;
      end
      request = by_tag[name];
      if (request.answered) begin
        error($sformatf("second response for request %0d (source %h tag %h)", request.index, request.source, request.tag));
        return;
      end
      request.answered = 1;
      request.answer_cycle = cycle;
      if (request.kind != KIND_CONFIG_WRITE)
        unanswered--;
      if (flit[91:88] != request.opcode)
        error($sformatf("response for request %0d carries opcode %h, expected %h", request.index, flit[91:88], request.opcode));

      case (request.kind)
        KIND_CONFIG_WRITE: error($sformatf("response for configuration write %0d", request.index));

        KIND_CONFIG_READ:
          if (value != request.expected)
            error($sformatf("configuration read %0d of register %0d returned %h, expected %h",
                            request.index, request.address[5:3], value, request.expected));

        KIND_OTHER: begin
          list = request.list;
          if (list == null) begin
            error($sformatf("response for single request %0d before its crossbar request", request.index));
            return;
          end
          if (!list.accepted)
            error($sformatf("response for single request %0d before its result", request.index));
          if (value != list.fetched) begin
            error($sformatf("single request %0d returned %h, fetched value %h", request.index, value, list.fetched));
            if (dropped_value.exists(list.id) && dropped_value[list.id] == value)
              $display("  the value is that of the result for ID %0d at edge %0d, which had to be dropped", list.id, dropped_at[list.id]);
          end
          member_sent(list, request, cycle);
          finish_list(list, cycle);
        end

        default: begin
          found = 0;
          if (active.exists(request.word))
            candidates = active[request.word];
          foreach (candidates[i])
            if (!found && (value - candidates[i].fetched) < candidates[i].operand) begin
              list = candidates[i];
              found = 1;
            end
          if (!found) begin
            error($sformatf("add request %0d (word %h) returned %h, which no serial order of the crossbar adds gives",
                            request.index, request.word, value));
            foreach (dropped_value[id])
              if (value - dropped_value[id] < 64'h100_0000)
                $display("  the value follows the result for ID %0d at edge %0d, which had to be dropped", id, dropped_at[id]);
            return;
          end
          if (!list.accepted)
            error($sformatf("response for request %0d before the result of ID %0d", request.index, list.id));
          if (value != list.fetched + list.answered_sum)
            error($sformatf("request %0d of list ID %0d returned %h, expected %h for member %0d (join order)",
                            request.index, list.id, value, list.fetched + list.answered_sum, list.members.size()));
          if (list.members.size() > 0) begin
            last = list.members[list.members.size() - 1];
            if (request.index < last.index)
              error($sformatf("request %0d of list ID %0d answered after the later request %0d", request.index, list.id, last.index));
          end
          if (list.destination != request.destination || list.address[47:3] != request.address[47:3])
            error($sformatf("request %0d answered from the crossbar request of another key", request.index));

          if (request.kind == KIND_SINGLE_ADD) begin
            if (list.members.size() != 0 || list.operand != request.operand ||
                list.address != request.address || list.opcode != request.opcode)
              error($sformatf("request %0d (not combinable) was combined or changed (ID %0d, opcode %h, address %h, operand %h)",
                              request.index, list.id, list.opcode, list.address, list.operand));
          end else if (list.members.size() == 0) begin
            if (list.address[2:0] != 3'd0)
              error($sformatf("crossbar add of request %0d has address %h", request.index, list.address));
            if (list.opcode != 4'h2 && list.opcode != request.opcode)
              error($sformatf("crossbar add of request %0d has opcode %h", request.index, list.opcode));
          end else begin
            if (list.opcode != 4'h2)
              error($sformatf("merged add ID %0d has opcode %h", list.id, list.opcode));
            if (request.cycle - list.members[0].cycle >= request.window)
              error($sformatf("request %0d joined list ID %0d in cycle %0d, opened in cycle %0d, with window %0d",
                              request.index, list.id, request.cycle, list.members[0].cycle, request.window));
          end
          member_sent(list, request, cycle);
          list.answered_sum += request.operand;
          if (list.answered_sum > list.operand)
            error($sformatf("members of list ID %0d add up past its merged operand %h", list.id, list.operand));
          if (list.answered_sum == list.operand)
            finish_list(list, cycle);
        end
      endcase
    endfunction

    function void member_sent(rcc_list list, rcc_request request, longint cycle);
      request.list = list;
      request.position = list.members.size();
      list.members.push_back(request);
      if (request.position > 0 && list.ready_wait > longest_wait)
        longest_wait = list.ready_wait;
      list.ready_wait = 0;
      total_members++;
      if (request.position == 0) begin
        list.first_sent = 1;
        foreach (first_waiting[i])
          if (first_waiting[i] == list) begin
            first_waiting.delete(i);
            break;
          end
      end
    endfunction

    // PER-CYCLE BOUNDS, AFTER THE TRANSFERS OF THE EDGE
    function void tick(longint cycle, bit ready);
      now = cycle;
      foreach (first_waiting[i]) begin
        if (!ready)
          first_waiting[i].first_exempt = 1;
        if (!first_waiting[i].first_exempt && cycle >= first_waiting[i].accept_cycle + first_bound) begin
          error($sformatf("first response of ID %0d not sent by edge %0d (result accepted at edge %0d)",
                          first_waiting[i].id, first_waiting[i].accept_cycle + first_bound, first_waiting[i].accept_cycle));
          first_waiting[i].first_exempt = 1;
        end
      end
      if (ready)
        foreach (splitting[i]) begin
          splitting[i].ready_wait++;
          if (splitting[i].ready_wait > further_bound && !splitting[i].starved) begin
            splitting[i].starved = 1;
            error($sformatf("list ID %0d got no response for %0d ready cycles (%0d members sent)",
                            splitting[i].id, further_bound, splitting[i].members.size()));
          end
        end
    endfunction

    // IN_READY LOW WHILE THE BENCH KEEPS EVERY OTHER RESOURCE FREE
    longint drop_cycles[$];
    int drops_checked;

    // A close or the walk that has waited CLAIM_CYCLES cycles in a row for its entry takes the next one, and
    // in_ready is low in that cycle. Each of the two can do so once in CLAIM_CYCLES + 1 cycles.
    function void check_drops();
      int held;
      int reported;
      longint yields[$];
      reported = 0;
      foreach (drop_cycles[i]) begin
        drops_checked++;
        held = ids_held(drop_cycles[i] - 8, drop_cycles[i] + 2);
        if (held >= ID_COUNT - 12)
          continue;
        while (yields.size() != 0 && yields[0] + CLAIM_CYCLES + 1 <= drop_cycles[i])
          void'(yields.pop_front());
        yields.push_back(drop_cycles[i]);
        if (yields.size() > 2 && reported < 5) begin
          reported++;
          error($sformatf("in_ready low at edge %0d with at most %0d list IDs held, crossbar credits and response channel free",
                          drop_cycles[i], held));
        end
      end
      drop_cycles.delete();
    endfunction

    function void note_first_checked();
      foreach (lists[i])
        if (lists[i].accepted && !lists[i].first_exempt)
          first_checked++;
    endfunction

    function int idle();
      return unanswered + holder.size();
    endfunction

    // WINDOW IN FORCE AND LIST EXPIRY
    function int window_at(longint cycle);
      int value;
      value = change_value[0];
      foreach (change_cycle[i])
        if (change_cycle[i] < cycle)
          value = change_value[i];
      return value;
    endfunction

    function longint expiry_of(longint opened);
      longint expiry;
      int value;
      value = window_at(opened + 1);
      expiry = opened + value;
      foreach (change_cycle[i])
        if (change_cycle[i] >= opened) begin
          if (expiry <= change_cycle[i])
            break;
          expiry = change_cycle[i] + 1;
          if (opened + change_value[i] > expiry)
            expiry = opened + change_value[i];
        end
      return expiry;
    endfunction

    function int window_minimum(int first, int last);
      int value;
      value = 64;
      for (int i = first; i <= last; i++)
        if (requests[i].window < value)
          value = requests[i].window;
      return value;
    endfunction

    // RESOURCE PROFILES FOR THE OUTCOME CHECK
    // A pool slot is taken as held from three cycles before its member's transfer until eight cycles
    // after the last response of its list, and the reserved tail of a list over the same span, because
    // the interface leaves the release of slots to the design.
    int slot_profile[];
    int id_profile[];
    rcc_list set_lists[int][$];

    function void add_span(bit slots, longint first, longint last, int amount);
      longint a;
      longint b;
      a = first - epoch_start;
      b = last - epoch_start;
      if (a < 0) a = 0;
      if (b >= slot_profile.size()) b = slot_profile.size() - 1;
      for (longint i = a; i <= b; i++)
        if (slots)
          slot_profile[i] += amount;
        else
          id_profile[i] += amount;
    endfunction

    function void build_profiles(longint last_cycle);
      longint length;
      longint finish;
      length = last_cycle - epoch_start + 2;
      slot_profile = new[length];
      id_profile = new[length];
      set_lists.delete();
      foreach (lists[i]) begin
        rcc_list list;
        list = lists[i];
        finish = list.done ? list.done_cycle : last_cycle;
        if (list.members.size() > 0) begin
          add_span(0, list.members[0].cycle, finish, 1);
          add_span(1, list.members[0].cycle - 3, finish + 8, 1);
          for (int k = 1; k < list.members.size(); k++)
            add_span(1, list.members[k].cycle - 3, finish + 8, 1);
          list.expiry = expiry_of(list.members[0].cycle);
        end else begin
          add_span(0, list.sent_cycle - 8, finish, 1);
          add_span(1, list.sent_cycle - 8, last_cycle, 2);
          list.expiry = list.sent_cycle;
        end
      end
      foreach (requests[i])
        if (requests[i].list != null && requests[i].position == 0 && requests[i].list.add && requests[i].list.opcode == 4'h2)
          set_lists[requests[i].set].push_back(requests[i].list);
      foreach (requests[i])
        if (requests[i].list == null && requests[i].kind <= KIND_OTHER) begin
          add_span(0, requests[i].cycle, last_cycle, 1);
          add_span(1, requests[i].cycle - 3, last_cycle, 1);
        end
    endfunction

    function int profile_maximum(bit slots, longint first, longint last);
      int value;
      longint a;
      longint b;
      value = 0;
      a = first - epoch_start;
      b = last - epoch_start;
      if (a < 0) a = 0;
      if (b >= slot_profile.size()) b = slot_profile.size() - 1;
      for (longint i = a; i <= b; i++)
        if (slots ? slot_profile[i] > value : id_profile[i] > value)
          value = slots ? slot_profile[i] : id_profile[i];
      return value;
    endfunction

    function bit pool_possible(longint first, longint last);
      return profile_maximum(1, first - 4, last + 4) >= POOL_SLOTS - 24;
    endfunction

    function int ids_held(longint first, longint last);
      return profile_maximum(0, first, last);
    endfunction

    // A CLOSE THAT HAS WAITED 16 CYCLES MAY BE PENDING AT THE REQUEST
    // Only a join at L1 blocks a close, and an unblocked close reads at once, so a forced close
    // needs combinable requests in the 16 cycles ahead of the request.
    function bit forced_possible(rcc_request request);
      longint cycle;
      cycle = request.cycle;
      if (request.index < 16)
        return 0;
      for (int i = request.index - 16; i < request.index; i++)
        if (requests[i].kind != KIND_COMBINABLE || requests[i].cycle < cycle - 17)
          return 0;
      for (int i = lists.size() - 1; i >= 0; i--) begin
        if (lists[i].sent_cycle < cycle)
          break;
        if (lists[i].members.size() > 0 && lists[i].opcode == 4'h2 && lists[i].expiry + 13 <= cycle)
          return 1;
      end
      return 0;
    endfunction

    // SET OCCUPANCY: ANY LIST THAT MAY BE OPEN OR WAITING TO CLOSE, AND LISTS CERTAINLY OPEN
    // The lists of a set are in the order of their first members. Every earlier list is visited,
    // because a close can wait thousands of cycles behind single requests when credits are scarce.
    function int set_count(int set, longint cycle, rcc_request request);
      rcc_list entries[$];
      int low;
      int high;
      int middle;
      int count;
      count = 0;
      if (!set_lists.exists(set))
        return 0;
      entries = set_lists[set];
      low = 0;
      high = entries.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (entries[middle].members[0].cycle < cycle)
          low = middle + 1;
        else
          high = middle;
      end
      for (int i = low - 1; i >= 0; i--)
        if (request == null) begin
          if (entries[i].sent_cycle >= cycle - 2)
            count++;
        end else if (certain_list(entries[i]) && cycle - entries[i].members[0].cycle < 64 &&
                     cycle - entries[i].members[0].cycle < window_minimum(entries[i].members[0].index, request.index) &&
                     !pool_possible(entries[i].members[0].cycle, cycle)) begin
          count++;
        end
      return count;
    endfunction

    // A single request leaves with its own opcode, so a lone member of opcode 4'h3 under a merged
    // add of opcode 4'h2 proves a list as well as a second member does.
    function bit certain_list(rcc_list list);
      return list.members.size() >= 2 || (list.members.size() == 1 && list.opcode == 4'h2 && list.members[0].opcode != 4'h2);
    endfunction

    function bit full_possible(int set, longint cycle);
      return set_count(set, cycle, null) >= 4;
    endfunction

    function bit full_certain(rcc_request request);
      return set_count(request.set, request.cycle, request) >= 4;
    endfunction

    function string describe(rcc_list list);
      string text;
      if (list == null)
        return "none";
      text = $sformatf("ID %0d sent %0d opcode %h members", list.id, list.sent_cycle, list.opcode);
      foreach (list.members[i])
        if (i < 6 || i == list.members.size() - 1)
          text = {text, $sformatf(" %0d@%0d", list.members[i].index, list.members[i].cycle)};
      return text;
    endfunction

    // OUTCOMES THAT THE RULES ALLOW WHEN current IS THE OPEN LIST OF THE KEY
    function int allowed_for(rcc_list current, rcc_request request);
      int age;
      bit eligible;
      bit expected_join;
      int allowed;
      eligible = 0;
      expected_join = 0;
      if (current != null) begin
        age = int'(request.cycle - current.members[0].cycle);
        eligible = age < request.window;
        expected_join = eligible && age < window_minimum(current.members[0].index, request.index) &&
                        !pool_possible(current.members[0].cycle, request.cycle);
      end
      if (expected_join) begin
        allowed = OUTCOME_JOIN;
        if (forced_possible(request) || pool_possible(request.cycle, request.cycle))
          allowed |= OUTCOME_SINGLE;
      end else if (eligible) begin
        allowed = OUTCOME_JOIN | OUTCOME_OPEN;
        if (forced_possible(request) || pool_possible(request.cycle, request.cycle) || full_possible(request.set, request.cycle))
          allowed |= OUTCOME_SINGLE;
      end else begin
        allowed = OUTCOME_OPEN;
        if (full_possible(request.set, request.cycle) || pool_possible(request.cycle, request.cycle))
          allowed |= OUTCOME_SINGLE;
        if (full_certain(request))
          allowed = OUTCOME_SINGLE;
      end
      return allowed;
    endfunction

    // OUTCOME CHECK OF EVERY COMBINABLE REQUEST, IN INGRESS ORDER PER KEY
    // A list of one opcode-2 member may be a list that nobody joined or a single request, so the
    // state of a key keeps the last list known to be open and the last such list after it.
    function void check_outcomes(longint last_cycle, bit complete);
      rcc_key_state keys[word_t];
      rcc_key_state state;
      rcc_request request;
      rcc_list list;
      int allowed;
      int ideal;
      int observed;
      string text;

      build_profiles(last_cycle);
      foreach (requests[r]) begin
        request = requests[r];
        if (request.kind != KIND_COMBINABLE)
          continue;
        if (!keys.exists(request.word)) begin
          state = new;
          keys[request.word] = state;
        end
        state = keys[request.word];
        list = request.list;
        if (list == null) begin
          state.unknown = 1;
          state.current = null;
          state.previous = null;
          continue;
        end
        if (!complete && request.cycle > last_cycle - 400)
          continue;
        checked_requests++;

        if (request.position > 0)
          observed = OUTCOME_JOIN;
        else if (certain_list(list))
          observed = OUTCOME_OPEN;
        else if (list.opcode != 4'h2)
          observed = OUTCOME_SINGLE;
        else
          observed = OUTCOME_OPEN | OUTCOME_SINGLE;

        if (observed == OUTCOME_JOIN) begin
          if (list != state.current && !state.unknown) begin
            error($sformatf("request %0d (cycle %0d) joined list ID %0d opened in cycle %0d while list ID %0d of its key opened later, in cycle %0d",
                            request.index, request.cycle, list.id, list.members[0].cycle,
                            state.current == null ? -1 : state.current.id,
                            state.current == null ? -1 : state.current.members[0].cycle));
            if (reports_left > 0)
              $display("  joined %s; later %s", describe(list), describe(state.current));
          end
          state.previous = null;
          continue;
        end

        ideal = allowed_for(state.current, request);
        if (state.unknown)
          allowed = OUTCOME_JOIN | OUTCOME_OPEN | OUTCOME_SINGLE;
        else
          allowed = ideal | (state.previous == null ? 0 : allowed_for(state.previous, request));
        if (allowed == OUTCOME_SINGLE)
          full_proven++;
        ideal &= OUTCOME_JOIN | OUTCOME_OPEN;
        if ((observed & allowed) == 0) begin
          text = (observed == OUTCOME_SINGLE) ? "was sent single" : "opened a list";
          if ((allowed & OUTCOME_JOIN) != 0)
            error($sformatf("request %0d (cycle %0d, key %h) %s instead of joining list ID %0d opened in cycle %0d (window %0d)",
                            request.index, request.cycle, request.word, text,
                            state.current.id, state.current.members[0].cycle, request.window));
          else if ((allowed & OUTCOME_SINGLE) != 0)
            error($sformatf("request %0d (cycle %0d, set %0d) %s in a full set", request.index, request.cycle, request.set, text));
          else
            error($sformatf("request %0d (cycle %0d, key %h) %s with no resource exception possible",
                            request.index, request.cycle, request.word, text));
          if (reports_left > 0)
            $display("  own %s; open %s; after it %s; slots %0d ids %0d", describe(list), describe(state.current), describe(state.previous),
                     profile_maximum(1, request.cycle - 4, request.cycle + 4), ids_held(request.cycle, request.cycle));
          state.unknown = 1;
          continue;
        end
        if ((observed & ideal) == 0)
          excused_outcomes++;

        if (observed == OUTCOME_OPEN) begin
          state.current = list;
          state.previous = null;
          state.unknown = 0;
        end else if (observed != OUTCOME_SINGLE && (allowed & OUTCOME_OPEN) != 0) begin
          if (state.current == null) begin
            state.current = list;
            state.unknown = 0;
          end else begin
            state.previous = list;
          end
        end
      end
    endfunction

    // ROUND-ROBIN TURNS
    // Close requests, first members and walks are each picked round robin over the list IDs, so a
    // list that waits sees every other ID served at most once. An entry counts against the list L
    // when it cannot have started waiting before bound[L] (start >= bound[L]) and was served before
    // L. Starts and bounds are taken from port events with margins that can only hide a violation.
    function void check_turns(int kind, string what, int ids[$], longint starts[$], longint bounds[$], longint served[$]);
      int order[$];
      int position;
      int overtaken;
      int reported;
      int seen[int];
      foreach (served[i])
        order.push_back(i);
      order.sort() with (served[item]);
      reported = 0;
      foreach (order[p]) begin
        int l;
        l = order[p];
        seen.delete();
        overtaken = 0;
        for (position = p - 1; position >= 0 && served[order[position]] > bounds[l]; position--) begin
          int x;
          x = order[position];
          if (served[x] == served[l] || starts[x] < bounds[l])
            continue;
          overtaken++;
          if (seen.exists(ids[x]) && reported < 3) begin
            reported++;
            error($sformatf("%s of list ID %0d waited from edge %0d to %0d while list ID %0d was served twice, at edges %0d and %0d",
                            what, ids[l], bounds[l], served[l], ids[x], served[x], seen[ids[x]]));
          end
          seen[ids[x]] = int'(served[x]);
        end
        if (overtaken > 0)
          turns_checked[kind]++;
        if (overtaken > most_overtaken[kind])
          most_overtaken[kind] = overtaken;
      end
    endfunction

    // A list is marked by age 64 however the window changes, and its close request follows within a
    // few cycles. A result is pending for its first member two edges after its acceptance, and a list
    // waits for the walk no later than the transfer of its first member.
    function void check_picks();
      int ids[3][$];
      longint starts[3][$];
      longint bounds[3][$];
      longint served[3][$];
      rcc_list list;
      foreach (lists[i]) begin
        list = lists[i];
        if (list.add && list.opcode == 4'h2 && certain_list(list)) begin
          ids[0].push_back(list.id);
          starts[0].push_back(list.members[0].cycle);
          bounds[0].push_back(list.members[0].cycle + 80);
          served[0].push_back(list.sent_cycle);
        end
        if (list.accepted && list.members.size() > 0) begin
          ids[1].push_back(list.id);
          starts[1].push_back(list.accept_cycle);
          bounds[1].push_back(list.accept_cycle + 4);
          served[1].push_back(list.members[0].answer_cycle);
        end
        if (list.accepted && list.members.size() > 1) begin
          ids[2].push_back(list.id);
          starts[2].push_back(list.accept_cycle);
          bounds[2].push_back(list.members[0].answer_cycle);
          served[2].push_back(list.members[1].answer_cycle);
        end
      end
      check_turns(0, "close", ids[0], starts[0], bounds[0], served[0]);
      check_turns(1, "first response", ids[1], starts[1], bounds[1], served[1]);
      check_turns(2, "walk", ids[2], starts[2], bounds[2], served[2]);
      check_repeats();
    endfunction

    // CLOSE RIGHT AFTER A CLOSE OF THE SAME ID
    // Round robin serves the ID it picked last only when no other close waits. Closes reach the
    // crossbar in the order of their picks, and any add of opcode 4'h2 may be a close, so two lists
    // of one ID count as back to back only with no such add between them. The later one cannot be
    // picked before its window ends, unless the slot pool may have run out, and another list waits
    // for certain from 80 cycles after its first member.
    function void check_repeats();
      rcc_list previous;
      rcc_list list;
      rcc_list other;
      int reported;
      previous = null;
      reported = 0;
      foreach (lists[i]) begin
        list = lists[i];
        if (!list.add || list.opcode != 4'h2)
          continue;
        if (previous != null && previous.id == list.id && certain_list(previous) && certain_list(list) &&
            !pool_possible(list.members[0].cycle, list.expiry)) begin
          for (int k = i + 1; k < lists.size(); k++) begin
            other = lists[k];
            if (other.add && other.opcode == 4'h2 && other.id != list.id && certain_list(other) &&
                other.members[0].cycle + 80 <= list.expiry && reported < 3) begin
              reported++;
              error($sformatf("close of list ID %0d sent at edge %0d right behind a close of the same ID sent at edge %0d, while list ID %0d waited from edge %0d to %0d",
                              list.id, list.sent_cycle, previous.sent_cycle, other.id, other.members[0].cycle + 80, other.sent_cycle));
              break;
            end
          end
        end
        previous = list;
      end
    endfunction

    // END OF AN EPOCH: A RESET OR THE END OF THE RUN
    function void finish_epoch(longint cycle, bit complete);
      int missing;
      int unfinished;
      now = cycle;
      check_outcomes(cycle, complete);
      check_drops();
      check_picks();
      if (complete) begin
        missing = 0;
        foreach (requests[i])
          if (!requests[i].answered && requests[i].kind != KIND_CONFIG_WRITE) begin
            missing++;
            if (missing <= 5)
              error($sformatf("request %0d (cycle %0d, opcode %h, key %h) got no response",
                              requests[i].index, requests[i].cycle, requests[i].opcode, requests[i].word));
          end
        unfinished = 0;
        foreach (lists[i])
          if (!lists[i].done) begin
            unfinished++;
            if (unfinished <= 5)
              error($sformatf("crossbar request ID %0d (sent cycle %0d, operand %h) has %0d of its members answered (sum %h)",
                              lists[i].id, lists[i].sent_cycle, lists[i].operand, lists[i].members.size(), lists[i].answered_sum));
          end
        if (missing > 0 || unfinished > 0)
          error($sformatf("%0d requests unanswered, %0d crossbar requests unfinished", missing, unfinished));
      end
      note_first_checked();
      requests.delete();
      by_tag.delete();
      other_waiting.delete();
      lists.delete();
      holder.delete();
      dropped_at.delete();
      dropped_value.delete();
      active.delete();
      first_waiting.delete();
      splitting.delete();
      unanswered = 0;
      slot_profile.delete();
      id_profile.delete();
      set_lists.delete();
      epoch_start = cycle;
      clear_registers(cycle);
    endfunction

  endclass

endpackage
