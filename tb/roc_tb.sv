`timescale 1ns / 1ps

module roc_tb;

  import roc_model_pkg::*;
  import roc_tb_pkg::*;

  localparam int PATTERN_NONE = 0;
  localparam int PATTERN_ISOLATED = 1;
  localparam int PATTERN_SATURATE = 2;
  localparam int PATTERN_VIRUS = 3;
  localparam int PATTERN_SPARSE = 4;

  localparam real HIT_INPUT_DELAY = 3.0;
  localparam real DOWNLINK_PERIOD = 40.0;
  localparam real DOWNLINK_PHASE = 1.7;
  localparam real WATCHDOG_NS = 3.0e6;
  // the counters run adds 1.3 M clk cycles of downlink packets in test mode
  localparam real COUNTERS_WATCHDOG_NS = 15.0e6;
  localparam int LOSS_WORD_SPACING = 2048;

  real period;
  real hit_phase;
  string test_name;
  bit verbose;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic hit_row_clk;
  logic [21:0] hit_row_data;
  logic hit_col_clk;
  logic [21:0] hit_col_data;
  logic dl_clk;
  logic [1:0] dl_data;
  wire out_clk;
  wire out_valid;
  wire out_frame;
  wire [15:0] out_data;

  roc_chip dut (
    .hit_row_clk(hit_row_clk),
    .hit_row_data(hit_row_data),
    .hit_col_clk(hit_col_clk),
    .hit_col_data(hit_col_data),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_frame(out_frame),
    .out_data(out_data),
    .dl_clk(dl_clk),
    .dl_data(dl_data),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .clk(clk)
  );

  roc_env env;
  roc_random stimulus;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 7.5;
    // first rise of the row clock, the column clock one clk period later
    if (!$value$plusargs("hit_phase_ns=%f", hit_phase))
      hit_phase = 0.8 * period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    clk = 1'b0;
    forever #(period / 2.0) clk = ~clk;
  end

  // both hit clocks are locked to clk at twice its period, each with its own fixed phase
  initial begin
    hit_row_clk = 1'b0;
    #(hit_phase);
    forever begin
      hit_row_clk = 1'b1;
      #(period);
      hit_row_clk = 1'b0;
      #(period);
    end
  end

  initial begin
    hit_col_clk = 1'b0;
    #(hit_phase + period);
    forever begin
      hit_col_clk = 1'b1;
      #(period);
      hit_col_clk = 1'b0;
      #(period);
    end
  end

  // the linkreset run moves the downlink phase between packets, by stretching one low phase
  real downlink_shift = 0.0;

  initial begin
    dl_clk = 1'b0;
    #(DOWNLINK_PHASE);
    forever begin
      dl_clk = 1'b1;
      #(DOWNLINK_PERIOD / 2.0);
      dl_clk = 1'b0;
      #(DOWNLINK_PERIOD / 2.0 + downlink_shift);
      downlink_shift = 0.0;
    end
  end

  bit pattern_paused;
  bit link_quiet;
  bit clocked_hits;
  bit bist_first_read;

  // hit ports
  roc_hit port_queue[2][$];
  int pattern[2];
  int pattern_age;
  int sent_in_burst[2];

  function automatic int chip_bin(int bin);
    return ((bin % 256) + 256) % 256;
  endfunction

  function automatic logic [11:0] time_stamp(int bin_number, int fine, int offset);
    return 12'((16 * chip_bin(bin_number) + fine + offset + 4096) % 4096);
  endfunction

  function automatic logic [8:0] particle_address(int bin, int axis);
    // the column address also steps every 512 bins, so that no two bins of a run give the same point
    return axis == AXIS_ROW ? 9'((bin * 151 + 7) % 512) : 9'((bin * 233 + 99 + (bin / 512) * 71) % 512);
  endfunction

  // arguments of a constructor are kept to plain variables, because Verilator 5.046 passes zero for a function
  // call written there
  function automatic roc_hit make_hit(int axis, logic [8:0] addr, logic [11:0] stamp, int target, int low, int high);
    roc_hit hit;
    hit = new(axis, addr, stamp, target, low, high);
    return hit;
  endfunction

  function automatic roc_hit pattern_hit(int axis, int now_bin);
    int target;
    int kind;
    target = now_bin - pattern_age;
    kind = pattern[axis];
    case (kind)
      PATTERN_ISOLATED, PATTERN_SPARSE: begin
        bit particle;
        particle = kind == PATTERN_ISOLATED ? target % 3 == 0 : target % 5 == 0 || target % 5 == 2;
        if (particle)
          return make_hit(axis, particle_address(target, axis), time_stamp(target, 12, 0), target, -100, 100);
        return make_hit(axis, 9'(stimulus.below(512)), time_stamp(target, axis == AXIS_ROW ? 4 : 12, 0), target,
                        -100, 100);
      end
      PATTERN_SATURATE:
        return make_hit(axis, particle_address(target, axis), time_stamp(target, 12, 0), target, -100, 100);
      default: begin
        int bin;
        int slot;
        logic [8:0] base;
        bin = target + ((6 - target % 6) % 6);
        slot = 5 - (bin - target);
        base = (slot % 2 == 1) == (axis == AXIS_ROW) ? 9'h0AA : 9'h155;
        base = base ^ 9'((slot / 2) << 7);
        if (axis == AXIS_ROW)
          return make_hit(axis, base, time_stamp(bin, slot % 2 == 0 ? 15 : 8, 0), bin, -100, 100);
        return make_hit(axis, base, time_stamp(bin, slot % 2 == 0 ? 0 : 7, 0), bin, -100, 100);
      end
    endcase
  endfunction

  function automatic roc_hit choose_hit(int axis, realtime sample_at);
    int now_bin;
    roc_hit hit;
    now_bin = env.bin_now(sample_at);
    hit = null;
    if (port_queue[axis].size() > 0) begin
      int age;
      age = now_bin - port_queue[axis][0].target_bin;
      if (age >= port_queue[axis][0].age_low) begin
        hit = port_queue[axis].pop_front();
        if (age > hit.age_high || hit.exact_age && age != hit.age_low)
          env.error($sformatf("bench: %s hit for bin %0d sent at age %0d, planned %0d to %0d",
                              axis == AXIS_ROW ? "row" : "column", hit.target_bin, age, hit.age_low, hit.age_high));
      end
    end
    if (hit == null && pattern[axis] != PATTERN_NONE && !pattern_paused)
      hit = pattern_hit(axis, now_bin);
    if (hit != null) begin
      hit.pad_time = sample_at;
      env.hits.push_back(hit);
      sent_in_burst[axis]++;
    end
    return hit;
  endfunction

  function automatic logic [21:0] idle_data();
    return {1'b0, 21'(stimulus.next())};
  endfunction

  // in test mode the ports sample on clk, and the test drives them itself
  always @(posedge hit_row_clk) begin
    roc_hit hit;
    hit = env == null || clocked_hits ? null : choose_hit(AXIS_ROW, $realtime + 2.0 * period);
    #(HIT_INPUT_DELAY);
    if (!clocked_hits)
      hit_row_data = hit == null ? idle_data() : hit_data(hit.addr, hit.raw_time);
  end

  always @(posedge hit_col_clk) begin
    roc_hit hit;
    hit = env == null || clocked_hits ? null : choose_hit(AXIS_COLUMN, $realtime + 2.0 * period);
    #(HIT_INPUT_DELAY);
    if (!clocked_hits)
      hit_col_data = hit == null ? idle_data() : hit_data(hit.addr, hit.raw_time);
  end

  // directed hits, given after the offset step
  function automatic roc_hit offer(int axis, int bin, int fine, logic [8:0] addr, int age_low = -10,
                                   int age_high = 10);
    roc_hit hit;
    roc_timing timing;
    int time_value;
    timing = env.active_timing();
    time_value = 16 * bin + fine;
    hit = make_hit(axis, addr, time_stamp(0, time_value, timing.offset(axis)), time_value >>> 4, age_low, age_high);
    port_queue[axis].push_back(hit);
    return hit;
  endfunction

  // a row at (bin, fine) and a column whose time is the given difference earlier
  function automatic void offer_pair(int bin, int fine, int difference, logic [8:0] row_addr,
                                     logic [8:0] column_addr);
    int column_time;
    column_time = 16 * bin + fine - difference;
    void'(offer(AXIS_ROW, bin, fine, row_addr));
    void'(offer(AXIS_COLUMN, column_time >>> 4, column_time & 15, column_addr));
  endfunction

  task automatic wait_ports_idle();
    while (port_queue[0].size() > 0 || port_queue[1].size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_bins(int count);
    repeat (2 * count)
      @(posedge clk);
  endtask

  // downlink
  bit downlink_active;
  logic [1:0] downlink_idle;

  always @(negedge dl_clk)
    if (!downlink_active)
      dl_data = downlink_idle;

  task automatic send_packet(logic [3:0] opcode, logic [7:0] address, logic [15:0] data, bit corrupt,
                             output realtime last_symbol);
    logic [39:0] bits;
    bits = packet_bits(opcode, address, data);
    if (corrupt)
      bits[0] = ~bits[0];
    downlink_active = 1'b1;
    for (int i = 0; i < 20; i++) begin
      @(negedge dl_clk);
      dl_data = packet_symbol(bits, i);
    end
    @(posedge dl_clk);
    last_symbol = $realtime;
    downlink_active = 1'b0;
  endtask

  // register model
  logic [15:0] register_value[256];
  int bist_state;
  realtime bist_taken;
  realtime bist_last_running;
  int interval_event[4];
  int bist_event;
  int enable_event[2];

  function automatic logic [15:0] writable(logic [7:0] address);
    if (address == REG_RESET || address == REG_CONFIG)
      return 16'h000F;
    if (address == REG_LATENCY)
      return 16'h007F;
    if (address inside {REG_OFFSETS, REG_WINDOW_1, REG_WINDOW_2, REG_WINDOW_3, REG_BIN_SYNC})
      return 16'h00FF;
    if (address >= 8'h10 && address <= 8'h1F)
      return 16'h81FF;
    return 16'h0000;
  endfunction

  function automatic void reset_registers();
    for (int a = 0; a < 256; a++)
      register_value[a] = 16'h0000;
    register_value[REG_CONFIG] = 16'h0003;
    register_value[REG_LATENCY] = 16'h0020;
    register_value[REG_OFFSETS] = 16'h0080;
    register_value[REG_WINDOW_1] = 16'h0097;
    register_value[REG_WINDOW_2] = 16'h00B5;
    register_value[REG_WINDOW_3] = 16'h00F1;
    bist_state = 0;
    for (int i = 0; i < 4; i++)
      interval_event[i] = -1;
    enable_event[0] = -1;
    enable_event[1] = -1;
    bist_event = -1;
  endfunction

  function automatic roc_timing shadow_timing();
    roc_timing timing;
    timing = new();
    timing.latency = register_value[REG_LATENCY][6:0];
    timing.row_offset = register_value[REG_OFFSETS][3:0];
    timing.column_offset = register_value[REG_OFFSETS][7:4];
    timing.windows[1] = register_value[REG_WINDOW_1][7:0];
    timing.windows[2] = register_value[REG_WINDOW_2][7:0];
    timing.windows[3] = register_value[REG_WINDOW_3][7:0];
    return timing;
  endfunction

  function automatic int open_interval(int kind, int axes, realtime last_symbol);
    roc_event item;
    item = new(kind, axes, last_symbol, last_symbol + COMMAND_CYCLES * period);
    env.events.push_back(item);
    return env.events.size() - 1;
  endfunction

  function automatic void close_interval(int index, realtime low, realtime high);
    if (index < 0)
      return;
    env.events[index].end_low = low;
    env.events[index].end_high = high;
    env.events[index].open = 1'b0;
  endfunction

  // the side effects that the bench must know of, with the window in which each takes place
  function automatic void register_effects(logic [7:0] address, logic [15:0] old_value, logic [15:0] data,
                                           realtime last_symbol);
    realtime low;
    realtime high;
    low = last_symbol;
    high = last_symbol + COMMAND_CYCLES * period;
    if (address == REG_CONTROL) begin
      if (data[0] || data[1]) begin
        roc_event clear;
        env.timings.push_back(shadow_timing());
        clear = new(EVENT_CLEAR, 0, low, high);
        clear.version = env.timings.size() - 1;
        if (data[1]) begin
          int target;
          clear.sync = 1'b1;
          target = env.bin_now(high) + 1024;
          clear.sync_bin = target - chip_bin(target) + int'(register_value[REG_BIN_SYNC][7:0]);
        end
        env.events.push_back(clear);
      end
      if (data[2] && bist_state != 1) begin
        bist_state = 1;
        bist_taken = high;
        bist_last_running = low;
        bist_event = open_interval(EVENT_DATAPATH, 3, last_symbol);
      end
    end
    if (address == REG_RESET)
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        int kind;
        int axes;
        kind = bit_index == 0 ? EVENT_DATAPATH : bit_index == 3 ? EVENT_LINK : EVENT_PORTS;
        axes = bit_index == 1 ? 1 : bit_index == 2 ? 2 : 3;
        if (data[bit_index] && !old_value[bit_index])
          interval_event[bit_index] = open_interval(kind, axes, last_symbol);
        if (!data[bit_index] && old_value[bit_index]) begin
          close_interval(interval_event[bit_index], low, high);
          interval_event[bit_index] = -1;
        end
      end
    if (address == REG_CONFIG) begin
      for (int axis = 0; axis < 2; axis++) begin
        if (!data[axis] && old_value[axis])
          enable_event[axis] = open_interval(EVENT_PORTS, 1 << axis, last_symbol);
        if (data[axis] && !old_value[axis]) begin
          close_interval(enable_event[axis], low, high);
          enable_event[axis] = -1;
        end
      end
      if (data[3:2] != old_value[3:2]) begin
        env.injection_time.push_back(0.5 * (low + high));
        env.injection_value.push_back(data[3:2]);
      end
    end
    if (address >= 8'h10 && address <= 8'h1F) begin
      env.mask_time.push_back(0.5 * (low + high));
      env.mask_axis.push_back(address >= 8'h18 ? AXIS_COLUMN : AXIS_ROW);
      env.mask_index.push_back(address[2:0]);
      env.mask_value.push_back(data & 16'h81FF);
    end
  endfunction

  task automatic write_register(logic [7:0] address, logic [15:0] data, output realtime last_symbol);
    logic [15:0] old_value;
    send_packet(OPCODE_WRITE, address, data, 1'b0, last_symbol);
    if (verbose)
      $display("%0.1f ns: write %02h %04h", last_symbol, address, data);
    old_value = register_value[address];
    register_value[address] = data & writable(address);
    register_effects(address, old_value, data, last_symbol);
  endtask

  task automatic write(logic [7:0] address, logic [15:0] data);
    realtime last_symbol;
    write_register(address, data, last_symbol);
  endtask

  // status words
  logic [31:0] status_words[$];
  realtime status_times[$];
  bit link_in_reset;

  task automatic read_register(logic [7:0] address, output logic [15:0] value, output realtime last_symbol);
    realtime deadline;
    if (status_words.size() > 0) begin
      env.error($sformatf("unrequested status word: %s", word_text(status_words[0])));
      status_words.delete();
      status_times.delete();
    end
    send_packet(OPCODE_READ, address, 16'(stimulus.next()), 1'b0, last_symbol);

    // taken within 24 core cycles and out within 60 ns, sampled a quarter period later
    deadline = last_symbol + 24.0 * period + 60.0 + 0.75 * 2.0 * period;
    if (link_in_reset)
      deadline = deadline + 200.0;
    while (status_words.size() == 0 && $realtime <= deadline)
      @(posedge clk or negedge clk);
    value = 16'hXXXX;
    if (link_in_reset) begin
      if (status_words.size() > 0)
        env.error($sformatf("read of %02h during an output link reset gave a status word", address));
      status_words.delete();
      status_times.delete();
      return;
    end
    if (status_words.size() == 0) begin
      env.error($sformatf("no status word for the read of %02h sent at %0.1f ns", address, last_symbol));
      return;
    end
    if (status_words[0][23:16] != address)
      env.error($sformatf("status word for %02h carries address %02h", address, status_words[0][23:16]));
    if (status_words[0][29:24] != 0)
      env.error($sformatf("status word with nonzero bits 29:24: %08h", status_words[0]));
    value = status_words[0][15:0];
    if (verbose)
      $display("%0.1f ns: read %02h %04h, status word at %0.1f ns", last_symbol, address, value, status_times[0]);
    void'(status_words.pop_front());
    void'(status_times.pop_front());
  endtask

  function automatic void expect_value(string name, logic [15:0] value, logic [15:0] expected);
    if (value !== expected)
      env.error($sformatf("%s reads %04h, expected %04h", name, value, expected));
  endfunction

  // BIN_NOW is sampled when the core takes the packet
  function automatic void check_bin_now(logic [15:0] value, realtime last_symbol);
    int low;
    int high;
    roc_world world;
    realtime late;
    late = last_symbol + 24.0 * period;
    low = 1 << 30;
    high = -(1 << 30);
    for (int corner = 0; corner < 2; corner++) begin
      world = env.nominal_world();
      world.base = env.release_time + (corner == 0 ? 6.0 : -2.0) * period;
      foreach (env.events[e])
        if (env.events[e].kind == EVENT_CLEAR && env.events[e].sync)
          world.start[e] = corner == 0 ? env.events[e].start_high : env.events[e].start_low;
      if (env.bin_at(world, last_symbol) < low)
        low = env.bin_at(world, last_symbol);
      if (env.bin_at(world, late) > high)
        high = env.bin_at(world, late);
    end
    if (value[15:8] != 0 || chip_bin(int'(value[7:0]) - low) > high - low)
      env.error($sformatf("BIN_NOW reads %04h, expected %0d to %0d", value, chip_bin(low), chip_bin(high)));
  endfunction

  task automatic check_register(logic [7:0] address);
    logic [15:0] value;
    realtime last_symbol;
    read_register(address, value, last_symbol);
    if (link_in_reset)
      return;
    if (address == REG_BIN_NOW)
      check_bin_now(value, last_symbol);
    else if (address == REG_ID)
      expect_value("ID", value, CHIP_ID);
    else if (address == REG_BIST_STATUS)
      check_bist_status(value, last_symbol);
    else if (address < 8'h20 || address > 8'h44 || address inside {[8'h29 : 8'h2F], [8'h39 : 8'h3F]})
      expect_value($sformatf("register %02h", address), value, register_value[address]);
  endtask

  // BIST runs from the take of BIST_START until done, at most 2,600 cycles later
  function automatic void check_bist_status(logic [15:0] value, realtime last_symbol);
    if (bist_state == 0)
      expect_value("BIST_STATUS", value, 16'h0000);
    else if (bist_state == 2)
      expect_value("BIST_STATUS", value, 16'h8000);
    else if (value == 16'h4000) begin
      if (last_symbol > bist_taken + 2600.0 * period)
        env.error($sformatf("BIST still running %0.0f cycles after its start", (last_symbol - bist_taken) / period));
      bist_last_running = last_symbol;
    end else if (value == 16'h8000) begin
      bist_state = 2;
      close_interval(bist_event, bist_last_running, last_symbol + 24.0 * period);
      bist_event = -1;
    end else
      env.error($sformatf("BIST_STATUS reads %04h during BIST, expected 4000 or 8000", value));
  endfunction

  task automatic read_counters(output int axis_counters[2][AXIS_COUNTERS], output int core_counters[CORE_COUNTERS]);
    logic [15:0] value;
    realtime last_symbol;
    for (int axis = 0; axis < 2; axis++)
      for (int c = 0; c < AXIS_COUNTERS; c++) begin
        read_register(8'((axis == AXIS_ROW ? REG_ROW_COUNTERS : REG_COLUMN_COUNTERS) + c), value, last_symbol);
        axis_counters[axis][c] = int'(value);
      end
    for (int c = 0; c < CORE_COUNTERS; c++) begin
      read_register(8'(REG_CORE_COUNTERS + c), value, last_symbol);
      core_counters[c] = int'(value);
    end
  endtask

  // output link
  logic [15:0] upper_half;
  bit in_word;
  realtime upper_time;
  realtime last_word_time;
  realtime out_clk_rise;
  realtime rst_change;
  bit link_checks;
  realtime link_closed_from;
  realtime link_closed_until;
  bit upper_logging;
  realtime upper_log[$];

  always @(posedge out_clk) begin
    if (link_checks && rst_n === 1'b1 && $realtime - rst_change > 8.0 * period) begin
      if (out_clk_rise > 0 && ($realtime - out_clk_rise < 2.0 * period - 0.01 || $realtime - out_clk_rise > 2.0 * period + 0.01))
        env.error($sformatf("out_clk period %0.3f ns", $realtime - out_clk_rise));
      if ($isunknown({out_valid, out_frame, out_data}))
        env.error("output link unknown");
      else if (link_quiet && out_valid)
        env.error("word on the link during an output link reset");
      else if (out_valid) begin
        if (out_frame) begin
          if (in_word)
            env.error("upper half of a word where the lower half was due");
          if ($realtime > link_closed_from && $realtime < link_closed_until)
            env.error("word starts during an output link reset");
          if (upper_logging)
            upper_log.push_back($realtime);
          upper_half = out_data;
          upper_time = $realtime;
          in_word = 1'b1;
        end else if (!in_word)
          env.error("lower half of a word without its upper half");
        else begin
          in_word = 1'b0;
          last_word_time = $realtime;
          if (upper_half[15:14] == KIND_STATUS) begin
            status_words.push_back({upper_half, out_data});
            status_times.push_back(upper_time);
          end else
          begin
            roc_word received;
            received = new({upper_half, out_data}, upper_time);
            env.words.push_back(received);
            if (verbose && upper_half[15:14] == KIND_LOSS)
              $display("%0.1f ns: %s", upper_time, word_text(received.word));
          end
        end
      end else begin
        if (in_word)
          env.error("word cut after its upper half");
        in_word = 1'b0;
        if (out_frame !== 1'b0 || out_data !== 16'h0000)
          env.error($sformatf("idle link shows frame %b data %04h", out_frame, out_data));
      end
    end
    out_clk_rise = $realtime;
  end

  always @(negedge out_clk) begin
    if (link_checks && rst_n === 1'b1 && $realtime - rst_change > 8.0 * period)
      if ($realtime - out_clk_rise < period - 0.01 || $realtime - out_clk_rise > period + 0.01)
        env.error($sformatf("out_clk high for %0.3f ns", $realtime - out_clk_rise));
  end

  // data leaves three quarters of an out_clk period before the edge that samples it
  always @(out_valid or out_frame or out_data)
    if (link_checks && rst_n === 1'b1 && $realtime - rst_change > 8.0 * period)
      if ($realtime - out_clk_rise < 0.5 * period - 0.01 || $realtime - out_clk_rise > 0.5 * period + 0.01)
        env.error($sformatf("output link changes %0.3f ns after the out_clk edge", $realtime - out_clk_rise));

  // every output low while rst_n is asserted
  always @(posedge clk or negedge clk)
    if (link_checks && rst_n === 1'b0 && $realtime - rst_change > 2.0)
      if ({out_clk, out_valid, out_frame, out_data} !== 19'd0)
        env.error($sformatf("outputs not low in reset: out_clk %b valid %b frame %b data %04h", out_clk,
                            out_valid, out_frame, out_data));

  always @(rst_n) begin
    rst_change = $realtime;
    out_clk_rise = 0;
  end

  // reset
  task automatic reset_chip(int low_cycles);
    realtime release_at;
    @(negedge clk);
    rst_change = $realtime;
    rst_n = 1'b0;
    repeat (low_cycles)
      @(negedge clk);
    release_at = $realtime + 0.25 * period;
    env.restart(release_at);
    reset_registers();
    link_in_reset = 1'b0;
    in_word = 1'b0;
    status_words.delete();
    status_times.delete();
    #(0.25 * period);
    rst_change = $realtime;
    rst_n = 1'b1;
    repeat (40)
      @(posedge clk);
  endtask

  task automatic stop_traffic();
    pattern[0] = PATTERN_NONE;
    pattern[1] = PATTERN_NONE;
  endtask

  task automatic start_traffic(int kind);
    pattern[0] = kind;
    pattern[1] = kind;
  endtask

  // every hit read, resolved and delivered
  task automatic wait_quiet();
    int latency;
    stop_traffic();
    wait_ports_idle();
    latency = env.active_timing().latency;
    foreach (env.timings[t])
      if (env.timings[t].latency > latency)
        latency = env.timings[t].latency;
    wait_bins(latency + 40);
    while ($realtime - last_word_time < 2000.0)
      #(500.0);
  endtask

  task automatic finish_segment();
    int dump_from;
    int dump_to;
    int axis_counters[2][AXIS_COUNTERS];
    int core_counters[CORE_COUNTERS];
    realtime now;
    wait_quiet();
    now = $realtime;
    env.evaluate(now);
    env.match(now);
    env.settle();
    read_counters(axis_counters, core_counters);
    env.check_counters(axis_counters, core_counters);
    $display("segment at %0.1f ns: %s", now, env.summary());
    if ($value$plusargs("dump_from=%d", dump_from) && $value$plusargs("dump_to=%d", dump_to))
      env.dump_bins(dump_from, dump_to);
    env.checkpoint($realtime, axis_counters, core_counters);
  endtask

  // a few lone particles, so that a pending loss word comes out
  task automatic tail_points(int count);
    int bin;
    bin = env.bin_now($realtime) + 12;
    for (int i = 0; i < count; i++)
      offer_pair(bin + 4 * i, 12, env.active_timing().column_offset - env.active_timing().row_offset,
                 particle_address(bin + 4 * i, AXIS_ROW), particle_address(bin + 4 * i, AXIS_COLUMN));
    wait_ports_idle();
  endtask

  task automatic finish_run();
    if (env.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", env.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk)
    if (env != null && env.errors > env.error_limit) begin
      $display("too many errors, stopping");
      finish_run();
    end

  initial begin
    #1;
    #(test_name == "counters" ? COUNTERS_WATCHDOG_NS : WATCHDOG_NS);
    env.error("watchdog: the run did not finish");
    finish_run();
  end

  // model and encoder checks against values worked out by hand
  function automatic void self_check();
    roc_resolver resolver;
    candidate_t rows[$];
    candidate_t columns[$];
    candidate_t next_rows[$];
    candidate_t none[$];

    if (crc8(28'h2000000) != 8'h2C || crc8(28'h1040028) != 8'h65 || crc8(28'h241BEEF) != 8'hDB)
      env.error("bench: CRC-8 differs from the hand-computed values");
    if (packet_bits(OPCODE_WRITE, 8'h1F, 16'h81FF) != 40'hE_11F81FF_A3)
      env.error("bench: packet layout differs from the hand-computed value");
    if (point_word(KIND_AMBIGUOUS, 0, 9'd3, 9'd5, 8'd10, 1'b1) != 32'h4018_142A)
      env.error("bench: point word layout");

    // example of the specification: all windows [0, 15]
    resolver = new();
    for (int k = 1; k <= 3; k++)
      resolver.windows[k] = 8'hF0;
    rows.push_back({9'd1, 4'd15});
    columns.push_back({9'd7, 4'd14});
    next_rows.push_back({9'd2, 4'd0});
    resolver.resolve(8'd10, rows, columns, next_rows);
    if (resolver.points.size() != 1 || resolver.points[0] != point_word(KIND_AMBIGUOUS, 0, 9'd1, 9'd7, 8'd10, 1'b0))
      env.error("bench: model misses the ambiguous point of bin 10 in the example");
    resolver.resolve(8'd11, next_rows, none, none);
    if (resolver.points.size() != 1 || resolver.points[0] != point_word(KIND_AMBIGUOUS, 0, 9'd2, 9'd7, 8'd11, 1'b1))
      env.error("bench: model misses the ambiguous point of bin 11 in the example");

    // the same two fine units later: one bin, two ambiguous points
    resolver.drop_held();
    rows.delete();
    columns.delete();
    rows.push_back({9'd1, 4'd1});
    rows.push_back({9'd2, 4'd2});
    columns.push_back({9'd7, 4'd0});
    resolver.resolve(8'd11, rows, columns, none);
    if (resolver.points.size() != 2 || resolver.points[0][31:30] != KIND_AMBIGUOUS || resolver.points[1][31:30] != KIND_AMBIGUOUS)
      env.error("bench: model misses the shifted example");

    // cross-boundary column of the design review: both pairs ambiguous
    resolver = new();
    resolver.windows[1] = 8'h97;
    resolver.windows[2] = 8'hB5;
    resolver.windows[3] = 8'hF1;
    rows.delete();
    columns.delete();
    next_rows.delete();
    rows.push_back({9'd10, 4'd12});
    columns.push_back({9'd20, 4'd10});
    next_rows.push_back({9'd11, 4'd2});
    resolver.resolve(8'd40, rows, columns, next_rows);
    if (resolver.points.size() != 1 || resolver.points[0] != point_word(KIND_AMBIGUOUS, 0, 9'd10, 9'd20, 8'd40, 1'b0))
      env.error("bench: model accepts the older pair of the cross-boundary case");
    resolver.resolve(8'd41, next_rows, none, none);
    if (resolver.points.size() != 1 || resolver.points[0] != point_word(KIND_AMBIGUOUS, 0, 9'd11, 9'd20, 8'd41, 1'b1))
      env.error("bench: model accepts the newer pair of the cross-boundary case");

    // a lone particle in window 1 is accepted in pass 1
    resolver.drop_held();
    rows.delete();
    columns.delete();
    rows.push_back({9'd3, 4'd12});
    columns.push_back({9'd4, 4'd4});
    resolver.resolve(8'd7, rows, columns, none);
    if (resolver.points.size() != 1 || resolver.points[0] != point_word(KIND_ACCEPTED, 2'd1, 9'd3, 9'd4, 8'd7, 1'b0))
      env.error("bench: model misses a lone particle");
  endfunction

  // tests

  task automatic assert_reset();
    roc_event kill;
    @(negedge clk);
    rst_change = $realtime;
    rst_n = 1'b0;
    kill = new(EVENT_KILL, 0, $realtime, $realtime);
    env.events.push_back(kill);
  endtask

  task automatic release_reset();
    realtime release_at;
    @(negedge clk);
    release_at = $realtime + 0.25 * period;
    env.restart(release_at);
    reset_registers();
    link_in_reset = 1'b0;
    link_quiet = 1'b0;
    in_word = 1'b0;
    status_words.delete();
    status_times.delete();
    #(0.25 * period);
    rst_change = $realtime;
    rst_n = 1'b1;
    repeat (40)
      @(posedge clk);
  endtask

  // a command whose frame is uncertain, with no new hit near it
  task automatic write_paused(logic [7:0] address, logic [15:0] data);
    realtime last_symbol;
    fork
      begin
        #(20 * DOWNLINK_PERIOD - 280.0);
        pattern_paused = 1'b1;
      end
    join_none
    write_register(address, data, last_symbol);
    #((COMMAND_CYCLES + 8) * period);
    pattern_paused = 1'b0;
  endtask

  task automatic drive_symbols(logic [1:0] symbols[$]);
    downlink_active = 1'b1;
    foreach (symbols[i]) begin
      @(negedge dl_clk);
      dl_data = symbols[i];
    end
    @(posedge dl_clk);
    downlink_active = 1'b0;
  endtask

  task automatic restore_timing();
    write(REG_LATENCY, 16'h0020);
    write(REG_OFFSETS, 16'h0080);
    write(REG_WINDOW_1, 16'h0097);
    write(REG_WINDOW_2, 16'h00B5);
    write(REG_WINDOW_3, 16'h00F1);
    write(REG_CONTROL, 16'h0001);
  endtask

  function automatic int unwrap_bin(logic [7:0] field, realtime arrival);
    int guess;
    guess = env.bin_now(arrival) - env.active_timing().latency - 8;
    return guess + (((int'(field) - guess) % 256 + 256 + 128) % 256) - 128;
  endfunction

  task automatic test_workload();
    realtime burst_start;
    realtime saturate_start;
    realtime saturate_end;
    int saturate_first_bin;
    int sent[2];
    logic [15:0] value;
    realtime last_symbol;
    real hit_cycles;
    real bin_cycles;
    real output_mpts;
    int phase_bins[$];
    realtime phase_times[$];
    int points;
    int word_count;
    realtime window_first;
    realtime window_last;

    // one particle every third bin, then one in every bin
    sent_in_burst[0] = 0;
    sent_in_burst[1] = 0;
    start_traffic(PATTERN_ISOLATED);
    burst_start = $realtime;
    wait_bins(600);
    start_traffic(PATTERN_SATURATE);
    saturate_start = $realtime;
    saturate_first_bin = env.bin_now(saturate_start) + 8;
    wait_bins(3000);
    saturate_end = $realtime;
    stop_traffic();
    sent = sent_in_burst;
    wait_quiet();

    // hits stored against hit clock cycles offered
    hit_cycles = 0.0;
    for (int axis = 0; axis < 2; axis++) begin
      int cycles;
      cycles = $rtoi((saturate_end - burst_start) / (2.0 * period));
      if (sent[axis] < cycles - 2)
        env.error($sformatf("bench: port %0d offered %0d hits in %0d cycles", axis, sent[axis], cycles));
      read_register(8'((axis == AXIS_ROW ? REG_ROW_COUNTERS : REG_COLUMN_COUNTERS) + COUNT_STORED), value,
                    last_symbol);
      if (value == 0)
        hit_cycles = 1.0e6;
      else if (2.0 * sent[axis] / real'(value) > hit_cycles)
        hit_cycles = 2.0 * sent[axis] / real'(value);
    end

    // bins six apart leave at the same phase of the link, so their spacing is that of the reads
    bin_cycles = 0.0;
    foreach (env.words[w]) begin
      int bin;
      if (env.words[w].word[31] != 1'b0)
        continue;
      bin = unwrap_bin(env.words[w].word[9:2], env.words[w].arrival);
      if (bin >= saturate_first_bin - 8)
        break;
      phase_bins.push_back(bin);
      phase_times.push_back(env.words[w].arrival);
    end
    for (int i = 2; i < phase_bins.size(); i++)
      if (phase_bins[i - 1] == phase_bins[i - 2] + 3 && phase_bins[i] == phase_bins[i - 2] + 6) begin
        real spacing;
        spacing = (phase_times[i] - phase_times[i - 2]) / (6.0 * period);
        if (spacing > bin_cycles)
          bin_cycles = spacing;
      end
    if (bin_cycles == 0.0) begin
      env.error("no run of consecutive particle bins to measure the bin interval");
      bin_cycles = 1.0e6;
    end

    // words on the link once the FIFO is full
    points = 0;
    word_count = 0;
    window_first = 0;
    window_last = 0;
    foreach (env.words[w])
      if (env.words[w].arrival >= saturate_start + 25000.0 && env.words[w].arrival < saturate_end) begin
        if (word_count == 0)
          window_first = env.words[w].arrival;
        window_last = env.words[w].arrival;
        word_count++;
        if (env.words[w].word[31] == 1'b0)
          points++;
      end
    if (word_count < 100) begin
      env.error("link not busy while saturated");
      output_mpts = 0.0;
    end else
      output_mpts = 1000.0 * points / (window_last - window_first + 4.0 * period);

    tail_points(4);
    finish_segment();
    $display("FIGURE hit_cycles %0.2f", hit_cycles);
    $display("FIGURE bin_cycles %0.2f", bin_cycles);
    $display("FIGURE output_mpts %0.2f", output_mpts);
  endtask

  task automatic test_virus();
    write(REG_OFFSETS, 16'h0000);
    write(REG_WINDOW_1, 16'h00F0);
    write(REG_WINDOW_2, 16'h00F0);
    write(REG_WINDOW_3, 16'h00F0);
    write(REG_CONTROL, 16'h0001);
    wait_bins(20);
    // the load takes most of the run, because the power and IR checks average the activity over the whole run,
    // setup, drain and counter reads included. It also gives 2,048 words after the first loss word, so that the
    // last one comes out after the drain.
    start_traffic(PATTERN_VIRUS);
    wait_bins(20000);
    stop_traffic();
    wait_quiet();
    tail_points(4);
    finish_segment();
  endtask

  task automatic poll_bist();
    bist_first_read = 1'b1;
    for (int i = 0; i < 40 && bist_state == 1; i++) begin
      logic [15:0] value;
      realtime last_symbol;
      read_register(REG_BIST_STATUS, value, last_symbol);
      if (bist_first_read && value != 16'h4000)
        env.error($sformatf("BIST_STATUS reads %04h right after BIST_START, expected 4000", value));
      bist_first_read = 1'b0;
      check_bist_status(value, last_symbol);
      if (i == 3)
        write(REG_CONTROL, 16'h0004);
    end
    if (bist_state != 2)
      env.error("BIST never reported done");
  endtask

  task automatic test_bist();
    check_register(REG_BIST_STATUS);
    start_traffic(PATTERN_ISOLATED);
    wait_bins(200);

    // BIST_START alone leaves a new shadow window inactive
    write(REG_WINDOW_1, 16'h0000);
    write(REG_CONTROL, 16'h0004);
    poll_bist();
    wait_bins(300);
    write(REG_WINDOW_1, 16'h0097);

    // APPLY and BIST_START in one write, with a new latency
    write(REG_LATENCY, 16'h0028);
    write(REG_CONTROL, 16'h0005);
    poll_bist();
    wait_bins(300);
    finish_segment();
    check_register(REG_BIST_STATUS);
    check_register(REG_LATENCY);
  endtask

  task automatic test_resets();
    realtime last_symbol;
    realtime kill_time;

    write(8'(REG_MASK_ROW + 3), 16'h0155);
    write(REG_WINDOW_2, 16'h0033);
    start_traffic(PATTERN_ISOLATED);
    wait_bins(150);

    // row port, column port, core datapath
    write(REG_RESET, 16'h0002);
    write(REG_RESET, 16'h0000);
    wait_bins(120);
    write(REG_RESET, 16'h0004);
    write(REG_RESET, 16'h0000);
    wait_bins(120);
    write(REG_RESET, 16'h0001);
    write(REG_RESET, 16'h0000);
    wait_bins(120);

    // output link, with a read inside it that gets no word and a read right after it that does
    write_register(REG_RESET, 16'h0008, last_symbol);
    #(COMMAND_CYCLES * period + 4.0 * period);
    link_quiet = 1'b1;
    link_in_reset = 1'b1;
    check_register(REG_ID);
    link_quiet = 1'b0;
    write(REG_RESET, 16'h0000);
    link_in_reset = 1'b0;
    check_register(REG_ID);
    wait_bins(120);

    // port enables
    write(REG_CONFIG, 16'h0001);
    write(REG_CONFIG, 16'h0003);
    wait_bins(120);
    finish_segment();

    // rst_n in mid-traffic
    start_traffic(PATTERN_ISOLATED);
    wait_bins(200);
    assert_reset();
    kill_time = $realtime;
    repeat (30)
      @(negedge clk);
    env.evaluate(kill_time);
    env.match(kill_time);
    env.settle();
    release_reset();
    for (int address = REG_CONTROL; address <= REG_BIST_STATUS; address++)
      check_register(8'(address));
    check_register(8'(REG_MASK_ROW + 3));
    wait_bins(200);
    finish_segment();

    // datapath resets at six downlink phases, so that some start as a resolved bin reaches the queue
    start_traffic(PATTERN_SPARSE);
    for (int k = 0; k < 6; k++) begin
      wait_bins(100 + k);
      write(REG_RESET, 16'h0001);
      write(REG_RESET, 16'h0000);
    end
    wait_bins(100);
    finish_segment();
    test_mode_read();
    test_mode_points();
  endtask

  // with test_mode high every domain runs on clk and takes its reset straight from rst_n
  task automatic enter_test_mode();
    link_checks = 1'b0;
    assert_reset();
    test_mode = 1'b1;
    downlink_active = 1'b1;
    dl_data = 2'd0;
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (8)
      @(negedge clk);
  endtask

  task automatic leave_test_mode();
    assert_reset();
    test_mode = 1'b0;
    downlink_active = 1'b0;
    repeat (20)
      @(negedge clk);
    release_reset();
    link_checks = 1'b1;
    check_register(REG_ID);
  endtask

  // one symbol per clk cycle
  task automatic send_clocked_packet(logic [39:0] bits);
    for (int i = 0; i < 20; i++) begin
      dl_data = packet_symbol(bits, i);
      @(negedge clk);
    end
    dl_data = 2'd0;
  endtask

  // the status word of a read leaves as two halves in consecutive clk cycles
  task automatic read_clocked(logic [7:0] address, output logic [15:0] value);
    int upper_cycle;
    int lower_cycle;
    send_clocked_packet(packet_bits(OPCODE_READ, address, 16'h0000));
    value = 16'hXXXX;
    upper_cycle = -1;
    lower_cycle = -1;
    for (int cycle = 0; cycle < 80; cycle++) begin
      @(negedge clk);
      if ($isunknown({out_valid, out_frame, out_data}))
        env.error("test mode: output link unknown");
      else if (out_valid && out_frame) begin
        if (out_data != {8'hC0, address} || upper_cycle >= 0)
          env.error($sformatf("test mode: upper half %04h in cycle %0d", out_data, cycle));
        upper_cycle = cycle;
      end else if (out_valid) begin
        if (lower_cycle >= 0)
          env.error($sformatf("test mode: lower half %04h in cycle %0d", out_data, cycle));
        value = out_data;
        lower_cycle = cycle;
      end
    end
    if (upper_cycle < 0 || lower_cycle != upper_cycle + 1)
      env.error($sformatf("test mode: status word halves in cycles %0d and %0d, expected one clk cycle apart",
                          upper_cycle, lower_cycle));
  endtask

  task automatic test_mode_read();
    logic [15:0] value;
    enter_test_mode();
    read_clocked(REG_ID, value);
    expect_value("test mode: ID", value, CHIP_ID);
    leave_test_mode();
  endtask

  // A bin of six rows and six columns gives 36 ambiguous points, which the packer writes in 36 cycles while the
  // link sends one word every two. Every point must leave once and in order. The last write comes within 36
  // cycles of the first word's upper half, and from a few cycles after it the words left in the FIFO must go
  // back to back, because each word frees its place as its upper half leaves.
  task automatic test_mode_points();
    roc_resolver resolver;
    candidate_t rows[$];
    candidate_t columns[$];
    candidate_t none[$];
    logic [31:0] received[$];
    int upper_cycle[$];
    logic [15:0] upper;
    bit in_upper;
    int bin;

    enter_test_mode();
    clocked_hits = 1'b1;

    // rst_n cleared BIN eight cycles ago, so bin 12 is about eight bins ahead
    bin = 12;
    for (int slot = 0; slot < 6; slot++) begin
      rows.push_back({9'h0C0 + 9'(slot), 4'(12 + slot % 2)});
      columns.push_back({9'h1C0 + 9'(slot), 4'(4 + slot % 2)});
    end
    foreach (rows[slot]) begin
      @(negedge clk);
      hit_row_data = hit_data(rows[slot].addr, time_stamp(bin, int'(rows[slot].fine), 0));
      hit_col_data = hit_data(columns[slot].addr, time_stamp(bin, int'(columns[slot].fine), 8));
      @(negedge clk);
      hit_row_data = idle_data();
      hit_col_data = idle_data();
    end
    resolver = new();
    resolver.resolve(8'(chip_bin(bin)), rows, columns, none);

    // one word half per clk cycle
    in_upper = 1'b0;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge clk);
      if ($isunknown({out_valid, out_frame, out_data}))
        env.error("test mode: output link unknown");
      else if (out_valid && out_frame) begin
        if (in_upper)
          env.error($sformatf("test mode: upper half %04h in cycle %0d where a lower half was due", out_data, cycle));
        upper = out_data;
        upper_cycle.push_back(cycle);
        in_upper = 1'b1;
      end else if (out_valid) begin
        if (!in_upper)
          env.error($sformatf("test mode: lower half %04h in cycle %0d without its upper half", out_data, cycle));
        else
          received.push_back({upper, out_data});
        in_upper = 1'b0;
      end else begin
        if (in_upper)
          env.error($sformatf("test mode: word cut after its upper half in cycle %0d", cycle));
        if (out_frame || out_data != 16'h0000)
          env.error($sformatf("test mode: idle link shows frame %b data %04h in cycle %0d", out_frame, out_data,
                              cycle));
        in_upper = 1'b0;
      end
    end
    clocked_hits = 1'b0;

    if (verbose)
      foreach (upper_cycle[w])
        $display("test mode: word %0d upper half in cycle %0d: %s", w, upper_cycle[w],
                 w < received.size() ? word_text(received[w]) : "cut");
    if (received.size() != resolver.points.size())
      env.error($sformatf("test mode: %0d words from a bin of %0d points", received.size(),
                          resolver.points.size()));
    foreach (received[w])
      if (w < resolver.points.size() && received[w] != resolver.points[w]) begin
        env.error($sformatf("test mode: word %0d is %s, expected %s", w, word_text(received[w]),
                            word_text(resolver.points[w])));
        break;
      end
    for (int w = 1; w < upper_cycle.size(); w++)
      if (upper_cycle[w - 1] >= upper_cycle[0] + 40 && upper_cycle[w] != upper_cycle[w - 1] + 2) begin
        env.error($sformatf("test mode: word %0d leaves %0d cycles after word %0d while the FIFO drains", w,
                            upper_cycle[w] - upper_cycle[w - 1], w - 1));
        break;
      end
    leave_test_mode();
  endtask

  task automatic test_config();
    realtime last_symbol;
    logic [1:0] noise[$];
    logic [7:0] addresses[$];
    logic [15:0] value;

    // read-only and unused addresses
    write(REG_ID, 16'h1234);
    write(REG_BIN_NOW, 16'h00FF);
    write(REG_BIST_STATUS, 16'hFFFF);
    write(8'(REG_ROW_COUNTERS + COUNT_STORED), 16'h7777);
    write(8'h0C, 16'h5555);
    write(8'h45, 16'h0001);
    write(8'hFF, 16'hFFFF);
    addresses = '{8'h00, 8'h01, 8'h0C, 8'h0F, 8'h29, 8'h3F, 8'h45, 8'h80, 8'hFF, REG_RESET, REG_CONFIG, REG_LATENCY,
                  REG_OFFSETS, REG_WINDOW_1, REG_WINDOW_2, REG_WINDOW_3, REG_BIN_SYNC, REG_MASK_ROW, 8'h1F};
    foreach (addresses[i])
      check_register(addresses[i]);
    read_register(8'(REG_ROW_COUNTERS + COUNT_STORED), value, last_symbol);
    expect_value("STORED after a write", value, 16'h0000);

    // bits that are not listed read as zero
    write(REG_RESET, 16'hFFF6);
    check_register(REG_RESET);
    write(REG_RESET, 16'h0000);
    addresses = '{REG_CONFIG, REG_LATENCY, REG_OFFSETS, REG_WINDOW_1, REG_WINDOW_2, REG_WINDOW_3, REG_BIN_SYNC,
                  REG_MASK_ROW, 8'h1F};
    foreach (addresses[i]) begin
      write(addresses[i], 16'hFFFF);
      check_register(addresses[i]);
    end
    write(REG_CONFIG, 16'h0003);
    write(REG_BIN_SYNC, 16'h0000);
    write(REG_MASK_ROW, 16'h0000);
    write(8'h1F, 16'h0000);
    restore_timing();
    check_register(REG_BIN_NOW);

    // bad packets are dropped whole, and stray symbols between packets are ignored
    send_packet(OPCODE_WRITE, REG_LATENCY, 16'h0011, 1'b1, last_symbol);
    send_packet(4'd0, REG_LATENCY, 16'h0012, 1'b0, last_symbol);
    send_packet(4'd3, REG_LATENCY, 16'h0013, 1'b0, last_symbol);
    send_packet(4'd15, REG_LATENCY, 16'h0014, 1'b0, last_symbol);
    env.bad_packets += 4;
    noise = '{2'd1, 2'd2, 2'd1, 2'd0, 2'd2, 2'd2, 2'd0, 2'd1, 2'd3, 2'd3};
    drive_symbols(noise);
    check_register(REG_LATENCY);
    noise = '{2'd3, 2'd3, 2'd3};
    drive_symbols(noise);
    check_register(REG_OFFSETS);

    // APPLY in mid-traffic, to a longer and then a shorter latency
    start_traffic(PATTERN_ISOLATED);
    wait_bins(150);
    write(REG_LATENCY, 16'd44);
    write(REG_CONTROL, 16'h0001);
    wait_bins(150);
    write(REG_LATENCY, 16'd24);
    write(REG_CONTROL, 16'h0001);
    wait_bins(150);

    // bin sync
    write(REG_BIN_SYNC, 16'h0035);
    write_paused(REG_CONTROL, 16'h0002);
    wait_bins(100);
    check_register(REG_BIN_NOW);
    wait_bins(50);

    // offsets and windows at one APPLY, after shadow writes that alone change nothing
    write(REG_OFFSETS, 16'h0042);
    write(REG_WINDOW_1, 16'h0022);
    write(REG_WINDOW_2, 16'h0031);
    write(REG_WINDOW_3, 16'h0051);
    wait_bins(60);
    write(REG_CONTROL, 16'h0001);
    wait_bins(150);

    // BIN_SYNC with APPLY, back to the reset set
    write(REG_LATENCY, 16'h0020);
    write(REG_OFFSETS, 16'h0080);
    write(REG_WINDOW_1, 16'h0097);
    write(REG_WINDOW_2, 16'h00B5);
    write(REG_WINDOW_3, 16'h00F1);
    write(REG_BIN_SYNC, 16'h00C0);
    write_paused(REG_CONTROL, 16'h0003);
    wait_bins(150);
    finish_segment();
    check_register(REG_BIN_NOW);
  endtask

  // rows of a bin against columns of the bin before (held) and of its own bin (current), by fine time
  task automatic offer_spread(int bin, int row_fines[$], int held_fines[$], int current_fines[$], logic [8:0] tag);
    foreach (held_fines[s])
      void'(offer(AXIS_COLUMN, bin - 1, held_fines[s], tag + 9'h100 + 9'(s)));
    foreach (current_fines[s])
      void'(offer(AXIS_COLUMN, bin, current_fines[s], tag + 9'h108 + 9'(s)));
    foreach (row_fines[s])
      void'(offer(AXIS_ROW, bin, row_fines[s], tag + 9'(s)));
  endtask

  // with every window [8, 8], row slot r pairs with column index column_index[r] alone (held slots 0 to 5,
  // then current slots 0 to 5), or with none for -1
  task automatic offer_accepted_bin(int bin, int column_index[6], logic [8:0] tag);
    int row_fines[$];
    int held_fines[$];
    int current_fines[$];
    for (int s = 0; s < 6; s++) begin
      held_fines.push_back(8 + s);
      current_fines.push_back(s);
      row_fines.push_back(column_index[s] < 0 ? 6 : column_index[s] < 6 ? column_index[s] : column_index[s] + 2);
    end
    offer_spread(bin, row_fines, held_fines, current_fines, tag);
  endtask

  task automatic test_ghosts();
    int bin;
    roc_random random;
    int none[$];
    int column_index[5][6];

    random = new(32'h0000_6057);
    bin = env.bin_now($realtime) + 14;

    // two particles: ghosts outside window 1, inside it, on top of each other
    offer_pair(bin, 13, 8, 9'h011, 9'h111);
    offer_pair(bin, 10, 8, 9'h012, 9'h112);
    bin += 6;
    offer_pair(bin, 12, 8, 9'h021, 9'h121);
    offer_pair(bin, 11, 8, 9'h022, 9'h122);
    bin += 6;
    offer_pair(bin, 12, 8, 9'h031, 9'h131);
    offer_pair(bin, 12, 8, 9'h032, 9'h132);
    bin += 6;

    // three in a row, two and one fine unit apart
    offer_pair(bin, 14, 8, 9'h041, 9'h141);
    offer_pair(bin, 12, 8, 9'h042, 9'h142);
    offer_pair(bin, 10, 8, 9'h043, 9'h143);
    bin += 6;
    offer_pair(bin, 13, 8, 9'h051, 9'h151);
    offer_pair(bin, 12, 8, 9'h052, 9'h152);
    offer_pair(bin, 11, 8, 9'h053, 9'h153);
    bin += 6;

    // a particle whose column falls in the previous bin, next to one that does not
    offer_pair(bin, 3, 8, 9'h061, 9'h161);
    offer_pair(bin, 12, 8, 9'h062, 9'h162);
    bin += 6;

    // cross-boundary column: window 3 in bin t-1, window 1 in bin t
    void'(offer(AXIS_COLUMN, bin - 1, 10, 9'h171));
    void'(offer(AXIS_ROW, bin - 1, 12, 9'h071));
    void'(offer(AXIS_ROW, bin, 2, 9'h072));
    bin += 6;

    // mirrors: one row between a held and a current column, and the older bin taking the column first
    void'(offer(AXIS_COLUMN, bin - 1, 10, 9'h181));
    void'(offer(AXIS_ROW, bin, 2, 9'h081));
    void'(offer(AXIS_COLUMN, bin, 0, 9'h182));
    bin += 6;
    void'(offer(AXIS_COLUMN, bin - 1, 2, 9'h191));
    void'(offer(AXIS_ROW, bin - 1, 10, 9'h091));
    void'(offer(AXIS_ROW, bin, 0, 9'h092));
    bin += 6;
    void'(offer(AXIS_COLUMN, bin - 1, 4, 9'h1A1));
    void'(offer(AXIS_ROW, bin - 1, 14, 9'h0A1));
    void'(offer(AXIS_ROW, bin, 0, 9'h0A2));
    bin += 6;
    void'(offer(AXIS_COLUMN, bin - 1, 9, 9'h1B1));
    void'(offer(AXIS_COLUMN, bin, 6, 9'h1B2));
    void'(offer(AXIS_ROW, bin, 1, 9'h0B1));
    void'(offer(AXIS_ROW, bin, 14, 9'h0B2));
    void'(offer(AXIS_ROW, bin + 1, 0, 9'h0B3));
    bin += 6;
    wait_ports_idle();

    // clusters of one to three particles around a bin boundary, with a stray hit now and then
    for (int cluster = 0; cluster < 60; cluster++) begin
      int count;
      int times[$];
      count = random.range(1, 3);
      for (int p = 0; p < count; p++)
        times.push_back(16 * bin + random.range(-6, 21));
      times.sort();
      for (int p = 0; p < count; p++) begin
        int row_time;
        int column_time;
        row_time = times[p];
        column_time = row_time - random.range(4, 12);
        void'(offer(AXIS_ROW, row_time >>> 4, row_time & 15, 9'(random.below(512))));
        void'(offer(AXIS_COLUMN, column_time >>> 4, column_time & 15, 9'(random.below(512))));
      end
      if (random.below(4) == 0) begin
        int stray;
        stray = 16 * bin + random.range(0, 15);
        void'(offer(random.below(2), stray >>> 4, stray & 15, 9'(random.below(512))));
      end
      bin += 6;
      if (cluster % 8 == 7)
        wait_ports_idle();
    end
    wait_ports_idle();
    wait_quiet();

    // two live pairs in pass 1, every window [7, 9]: a row in each slot against each two of the groups
    // held 0 to 2, held 3 to 5, current 0 to 2 and current 3 to 5, then columns against a row in slots 0
    // to 2 and one in slots 3 to 5. Fine 0 rows, fine 2 held and fine 15 current columns pair with nothing.
    write(REG_WINDOW_1, 16'h0097);
    write(REG_WINDOW_2, 16'h0097);
    write(REG_WINDOW_3, 16'h0097);
    write(REG_CONTROL, 16'h0001);
    wait_bins(20);
    bin = env.bin_now($realtime) + 14;
    for (int slot = 0; slot < 6; slot++) begin
      int row_fines[$];
      row_fines.delete();
      for (int r = 0; r < slot; r++)
        row_fines.push_back(0);
      row_fines.push_back(7);
      offer_spread(bin, row_fines, '{15, 2, 2, 15}, none, 9'(16 * slot));
      offer_spread(bin + 8, row_fines, '{15}, '{0}, 9'(16 * slot + 1));
      offer_spread(bin + 16, row_fines, '{15}, '{15, 15, 15, 0}, 9'(16 * slot + 2));
      offer_spread(bin + 24, row_fines, '{2, 2, 2, 15}, '{0}, 9'(16 * slot + 3));
      offer_spread(bin + 32, row_fines, '{2, 2, 2, 15}, '{15, 15, 15, 0}, 9'(16 * slot + 4));
      offer_spread(bin + 40, row_fines, none, '{0, 15, 15, 0}, 9'(16 * slot + 5));
      wait_ports_idle();
      bin = env.bin_now($realtime) + 14;
    end
    offer_spread(bin, '{8, 11, 14, 8, 11, 14}, none, '{0, 3, 6, 15, 15, 15}, 9'h180);
    offer_spread(bin + 12, '{8, 11, 14, 8, 11, 14}, none, '{15, 15, 15, 0, 3, 6}, 9'h190);
    offer_spread(bin + 24, '{0, 3, 6, 0, 3, 6}, '{8, 11, 14, 0, 0, 0}, none, 9'h1A0);
    offer_spread(bin + 36, '{0, 3, 6, 0, 3, 6}, '{0, 0, 0, 8, 11, 14}, none, 9'h1B0);
    wait_ports_idle();
    wait_quiet();

    // six accepted rows per bin, every row slot meeting each column index bit at 0 and at 1 in every
    // queue entry (five pairings against four entries in 20 bins), then rows 0 and r alone
    column_index[0] = '{0, 1, 2, 3, 4, 5};
    column_index[1] = '{6, 7, 8, 9, 10, 11};
    column_index[2] = '{11, 10, 9, 8, 7, 6};
    column_index[3] = '{5, 4, 3, 2, 1, 0};
    column_index[4] = '{4, 5, 6, 7, 8, 9};
    write(REG_WINDOW_1, 16'h0088);
    write(REG_WINDOW_2, 16'h0088);
    write(REG_WINDOW_3, 16'h0088);
    write(REG_CONTROL, 16'h0001);
    wait_bins(20);
    bin = env.bin_now($realtime) + 14;
    for (int pattern_index = 0; pattern_index < 20; pattern_index++) begin
      offer_accepted_bin(bin, column_index[pattern_index % 5], 9'(16 * pattern_index));
      bin += 14;
    end
    for (int r = 1; r < 6; r++) begin
      int pairing[6];
      pairing = '{-1, -1, -1, -1, -1, -1};
      pairing[0] = 0;
      pairing[r] = 6 + r;
      offer_accepted_bin(bin, pairing, 9'(16 * r + 5));
      bin += 14;
    end
    wait_ports_idle();
    wait_quiet();

    // the example of the specification, with every window [0, 15]
    write(REG_WINDOW_1, 16'h00F0);
    write(REG_WINDOW_2, 16'h00F0);
    write(REG_WINDOW_3, 16'h00F0);
    write(REG_CONTROL, 16'h0001);
    wait_bins(20);
    bin = env.bin_now($realtime) + 14;
    void'(offer(AXIS_COLUMN, bin, 14, 9'h1C1));
    void'(offer(AXIS_ROW, bin, 15, 9'h0C1));
    void'(offer(AXIS_ROW, bin + 1, 0, 9'h0C2));
    bin += 6;
    void'(offer(AXIS_COLUMN, bin + 1, 0, 9'h1D1));
    void'(offer(AXIS_ROW, bin + 1, 1, 9'h0D1));
    void'(offer(AXIS_ROW, bin + 1, 2, 9'h0D2));
    bin += 20;

    // all 72 pairs ambiguous
    offer_spread(bin, '{7, 7, 7, 7, 7, 7}, '{8, 9, 10, 11, 12, 13}, '{0, 1, 2, 3, 4, 5}, 9'h0E0);
    bin += 14;

    // every row ambiguous with column indexes 0 and c alone
    for (int c = 1; c < 12; c++) begin
      int held_fines[$];
      int current_fines[$];
      held_fines.delete();
      current_fines.delete();
      for (int index = 0; index <= c; index++)
        if (index < 6)
          held_fines.push_back(index == 0 || index == c ? 8 + index : 0);
        else
          current_fines.push_back(index == c ? index - 6 : 15);
      offer_spread(bin, '{7, 7, 7, 7, 7, 7}, held_fines, current_fines, 9'(16 * c));
      bin += 14;
    end
    wait_ports_idle();
    finish_segment();
  endtask

  // one probe per bin at an exact age, with a safe partner on the other axis
  task automatic age_sweep(int axis, int first_age, int count, output int first_stored, output int last_stored);
    int base;
    int probe_bins[$];
    realtime started;
    started = $realtime;
    base = env.bin_now($realtime) + 12 - first_age;
    if (first_age < 0)
      base = env.bin_now($realtime) + 4 - first_age;
    for (int k = 0; k < count; k++) begin
      roc_hit probe;
      int bin;
      bin = base + 4 * k;
      probe_bins.push_back(bin);
      if (axis == AXIS_ROW) begin
        probe = offer(AXIS_ROW, bin, 12, particle_address(bin, AXIS_ROW), first_age + k, first_age + k);
        void'(offer(AXIS_COLUMN, bin, 4, particle_address(bin, AXIS_COLUMN), -10, 127));
      end else begin
        void'(offer(AXIS_ROW, bin, 12, particle_address(bin, AXIS_ROW), -10, 127));
        probe = offer(AXIS_COLUMN, bin, 4, particle_address(bin, AXIS_COLUMN), first_age + k, first_age + k);
      end
      probe.exact_age = 1'b1;
    end
    wait_ports_idle();
    wait_bins(env.active_timing().latency + 30);
    first_stored = 1000;
    last_stored = -1000;
    foreach (probe_bins[k])
      if (env.bin_seen(probe_bins[k], started)) begin
        if (first_stored == 1000)
          first_stored = first_age + k;
        else if (last_stored != first_age + k - 1)
          env.error($sformatf("age sweep: a hole before age %0d", first_age + k));
        last_stored = first_age + k;
      end
  endtask

  task automatic test_windows();
    int bin;
    int low;
    int high;
    int early_first[2];
    int late_last[2];
    int store_delay;
    logic [15:0] timing_sets[4][4];

    // pairs across the bin boundary under four timing sets: offsets, windows 1 to 3
    timing_sets[0] = '{16'h0080, 16'h0097, 16'h00B5, 16'h00F1};
    timing_sets[1] = '{16'h0035, 16'h0042, 16'h0091, 16'h00F0};
    timing_sets[2] = '{16'h00F0, 16'h0055, 16'h0039, 16'h00C3};
    timing_sets[3] = '{16'h005A, 16'h0064, 16'h00E2, 16'h00F0};
    for (int set = 0; set < 4; set++) begin
      if (set > 0) begin
        write(REG_OFFSETS, timing_sets[set][0]);
        write(REG_WINDOW_1, timing_sets[set][1]);
        write(REG_WINDOW_2, timing_sets[set][2]);
        write(REG_WINDOW_3, timing_sets[set][3]);
        write(REG_CONTROL, 16'h0001);
        wait_bins(20);
      end
      bin = env.bin_now($realtime) + 14;
      for (int fine = 0; fine <= 15; fine += 5)
        for (int difference = -2; difference <= 17; difference++) begin
          offer_pair(bin, fine, difference, particle_address(bin, AXIS_ROW), particle_address(bin, AXIS_COLUMN));
          bin += 4;
        end
      wait_ports_idle();
    end
    wait_quiet();
    restore_timing();
    wait_bins(20);

    // the age rule at latency 32: stored from 16 bins ahead to 30 bins behind
    for (int axis = 0; axis < 2; axis++) begin
      age_sweep(axis, -34, 24, early_first[axis], high);
      age_sweep(axis, 12, 24, low, late_last[axis]);
      if (late_last[axis] - early_first[axis] != 30 + 16)
        env.error($sformatf("%s hits stored from age %0d to %0d at the pad, a span of %0d bins instead of 46",
                            axis == AXIS_ROW ? "row" : "column", early_first[axis], late_last[axis],
                            late_last[axis] - early_first[axis]));
    end
    store_delay = 30 - late_last[0];
    $display("age rule: row hits stored from age %0d to %0d at the pad, column hits from %0d to %0d", early_first[0],
             late_last[0], early_first[1], late_last[1]);
    if (store_delay < -2 || store_delay > 14 || 30 - late_last[1] != store_delay)
      env.error($sformatf("bench: pad-to-store delay of %0d and %0d bins", store_delay, 30 - late_last[1]));

    // 17 to 25 bins beyond the latency: late, and never read in a later turn of the window
    bin = env.bin_now($realtime) + 4;
    for (int beyond = 17; beyond <= 25; beyond++) begin
      roc_hit probe;
      probe = offer(beyond % 2, bin, beyond % 2 == 0 ? 12 : 4, particle_address(bin, beyond % 2),
                    32 + beyond - store_delay, 32 + beyond - store_delay);
      probe.exact_age = 1'b1;
      void'(offer(1 - beyond % 2, bin, beyond % 2 == 0 ? 4 : 12, particle_address(bin, 1 - beyond % 2), -10, 100));
      bin += 4;
    end
    wait_ports_idle();
    bin = env.bin_now($realtime) + 4;
    for (int axis = 0; axis < 2; axis++) begin
      void'(offer(axis, bin, 12 - 8 * axis, particle_address(bin, axis), 100, 100));
      void'(offer(1 - axis, bin, 4 + 8 * axis, particle_address(bin, 1 - axis), -10, 200));
      bin += 4;
    end
    wait_ports_idle();
    bin = env.bin_now($realtime) + 104;
    for (int axis = 0; axis < 2; axis++) begin
      void'(offer(axis, bin, 12 - 8 * axis, particle_address(bin, axis), -100, -100));
      bin += 4;
    end
    wait_ports_idle();
    bin -= 8;
    for (int axis = 0; axis < 2; axis++) begin
      void'(offer(1 - axis, bin, 4 + 8 * axis, particle_address(bin, 1 - axis), -10, 10));
      bin += 4;
    end
    wait_ports_idle();
    wait_bins(300);

    // masks: every entry of each axis, one of them left disabled
    for (int i = 0; i < 8; i++) begin
      write(8'(REG_MASK_ROW + i), (i == 5 ? 16'h0000 : 16'h8000) | 16'(9'h040 + 9'(i)));
      write(8'(REG_MASK_COLUMN + i), (i == 2 ? 16'h0000 : 16'h8000) | 16'(9'h140 + 9'(i)));
    end
    for (int pass = 0; pass < 2; pass++) begin
      wait_bins(20);
      bin = env.bin_now($realtime) + 14;
      for (int i = 0; i < 8; i++) begin
        offer_pair(bin, 12, 8, 9'h040 + 9'(i), 9'h100 + 9'(i));
        bin += 4;
        offer_pair(bin, 12, 8, 9'h000 + 9'(i), 9'h140 + 9'(i));
        bin += 4;
      end
      wait_ports_idle();
      wait_bins(20);
      for (int i = 0; i < 8; i++) begin
        write(8'(REG_MASK_ROW + i), 16'h0000);
        write(8'(REG_MASK_COLUMN + i), 16'h0000);
      end
    end

    // age limit at a long latency, and bins 64 apart that hold slot 0 at once. The latency keeps every
    // probe age well below the signed wrap at 128.
    write(REG_LATENCY, 16'd111);
    write(REG_CONTROL, 16'h0001);
    wait_bins(20);
    for (int axis = 0; axis < 2; axis++) begin
      age_sweep(axis, 104 - store_delay, 10, low, high);
      if (high != 109 - store_delay)
        env.error($sformatf("%s hits stored up to age %0d at the pad at latency 111, expected %0d",
                            axis == AXIS_ROW ? "row" : "column", high, 109 - store_delay));
    end
    bin = env.bin_now($realtime) + 4;
    while (chip_bin(bin) % 128 > 40)
      bin++;
    for (int k = 0; k < 8; k++) begin
      int pair_bin;
      pair_bin = bin + 64 * (k / 4) + 4 * (k % 4);
      offer_pair(pair_bin, 12, 8, particle_address(pair_bin, AXIS_ROW), particle_address(pair_bin, AXIS_COLUMN));
    end
    wait_ports_idle();
    finish_segment();
  endtask

  // one bin of six rows and six columns, all pairs in window 1
  task automatic offer_full_bin(int bin, int rows, int columns, logic [8:0] tag);
    for (int slot = 0; slot < rows; slot++)
      void'(offer(AXIS_ROW, bin, 12 + slot % 2, tag + 9'(slot), -12, 10));
    for (int slot = 0; slot < columns; slot++)
      void'(offer(AXIS_COLUMN, bin, 4 + slot % 2, tag + 9'h100 + 9'(slot), -12, 10));
  endtask

  task automatic queue_full_episode();
    int bin;
    bin = env.bin_now($realtime) + 14;
    offer_full_bin(bin, 6, 6, 9'h020);
    for (int single = 1; single <= 24; single++)
      offer_pair(bin + single, 12, 8, particle_address(bin + single, AXIS_ROW),
                 particle_address(bin + single, AXIS_COLUMN));
    wait_ports_idle();
  endtask

  // seven bins are dropped behind a 36-point bin and bin +19 arrives as the last queued bin finishes, so
  // the loss word falls due just as bin +20 reaches the empty queue while the point of bin +19 waits.
  // The pair of bin +20 is in window 3 alone and a row of bin +21 reaches its column, so it is ambiguous.
  task automatic loss_at_arrival_episode();
    int bin;
    bin = env.bin_now($realtime) + 14;
    offer_full_bin(bin, 6, 6, 9'h0A0);
    for (int single = 1; single <= 10; single++)
      offer_pair(bin + single, 12, 8, particle_address(bin + single, AXIS_ROW),
                 particle_address(bin + single, AXIS_COLUMN));
    offer_pair(bin + 19, 12, 8, particle_address(bin + 19, AXIS_ROW), particle_address(bin + 19, AXIS_COLUMN));
    void'(offer(AXIS_ROW, bin + 20, 15, particle_address(bin + 20, AXIS_ROW)));
    void'(offer(AXIS_COLUMN, bin + 20, 12, particle_address(bin + 20, AXIS_COLUMN)));
    void'(offer(AXIS_ROW, bin + 21, 0, particle_address(bin + 21, AXIS_ROW)));
    wait_ports_idle();
  endtask

  // points received since the last loss word
  function automatic int points_since_loss();
    int count;
    count = 0;
    for (int w = env.words.size() - 1; w >= 0; w--) begin
      if (env.words[w].word[31:30] == KIND_LOSS)
        return count;
      count++;
    end
    env.error("bench: no loss word to count the spacing from");
    return count;
  endfunction

  // The bins dropped behind a 36-point bin are reported once its last queued bin finishes, while a second
  // 36-point bin keeps the packer busy and the queue full behind it. Single points fill in so that the loss
  // word spacing runs out at the bin after the second long bin: with a shift of 0 the loss word falls due
  // as its last point is picked, and a single-point bin arrives in that cycle and takes its free entry.
  task automatic held_point_episode(int points, int shift, logic [8:0] tag);
    int bin;
    int filler;
    filler = LOSS_WORD_SPACING - points_since_loss() - 36 - 3 - 36 - (points - 1) + shift;
    if (filler < 0)
      env.error($sformatf("bench: %0d points since the last loss word leave no room for the held point case",
                          points_since_loss()));

    // filler at the link rate
    bin = env.bin_now($realtime) + 14;
    for (int i = 0; i < filler; i++)
      offer_pair(bin + 2 * i, 12, 8, particle_address(bin + 2 * i, AXIS_ROW),
                 particle_address(bin + 2 * i, AXIS_COLUMN));
    bin += 2 * filler + 8;

    // long bin, three queued and twelve dropped single-point bins
    offer_full_bin(bin, 6, 6, tag);
    for (int single = 1; single <= 15; single++)
      offer_pair(bin + single, 12, 8, particle_address(bin + single, AXIS_ROW),
                 particle_address(bin + single, AXIS_COLUMN));

    // second long bin, the bin whose last point is held, two more to fill the queue
    offer_full_bin(bin + 18, 6, 6, tag + 9'h008);
    offer_full_bin(bin + 19, 1, points, tag + 9'h00E);
    for (int single = 20; single <= 21; single++)
      offer_pair(bin + single, 12, 8, particle_address(bin + single, AXIS_ROW),
                 particle_address(bin + single, AXIS_COLUMN));

    // the first bins after the second long bin
    for (int single = 38; single <= 40; single++)
      offer_pair(bin + single, 12, 8, particle_address(bin + single, AXIS_ROW),
                 particle_address(bin + single, AXIS_COLUMN));
    wait_ports_idle();
    wait_quiet();
  endtask

  task automatic test_overflow();
    int bin;

    // seventh and later hits of a bin
    bin = env.bin_now($realtime) + 14;
    offer_full_bin(bin, 8, 1, 9'h010);
    offer_full_bin(bin + 8, 1, 9, 9'h030);
    offer_full_bin(bin + 16, 7, 7, 9'h050);
    wait_ports_idle();
    wait_quiet();

    // loss word as a bin arrives, then a datapath reset to clear the loss word history
    env.prompt_from.push_back($realtime);
    env.prompt_until.push_back($realtime + 5000.0);
    loss_at_arrival_episode();
    wait_quiet();
    write(REG_RESET, 16'h0001);
    write(REG_RESET, 16'h0000);
    wait_bins(20);

    // a 36-point bin and single-point bins behind it fill the queue, and the loss word comes at once
    env.prompt_from.push_back($realtime);
    env.prompt_until.push_back($realtime + 5000.0);
    queue_full_episode();
    wait_quiet();

    // the same again, now within 2,048 words of the last loss word
    queue_full_episode();
    start_traffic(PATTERN_SPARSE);
    wait_bins(5600);
    stop_traffic();
    wait_quiet();

    // a loss word holds back the last point of a bin that leaves a full queue, at a few alignments. The
    // earliest loss word goes first, because it drops a bin that only the next loss word can report, and a
    // datapath reset clears that total.
    write(REG_RESET, 16'h0001);
    write(REG_RESET, 16'h0000);
    wait_bins(20);
    queue_full_episode();
    wait_quiet();
    held_point_episode(3, 1, 9'h060);
    held_point_episode(3, 0, 9'h070);
    held_point_episode(2, 0, 9'h080);
    held_point_episode(3, -1, 9'h090);

    // FIFO full, after a datapath reset that clears the loss word history
    write(REG_RESET, 16'h0001);
    write(REG_RESET, 16'h0000);
    start_traffic(PATTERN_SATURATE);
    wait_bins(1800);
    check_register(REG_ID);
    wait_bins(200);
    stop_traffic();
    wait_quiet();
    tail_points(4);
    finish_segment();
  endtask

  task automatic test_parity();
    int bin;
    logic [15:0] settings[$];
    write(REG_LATENCY, 16'd100);
    write(REG_CONTROL, 16'h0001);
    wait_bins(20);

    // injection on one axis, then the other, then none
    settings = '{16'h0007, 16'h000B, 16'h0003};
    foreach (settings[setting]) begin
      write(REG_CONFIG, settings[setting]);
      wait_bins(20);
      bin = env.bin_now($realtime) + 14;
      for (int i = 0; i < 20; i++) begin
        offer_pair(bin, 12, 8, particle_address(bin, AXIS_ROW), particle_address(bin, AXIS_COLUMN));
        bin += 4;
      end
      wait_ports_idle();
      wait_bins(140);
    end

    // one bin with a good and a bad row
    bin = env.bin_now($realtime) + 12;
    void'(offer(AXIS_ROW, bin, 12, 9'h0E1, -12, 100));
    wait_ports_idle();
    write(REG_CONFIG, 16'h0007);
    wait_bins(20);
    void'(offer(AXIS_ROW, bin, 13, 9'h0E2, -100, 100));
    void'(offer(AXIS_COLUMN, bin, 4, 9'h1E1, -100, 100));
    wait_ports_idle();
    write(REG_CONFIG, 16'h0003);
    wait_bins(20);

    // one bin with a good and a bad column
    bin = env.bin_now($realtime) + 12;
    void'(offer(AXIS_COLUMN, bin, 4, 9'h1F1, -12, 100));
    wait_ports_idle();
    write(REG_CONFIG, 16'h000B);
    wait_bins(20);
    void'(offer(AXIS_COLUMN, bin, 5, 9'h1F2, -100, 100));
    void'(offer(AXIS_ROW, bin, 12, 9'h0F1, -100, 100));
    void'(offer(AXIS_ROW, bin, 13, 9'h0F2, -100, 100));

    // a held column with bad parity, and its good partner in the next bin
    wait_ports_idle();
    bin = env.bin_now($realtime) + 4;
    void'(offer(AXIS_COLUMN, bin, 10, 9'h1F3, -100, 100));
    wait_ports_idle();
    write(REG_CONFIG, 16'h0003);
    wait_bins(20);
    void'(offer(AXIS_ROW, bin + 1, 2, 9'h0F3, -100, 100));
    wait_ports_idle();
    finish_segment();
  endtask

  // one hit per axis and hit clock cycle, sent whatever its age
  task automatic send_refused_hits(int count);
    for (int i = 0; i < count; i++) begin
      port_queue[AXIS_ROW].push_back(make_hit(AXIS_ROW, 9'h0C3, 12'h000, 0, -(1 << 30), 1 << 30));
      port_queue[AXIS_COLUMN].push_back(make_hit(AXIS_COLUMN, 9'h1C3, 12'h000, 0, -(1 << 30), 1 << 30));
    end
    wait_ports_idle();
    wait_bins(20);
  endtask

  // The given number of hits beyond the sixth of their bin on each axis, one per hit clock cycle. A bin takes
  // up to 112 hits, sent from 8 bins ahead to about 105 bins behind, so the latency must be 127 to keep every
  // one inside the age limits. Row bins are three ahead of column bins, so that no pair forms.
  task automatic send_overflowing_hits(int count);
    int bin;
    bin = env.bin_now($realtime) + 12;
    while (count > 0) begin
      int extra;
      extra = count < 106 ? count : 106;
      for (int slot = 0; slot < SLOTS + extra; slot++) begin
        void'(offer(AXIS_COLUMN, bin, 4, 9'h100 + 9'(slot), -8, 110));
        void'(offer(AXIS_ROW, bin + 3, 12, 9'(slot), -11, 107));
      end
      bin += SLOTS + extra + 2;
      count -= extra;
    end
    wait_ports_idle();
    wait_bins(20);
  endtask

  task automatic expect_counts(int counter, logic [15:0] expected);
    logic [15:0] value;
    realtime last_symbol;
    for (int axis = 0; axis < 2; axis++) begin
      read_register(8'((axis == AXIS_ROW ? REG_ROW_COUNTERS : REG_COLUMN_COUNTERS) + counter), value, last_symbol);
      expect_value($sformatf("%s %s", axis == AXIS_ROW ? "row" : "column", axis_counter_name(counter)), value,
                   expected);
    end
  endtask

  task automatic send_counted_hits(int counter, int count);
    if (counter == COUNT_REFUSED)
      send_refused_hits(count);
    else
      send_overflowing_hits(count);
  endtask

  // Each counter is read twice past 0xFFFF, one hit apart, because a wrong saturation value below 0xFFFF
  // counts back up to it.
  task automatic saturate_counter(int counter);
    int steps[4] = '{15, 1, 1, 1000};
    send_counted_hits(counter, 16'hFFF0);
    finish_segment();
    expect_counts(counter, 16'hFFF0);
    foreach (steps[i]) begin
      send_counted_hits(counter, steps[i]);
      expect_counts(counter, 16'hFFFF);
    end
  endtask

  // BAD_PACKETS is driven to saturation in test mode, where a packet takes 20 clk cycles instead of 800 ns
  task automatic saturate_bad_packets();
    int steps[4] = '{15, 1, 1, 1000};
    logic [39:0] bits;
    logic [15:0] value;

    bits = packet_bits(OPCODE_WRITE, REG_ID, 16'h0000);
    bits[0] = ~bits[0];
    enter_test_mode();
    repeat (16'hFFF0)
      send_clocked_packet(bits);
    read_clocked(8'(REG_CORE_COUNTERS + COUNT_BAD_PACKETS), value);
    expect_value("BAD_PACKETS", value, 16'hFFF0);
    foreach (steps[i]) begin
      repeat (steps[i])
        send_clocked_packet(bits);
      read_clocked(8'(REG_CORE_COUNTERS + COUNT_BAD_PACKETS), value);
      expect_value("BAD_PACKETS", value, 16'hFFFF);
    end
    leave_test_mode();
  endtask

  task automatic test_counters();
    int axis_counters[2][AXIS_COUNTERS];
    int core_counters[CORE_COUNTERS];

    // REFUSED at both ports closed
    write(REG_CONFIG, 16'h0000);
    wait_bins(40);
    saturate_counter(COUNT_REFUSED);

    // the saturated counts are the base of the next segment, which the model cannot reach
    read_counters(axis_counters, core_counters);
    env.checkpoint($realtime, axis_counters, core_counters);

    // OVERFLOW at both ports open
    write(REG_LATENCY, 16'd127);
    write(REG_CONTROL, 16'h0001);
    write(REG_CONFIG, 16'h0003);
    wait_bins(40);
    saturate_counter(COUNT_OVERFLOW);

    saturate_bad_packets();
  endtask

  // link resets against words in flight
  int link_flushed_total;
  int reset_phases[3][6];

  // the last symbol of the next packets falls at the offset from the reference, modulo the pattern
  task automatic align_downlink(realtime reference, real pattern, real offset, int packets);
    real shift;
    @(posedge dl_clk);
    shift = reference + offset - ($realtime + packets * 20.0 * DOWNLINK_PERIOD);
    downlink_shift = shift - pattern * $floor(shift / pattern);
  endtask

  // A stream of one particle every spacing bins, and a link reset whose last symbol falls in the given
  // core cycle of the word pattern, counted from the launch of an upper half. The stream runs on past the
  // end of the reset. The points received must be the model's, less one run of words that LINK_FLUSHED
  // counts exactly.
  task automatic link_reset_episode(int episode, int spacing, int set_cycle, int gap);
    roc_resolver resolver;
    logic [31:0] expected[$];
    logic [31:0] received[$];
    int first_bin;
    int count;
    int words_before;
    int kept;
    int missing;
    int flushed;
    int phase;
    real pattern;
    realtime reference;
    realtime read_symbol;
    realtime set_symbol;
    realtime clear_symbol;
    realtime launch;
    realtime last_symbol;
    logic [15:0] value;

    // stream and its points
    pattern = (spacing < 2 ? 2 : spacing) * 2.0 * period;
    count = $rtoi(4800.0 / (2.0 * spacing * period));
    first_bin = env.bin_now($realtime) + 14;
    resolver = new();
    for (int i = 0; i < count; i++) begin
      candidate_t rows[$];
      candidate_t columns[$];
      candidate_t next_rows[$];
      int bin;
      bin = first_bin + spacing * i;
      offer_pair(bin, 12, 8, particle_address(bin, AXIS_ROW), particle_address(bin, AXIS_COLUMN));
      rows.push_back({particle_address(bin, AXIS_ROW), 4'd12});
      columns.push_back({particle_address(bin, AXIS_COLUMN), 4'd4});
      if (spacing == 1 && i + 1 < count)
        next_rows.push_back({particle_address(bin + 1, AXIS_ROW), 4'd12});
      if (spacing > 1)
        resolver.drop_held();
      resolver.resolve(8'(chip_bin(bin)), rows, columns, next_rows);
      foreach (resolver.points[p])
        expected.push_back(resolver.points[p]);
    end

    // reference from the stream's second word
    words_before = env.words.size();
    upper_log.delete();
    upper_logging = 1'b1;
    while (env.words.size() < words_before + 2)
      @(posedge clk);
    reference = upper_time - 1.5 * period;

    // a read right before the reset, whose status word must arrive whole
    align_downlink(reference, pattern, (set_cycle + 0.25) * period, 2);
    send_packet(OPCODE_READ, REG_ID, 16'(stimulus.next()), 1'b0, read_symbol);
    write_register(REG_RESET, 16'h0008, set_symbol);

    // the reset holds within COMMAND_CYCLES of the last symbol, and a word loaded before it is sampled at most
    // 3.5 cycles later, so no upper half may follow until the clear
    link_closed_from = set_symbol + (COMMAND_CYCLES + 3.5) * period;
    link_closed_until = 1.0e12;
    link_in_reset = 1'b1;
    if (status_words.size() != 1 || status_words[0] != {8'hC0, REG_ID, CHIP_ID})
      env.error($sformatf("linkreset: episode %0d: %0d status words for the read before the reset", episode,
                          status_words.size()));
    status_words.delete();
    status_times.delete();

    // a short reset, with a read inside it in odd episodes
    repeat (gap)
      @(posedge dl_clk);
    if (episode % 2 == 1)
      check_register(REG_ID);
    align_downlink(set_symbol, 4.0 * period, (episode % 8 + 0.25) * period / 2.0, 1);
    write_register(REG_RESET, 16'h0000, clear_symbol);
    link_closed_until = clear_symbol;
    link_in_reset = 1'b0;

    // a read right after it in even episodes
    if (episode % 2 == 0)
      check_register(REG_ID);
    wait_ports_idle();
    wait_bins(env.active_timing().latency + 20);
    while ($realtime - last_word_time < 40.0 * period)
      @(posedge clk);
    upper_logging = 1'b0;

    // points of the stream against LINK_FLUSHED
    for (int w = words_before; w < env.words.size(); w++)
      if (env.words[w].word[31:30] == KIND_LOSS)
        env.error($sformatf("linkreset: episode %0d: loss word %s", episode, word_text(env.words[w].word)));
      else
        received.push_back(env.words[w].word);
    read_register(8'(REG_CORE_COUNTERS + COUNT_LINK_FLUSHED), value, last_symbol);
    flushed = int'(value) - link_flushed_total;
    link_flushed_total = int'(value);
    missing = stream_gap(expected, received, kept);
    if (missing < 0)
      env.error($sformatf("linkreset: episode %0d: the %0d points received are not the %0d of the model less one run",
                          episode, received.size(), expected.size()));
    else if (missing != flushed)
      env.error($sformatf("linkreset: episode %0d: %0d of %0d points not delivered, LINK_FLUSHED counts %0d", episode,
                          missing, expected.size(), flushed));
    if (missing <= 0 || kept == 0 || kept == received.size())
      env.error($sformatf("bench: episode %0d: the reset missed the stream (%0d points kept before it, %0d after)",
                          episode, kept, received.size() - kept));

    // core cycle of the word pattern in which the set packet ended
    launch = -1.0e12;
    foreach (upper_log[u])
      if (upper_log[u] - 1.5 * period <= set_symbol)
        launch = upper_log[u] - 1.5 * period;
    phase = $rtoi($floor((set_symbol - launch) / period));
    if (phase >= 0 && phase < 6)
      reset_phases[spacing - 1][phase]++;
    if (verbose)
      $display("linkreset: episode %0d spacing %0d cycle %0d: %0d points, %0d kept before the reset, %0d flushed, %0d after",
               episode, spacing, phase, expected.size(), kept, flushed, received.size() - kept);
  endtask

  task automatic test_linkreset();
    int pairs;
    int axis_counters[2][AXIS_COUNTERS];
    int core_counters[CORE_COUNTERS];
    link_flushed_total = 0;
    pairs = 0;
    for (int episode = 0; episode < 48; episode++) begin
      int spacing;
      int cycles;
      int hits_before;
      spacing = 1 + episode % 3;
      cycles = spacing < 3 ? 4 : 6;
      hits_before = env.hits.size();
      link_reset_episode(episode, spacing, (episode / 3) % cycles, (episode / 12) % 4);
      pairs += (env.hits.size() - hits_before) / 2;
    end

    // every core cycle of the pattern, for each spacing
    for (int s = 0; s < 3; s++) begin
      string line;
      line = "";
      for (int c = 0; c < (s < 2 ? 4 : 6); c++) begin
        line = {line, $sformatf(" %0d", reset_phases[s][c])};
        if (reset_phases[s][c] == 0)
          env.error($sformatf("bench: no reset ended in cycle %0d of the word pattern at spacing %0d", c, s + 1));
      end
      $display("linkreset: spacing %0d, resets by core cycle of the word pattern:%s", s + 1, line);
    end

    // nothing else dropped, every hit stored
    read_counters(axis_counters, core_counters);
    for (int axis = 0; axis < 2; axis++)
      if (axis_counters[axis][COUNT_STORED] != pairs)
        env.error($sformatf("linkreset: %s STORED %0d, %0d hits offered", axis == AXIS_ROW ? "row" : "column",
                            axis_counters[axis][COUNT_STORED], pairs));
    foreach (core_counters[c])
      if (c != COUNT_LINK_FLUSHED && core_counters[c] != 0)
        env.error($sformatf("linkreset: %s reads %0d", core_counter_name(c), core_counters[c]));
    $display("linkreset: %0d points, %0d counted in LINK_FLUSHED", pairs, link_flushed_total);
  endtask

  initial begin
    rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    hit_row_data = 22'd0;
    hit_col_data = 22'd0;
    dl_data = 2'd0;
    downlink_active = 1'b0;
    downlink_idle = 2'd0;
    pattern[0] = PATTERN_NONE;
    pattern[1] = PATTERN_NONE;
    pattern_age = -4;
    sent_in_burst[0] = 0;
    sent_in_burst[1] = 0;
    link_checks = 1'b0;
    link_in_reset = 1'b0;
    link_quiet = 1'b0;
    link_closed_from = 0;
    link_closed_until = 0;
    upper_logging = 1'b0;
    pattern_paused = 1'b0;
    clocked_hits = 1'b0;
    bist_first_read = 1'b0;
    in_word = 1'b0;
    last_word_time = 0;
    out_clk_rise = 0;
    rst_change = 0;
    upper_half = 16'h0000;
    upper_time = 0;
    bist_taken = 0;
    bist_last_running = 0;
    stimulus = new(32'h5EED_0001);
    #1;
    env = new(period);
    void'($value$plusargs("errors=%d", env.error_limit));
    reset_registers();
    self_check();
    #1;
    link_checks = 1'b1;
    reset_chip(20);
    check_register(REG_ID);
    case (test_name)
      "workload": test_workload();
      "virus": test_virus();
      "bist": test_bist();
      "resets": test_resets();
      "config": test_config();
      "ghosts": test_ghosts();
      "windows": test_windows();
      "overflow": test_overflow();
      "parity": test_parity();
      "counters": test_counters();
      "linkreset": test_linkreset();
      default: env.error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
