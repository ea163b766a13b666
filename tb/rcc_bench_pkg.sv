package rcc_bench_pkg;

  import rcc_model_pkg::*;

  // XORSHIFT GENERATOR
  // The bench keeps its own generator so that every run repeats exactly on any simulator and netlist.
  class rcc_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0)
        state = 64'd1;
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  typedef struct {
    int id;
    bit [63:0] value;
    longint due;
    word_t word;
    bit released;
  } result_t;

  // CROSSBAR PORT AND DESTINATION MEMORY
  // Opcodes 4'h2 and 4'h3 add and return the old value, 4'h0 loads, 4'h1 stores the operand and
  // returns the old value, 4'h4 swaps, and every other opcode returns the value without a change.
  class rcc_crossbar;
    rcc_random random;
    bit [63:0] memory[word_t];

    int request_credits;                  // held by the block
    int credit_limit = 48;
    int grant_percent = 100;
    bit withhold;
    longint grant_start;
    int allowance = -1;                   // credits still to grant, no limit when negative
    int credit_delay;                     // credit back this many cycles after its flit, 0 for at once
    longint credit_due[$];

    int result_credits;                   // held by the crossbar
    result_t pending[$];
    result_t stale[$];
    result_t recent[$];
    bit waiting[int];
    int latency_min = 40;
    int latency_max = 80;
    bit hold;
    bit keep_stale;
    int duplicate_percent;
    int echo_percent;
    result_t echoes[$];
    int unknown_percent;
    int probe_ids[$];                     // one result each, none for an ID with a request here
    bit parked[word_t];
    int parked_ids[int];

    int requests_received;
    longint request_cycles[$];
    int results_sent;
    int duplicates_sent;
    int unknown_sent;
    int stale_sent;
    int withdrawn;

    function new(rcc_random source);
      random = source;
    endfunction

    function bit [63:0] initial_value(word_t word);
      bit [63:0] value;
      value = 64'(word) * 64'h9E37_79B9_7F4A_7C15;
      value ^= value >> 29;
      return value;
    endfunction

    function void preset(word_t word, bit [63:0] value);
      memory[word] = value;
    endfunction

    function bit [63:0] receive(bit [159:0] flit, longint cycle);
      word_t word;
      bit [63:0] old;
      bit [3:0] opcode;
      result_t result;
      word = word_of(flit[151:140], flit[111:64]);
      opcode = flit[115:112];
      if (!memory.exists(word))
        memory[word] = initial_value(word);
      old = memory[word];
      case (opcode)
        4'h2, 4'h3: memory[word] = old + flit[63:0];
        4'h1, 4'h4: memory[word] = flit[63:0];
        default: ;
      endcase
      result.id = int'(flit[122:116]);
      result.value = old;
      result.due = cycle + random.range(latency_min, latency_max);
      result.word = word;
      result.released = 0;
      if (parked.exists(word))
        parked_ids[result.id] = 1;
      pending.push_back(result);
      waiting[result.id] = 1;
      requests_received++;
      request_cycles.push_back(cycle);
      if (credit_delay > 0)
        credit_due.push_back(cycle + credit_delay);
      return old;
    endfunction

    // RESET WITH THE BLOCK
    function void reset();
      request_credits = 0;
      result_credits = 0;
      if (keep_stale)
        foreach (pending[i])
          stale.push_back(pending[i]);
      pending.delete();
      probe_ids.delete();
      parked.delete();
      parked_ids.delete();
      recent.delete();
      echoes.delete();
      waiting.delete();
      credit_due.delete();
      withhold = 0;
      hold = 0;
    endfunction

    function void reset_end(longint cycle);
      grant_start = cycle + 20;
      foreach (stale[i])
        stale[i].due = cycle + 60 + 7 * i;
    endfunction

    function bit grant(longint cycle);
      if (credit_delay > 0)
        return grant_returned(cycle);
      if (cycle < grant_start || withhold || allowance == 0 || request_credits + 1 > credit_limit)
        return 0;
      if (!random.chance(grant_percent))
        return 0;
      if (allowance > 0)
        allowance--;
      return 1;
    endfunction

    // CREDITS BACK A FIXED TIME AFTER THEIR FLITS
    // The port owns credit_limit credits and grants the ones it has not yet handed out one per cycle.
    // A credit driven here is sampled at the next edge, so it is granted one cycle before it falls due.
    function bit grant_returned(longint cycle);
      if (cycle < grant_start || withhold)
        return 0;
      if (credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
        void'(credit_due.pop_front());
        return 1;
      end
      return request_credits + credit_due.size() < credit_limit;
    endfunction

    function void release_word(word_t word);
      foreach (pending[i])
        if (pending[i].word == word)
          pending[i].released = 1;
    endfunction

    // PARKED WORDS
    // A result for a parked word waits for release_id even while hold is low, so that requests to
    // those words keep their list IDs as long as a test needs.
    function void release_id(int id);
      foreach (pending[i])
        if (pending[i].id == id && parked.exists(pending[i].word)) begin
          pending[i].released = 1;
          parked.delete(pending[i].word);
        end
      parked_ids.delete(id);
    endfunction

    function void release_parked();
      foreach (pending[i])
        pending[i].released = 1;
      parked.delete();
      parked_ids.delete();
    endfunction

    function int due_count(longint cycle);
      int count;
      count = 0;
      foreach (pending[i])
        if (pending[i].due <= cycle)
          count++;
      return count;
    endfunction

    function bit busy();
      return pending.size() > 0 || stale.size() > 0;
    endfunction

    // An injected result is withdrawn when the block presents a request of the same ID at the same
    // edge, because no crossbar can answer a request before it has received it.
    function void withdraw();
      result_credits++;
      withdrawn++;
    endfunction

    // NEXT RESULT, ONLY WITH A CREDIT OF THE BLOCK
    function bit pick(longint cycle, output int id, output bit [63:0] value, output bit injected);
      int choice;
      int seen;
      result_t result;
      id = 0;
      value = 64'd0;
      injected = 0;
      if (result_credits == 0)
        return 0;

      if (stale.size() > 0 && stale[0].due <= cycle) begin
        result = stale.pop_front();
        id = result.id;
        value = result.value;
        stale_sent++;
        result_credits--;
        return 1;
      end

      // A copy right behind its result, while the block is still splitting that list
      while (echoes.size() > 0 && waiting.exists(echoes[0].id))
        void'(echoes.pop_front());
      if (echoes.size() > 0) begin
        result = echoes.pop_front();
        id = result.id;
        value = random.chance(50) ? result.value : ~result.value;
        duplicates_sent++;
        result_credits--;
        injected = 1;
        return 1;
      end

      while (probe_ids.size() > 0 && waiting.exists(probe_ids[0]))
        void'(probe_ids.pop_front());
      if (probe_ids.size() > 0) begin
        id = probe_ids.pop_front();
        value = random.next();
        unknown_sent++;
        result_credits--;
        injected = 1;
        return 1;
      end

      if (unknown_percent > 0 && random.chance(unknown_percent)) begin
        for (int attempt = 0; attempt < 8; attempt++) begin
          id = random.range(0, 127);
          if (!waiting.exists(id)) begin
            value = random.next();
            unknown_sent++;
            result_credits--;
            injected = 1;
            return 1;
          end
        end
      end

      if (duplicate_percent > 0 && recent.size() > 0 && random.chance(duplicate_percent)) begin
        result = recent[random.range(0, recent.size() - 1)];
        if (!waiting.exists(result.id)) begin
          id = result.id;
          value = random.chance(50) ? result.value : ~result.value;
          duplicates_sent++;
          result_credits--;
          injected = 1;
          return 1;
        end
      end

      choice = -1;
      seen = 0;
      foreach (pending[i])
        if (pending[i].due <= cycle && (!hold || pending[i].released) &&
            (pending[i].released || !parked.exists(pending[i].word))) begin
          seen++;
          if (choice < 0 || random.range(1, seen) == 1)
            choice = i;
          if (seen >= 6)
            break;
        end
      if (choice < 0)
        return 0;
      result = pending[choice];
      pending.delete(choice);
      waiting.delete(result.id);
      recent.push_back(result);
      if (recent.size() > 12)
        void'(recent.pop_front());
      if (echo_percent > 0 && random.chance(echo_percent))
        echoes.push_back(result);
      id = result.id;
      value = result.value;
      results_sent++;
      result_credits--;
      return 1;
    endfunction
  endclass

endpackage
