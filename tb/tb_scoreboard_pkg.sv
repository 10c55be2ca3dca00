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
    int          reset;
    int          cut;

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
      other.reset               = reset;
      other.cut                 = cut;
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
      return $sformatf("%0d:%0d:%0d:%0d:%0d:%0d:%0d:%0d:%s", start_index, live_index, epoch,
                       last_output, live.beats.size(), live.descriptors.size(), reset, cut,
                       live.key());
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
      entry.reset               = -1;
      entry.cut                 = 0;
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

    function void parse_one(candidate entry, parser_model parser, ref int index);
      panel_t panel = stream.panel_from(index, entry.reset, entry.cut);
      parser.step(stream.blocks[index], index, panel.width, panel.height);
      index++;
    endfunction

    function bit next_beat(candidate entry);
      while (entry.live.beats.size() == 0) begin
        if (entry.live_index >= stream.blocks.size())
          return 0;
        parse_one(entry, entry.live, entry.live_index);
      end
      return 1;
    endfunction

    function bit next_descriptor(candidate entry);
      while (entry.live.descriptors.size() == 0) begin
        if (entry.live_index >= stream.blocks.size())
          return 0;
        parse_one(entry, entry.live, entry.live_index);
      end
      return 1;
    endfunction

    // Parser state just after the last output of a candidate
    function parser_model state_after_output(candidate entry, output int index);
      parser_model parser = entry.base.copy();
      index = entry.base_index;
      while (index <= entry.last_output)
        parse_one(entry, parser, index);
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
        panel = stream.panel_from(index, entry.reset, entry.cut);
        if (parser.produces_output(stream.blocks[index], panel.width, panel.height))
          break;
        parse_one(entry, parser, index);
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
    // Control reset
    // ------------------------------------------------------------------

    function bit old_panel_accepts(int index);
      block_t block = stream.blocks[index];
      panel_t panel = stream.panel_at(index);
      if (block.header != SYNC_CONTROL || block.payload[7:0] != TYPE_SDP
          || block.payload[15:8] != SDP_RECTANGLE)
        return 0;
      return rectangle_accepted(block.payload[29:16], block.payload[45:32], block.payload[61:48],
                                block.payload[77:64], panel.width, panel.height);
    endfunction

    // The same choice with the reset's panel from block cut on. Rectangles
    // that it has parsed already from there on are rejected instead.
    function candidate cut_at(candidate entry, int reset, int cut);
      candidate    child = entry.copy();
      descriptor_t kept[$];
      child.reset = reset;
      child.cut   = cut;
      foreach (child.live.descriptors[d])
        if (child.live.descriptors[d].index >= cut) begin
          child.live.rect_accept--;
          child.live.rect_reject++;
        end else begin
          kept.push_back(child.live.descriptors[d]);
        end
      child.live.descriptors = kept;
      return child;
    endfunction

    // The bench does not see the cycle in which the core decodes a
    // rectangle, so each choice is split at the reset's action. The first
    // rectangle judged against the reset's panel may be any one that the old
    // panel accepts and that no output has yet shown decoded, or none.
    // judge_reset() later keeps the choices that the pixel beats allow.
    function int control_reset(realtime action);
      candidate split[$];
      int       reset = stream.control_reset(action);
      foreach (candidates[c]) begin
        candidate entry = candidates[c];
        if (entry.placeholder || (entry.reset >= 0 && stream.reset_end[entry.reset] < 0)) begin
          split.push_back(entry);
          continue;
        end
        for (int index = entry.last_output + 1; index < stream.blocks.size(); index++)
          if (old_panel_accepts(index))
            split.push_back(cut_at(entry, reset, index));
        split.push_back(cut_at(entry, reset, stream.blocks.size()));
      end
      keep(split);
      return reset;
    endfunction

    // Bounds of the core cycle in which the rectangle of a block is checked,
    // from the pixel beats around it. The parser takes blocks in stream
    // order, at most one a cycle. A data block's beat is offered at the
    // second edge after the start of the cycle in which the parser takes it,
    // and a rectangle is checked in the cycle after that one. The lower bound
    // holds only while the output FIFO passes every beat straight through.
    // A realignment between the beat and the rectangle skips blocks that
    // arrived over microseconds, so it only loosens the bounds.
    function void decode_bounds(int index, real period, bit through,
                                output realtime earliest, output realtime latest);
      earliest = -1;
      latest   = -1;
      for (int k = index + 1; k < stream.blocks.size() && k <= index + 64; k++)
        if (stream.offered[k] >= 0) begin
          latest = stream.offered[k] - (k - index + 1) * period;
          break;
        end
      if (through)
        for (int j = index - 1; j >= 0 && j >= index - 64; j--)
          if (stream.offered[j] >= 0) begin
            earliest = stream.offered[j] + (index - j - 1) * period;
            break;
          end
    endfunction

    // A choice stands if its first rectangle against the reset's panel may
    // have been checked at or after the action, and every rectangle before it
    // that the old panel accepts may have been checked before the action.
    function bit judge_reset(int reset, real period, bit through, output string reason);
      candidate survivors[$];
      int       judged = 0;
      realtime  action = stream.reset_action[reset];
      realtime  earliest;
      realtime  latest;
      reason = "";
      foreach (candidates[c]) begin
        candidate entry = candidates[c];
        bit       fits  = 1;
        if (entry.reset != reset) begin
          survivors.push_back(entry);
          continue;
        end
        judged++;
        if (entry.cut < stream.blocks.size() && old_panel_accepts(entry.cut)) begin
          decode_bounds(entry.cut, period, through, earliest, latest);
          if (latest >= 0 && latest < action - 0.001) begin
            fits = 0;
            if (reason == "")
              reason = $sformatf("block %0d's rectangle rejected, but checked by %0.3f ns, before the control reset acted at %0.3f ns",
                                 entry.cut, latest, action);
          end
        end
        for (int index = entry.cut - 1; fits && index >= 0 && index >= entry.cut - 256; index--)
          if (old_panel_accepts(index)) begin
            decode_bounds(index, period, through, earliest, latest);
            if (earliest >= action - 0.001) begin
              fits = 0;
              if (reason == "")
                reason = $sformatf("block %0d's rectangle accepted, but checked at %0.3f ns or later, after the control reset acted at %0.3f ns",
                                   index, earliest, action);
            end
          end
        if (fits)
          survivors.push_back(entry);
      end
      if (judged > 0 && survivors.size() == candidates.size() - judged)
        return 0;
      keep(survivors);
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
            parse_one(entry, entry.live, entry.live_index);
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

    // Most events of one parser counter that the alignment a placeholder
    // stands for may have parsed before its first output: a fresh parser
    // from the placeholder's first group over every group received in full.
    // An alignment at a later marker group, whose parser starts as restart()
    // leaves it, counts no more rejects or other SDPs on fewer blocks, and no
    // more line errors, since its line state meets this one's at the first
    // LINE_START or LINE_END.
    function int unsigned placeholder_most(candidate entry, int number);
      parser_model parser = new();
      int          index;
      if (number == CNT_DESC_DROP)
        return entry.count(number);
      for (int group = entry.start_index / 4;
           4 * group + 3 < stream.arrival.size() && 4 * group + 3 < stream.blocks.size()
           && stream.group_complete(group); group++) begin
        index = 4 * group;
        for (int lane = 0; lane < LANES; lane++)
          parse_one(entry, parser, index);
      end
      return parser.counter(number);
    endfunction

    function int unsigned counter_most(int number);
      int unsigned most = 0;
      foreach (candidates[c]) begin
        candidate    entry = candidates[c];
        int unsigned count = entry.placeholder ? placeholder_most(entry, number)
                                               : entry.count(number);
        count -= entry.counter_base[number];
        if (count > most)
          most = count;
      end
      return most;
    endfunction

    // Interrupt bit of a counter set by some choice, and by every choice. A
    // placeholder sets it if its alignment may have parsed such an event.
    function bit interrupt_expected(int number);
      foreach (candidates[c]) begin
        candidate entry = candidates[c];
        if ((entry.placeholder ? placeholder_most(entry, number) : entry.count(number))
            > entry.interrupt_base[number])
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
