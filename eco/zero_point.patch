diff --git a/model/crf_model.py b/model/crf_model.py
index 3de8b3a..bc904af 100644
--- a/model/crf_model.py
+++ b/model/crf_model.py
@@ -135,6 +135,11 @@ def output_byte(r, out_unsigned=False):
     return (r + 128 if out_unsigned else r) & 0xFF
 
 
+def pad_byte(out_unsigned=False):
+    """Byte past the end of a row: the format's zero point, 0x80 with OUT_UNSIGNED, else 0x00."""
+    return output_byte(0, out_unsigned)
+
+
 def box_pixels(frame, box):
     """Normalized (red, green, blue) samples of every output pixel, row by row."""
     rows = []
@@ -170,7 +175,8 @@ def tuser(entry, row, plane, end_of_frame=False):
 
 
 def row_packet(row, entry, j, out_unsigned=False):
-    """Beats of one output row: red plane, green plane, blue plane, each padded to whole beats."""
+    """Beats of one output row: red plane, green plane, blue plane, each padded to whole beats
+    with the format's zero point."""
     width = len(row)
     beats = []
     for plane in range(PLANES):
@@ -182,6 +188,8 @@ def row_packet(row, entry, j, out_unsigned=False):
                 if i < width:
                     tdata |= output_byte(row[i][plane], out_unsigned) << (8 * k)
                     tkeep |= 1 << k
+                else:
+                    tdata |= pad_byte(out_unsigned) << (8 * k)
             beats.append(Beat(tdata, tkeep, False, tuser(entry, j, plane)))
     beats[-1].tlast = True
     return beats
diff --git a/model/gen_cases.py b/model/gen_cases.py
index c1f121e..31512ba 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -287,6 +287,30 @@ def unsigned():
     return case(frame, boxes)
 
 
+# Rows whose last beat keeps each width from 1 to 16 bytes, with the pad bytes after it
+def pad_widths(out_unsigned=True):
+    rng = random.Random(80)
+    frame = m.Frame(0x0_7800_0000, 256, 64, 3 * 256,
+                    mean=(0x800, 0x7C0, 0x840), scale=(0x3000, -0x3000, 0x2000), out_unsigned=out_unsigned)
+
+    # Widths w, w + 16 and w + 32 in turn, so that a plane's last beat follows zero, one or two full beats.
+    # Width 24 ends the row on byte 7, and byte 8 is the first pad byte.
+    boxes = []
+    for width in range(1, 17):
+        boxes.append(m.Box(
+            rng.randrange(0, 240 * ONE),
+            rng.randrange(0, 56 * ONE),
+            rng.randint(q16(0.3), q16(2.0)),
+            rng.randint(q16(0.3), q16(2.0)),
+            width + 16 * ((width - 1) % 3), 2))
+
+    # Check that every plane's last beat keeps each width from 1 to 16 bytes
+    kept = {(beat.tuser >> 14, bin(beat.tkeep).count("1")) for beat in m.expected_stream(frame, boxes)}
+    assert kept == {(plane, width) for plane in range(m.PLANES) for width in range(1, 17)}
+    assert any(box.out_width == 24 for box in boxes)
+    return case(frame, boxes)
+
+
 CASE_LIST = {
     "workload": workload,
     "random1": lambda: random_case(1),
@@ -299,6 +323,8 @@ CASE_LIST = {
     "last_column": last_column,
     "slow_row": slow_row,
     "unsigned": unsigned,
+    "pad_widths": pad_widths,
+    "pad_widths_signed": lambda: pad_widths(out_unsigned=False),
 }
 
 
diff --git a/model/test_crf_model.py b/model/test_crf_model.py
index 937144d..8eb047c 100644
--- a/model/test_crf_model.py
+++ b/model/test_crf_model.py
@@ -95,24 +95,48 @@ def test_unsigned_bytes():
 
 
 def test_unsigned_packet():
-    # The single pixel of test_single_pixel_packet with its sign bits inverted
+    # The single pixel of test_single_pixel_packet with its sign bits inverted, and 0x80 in bytes 1 to 15
     frame = m.Frame(1, 16, 16, 48, mean=(0x800, 0x800, 0x800), out_unsigned=True)
     (packet,) = m.box_packets(frame, m.Box(0, 0, ONE, ONE, 1, 1), entry=5)
-    assert [(beat.tkeep, beat.tdata) for beat in packet] == [(1, 30 ^ 0x80), (1, 0xBC ^ 0x80), (1, 90 ^ 0x80)]
+    pads = int.from_bytes(bytes([0] + [0x80] * 15), "little")
+    assert [(beat.tkeep, beat.tdata) for beat in packet] == \
+        [(1, pads | 30 ^ 0x80), (1, pads | 0xBC ^ 0x80), (1, pads | 90 ^ 0x80)]
 
-    # Pad bytes stay 0 with their keep bits low, and kept bytes are the signed ones offset by 128
+    # Kept bytes are the signed ones offset by 128, and pad bytes go from 0x00 to the zero point 0x80
     frame = m.Frame(0x1000, 64, 32, 192, scale=(0x7FFF, -0x8000, 0x4000))
     box = m.Box(ONE, 2 * ONE, ONE, ONE, 17, 3)
     signed = m.box_packets(frame, box)
     frame.out_unsigned = True
     offset = m.box_packets(frame, box)
+    flip = int.from_bytes(bytes([0x80] * 16), "little")
     for row_signed, row_offset in zip(signed, offset):
         for beat_signed, beat_offset in zip(row_signed, row_offset):
-            flip = int.from_bytes(bytes(0x80 if beat_signed.tkeep >> k & 1 else 0 for k in range(16)), "little")
             assert beat_offset.tkeep == beat_signed.tkeep
             assert beat_offset.tdata == beat_signed.tdata ^ flip
             assert (beat_offset.tlast, beat_offset.tuser) == (beat_signed.tlast, beat_signed.tuser)
-    assert offset[0][1].tkeep == 1 and offset[0][1].tdata >> 8 == 0
+    assert signed[0][1].tkeep == 1 and signed[0][1].tdata >> 8 == 0
+    assert offset[0][1].tkeep == 1 and offset[0][1].tdata >> 8 == int.from_bytes(bytes([0x80] * 15), "little")
+
+
+def test_pad_bytes():
+    assert (m.pad_byte(), m.pad_byte(True)) == (0x00, 0x80)
+
+    # Width 24: byte 7 of the second beat is the last sample and byte 8 the first pad byte
+    frame = m.Frame(0x1000, 64, 32, 192, out_unsigned=True)
+    (packet,) = m.box_packets(frame, m.Box(ONE, 2 * ONE, ONE // 2, ONE, 24, 1))
+    assert [beat.tkeep for beat in packet] == [0xFFFF, 0x00FF] * 3
+    for beat in packet[1::2]:
+        assert beat.tdata >> 64 == int.from_bytes(bytes([0x80] * 8), "little")
+
+    # Every last-beat width from 1 to 16 in both formats: pad bytes and only they carry the zero point
+    for out_unsigned in (False, True):
+        frame.out_unsigned = out_unsigned
+        for width in range(1, 17):
+            (packet,) = m.box_packets(frame, m.Box(0, 0, ONE, ONE, 16 + width, 1))
+            for beat in packet[1::2]:
+                assert beat.tkeep == (1 << width) - 1
+                pads = [beat.tdata >> 8 * k & 0xFF for k in range(width, 16)]
+                assert pads == [0x80 if out_unsigned else 0x00] * (16 - width)
 
 
 def test_format_register():
@@ -134,6 +158,16 @@ def test_generated_case_reads_back():
     assert not frame.out_unsigned
 
 
+def test_pad_width_cases_read_back():
+    import gen_cases
+    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
+    unsigned, boxes = m.read_case(os.path.join(folder, "pad_widths"))
+    signed, signed_boxes = m.read_case(os.path.join(folder, "pad_widths_signed"))
+    assert unsigned.out_unsigned and not signed.out_unsigned
+    assert [box.words() for box in boxes] == [box.words() for box in signed_boxes]
+    assert [box.words()[:5] for box in boxes] == [box.words()[:5] for box in gen_cases.pad_widths()["boxes"]]
+
+
 def test_unsigned_case_reads_back():
     import gen_cases
     record = gen_cases.unsigned()
diff --git a/rtl/crf_stream.sv b/rtl/crf_stream.sv
index 043b6f8..d168594 100644
--- a/rtl/crf_stream.sv
+++ b/rtl/crf_stream.sv
@@ -3,6 +3,7 @@
 module crf_stream (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         cfg_format,
 
   // Output buffer
   input  logic         half_offer,
@@ -90,6 +91,7 @@ module crf_stream (
   logic         skid_push;
   logic [15:0]  next_keep;
   logic [127:0] byte_mask;
+  logic [127:0] pad_fill;
 
   // Issue one read a cycle while credits last. A beat that leaves the
   // output register this cycle frees its credit at once, so only two
@@ -222,11 +224,14 @@ module crf_stream (
     end
   end
 
-  // Keep the bytes of the row and blank the rest
+  // Keep the bytes of the row and fill the rest with the format's zero point
+  // A pad byte reads 0x80 in the unsigned format, so that the NPU sees zero after
+  // taking its zero point of 128; byte 0 is always kept.
   always_comb begin
     for (int k = 0; k < 16; k++) begin
       next_keep[k] = ~next_beat.meta.short_beat | (4'(k) <= next_beat.meta.width_m1);
       byte_mask[8*k +: 8] = {8{next_keep[k]}};
+      pad_fill[8*k +: 8]  = {~next_keep[k] & cfg_format, 7'h00};
     end
   end
 
@@ -241,7 +246,7 @@ module crf_stream (
 
   always_ff @(posedge clk) begin
     if (out_fill) begin
-      out_data_q <= next_beat.data & byte_mask;
+      out_data_q <= (next_beat.data & byte_mask) | pad_fill;
     end
   end
 
diff --git a/rtl/ulverston_crf.sv b/rtl/ulverston_crf.sv
index 9cbbea1..5c80b4c 100644
--- a/rtl/ulverston_crf.sv
+++ b/rtl/ulverston_crf.sv
@@ -609,6 +609,7 @@ module ulverston_crf #(
   crf_stream u_stream (
     .clk            (core_clk),
     .rst_n          (rst_n),
+    .cfg_format     (cfg_format),
     .half_offer     (half_offer),
     .half_index     (half_index),
     .half_rows      (half_rows),
diff --git a/tb/README.rst b/tb/README.rst
index d2fd194..43b6962 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -12,9 +12,9 @@ outside the frame or exceeds 16 outstanding. On request it answers beats with SL
 ``m_axi_rlast`` that disagrees with the burst length, or sends a stray beat once
 no burst is outstanding or at a set time after ``core_rst_n`` rises.
 Its stream sink checks every beat bit-exactly against the case in
-``tests/cases/NAME`` of the tree that holds ``tb/crf_tb.sv``, each packet once
-and the rows of a box in order, and the AXI4-Stream rule that a beat is held
-until taken. Its pass-through checker
+``tests/cases/NAME`` of the tree that holds ``tb/crf_tb.sv``, pad bytes
+included, each packet once and the rows of a box in order, and the AXI4-Stream
+rule that a beat is held until taken. Its pass-through checker
 compares ``pt_out_*`` in every core cycle from the third with ``pt_in_*`` of
 two cycles earlier. At the end of every frame STATUS must read exactly DONE,
 with AXI_ERROR where an SLVERR beat or a wrong ``m_axi_rlast`` was taken, and
@@ -77,6 +77,9 @@ Plusargs                                        What the run adds to the common
                                                 of case ``unsigned`` in mid-packet. FORMAT must keep 1
                                                 and take writes of 0 and 1 in core reset, and the next
                                                 START must run the frame bit-exact with unsigned output.
+                                                Last, ``core_rst_n`` cuts a frame of ``pad_widths`` in
+                                                mid-packet, and ``pad_widths_signed`` must follow
+                                                bit-exact with pad bytes of 0x00.
 ``+test=commit_reset +case=small``              32 idle core resets, each falling 0.5 ns later into a
                                                 BOX_COMMIT to an entry staged with its own descriptor. A
                                                 commit still waiting when ``core_rst_n`` fell must end with
@@ -104,6 +107,8 @@ Plusargs                                        What the run adds to the common
                                                 first half and needs a new tile column at almost every pixel.
                                                 Their queued fetches must leave, or the fill into a slot they
                                                 name never ends and lane 2 never gets its tiles (DR-13).
+                                                A third frame, of ``pad_widths``, keeps them too and holds
+                                                every beat with pad bytes for at least 4 cycles.
 ``+test=axi_error +case=small``                 SLVERR beats set AXI_ERROR and ``irq`` and the frame is still
                                                 bit-exact, a stray beat sets STRAY_BEAT, then one frame with
                                                 ``m_axi_rlast`` early on one beat and one with it missing on
@@ -123,6 +128,8 @@ Plusargs                                        What the run adds to the common
                                                 (``unsigned``, ``small``, ``unsigned``). In the first two,
                                                 a write to FORMAT while BUSY must end with PSLVERR and
                                                 leave the register and the frame's output as they were.
+                                                Then ``pad_widths_signed`` and ``pad_widths``, which change
+                                                the format twice over the same boxes.
 =============================================== ==========================================================
 
 Unsigned output
@@ -139,6 +146,45 @@ with pad bytes after it. ``model/gen_cases.py`` asserts both. Release 1.1's
 cases leave FORMAT unwritten, so the testbench writes 0 to it before it plays
 one of them after ``unsigned``.
 
+Zero-point padding
+------------------
+
+From release 1.4 a pad byte, whose ``m_axis_tkeep`` bit is low, carries the
+zero point of the frame's format: 0x80 in an unsigned frame and 0x00 in a
+signed one. The reference model writes it into every expected beat, and the
+sink compares all 16 bytes of each beat, so every run checks the pad bytes.
+Of the release 1.3 cases only ``unsigned`` changed: 96 of its 186 beats, in
+1038 pad bytes that went from 0x00 to 0x80.
+
+Case ``pad_widths`` writes FORMAT 1 and holds 16 boxes of two rows. Their
+widths ``w + 16 * ((w - 1) mod 3)`` for w from 1 to 16 end a plane's last beat
+on every byte after zero, one or two full beats, in each of the three planes,
+and width 24 ends a row on byte 7 with byte 8 as the first pad byte.
+``pad_widths_signed`` is the same case with FORMAT left at 0.
+``model/gen_cases.py`` asserts that every width from 1 to 16 bytes occurs in
+each plane, and that width 24 is present.
+
+No run can be added, so the padding steps follow the FORMAT steps of the
+``registers``, ``core_reset`` and ``backpressure`` runs. In the
+``backpressure`` run's third frame the sink offers ``m_axis_tready`` only to a
+beat that it has already seen waiting, after one cycle for a full beat and
+after 4 for a beat with pad bytes, on top of its random 60%. The held beat must
+not change, and the run fails unless every beat with pad bytes was held so.
+Every run prints how many pad bytes it compared and how many of them were 0x80.
+
+The faults below are patches to the patched copy, in ``tests/faults``.
+
+===================== =================================================== =================
+Fault                 What it breaks                                      Run that fails
+===================== =================================================== =================
+``zero_point_shared`` Byte 8's pad select takes byte 7's keep bit, so a   ``registers`` and
+                      row of width 24 leaves byte 8 at 0x00 when unsigned ``backpressure``
+``zero_point_format`` The pad bytes follow the APB register, not the      ``apb_reset``
+                      frame's copy of FORMAT
+``zero_point_held``   The pad bytes come from a register loaded in every  ``backpressure``
+                      cycle, so a held beat takes those of the next beat
+===================== =================================================== =================
+
 Drawn timing
 ------------
 
@@ -218,7 +264,12 @@ Known weaknesses
   ``slow_row`` away from that state, and no check reports it.
 * The core domain's copy of FORMAT is not seen at the ports between a core
   reset and the next START, which takes a new copy, so no run checks that the
-  core reset clears it.
+  core reset clears it. Pad bytes do not change that.
 * Only the ``apb_reset`` run can tell a FORMAT copied into the core domain in
-  every cycle from one copied at START, because a write while BUSY is refused
-  and the register changes during a frame only through ``presetn``.
+  every cycle from one copied at START, or pad bytes that follow the APB
+  register from pad bytes that follow the frame's copy, because a write while
+  BUSY is refused and the register changes during a frame only through
+  ``presetn``.
+* The ``core_reset`` run cuts ``pad_widths`` after a few beats, so only the
+  ``registers`` and ``backpressure`` runs play every width of the unsigned
+  case to the end.
diff --git a/tb/crf_tb.sv b/tb/crf_tb.sv
index ea88c11..77e1e5f 100644
--- a/tb/crf_tb.sv
+++ b/tb/crf_tb.sv
@@ -13,6 +13,9 @@ module crf_tb;
   localparam int  LATENCY_MAX = 250;
   localparam int  GAP_PERCENT = 20;
 
+  // Cycles that the backpressure run holds each beat with pad bytes
+  localparam int  PAD_HOLD = 4;
+
   // Run settings
   string       test_name;
   string       case_name;
@@ -241,6 +244,7 @@ module crf_tb;
     note($sformatf("pass-through: %0d cycles checked, %0d with valid", u_pt.words_checked, u_pt.valid_words));
     note($sformatf("stream: %0d beats accepted, %0d cycles held by tready", u_sink.beats_accepted,
                    u_sink.stalled_cycles));
+    note($sformatf("stream: %0d pad bytes compared, %0d of them 0x80", u_sink.pad_bytes, u_sink.zero_point_bytes));
     note($sformatf("memory: %0d bursts, at most %0d outstanding, %0d beats, %0d with SLVERR, %0d gap cycles",
                    u_memory.accepted_bursts, u_memory.peak_outstanding, u_memory.accepted_beats,
                    u_memory.error_beats, u_memory.gap_cycles));
@@ -1308,22 +1312,28 @@ module crf_tb;
     run_frame();
   endtask
 
-  task automatic test_format_core_reset();
+  // Start a frame of the loaded case and assert the core reset with the stream held in mid-packet
+  task automatic abort_frame(input string what);
     logic [31:0] status;
-
-    // Abort an unsigned frame with the stream held in mid-packet
-    note("core reset during an unsigned frame");
-    switch_case("unsigned");
     set_irq_enable(ABORTED);
     u_sink.stop_mid_packet = 1'b1;
     start_frame();
     wait (u_sink.stall || u_sink.complete);
     if (u_sink.complete)
-      fail("the unsigned frame ended before the core reset");
+      fail($sformatf("the %s frame ended before the core reset", what));
     assert_core_reset();
     note($sformatf("core_rst_n asserted with %0d bursts outstanding, packet of box %0d row %0d cut after %0d beats",
                    u_memory.outstanding, u_sink.packet_box, u_sink.packet_row, u_sink.packet_beat));
-    poll_status(CORE_IN_RESET | ABORTED | BUSY, CORE_IN_RESET | ABORTED, 12, "abort of the unsigned frame", status);
+    poll_status(CORE_IN_RESET | ABORTED | BUSY, CORE_IN_RESET | ABORTED, 12, {"abort of the ", what, " frame"}, status);
+  endtask
+
+  task automatic test_format_core_reset();
+    logic [31:0] status;
+
+    // Abort an unsigned frame with the stream held in mid-packet
+    note("core reset during an unsigned frame");
+    switch_case("unsigned");
+    abort_frame("unsigned");
 
     // FORMAT keeps its value and takes writes in core reset
     check_register(FORMAT, 32'h1, '1, "FORMAT in core reset");
@@ -1385,6 +1395,50 @@ module crf_tb;
     run_frame();
   endtask
 
+  // Zero-point padding
+
+  // Change the format between two frames of the same boxes, whose rows end at every byte of a beat
+  task automatic test_pad_format_change();
+    note("signed frame of every last-beat width after an unsigned frame");
+    switch_case("pad_widths_signed");
+    run_frame();
+    note("unsigned frame of every last-beat width after a signed frame");
+    switch_case("pad_widths");
+    run_frame();
+  endtask
+
+  // Cut an unsigned frame in mid-packet, then run a signed frame of the same boxes
+  task automatic test_pad_core_reset();
+    logic [31:0] status;
+    note("core reset during an unsigned frame of every last-beat width");
+    switch_case("pad_widths");
+    abort_frame("unsigned");
+    wait_core_cycles(20);
+    release_core_reset();
+    poll_status(CORE_IN_RESET, 32'h0, 10, "CORE_IN_RESET clears", status);
+    write_register(STATUS, STICKY);
+    check_register(STATUS, 32'h0, '1, "STATUS after clearing ABORTED");
+
+    note("signed frame after the core reset");
+    set_irq_enable(DONE);
+    switch_case("pad_widths_signed");
+    run_frame();
+  endtask
+
+  // Hold each beat with pad bytes for PAD_HOLD cycles in an unsigned frame, with the random tready,
+  // arready and memory timing of the run. The sink checks that a held beat does not change.
+  task automatic test_pad_hold();
+    note($sformatf("unsigned frame of every last-beat width, beats with pad bytes held %0d cycles", PAD_HOLD));
+    switch_case("pad_widths");
+    u_sink.pad_hold = PAD_HOLD;
+    run_frame();
+    u_sink.pad_hold = 0;
+    note($sformatf("%0d beats with pad bytes, %0d of them held %0d cycles or more", u_sink.padded_beats,
+                   u_sink.padded_beats_held, PAD_HOLD));
+    if (u_sink.padded_beats == 0 || u_sink.padded_beats_held != u_sink.padded_beats)
+      fail("not every beat with pad bytes was held");
+  endtask
+
   // Main sequence
   initial begin
     errors = 0;
@@ -1426,6 +1480,7 @@ module crf_tb;
       "core_reset": begin
         test_core_reset();
         test_format_core_reset();
+        test_pad_core_reset();
       end
       "commit_reset": test_commit_reset();
       "apb_reset": begin
@@ -1436,6 +1491,7 @@ module crf_tb;
       "registers": begin
         test_registers();
         test_format_registers();
+        test_pad_format_change();
       end
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
@@ -1447,6 +1503,10 @@ module crf_tb;
       test_frame();
     end
 
+    // End the backpressure run with held beats of pad bytes
+    if (test_name == "backpressure")
+      test_pad_hold();
+
     finish_run();
   end
 
diff --git a/tb/crf_tb_stream_sink.sv b/tb/crf_tb_stream_sink.sv
index 3a67d38..2479eb0 100644
--- a/tb/crf_tb_stream_sink.sv
+++ b/tb/crf_tb_stream_sink.sv
@@ -33,6 +33,7 @@ module crf_tb_stream_sink (
   int           ready_percent = 100;
   bit           stop_mid_packet = 1'b0;
   bit           stall = 1'b0;
+  int           pad_hold = 0;
   logic [31:0]  random_state;
 
   // Frame progress
@@ -44,6 +45,10 @@ module crf_tb_stream_sink (
   int           beats_done = 0;
   longint       beats_accepted = 0;
   longint       stalled_cycles = 0;
+  longint       pad_bytes = 0;
+  longint       zero_point_bytes = 0;
+  int           padded_beats = 0;
+  int           padded_beats_held = 0;
   realtime      last_beat_time = 0;
 
   // Packet in progress
@@ -59,6 +64,7 @@ module crf_tb_stream_sink (
 
   // Beat offered without tready, for the stability rule
   bit           held = 1'b0;
+  int           held_cycles = 0;
   logic [160:0] held_beat = '0;
 
   initial begin
@@ -132,6 +138,8 @@ module crf_tb_stream_sink (
       next_row[b] = 0;
     packets_done = 0;
     beats_done = 0;
+    padded_beats = 0;
+    padded_beats_held = 0;
     in_packet = 1'b0;
     complete = (total_packets == 0);
     armed = !complete;
@@ -145,11 +153,20 @@ module crf_tb_stream_sink (
     return sum;
   endfunction
 
+  // Byte mask of a keep word
+  function automatic logic [127:0] keep_mask(input logic [15:0] keep);
+    logic [127:0] mask;
+    for (int k = 0; k < 16; k++)
+      mask[8*k +: 8] = {8{keep[k]}};
+    return mask;
+  endfunction
+
   // Check one accepted beat against the case
   task automatic check_beat();
     int          index;
     int          plane;
     logic [143:0] expected;
+    bit          pad_only;
 
     if (!armed) begin
       fail($sformatf("beat outside a frame, tuser %04h", tuser));
@@ -193,9 +210,21 @@ module crf_tb_stream_sink (
                      packet_beat, tuser[13], packet_end_of_frame));
     if (tlast !== (packet_beat == 3 * plane_beats - 1))
       fail($sformatf("box %0d row %0d beat %0d: tlast %b", packet_box, packet_row, packet_beat, tlast));
-    if ({tkeep, tdata} !== expected)
-      fail($sformatf("box %0d row %0d beat %0d: got %04h %032h, expected %04h %032h", packet_box,
-                     packet_row, packet_beat, tkeep, tdata, expected[143:128], expected[127:0]));
+    if ({tkeep, tdata} !== expected) begin
+      pad_only = (tkeep === expected[143:128]) && (((tdata ^ expected[127:0]) & keep_mask(tkeep)) === '0);
+      fail($sformatf("box %0d row %0d beat %0d: got %04h %032h, expected %04h %032h%s", packet_box,
+                     packet_row, packet_beat, tkeep, tdata, expected[143:128], expected[127:0],
+                     pad_only ? ", pad bytes differ" : ""));
+    end
+
+    // Count the pad bytes compared, and those that carry the unsigned zero point
+    for (int k = 0; k < 16; k++) begin
+      if (tkeep[k] === 1'b0) begin
+        pad_bytes++;
+        if (tdata[8*k +: 8] === 8'h80)
+          zero_point_bytes++;
+      end
+    end
 
     beats_done++;
     packet_beat++;
@@ -226,8 +255,8 @@ module crf_tb_stream_sink (
 
       // Stability of a beat offered without tready
       if (held && (tvalid !== 1'b1 || {tuser, tlast, tkeep, tdata} !== held_beat))
-        fail($sformatf("beat changed or withdrawn before tready: tvalid %b tuser %04h, offered tuser %04h",
-                       tvalid, tuser, held_beat[160:145]));
+        fail($sformatf("beat changed or withdrawn before tready: tvalid %b tuser %04h %032h, offered %04h %032h",
+                       tvalid, tuser, tdata, held_beat[160:145], held_beat[127:0]));
       held = (tvalid === 1'b1 && tready !== 1'b1);
       if (held)
         stalled_cycles++;
@@ -235,6 +264,11 @@ module crf_tb_stream_sink (
 
       if (tvalid === 1'b1 && tready === 1'b1) begin
         beats_accepted++;
+        if (armed && tkeep !== 16'hFFFF) begin
+          padded_beats++;
+          if (held_cycles >= pad_hold)
+            padded_beats_held++;
+        end
         check_beat();
         if (stop_mid_packet && in_packet) begin
           stop_mid_packet = 1'b0;
@@ -243,7 +277,13 @@ module crf_tb_stream_sink (
       end
     end
 
+    held_cycles = held ? held_cycles + 1 : 0;
+
+    // With pad_hold set, offer tready only to a beat already seen waiting: a full beat after one cycle,
+    // a beat with pad bytes after pad_hold cycles
     ready = (draw() % 100) < 32'(ready_percent);
+    if (pad_hold > 0)
+      ready &= held && held_cycles >= ((tkeep === 16'hFFFF) ? 1 : pad_hold);
     tready_next = !stall && ready;
   end
 
