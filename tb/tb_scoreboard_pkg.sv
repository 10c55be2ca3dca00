// ============================================================================
// tb_scoreboard_pkg.sv  Output scoreboard against the reference model
// ============================================================================

package tb_scoreboard_pkg;

  import rx_model_pkg::*;
  import tb_link_pkg::*;

  // --------------------------------------------------------------------------
  // One explanation of the outputs seen so far
  // --------------------------------------------------------------------------

  // The bench cannot see where the core stopped reading before a realignment,
  // nor which marker group it aligned on. Each candidate is one such choice,
  // and candidates that an output contradicts are dropped.
  class candidate;

    parser_model base;
    int          base_index;
    parser_model live;
    int          live_index;
    int          start_index;
    int          epoch;
    int          expanded_group;
    bit          placeholder;
    int          last_output;
    int unsigned counter_base[COUNTERS];
    int unsigned interrupt_base[COUNTERS];
    int          descriptors_dropped;

    function candidate copy();
      candidate other = new();
      other.base                = base.copy();
      other.base_index          = base_index;
      other.live                = live.copy();
      other.live_index          = live_index;
      other.start_index         = start_index;
      other.epoch               = epoch;
      other.expanded_group      = expanded_group;
      other.placeholder         = placeholder;
      other.last_output         = last_output;
      other.counter_base        = counter_base;
      other.interrupt_base      = interrupt_base;
      other.descriptors_dropped = descriptors_dropped;
      return other;
    endfunction

    function int unsigned count(int number);
      if (number == CNT_DESC_DROP)
        return descriptors_dropped;
      return live.counter(number);
    endfunction

    function void mark_counters(bit [31:0] mask);
      for (int k = 0; k < COUNTERS; k++)
        if (mask[k])
          counter_base[k] = count(k);
    endfunction

    function void mark_interrupts();
      for (int k = 0; k < COUNTERS; k++)
        interrupt_base[k] = count(k);
    endfunction

    function string key();
      return $sformatf("%0d:%0d:%0d:%0d:%0d:%0d:%s", start_index, live_index, epoch,
                       last_output, live.beats.size(), live.descriptors.size(), live.key());
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  class scoreboard;

    link_stream  stream;
    candidate    candidates[$];
    realtime     loss_time[$];
    bit          loss_reset[$];
    bit          allow_descriptor_drop;
    string       message;
    int          beats_checked;
    int          descriptors_checked;
    int          max_candidates;
    int          choices_cut;

    function new(link_stream stream);
      this.stream           = stream;
      allow_descriptor_drop = 0;
      beats_checked         = 0;
      descriptors_checked   = 0;
      max_candidates        = 400;
      choices_cut           = 0;
      candidates.push_back(fresh_candidate(0, 0));
    endfunction

    function candidate fresh_candidate(int index, int epoch);
      candidate entry = new();
      entry.base                = new();
      entry.live                = new();
      entry.base_index          = index;
      entry.live_index          = index;
      entry.start_index         = index;
      entry.epoch               = epoch;
      entry.expanded_group      = index / 4 - 1;
      entry.placeholder         = 0;
      entry.last_output         = -1;
      entry.descriptors_dropped = 0;
      foreach (entry.counter_base[k]) begin
        entry.counter_base[k]   = 0;
        entry.interrupt_base[k] = 0;
      end
      return entry;
    endfunction

    // The link stopped, or the core was reset.
    // After a core reset nothing of the old stream can leave, so one
    // placeholder stands for every start that the next alignment may take.
    function void link_lost(realtime now, bit core_reset);
      loss_time.push_back(now);
      loss_reset.push_back(core_reset);
      if (core_reset) begin
        candidate entry;
        int       group = stream.groups();

        // The source builds a wake's first groups ahead of the lanes, so the
        // next alignment may start in any group not yet received in full.
        while (group > 0 && !stream.group_complete(group - 1))
          group--;
        entry = fresh_candidate(4 * group, epochs() - 1);
        entry.placeholder = 1;
        candidates.delete();
        candidates.push_back(entry);
      end
    endfunction

    function int epochs();
      return loss_time.size();
    endfunction

    // ------------------------------------------------------------------
    // Parsing
    // ------------------------------------------------------------------

    function void parse_one(parser_model parser, ref int index);
      panel_t panel = stream.panel_at(index);
      parser.step(stream.blocks[index], index, panel.width, panel.height);
      index++;
    endfunction

    function bit next_beat(candidate entry);
      while (entry.live.beats.size() == 0) begin
        if (entry.live_index >= stream.blocks.size())
          return 0;
        parse_one(entry.live, entry.live_index);
      end
      return 1;
    endfunction

    function bit next_descriptor(candidate entry);
      while (entry.live.descriptors.size() == 0) begin
        if (entry.live_index >= stream.blocks.size())
          return 0;
        parse_one(entry.live, entry.live_index);
      end
      return 1;
    endfunction

    // Parser state just after the last output of a candidate
    function parser_model state_after_output(candidate entry, output int index);
      parser_model parser = entry.base.copy();
      index = entry.base_index;
      while (index <= entry.last_output)
        parse_one(parser, index);
      parser.beats.delete();
      parser.descriptors.delete();
      return parser;
    endfunction

    // ------------------------------------------------------------------
    // Realignment choices
    // ------------------------------------------------------------------

    function int epoch_of(realtime when);
      int count = 0;
      foreach (loss_time[e])
        if (loss_time[e] <= when)
          count = e + 1;
      return count;
    endfunction

    function bit reset_between(int first_epoch, int last_epoch);
      for (int e = first_epoch + 1; e <= last_epoch; e++)
        if (loss_reset[e - 1])
          return 1;
      return 0;
    endfunction

    function void expand(candidate entry, int limit_index, ref candidate grown[$]);
      parser_model stops[$];
      string       stop_keys[$];
      parser_model parser;
      int          index;
      panel_t      panel;
      realtime     earliest;

      if (entry.epoch >= epochs())
        return;
      earliest = loss_time[entry.epoch];

      // States at which the old stream may have stopped
      parser = state_after_output(entry, index);
      for (int guard = 0; guard < 400; guard++) begin
        bit seen = 0;
        foreach (stop_keys[k])
          if (stop_keys[k] == parser.key())
            seen = 1;
        if (!seen) begin
          stops.push_back(parser.copy());
          stop_keys.push_back(parser.key());
        end
        if (index >= stream.blocks.size() || index >= limit_index)
          break;
        panel = stream.panel_at(index);
        if (parser.produces_output(stream.blocks[index], panel.width, panel.height))
          break;
        parse_one(parser, index);
      end

      // Marker groups that arrived after the loss and were not tried yet
      for (int group = entry.expanded_group + 1;
           4 * group <= limit_index && group < stream.groups(); group++) begin
        realtime arrived;
        int      epoch;
        if (!stream.group_complete(group))
          break;
        entry.expanded_group = group;
        if (!stream.marker_group[group])
          continue;
        arrived = stream.group_arrival(group);
        if (arrived < 0 || arrived < earliest)
          continue;
        epoch = epoch_of(arrived);
        if (reset_between(entry.epoch, epoch)) begin
          grown.push_back(fresh_candidate(4 * group, epoch));
        end else begin
          foreach (stops[s]) begin
            candidate child = entry.copy();
            child.live = stops[s].copy();
            child.live.restart();
            child.base        = child.live.copy();
            child.live_index  = 4 * group;
            child.base_index  = 4 * group;
            child.start_index = 4 * group;
            child.epoch          = epoch;
            child.expanded_group = group;
            child.placeholder    = 0;
            child.last_output    = -1;
            grown.push_back(child);
          end
        end
      end
    endfunction

    // Expand every candidate that a later loss may have restarted, with the
    // marker groups that arrived since it was last expanded.
    function void grow(int limit_index);
      candidate pending[$] = candidates;
      for (int round = 0; round < 4 && pending.size() > 0; round++) begin
        candidate fresh[$];
        foreach (pending[c])
          if (pending[c].epoch < epochs())
            expand(pending[c], limit_index, fresh);
        foreach (fresh[f])
          candidates.push_back(fresh[f]);
        pending = fresh;
      end
    endfunction

    function void keep(candidate survivors[$]);
      string keys[$];
      candidates.delete();
      foreach (survivors[s]) begin
        string name = survivors[s].key();
        bit    seen = 0;
        foreach (keys[k])
          if (keys[k] == name)
            seen = 1;
        if (seen)
          continue;
        if (candidates.size() < max_candidates) begin
          candidates.push_back(survivors[s]);
          keys.push_back(name);
        end else begin
          choices_cut++;
        end
      end
    endfunction

    // Where each choice stands, for a failure report
    function void describe();
      foreach (candidates[c])
        $display("  choice %0d: start %0d next %0d epoch %0d last output %0d state %s%s", c,
                 candidates[c].start_index, candidates[c].live_index, candidates[c].epoch,
                 candidates[c].last_output, candidates[c].live.key(),
                 candidates[c].placeholder ? " placeholder" : "");
      foreach (loss_time[e])
        $display("  loss %0d at %0.3f ns%s", e + 1, loss_time[e], loss_reset[e] ? " reset" : "");
    endfunction

    // ------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------

    // Returns 1 when the beat is explained; index gives its stream block.
    function bit check_beat(bit [127:0] data, bit sof, bit eol, output int index,
                            output int start_index);
      candidate survivors[$];
      beat_t    expected;
      string    first_message = "";

      grow(stream.blocks.size());
      index       = -1;
      start_index = -1;
      foreach (candidates[c]) begin
        candidate entry = candidates[c];
        if (entry.placeholder)
          continue;
        if (!next_beat(entry)) begin
          if (first_message == "")
            first_message = "no further beat in the transmitted stream";
          continue;
        end
        expected = entry.live.beats[0];
        if (expected.data == data && expected.sof == sof && expected.eol == eol) begin
          void'(entry.live.beats.pop_front());
          if (expected.index > entry.last_output)
            entry.last_output = expected.index;
          survivors.push_back(entry);
          index       = expected.index;
          start_index = entry.start_index;
        end else if (first_message == "") begin
          first_message = $sformatf("expected block %0d (lane %0d) data %h sof %0d eol %0d",
                                    expected.index, expected.index % 4, expected.data,
                                    expected.sof, expected.eol);
        end
      end
      if (survivors.size() == 0) begin
        message = $sformatf("pixel beat data %h sof %0d eol %0d not explained by %0d choices: %s",
                            data, sof, eol, candidates.size(), first_message);
        return 0;
      end
      keep(survivors);
      beats_checked++;
      return 1;
    endfunction

    function bit check_descriptor(bit [63:0] data, output int index);
      candidate survivors[$];
      string    first_message = "";

      grow(stream.blocks.size());
      index = -1;
      foreach (candidates[c]) begin
        candidate entry = candidates[c];
        bit       found = 0;
        if (entry.placeholder)
          continue;
        while (!found && next_descriptor(entry)) begin
          descriptor_t expected = entry.live.descriptors[0];
          if (expected.data == data) begin
            found = 1;
            index = expected.index;
            if (expected.index > entry.last_output)
              entry.last_output = expected.index;
          end else if (first_message == "") begin
            first_message = $sformatf("expected %h from block %0d", expected.data,
                                      expected.index);
          end
          if (!found && !allow_descriptor_drop)
            break;
          void'(entry.live.descriptors.pop_front());
          if (!found)
            entry.descriptors_dropped++;
        end
        if (found)
          survivors.push_back(entry);
      end
      if (survivors.size() == 0) begin
        message = $sformatf("descriptor %h not explained: %s", data, first_message);
        return 0;
      end
      keep(survivors);
      descriptors_checked++;
      return 1;
    endfunction

    // ------------------------------------------------------------------
    // Counters and interrupt bits decided by the parser
    // ------------------------------------------------------------------

    function void parse_all();
      foreach (candidates[c]) begin
        candidate entry = candidates[c];
        if (!entry.placeholder)
          while (entry.live_index < stream.blocks.size())
            parse_one(entry.live, entry.live_index);
      end
    endfunction

    // Whether some candidate explains a counter value
    function bit counter_matches(int number, int unsigned value, output string expected);
      expected = "";
      foreach (candidates[c]) begin
        candidate    entry = candidates[c];
        int unsigned count = entry.count(number) - entry.counter_base[number];
        expected = {expected, $sformatf(" %0d", count)};
        if (count == value)
          return 1;
      end
      return 0;
    endfunction

    // Keep the choices that explain every masked counter at once
    function bit counters_match(int unsigned values[COUNTERS], bit [31:0] mask);
      candidate survivors[$];
      foreach (candidates[c]) begin
        bit fits = 1;
        for (int k = 0; k < COUNTERS; k++)
          if (mask[k] && candidates[c].count(k) - candidates[c].counter_base[k] != values[k])
            fits = 0;
        if (fits)
          survivors.push_back(candidates[c]);
      end
      if (survivors.size() == 0)
        return 0;
      keep(survivors);
      return 1;
    endfunction

    function int unsigned counter_most(int number);
      int unsigned most = 0;
      foreach (candidates[c]) begin
        candidate    entry = candidates[c];
        int unsigned count = entry.count(number) - entry.counter_base[number];
        if (count > most)
          most = count;
      end
      return most;
    endfunction

    // Interrupt bit of a counter set by some choice, and by every choice
    function bit interrupt_expected(int number);
      foreach (candidates[c]) begin
        candidate entry = candidates[c];
        if (entry.count(number) > entry.interrupt_base[number])
          return 1;
      end
      return 0;
    endfunction

    function bit interrupt_certain(int number);
      foreach (candidates[c]) begin
        candidate entry = candidates[c];
        if (entry.count(number) <= entry.interrupt_base[number])
          return 0;
      end
      return candidates.size() > 0;
    endfunction

    // Keep the choices that explain every masked interrupt bit at once
    function bit interrupts_match(bit [31:0] mask, bit [31:0] set);
      candidate survivors[$];
      foreach (candidates[c]) begin
        bit fits = 1;
        for (int k = 0; k < COUNTERS; k++)
          if (mask[k] && (candidates[c].count(k) > candidates[c].interrupt_base[k]) != set[k])
            fits = 0;
        if (fits)
          survivors.push_back(candidates[c]);
      end
      if (survivors.size() == 0)
        return 0;
      keep(survivors);
      return 1;
    endfunction

    function void counters_cleared(bit [31:0] mask);
      foreach (candidates[c])
        candidates[c].mark_counters(mask);
    endfunction

    function void interrupts_cleared();
      foreach (candidates[c])
        candidates[c].mark_interrupts();
    endfunction

    // Beats or descriptors that the model holds but the core has not sent
    function int outstanding();
      int most = 0;
      foreach (candidates[c]) begin
        int count = candidates[c].live.beats.size() + candidates[c].live.descriptors.size();
        if (count > most)
          most = count;
      end
      return most;
    endfunction

    function int start_of_first();
      return candidates.size() > 0 ? candidates[0].start_index : -1;
    endfunction

  endclass

endpackage
