// Interrupt and reset testbench

`timescale 1ps/1ps

module irq_reset_tb;

  // Clock timing in picoseconds
  localparam int IFC_HIGH = 18519;
  localparam int IFC_LOW = 18518;
  localparam int IFC_PERIOD = IFC_HIGH + IFC_LOW;
  localparam int NOMINAL_CORE = 7407;
  localparam int SAMPLE_LEAD = 50;
  localparam int EDGE_MARGIN = 300;
  localparam longint JUDGE_FROM = 150000;

  // Sizes and limits
  localparam int MAX_EDGES = 1 << 19;
  localparam int MAX_WORDS = 1 << 18;
  localparam int MAX_RECORDS = 1024;
  localparam int WATCH = 40;
  // irq follows a clear or a change of the active irq_en_picture within
  // five ifc_clk cycles of the acceptance of that header (interface
  // specification, section "Picture interrupt")
  localparam int CLEAR_BOUND = 5;
  localparam int QUIET = 16;
  localparam int WAIT_LIMIT = 40000;
  localparam int FAIL_LIMIT = 10;
  localparam int PHASE_SLOTS = 8;

  // Pictures taken from the cases
  localparam int TINY = 0;
  localparam int SMALL = 1;
  localparam int CONFIG_WORDS = 5;
  localparam int TINY_WORDS = 1286;
  localparam int SMALL_WORDS = 4619;
  localparam int SMALL_RECORDS = 6;

  // Packet headers
  localparam logic [15:0] CLEAR_BOTH = 16'h4003;

  // Pins
  logic core_clk = 1'b0;
  logic ifc_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ifc_rst_n = 1'b0;
  logic [15:0] pix_data = 16'h0000;
  logic pix_valid = 1'b0;
  wire pix_ready;
  wire [7:0] res_data;
  wire res_valid;
  logic res_ready = 1'b0;
  wire irq;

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
    .test_mode  (1'b0),
    .scan_en    (1'b0)
  );

  // Run settings
  string scenario = "";
  string cases = "tests/cases";
  int core_period = NOMINAL_CORE;
  int pictures = 24;
  int phase_shift = 0;
  int phase_fixed = 0;
  int need_fourth = 0;
  int unsigned random_state = 32'h2545_f491;

  // Case data
  logic [15:0] tiny_words [0:3084];
  logic [79:0] tiny_records [0:2];
  logic [47:0] tiny_packets [0:4];
  logic [15:0] small_words [0:4618];
  logic [79:0] small_records [0:5];
  logic [47:0] small_packets [0:6];

  // Clock edges
  int edge_number = 0;
  longint ifc_first_rise = 0;
  longint ifc_last_edge = 0;
  longint ifc_next_edge = 0;
  longint core_last_edge = 0;
  longint core_next_edge = 0;
  longint phase_edge = -1;
  longint phase_target = 0;
  longint core_pause = 0;
  bit core_paused = 1'b0;
  int core_rises = 0;
  int core_rises_at_release = 0;
  int edges_at_core_awake = -1;

  // Host stream and gates
  logic [15:0] stream [MAX_WORDS];
  int stream_count = 0;
  int send_index = 0;
  int word_edge [MAX_WORDS];
  int gates [$];

  // Expected records and holds
  logic [79:0] expected [MAX_RECORDS];
  int expected_count = 0;
  int bytes_received = 0;
  int holds [$];
  int byte9_edge [MAX_RECORDS];

  // Samples and reset state
  bit irq_after [MAX_EDGES];
  int irq_expect = 0;
  bit chip_up = 1'b0;
  int release_edge = 0;
  int resets = 0;
  bit offer_pending = 1'b0;
  logic [7:0] offer_data = 8'h00;
  int offer_resets = 0;
  int failures = 0;
  string case_label = "power-on";
  int third_count = 0;
  int fourth_count = 0;
  int words_at_reset = 0;
  int case_count = 0;

  // Report a failure, stop after too many
  function automatic void fail(string reason);
    failures++;
    $display("FAIL %s: %s (edge %0d, %0t ps)", case_label, reason, edge_number, $time);
    if (failures >= FAIL_LIMIT) begin
      finish_run();
    end
  endfunction

  // Print the result and stop
  function automatic void finish_run();
    $display("RESULT %s %s, %0d cases, %0d failures", scenario, failures == 0 ? "PASS" : "FAIL", case_count, failures);
    $finish;
  endfunction

  // Check one condition
  function automatic void judge(bit good, string reason);
    if (!good) begin
      fail(reason);
    end
  endfunction

  // Draw pseudo-random numbers
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Format numbers and clock times
  function automatic string signed_text(int value);
    string text;
    text = $sformatf("%0d", value);
    if (value >= 0) begin
      text = {"+", text};
    end
    return text;
  endfunction

  function automatic longint modulo(longint value, longint divisor);
    return ((value % divisor) + divisor) % divisor;
  endfunction

  function automatic longint edge_time(int number);
    return ifc_first_rise + longint'(number - 1) * IFC_PERIOD;
  endfunction

  // Run the interface clock and sample the pins before each rising edge
  task automatic run_ifc_clock();
    #(ifc_first_rise);
    forever begin
      edge_number++;
      ifc_last_edge = $time;
      ifc_next_edge = $time + IFC_HIGH;
      ifc_clk = 1'b1;
      #(IFC_HIGH);
      ifc_last_edge = $time;
      ifc_next_edge = $time + IFC_LOW;
      ifc_clk = 1'b0;
      #(IFC_LOW - SAMPLE_LEAD);
      sample();
      #(SAMPLE_LEAD);
    end
  endtask

  // Run the core clock, stretching one low phase on request
  // A stretched cycle only lengthens one period, which every flop tolerates,
  // and it places the first core edge after a chosen interface edge.
  task automatic run_core_clock(longint first_rise);
    longint high;
    longint low;
    longint rise;
    longint offset;
    longint stretch;
    high = (core_period + 1) / 2;
    low = core_period - high;
    #(first_rise);
    forever begin
      core_rises++;
      if (core_rises == core_rises_at_release + 2) begin
        edges_at_core_awake = edge_number;
      end
      core_paused = 1'b0;
      core_last_edge = $time;
      core_next_edge = $time + high;
      core_clk = 1'b1;
      #(high);
      rise = $time + low;
      stretch = 0;
      if (phase_edge >= 0 && rise < phase_edge - core_period) begin
        offset = modulo(rise - phase_edge, core_period);
        stretch = modulo(phase_target - offset, core_period);
        phase_edge = -1;
      end
      if (core_pause > 0) begin
        stretch += core_pause;
        core_pause = 0;
        core_paused = 1'b1;
      end
      core_last_edge = $time;
      core_next_edge = rise + stretch;
      core_clk = 1'b0;
      #(low + stretch);
    end
  endtask

  // Ask for the first core edge a set delay after an interface edge
  function automatic void request_phase(int edge_index, longint target);
    phase_edge = edge_time(edge_index);
    phase_target = target;
  endfunction

  function automatic longint slot_target(int slot, int slots);
    return (longint'(slot % slots) * core_period + core_period / 2) / slots;
  endfunction

  // Drive the host side at the falling edge
  always @(negedge ifc_clk) begin
    if (send_index < stream_count && (gates.size() == 0 || send_index < gates[0])) begin
      pix_valid <= 1'b1;
      pix_data <= stream[send_index];
    end else begin
      pix_valid <= 1'b0;
      pix_data <= 16'(next_random());
    end
    res_ready <= !(holds.size() != 0 && bytes_received >= holds[0]);
  end

  // Check the pins and count transfers just before each rising edge
  function automatic void sample();
    int next_edge;
    bit in_reset;
    next_edge = edge_number + 1;
    in_reset = !core_rst_n || !ifc_rst_n;
    irq_after[edge_number] = irq;
    if ($time >= JUDGE_FROM) begin
      if ($isunknown({pix_ready, res_valid, irq}) || (res_valid && $isunknown(res_data))) begin
        fail("an output is unknown");
      end
      if (in_reset) begin
        if (pix_ready || res_valid || irq) begin
          fail($sformatf("pix_ready %b res_valid %b irq %b while a reset pin is low", pix_ready, res_valid, irq));
        end
      end else if (!chip_up) begin
        if (res_valid || irq) begin
          fail("res_valid or irq high before pix_ready after the reset");
        end
        if (pix_ready) begin
          if (edge_number - release_edge <= 2) begin
            fail("pix_ready high by the second edge after the reset release");
          end
          if (edges_at_core_awake < 0 || edge_number - edges_at_core_awake < 2) begin
            fail("pix_ready high before the core domain had left reset and passed a synchronizer");
          end
          chip_up = 1'b1;
          $display("  pix_ready high after edge %0d from the release", edge_number - release_edge);
        end
      end
      if (irq_expect >= 0 && irq !== irq_expect[0]) begin
        fail($sformatf("irq %b, expected %0d", irq, irq_expect));
      end
      if (offer_pending && offer_resets == resets && (res_valid !== 1'b1 || res_data !== offer_data)) begin
        fail("res_valid or res_data changed before the byte moved");
      end
    end

    // Count the word and the byte that move at the coming edge
    if (pix_valid && pix_ready) begin
      word_edge[send_index] = next_edge;
      send_index++;
    end
    if (res_valid && res_ready) begin
      take_byte(next_edge);
    end
    offer_pending = res_valid && !res_ready;
    offer_data = res_data;
    offer_resets = resets;
  endfunction

  // Compare a byte with the expected record
  function automatic void take_byte(int next_edge);
    int record;
    int index;
    record = bytes_received / 10;
    index = bytes_received % 10;
    if (record >= expected_count) begin
      fail($sformatf("byte %02x arrived with no record expected", res_data));
      return;
    end
    if (res_data !== expected[record][8*index +: 8]) begin
      fail($sformatf("record %0d byte %0d is %02x, expected %02x", record, index, res_data,
                     expected[record][8*index +: 8]));
    end
    if (index == 9) begin
      byte9_edge[record] = next_edge;
    end
    bytes_received++;
  endfunction

  // Build the host stream
  function automatic void push_word(logic [15:0] word);
    stream[stream_count] = word;
    stream_count++;
  endfunction

  // Copy words from the case pictures
  function automatic logic [15:0] picture_word(int picture, int index);
    return (picture == TINY) ? tiny_words[index] : small_words[index];
  endfunction

  function automatic void queue_config(int picture, bit enable_picture, bit enable_error);
    logic [15:0] header;
    header = picture_word(picture, 0);
    header[3] = enable_picture;
    header[4] = enable_error;
    push_word(header);
    for (int k = 1; k < CONFIG_WORDS; k++) begin
      push_word(picture_word(picture, k));
    end
  endfunction

  // Queue a picture's data and its records, holding the last record before one byte
  function automatic void queue_picture(int picture, int hold_byte);
    int words;
    int records;
    words = (picture == TINY) ? TINY_WORDS : SMALL_WORDS;
    records = (picture == TINY) ? 1 : SMALL_RECORDS;
    for (int k = CONFIG_WORDS; k < words; k++) begin
      push_word(picture_word(picture, k));
    end
    for (int r = 0; r < records; r++) begin
      expected[expected_count] = (picture == TINY) ? tiny_records[r] : small_records[r];
      byte9_edge[expected_count] = -1;
      expected_count++;
    end
    if (hold_byte >= 0) begin
      holds.push_back(10 * (expected_count - 1) + hold_byte);
    end
  endfunction

  // Queue a clear, or hold the stream at its end
  function automatic void queue_clear();
    push_word(CLEAR_BOTH);
  endfunction

  function automatic void gate_here();
    gates.push_back(stream_count);
  endfunction

  function automatic bit stream_idle();
    return send_index == ((gates.size() != 0) ? gates[0] : stream_count);
  endfunction

  // Wait for interface edges
  task automatic wait_edge(int number);
    while (edge_number < number) begin
      @(posedge ifc_clk);
    end
  endtask

  // Wait for a word to move
  task automatic wait_word(int index, output int accepted);
    int start;
    start = edge_number;
    while (send_index <= index) begin
      @(posedge ifc_clk);
      if (edge_number - start > WAIT_LIMIT) begin
        fail($sformatf("word %0d never accepted", index));
        finish_run();
      end
    end
    accepted = word_edge[index];
  endtask

  // Wait until the stream is idle and the held byte is on offer
  task automatic wait_held();
    int start;
    int quiet_from;
    start = edge_number;
    quiet_from = edge_number;
    forever begin
      @(posedge ifc_clk);
      if (!(stream_idle() && holds.size() != 0 && bytes_received == holds[0] && res_valid)) begin
        quiet_from = edge_number;
      end else if (edge_number - quiet_from >= QUIET) begin
        break;
      end
      if (edge_number - start > WAIT_LIMIT) begin
        fail("the held byte was never offered");
        finish_run();
      end
    end
  endtask

  // Open the next gate once the stream before it has been idle a while
  task automatic open_gate_when_idle(output int index);
    int start;
    start = edge_number;
    forever begin
      @(posedge ifc_clk);
      if (send_index == gates[0] && (send_index == 0 || edge_number - word_edge[send_index - 1] >= QUIET)) begin
        break;
      end
      if (edge_number - start > WAIT_LIMIT) begin
        fail("the stream never reached its gate");
        finish_run();
      end
    end
    index = gates.pop_front();
  endtask

  // Read the irq samples
  function automatic bit level_over(int first, int last, bit level);
    for (int n = first; n <= last; n++) begin
      if (irq_after[n] != level) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int ones_over(int first, int last);
    int count;
    count = 0;
    for (int n = first; n <= last; n++) begin
      count += int'(irq_after[n]);
    end
    return count;
  endfunction

  function automatic int first_level(int first, int last, bit level);
    for (int n = first; n <= last; n++) begin
      if (irq_after[n] == level) begin
        return n;
      end
    end
    return last + 1;
  endfunction

  function automatic string trace(int reference, int ahead, int behind);
    string text;
    text = "";
    for (int n = reference - ahead; n <= reference + behind; n++) begin
      if (n == reference) begin
        text = {text, "|"};
      end
      text = {text, irq_after[n] ? "1" : "0"};
    end
    return text;
  endfunction

  // Drive the reset pins at times clear of every clock edge
  function automatic bit clear_of_edges();
    return ($time - core_last_edge >= EDGE_MARGIN) && (core_next_edge - $time >= EDGE_MARGIN) &&
           ($time - ifc_last_edge >= EDGE_MARGIN) && (ifc_next_edge - $time >= EDGE_MARGIN);
  endfunction

  task automatic move_clear_of_edges();
    while (!clear_of_edges()) begin
      #(100);
    end
  endtask

  // Assert reset pins and drop whatever the reset loses
  task automatic assert_reset(bit use_core, bit use_ifc);
    move_clear_of_edges();
    if (use_core) begin
      core_rst_n = 1'b0;
    end
    if (use_ifc) begin
      ifc_rst_n = 1'b0;
    end
    resets++;
    chip_up = 1'b0;
    irq_expect = 0;
    words_at_reset = send_index;
    send_index = stream_count;
    gates.delete();
    holds.delete();
    bytes_received = (bytes_received / 10) * 10;
    expected_count = bytes_received / 10;
    offer_pending = 1'b0;
    $display("  reset asserted after edge %0d, core_rst_n %b ifc_rst_n %b", edge_number, core_rst_n, ifc_rst_n);
  endtask

  // Release the pins; a positive stagger releases core_rst_n last
  // A core stop holds core_clk low across the release, so that the core
  // domain stays in reset while the interface domain leaves it.
  task automatic release_reset(int low_ps, int stagger_ps, int core_stop_ps);
    #(low_ps);
    if (core_stop_ps > 0) begin
      core_pause = core_stop_ps;
      wait (core_paused);
    end
    move_clear_of_edges();
    if (stagger_ps > 0) begin
      ifc_rst_n = 1'b1;
      #(stagger_ps);
      move_clear_of_edges();
    end else if (stagger_ps < 0) begin
      core_rst_n = 1'b1;
      #(-stagger_ps);
      move_clear_of_edges();
    end
    core_rst_n = 1'b1;
    ifc_rst_n = 1'b1;
    release_edge = edge_number;
    core_rises_at_release = core_rises;
    edges_at_core_awake = -1;
  endtask

  // Release the power-on reset
  task automatic power_on();
    release_reset(random_range(300000, 500000), random_range(-20000, 20000), 0);
    $display("  power-on reset released after edge %0d", release_edge);
  endtask

  // Move byte 9 of the held record at a planned edge and check the rise
  // The core phase is the delay from byte 9's edge to the next core_clk edge.
  task automatic release_and_check_rise(longint target, output int rise);
    int byte_edge;
    int record;
    wait_held();
    record = holds[0] / 10;
    byte_edge = edge_number + 8;
    request_phase(byte_edge, target);
    irq_expect = 0;
    wait_edge(byte_edge - 1);
    void'(holds.pop_front());
    wait_edge(byte_edge + 3);
    irq_expect = -1;
    wait_edge(byte_edge + 4);
    irq_expect = 1;
    wait_edge(byte_edge + 8);
    judge(byte9_edge[record] == byte_edge, "byte 9 did not move at the planned edge");
    rise = irq_after[byte_edge + 3] ? 3 : (irq_after[byte_edge + 4] ? 4 : 0);
    case_count++;
    $display("%s: core phase %0.3f ns, irq rose at edge %0d after byte 9 (irq %s)", case_label, target / 1000.0,
             rise, trace(byte_edge, 4, 8));
  endtask

  // Send a gated clear once the stream is idle and check irq falls in time
  task automatic bridge_clear(bit falls);
    int index;
    int accepted;
    int low_from;
    open_gate_when_idle(index);
    if (falls) begin
      irq_expect = -1;
    end
    wait_word(index, accepted);
    if (falls) begin
      wait_edge(accepted + CLEAR_BOUND);
      irq_expect = 0;
      wait_edge(accepted + CLEAR_BOUND + 1);
      low_from = accepted;
      while (low_from < accepted + CLEAR_BOUND && irq_after[low_from]) begin
        low_from++;
      end
      $display("  clear accepted, irq low from edge %0d after it", low_from - accepted);
    end
  endtask

  // Meet the held byte 9 with the gated packet, delta edges apart
  task automatic window_case(string label, int delta, int slot, output int byte_edge, output int packet_edge);
    int gated;
    int record;
    int first;
    longint target;
    case_label = label;
    wait_held();
    gated = gates[0];
    record = holds[0] / 10;
    byte_edge = edge_number + 8;
    packet_edge = byte_edge + delta;
    target = (phase_fixed > 0) ? phase_fixed : slot_target(slot + phase_shift, PHASE_SLOTS);
    request_phase(byte_edge, target);
    first = (packet_edge < byte_edge) ? packet_edge : byte_edge;
    wait_edge(first - 1);
    irq_expect = -1;
    for (int n = first; n <= ((packet_edge > byte_edge) ? packet_edge : byte_edge); n++) begin
      wait_edge(n - 1);
      if (n == packet_edge) begin
        void'(gates.pop_front());
      end
      if (n == byte_edge) begin
        void'(holds.pop_front());
      end
    end
    wait_edge(byte_edge + WATCH + 1);
    judge(word_edge[gated] == packet_edge,
          $sformatf("the gated packet moved at edge %0d, planned %0d", word_edge[gated], packet_edge));
    judge(byte9_edge[record] == byte_edge,
          $sformatf("byte 9 moved at edge %0d, planned %0d", byte9_edge[record], byte_edge));
    case_count++;
    $display("%s: accepted at byte 9 %0s, core phase %0.3f ns, irq %s", label, signed_text(delta), target / 1000.0,
             trace(byte_edge, 4, 10));
  endtask

  // Wait for every record and check that no byte follows
  task automatic finish_stream();
    int start;
    start = edge_number;
    while (!(send_index == stream_count && bytes_received == 10 * expected_count)) begin
      @(posedge ifc_clk);
      if (edge_number - start > WAIT_LIMIT) begin
        fail($sformatf("stream stopped with %0d of %0d words sent and %0d of %0d bytes read", send_index, stream_count,
                       bytes_received, 10 * expected_count));
        finish_run();
      end
    end
    wait_edge(edge_number + 100);
    $display("  %0d records read, each as expected", expected_count);
  endtask

  // Scenario: irq rises at the third or the fourth edge after byte 9
  // irq_level changes 3 to 4 core periods after byte 9's edge. With core_clk
  // above a quarter of ifc_clk's period (9.26 ns), as in the 10 ns run, part
  // of that window falls after the next ifc_clk edge and the fourth edge occurs.
  task automatic scenario_fourth_edge();
    int rise;
    int slot;
    queue_config(TINY, 1'b1, 1'b0);
    queue_picture(TINY, 9);
    power_on();
    for (int i = 0; i < pictures; i++) begin
      slot = (i * 7) % pictures;
      if (i > 0) begin
        queue_picture(TINY, 9);
      end
      case_label = $sformatf("picture %0d", i);
      release_and_check_rise(slot_target(slot, pictures), rise);
      if (rise == 3) begin
        third_count++;
      end else if (rise == 4) begin
        fourth_count++;
      end
      gate_here();
      queue_clear();
      bridge_clear(1'b1);
    end
    finish_stream();
    $display("EDGES third %0d fourth %0d", third_count, fourth_count);
    if (need_fourth != 0 && fourth_count == 0) begin
      case_label = "sweep";
      fail("irq never rose at the fourth edge");
    end
  endtask

  // Scenario: clears and new enables at the edges of the windows
  task automatic scenario_window_edges();
    int byte_edge;
    int packet_edge;
    int rise;
    bit ended_high;

    // Set the cause with a first picture
    queue_config(TINY, 1'b1, 1'b0);
    queue_picture(TINY, 9);
    power_on();
    case_label = "first picture";
    release_and_check_rise(slot_target(phase_shift, PHASE_SLOTS), rise);

    // Clear in time at byte 9 - 3, with the earlier cause still set
    queue_picture(TINY, 9);
    gate_here();
    queue_clear();
    irq_expect = 1;
    window_case("clear in time", -3, 0, byte_edge, packet_edge);
    judge(level_over(byte_edge - 8, packet_edge, 1'b1), "irq fell before the clear");
    judge(level_over(first_level(packet_edge + 1, packet_edge + CLEAR_BOUND, 1'b0), packet_edge + CLEAR_BOUND, 1'b0),
          "irq not low, or not low for good, five edges after the clear");
    judge(level_over(packet_edge + CLEAR_BOUND, byte_edge + 2, 1'b0), "irq rose before the third edge after byte 9");
    judge(level_over(byte_edge + 4, byte_edge + WATCH, 1'b1), "the cause was not set by byte 9");
    irq_expect = 1;

    // Clear late at byte 9 + 1, from a clear cause
    gate_here();
    queue_clear();
    queue_picture(TINY, 9);
    gate_here();
    queue_clear();
    bridge_clear(1'b1);
    window_case("clear late", 1, 1, byte_edge, packet_edge);
    judge(level_over(byte_edge - 8, byte_edge + 2, 1'b0), "irq rose before the third edge after byte 9");
    judge(ones_over(byte_edge + 3, packet_edge + CLEAR_BOUND - 1) <= 3,
          "irq high for more than three cycles before the late clear");
    judge(level_over(packet_edge + CLEAR_BOUND, byte_edge + WATCH, 1'b0), "irq not low five edges after the late clear");
    irq_expect = 0;

    // New enable 0 in time at byte 9 - 3
    queue_picture(TINY, 9);
    queue_config(TINY, 1'b0, 1'b0);
    gate_here();
    queue_picture(TINY, 9);
    window_case("enable 1 to 0 in time", -3, 2, byte_edge, packet_edge);
    judge(level_over(byte_edge - 8, byte_edge + WATCH, 1'b0), "irq rose although the new enable of 0 was in time");
    irq_expect = 0;

    // New enable 1 late at byte 9 + 1, the cause set with the old enable 0
    gate_here();
    queue_clear();
    queue_config(TINY, 1'b1, 1'b0);
    gate_here();
    queue_picture(TINY, 9);
    bridge_clear(1'b0);
    window_case("enable 0 to 1 late", 1, 3, byte_edge, packet_edge);
    judge(level_over(byte_edge - 8, packet_edge, 1'b0), "irq rose before the new enable was accepted");
    judge(level_over(packet_edge + CLEAR_BOUND, byte_edge + WATCH, 1'b1), "irq not high five edges after the late enable");
    judge(level_over(first_level(packet_edge + 1, packet_edge + CLEAR_BOUND, 1'b1), byte_edge + WATCH, 1'b1),
          "irq fell again after rising for the late enable");
    irq_expect = 1;

    // New enable 0 late at byte 9 + 1, the cause set with the old enable 1
    gate_here();
    queue_clear();
    queue_config(TINY, 1'b0, 1'b0);
    gate_here();
    queue_picture(TINY, 9);
    bridge_clear(1'b1);
    window_case("enable 1 to 0 late", 1, 4, byte_edge, packet_edge);
    judge(level_over(byte_edge - 8, byte_edge + 2, 1'b0), "irq rose before the third edge after byte 9");
    judge(irq_after[byte_edge + 4], "irq did not follow the old enable of 1 by the fourth edge");
    judge(level_over(packet_edge + CLEAR_BOUND, byte_edge + WATCH, 1'b0),
          "irq not low five edges after the late enable of 0");
    irq_expect = 0;

    // New enable 1 in time at byte 9 - 3
    gate_here();
    queue_clear();
    queue_config(TINY, 1'b1, 1'b0);
    gate_here();
    queue_picture(TINY, 9);
    bridge_clear(1'b0);
    window_case("enable 0 to 1 in time", -3, 5, byte_edge, packet_edge);
    judge(level_over(byte_edge - 8, byte_edge + 2, 1'b0), "irq rose before the third edge after byte 9");
    judge(level_over(byte_edge + 4, byte_edge + WATCH, 1'b1),
          "irq not high by the fourth edge with the new enable of 1");
    irq_expect = 1;

    // Free order: clear at byte 9 - 1
    // Require the settled level from the fifth edge after byte 9, because the
    // set shows by the fourth and a clear that wins may leave irq high for two
    // cycles from the third.
    gate_here();
    queue_clear();
    gate_here();
    queue_clear();
    bridge_clear(1'b1);
    window_case("clear in the free window", -1, 6, byte_edge, packet_edge);
    ended_high = irq_after[byte_edge + WATCH];
    judge(level_over(byte_edge - 8, byte_edge + 2, 1'b0), "irq rose before the third edge after byte 9");
    if (ended_high) begin
      judge(level_over(byte_edge + 4, byte_edge + WATCH, 1'b1), "irq not settled high by the fourth edge");
    end else begin
      judge(level_over(byte_edge + 5, byte_edge + WATCH, 1'b0),
            "irq high for more than two cycles before settling low");
    end
    $display("  outcome: cause %s", ended_high ? "set" : "cleared");
    irq_expect = ended_high;

    // Free order: clear at byte 9
    gate_here();
    queue_clear();
    queue_picture(TINY, 9);
    gate_here();
    queue_clear();
    bridge_clear(ended_high);
    window_case("clear at byte 9", 0, 7, byte_edge, packet_edge);
    ended_high = irq_after[byte_edge + WATCH];
    judge(level_over(byte_edge - 8, byte_edge + 2, 1'b0), "irq rose before the third edge after byte 9");
    if (ended_high) begin
      judge(level_over(byte_edge + 4, byte_edge + WATCH, 1'b1), "irq not settled high by the fourth edge");
    end else begin
      judge(level_over(byte_edge + 5, byte_edge + WATCH, 1'b0),
            "irq high for more than two cycles before settling low");
    end
    $display("  outcome: cause %s", ended_high ? "set" : "cleared");
    irq_expect = ended_high;

    // Free order: new enable 0 at byte 9 - 1
    gate_here();
    queue_clear();
    queue_picture(TINY, 9);
    queue_config(TINY, 1'b0, 1'b0);
    gate_here();
    queue_picture(TINY, 9);
    bridge_clear(ended_high);
    window_case("enable 1 to 0 in the free window", -1, 8, byte_edge, packet_edge);
    judge(level_over(byte_edge - 8, byte_edge + 2, 1'b0), "irq rose before the third edge after byte 9");
    judge(level_over(byte_edge + 5, byte_edge + WATCH, 1'b0), "irq high for more than two cycles before settling low");
    irq_expect = 0;

    // Free order: new enable 1 at byte 9
    gate_here();
    queue_clear();
    queue_config(TINY, 1'b1, 1'b0);
    gate_here();
    queue_picture(TINY, -1);
    bridge_clear(1'b0);
    window_case("enable 0 to 1 at byte 9", 0, 9, byte_edge, packet_edge);
    judge(level_over(byte_edge - 8, byte_edge + 2, 1'b0), "irq rose before the third edge after byte 9");
    judge(level_over(packet_edge + CLEAR_BOUND, byte_edge + WATCH, 1'b1),
          "irq not settled high five edges after the new enable of 1");
    irq_expect = 1;

    // Close with every record read and a last clear
    case_label = "end";
    finish_stream();
    gate_here();
    queue_clear();
    bridge_clear(1'b1);
  endtask

  // Scenario: both reset pins at once around a picture's end
  // The resets while the last record waits come after a picture whose cause
  // is still set, so irq is high when they strike.
  task automatic scenario_reset_both();
    string names [5] = '{"between edges 0 and 1 after byte 9", "between edges 1 and 2 after byte 9",
                         "between edges 2 and 3 after byte 9", "while the last record waits",
                         "while the last record is partly read"};
    int staggers [5] = '{0, 100000, -100000, 0, 60000};
    int last_record;
    int hold_byte;
    int byte_edge;
    int rise;
    int assert_edge;
    power_on();
    for (int kind = 0; kind < 5; kind++) begin
      case_label = $sformatf("reset %s", names[kind]);
      hold_byte = (kind < 3) ? 9 : ((kind == 3) ? 0 : random_range(1, 8));
      queue_config(SMALL, 1'b1, 1'b1);
      queue_picture(SMALL, hold_byte);
      last_record = expected_count - 1;
      wait_held();
      if (kind < 3) begin
        byte_edge = edge_number + 8;
        wait_edge(byte_edge - 1);
        void'(holds.pop_front());
        wait_edge(byte_edge + kind);
        #(random_range(1000, 30000));
      end else begin
        wait_edge(edge_number + random_range(20, 60));
        judge(irq === 1'b1, "irq low before the reset, which should strike while it is high");
      end
      assert_reset(1'b1, 1'b1);
      assert_edge = edge_number;
      if (kind < 3) begin
        judge(byte9_edge[last_record] == byte_edge, "byte 9 did not move at the planned edge");
        judge(assert_edge == byte_edge + kind, $sformatf("reset asserted after edge %0d from byte 9, planned %0d",
                                                  assert_edge - byte_edge, kind));
        judge(expected_count == last_record + 1, "the picture's records were dropped although all moved");
      end else begin
        judge(expected_count == last_record, "the waiting record was not dropped");
      end

      // Restart at the first cycle that pix_ready allows
      queue_config(TINY, 1'b1, 1'b1);
      queue_picture(TINY, 9);
      release_reset(random_range(300000, 500000), staggers[kind], 0);
      case_count++;
      $display("%s: released after edge %0d, irq %s", case_label, release_edge, trace(assert_edge, 2, 6));
      case_label = $sformatf("picture after the reset %s", names[kind]);
      release_and_check_rise(random_range(1, core_period - 1), rise);
      if (kind < 2) begin
        gate_here();
        queue_clear();
        bridge_clear(1'b1);
      end
    end
    case_label = "end";
    finish_stream();
  endtask

  // Scenario: each reset during a configuration packet
  // After the reset a bad header meets the reset enables, which must keep the
  // error cause off irq until a clear removes it ahead of the picture.
  task automatic scenario_reset_config();
    int pins [12] = '{1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3};
    int words [12] = '{1, 2, 3, 4, 1, 2, 3, 4, 1, 2, 3, 4};
    int pauses [12] = '{6, 0, 6, 0, 0, 6, 0, 6, 6, 0, 6, 0};
    bit bad_size [12] = '{0, 1, 0, 0, 0, 0, 1, 0, 1, 0, 0, 0};
    int core_stops [12] = '{0, 400000, 0, 0, 400000, 0, 0, 0, 0, 0, 400000, 0};
    string pin_names [4] = '{"", "core_rst_n", "ifc_rst_n", "both pins"};
    logic [15:0] partial [5];
    int start;
    int probe;
    int accepted;
    int rise;
    queue_config(TINY, 1'b1, 1'b1);
    queue_picture(TINY, 9);
    power_on();
    case_label = "first picture";
    release_and_check_rise(random_range(1, core_period - 1), rise);
    gate_here();
    queue_clear();
    bridge_clear(1'b1);
    for (int k = 0; k < 12; k++) begin
      case_label = $sformatf("%s after %0d of 5 configuration words", pin_names[pins[k]], words[k]);
      if (pauses[k] != 0) begin
        case_label = {case_label, " and a pause"};
      end
      if (core_stops[k] != 0) begin
        case_label = {case_label, ", core_clk stopped at the release"};
      end

      // Offer a configuration that must not survive the reset
      partial = '{16'h101f, bad_size[k] ? 16'h3f00 : 16'h0202, 16'h1234, 16'h5678, 16'h0abc};
      start = stream_count;
      for (int w = 0; w < 5; w++) begin
        if (pauses[k] != 0 && w == words[k]) begin
          gate_here();
        end
        push_word(partial[w]);
      end
      while (send_index < start + words[k]) begin
        @(posedge ifc_clk);
      end
      wait_edge(word_edge[start + words[k] - 1] + pauses[k]);
      #(random_range(1000, 25000));
      assert_reset(pins[k] != 2, pins[k] != 1);
      judge(words_at_reset == start + words[k], $sformatf("%0d configuration words moved before the reset",
                                                          words_at_reset - start));

      // Restart at the first cycle that pix_ready allows
      queue_config(TINY, 1'b1, 1'b1);
      probe = stream_count;
      push_word(16'hf00d);
      gate_here();
      push_word(16'h4002);
      queue_picture(TINY, 9);
      release_reset(random_range(300000, 500000), 0, core_stops[k]);
      case_count++;
      $display("%s: released after edge %0d", case_label, release_edge);
      wait_word(probe, accepted);
      wait_edge(accepted + 12);
      void'(gates.pop_front());
      release_and_check_rise(random_range(1, core_period - 1), rise);
      gate_here();
      queue_clear();
      bridge_clear(1'b1);
    end
    case_label = "end";
    finish_stream();
  endtask

  // Check that the case files still hold the pictures used here
  task automatic load_cases();
    $readmemh({cases, "/tiny.words.hex"}, tiny_words);
    $readmemh({cases, "/tiny.recs.hex"}, tiny_records);
    $readmemh({cases, "/tiny.pkts.hex"}, tiny_packets);
    $readmemh({cases, "/small.words.hex"}, small_words);
    $readmemh({cases, "/small.recs.hex"}, small_records);
    $readmemh({cases, "/small.pkts.hex"}, small_packets);
    judge(tiny_packets[0][47:24] == CONFIG_WORDS - 1 && tiny_packets[0][23:16] == 8'd1 &&
          tiny_packets[1][47:24] == TINY_WORDS - 1 && tiny_packets[1][23:16] == 8'd3 &&
          tiny_words[0][15:12] == 4'd1 && tiny_words[1] == 16'h0101,
          "the tiny case no longer starts with a 1x1 picture");
    judge(small_packets[0][47:24] == CONFIG_WORDS - 1 && small_packets[6][47:24] == SMALL_WORDS - 1 &&
          small_words[0][15:12] == 4'd1 && small_words[1] == 16'h0203,
          "the small case is no longer one 3x2 picture");
  endtask

  initial begin
    longint core_first_rise;
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("core_period_ps=%d", core_period));
    void'($value$plusargs("pictures=%d", pictures));
    void'($value$plusargs("phase_shift=%d", phase_shift));
    void'($value$plusargs("need_fourth=%d", need_fourth));
    void'($value$plusargs("phase_ps=%d", phase_fixed));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (seed * 32'h9e37_79b9);
    void'(next_random());

    ifc_first_rise = random_range(1000, 1000 + IFC_PERIOD);
    core_first_rise = random_range(1000, 1000 + core_period);
    $display("scenario %s, core_clk %0.3f ns, ifc_clk %0.3f ns, seed %0d", scenario, core_period / 1000.0,
             IFC_PERIOD / 1000.0, seed);
    load_cases();

    // Judge the design's own assertions only once the reset has acted,
    // since random initial values stand in for unknowns before it
    $assertoff;
    fork
      begin
        #(JUDGE_FROM);
        $asserton;
      end
    join_none
    fork
      run_ifc_clock();
      run_core_clock(core_first_rise);
    join_none

    case (scenario)
      "fourth_edge": scenario_fourth_edge();
      "window_edges": scenario_window_edges();
      "reset_both": scenario_reset_both();
      "reset_config": scenario_reset_config();
      default: fail($sformatf("unknown scenario '%s'", scenario));
    endcase
    finish_run();
  end

endmodule
