diff --git a/tb/README.rst b/tb/README.rst
index 48f1f46..cd6c21b 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -59,28 +59,36 @@ Runs
      - full rate
      - an 8x2 picture with annexes D, F and I. Prints the figures
        ``mb_cycles`` and ``record_latency`` and holds both to their limits.
+       ``irq`` rises only after byte 9 of the last record.
    * - ``+test=edges``
      - edges_d0, then edges_d1
      - full rate
      - motion towards every edge and corner, first with annex D off and
-       then with it on
+       then with it on. The first picture ends with ``irq_en_picture`` at 1,
+       and the second picture's enable of 0 becomes active late.
    * - ``+test=annex``
      - annex
      - full rate
-     - four vectors, and intra with each prediction mode
+     - four vectors, and intra with each prediction mode, with
+       ``irq_en_picture`` at 1 and ``res_ready`` held low before byte 0 and
+       before byte 9 of the last record
    * - ``+test=plain``
      - plain
      - full rate
-     - every annex off
+     - every annex off, with ``irq_en_picture`` at 1 and an interrupt clear
+       20 cycles after byte 9 of the last record
    * - ``+test=tiny``
      - tiny
      - full rate
-     - a 1x1 and a 2x1 picture, where the clamp supplies most pixels
+     - a 1x1 and a 2x1 picture, where the clamp supplies most pixels. Both
+       pictures enable the picture cause, and ``res_ready`` is held low before
+       byte 0 and before byte 9 of the 1x1 picture's record.
    * - ``+test=cfg_change``
      - cfg_change
      - full rate
      - configurations in the middle of a picture and right after its last
-       packet, over three pictures
+       packet, over three pictures. The enables are 1, 0 and 1. A new
+       enable of 0 and, after a clear, one of 1 become active in time.
    * - ``+test=bad_header``
      - bad_header
      - full rate
@@ -89,33 +97,48 @@ Runs
    * - ``+test=reset_core``
      - small
      - full rate
-     - ``core_rst_n`` alone in mid-traffic
+     - ``core_rst_n`` alone in mid-traffic, then while the last record waits,
+       while it is partly read, and between the first and second edge after
+       its byte 9
    * - ``+test=reset_ifc``
      - small
      - full rate
-     - ``ifc_rst_n`` alone in mid-traffic
+     - the same four resets on ``ifc_rst_n`` alone
    * - ``+test=backpressure``
      - workload
      - ``pix_valid`` 70%, ``res_ready`` 55%
      - ``res_ready`` also held low for 30,000 core cycles across the end of
-       the first row
+       the first row, and before byte 0 and before byte 9 of the last record
    * - ``+test=pause``
      - small
      - full rate
      - a host pause of 15,200 core cycles between two data packets in the
-       middle of the first row
+       middle of the first row, and an interrupt clear accepted at the edge
+       after byte 9 of the last record
    * - ``+test=margins``
      - margins
      - full rate
      - four low-contrast 3x2 pictures with annexes D, F and I, each holding
        one intra and one four-vector decision within four units of its
-       threshold
+       threshold. The second picture's enable of 1 becomes active late, one
+       clear is read in time while its last record waits and another is
+       read late.
 
 A run on two cases sends them as one stream. The second case begins with its
 own configuration packet, which the chip applies at the second case's first
 picture, and its word indices count on from the end of the first case.
-Neither edge case enables an interrupt cause, so the final ``irq`` level is
-the second case's.
+The final ``irq`` level comes from the interrupt model below. For a run
+whose stream is not changed, it must also equal the level in the last case's
+count file.
+
+Some runs change the stream of their case before they start. They set
+``irq_en_picture`` in a picture's configuration header and insert interrupt
+clear packets between pictures or after the last one. Neither changes a
+record. They also stop ``pix_valid`` ahead of a chosen packet and
+``res_ready`` ahead of a chosen byte until a scripted point, such as the
+last record of a picture waiting on the port, or a number of cycles after
+its byte 9 has moved. The run prints each hold, each picture's last byte 9
+and each change of ``irq``.
 
 The margins case sets ``intra_bias`` and ``four_bias`` of each picture from
 the reference model. For one macroblock ``A + intra_bias`` lies one to four
@@ -147,18 +170,57 @@ gate-level run from a random state is judged only after the reset has acted.
 - ``pix_ready``, ``res_valid``, ``irq``, and ``res_data`` while valid, are
   never unknown.
 - ``pix_ready``, ``res_valid`` and ``irq`` are 0 while a reset pin is low.
+  After every reset of a full-rate run, the configuration header that opens
+  the stream moves at the first edge with ``pix_ready`` at 1.
   After the release ``pix_ready`` stays 0 through the second rising edge of
   ``ifc_clk``, and ``res_valid`` and ``irq`` stay 0 until ``pix_ready`` has
   risen.
 - ``irq`` is 0 until the last word of the first configuration packet that
   sets ``irq_en_picture`` or ``irq_en_error`` has moved.
+- ``irq`` follows the interrupt model in every sample after the chip has
+  left reset, as described below.
 - The first byte of a record moves after its last reference word.
 - Every record leaves within 10,800 core cycles of its last reference word,
   measured to its last byte. The backpressure run leaves this out, because
   the bound holds only while ``res_ready`` is held at 1.
 - Every word of the case is taken. Once every record is out and 5,000 core
-  cycles have passed, ``irq`` has the level that the case expects for 40
-  interface cycles.
+  cycles have passed, ``irq`` has the level that the interrupt model expects
+  for 40 interface cycles.
+
+Interrupt model
+---------------
+
+The testbench keeps the two causes and the two active enables as a set of
+possible states and compares ``irq`` with it at every sample. The picture
+cause is set by the edge at which byte 9 of a picture's last record moves,
+and the sample before the fourth edge after it may show the rise. From the
+sample before the fifth edge on, ``irq`` must show it. Before that, nothing
+may raise ``irq`` for that picture. A reset of either pin clears the whole
+model, so ``irq`` stays 0 for a picture whose last record was lost or whose
+byte 9 moved just before the reset.
+
+The active set of each picture comes from the last configuration packet
+ahead of its first data packet. A change of the enables takes effect when
+that packet's header is read, and an interrupt clear or an error when its own
+packet is read. A header accepted with every earlier packet read must show
+on ``irq`` by the sample before the fifth edge after its acceptance, and may
+show from the first. The testbench knows a packet as read in two ways. A
+record that appears on the result port proves its data packet and every
+earlier one read. A configuration, clear or bad packet whose earlier packets
+are read counts as read two cycles after its last word. Otherwise the effect
+stays open until a record proves the packet read, or until the run has gone
+idle before the final check.
+
+A picture set and a packet keep their order when the packet was known to be
+read by the edge before byte 9, and when it was accepted after that edge.
+Otherwise, which includes the free-order window of the interface
+specification, both orders are allowed, and so is ``irq`` at 1 for the two
+cycles before it settles. Runs that need a case of the interface
+specification's table check where each packet fell. A packet is in time when
+it is accepted at least three edges before byte 9 with every earlier packet
+read, and late when it is accepted after byte 9 with every earlier packet
+read. A packet accepted exactly two edges before byte 9 counts as free,
+because the free-order window names that edge too.
 
 The reset runs read part of the records, then drop ``res_ready`` after two
 to eight bytes of a record. When the stream is at least four words into a
@@ -169,6 +231,13 @@ first word of the stream with ``pix_valid`` at 1, so a word can move at the
 first rising edge after the release. The partial record is dropped, and the
 whole case must then pass from its first record.
 
+After that reset the reset runs repeat the case three more times, each with
+a reset of the same pin. The first comes 20 to 60 cycles after the last
+record has reached the port with no byte read, the second 20 cycles after one
+to nine of its bytes have moved, and the third between the first and second
+rising edge after its byte 9, before ``irq`` can rise. The fifth pass runs
+to the end, and ``irq`` must rise after the last byte 9.
+
 In the backpressure run the pixel port must stop while ``res_ready`` is held
 low. At the end of the hold no more data packets may be complete than the
 records fully read at its start plus nine. That bound allows the four-record
@@ -225,8 +294,17 @@ What is not covered
 - Metastability. Verilator is a two-state, zero-delay simulator, so the
   crossings see only the slow drift between the two clock phases, and the
   unknown-level checks can fail only under a four-state simulator.
-- The time at which ``irq`` rises. Only its level before the first enabling
-  configuration and its final level are checked.
+- The fourth edge after byte 9. In Verilator the toggle always reaches the
+  core in time for ``irq`` to rise at the third edge, so the later bound is
+  accepted but never seen.
+- The edges of the windows. In-time packets are accepted 40 to 61 edges
+  before byte 9 and late ones 1 to 21 edges after it. No run places a packet
+  in the free-order window on purpose, though random traffic may.
+- The timing of the error cause. Its events stay open until a record proves
+  the packet read, so in the bad_header run ``irq`` is bounded loosely while
+  the stream runs.
+- A clear read in time and a new enable read in time are seen together in
+  the cfg_change run. The clear alone is also seen in the margins run.
 - How late ``pix_ready`` may rise after a reset. The interface specification
   gives no upper bound, so the number of cycles is printed and the watchdog
   alone limits it.
@@ -235,7 +313,7 @@ What is not covered
   does not say that the chip takes a word whenever none of them holds, so the
   backpressure run checks only the upper bound. A current-macroblock slot
   that is freed one record late therefore goes unseen.
-- A reset of both pins in mid-traffic, a second reset in one run, and a reset
-  during a configuration packet.
+- A reset of both pins in mid-traffic, and a reset during a configuration
+  packet.
 - Pictures wider than eight macroblocks, since no case holds one, and any
   ``ROWS`` other than the default.
diff --git a/tb/bushlark_tb.sv b/tb/bushlark_tb.sv
index 94ac8c8..ac8f37f 100644
--- a/tb/bushlark_tb.sv
+++ b/tb/bushlark_tb.sv
@@ -16,6 +16,13 @@ module bushlark_tb;
   localparam int PAUSE_CYCLES = 15200;
   localparam int HOLD_CYCLES = 30000;
   localparam int SETTLE_CYCLES = 5000;
+  localparam int MAX_PICTURES = 64;
+  localparam int MAX_EVENTS = 12;
+  localparam int NEVER = 32'h7fff_ffff;
+  localparam int LAST_RECORD_HOLD = 300;
+  localparam int IRQ_EARLIEST = 4;
+  localparam int IRQ_LATEST = 5;
+  localparam int HEADER_SETTLE = 5;
 
   // Pins
   logic core_clk = 1'b0;
@@ -119,6 +126,62 @@ module bushlark_tb;
   int hold_records_read = 0;
   int hold_words_before = 0;
 
+  // Scripted traffic around the end of a picture
+  event sample_done;
+  int pix_gate_word = -1;
+  int result_stop_record = -1;
+  int result_stop_byte = -1;
+  bit byte_held = 1'b0;
+  bit script_done = 1'b1;
+  bit stream_edited = 1'b0;
+  int planned_passes = 1;
+  bit first_access_check = 1'b0;
+  int ready_edge = -1;
+
+  // Pictures of the stream
+  int picture_count = 0;
+  int picture_first_packet [MAX_PICTURES];
+  int picture_last_packet [MAX_PICTURES];
+  int picture_last_record [MAX_PICTURES];
+  int picture_config_packet [MAX_PICTURES];
+  logic [1:0] picture_enables [MAX_PICTURES];
+  int packet_picture_start [MAX_PACKETS];
+  int record_packet [MAX_RECORDS];
+  int record_picture [MAX_RECORDS];
+  bit record_is_last [MAX_RECORDS];
+
+  // Interrupt model: interface edges, packets read and open events
+  int edge_count = 0;
+  int header_edge [MAX_PACKETS];
+  int last_edge [MAX_PACKETS];
+  bit header_prompt [MAX_PACKETS];
+  int byte9_edge [MAX_RECORDS];
+  int read_frontier = -1;
+  int frontier_edge = 0;
+  int event_total = 0;
+  int event_kind [MAX_EVENTS];
+  int event_bits [MAX_EVENTS];
+  int event_packet [MAX_EVENTS];
+  int event_edge [MAX_EVENTS];
+  int event_first [MAX_EVENTS];
+  int event_settled [MAX_EVENTS];
+  int event_read_by [MAX_EVENTS];
+  bit event_free [MAX_EVENTS][MAX_EVENTS];
+  logic [15:0] model_states = 16'h0001;
+  bit model_dirty = 1'b1;
+  int model_next_change = 0;
+  logic [1:0] irq_allowed = 2'b01;
+  logic last_irq = 1'b0;
+  int last_set_edge = -1;
+  int last_set_record = -1;
+  int last_header_edge = -1;
+  int last_header_packet = -1;
+
+  localparam int EVENT_SET = 0;
+  localparam int EVENT_CLEAR = 1;
+  localparam int EVENT_ENABLE = 2;
+  localparam int EVENT_ERROR = 3;
+
   // Report a failure and stop
   task automatic fail(string reason);
     $display("BENCH FAIL %s", reason);
@@ -349,6 +412,106 @@ module bushlark_tb;
              case_packets, case_records);
   endtask
 
+  // Split the stream into pictures. The active set follows the register rules:
+  // a configuration packet is pending until the next picture start, and the
+  // picture ends with the data packet of macroblock (width-1, height-1).
+  task automatic build_pictures();
+    int width;
+    int height;
+    int pending_width;
+    int pending_height;
+    logic [1:0] pending_enables;
+    int pending_config;
+    bit at_start;
+    int record;
+    int k;
+    pending_width = 44;
+    pending_height = 36;
+    pending_enables = 2'b00;
+    pending_config = -1;
+    width = pending_width;
+    height = pending_height;
+    at_start = 1'b1;
+    record = 0;
+    k = -1;
+    picture_count = 0;
+
+    for (int p = 0; p < packet_count; p++) begin
+      packet_start[p] = (p == 0) ? 0 : packet_end(p - 1) + 1;
+      packet_picture_start[p] = -1;
+      if (packet_kind(p) == 1) begin
+        pending_enables = words[packet_start[p]][4:3];
+        pending_width = int'(words[packet_start[p] + 1][5:0]);
+        pending_height = int'(words[packet_start[p] + 1][13:8]);
+        pending_config = p;
+      end
+      if (packet_kind(p) == 2 || packet_kind(p) == 3) begin
+        if (at_start) begin
+          if (picture_count == MAX_PICTURES)
+            fail("too many pictures in the stream");
+          k = picture_count;
+          picture_count++;
+          width = pending_width;
+          height = pending_height;
+          picture_first_packet[k] = p;
+          picture_last_packet[k] = -1;
+          picture_last_record[k] = -1;
+          picture_config_packet[k] = pending_config;
+          picture_enables[k] = pending_enables;
+          packet_picture_start[p] = k;
+          at_start = 1'b0;
+        end
+        if (record >= record_count || record_mx(record) != packet_mx(p) || record_my(record) != packet_my(p))
+          fail($sformatf("record %0d does not belong to data packet %0d", record, p));
+        record_packet[record] = p;
+        record_picture[record] = k;
+        record_is_last[record] = packet_mx(p) == width - 1 && packet_my(p) == height - 1;
+        if (record_is_last[record]) begin
+          picture_last_packet[k] = p;
+          picture_last_record[k] = record;
+          at_start = 1'b1;
+        end
+        record++;
+      end
+    end
+    if (record != record_count || picture_count == 0 || picture_last_record[picture_count - 1] < 0)
+      fail("the stream does not end with the last record of a picture");
+  endtask
+
+  // Set a picture's irq_en_picture in the configuration that it starts with
+  task automatic set_picture_enable(int k, bit enable);
+    int p;
+    p = picture_config_packet[k];
+    if (k >= picture_count || p < 0 || (k > 0 && p < picture_first_packet[k - 1]))
+      fail($sformatf("picture %0d has no configuration packet of its own", k));
+    words[packet_start[p]][3] = enable;
+    picture_enables[k][0] = enable;
+    stream_edited = 1'b1;
+  endtask
+
+  // Insert an interrupt clear packet ahead of a packet, or at the end
+  task automatic insert_clear(int position, logic [1:0] causes);
+    int at;
+    if (word_count + 1 > MAX_WORDS || packet_count + 1 > MAX_PACKETS)
+      fail("no room for another packet");
+    at = (position < packet_count) ? packet_start[position] : word_count;
+    for (int w = word_count; w > at; w--)
+      words[w] = words[w - 1];
+    words[at] = {4'h4, 10'd0, causes};
+    for (int p = packet_count; p > position; p--)
+      packets[p] = packets[p - 1];
+    packets[position] = {24'(at), 8'd4, 16'd0};
+    for (int p = position + 1; p <= packet_count; p++)
+      packets[p][47:24] = packets[p][47:24] + 24'd1;
+    for (int r = 0; r < record_count; r++)
+      if (int'(ref_words[r]) >= at)
+        ref_words[r] = ref_words[r] + 32'd1;
+    word_count++;
+    packet_count++;
+    stream_edited = 1'b1;
+    build_pictures();
+  endtask
+
   // Find where irq may first rise
   task automatic find_irq_start();
     irq_quiet_end = word_count;
@@ -396,9 +559,310 @@ module bushlark_tb;
       fail($sformatf("irq is 1 after word %0d, before any configuration enables it", send_index));
   endtask
 
+  // Interrupt model
+  // Each cause and enable change is an event with the first interface edge
+  // whose sample may show it on irq and the first that must. Events keep the
+  // order in which they were made, except a picture set and a packet whose
+  // reading may fall on either side of it, which may swap.
+  int event_order [MAX_EVENTS];
+
+  function automatic int apply_event(int e, int state);
+    case (event_kind[e])
+      EVENT_SET: return state | 1;
+      EVENT_CLEAR: return state & ~event_bits[e];
+      EVENT_ENABLE: return (state & 3) | (event_bits[e] << 2);
+      default: return state | 2;
+    endcase
+  endfunction
+
+  function automatic bit state_irq(int state);
+    return (state[0] && state[2]) || (state[1] && state[3]);
+  endfunction
+
+  function automatic bit next_order(int count);
+    int i;
+    int j;
+    int swap;
+    i = count - 2;
+    while (i >= 0 && event_order[i] > event_order[i + 1])
+      i--;
+    if (i < 0)
+      return 1'b0;
+    j = count - 1;
+    while (event_order[j] < event_order[i])
+      j--;
+    swap = event_order[i];
+    event_order[i] = event_order[j];
+    event_order[j] = swap;
+    for (int a = i + 1, b = count - 1; a < b; a++, b--) begin
+      swap = event_order[a];
+      event_order[a] = event_order[b];
+      event_order[b] = swap;
+    end
+    return 1'b1;
+  endfunction
+
+  // Collect the states that the first events can leave at sample n. With
+  // whole set, every one of them is applied.
+  function automatic logic [15:0] reachable_states(int count, int n, bit whole);
+    logic [15:0] result;
+    bit any_free;
+    bit valid;
+    int state;
+    result = '0;
+    any_free = 1'b0;
+    for (int i = 0; i < count; i++) begin
+      event_order[i] = i;
+      for (int j = i + 1; j < count; j++)
+        any_free = any_free | event_free[i][j];
+    end
+
+    do begin
+      valid = 1'b1;
+      for (int i = 0; i < count; i++)
+        for (int j = i + 1; j < count; j++)
+          if (event_order[i] > event_order[j] && !event_free[event_order[i]][event_order[j]])
+            valid = 1'b0;
+      for (int k = whole ? count : 0; valid && k <= count; k++) begin
+        bit fits;
+        fits = 1'b1;
+        for (int i = 0; i < count; i++)
+          if (i < k ? n < event_first[event_order[i]] : n >= event_settled[event_order[i]])
+            fits = 1'b0;
+        if (fits)
+          for (int s = 0; s < 16; s++)
+            if (model_states[s]) begin
+              state = s;
+              for (int i = 0; i < k; i++)
+                state = apply_event(event_order[i], state);
+              result[state] = 1'b1;
+            end
+      end
+    end while (any_free && next_order(count));
+    return result;
+  endfunction
+
+  task automatic add_event(int kind, int bits, int packet, int edge_number, int first, int settled, int read_by);
+    int i;
+    if (event_total == MAX_EVENTS)
+      fail($sformatf("interrupt model holds %0d open events at interface edge %0d", MAX_EVENTS, edge_count));
+    i = event_total;
+    event_kind[i] = kind;
+    event_bits[i] = bits;
+    event_packet[i] = packet;
+    event_edge[i] = edge_number;
+    event_first[i] = first;
+    event_settled[i] = settled;
+    event_read_by[i] = read_by;
+    // Let a picture set swap with a packet not known to be read by the edge
+    // before byte 9, or with one accepted at that very edge
+    for (int j = 0; j < i; j++) begin
+      event_free[i][j] = 1'b0;
+      if (kind == EVENT_SET && event_kind[j] != EVENT_SET)
+        event_free[i][j] = event_read_by[j] > edge_number - 1;
+      if (kind != EVENT_SET && event_kind[j] == EVENT_SET)
+        event_free[i][j] = edge_number == event_edge[j];
+      event_free[j][i] = event_free[i][j];
+    end
+    event_free[i][i] = 1'b0;
+    event_total++;
+    model_dirty = 1'b1;
+  endtask
+
+  // Drop the first events once applied
+  task automatic drop_events(int count);
+    for (int i = 0; i + count < event_total; i++) begin
+      event_kind[i] = event_kind[i + count];
+      event_bits[i] = event_bits[i + count];
+      event_packet[i] = event_packet[i + count];
+      event_edge[i] = event_edge[i + count];
+      event_first[i] = event_first[i + count];
+      event_settled[i] = event_settled[i + count];
+      event_read_by[i] = event_read_by[i + count];
+      for (int j = 0; j + count < event_total; j++)
+        event_free[i][j] = event_free[i + count][j + count];
+    end
+    event_total = event_total - count;
+    model_dirty = 1'b1;
+  endtask
+
+  // Clear the model at a reset
+  task automatic model_reset();
+    event_total = 0;
+    model_states = 16'h0001;
+    model_dirty = 1'b1;
+    read_frontier = -1;
+    frontier_edge = edge_count;
+    last_set_edge = -1;
+    last_header_edge = -1;
+    for (int p = 0; p < MAX_PACKETS; p++) begin
+      header_edge[p] = -1;
+      last_edge[p] = -1;
+      header_prompt[p] = 1'b0;
+    end
+    for (int r = 0; r < MAX_RECORDS; r++)
+      byte9_edge[r] = -1;
+  endtask
+
+  // Bound the effect of a packet once it is known to be read
+  task automatic packet_read(int p, int edge_number);
+    for (int i = 0; i < event_total; i++)
+      if (event_packet[i] == p && event_settled[i] == NEVER) begin
+        event_settled[i] = edge_number + HEADER_SETTLE;
+        event_read_by[i] = edge_number;
+        model_dirty = 1'b1;
+      end
+  endtask
+
+  // Advance the read packets. A record on the port proves its own data packet
+  // and every earlier one read. A short packet behind read ones is taken as
+  // read two cycles after its last word, since each word is read like a header.
+  task automatic advance_frontier();
+    int p;
+    int read_at;
+    if (!in_reset && res_valid === 1'b1 && record_index < record_count &&
+        record_packet[record_index] > read_frontier) begin
+      for (int q = read_frontier + 1; q <= record_packet[record_index]; q++)
+        packet_read(q, edge_count);
+      read_frontier = record_packet[record_index];
+      frontier_edge = edge_count;
+    end
+    p = read_frontier + 1;
+    while (p < packet_count && !is_data(p) && header_edge[p] >= 0 && last_edge[p] >= 0) begin
+      read_at = (last_edge[p] > frontier_edge ? last_edge[p] : frontier_edge) + 2;
+      if (edge_count < read_at)
+        break;
+      packet_read(p, read_at);
+      read_frontier = p;
+      frontier_edge = read_at;
+      p++;
+    end
+  endtask
+
+  // Apply settled events and find what irq may show
+  task automatic update_model();
+    int count;
+    bit grown;
+    bit settled;
+    logic [15:0] states;
+    while (event_total > 0) begin
+      count = 1;
+      grown = 1'b1;
+      while (grown) begin
+        grown = 1'b0;
+        for (int i = 0; i < count; i++)
+          for (int j = count; j < event_total; j++)
+            if (event_free[i][j]) begin
+              count = j + 1;
+              grown = 1'b1;
+            end
+      end
+      settled = 1'b1;
+      for (int i = 0; i < count; i++)
+        if (edge_count < event_settled[i])
+          settled = 1'b0;
+      if (!settled)
+        break;
+      model_states = reachable_states(count, edge_count, 1'b1);
+      drop_events(count);
+    end
+
+    if (!model_dirty && edge_count < model_next_change)
+      return;
+    if (event_total > 7)
+      fail($sformatf("interrupt model holds %0d open events at interface edge %0d", event_total, edge_count));
+    states = reachable_states(event_total, edge_count, 1'b0);
+    irq_allowed = 2'b00;
+    for (int s = 0; s < 16; s++)
+      if (states[s])
+        irq_allowed[state_irq(s)] = 1'b1;
+    model_next_change = NEVER;
+    for (int i = 0; i < event_total; i++) begin
+      if (event_first[i] > edge_count && event_first[i] < model_next_change)
+        model_next_change = event_first[i];
+      if (event_settled[i] > edge_count && event_settled[i] < model_next_change)
+        model_next_change = event_settled[i];
+    end
+    model_dirty = 1'b0;
+  endtask
+
+  // Describe the recent events for a message
+  function automatic string irq_context(int edge_number);
+    string text;
+    text = last_set_edge < 0 ? "with no last byte 9 moved since the reset" : "";
+    if (last_set_edge >= 0 && edge_number - last_set_edge < 200)
+      text = $sformatf("%0d edges after byte 9 of record %0d moved", edge_number - last_set_edge, last_set_record);
+    if (last_header_edge >= 0 && edge_number - last_header_edge < 200)
+      text = {text, text == "" ? "" : ", ", $sformatf("%0d edges after the header of packet %0d moved",
+                                                      edge_number - last_header_edge, last_header_packet)};
+    if (text == "")
+      text = "over 200 edges after the last cause or enable change";
+    if (record_index >= record_count)
+      return $sformatf("%0s, every record read", text);
+    return $sformatf("%0s, byte %0d of record %0d next on the result port", text, byte_index, record_index);
+  endfunction
+
+  // Compare irq with the model. The sample before an edge shows the level
+  // that the edge before it set.
+  task automatic check_irq();
+    if (!irq_allowed[irq])
+      fail($sformatf("irq is %b after interface edge %0d, %0s, where only %b is allowed", irq, edge_count - 1,
+                     irq_context(edge_count - 1), !irq));
+    if (irq !== last_irq)
+      $display("[%0.2f us] irq %0s at interface edge %0d, %0s", now_us(), irq ? "rose" : "fell", edge_count - 1,
+               irq_context(edge_count - 1));
+    last_irq = irq;
+  endtask
+
+  // Note a packet header for the model
+  task automatic take_header(int p);
+    bit prompt;
+    int settled;
+    int read_by;
+    header_edge[p] = edge_count;
+    prompt = read_frontier == p - 1;
+    header_prompt[p] = prompt;
+    settled = prompt ? edge_count + HEADER_SETTLE : NEVER;
+    read_by = prompt ? edge_count + 2 : NEVER;
+    case (packet_kind(p))
+      2, 3: if (packet_picture_start[p] >= 0) begin
+        add_event(EVENT_ENABLE, int'(picture_enables[packet_picture_start[p]]), p, edge_count, edge_count + 1,
+                  settled, read_by);
+        last_header_edge = edge_count;
+        last_header_packet = p;
+      end
+      4: begin
+        add_event(EVENT_CLEAR, int'(words[packet_start[p]][1:0]), p, edge_count, edge_count + 1, settled, read_by);
+        last_header_edge = edge_count;
+        last_header_packet = p;
+      end
+      5, 6, 15: add_event(EVENT_ERROR, 0, p, edge_count, edge_count + 1, NEVER, NEVER);
+      default: ;
+    endcase
+  endtask
+
+  // Settle every open event once the chip is idle
+  task automatic settle_model();
+    for (int i = 0; i < event_total; i++)
+      if (event_settled[i] == NEVER) begin
+        event_settled[i] = edge_count;
+        event_read_by[i] = edge_count;
+      end
+    model_dirty = 1'b1;
+    update_model();
+  endtask
+
   // Account for an accepted word
   task automatic accept_word();
     word_time[send_index] = $realtime + SAMPLE_LEAD_NS;
+    if (send_index == packet_start[current_packet])
+      take_header(current_packet);
+    if (send_index == packet_end(current_packet))
+      last_edge[current_packet] = edge_count;
+    if (first_access_check && send_index == 0 && edge_count == ready_edge) begin
+      first_access_check = 1'b0;
+      $display("[%0.2f us] configuration header taken at the first edge with pix_ready at 1", now_us());
+    end
     send_index++;
     last_progress = $realtime;
     while (current_packet < packet_count && send_index > packet_end(current_packet)) begin
@@ -450,6 +914,14 @@ module bushlark_tb;
 
     $display("[%0.2f us] record %0d/%0d macroblock (%0d,%0d) matches, latency %0d", now_us(),
              record_index + 1, record_count, record_mx(record_index), record_my(record_index), latency);
+    byte9_edge[record_index] = edge_count;
+    if (record_is_last[record_index]) begin
+      add_event(EVENT_SET, 0, -1, edge_count, edge_count + IRQ_EARLIEST, edge_count + IRQ_LATEST, edge_count);
+      last_set_edge = edge_count;
+      last_set_record = record_index;
+      $display("[%0.2f us] byte 9 of record %0d, the last of picture %0d, moved at interface edge %0d", now_us(),
+               record_index, record_picture[record_index], edge_count);
+    end
     record_index++;
     byte_index = 0;
   endtask
@@ -498,24 +970,38 @@ module bushlark_tb;
 
   // Sample the ports
   always @(ifc_sample) begin
+    edge_count++;
+    if (!in_reset) begin
+      advance_frontier();
+      update_model();
+    end
     if (judging)
       check_pins();
+    if (judging && !in_reset)
+      check_irq();
+    byte_held = !in_reset && res_valid === 1'b1 && res_ready !== 1'b1;
+    if (first_access_check && chip_ready_seen && ready_edge < 0)
+      ready_edge = edge_count;
     if (!in_reset) begin
       if (pix_valid && pix_ready === 1'b1)
         accept_word();
       if (res_ready && res_valid === 1'b1)
         accept_byte();
     end
+    if (first_access_check && ready_edge >= 0 && edge_count >= ready_edge)
+      fail("the first word after the reset did not move at the first edge with pix_ready at 1");
     if (hold_active && $realtime >= hold_until)
       end_hold();
     if (traffic_expected && $realtime - last_progress > STALL_CYCLES * core_period_ns)
       fail($sformatf("watchdog: no transfer for %0d core cycles, %0d of %0d words sent, %0d of %0d records read",
                      STALL_CYCLES, send_index, word_count, record_index, record_count));
+    ->sample_done;
   end
 
   // Drive after each falling edge
   always @(negedge ifc_clk) begin
-    if (send_index < word_count && $realtime >= pause_until && chance(valid_percent)) begin
+    if (send_index < word_count && send_index != pix_gate_word && $realtime >= pause_until &&
+        chance(valid_percent)) begin
       pix_valid = 1'b1;
       pix_data = words[send_index];
     end else begin
@@ -523,7 +1009,8 @@ module bushlark_tb;
       pix_valid = 1'b0;
       pix_data = 16'(next_random());
     end
-    res_ready = !partial_stop && !hold_active && chance(ready_percent);
+    res_ready = !partial_stop && !hold_active &&
+                !(record_index == result_stop_record && byte_index == result_stop_byte) && chance(ready_percent);
   end
 
   // Expect quiet outputs in reset
@@ -556,18 +1043,17 @@ module bushlark_tb;
     release_time = $realtime;
     samples_since_release = 0;
     last_progress = $realtime;
+    first_access_check = valid_percent == 100;
     $display("[%0.2f us] both resets released", now_us());
   endtask
 
   // Reset one pin in mid-traffic
   task automatic reset_one_pin(bit core_pin);
-    string pin_name;
     int trigger;
     int packet;
     int waited;
     int offset;
 
-    pin_name = core_pin ? "core_rst_n" : "ifc_rst_n";
     wait (partial_stop);
 
     // Pick a word well inside a data packet
@@ -591,9 +1077,17 @@ module bushlark_tb;
 
     wait_unaligned(1.0, 30.0);
     offset = send_index - packet_start[current_packet];
-    $display("[%0.2f us] %s low at word %0d of packet %0d (word %0d of %0d), record %0d partly read (%0d bytes)",
-             now_us(), pin_name, send_index, current_packet, offset,
-             packet_end(current_packet) - packet_start[current_packet] + 1, record_index, byte_index);
+    pulse_reset(core_pin, $sformatf("at word %0d of packet %0d (word %0d of %0d), record %0d partly read (%0d bytes)",
+                                    send_index, current_packet, offset,
+                                    packet_end(current_packet) - packet_start[current_packet] + 1, record_index,
+                                    byte_index));
+  endtask
+
+  // Pulse one reset pin and restart the host at word 0
+  task automatic pulse_reset(bit core_pin, string situation);
+    string pin_name;
+    pin_name = core_pin ? "core_rst_n" : "ifc_rst_n";
+    $display("[%0.2f us] %s low %s", now_us(), pin_name, situation);
     if (core_pin)
       core_rst_n = 1'b0;
     else
@@ -601,6 +1095,7 @@ module bushlark_tb;
     in_reset = 1'b1;
     chip_ready_seen = 1'b0;
     byte_waiting = 1'b0;
+    model_reset();
 
     // Restart the host and drop the partial record
     send_index = 0;
@@ -612,6 +1107,8 @@ module bushlark_tb;
     byte_index = 0;
     partial_stop = 1'b0;
     partial_record = -1;
+    result_stop_record = -1;
+    pix_gate_word = -1;
     res_ready = 1'b1;
     last_progress = $realtime;
 
@@ -627,6 +1124,8 @@ module bushlark_tb;
     release_time = $realtime;
     samples_since_release = 0;
     last_progress = $realtime;
+    first_access_check = 1'b1;
+    ready_edge = -1;
     $display("[%0.2f us] %s released, word 0 offered", now_us(), pin_name);
   endtask
 
@@ -733,11 +1232,270 @@ module bushlark_tb;
       fail($sformatf("%0d core cycles per macroblock inside rows, limit %0d", mean, MB_CYCLES_LIMIT));
   endtask
 
+  // Script helpers
+  task automatic wait_edges(int count);
+    repeat (count) @(sample_done);
+  endtask
+
+  task automatic wait_offered(int record, int byte_number);
+    do
+      @(sample_done);
+    while (!(byte_held && record_index == record && byte_index == byte_number));
+  endtask
+
+  task automatic wait_moved(int record, int byte_number);
+    while (!(record_index > record || (record_index == record && byte_index > byte_number)))
+      @(sample_done);
+  endtask
+
+  task automatic wait_header(int p);
+    while (header_edge[p] < 0)
+      @(sample_done);
+  endtask
+
+  // Hold res_ready low while a byte waits on the port
+  task automatic hold_byte(int record, int byte_number, int cycles);
+    result_stop_record = record;
+    result_stop_byte = byte_number;
+    wait_offered(record, byte_number);
+    $display("[%0.2f us] res_ready held low for %0d interface cycles before byte %0d of record %0d", now_us(), cycles,
+             byte_number, record);
+    wait_edges(cycles);
+    result_stop_record = -1;
+  endtask
+
+  // Confirm that a packet met the window that its case needs
+  task automatic expect_window(int p, int record, bit in_time, string what);
+    int set_edge;
+    int offset;
+    set_edge = byte9_edge[record];
+    offset = header_edge[p] - set_edge;
+    if (!header_prompt[p])
+      fail($sformatf("%s, packet %0d, was accepted with an unread packet ahead of it", what, p));
+
+    // Count a packet accepted exactly two edges before byte 9 as neither, since
+    // the free-order window names that edge as well
+    if (in_time ? offset > -3 : offset <= 0)
+      fail($sformatf("%s, packet %0d, was accepted %0d edges from byte 9 of record %0d, not %0s", what, p, offset,
+                     record, in_time ? "in time" : "late"));
+    $display("bench: %s, packet %0d, accepted %0d edges %0s byte 9 of record %0d, %0s", what, p,
+             offset < 0 ? -offset : offset, offset < 0 ? "before" : "after", record, in_time ? "in time" : "late");
+  endtask
+
+  // Shape the stream of a run
+  task automatic shape_stream();
+    case (test_name)
+      "annex", "tiny":
+        set_picture_enable(0, 1'b1);
+      "plain": begin
+        set_picture_enable(0, 1'b1);
+        insert_clear(packet_count, 2'b01);
+      end
+      "pause":
+        insert_clear(packet_count, 2'b01);
+      "edges": begin
+        set_picture_enable(0, 1'b1);
+        set_picture_enable(1, 1'b0);
+      end
+      "cfg_change": begin
+        set_picture_enable(0, 1'b1);
+        set_picture_enable(1, 1'b0);
+        set_picture_enable(2, 1'b1);
+        insert_clear(picture_first_packet[2], 2'b01);
+      end
+      "margins": begin
+        set_picture_enable(1, 1'b1);
+        if (picture_config_packet[2] < picture_last_packet[1])
+          fail("picture 2 of margins has no configuration after picture 1");
+        insert_clear(picture_config_packet[2], 2'b01);
+        insert_clear(picture_first_packet[2], 2'b01);
+      end
+      default: ;
+    endcase
+    for (int k = 0; k < picture_count; k++)
+      $display("bench: picture %0d from packet %0d, last record %0d, irq_en_picture %0d irq_en_error %0d", k,
+               picture_first_packet[k], picture_last_record[k], picture_enables[k][0], picture_enables[k][1]);
+  endtask
+
+  // Hold the last record before byte 0 and before byte 9
+  task automatic script_holds();
+    int last;
+    last = picture_last_record[0];
+    hold_byte(last, 0, LAST_RECORD_HOLD);
+    hold_byte(last, 9, LAST_RECORD_HOLD);
+    wait_moved(last, 9);
+  endtask
+
+  // End a picture with its enable at 1 and activate enable 0 late
+  task automatic script_edges();
+    int last;
+    int next_first;
+    last = picture_last_record[0];
+    next_first = picture_first_packet[1];
+    pix_gate_word = packet_start[next_first];
+    wait_moved(last, 9);
+    wait_edges(12);
+    pix_gate_word = -1;
+    wait_header(next_first);
+    expect_window(next_first, last, 1'b0, "configuration with irq_en_picture 0");
+  endtask
+
+  // Send an interrupt clear some cycles after byte 9 of the last record
+  task automatic script_late_clear(int delay);
+    int last;
+    int clear;
+    last = picture_last_record[picture_count - 1];
+    clear = packet_count - 1;
+    pix_gate_word = packet_start[clear];
+    wait_moved(last, 9);
+    wait_edges(delay);
+    pix_gate_word = -1;
+    wait_header(clear);
+    expect_window(clear, last, 1'b0, "interrupt clear");
+  endtask
+
+  // Activate enable 0, then clear and activate enable 1, both in time
+  task automatic script_cfg_change();
+    int last;
+    int next_first;
+    int clear;
+
+    // Picture 0 ends under the enable of picture 1
+    last = picture_last_record[0];
+    next_first = picture_first_packet[1];
+    clear = picture_first_packet[2] - 1;
+    pix_gate_word = packet_start[next_first];
+    result_stop_record = last;
+    result_stop_byte = 0;
+    wait_offered(last, 0);
+    wait_edges(20);
+    pix_gate_word = packet_start[clear];
+    wait_header(next_first);
+    wait_edges(30);
+    result_stop_record = -1;
+    wait_moved(last, 9);
+    expect_window(next_first, last, 1'b1, "configuration with irq_en_picture 0");
+
+    // Picture 1 ends after a clear and under the enable of picture 2
+    last = picture_last_record[1];
+    next_first = picture_first_packet[2];
+    result_stop_record = last;
+    result_stop_byte = 0;
+    wait_offered(last, 0);
+    wait_edges(20);
+    pix_gate_word = packet_start[next_first];
+    wait_header(clear);
+    wait_edges(20);
+    pix_gate_word = -1;
+    wait_header(next_first);
+    wait_edges(30);
+    result_stop_record = -1;
+    wait_moved(last, 9);
+    expect_window(clear, last, 1'b1, "interrupt clear");
+    expect_window(next_first, last, 1'b1, "configuration with irq_en_picture 1");
+  endtask
+
+  // Activate enable 1 late, then clear in time and late
+  task automatic script_margins();
+    int last;
+    int next_first;
+    int first_clear;
+    int second_clear;
+
+    // Picture 0 ends masked, then picture 1 enables the cause
+    last = picture_last_record[0];
+    next_first = picture_first_packet[1];
+    first_clear = picture_config_packet[2] - 1;
+    second_clear = picture_first_packet[2] - 1;
+    pix_gate_word = packet_start[next_first];
+    wait_moved(last, 9);
+    wait_edges(10);
+    pix_gate_word = packet_start[first_clear];
+    wait_header(next_first);
+    expect_window(next_first, last, 1'b0, "configuration with irq_en_picture 1");
+
+    // Clear picture 0's cause while picture 1's last record waits
+    last = picture_last_record[1];
+    next_first = picture_first_packet[2];
+    result_stop_record = last;
+    result_stop_byte = 0;
+    wait_offered(last, 0);
+    wait_edges(20);
+    pix_gate_word = packet_start[second_clear];
+    wait_header(first_clear);
+    wait_edges(30);
+    result_stop_record = -1;
+
+    // Clear again soon after byte 9
+    wait_moved(last, 9);
+    wait_edges(8);
+    pix_gate_word = packet_start[next_first];
+    wait_header(second_clear);
+    wait_edges(10);
+    pix_gate_word = -1;
+    wait_header(next_first);
+    expect_window(first_clear, last, 1'b1, "first interrupt clear");
+    expect_window(second_clear, last, 1'b0, "second interrupt clear");
+    expect_window(next_first, last, 1'b0, "configuration with irq_en_picture 0");
+  endtask
+
+  // Reset in mid-traffic, then around the last record
+  task automatic script_resets(bit core_pin);
+    int last;
+    int bytes_read;
+    int set_edge;
+    last = picture_last_record[picture_count - 1];
+    reset_one_pin(core_pin);
+
+    // Reset while the last record waits
+    result_stop_record = last;
+    result_stop_byte = 0;
+    wait_offered(last, 0);
+    wait_edges(20 + int'(next_random() % 40));
+    wait_unaligned(1.0, 30.0);
+    pulse_reset(core_pin, "while the last record waits with no byte read");
+
+    // Reset while it is partly read
+    bytes_read = 1 + int'(next_random() % 9);
+    result_stop_record = last;
+    result_stop_byte = bytes_read;
+    wait_offered(last, bytes_read);
+    wait_edges(20);
+    wait_unaligned(1.0, 30.0);
+    pulse_reset(core_pin, $sformatf("with %0d bytes of the last record read", bytes_read));
+
+    // Reset after byte 9 and before irq can rise
+    wait_moved(last, 9);
+    set_edge = byte9_edge[last];
+    wait_edges(1);
+    wait_unaligned(1.0, 20.0);
+    if (edge_count != set_edge + 1)
+      fail("the reset after byte 9 missed its cycle");
+    pulse_reset(core_pin, "between the first and second edge after byte 9 of the last record");
+  endtask
+
+  // Run the script of the test
+  task automatic run_script();
+    case (test_name)
+      "annex", "tiny", "backpressure": script_holds();
+      "plain": script_late_clear(20);
+      "pause": script_late_clear(0);
+      "edges": script_edges();
+      "cfg_change": script_cfg_change();
+      "margins": script_margins();
+      "reset_core": script_resets(1'b1);
+      "reset_ifc": script_resets(1'b0);
+      default: ;
+    endcase
+    script_done = 1'b1;
+  endtask
+
   // Stop a run that overstays
   task automatic run_deadline();
     real limit_ns;
-    limit_ns = 2.0e5 + word_count * ifc_cycle_ns * 3.0 + record_count * 3000.0 * core_period_ns +
-               (PAUSE_CYCLES + HOLD_CYCLES + SETTLE_CYCLES) * core_period_ns;
+    limit_ns = 2.0e5 + planned_passes * (word_count * ifc_cycle_ns * 3.0 + record_count * 3000.0 * core_period_ns) +
+               (PAUSE_CYCLES + HOLD_CYCLES + SETTLE_CYCLES) * core_period_ns +
+               (4 * LAST_RECORD_HOLD + 200 * picture_count) * ifc_cycle_ns;
     #(limit_ns);
     fail($sformatf("watchdog: run not finished after %0.1f us, %0d of %0d words sent, %0d of %0d records read",
                    limit_ns / 1000.0, send_index, word_count, record_index, record_count));
@@ -749,7 +1507,10 @@ module bushlark_tb;
     clear_case_data();
     foreach (case_names[i])
       load_case(case_names[i]);
+    build_pictures();
+    shape_stream();
     find_irq_start();
+    model_reset();
     if (test_name == "pause")
       plan_pause();
     if (test_name == "backpressure")
@@ -761,6 +1522,7 @@ module bushlark_tb;
       if (partial_record < 0)
         fail("case too small for a reset in mid-traffic");
       partial_bytes = 2 + int'(next_random() % 7);
+      planned_passes = 5;
     end
 
     fork
@@ -772,12 +1534,12 @@ module bushlark_tb;
     initial_reset();
     traffic_expected = 1'b1;
 
-    if (test_name == "reset_core")
-      reset_one_pin(1'b1);
-    if (test_name == "reset_ifc")
-      reset_one_pin(1'b0);
+    script_done = 1'b0;
+    fork
+      run_script();
+    join_none
 
-    wait (record_index == record_count && send_index == word_count);
+    wait (script_done && record_index == record_count && send_index == word_count);
     traffic_expected = 1'b0;
     $display("[%0.2f us] every word sent and every record read, worst latency %0d core cycles (record %0d)",
              now_us(), worst_latency, worst_latency_record);
@@ -785,8 +1547,15 @@ module bushlark_tb;
       $display("bench: host pause lasted %0d core cycles",
                cycles_between(word_time[pause_start - 1], word_time[pause_start]));
 
-    // Check the final irq level once idle
+    // Check the final irq level once idle. Every packet has been read by now,
+    // so each open event of the model takes effect.
     #(SETTLE_CYCLES * core_period_ns);
+    settle_model();
+    if (irq_allowed != 2'b01 && irq_allowed != 2'b10)
+      fail("the interrupt model leaves the final irq level open");
+    if (!stream_edited && irq_allowed[final_irq] !== 1'b1)
+      fail($sformatf("the interrupt model ends at irq %b, the case file at %b", !final_irq, final_irq));
+    final_irq = irq_allowed[1];
     repeat (40) begin
       @(ifc_sample);
       if (irq !== final_irq)
