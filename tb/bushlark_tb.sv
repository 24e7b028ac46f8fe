// Bushlark top-level testbench

`timescale 1ns/1ps

module bushlark_tb;

  localparam int MAX_WORDS = 262144;
  localparam int MAX_PACKETS = 8192;
  localparam int MAX_RECORDS = 4096;
  localparam real IFC_PERIOD_NS = 37.037;
  localparam real SAMPLE_LEAD_NS = 0.05;
  localparam real EDGE_MARGIN_NS = 0.3;
  localparam int LATENCY_LIMIT = 10800;
  localparam int MB_CYCLES_LIMIT = 2700;
  localparam int STALL_CYCLES = 40000;
  localparam int PAUSE_CYCLES = 15200;
  localparam int HOLD_CYCLES = 30000;
  localparam int SETTLE_CYCLES = 5000;

  // Pins
  logic core_clk = 1'b0;
  logic ifc_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ifc_rst_n = 1'b1;
  logic [15:0] pix_data = 16'h0000;
  logic pix_valid = 1'b0;
  wire pix_ready;
  wire [7:0] res_data;
  wire res_valid;
  logic res_ready = 1'b0;
  wire irq;
  wire test_mode = 1'b0;
  wire scan_en = 1'b0;

  bushlark dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ifc_clk    (ifc_clk),
    .ifc_rst_n  (ifc_rst_n),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  // Run settings
  string test_name = "";
  string case_names [$];
  real core_period_ns = 7.407;
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5678;
  int valid_percent = 100;
  int ready_percent = 100;
  bit check_latency = 1'b1;

  // Case data
  logic [15:0] words [MAX_WORDS];
  logic [47:0] packets [MAX_PACKETS];
  logic [79:0] records [MAX_RECORDS];
  logic [31:0] ref_words [MAX_RECORDS];
  logic [31:0] counts [4];
  int packet_start [MAX_PACKETS];
  int word_count = 0;
  int packet_count = 0;
  int record_count = 0;
  logic final_irq = 1'b0;
  int irq_quiet_end = 0;

  // Clock timing
  real core_high_ns = 3.704;
  real core_low_ns = 3.703;
  real core_cycle_ns = 7.407;
  real ifc_high_ns = 18.519;
  real ifc_low_ns = 18.518;
  real ifc_cycle_ns = 37.037;
  real core_first_rise = 0.0;
  real ifc_first_rise = 0.0;
  event ifc_sample;

  // Host state
  bit judging = 1'b0;
  bit in_reset = 1'b0;
  bit chip_ready_seen = 1'b0;
  bit traffic_expected = 1'b0;
  real release_time = 0.0;
  int samples_since_release = 0;
  real last_progress = 0.0;
  int send_index = 0;
  int current_packet = 0;
  int data_packets_done = 0;
  real word_time [MAX_WORDS];
  int record_index = 0;
  int byte_index = 0;
  logic [79:0] record_bytes = '0;
  real first_byte_time [MAX_RECORDS];
  real last_byte_time [MAX_RECORDS];
  bit byte_waiting = 1'b0;
  logic [7:0] waiting_byte = 8'h00;
  int worst_latency = 0;
  int worst_latency_record = 0;

  // Special traffic
  int partial_record = -1;
  int partial_bytes = 0;
  bit partial_stop = 1'b0;
  int pause_start = -1;
  real pause_until = 0.0;
  int pause_record = -1;
  int pause_neighbour_end = -1;
  int hold_start = -1;
  real hold_from = 0.0;
  real hold_until = 0.0;
  bit hold_active = 1'b0;
  int hold_records_read = 0;
  int hold_words_before = 0;

  // Report a failure and stop
  task automatic fail(string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endtask

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    if (percent >= 100) return 1'b1;
    return (next_random() % 100) < percent;
  endfunction

  // Decode packet and record fields
  function automatic int packet_end(int p);
    return int'(packets[p][47:24]);
  endfunction

  function automatic int packet_kind(int p);
    return int'(packets[p][23:16]);
  endfunction

  function automatic int packet_my(int p);
    return int'(packets[p][15:8]);
  endfunction

  function automatic int packet_mx(int p);
    return int'(packets[p][7:0]);
  endfunction

  function automatic bit is_data(int p);
    return packet_kind(p) == 2 || packet_kind(p) == 3;
  endfunction

  function automatic int record_mx(int r);
    return int'(records[r][5:0]);
  endfunction

  function automatic int record_my(int r);
    return int'(records[r][13:8]);
  endfunction

  function automatic int cycles_between(real from_ns, real to_ns);
    return int'($ceil((to_ns - from_ns) / core_period_ns - 1.0e-6));
  endfunction

  // Generate the clocks
  task automatic run_core_clock(real phase_ns);
    #(phase_ns);
    core_first_rise = $realtime;
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  endtask

  // Sample the pins 50 ps ahead of each rising edge. The values are then those
  // that the chip sees at the edge, with no race against its own flops.
  task automatic run_ifc_clock(real phase_ns);
    #(phase_ns);
    ifc_first_rise = $realtime;
    forever begin
      ifc_clk = 1'b1;
      #(ifc_high_ns);
      ifc_clk = 1'b0;
      #(ifc_low_ns - SAMPLE_LEAD_NS);
      ->ifc_sample;
      #(SAMPLE_LEAD_NS);
    end
  endtask

  // Keep reset edges away from clock edges
  function automatic bit near_edge(real t, real first_rise, real high_ns, real cycle_ns);
    real phase;
    phase = t - first_rise;
    phase = phase - $floor(phase / cycle_ns) * cycle_ns;
    if (phase < EDGE_MARGIN_NS || phase > cycle_ns - EDGE_MARGIN_NS)
      return 1'b1;
    if (phase > high_ns - EDGE_MARGIN_NS && phase < high_ns + EDGE_MARGIN_NS)
      return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_unaligned(real minimum_ns, real spread_ns);
    real target;
    target = $realtime + minimum_ns + spread_ns * real'(next_random() % 10000) / 10000.0;
    while (near_edge(target, core_first_rise, core_high_ns, core_cycle_ns) ||
           near_edge(target, ifc_first_rise, ifc_high_ns, ifc_cycle_ns))
      target = target + 0.137;
    #(target - $realtime);
  endtask

  // Read the plusargs and split the periods
  task automatic read_settings();
    int total_ps;
    string case_list;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test= given");
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.407;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state * 33 + test_name[i];
    if (random_state == 0)
      random_state = 1;

    if (core_period_ns < 1.0 || core_period_ns > 100.0)
      fail($sformatf("core period %f ns out of range", core_period_ns));
    // Split each period into whole picoseconds, so that the clocks keep their
    // nominal period over a long run instead of drifting by rounding.
    total_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    core_high_ns = real'((total_ps + 1) / 2) / 1000.0;
    core_low_ns = real'(total_ps - (total_ps + 1) / 2) / 1000.0;
    core_cycle_ns = core_high_ns + core_low_ns;
    total_ps = $rtoi(IFC_PERIOD_NS * 1000.0 + 0.5);
    ifc_high_ns = real'((total_ps + 1) / 2) / 1000.0;
    ifc_low_ns = real'(total_ps - (total_ps + 1) / 2) / 1000.0;
    ifc_cycle_ns = ifc_high_ns + ifc_low_ns;

    case (test_name)
      "workload", "annex", "plain", "tiny", "cfg_change", "bad_header", "margins":
        case_names = '{test_name};
      // Stream both edge cases in one run. The second begins with its own
      // configuration packet, which takes effect at its first picture.
      "edges":
        case_names = '{"edges_d0", "edges_d1"};
      "reset_core", "reset_ifc", "pause":
        case_names = '{"small"};
      // Hold the result port on the workload case. A picture needs at least
      // eight macroblocks before a full result buffer can stop the pixel port.
      "backpressure":
        case_names = '{"workload"};
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name == "backpressure") begin
      valid_percent = 70;
      ready_percent = 55;
      check_latency = 1'b0;
    end
    case_list = case_names[0];
    for (int i = 1; i < case_names.size(); i++)
      case_list = {case_list, " and ", case_names[i]};
    $display("bench: test %s on case %s, core period %0.3f ns, interface period %0.3f ns, seed %0d",
             test_name, case_list, core_cycle_ns, ifc_cycle_ns, seed);
  endtask

  // Clear the case arrays
  task automatic clear_case_data();
    for (int i = 0; i < MAX_PACKETS; i++)
      packets[i] = '1;
    for (int i = 0; i < MAX_RECORDS; i++) begin
      records[i] = '1;
      ref_words[i] = '1;
    end
    word_count = 0;
    packet_count = 0;
    record_count = 0;
  endtask

  // Append one case to the stream
  task automatic load_case(string case_name);
    string base;
    int first_word;
    int first_packet;
    int first_record;
    int case_words;
    int case_packets;
    int case_records;
    base = {"tests/cases/", case_name};
    for (int i = 0; i < 4; i++)
      counts[i] = '1;

    $readmemh({base, ".cnt.hex"}, counts);
    if (counts[0] == '1 || counts[1] == '1 || counts[2] == '1 || counts[3] == '1)
      fail({base, ".cnt.hex is missing or short"});
    case_words = int'(counts[0]);
    case_packets = int'(counts[1]);
    case_records = int'(counts[2]);
    first_word = word_count;
    first_packet = packet_count;
    first_record = record_count;
    if (case_words < 1 || first_word + case_words > MAX_WORDS || case_packets < 1 ||
        first_packet + case_packets > MAX_PACKETS || case_records < 1 ||
        first_record + case_records > MAX_RECORDS)
      fail($sformatf("%s counts out of range: %0d words, %0d packets, %0d records",
                     base, case_words, case_packets, case_records));

    $readmemh({base, ".words.hex"}, words, first_word);
    $readmemh({base, ".pkts.hex"}, packets, first_packet);
    $readmemh({base, ".recs.hex"}, records, first_record);
    $readmemh({base, ".refw.hex"}, ref_words, first_record);
    word_count = first_word + case_words;
    packet_count = first_packet + case_packets;
    record_count = first_record + case_records;
    if (packets[packet_count - 1] == '1 || packet_end(packet_count - 1) != case_words - 1)
      fail({base, ".pkts.hex does not end at the last word"});
    if (records[record_count - 1] == '1 || ref_words[record_count - 1] == '1)
      fail({base, ".recs.hex or .refw.hex is short"});

    // Move word indices behind the cases before it
    for (int p = first_packet; p < packet_count; p++)
      packets[p][47:24] = packets[p][47:24] + 24'(first_word);
    for (int r = first_record; r < record_count; r++) begin
      ref_words[r] = ref_words[r] + 32'(first_word);
      if (int'(ref_words[r]) >= word_count)
        fail($sformatf("reference word %0d of record %0d lies past the stream", ref_words[r], r));
    end

    // Take the final irq level from the last case. This holds only while no
    // later configuration enables a cause that an earlier case has set, which
    // is true of the edge cases.
    final_irq = counts[3][0];
    $display("bench: case %s, %0d words, %0d packets, %0d records", case_name, case_words,
             case_packets, case_records);
  endtask

  // Find where irq may first rise
  task automatic find_irq_start();
    irq_quiet_end = word_count;
    for (int p = 0; p < packet_count; p++) begin
      packet_start[p] = (p == 0) ? 0 : packet_end(p - 1) + 1;
      if (packet_kind(p) == 1 && words[packet_start[p]][4:3] != 2'b00 && irq_quiet_end == word_count)
        irq_quiet_end = packet_end(p);
    end
    $display("bench: %0d words, %0d packets, %0d records, final irq %0d, irq held low through word %0d",
             word_count, packet_count, record_count, final_irq, irq_quiet_end);
  endtask

  // Check the pins before each rising edge
  task automatic check_pins();
    if ($isunknown(pix_ready) || $isunknown(res_valid) || $isunknown(irq))
      fail($sformatf("unknown level: pix_ready %b res_valid %b irq %b", pix_ready, res_valid, irq));
    if (res_valid === 1'b1 && $isunknown(res_data))
      fail($sformatf("res_data %b unknown while res_valid is 1", res_data));

    if (in_reset && pix_ready !== 1'b0)
      fail("pix_ready is 1 while a reset pin is low");
    if ((in_reset || !chip_ready_seen) && res_valid !== 1'b0)
      fail("res_valid is 1 before the chip has left reset");
    if ((in_reset || !chip_ready_seen) && irq !== 1'b0)
      fail("irq is 1 before the chip has left reset");
    // Expect pix_ready low up to the second edge after a release, since the
    // interface domain leaves reset only two edges after the later pin rises.
    if (!in_reset)
      samples_since_release++;
    if (!in_reset && samples_since_release <= 3 && pix_ready === 1'b1)
      fail($sformatf("pix_ready is 1 before rising edge %0d after the release", samples_since_release));
    if (!in_reset && !chip_ready_seen && pix_ready === 1'b1) begin
      chip_ready_seen = 1'b1;
      $display("[%0.2f us] pix_ready rose %0d interface cycles after the release",
               now_us(), int'($ceil(($realtime - release_time) / ifc_cycle_ns)));
    end

    if (byte_waiting && (res_valid !== 1'b1 || res_data !== waiting_byte))
      fail($sformatf("result byte changed before it moved: res_valid %b res_data %02h, held %02h",
                     res_valid, res_data, waiting_byte));
    byte_waiting = !in_reset && res_valid === 1'b1 && !res_ready;
    waiting_byte = res_data;

    if (!in_reset && send_index <= irq_quiet_end && irq !== 1'b0)
      fail($sformatf("irq is 1 after word %0d, before any configuration enables it", send_index));
  endtask

  // Account for an accepted word
  task automatic accept_word();
    word_time[send_index] = $realtime + SAMPLE_LEAD_NS;
    send_index++;
    last_progress = $realtime;
    while (current_packet < packet_count && send_index > packet_end(current_packet)) begin
      if (is_data(current_packet))
        data_packets_done++;
      current_packet++;
    end

    if (send_index == pause_start && pause_until == 0.0) begin
      pause_until = $realtime + PAUSE_CYCLES * core_period_ns;
      $display("[%0.2f us] host pauses for %0d core cycles before word %0d", now_us(), PAUSE_CYCLES, send_index);
    end
    if (send_index == hold_start && !hold_active && hold_until == 0.0) begin
      hold_active = 1'b1;
      hold_from = $realtime;
      hold_until = $realtime + HOLD_CYCLES * core_period_ns;
      hold_records_read = record_index;
      hold_words_before = send_index;
      $display("[%0.2f us] res_ready held low for %0d core cycles from word %0d, %0d records and %0d bytes read",
               now_us(), HOLD_CYCLES, send_index, record_index, byte_index);
    end
  endtask

  // Compare a complete record
  task automatic finish_record();
    int reference;
    int latency;
    reference = int'(ref_words[record_index]);
    if (record_bytes !== records[record_index]) begin
      $display("bench: record %0d got      %020h", record_index, record_bytes);
      $display("bench: record %0d expected %020h", record_index, records[record_index]);
      fail($sformatf("record %0d of macroblock (%0d,%0d) differs from the model", record_index,
                     record_mx(record_index), record_my(record_index)));
    end

    latency = cycles_between(word_time[reference], last_byte_time[record_index]);
    if (latency > worst_latency) begin
      worst_latency = latency;
      worst_latency_record = record_index;
    end
    if (check_latency && latency > LATENCY_LIMIT)
      fail($sformatf("record %0d left %0d core cycles after its last reference word %0d, limit %0d",
                     record_index, latency, reference, LATENCY_LIMIT));

    if (record_index == pause_record)
      $display("[%0.2f us] record %0d started %0d core cycles after the last word of its right neighbour",
               now_us(), record_index,
               cycles_between(word_time[pause_neighbour_end], first_byte_time[record_index]));

    $display("[%0.2f us] record %0d/%0d macroblock (%0d,%0d) matches, latency %0d", now_us(),
             record_index + 1, record_count, record_mx(record_index), record_my(record_index), latency);
    record_index++;
    byte_index = 0;
  endtask

  // Collect an accepted byte
  task automatic accept_byte();
    int reference;
    if (record_index >= record_count)
      fail($sformatf("byte %02h offered after the last of %0d records", res_data, record_count));
    last_progress = $realtime;

    if (byte_index == 0) begin
      reference = int'(ref_words[record_index]);
      first_byte_time[record_index] = $realtime + SAMPLE_LEAD_NS;
      if (send_index <= reference)
        fail($sformatf("record %0d left before its last reference word %0d was sent", record_index, reference));
      if (record_index == pause_record && send_index <= pause_neighbour_end)
        fail($sformatf("record %0d left before its right neighbour's packet was sent", record_index));
    end

    record_bytes[8 * byte_index +: 8] = res_data;
    byte_index++;
    if (record_index == partial_record && byte_index == partial_bytes && !partial_stop) begin
      partial_stop = 1'b1;
      $display("[%0.2f us] res_ready dropped after byte %0d of record %0d", now_us(), byte_index, record_index);
    end
    if (byte_index == 10) begin
      last_byte_time[record_index] = $realtime + SAMPLE_LEAD_NS;
      finish_record();
    end
  endtask

  // Close the result hold. With F records read, at most F + 5 can be built
  // (four in the buffer, one in the output stage), the loader completes packets
  // up to F + 7, and the pixel FIFO can take the last word of one more.
  task automatic end_hold();
    int bound;
    hold_active = 1'b0;
    bound = hold_records_read + 9;
    $display("[%0.2f us] res_ready released after %0d core cycles, %0d words taken meanwhile, %0d data packets complete (bound %0d)",
             now_us(), cycles_between(hold_from, $realtime), send_index - hold_words_before, data_packets_done, bound);
    if (data_packets_done > bound)
      fail($sformatf("pixel port kept taking packets with the result port held: %0d data packets complete, bound %0d",
                     data_packets_done, bound));
  endtask

  // Sample the ports
  always @(ifc_sample) begin
    if (judging)
      check_pins();
    if (!in_reset) begin
      if (pix_valid && pix_ready === 1'b1)
        accept_word();
      if (res_ready && res_valid === 1'b1)
        accept_byte();
    end
    if (hold_active && $realtime >= hold_until)
      end_hold();
    if (traffic_expected && $realtime - last_progress > STALL_CYCLES * core_period_ns)
      fail($sformatf("watchdog: no transfer for %0d core cycles, %0d of %0d words sent, %0d of %0d records read",
                     STALL_CYCLES, send_index, word_count, record_index, record_count));
  end

  // Drive after each falling edge
  always @(negedge ifc_clk) begin
    if (send_index < word_count && $realtime >= pause_until && chance(valid_percent)) begin
      pix_valid = 1'b1;
      pix_data = words[send_index];
    end else begin
      // Drive noise while idle, so that a word taken without pix_valid spoils a record
      pix_valid = 1'b0;
      pix_data = 16'(next_random());
    end
    res_ready = !partial_stop && !hold_active && chance(ready_percent);
  end

  // Expect quiet outputs in reset
  task automatic expect_quiet(string when);
    if (pix_ready !== 1'b0 || res_valid !== 1'b0 || irq !== 1'b0)
      fail($sformatf("%s: pix_ready %b res_valid %b irq %b, all must be 0", when, pix_ready, res_valid, irq));
  endtask

  // Reset both pins at power-on
  task automatic initial_reset();
    #2.3;
    in_reset = 1'b1;
    core_rst_n = 1'b0;
    ifc_rst_n = 1'b0;
    #150;
    judging = 1'b1;
    expect_quiet("both resets low");

    wait_unaligned(100.0, 60.0);
    if (next_random() % 2 == 0) begin
      core_rst_n = 1'b1;
      wait_unaligned(5.0, 60.0);
      ifc_rst_n = 1'b1;
    end else begin
      ifc_rst_n = 1'b1;
      wait_unaligned(5.0, 60.0);
      core_rst_n = 1'b1;
    end
    in_reset = 1'b0;
    release_time = $realtime;
    samples_since_release = 0;
    last_progress = $realtime;
    $display("[%0.2f us] both resets released", now_us());
  endtask

  // Reset one pin in mid-traffic
  task automatic reset_one_pin(bit core_pin);
    string pin_name;
    int trigger;
    int packet;
    int waited;
    int offset;

    pin_name = core_pin ? "core_rst_n" : "ifc_rst_n";
    wait (partial_stop);

    // Pick a word well inside a data packet
    packet = current_packet;
    trigger = send_index + 4;
    while (packet < packet_count && (!is_data(packet) || packet_end(packet) - trigger < 24)) begin
      packet++;
      if (packet < packet_count && trigger < packet_start[packet] + 32)
        trigger = packet_start[packet] + 32;
    end
    if (packet >= packet_count)
      fail("no data packet left to reset in");
    waited = 0;
    while (send_index < trigger && waited < 2000) begin
      @(ifc_sample);
      waited++;
    end
    if (current_packet >= packet_count || !is_data(current_packet) ||
        send_index == packet_start[current_packet])
      fail("the stream stopped at a packet boundary before the reset");

    wait_unaligned(1.0, 30.0);
    offset = send_index - packet_start[current_packet];
    $display("[%0.2f us] %s low at word %0d of packet %0d (word %0d of %0d), record %0d partly read (%0d bytes)",
             now_us(), pin_name, send_index, current_packet, offset,
             packet_end(current_packet) - packet_start[current_packet] + 1, record_index, byte_index);
    if (core_pin)
      core_rst_n = 1'b0;
    else
      ifc_rst_n = 1'b0;
    in_reset = 1'b1;
    chip_ready_seen = 1'b0;
    byte_waiting = 1'b0;

    // Restart the host and drop the partial record
    send_index = 0;
    current_packet = 0;
    data_packets_done = 0;
    pix_valid = 1'b1;
    pix_data = words[0];
    record_index = 0;
    byte_index = 0;
    partial_stop = 1'b0;
    partial_record = -1;
    res_ready = 1'b1;
    last_progress = $realtime;

    #1.0;
    expect_quiet({pin_name, " just asserted"});
    wait_unaligned(300.0, 200.0);
    expect_quiet({pin_name, " before release"});
    if (core_pin)
      core_rst_n = 1'b1;
    else
      ifc_rst_n = 1'b1;
    in_reset = 1'b0;
    release_time = $realtime;
    samples_since_release = 0;
    last_progress = $realtime;
    $display("[%0.2f us] %s released, word 0 offered", now_us(), pin_name);
  endtask

  // Place the host pause
  task automatic plan_pause();
    int first_row;
    int row_end;
    int chosen;
    first_row = -1;
    row_end = -1;
    for (int p = 0; p < packet_count; p++)
      if (is_data(p)) begin
        if (first_row < 0)
          first_row = packet_my(p);
        if (packet_my(p) == first_row)
          row_end = p;
        else
          break;
      end
    chosen = -1;
    for (int p = 0; p + 1 < packet_count; p++)
      if (is_data(p) && is_data(p + 1) && packet_my(p) == first_row && packet_my(p + 1) == first_row &&
          packet_mx(p + 1) == packet_mx(p) + 1 && p + 1 <= row_end && packet_mx(p) >= 1) begin
        chosen = p;
        if (packet_mx(p) >= (packet_mx(row_end) - 1) / 2)
          break;
      end
    if (chosen < 0)
      fail("case has no row wide enough for a pause between two data packets");

    pause_start = packet_end(chosen) + 1;
    pause_neighbour_end = packet_end(chosen + 1);
    for (int r = 0; r < record_count; r++)
      if (record_mx(r) == packet_mx(chosen) && record_my(r) == packet_my(chosen)) begin
        pause_record = r;
        break;
      end
    if (pause_record < 0)
      fail("no record for the macroblock before the pause");
    $display("bench: pause after macroblock (%0d,%0d), record %0d waits for word %0d",
             packet_mx(chosen), packet_my(chosen), pause_record, pause_neighbour_end);
  endtask

  // Place the result hold
  task automatic plan_hold();
    int first_row;
    int row_end;
    first_row = -1;
    row_end = -1;
    for (int p = 0; p < packet_count; p++)
      if (is_data(p)) begin
        if (first_row < 0)
          first_row = packet_my(p);
        if (packet_my(p) == first_row)
          row_end = p;
        else
          break;
      end
    if (row_end < 0)
      fail("case has no data packet");
    hold_start = packet_start[row_end];
    if (row_end > 0 && is_data(row_end - 1) && packet_my(row_end - 1) == first_row)
      hold_start = packet_start[row_end - 1];
    $display("bench: result port held from word %0d, the row ends at word %0d", hold_start, packet_end(row_end));
  endtask

  // Report the workload figures. The pair that ends a row is left out as well
  // as those at its start, because the last macroblock of a row is decided
  // right after its own search and its short interval would pull the mean down.
  task automatic report_mb_cycles();
    real steady_total;
    real all_total;
    int steady_pairs;
    int all_pairs;
    int mean;
    bit row_end;
    steady_total = 0.0;
    all_total = 0.0;
    steady_pairs = 0;
    all_pairs = 0;
    for (int r = 1; r < record_count; r++)
      if (record_my(r) == record_my(r - 1) && record_mx(r) == record_mx(r - 1) + 1 && record_mx(r - 1) >= 2) begin
        all_total = all_total + (last_byte_time[r] - last_byte_time[r - 1]);
        all_pairs++;
        row_end = r + 1 == record_count || record_my(r + 1) != record_my(r) || record_mx(r + 1) != record_mx(r) + 1;
        if (!row_end) begin
          steady_total = steady_total + (last_byte_time[r] - last_byte_time[r - 1]);
          steady_pairs++;
        end
      end
    if (steady_pairs == 0)
      fail("no record pair inside a row to measure cycles per macroblock");
    mean = int'(steady_total / steady_pairs / core_period_ns);
    $display("bench: %0d record intervals inside rows, mean %0d core cycles per macroblock against %0d",
             steady_pairs, mean, MB_CYCLES_LIMIT);
    $display("bench: with the pair that ends each row, %0d intervals, mean %0d core cycles", all_pairs,
             int'(all_total / all_pairs / core_period_ns));
    $display("FIGURE mb_cycles %0d", mean);
    $display("FIGURE record_latency %0d", worst_latency);

    // Fail a slow core here, because at full rate its records still meet the
    // latency bound while the pixel port holds them back.
    if (mean > MB_CYCLES_LIMIT)
      fail($sformatf("%0d core cycles per macroblock inside rows, limit %0d", mean, MB_CYCLES_LIMIT));
  endtask

  // Stop a run that overstays
  task automatic run_deadline();
    real limit_ns;
    limit_ns = 2.0e5 + word_count * ifc_cycle_ns * 3.0 + record_count * 3000.0 * core_period_ns +
               (PAUSE_CYCLES + HOLD_CYCLES + SETTLE_CYCLES) * core_period_ns;
    #(limit_ns);
    fail($sformatf("watchdog: run not finished after %0.1f us, %0d of %0d words sent, %0d of %0d records read",
                   limit_ns / 1000.0, send_index, word_count, record_index, record_count));
  endtask

  // Run the test
  initial begin
    read_settings();
    clear_case_data();
    foreach (case_names[i])
      load_case(case_names[i]);
    find_irq_start();
    if (test_name == "pause")
      plan_pause();
    if (test_name == "backpressure")
      plan_hold();
    if (test_name == "reset_core" || test_name == "reset_ifc") begin
      partial_record = record_count / 3;
      if (partial_record >= record_count - 1)
        partial_record = record_count - 2;
      if (partial_record < 0)
        fail("case too small for a reset in mid-traffic");
      partial_bytes = 2 + int'(next_random() % 7);
    end

    fork
      run_core_clock(0.9);
      run_ifc_clock(1.6 + real'(next_random() % 30000) / 1000.0);
      run_deadline();
    join_none

    initial_reset();
    traffic_expected = 1'b1;

    if (test_name == "reset_core")
      reset_one_pin(1'b1);
    if (test_name == "reset_ifc")
      reset_one_pin(1'b0);

    wait (record_index == record_count && send_index == word_count);
    traffic_expected = 1'b0;
    $display("[%0.2f us] every word sent and every record read, worst latency %0d core cycles (record %0d)",
             now_us(), worst_latency, worst_latency_record);
    if (pause_until > 0.0)
      $display("bench: host pause lasted %0d core cycles",
               cycles_between(word_time[pause_start - 1], word_time[pause_start]));

    // Check the final irq level once idle
    #(SETTLE_CYCLES * core_period_ns);
    repeat (40) begin
      @(ifc_sample);
      if (irq !== final_irq)
        fail($sformatf("irq is %b after the last record, expected %b", irq, final_irq));
    end
    $display("[%0.2f us] irq %b after %0d idle core cycles as expected", now_us(), irq, SETTLE_CYCLES);

    if (test_name == "workload")
      report_mb_cycles();
    $display("BENCH PASS");
    $finish;
  end

endmodule
