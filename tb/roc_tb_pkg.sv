`timescale 1ns / 1ps

package roc_tb_pkg;

  import roc_model_pkg::*;

  localparam int AXIS_ROW = 0;
  localparam int AXIS_COLUMN = 1;

  localparam int EVENT_CLEAR = 0;
  localparam int EVENT_PORTS = 1;
  localparam int EVENT_DATAPATH = 2;
  localparam int EVENT_LINK = 3;
  localparam int EVENT_KILL = 4;

  // outcomes of one bin's points
  localparam int BIN_DELIVERED = 0;
  localparam int BIN_NOT_PRODUCED = 1;
  localparam int BIN_DATAPATH_FLUSHED = 2;
  localparam int BIN_LINK_FLUSHED = 3;
  localparam int BIN_KILLED = 4;

  // a command is taken within 24 core cycles of its last symbol, and acts at the next frame
  localparam int COMMAND_CYCLES = 26;
  // the enable reaches the hit clock domain within four hit clock cycles
  localparam int ENABLE_SYNC_CYCLES = 8;
  // bounds on the pad-to-store latency in core cycles, kept wide because it is not specified
  localparam int STORE_CYCLES_MIN = 2;
  localparam int STORE_CYCLES_MAX = 24;
  // first point of a bin is written into the output FIFO at edge 11 after its read
  localparam int RESOLVE_CYCLES = 12;
  // a lightly loaded link delivers a point within this many core cycles of its FIFO write
  localparam int DELIVERY_CYCLES = 64;
  localparam int EVENT_SAMPLES = 6;

  // received as the expected words less one run of them: the number missing and the number kept before
  // the run, or -1
  function automatic int stream_gap(logic [31:0] expected[$], logic [31:0] received[$], output int kept);
    int missing;
    kept = 0;
    while (kept < received.size() && kept < expected.size() && received[kept] == expected[kept])
      kept++;
    missing = expected.size() - received.size();
    if (missing < 0)
      return -1;
    for (int w = kept; w < received.size(); w++)
      if (received[w] != expected[w + missing])
        return -1;
    return missing;
  endfunction

  class roc_timing;
    int latency;
    int row_offset;
    int column_offset;
    window_t windows[1:3];

    function new();
      latency = 32;
      row_offset = 0;
      column_offset = 8;
      windows[1] = 8'h97;
      windows[2] = 8'hB5;
      windows[3] = 8'hF1;
    endfunction

    function roc_timing copy();
      roc_timing other;
      other = new();
      other.latency = latency;
      other.row_offset = row_offset;
      other.column_offset = column_offset;
      for (int k = 1; k <= 3; k++)
        other.windows[k] = windows[k];
      return other;
    endfunction

    function int offset(int axis);
      return axis == AXIS_ROW ? row_offset : column_offset;
    endfunction
  endclass

  class roc_hit;
    int axis;
    logic [8:0] addr;
    logic [11:0] raw_time;
    int target_bin;
    int age_low;
    int age_high;
    bit exact_age;
    realtime pad_time;
    int fates;
    int bin;
    bit bad_parity;

    function new(int axis, logic [8:0] addr, logic [11:0] raw_time, int target_bin, int age_low, int age_high);
      this.axis = axis;
      this.addr = addr;
      this.raw_time = raw_time;
      this.target_bin = target_bin;
      this.age_low = age_low;
      this.age_high = age_high;
      exact_age = 1'b0;
      pad_time = 0;
      fates = 0;
      bin = 0;
      bad_parity = 1'b0;
    endfunction
  endclass

  class roc_event;
    int kind;
    int axes;
    realtime start_low;
    realtime start_high;
    realtime end_low;
    realtime end_high;
    bit open;
    int version;
    bit sync;
    int sync_bin;

    function new(int kind, int axes, realtime low, realtime high);
      this.kind = kind;
      this.axes = axes;
      start_low = low;
      start_high = high;
      end_low = high;
      end_high = high;
      open = kind == EVENT_PORTS || kind == EVENT_DATAPATH || kind == EVENT_LINK;
      version = 0;
      sync = 1'b0;
      sync_bin = 0;
      if (open) begin
        end_low = 1.0e12;
        end_high = 1.0e12;
      end
    endfunction
  endclass

  class roc_world;
    real delta;
    real base;
    real enable_lag;
    bit offset_at_store;
    realtime start[$];
    realtime finish[$];

    function roc_world copy();
      roc_world other;
      other = new();
      other.delta = delta;
      other.base = base;
      other.enable_lag = enable_lag;
      other.offset_at_store = offset_at_store;
      other.start = start;
      other.finish = finish;
      return other;
    endfunction
  endclass

  class roc_word;
    logic [31:0] word;
    realtime arrival;

    function new(logic [31:0] word, realtime arrival);
      this.word = word;
      this.arrival = arrival;
    endfunction
  endclass

  // one expected point position
  class roc_entry;
    int bin;
    logic [31:0] alternative[$];
    int version[$];
    bit must;
    int group;
    bit seen;
  endclass

  class roc_group;
    int bin;
    int first;
    int count;
    bit must;
    int outcomes;
    int version;
    int versions[$];
    realtime read_time;
    int point_count;
    roc_hit members[$];
    bit seen;
  endclass

  class roc_env;
    real period;
    realtime release_time;
    realtime segment_start;
    int segment_version;
    roc_timing timings[$];
    roc_event events[$];
    roc_hit hits[$];
    roc_word words[$];
    int errors;
    int error_limit;

    // register side effects with their times
    realtime mask_time[$];
    int mask_axis[$];
    int mask_index[$];
    logic [15:0] mask_value[$];
    realtime injection_time[$];
    logic [1:0] injection_value[$];

    // counters read at the last checkpoint
    int axis_base[2][AXIS_COUNTERS];
    int core_base[CORE_COUNTERS];
    int bad_packets;

    // scoreboard results of the last evaluation
    roc_entry entries[$];
    roc_group groups[$];
    int total_gap;
    int datapath_flushed_low;
    int datapath_flushed_high;
    int link_flushed_low;
    int link_flushed_high;
    int flushed_low;
    roc_tally tally[2];
    realtime prompt_from[$];
    realtime prompt_until[$];

    function new(real period);
      this.period = period;
      errors = 0;
      error_limit = 20;
      tally[0] = new();
      tally[1] = new();
      restart(0);
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit)
        $display("ERROR %0.3f ns: %s", $realtime, text);
    endfunction

    // rst_n clears every domain, register and counter
    function void restart(realtime release_at);
      roc_timing initial_set;
      release_time = release_at;
      segment_start = release_at;
      timings.delete();
      initial_set = new();
      timings.push_back(initial_set);
      segment_version = 0;
      events.delete();
      hits.delete();
      words.delete();
      mask_time.delete();
      mask_axis.delete();
      mask_index.delete();
      mask_value.delete();
      injection_time.delete();
      injection_value.delete();
      for (int a = 0; a < 2; a++)
        for (int c = 0; c < AXIS_COUNTERS; c++)
          axis_base[a][c] = 0;
      for (int c = 0; c < CORE_COUNTERS; c++)
        core_base[c] = 0;
      bad_packets = 0;
      prompt_from.delete();
      prompt_until.delete();
      begin
        roc_event held_off;
        held_off = new(EVENT_PORTS, 3, release_at - 1000.0, release_at - 1000.0);
        held_off.open = 1'b0;
        held_off.end_low = release_at;
        held_off.end_high = release_at + 16.0 * period;
        events.push_back(held_off);
      end
    endfunction

    // a quiet point after which hits, words and counters are judged afresh
    function void checkpoint(realtime at, int axis_counters[2][AXIS_COUNTERS], int core_counters[CORE_COUNTERS]);
      segment_start = at;
      hits.delete();
      words.delete();
      axis_base = axis_counters;
      core_base = core_counters;
      bad_packets = 0;
      prompt_from.delete();
      prompt_until.delete();
    endfunction

    function roc_timing active_timing();
      return timings[timings.size() - 1];
    endfunction

    // timebase of the nominal world
    function real nominal_base();
      return release_time + 2.0 * period;
    endfunction

    function int bin_now(realtime at);
      roc_world world;
      world = nominal_world();
      return bin_at(world, at);
    endfunction

    function roc_world nominal_world();
      roc_world world;
      world = new();
      world.delta = 0.5 * (STORE_CYCLES_MIN + STORE_CYCLES_MAX) * period;
      world.base = nominal_base();
      world.enable_lag = 0.5 * ENABLE_SYNC_CYCLES * period;
      world.offset_at_store = 1'b0;
      foreach (events[e]) begin
        world.start.push_back(0.5 * (events[e].start_low + events[e].start_high));
        world.finish.push_back(0.5 * (events[e].end_low + events[e].end_high));
      end
      return world;
    endfunction

    function int floor_div(real value, real step);
      return $rtoi($floor(value / step));
    endfunction

    function int bin_at(roc_world world, realtime at);
      int bin;
      realtime latest;
      bin = floor_div(at - world.base, 2.0 * period);
      latest = -1.0;
      foreach (events[e])
        if (events[e].kind == EVENT_CLEAR && events[e].sync && world.start[e] <= at && world.start[e] > latest) begin
          latest = world.start[e];
          bin = events[e].sync_bin + floor_div(at - world.start[e], 2.0 * period);
        end
      return bin;
    endfunction

    // start of the frame in which the bin counter shows the given bin, or -1 if it never does
    function realtime time_of_bin(roc_world world, int bin);
      realtime at;
      realtime latest;
      at = world.base + 2.0 * period * bin;
      latest = -1.0;
      foreach (events[e])
        if (events[e].kind == EVENT_CLEAR && events[e].sync && bin >= events[e].sync_bin
            && world.start[e] > latest) begin
          latest = world.start[e];
          at = world.start[e] + 2.0 * period * (bin - events[e].sync_bin);
        end
      return at;
    endfunction

    function int version_at(roc_world world, realtime at);
      int version;
      realtime latest;
      version = segment_version;
      latest = -1.0;
      foreach (events[e])
        if (events[e].kind == EVENT_CLEAR && world.start[e] <= at && world.start[e] > latest) begin
          latest = world.start[e];
          version = events[e].version;
        end
      return version;
    endfunction

    function bit inside_event(int e, roc_world world, realtime at, real lag);
      return at >= world.start[e] + lag && at < world.finish[e] + lag;
    endfunction

    function bit port_off(int axis, roc_world world, realtime at, real lag);
      foreach (events[e])
        if ((events[e].kind == EVENT_PORTS && events[e].axes[axis]) || events[e].kind == EVENT_DATAPATH)
          if (inside_event(e, world, at, lag))
            return 1'b1;
      return 1'b0;
    endfunction

    function bit masked(int axis, logic [8:0] addr, realtime at);
      logic [15:0] table_value[8];
      for (int i = 0; i < 8; i++)
        table_value[i] = 16'h0000;
      foreach (mask_time[m])
        if (mask_time[m] <= at && mask_axis[m] == axis)
          table_value[mask_index[m]] = mask_value[m];
      for (int i = 0; i < 8; i++)
        if (table_value[i][15] && table_value[i][8:0] == addr)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit injected(int axis, realtime at);
      logic [1:0] value;
      value = 2'b00;
      foreach (injection_time[i])
        if (injection_time[i] <= at)
          value = injection_value[i];
      return value[axis];
    endfunction

    function void map_hit(roc_hit hit, int version, output int chip_bin, output int fine);
      int shifted;
      shifted = (int'(hit.raw_time) - timings[version].offset(hit.axis) + 4096) % 4096;
      chip_bin = shifted / 16;
      fine = shifted % 16;
    endfunction

    // fate of one hit in one world; bin, version and read time are valid for a read hit
    function int hit_fate(roc_hit hit, roc_world world, output int bin, output int version, output realtime read_at);
      int fate;
      fate = hit_path(hit, world, bin, version, read_at);

      // the counters leave rst_n through their own synchronizer
      if (fate == (1 << FATE_REFUSED) && hit.pad_time < release_time + 16.0 * period)
        fate |= 1 << FATE_UNCOUNTED;
      return fate;
    endfunction

    function int hit_path(roc_hit hit, roc_world world, output int bin, output int version, output realtime read_at);
      realtime store_at;
      realtime offset_at;
      int chip_bin;
      int fine;
      int age;
      int latency;
      int now_bin;

      bin = 0;
      version = 0;
      read_at = 0;
      if (hit.pad_time < release_time)
        return 1 << FATE_UNCOUNTED;
      foreach (events[e])
        if (events[e].kind == EVENT_KILL && world.start[e] <= hit.pad_time)
          return 1 << FATE_UNCOUNTED;
      if (port_off(hit.axis, world, hit.pad_time, world.enable_lag))
        return 1 << FATE_REFUSED;

      // pad to store
      store_at = hit.pad_time + world.delta;
      foreach (events[e]) begin
        if (events[e].kind == EVENT_KILL && world.start[e] <= store_at)
          return 1 << FATE_UNCOUNTED;
        if ((events[e].kind == EVENT_PORTS && events[e].axes[hit.axis]) || events[e].kind == EVENT_DATAPATH)
          if (world.start[e] <= store_at && world.finish[e] > hit.pad_time)
            return 1 << FATE_FLUSHED;
      end
      offset_at = world.offset_at_store ? store_at : hit.pad_time;
      foreach (events[e])
        if (events[e].kind == EVENT_CLEAR && world.start[e] > offset_at && world.start[e] <= store_at)
          return 1 << FATE_CLEARED_EARLY;
      version = version_at(world, offset_at);
      map_hit(hit, version, chip_bin, fine);
      if (masked(hit.axis, hit.addr, store_at))
        return 1 << FATE_MASKED;
      now_bin = bin_at(world, store_at);
      age = ((now_bin - chip_bin) % 256 + 256) % 256;
      if (age >= 128)
        age -= 256;
      latency = timings[version].latency;
      bin = now_bin - age;
      if (age > latency - 2)
        return 1 << FATE_LATE;
      if (age < -16)
        return 1 << FATE_EARLY;

      // store to read
      read_at = time_of_bin(world, bin + latency);
      foreach (events[e]) begin
        if (events[e].kind == EVENT_CLEAR && world.start[e] > store_at && world.start[e] <= read_at)
          return 1 << FATE_CLEARED_STORED;
        if (events[e].kind == EVENT_DATAPATH && world.start[e] > store_at - 2.0 * period
            && world.start[e] <= read_at + RESOLVE_CYCLES * period)
          return 1 << FATE_CLEARED_STORED;
        if (events[e].kind == EVENT_KILL && world.start[e] <= read_at + RESOLVE_CYCLES * period)
          return 1 << FATE_UNCOUNTED;
      end
      return 1 << FATE_READ;
    endfunction

    // what may become of the points of a bin read at the given time, as a set of outcomes
    function int output_fate(roc_world world, realtime read_at);
      realtime written;
      realtime delivered;
      int outcomes;
      written = read_at + RESOLVE_CYCLES * period;
      delivered = written + DELIVERY_CYCLES * period;
      outcomes = 1 << BIN_DELIVERED;
      foreach (events[e]) begin
        if (events[e].kind == EVENT_KILL && world.start[e] <= delivered)
          outcomes = world.start[e] <= written ? 1 << BIN_KILLED : outcomes | (1 << BIN_KILLED);
        if (events[e].kind == EVENT_DATAPATH && world.start[e] > read_at && world.start[e] <= delivered)
          outcomes = world.start[e] <= written ? 1 << BIN_DATAPATH_FLUSHED : outcomes | (1 << BIN_DATAPATH_FLUSHED);
        if (events[e].kind == EVENT_LINK && world.start[e] <= delivered && world.finish[e] > written)
          outcomes = world.start[e] <= written && world.finish[e] > delivered ? 1 << BIN_LINK_FLUSHED
                     : outcomes | (1 << BIN_LINK_FLUSHED);
      end
      return outcomes;
    endfunction

    // the worlds that matter to a group of hits: the corners of the unspecified latencies, and each
    // event that could touch them swept across its window
    function void relevant_events(roc_hit members[$], ref int relevant[$], output int corners);
      realtime first;
      realtime last;
      int latency;
      bit port_event;
      bit clear_event;

      first = 1.0e12;
      last = 0;
      foreach (members[m]) begin
        if (members[m].pad_time < first)
          first = members[m].pad_time;
        if (members[m].pad_time > last)
          last = members[m].pad_time;
      end
      latency = 0;
      foreach (timings[t])
        if (timings[t].latency > latency)
          latency = timings[t].latency;
      first = first - 2.0 * ENABLE_SYNC_CYCLES * period;
      last = last + (STORE_CYCLES_MAX + 2 * (latency + 20) + RESOLVE_CYCLES + DELIVERY_CYCLES + 8) * period;
      relevant.delete();
      port_event = 1'b0;
      clear_event = 1'b0;
      foreach (events[e])
        if (events[e].start_high >= first && events[e].start_low <= last
            || events[e].end_high >= first && events[e].end_low <= last
            || events[e].kind == EVENT_CLEAR && events[e].sync && events[e].start_low <= last) begin
          relevant.push_back(e);
          if (events[e].kind == EVENT_PORTS || events[e].kind == EVENT_DATAPATH)
            port_event = 1'b1;
          if (events[e].kind == EVENT_CLEAR)
            clear_event = 1'b1;
        end
      corners = 4 * (port_event ? 2 : 1) * (clear_event ? 2 : 1);
    endfunction

    function int world_count(int relevant[$], int corners);
      int sweeps;
      sweeps = 1;
      foreach (relevant[r])
        sweeps += events[relevant[r]].end_high > events[relevant[r]].start_high
                  && events[relevant[r]].end_high < 1.0e11 ? 2 * EVENT_SAMPLES : EVENT_SAMPLES;
      return corners * sweeps;
    endfunction

    function roc_world make_world(roc_world nominal, int relevant[$], int corners, int index);
      roc_world world;
      int corner_index;
      int sweep;
      world = nominal.copy();
      corner_index = index % corners;
      sweep = index / corners;
      world.delta = (corner_index[0] ? STORE_CYCLES_MAX : STORE_CYCLES_MIN) * period;
      world.base = release_time + (corner_index[1] ? 6.0 : -2.0) * period;
      world.enable_lag = 0.5 * ENABLE_SYNC_CYCLES * period;
      world.offset_at_store = 1'b0;
      if (corners == 16 || corners == 8 && has_port_event(relevant))
        world.enable_lag = corner_index[2] ? ENABLE_SYNC_CYCLES * period : 0.0;
      if (corners == 16)
        world.offset_at_store = corner_index[3];
      else if (corners == 8 && !has_port_event(relevant))
        world.offset_at_store = corner_index[2];
      if (sweep == 0)
        return world;
      sweep--;
      foreach (relevant[r]) begin
        int e;
        int samples;
        e = relevant[r];
        samples = events[e].end_high > events[e].start_high && events[e].end_high < 1.0e11 ? 2 * EVENT_SAMPLES
                  : EVENT_SAMPLES;
        if (sweep < samples) begin
          real fraction;
          fraction = real'(sweep % EVENT_SAMPLES) / real'(EVENT_SAMPLES - 1);
          if (sweep < EVENT_SAMPLES) begin
            world.start[e] = events[e].start_low + fraction * (events[e].start_high - events[e].start_low);
            if (world.finish[e] < world.start[e])
              world.finish[e] = world.start[e];
          end else
            world.finish[e] = events[e].end_low + fraction * (events[e].end_high - events[e].end_low);
          return world;
        end
        sweep -= samples;
      end
      return world;
    endfunction

    function bit has_port_event(int relevant[$]);
      foreach (relevant[r])
        if (events[relevant[r]].kind == EVENT_PORTS || events[relevant[r]].kind == EVENT_DATAPATH)
          return 1'b1;
      return 1'b0;
    endfunction

    // expected points, fates and counters of the hits offered since the segment began
    function void evaluate(realtime horizon);
      roc_world nominal;
      roc_hit by_bin[int][$];
      int bin_list[$];
      roc_resolver resolver;
      int previous_bin;
      int previous_version;

      entries.delete();
      groups.delete();
      tally[0].clear();
      tally[1].clear();
      nominal = nominal_world();

      // group the hits by bin in the nominal world
      foreach (hits[h]) begin
        int version;
        int chip_bin;
        int fine;
        int age;
        realtime store_at;
        if (hits[h].pad_time >= horizon)
          continue;
        store_at = hits[h].pad_time + nominal.delta;
        version = version_at(nominal, hits[h].pad_time);
        map_hit(hits[h], version, chip_bin, fine);
        age = ((bin_at(nominal, store_at) - chip_bin) % 256 + 256) % 256;
        if (age >= 128)
          age -= 256;
        hits[h].bin = bin_at(nominal, store_at) - age;
        hits[h].bad_parity = 1'b0;
        if (!by_bin.exists(hits[h].bin))
          bin_list.push_back(hits[h].bin);
        by_bin[hits[h].bin].push_back(hits[h]);
      end
      bin_list.sort();
      foreach (hits[h]) begin
        realtime store_at;
        store_at = hits[h].pad_time + nominal.delta;
        foreach (injection_time[i])
          if (store_at > injection_time[i] - 30.0 * period && store_at < injection_time[i] + 30.0 * period)
            error($sformatf("bench: hit at %0.1f ns stored next to a parity injection change", hits[h].pad_time));
        foreach (mask_time[i])
          if (store_at > mask_time[i] - 30.0 * period && store_at < mask_time[i] + 30.0 * period)
            error($sformatf("bench: hit at %0.1f ns stored next to a mask change", hits[h].pad_time));
      end

      // fates of the members in every world, then the outcomes of the bin
      foreach (bin_list[i]) begin
        roc_group group;
        roc_world world_list[$];
        int relevant[$];
        int corners;
        int worlds;
        int versions[$];
        int fate_of[$];
        int version_of[$];
        realtime read_of[$];
        bit certain;

        group = new();
        group.bin = bin_list[i];
        group.members = by_bin[bin_list[i]];
        group.outcomes = 0;
        group.seen = 1'b0;
        group.version = segment_version;
        group.read_time = 0;
        foreach (group.members[m])
          group.members[m].fates = 0;
        relevant_events(group.members, relevant, corners);
        worlds = world_count(relevant, corners);
        for (int w = 0; w < worlds; w++) begin
          roc_world world;
          world = make_world(nominal, relevant, corners, w);
          foreach (group.members[m]) begin
            int fate;
            int bin;
            int version;
            realtime member_read;
            fate = hit_fate(group.members[m], world, bin, version, member_read);
            if (fate[FATE_READ] && bin != group.bin)
              error($sformatf("bench: a hit of bin %0d falls in bin %0d in another world", group.bin, bin));
            if (fate[FATE_READ] && injected(group.members[m].axis, group.members[m].pad_time + world.delta))
              group.members[m].bad_parity = 1'b1;
            group.members[m].fates |= fate;
            fate_of.push_back(fate);
            version_of.push_back(version);
            read_of.push_back(member_read);
          end
          world_list.push_back(world);
        end
        for (int w = 0; w < worlds; w++) begin
          bit produced;
          bit any;
          int read_version;
          realtime read_at;
          produced = 1'b1;
          any = 1'b0;
          read_version = segment_version;
          read_at = 0;
          foreach (group.members[m]) begin
            int index;
            index = w * group.members.size() + m;
            if (!group.members[m].fates[FATE_READ])
              continue;
            any = 1'b1;
            if (fate_of[index] != (1 << FATE_READ))
              produced = 1'b0;
            else begin
              read_version = version_of[index];
              read_at = read_of[index];
            end
          end
          if (produced && any) begin
            int outcome;
            outcome = output_fate(world_list[w], read_at);
            group.outcomes |= outcome;
            if (outcome[BIN_DELIVERED] && !(read_version inside {versions}))
              versions.push_back(read_version);
            if (w == 0 || group.read_time == 0) begin
              group.version = read_version;
              group.read_time = read_at;
            end
          end else
            group.outcomes |= 1 << BIN_NOT_PRODUCED;
        end
        certain = 1'b1;
        foreach (group.members[m])
          if ($countones(group.members[m].fates) != 1)
            certain = 1'b0;
        group.must = certain && group.outcomes == (1 << BIN_DELIVERED) && versions.size() == 1;
        if (versions.size() == 0)
          versions.push_back(group.version);
        group.versions = versions;
        groups.push_back(group);
      end

      // overflow: the seventh and later stored hits of a bin, per axis in arrival order
      foreach (groups[g]) begin
        int stored[2];
        stored[0] = 0;
        stored[1] = 0;
        foreach (groups[g].members[m]) begin
          roc_hit hit;
          hit = groups[g].members[m];
          if (hit.fates & ((1 << FATE_READ) | (1 << FATE_CLEARED_STORED))) begin
            stored[hit.axis]++;
            if (stored[hit.axis] > SLOTS) begin
              if ($countones(hit.fates) != 1)
                error($sformatf("bench: bin %0d overflows with hits of uncertain fate", groups[g].bin));
              hit.fates = 1 << FATE_OVERFLOW;
            end
          end
        end
      end

      // model points in read order, with held columns and lookahead
      resolver = new();
      previous_bin = -1000;
      previous_version = -1;
      foreach (groups[g]) begin
        candidate_t rows[$];
        candidate_t columns[$];
        candidate_t next_rows[$];
        int version;
        version = groups[g].version;
        if (groups[g].bin != previous_bin + 1 || version != previous_version)
          resolver.drop_held();
        resolver.windows = timings[version].windows;
        candidates(groups[g], version, rows, columns);
        if (g + 1 < groups.size() && groups[g + 1].bin == groups[g].bin + 1 && groups[g + 1].version == version) begin
          candidate_t unused[$];
          candidates(groups[g + 1], version, next_rows, unused);
        end
        resolver.resolve(groups[g].bin[7:0], rows, columns, next_rows);
        groups[g].first = entries.size();
        groups[g].count = 0;
        groups[g].point_count = resolver.points.size();
        if (groups[g].must)
          add_points(groups[g], g, resolver.points, version);
        else if (groups[g].outcomes[BIN_DELIVERED])
          add_alternatives(groups[g], g);
        previous_bin = groups[g].bin;
        previous_version = version;
      end
    endfunction

    function void add_points(roc_group group, int index, logic [31:0] points[$], int version);
      foreach (points[p]) begin
        roc_entry entry;
        entry = new();
        entry.bin = group.bin;
        entry.must = 1'b1;
        entry.group = index;
        entry.version.push_back(version);
        entry.alternative.push_back(points[p]);
        entry.seen = 1'b0;
        entries.push_back(entry);
      end
      group.count = points.size();
    endfunction

    // a bin of uncertain content is resolved alone, once for each timing set it may be read with
    function void add_alternatives(roc_group group, int index);
      roc_resolver alone;
      roc_entry entry;
      alone = new();
      entry = new();
      entry.bin = group.bin;
      entry.must = 1'b0;
      entry.group = index;
      entry.seen = 1'b0;
      foreach (group.versions[a]) begin
        candidate_t rows[$];
        candidate_t columns[$];
        candidate_t none[$];
        candidates(group, group.versions[a], rows, columns);
        alone.windows = timings[group.versions[a]].windows;
        alone.drop_held();
        alone.resolve(group.bin[7:0], rows, columns, none);
        if (alone.points.size() > 1)
          error($sformatf("bench: bin %0d of uncertain content gives %0d points", group.bin, alone.points.size()));
        if (alone.points.size() > 0) begin
          entry.alternative.push_back(alone.points[0]);
          entry.version.push_back(group.versions[a]);
        end
      end
      if (entry.alternative.size() > 0) begin
        entries.push_back(entry);
        group.count = 1;
      end
    endfunction

    function void candidates(roc_group group, int version, ref candidate_t rows[$], ref candidate_t columns[$]);
      rows.delete();
      columns.delete();
      foreach (group.members[m]) begin
        roc_hit hit;
        int chip_bin;
        int fine;
        hit = group.members[m];
        if (!hit.fates[FATE_READ] || hit.bad_parity)
          continue;
        map_hit(hit, version, chip_bin, fine);
        if (hit.axis == AXIS_ROW)
          rows.push_back({hit.addr, fine[3:0]});
        else
          columns.push_back({hit.addr, fine[3:0]});
      end
    endfunction

    function bit prompt_required(realtime at);
      foreach (prompt_from[p])
        if (at >= prompt_from[p] && at < prompt_until[p])
          return 1'b1;
      return 1'b0;
    endfunction

    function bit reset_between(realtime first, realtime second);
      foreach (events[e])
        if ((events[e].kind == EVENT_DATAPATH || events[e].kind == EVENT_LINK) && events[e].start_high >= first
            && events[e].start_low <= second)
          return 1'b1;
      return 1'b0;
    endfunction

    // received points against the expected ones; gaps must be reported by the next loss word
    function void match(realtime horizon);
      int next;
      int gap;
      bit loss_pending;
      int loss_count;
      realtime loss_time;
      realtime previous_loss;
      int words_since_loss;
      int highest_version;
      int search_limit;

      next = 0;
      gap = 0;
      total_gap = 0;
      loss_pending = 1'b0;
      loss_count = 0;
      loss_time = 0;
      previous_loss = -1.0;
      words_since_loss = 0;
      highest_version = -1;
      foreach (words[w]) begin
        roc_word received;
        int found;
        int alternative;
        received = words[w];
        if (received.arrival >= horizon)
          break;
        if (received.word[31:30] == KIND_LOSS) begin
          if (received.word[29:24] != 0)
            error($sformatf("loss word with nonzero bits 29:24: %s", word_text(received.word)));
          if (loss_pending)
            error($sformatf("loss word at %0.1f ns follows the loss word at %0.1f ns without a point",
                            received.arrival, loss_time));
          if (previous_loss >= 0 && words_since_loss < 2047 && !reset_between(previous_loss, received.arrival))
            error($sformatf("loss word at %0.1f ns only %0d words after the previous one", received.arrival,
                            words_since_loss));
          loss_pending = 1'b1;
          loss_count = received.word[23:0];
          loss_time = received.arrival;
          previous_loss = received.arrival;
          words_since_loss = 0;
          continue;
        end
        words_since_loss++;
        if (received.word[0] != ^received.word[31:1])
          error($sformatf("point with bad parity at %0.1f ns: %s", received.arrival, word_text(received.word)));

        // the next expected position that holds this point
        found = -1;
        alternative = -1;
        search_limit = 100000;
        for (int j = next; j < entries.size() && found < 0 && search_limit > 0; j++, search_limit--) begin
          if (groups[entries[j].group].read_time > received.arrival + 100.0)
            break;
          foreach (entries[j].alternative[a])
            if (entries[j].alternative[a] == received.word && found < 0) begin
              found = j;
              alternative = a;
            end
        end
        if (found < 0) begin
          error($sformatf("unexpected point at %0.1f ns: %s", received.arrival, word_text(received.word)));
          continue;
        end
        for (int j = next; j < found; j++)
          if (entries[j].must)
            gap++;
        if (loss_pending) begin
          if (loss_count != gap)
            error($sformatf("loss word at %0.1f ns reports %0d lost points, %0d were missing before the point at %0.1f ns",
                            loss_time, loss_count, gap, received.arrival));
          total_gap += gap;
          gap = 0;
          loss_pending = 1'b0;
        end else if (gap > 0 && prompt_required(received.arrival))
          error($sformatf("%0d points missing before %s at %0.1f ns, and no loss word in their place", gap,
                          word_text(received.word), received.arrival));
        if (entries[found].version[alternative] < highest_version)
          error($sformatf("point at %0.1f ns resolved with an older timing set after a newer one: %s",
                          received.arrival, word_text(received.word)));
        if (entries[found].version[alternative] > highest_version)
          highest_version = entries[found].version[alternative];
        entries[found].seen = 1'b1;
        groups[entries[found].group].seen = 1'b1;
        next = found + 1;
      end
      for (int j = next; j < entries.size(); j++)
        if (entries[j].must)
          gap++;
      if (loss_pending) begin
        if (loss_count != gap)
          error($sformatf("last loss word at %0.1f ns reports %0d lost points, %0d are missing", loss_time,
                          loss_count, gap));
        total_gap += gap;
        gap = 0;
      end
      if (gap > 0) begin
        string first_missing;
        first_missing = "";
        for (int j = 0; j < entries.size() && first_missing == ""; j++)
          if (entries[j].must && !entries[j].seen)
            first_missing = word_text(entries[j].alternative[0]);
        error($sformatf("%0d expected points never delivered nor reported by a loss word (first %s)", gap,
                        first_missing));
        total_gap += gap;
      end
    endfunction

    // observations narrow the fates; the counters must then fit what remains
    function void settle();
      datapath_flushed_low = 0;
      datapath_flushed_high = 0;
      link_flushed_low = 0;
      link_flushed_high = 0;
      flushed_low = 0;
      foreach (groups[g]) begin
        roc_group group;
        int flushed;
        group = groups[g];
        if (group.seen) begin
          foreach (group.members[m])
            if (group.members[m].fates[FATE_READ])
              group.members[m].fates = 1 << FATE_READ;
          continue;
        end
        // an absent point with one hit surely read means the other was not
        if (group.members.size() == 2 && group.point_count > 0 && !group.outcomes[BIN_DATAPATH_FLUSHED]
            && !group.outcomes[BIN_LINK_FLUSHED] && !group.outcomes[BIN_KILLED])
          for (int m = 0; m < 2; m++)
            if (group.members[m].fates == (1 << FATE_READ) && group.members[1 - m].fates[FATE_READ]
                && group.members[1 - m].fates != (1 << FATE_READ))
              group.members[1 - m].fates &= ~(1 << FATE_READ);
        // produced in every world and never delivered: flushed
        flushed = group.point_count;
        if (group.outcomes[BIN_DATAPATH_FLUSHED])
          datapath_flushed_high += flushed;
        if (group.outcomes[BIN_LINK_FLUSHED])
          link_flushed_high += flushed;
        if (!group.outcomes[BIN_NOT_PRODUCED] && !group.outcomes[BIN_KILLED]) begin
          if (group.outcomes[BIN_DATAPATH_FLUSHED] && !group.outcomes[BIN_LINK_FLUSHED])
            datapath_flushed_low += flushed;
          else if (group.outcomes[BIN_LINK_FLUSHED] && !group.outcomes[BIN_DATAPATH_FLUSHED])
            link_flushed_low += flushed;
          else if (group.outcomes[BIN_LINK_FLUSHED] && group.outcomes[BIN_DATAPATH_FLUSHED])
            flushed_low += flushed;
        end
      end
      foreach (groups[g])
        foreach (groups[g].members[m])
          tally[groups[g].members[m].axis].add(groups[g].members[m].fates, groups[g].members[m].bad_parity);
    endfunction

    function void check_counters(int axis_counters[2][AXIS_COUNTERS], int core_counters[CORE_COUNTERS]);
      int delta[AXIS_COUNTERS];
      int core[CORE_COUNTERS];
      string fault;
      int missing_bins[$];
      int bins_low;
      int bins_high;

      for (int a = 0; a < 2; a++) begin
        for (int c = 0; c < AXIS_COUNTERS; c++)
          delta[c] = axis_counters[a][c] - axis_base[a][c];
        fault = tally[a].check(delta);
        if (fault != "")
          error($sformatf("%s counters:%s", a == AXIS_ROW ? "row" : "column", fault));
      end
      for (int c = 0; c < CORE_COUNTERS; c++)
        core[c] = core_counters[c] - core_base[c];

      // whole bins dropped at the queue, plus single points dropped at the FIFO, make up the gaps
      foreach (groups[g])
        if (groups[g].must && groups[g].count > 0 && !groups[g].seen)
          missing_bins.push_back(groups[g].count);
      missing_bins.sort();
      bins_low = 0;
      bins_high = 0;
      for (int i = 0; i < core[COUNT_BINS_LOST] && i < missing_bins.size(); i++) begin
        bins_low += missing_bins[i];
        bins_high += missing_bins[missing_bins.size() - 1 - i];
      end
      if (core[COUNT_BINS_LOST] > missing_bins.size())
        error($sformatf("BINS_LOST %0d, but only %0d bins are missing whole", core[COUNT_BINS_LOST],
                        missing_bins.size()));
      else if (total_gap - core[COUNT_POINTS_LOST] < bins_low || total_gap - core[COUNT_POINTS_LOST] > bins_high)
        error($sformatf("BINS_LOST %0d and POINTS_LOST %0d do not make up the %0d lost points",
                        core[COUNT_BINS_LOST], core[COUNT_POINTS_LOST], total_gap));
      fault = "";
      fault = {fault, roc_tally::range_fault("DP_FLUSHED", core[COUNT_DP_FLUSHED], datapath_flushed_low,
                                             datapath_flushed_high)};
      fault = {fault, roc_tally::range_fault("LINK_FLUSHED", core[COUNT_LINK_FLUSHED], link_flushed_low,
                                             link_flushed_high)};
      if (core[COUNT_DP_FLUSHED] + core[COUNT_LINK_FLUSHED] < datapath_flushed_low + link_flushed_low + flushed_low)
        fault = {fault, $sformatf(" DP_FLUSHED and LINK_FLUSHED together below %0d",
                                  datapath_flushed_low + link_flushed_low + flushed_low)};
      fault = {fault, roc_tally::range_fault("BAD_PACKETS", core[COUNT_BAD_PACKETS], bad_packets, bad_packets)};
      if (fault != "")
        error($sformatf("core counters:%s", fault));
    endfunction

    // trace of the bins whose hits reached the pads in a time range, for debugging a mismatch
    function void dump_bins(realtime from, realtime to);
      foreach (groups[g])
        if (groups[g].members.size() > 0 && groups[g].members[0].pad_time >= from
            && groups[g].members[0].pad_time <= to) begin
          $display("bin %0d: outcomes %b must %0d versions %p entries %0d from %0d seen %0d", groups[g].bin,
                   groups[g].outcomes, groups[g].must, groups[g].versions, groups[g].count, groups[g].first,
                   groups[g].seen);
          foreach (groups[g].members[m])
            $display("  %s hit at %0.1f ns addr %0d time %0d fates %b", groups[g].members[m].axis == 0 ? "row" : "column",
                     groups[g].members[m].pad_time, groups[g].members[m].addr, groups[g].members[m].raw_time,
                     groups[g].members[m].fates);
          for (int j = groups[g].first; j < groups[g].first + groups[g].count; j++)
            foreach (entries[j].alternative[a])
              $display("  expected %s", word_text(entries[j].alternative[a]));
        end
    endfunction

    function string summary();
      int certain;
      int seen;
      int losses;
      int received;
      certain = 0;
      seen = 0;
      foreach (entries[j]) begin
        if (entries[j].must)
          certain++;
        if (entries[j].seen)
          seen++;
      end
      losses = 0;
      received = 0;
      foreach (words[w])
        if (words[w].word[31:30] == KIND_LOSS)
          losses++;
        else
          received++;
      return $sformatf("%0d row and %0d column hits, %0d expected points (%0d certain), %0d points and %0d loss words received, %0d matched, %0d lost",
                       tally[0].offered, tally[1].offered, entries.size(), certain, received, losses, seen, total_gap);
    endfunction

    function int points_seen();
      int count;
      count = 0;
      foreach (words[w])
        if (words[w].word[31] == 1'b0)
          count++;
      return count;
    endfunction

    function bit bin_seen(int bin, realtime since);
      foreach (words[w])
        if (words[w].arrival >= since && words[w].word[31] == 1'b0 && words[w].word[9:2] == bin[7:0])
          return 1'b1;
      return 1'b0;
    endfunction
  endclass

endpackage
