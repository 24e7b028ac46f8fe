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
  localparam int MAX_PICTURES = 64;
  localparam int MAX_EVENTS = 12;
  localparam int NEVER = 32'h7fff_ffff;
  localparam int LAST_RECORD_HOLD = 300;
  localparam int IRQ_EARLIEST = 4;
  localparam int IRQ_LATEST = 5;
  localparam int HEADER_SETTLE = 5;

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

  // Scripted traffic around the end of a picture
  event sample_done;
  int pix_gate_word = -1;
  int result_stop_record = -1;
  int result_stop_byte = -1;
  bit byte_held = 1'b0;
  bit script_done = 1'b1;
  bit stream_edited = 1'b0;
  int planned_passes = 1;
  bit first_access_check = 1'b0;
  int ready_edge = -1;

  // Pictures of the stream
  int picture_count = 0;
  int picture_first_packet [MAX_PICTURES];
  int picture_last_packet [MAX_PICTURES];
  int picture_last_record [MAX_PICTURES];
  int picture_config_packet [MAX_PICTURES];
  logic [1:0] picture_enables [MAX_PICTURES];
  int packet_picture_start [MAX_PACKETS];
  int record_packet [MAX_RECORDS];
  int record_picture [MAX_RECORDS];
  bit record_is_last [MAX_RECORDS];

  // Interrupt model: interface edges, packets read and open events
  int edge_count = 0;
  int header_edge [MAX_PACKETS];
  int last_edge [MAX_PACKETS];
  bit header_prompt [MAX_PACKETS];
  int byte9_edge [MAX_RECORDS];
  int read_frontier = -1;
  int frontier_edge = 0;
  int event_total = 0;
  int event_kind [MAX_EVENTS];
  int event_bits [MAX_EVENTS];
  int event_packet [MAX_EVENTS];
  int event_edge [MAX_EVENTS];
  int event_first [MAX_EVENTS];
  int event_settled [MAX_EVENTS];
  int event_read_by [MAX_EVENTS];
  bit event_free [MAX_EVENTS][MAX_EVENTS];
  logic [15:0] model_states = 16'h0001;
  bit model_dirty = 1'b1;
  int model_next_change = 0;
  logic [1:0] irq_allowed = 2'b01;
  logic last_irq = 1'b0;
  int last_set_edge = -1;
  int last_set_record = -1;
  int last_header_edge = -1;
  int last_header_packet = -1;

  localparam int EVENT_SET = 0;
  localparam int EVENT_CLEAR = 1;
  localparam int EVENT_ENABLE = 2;
  localparam int EVENT_ERROR = 3;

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

  // Split the stream into pictures. The active set follows the register rules:
  // a configuration packet is pending until the next picture start, and the
  // picture ends with the data packet of macroblock (width-1, height-1).
  task automatic build_pictures();
    int width;
    int height;
    int pending_width;
    int pending_height;
    logic [1:0] pending_enables;
    int pending_config;
    bit at_start;
    int record;
    int k;
    pending_width = 44;
    pending_height = 36;
    pending_enables = 2'b00;
    pending_config = -1;
    width = pending_width;
    height = pending_height;
    at_start = 1'b1;
    record = 0;
    k = -1;
    picture_count = 0;

    for (int p = 0; p < packet_count; p++) begin
      packet_start[p] = (p == 0) ? 0 : packet_end(p - 1) + 1;
      packet_picture_start[p] = -1;
      if (packet_kind(p) == 1) begin
        pending_enables = words[packet_start[p]][4:3];
        pending_width = int'(words[packet_start[p] + 1][5:0]);
        pending_height = int'(words[packet_start[p] + 1][13:8]);
        pending_config = p;
      end
      if (packet_kind(p) == 2 || packet_kind(p) == 3) begin
        if (at_start) begin
          if (picture_count == MAX_PICTURES)
            fail("too many pictures in the stream");
          k = picture_count;
          picture_count++;
          width = pending_width;
          height = pending_height;
          picture_first_packet[k] = p;
          picture_last_packet[k] = -1;
          picture_last_record[k] = -1;
          picture_config_packet[k] = pending_config;
          picture_enables[k] = pending_enables;
          packet_picture_start[p] = k;
          at_start = 1'b0;
        end
        if (record >= record_count || record_mx(record) != packet_mx(p) || record_my(record) != packet_my(p))
          fail($sformatf("record %0d does not belong to data packet %0d", record, p));
        record_packet[record] = p;
        record_picture[record] = k;
        record_is_last[record] = packet_mx(p) == width - 1 && packet_my(p) == height - 1;
        if (record_is_last[record]) begin
          picture_last_packet[k] = p;
          picture_last_record[k] = record;
          at_start = 1'b1;
        end
        record++;
      end
    end
    if (record != record_count || picture_count == 0 || picture_last_record[picture_count - 1] < 0)
      fail("the stream does not end with the last record of a picture");
  endtask

  // Set a picture's irq_en_picture in the configuration that it starts with
  task automatic set_picture_enable(int k, bit enable);
    int p;
    p = picture_config_packet[k];
    if (k >= picture_count || p < 0 || (k > 0 && p < picture_first_packet[k - 1]))
      fail($sformatf("picture %0d has no configuration packet of its own", k));
    words[packet_start[p]][3] = enable;
    picture_enables[k][0] = enable;
    stream_edited = 1'b1;
  endtask

  // Insert an interrupt clear packet ahead of a packet, or at the end
  task automatic insert_clear(int position, logic [1:0] causes);
    int at;
    if (word_count + 1 > MAX_WORDS || packet_count + 1 > MAX_PACKETS)
      fail("no room for another packet");
    at = (position < packet_count) ? packet_start[position] : word_count;
    for (int w = word_count; w > at; w--)
      words[w] = words[w - 1];
    words[at] = {4'h4, 10'd0, causes};
    for (int p = packet_count; p > position; p--)
      packets[p] = packets[p - 1];
    packets[position] = {24'(at), 8'd4, 16'd0};
    for (int p = position + 1; p <= packet_count; p++)
      packets[p][47:24] = packets[p][47:24] + 24'd1;
    for (int r = 0; r < record_count; r++)
      if (int'(ref_words[r]) >= at)
        ref_words[r] = ref_words[r] + 32'd1;
    word_count++;
    packet_count++;
    stream_edited = 1'b1;
    build_pictures();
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

  // Interrupt model
  // Each cause and enable change is an event with the first interface edge
  // whose sample may show it on irq and the first that must. Events keep the
  // order in which they were made, except a picture set and a packet whose
  // reading may fall on either side of it, which may swap.
  int event_order [MAX_EVENTS];

  function automatic int apply_event(int e, int state);
    case (event_kind[e])
      EVENT_SET: return state | 1;
      EVENT_CLEAR: return state & ~event_bits[e];
      EVENT_ENABLE: return (state & 3) | (event_bits[e] << 2);
      default: return state | 2;
    endcase
  endfunction

  function automatic bit state_irq(int state);
    return (state[0] && state[2]) || (state[1] && state[3]);
  endfunction

  function automatic bit next_order(int count);
    int i;
    int j;
    int swap;
    i = count - 2;
    while (i >= 0 && event_order[i] > event_order[i + 1])
      i--;
    if (i < 0)
      return 1'b0;
    j = count - 1;
    while (event_order[j] < event_order[i])
      j--;
    swap = event_order[i];
    event_order[i] = event_order[j];
    event_order[j] = swap;
    for (int a = i + 1, b = count - 1; a < b; a++, b--) begin
      swap = event_order[a];
      event_order[a] = event_order[b];
      event_order[b] = swap;
    end
    return 1'b1;
  endfunction

  // Collect the states that the first events can leave at sample n. With
  // whole set, every one of them is applied.
  function automatic logic [15:0] reachable_states(int count, int n, bit whole);
    logic [15:0] result;
    bit any_free;
    bit valid;
    int state;
    result = '0;
    any_free = 1'b0;
    for (int i = 0; i < count; i++) begin
      event_order[i] = i;
      for (int j = i + 1; j < count; j++)
        any_free = any_free | event_free[i][j];
    end

    do begin
      valid = 1'b1;
      for (int i = 0; i < count; i++)
        for (int j = i + 1; j < count; j++)
          if (event_order[i] > event_order[j] && !event_free[event_order[i]][event_order[j]])
            valid = 1'b0;
      for (int k = whole ? count : 0; valid && k <= count; k++) begin
        bit fits;
        fits = 1'b1;
        for (int i = 0; i < count; i++)
          if (i < k ? n < event_first[event_order[i]] : n >= event_settled[event_order[i]])
            fits = 1'b0;
        if (fits)
          for (int s = 0; s < 16; s++)
            if (model_states[s]) begin
              state = s;
              for (int i = 0; i < k; i++)
                state = apply_event(event_order[i], state);
              result[state] = 1'b1;
            end
      end
    end while (any_free && next_order(count));
    return result;
  endfunction

  task automatic add_event(int kind, int bits, int packet, int edge_number, int first, int settled, int read_by);
    int i;
    if (event_total == MAX_EVENTS)
      fail($sformatf("interrupt model holds %0d open events at interface edge %0d", MAX_EVENTS, edge_count));
    i = event_total;
    event_kind[i] = kind;
    event_bits[i] = bits;
    event_packet[i] = packet;
    event_edge[i] = edge_number;
    event_first[i] = first;
    event_settled[i] = settled;
    event_read_by[i] = read_by;
    // Let a picture set swap with a packet not known to be read by the edge
    // before byte 9, or with one accepted at that very edge
    for (int j = 0; j < i; j++) begin
      event_free[i][j] = 1'b0;
      if (kind == EVENT_SET && event_kind[j] != EVENT_SET)
        event_free[i][j] = event_read_by[j] > edge_number - 1;
      if (kind != EVENT_SET && event_kind[j] == EVENT_SET)
        event_free[i][j] = edge_number == event_edge[j];
      event_free[j][i] = event_free[i][j];
    end
    event_free[i][i] = 1'b0;
    event_total++;
    model_dirty = 1'b1;
  endtask

  // Drop the first events once applied
  task automatic drop_events(int count);
    for (int i = 0; i + count < event_total; i++) begin
      event_kind[i] = event_kind[i + count];
      event_bits[i] = event_bits[i + count];
      event_packet[i] = event_packet[i + count];
      event_edge[i] = event_edge[i + count];
      event_first[i] = event_first[i + count];
      event_settled[i] = event_settled[i + count];
      event_read_by[i] = event_read_by[i + count];
      for (int j = 0; j + count < event_total; j++)
        event_free[i][j] = event_free[i + count][j + count];
    end
    event_total = event_total - count;
    model_dirty = 1'b1;
  endtask

  // Clear the model at a reset
  task automatic model_reset();
    event_total = 0;
    model_states = 16'h0001;
    model_dirty = 1'b1;
    read_frontier = -1;
    frontier_edge = edge_count;
    last_set_edge = -1;
    last_header_edge = -1;
    for (int p = 0; p < MAX_PACKETS; p++) begin
      header_edge[p] = -1;
      last_edge[p] = -1;
      header_prompt[p] = 1'b0;
    end
    for (int r = 0; r < MAX_RECORDS; r++)
      byte9_edge[r] = -1;
  endtask

  // Bound the effect of a packet once it is known to be read
  task automatic packet_read(int p, int edge_number);
    for (int i = 0; i < event_total; i++)
      if (event_packet[i] == p && event_settled[i] == NEVER) begin
        event_settled[i] = edge_number + HEADER_SETTLE;
        event_read_by[i] = edge_number;
        model_dirty = 1'b1;
      end
  endtask

  // Advance the read packets. A record on the port proves its own data packet
  // and every earlier one read. A short packet behind read ones is taken as
  // read two cycles after its last word, since each word is read like a header.
  task automatic advance_frontier();
    int p;
    int read_at;
    if (!in_reset && res_valid === 1'b1 && record_index < record_count &&
        record_packet[record_index] > read_frontier) begin
      for (int q = read_frontier + 1; q <= record_packet[record_index]; q++)
        packet_read(q, edge_count);
      read_frontier = record_packet[record_index];
      frontier_edge = edge_count;
    end
    p = read_frontier + 1;
    while (p < packet_count && !is_data(p) && header_edge[p] >= 0 && last_edge[p] >= 0) begin
      read_at = (last_edge[p] > frontier_edge ? last_edge[p] : frontier_edge) + 2;
      if (edge_count < read_at)
        break;
      packet_read(p, read_at);
      read_frontier = p;
      frontier_edge = read_at;
      p++;
    end
  endtask

  // Apply settled events and find what irq may show
  task automatic update_model();
    int count;
    bit grown;
    bit settled;
    logic [15:0] states;
    while (event_total > 0) begin
      count = 1;
      grown = 1'b1;
      while (grown) begin
        grown = 1'b0;
        for (int i = 0; i < count; i++)
          for (int j = count; j < event_total; j++)
            if (event_free[i][j]) begin
              count = j + 1;
              grown = 1'b1;
            end
      end
      settled = 1'b1;
      for (int i = 0; i < count; i++)
        if (edge_count < event_settled[i])
          settled = 1'b0;
      if (!settled)
        break;
      model_states = reachable_states(count, edge_count, 1'b1);
      drop_events(count);
    end

    if (!model_dirty && edge_count < model_next_change)
      return;
    if (event_total > 7)
      fail($sformatf("interrupt model holds %0d open events at interface edge %0d", event_total, edge_count));
    states = reachable_states(event_total, edge_count, 1'b0);
    irq_allowed = 2'b00;
    for (int s = 0; s < 16; s++)
      if (states[s])
        irq_allowed[state_irq(s)] = 1'b1;
    model_next_change = NEVER;
    for (int i = 0; i < event_total; i++) begin
      if (event_first[i] > edge_count && event_first[i] < model_next_change)
        model_next_change = event_first[i];
      if (event_settled[i] > edge_count && event_settled[i] < model_next_change)
        model_next_change = event_settled[i];
    end
    model_dirty = 1'b0;
  endtask

  // Describe the recent events for a message
  function automatic string irq_context(int edge_number);
    string text;
    text = last_set_edge < 0 ? "with no last byte 9 moved since the reset" : "";
    if (last_set_edge >= 0 && edge_number - last_set_edge < 200)
      text = $sformatf("%0d edges after byte 9 of record %0d moved", edge_number - last_set_edge, last_set_record);
    if (last_header_edge >= 0 && edge_number - last_header_edge < 200)
      text = {text, text == "" ? "" : ", ", $sformatf("%0d edges after the header of packet %0d moved",
                                                      edge_number - last_header_edge, last_header_packet)};
    if (text == "")
      text = "over 200 edges after the last cause or enable change";
    if (record_index >= record_count)
      return $sformatf("%0s, every record read", text);
    return $sformatf("%0s, byte %0d of record %0d next on the result port", text, byte_index, record_index);
  endfunction

  // Compare irq with the model. The sample before an edge shows the level
  // that the edge before it set.
  task automatic check_irq();
    if (!irq_allowed[irq])
      fail($sformatf("irq is %b after interface edge %0d, %0s, where only %b is allowed", irq, edge_count - 1,
                     irq_context(edge_count - 1), !irq));
    if (irq !== last_irq)
      $display("[%0.2f us] irq %0s at interface edge %0d, %0s", now_us(), irq ? "rose" : "fell", edge_count - 1,
               irq_context(edge_count - 1));
    last_irq = irq;
  endtask

  // Note a packet header for the model
  task automatic take_header(int p);
    bit prompt;
    int settled;
    int read_by;
    header_edge[p] = edge_count;
    prompt = read_frontier == p - 1;
    header_prompt[p] = prompt;
    settled = prompt ? edge_count + HEADER_SETTLE : NEVER;
    read_by = prompt ? edge_count + 2 : NEVER;
    case (packet_kind(p))
      2, 3: if (packet_picture_start[p] >= 0) begin
        add_event(EVENT_ENABLE, int'(picture_enables[packet_picture_start[p]]), p, edge_count, edge_count + 1,
                  settled, read_by);
        last_header_edge = edge_count;
        last_header_packet = p;
      end
      4: begin
        add_event(EVENT_CLEAR, int'(words[packet_start[p]][1:0]), p, edge_count, edge_count + 1, settled, read_by);
        last_header_edge = edge_count;
        last_header_packet = p;
      end
      5, 6, 15: add_event(EVENT_ERROR, 0, p, edge_count, edge_count + 1, NEVER, NEVER);
      default: ;
    endcase
  endtask

  // Settle every open event once the chip is idle
  task automatic settle_model();
    for (int i = 0; i < event_total; i++)
      if (event_settled[i] == NEVER) begin
        event_settled[i] = edge_count;
        event_read_by[i] = edge_count;
      end
    model_dirty = 1'b1;
    update_model();
  endtask

  // Account for an accepted word
  task automatic accept_word();
    word_time[send_index] = $realtime + SAMPLE_LEAD_NS;
    if (send_index == packet_start[current_packet])
      take_header(current_packet);
    if (send_index == packet_end(current_packet))
      last_edge[current_packet] = edge_count;
    if (first_access_check && send_index == 0 && edge_count == ready_edge) begin
      first_access_check = 1'b0;
      $display("[%0.2f us] configuration header taken at the first edge with pix_ready at 1", now_us());
    end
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
    byte9_edge[record_index] = edge_count;
    if (record_is_last[record_index]) begin
      add_event(EVENT_SET, 0, -1, edge_count, edge_count + IRQ_EARLIEST, edge_count + IRQ_LATEST, edge_count);
      last_set_edge = edge_count;
      last_set_record = record_index;
      $display("[%0.2f us] byte 9 of record %0d, the last of picture %0d, moved at interface edge %0d", now_us(),
               record_index, record_picture[record_index], edge_count);
    end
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
    edge_count++;
    if (!in_reset) begin
      advance_frontier();
      update_model();
    end
    if (judging)
      check_pins();
    if (judging && !in_reset)
      check_irq();
    byte_held = !in_reset && res_valid === 1'b1 && res_ready !== 1'b1;
    if (first_access_check && chip_ready_seen && ready_edge < 0)
      ready_edge = edge_count;
    if (!in_reset) begin
      if (pix_valid && pix_ready === 1'b1)
        accept_word();
      if (res_ready && res_valid === 1'b1)
        accept_byte();
    end
    if (first_access_check && ready_edge >= 0 && edge_count >= ready_edge)
      fail("the first word after the reset did not move at the first edge with pix_ready at 1");
    if (hold_active && $realtime >= hold_until)
      end_hold();
    if (traffic_expected && $realtime - last_progress > STALL_CYCLES * core_period_ns)
      fail($sformatf("watchdog: no transfer for %0d core cycles, %0d of %0d words sent, %0d of %0d records read",
                     STALL_CYCLES, send_index, word_count, record_index, record_count));
    ->sample_done;
  end

  // Drive after each falling edge
  always @(negedge ifc_clk) begin
    if (send_index < word_count && send_index != pix_gate_word && $realtime >= pause_until &&
        chance(valid_percent)) begin
      pix_valid = 1'b1;
      pix_data = words[send_index];
    end else begin
      // Drive noise while idle, so that a word taken without pix_valid spoils a record
      pix_valid = 1'b0;
      pix_data = 16'(next_random());
    end
    res_ready = !partial_stop && !hold_active &&
                !(record_index == result_stop_record && byte_index == result_stop_byte) && chance(ready_percent);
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
    first_access_check = valid_percent == 100;
    $display("[%0.2f us] both resets released", now_us());
  endtask

  // Reset one pin in mid-traffic
  task automatic reset_one_pin(bit core_pin);
    int trigger;
    int packet;
    int waited;
    int offset;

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
    pulse_reset(core_pin, $sformatf("at word %0d of packet %0d (word %0d of %0d), record %0d partly read (%0d bytes)",
                                    send_index, current_packet, offset,
                                    packet_end(current_packet) - packet_start[current_packet] + 1, record_index,
                                    byte_index));
  endtask

  // Pulse one reset pin and restart the host at word 0
  task automatic pulse_reset(bit core_pin, string situation);
    string pin_name;
    pin_name = core_pin ? "core_rst_n" : "ifc_rst_n";
    $display("[%0.2f us] %s low %s", now_us(), pin_name, situation);
    if (core_pin)
      core_rst_n = 1'b0;
    else
      ifc_rst_n = 1'b0;
    in_reset = 1'b1;
    chip_ready_seen = 1'b0;
    byte_waiting = 1'b0;
    model_reset();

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
    result_stop_record = -1;
    pix_gate_word = -1;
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
    first_access_check = 1'b1;
    ready_edge = -1;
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

  // Script helpers
  task automatic wait_edges(int count);
    repeat (count) @(sample_done);
  endtask

  task automatic wait_offered(int record, int byte_number);
    do
      @(sample_done);
    while (!(byte_held && record_index == record && byte_index == byte_number));
  endtask

  task automatic wait_moved(int record, int byte_number);
    while (!(record_index > record || (record_index == record && byte_index > byte_number)))
      @(sample_done);
  endtask

  task automatic wait_header(int p);
    while (header_edge[p] < 0)
      @(sample_done);
  endtask

  // Hold res_ready low while a byte waits on the port
  task automatic hold_byte(int record, int byte_number, int cycles);
    result_stop_record = record;
    result_stop_byte = byte_number;
    wait_offered(record, byte_number);
    $display("[%0.2f us] res_ready held low for %0d interface cycles before byte %0d of record %0d", now_us(), cycles,
             byte_number, record);
    wait_edges(cycles);
    result_stop_record = -1;
  endtask

  // Confirm that a packet met the window that its case needs
  task automatic expect_window(int p, int record, bit in_time, string what);
    int set_edge;
    int offset;
    set_edge = byte9_edge[record];
    offset = header_edge[p] - set_edge;
    if (!header_prompt[p])
      fail($sformatf("%s, packet %0d, was accepted with an unread packet ahead of it", what, p));

    // Count a packet accepted exactly two edges before byte 9 as neither, since
    // the free-order window names that edge as well
    if (in_time ? offset > -3 : offset <= 0)
      fail($sformatf("%s, packet %0d, was accepted %0d edges from byte 9 of record %0d, not %0s", what, p, offset,
                     record, in_time ? "in time" : "late"));
    $display("bench: %s, packet %0d, accepted %0d edges %0s byte 9 of record %0d, %0s", what, p,
             offset < 0 ? -offset : offset, offset < 0 ? "before" : "after", record, in_time ? "in time" : "late");
  endtask

  // Shape the stream of a run
  task automatic shape_stream();
    case (test_name)
      "annex", "tiny":
        set_picture_enable(0, 1'b1);
      "plain": begin
        set_picture_enable(0, 1'b1);
        insert_clear(packet_count, 2'b01);
      end
      "pause":
        insert_clear(packet_count, 2'b01);
      "edges": begin
        set_picture_enable(0, 1'b1);
        set_picture_enable(1, 1'b0);
      end
      "cfg_change": begin
        set_picture_enable(0, 1'b1);
        set_picture_enable(1, 1'b0);
        set_picture_enable(2, 1'b1);
        insert_clear(picture_first_packet[2], 2'b01);
      end
      "margins": begin
        set_picture_enable(1, 1'b1);
        if (picture_config_packet[2] < picture_last_packet[1])
          fail("picture 2 of margins has no configuration after picture 1");
        insert_clear(picture_config_packet[2], 2'b01);
        insert_clear(picture_first_packet[2], 2'b01);
      end
      default: ;
    endcase
    for (int k = 0; k < picture_count; k++)
      $display("bench: picture %0d from packet %0d, last record %0d, irq_en_picture %0d irq_en_error %0d", k,
               picture_first_packet[k], picture_last_record[k], picture_enables[k][0], picture_enables[k][1]);
  endtask

  // Hold the last record before byte 0 and before byte 9
  task automatic script_holds();
    int last;
    last = picture_last_record[0];
    hold_byte(last, 0, LAST_RECORD_HOLD);
    hold_byte(last, 9, LAST_RECORD_HOLD);
    wait_moved(last, 9);
  endtask

  // End a picture with its enable at 1 and activate enable 0 late
  task automatic script_edges();
    int last;
    int next_first;
    last = picture_last_record[0];
    next_first = picture_first_packet[1];
    pix_gate_word = packet_start[next_first];
    wait_moved(last, 9);
    wait_edges(12);
    pix_gate_word = -1;
    wait_header(next_first);
    expect_window(next_first, last, 1'b0, "configuration with irq_en_picture 0");
  endtask

  // Send an interrupt clear some cycles after byte 9 of the last record
  task automatic script_late_clear(int delay);
    int last;
    int clear;
    last = picture_last_record[picture_count - 1];
    clear = packet_count - 1;
    pix_gate_word = packet_start[clear];
    wait_moved(last, 9);
    wait_edges(delay);
    pix_gate_word = -1;
    wait_header(clear);
    expect_window(clear, last, 1'b0, "interrupt clear");
  endtask

  // Activate enable 0, then clear and activate enable 1, both in time
  task automatic script_cfg_change();
    int last;
    int next_first;
    int clear;

    // Picture 0 ends under the enable of picture 1
    last = picture_last_record[0];
    next_first = picture_first_packet[1];
    clear = picture_first_packet[2] - 1;
    pix_gate_word = packet_start[next_first];
    result_stop_record = last;
    result_stop_byte = 0;
    wait_offered(last, 0);
    wait_edges(20);
    pix_gate_word = packet_start[clear];
    wait_header(next_first);
    wait_edges(30);
    result_stop_record = -1;
    wait_moved(last, 9);
    expect_window(next_first, last, 1'b1, "configuration with irq_en_picture 0");

    // Picture 1 ends after a clear and under the enable of picture 2
    last = picture_last_record[1];
    next_first = picture_first_packet[2];
    result_stop_record = last;
    result_stop_byte = 0;
    wait_offered(last, 0);
    wait_edges(20);
    pix_gate_word = packet_start[next_first];
    wait_header(clear);
    wait_edges(20);
    pix_gate_word = -1;
    wait_header(next_first);
    wait_edges(30);
    result_stop_record = -1;
    wait_moved(last, 9);
    expect_window(clear, last, 1'b1, "interrupt clear");
    expect_window(next_first, last, 1'b1, "configuration with irq_en_picture 1");
  endtask

  // Activate enable 1 late, then clear in time and late
  task automatic script_margins();
    int last;
    int next_first;
    int first_clear;
    int second_clear;

    // Picture 0 ends masked, then picture 1 enables the cause
    last = picture_last_record[0];
    next_first = picture_first_packet[1];
    first_clear = picture_config_packet[2] - 1;
    second_clear = picture_first_packet[2] - 1;
    pix_gate_word = packet_start[next_first];
    wait_moved(last, 9);
    wait_edges(10);
    pix_gate_word = packet_start[first_clear];
    wait_header(next_first);
    expect_window(next_first, last, 1'b0, "configuration with irq_en_picture 1");

    // Clear picture 0's cause while picture 1's last record waits
    last = picture_last_record[1];
    next_first = picture_first_packet[2];
    result_stop_record = last;
    result_stop_byte = 0;
    wait_offered(last, 0);
    wait_edges(20);
    pix_gate_word = packet_start[second_clear];
    wait_header(first_clear);
    wait_edges(30);
    result_stop_record = -1;

    // Clear again soon after byte 9
    wait_moved(last, 9);
    wait_edges(8);
    pix_gate_word = packet_start[next_first];
    wait_header(second_clear);
    wait_edges(10);
    pix_gate_word = -1;
    wait_header(next_first);
    expect_window(first_clear, last, 1'b1, "first interrupt clear");
    expect_window(second_clear, last, 1'b0, "second interrupt clear");
    expect_window(next_first, last, 1'b0, "configuration with irq_en_picture 0");
  endtask

  // Reset in mid-traffic, then around the last record
  task automatic script_resets(bit core_pin);
    int last;
    int bytes_read;
    int set_edge;
    last = picture_last_record[picture_count - 1];
    reset_one_pin(core_pin);

    // Reset while the last record waits
    result_stop_record = last;
    result_stop_byte = 0;
    wait_offered(last, 0);
    wait_edges(20 + int'(next_random() % 40));
    wait_unaligned(1.0, 30.0);
    pulse_reset(core_pin, "while the last record waits with no byte read");

    // Reset while it is partly read
    bytes_read = 1 + int'(next_random() % 9);
    result_stop_record = last;
    result_stop_byte = bytes_read;
    wait_offered(last, bytes_read);
    wait_edges(20);
    wait_unaligned(1.0, 30.0);
    pulse_reset(core_pin, $sformatf("with %0d bytes of the last record read", bytes_read));

    // Reset after byte 9 and before irq can rise
    wait_moved(last, 9);
    set_edge = byte9_edge[last];
    wait_edges(1);
    wait_unaligned(1.0, 20.0);
    if (edge_count != set_edge + 1)
      fail("the reset after byte 9 missed its cycle");
    pulse_reset(core_pin, "between the first and second edge after byte 9 of the last record");
  endtask

  // Run the script of the test
  task automatic run_script();
    case (test_name)
      "annex", "tiny", "backpressure": script_holds();
      "plain": script_late_clear(20);
      "pause": script_late_clear(0);
      "edges": script_edges();
      "cfg_change": script_cfg_change();
      "margins": script_margins();
      "reset_core": script_resets(1'b1);
      "reset_ifc": script_resets(1'b0);
      default: ;
    endcase
    script_done = 1'b1;
  endtask

  // Stop a run that overstays
  task automatic run_deadline();
    real limit_ns;
    limit_ns = 2.0e5 + planned_passes * (word_count * ifc_cycle_ns * 3.0 + record_count * 3000.0 * core_period_ns) +
               (PAUSE_CYCLES + HOLD_CYCLES + SETTLE_CYCLES) * core_period_ns +
               (4 * LAST_RECORD_HOLD + 200 * picture_count) * ifc_cycle_ns;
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
    build_pictures();
    shape_stream();
    find_irq_start();
    model_reset();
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
      planned_passes = 5;
    end

    fork
      run_core_clock(0.9);
      run_ifc_clock(1.6 + real'(next_random() % 30000) / 1000.0);
      run_deadline();
    join_none

    initial_reset();
    traffic_expected = 1'b1;

    script_done = 1'b0;
    fork
      run_script();
    join_none

    wait (script_done && record_index == record_count && send_index == word_count);
    traffic_expected = 1'b0;
    $display("[%0.2f us] every word sent and every record read, worst latency %0d core cycles (record %0d)",
             now_us(), worst_latency, worst_latency_record);
    if (pause_until > 0.0)
      $display("bench: host pause lasted %0d core cycles",
               cycles_between(word_time[pause_start - 1], word_time[pause_start]));

    // Check the final irq level once idle. Every packet has been read by now,
    // so each open event of the model takes effect.
    #(SETTLE_CYCLES * core_period_ns);
    settle_model();
    if (irq_allowed != 2'b01 && irq_allowed != 2'b10)
      fail("the interrupt model leaves the final irq level open");
    if (!stream_edited && irq_allowed[final_irq] !== 1'b1)
      fail($sformatf("the interrupt model ends at irq %b, the case file at %b", !final_irq, final_irq));
    final_irq = irq_allowed[1];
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
