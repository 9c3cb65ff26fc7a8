diff -ruN a/model/crf_model.py b/model/crf_model.py
--- a/model/crf_model.py
+++ b/model/crf_model.py
@@ -18,6 +18,7 @@
 LINE_STRIDE = 0x020
 MEAN = (0x030, 0x034, 0x038)
 SCALE = (0x040, 0x044, 0x048)
+FORMAT = 0x054
 BOX_WORD = tuple(0x080 + 4 * n for n in range(8))
 BOX_COMMIT = 0x0A0
 ID = 0x0FC
@@ -31,9 +32,10 @@
     stride: int
     mean: tuple = (0, 0, 0)
     scale: tuple = (0x4000, 0x4000, 0x4000)
+    out_unsigned: bool = False
 
     def registers(self, box_count):
-        """APB writes for the frame registers, means and scales, in that order."""
+        """APB writes for the frame registers, means, scales and format, in that order."""
         writes = [
             (BOX_COUNT, box_count),
             (FRAME_BASE_LO, self.base & 0xFFFF_FFF0),
@@ -44,6 +46,10 @@
         ]
         writes += [(MEAN[c], self.mean[c]) for c in range(PLANES)]
         writes += [(SCALE[c], self.scale[c] & 0xFFFF) for c in range(PLANES)]
+
+        # Leave FORMAT unwritten in signed frames, so that their setup stays release 1.1's
+        if self.out_unsigned:
+            writes.append((FORMAT, 1))
         return writes
 
 
@@ -124,6 +130,11 @@
     return max(-128, min(127, r))
 
 
+def output_byte(r, out_unsigned=False):
+    """Stream byte of output sample r: two's complement, or r + 128 with OUT_UNSIGNED."""
+    return (r + 128 if out_unsigned else r) & 0xFF
+
+
 def box_pixels(frame, box):
     """Normalized (red, green, blue) samples of every output pixel, row by row."""
     rows = []
@@ -158,7 +169,7 @@
     return entry | (row << 6) | (int(end_of_frame) << 13) | (plane << 14)
 
 
-def row_packet(row, entry, j):
+def row_packet(row, entry, j, out_unsigned=False):
     """Beats of one output row: red plane, green plane, blue plane, each padded to whole beats."""
     width = len(row)
     beats = []
@@ -169,7 +180,7 @@
             for k in range(BEAT_BYTES):
                 i = BEAT_BYTES * n + k
                 if i < width:
-                    tdata |= (row[i][plane] & 0xFF) << (8 * k)
+                    tdata |= output_byte(row[i][plane], out_unsigned) << (8 * k)
                     tkeep |= 1 << k
             beats.append(Beat(tdata, tkeep, False, tuser(entry, j, plane)))
     beats[-1].tlast = True
@@ -178,7 +189,7 @@
 
 def box_packets(frame, box, entry=0):
     """One packet per output row of the box, end-of-frame bit clear."""
-    return [row_packet(row, entry, j) for j, row in enumerate(box_pixels(frame, box))]
+    return [row_packet(row, entry, j, frame.out_unsigned) for j, row in enumerate(box_pixels(frame, box))]
 
 
 def expected_stream(frame, boxes):
@@ -224,6 +235,7 @@
     frame = Frame(header[0], header[1], header[2], header[3])
     mean = [0, 0, 0]
     scale = [0x4000, 0x4000, 0x4000]
+    out_unsigned = False
     staged = [0] * 8
     boxes = {}
     for word in read_memh(f"{directory}/setup.memh"):
@@ -234,10 +246,13 @@
             mean[MEAN.index(address)] = data & 0xFFF
         elif address in SCALE:
             scale[SCALE.index(address)] = data & 0xFFFF
+        elif address == FORMAT:
+            out_unsigned = bool(data & 1)
         elif address in BOX_WORD:
             staged[BOX_WORD.index(address)] = data
         elif address == BOX_COMMIT:
             boxes[data & 0x3F] = Box.from_words(staged)
     frame.mean = tuple(mean)
     frame.scale = tuple(scale)
+    frame.out_unsigned = out_unsigned
     return frame, [boxes[entry] for entry in range(header[4])]
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -265,6 +265,28 @@
     return case(frame, boxes)
 
 
+# Unsigned output with both saturation ends and rows that end in a lone pixel
+def unsigned():
+    rng = random.Random(54)
+    frame = m.Frame(0x0_7000_0400, 320, 96, 3 * 320 + 16,
+                    mean=(0x800, 0x780, 0x800), scale=(0x7FFF, -0x6000, 0x1000), out_unsigned=True)
+    sizes = [(1, 6), (17, 5), (33, 4), (15, 7), (2, 8), (127, 2), (16, 3)]
+    boxes = []
+    for out_width, out_height in sizes:
+        boxes.append(m.Box(
+            rng.randrange(0, 300 * ONE),
+            rng.randrange(0, 90 * ONE),
+            rng.randint(q16(0.3), q16(2.0)),
+            rng.randint(q16(0.3), q16(2.0)),
+            out_width, out_height))
+
+    # Check that the samples reach -128, 0 and 127, and that odd widths leave pad bytes
+    samples = {value for box in boxes for row in m.box_pixels(frame, box) for pixel in row for value in pixel}
+    assert {-128, 0, 127} <= samples
+    assert any(box.out_width % 2 and box.out_width % 16 for box in boxes)
+    return case(frame, boxes)
+
+
 CASE_LIST = {
     "workload": workload,
     "random1": lambda: random_case(1),
@@ -276,6 +298,7 @@
     "wide": wide,
     "last_column": last_column,
     "slow_row": slow_row,
+    "unsigned": unsigned,
 }
 
 
diff -ruN a/model/test_crf_model.py b/model/test_crf_model.py
--- a/model/test_crf_model.py
+++ b/model/test_crf_model.py
@@ -89,6 +89,39 @@
     assert last[3].tdata & 0xFF == pixels[2][16][1] & 0xFF
 
 
+def test_unsigned_bytes():
+    assert [m.output_byte(r, True) for r in (-128, -1, 0, 1, 127)] == [0x00, 0x7F, 0x80, 0x81, 0xFF]
+    assert [m.output_byte(r) for r in (-128, -1, 0, 127)] == [0x80, 0xFF, 0x00, 0x7F]
+
+
+def test_unsigned_packet():
+    # The single pixel of test_single_pixel_packet with its sign bits inverted
+    frame = m.Frame(1, 16, 16, 48, mean=(0x800, 0x800, 0x800), out_unsigned=True)
+    (packet,) = m.box_packets(frame, m.Box(0, 0, ONE, ONE, 1, 1), entry=5)
+    assert [(beat.tkeep, beat.tdata) for beat in packet] == [(1, 30 ^ 0x80), (1, 0xBC ^ 0x80), (1, 90 ^ 0x80)]
+
+    # Pad bytes stay 0 with their keep bits low, and kept bytes are the signed ones offset by 128
+    frame = m.Frame(0x1000, 64, 32, 192, scale=(0x7FFF, -0x8000, 0x4000))
+    box = m.Box(ONE, 2 * ONE, ONE, ONE, 17, 3)
+    signed = m.box_packets(frame, box)
+    frame.out_unsigned = True
+    offset = m.box_packets(frame, box)
+    for row_signed, row_offset in zip(signed, offset):
+        for beat_signed, beat_offset in zip(row_signed, row_offset):
+            flip = int.from_bytes(bytes(0x80 if beat_signed.tkeep >> k & 1 else 0 for k in range(16)), "little")
+            assert beat_offset.tkeep == beat_signed.tkeep
+            assert beat_offset.tdata == beat_signed.tdata ^ flip
+            assert (beat_offset.tlast, beat_offset.tuser) == (beat_signed.tlast, beat_signed.tuser)
+    assert offset[0][1].tkeep == 1 and offset[0][1].tdata >> 8 == 0
+
+
+def test_format_register():
+    frame = m.Frame(0x1000, 64, 32, 192)
+    assert all(address != m.FORMAT for address, _ in frame.registers(1))
+    frame.out_unsigned = True
+    assert frame.registers(1)[-1] == (m.FORMAT, 1)
+
+
 def test_generated_case_reads_back():
     import gen_cases
     record = gen_cases.small()
@@ -98,6 +131,16 @@
         (record["frame"].base, record["frame"].width, record["frame"].height, record["frame"].stride)
     assert [box.words()[:5] for box in boxes] == [box.words()[:5] for box in record["boxes"]]
     assert m.read_memh(os.path.join(folder, "frame.memh"))[5] == m.frame_beats(boxes)
+    assert not frame.out_unsigned
+
+
+def test_unsigned_case_reads_back():
+    import gen_cases
+    record = gen_cases.unsigned()
+    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "unsigned")
+    frame, boxes = m.read_case(folder)
+    assert record["frame"].out_unsigned and frame.out_unsigned
+    assert [box.words()[:5] for box in boxes] == [box.words()[:5] for box in record["boxes"]]
 
 
 if __name__ == "__main__":
diff -ruN a/rtl/crf_cdc.sv b/rtl/crf_cdc.sv
--- a/rtl/crf_cdc.sv
+++ b/rtl/crf_cdc.sv
@@ -21,6 +21,7 @@
   input  logic [15:0]  reg_scale_r,
   input  logic [15:0]  reg_scale_g,
   input  logic [15:0]  reg_scale_b,
+  input  logic         reg_format,
   input  logic [255:0] reg_box_words,
   input  logic [5:0]   reg_box_index,
   input  logic         start_request,
@@ -46,6 +47,7 @@
   output logic [15:0]  cfg_scale_r,
   output logic [15:0]  cfg_scale_g,
   output logic [15:0]  cfg_scale_b,
+  output logic         cfg_format,
   output logic         frame_start,
   input  logic         frame_done,
   output logic         box_wr_en,
@@ -181,6 +183,7 @@
       cfg_scale_r   <= 16'h4000;
       cfg_scale_g   <= 16'h4000;
       cfg_scale_b   <= 16'h4000;
+      cfg_format    <= 1'b0;
     end else if (start_load_q) begin
       cfg_base      <= reg_base;
       cfg_width     <= reg_width;
@@ -193,6 +196,7 @@
       cfg_scale_r   <= reg_scale_r;
       cfg_scale_g   <= reg_scale_g;
       cfg_scale_b   <= reg_scale_b;
+      cfg_format    <= reg_format;
     end
   end
 
diff -ruN a/rtl/crf_norm.sv b/rtl/crf_norm.sv
--- a/rtl/crf_norm.sv
+++ b/rtl/crf_norm.sv
@@ -11,6 +11,7 @@
   input  logic [15:0]              cfg_scale_r,
   input  logic [15:0]              cfg_scale_g,
   input  logic [15:0]              cfg_scale_b,
+  input  logic                     cfg_format,
 
   // Lanes
   input  logic [LANES-1:0]         in_valid,
@@ -96,6 +97,7 @@
 
   logic [11:0]          mean [3];
   logic [15:0]          scale [3];
+  logic [7:0]           sign_flip;
 
   assign mean[0]  = cfg_mean_r;
   assign mean[1]  = cfg_mean_g;
@@ -244,8 +246,12 @@
   assign pack_row_last  = s5_tag_q.row_last;
   assign pack_addr      = s5_tag_q.addr;
   assign pack_words_m1  = s5_tag_q.words_m1;
-  assign pack_red       = {s5_byte_q[3], s5_byte_q[0]};
-  assign pack_green     = {s5_byte_q[4], s5_byte_q[1]};
-  assign pack_blue      = {s5_byte_q[5], s5_byte_q[2]};
+
+  // Offset to unsigned by inverting each byte's sign bit
+  assign sign_flip = {cfg_format, 7'h0};
+
+  assign pack_red       = {s5_byte_q[3] ^ sign_flip, s5_byte_q[0] ^ sign_flip};
+  assign pack_green     = {s5_byte_q[4] ^ sign_flip, s5_byte_q[1] ^ sign_flip};
+  assign pack_blue      = {s5_byte_q[5] ^ sign_flip, s5_byte_q[2] ^ sign_flip};
 
 endmodule
diff -ruN a/rtl/crf_regs.sv b/rtl/crf_regs.sv
--- a/rtl/crf_regs.sv
+++ b/rtl/crf_regs.sv
@@ -33,6 +33,7 @@
   output logic [15:0]  reg_scale_r,
   output logic [15:0]  reg_scale_g,
   output logic [15:0]  reg_scale_b,
+  output logic         reg_format,
   output logic [255:0] reg_box_words,
   output logic [5:0]   reg_box_index,
   output logic         start_request,
@@ -62,6 +63,7 @@
   localparam logic [9:0] ADDR_SCALE_R    = 10'h010;
   localparam logic [9:0] ADDR_SCALE_G    = 10'h011;
   localparam logic [9:0] ADDR_SCALE_B    = 10'h012;
+  localparam logic [9:0] ADDR_FORMAT     = 10'h015;
   localparam logic [9:0] ADDR_BOX_COMMIT = 10'h028;
   localparam logic [9:0] ADDR_ID         = 10'h03F;
   localparam logic [31:0] ID_VALUE       = {24'h435246, 8'(LANES)};
@@ -114,7 +116,8 @@
                    | (word_addr == ADDR_MEAN_B)
                    | (word_addr == ADDR_SCALE_R)
                    | (word_addr == ADDR_SCALE_G)
-                   | (word_addr == ADDR_SCALE_B);
+                   | (word_addr == ADDR_SCALE_B)
+                   | (word_addr == ADDR_FORMAT);
 
   assign start_write  = write & (word_addr == ADDR_CTRL) & apb_pwdata[0];
   assign commit_write = write & (word_addr == ADDR_BOX_COMMIT);
@@ -180,6 +183,7 @@
       ADDR_SCALE_R:    read_data = {16'h0, reg_scale_r};
       ADDR_SCALE_G:    read_data = {16'h0, reg_scale_g};
       ADDR_SCALE_B:    read_data = {16'h0, reg_scale_b};
+      ADDR_FORMAT:     read_data = {31'h0, reg_format};
       ADDR_ID:         read_data = ID_VALUE;
       default: begin
         if (box_word) begin
@@ -212,6 +216,7 @@
       reg_scale_r   <= 16'h4000;
       reg_scale_g   <= 16'h4000;
       reg_scale_b   <= 16'h4000;
+      reg_format    <= 1'b0;
     end else if (do_write) begin
       case (word_addr)
         ADDR_IRQ_ENABLE: irq_enable_q      <= apb_pwdata[4:1];
@@ -227,6 +232,7 @@
         ADDR_SCALE_R:    reg_scale_r       <= apb_pwdata[15:0];
         ADDR_SCALE_G:    reg_scale_g       <= apb_pwdata[15:0];
         ADDR_SCALE_B:    reg_scale_b       <= apb_pwdata[15:0];
+        ADDR_FORMAT:     reg_format        <= apb_pwdata[0];
         default: ;
       endcase
     end
diff -ruN a/rtl/ulverston_crf.sv b/rtl/ulverston_crf.sv
--- a/rtl/ulverston_crf.sv
+++ b/rtl/ulverston_crf.sv
@@ -101,6 +101,7 @@
   logic [15:0]  reg_scale_r;
   logic [15:0]  reg_scale_g;
   logic [15:0]  reg_scale_b;
+  logic         reg_format;
   logic [255:0] reg_box_words;
   logic [5:0]   reg_box_index;
   logic         start_request;
@@ -125,6 +126,7 @@
   logic [15:0]  cfg_scale_r;
   logic [15:0]  cfg_scale_g;
   logic [15:0]  cfg_scale_b;
+  logic         cfg_format;
   logic         frame_start;
   logic         frame_done;
   logic         box_wr_en;
@@ -158,6 +160,7 @@
     .reg_scale_r      (reg_scale_r),
     .reg_scale_g      (reg_scale_g),
     .reg_scale_b      (reg_scale_b),
+    .reg_format       (reg_format),
     .reg_box_words    (reg_box_words),
     .reg_box_index    (reg_box_index),
     .start_request    (start_request),
@@ -191,6 +194,7 @@
     .reg_scale_r      (reg_scale_r),
     .reg_scale_g      (reg_scale_g),
     .reg_scale_b      (reg_scale_b),
+    .reg_format       (reg_format),
     .reg_box_words    (reg_box_words),
     .reg_box_index    (reg_box_index),
     .start_request    (start_request),
@@ -214,6 +218,7 @@
     .cfg_scale_r      (cfg_scale_r),
     .cfg_scale_g      (cfg_scale_g),
     .cfg_scale_b      (cfg_scale_b),
+    .cfg_format       (cfg_format),
     .frame_start      (frame_start),
     .frame_done       (frame_done),
     .box_wr_en        (box_wr_en),
@@ -529,6 +534,7 @@
     .cfg_scale_r    (cfg_scale_r),
     .cfg_scale_g    (cfg_scale_g),
     .cfg_scale_b    (cfg_scale_b),
+    .cfg_format     (cfg_format),
     .in_valid       (lane_out_valid),
     .in_ready       (lane_out_ready),
     .in_pix0        (lane_out_pix0),
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -12,8 +12,9 @@
 ``m_axi_rlast`` that disagrees with the burst length, or sends a stray beat once
 no burst is outstanding or at a set time after ``core_rst_n`` rises.
 Its stream sink checks every beat bit-exactly against the case in
-``tests/cases/NAME``, each packet once and the rows of a box in order, and the
-AXI4-Stream rule that a beat is held until taken. Its pass-through checker
+``tests/cases/NAME`` of the tree that holds ``tb/crf_tb.sv``, each packet once
+and the rows of a box in order, and the AXI4-Stream rule that a beat is held
+until taken. Its pass-through checker
 compares ``pt_out_*`` in every core cycle from the third with ``pt_in_*`` of
 two cycles earlier. At the end of every frame STATUS must read exactly DONE,
 with AXI_ERROR where an SLVERR beat or a wrong ``m_axi_rlast`` was taken, and
@@ -72,7 +73,10 @@
                                                 STRAY_BEAT set and ``irq`` follow IRQ_ENABLE (DR-17). Five
                                                 more strays come while ``presetn`` is still low, and the
                                                 next stray after it must set STRAY_BEAT. A frame runs
-                                                bit-exact at the end.
+                                                bit-exact at the end. Then ``core_rst_n`` cuts a frame
+                                                of case ``unsigned`` in mid-packet. FORMAT must keep 1
+                                                and take writes of 0 and 1 in core reset, and the next
+                                                START must run the frame bit-exact with unsigned output.
 ``+test=commit_reset +case=small``              32 idle core resets, each falling 0.5 ns later into a
                                                 BOX_COMMIT to an entry staged with its own descriptor. A
                                                 commit still waiting when ``core_rst_n`` fell must end with
@@ -86,6 +90,12 @@
                                                 stray beat is sent. The frame streams to its end and STATUS
                                                 stays 0 (no DONE, AXI_ERROR or STRAY_BEAT), then a new
                                                 START runs a frame bit-exact from the box store (DR-19).
+                                                Then ``presetn`` falls in a frame of case ``unsigned``
+                                                before its first tile has come, with the stream held.
+                                                FORMAT must read 0 and take a write of 0 while the frame
+                                                runs, and the frame must end bit-exact with unsigned
+                                                output. A START after the frame registers are written
+                                                again runs it once more.
 ``+test=backpressure +case=random3 +seed=3``    Given ``+case2=slow_row`` as well. Random ``m_axis_tready``
                                                 (60%), ``m_axi_arready`` (70%), gaps in ``m_axi_rvalid``
                                                 (30%) and memory latency. The second frame keeps these settings. Lanes 0 and 1
@@ -108,9 +118,27 @@
                                                 or FRAME_HEIGHT 0 (DR-20), CTRL written with 0 at idle and
                                                 while BUSY, the refused list while BUSY and every other
                                                 offset accepted (DR-21), ``irq`` enable and clear, and a
-                                                frame with BOX_COUNT 0.
+                                                frame with BOX_COUNT 0. Then FORMAT's reset value and its
+                                                one field, and three frames that alternate the format
+                                                (``unsigned``, ``small``, ``unsigned``). In the first two,
+                                                a write to FORMAT while BUSY must end with PSLVERR and
+                                                leave the register and the frame's output as they were.
 =============================================== ==========================================================
 
+Unsigned output
+---------------
+
+The sign-off takes at most twelve runs of the bench, and release 1.1's runs are
+twelve, so the FORMAT steps follow the release 1.1 steps of the ``registers``,
+``core_reset`` and ``apb_reset`` runs. Those steps are unchanged and leave
+FORMAT at 0.
+
+Case ``unsigned`` writes FORMAT 1 in its setup. Its samples reach -128, 0 and
+127 (bytes 0x00, 0x80 and 0xFF), and its odd widths end rows in a lone pixel
+with pad bytes after it. ``model/gen_cases.py`` asserts both. Release 1.1's
+cases leave FORMAT unwritten, so the testbench writes 0 to it before it plays
+one of them after ``unsigned``.
+
 Drawn timing
 ------------
 
@@ -188,3 +216,9 @@
   a fill takes a slot that a lane waiting for room has released but still
   names in its queue. A change to the victim order or to the prefetch can move
   ``slow_row`` away from that state, and no check reports it.
+* The core domain's copy of FORMAT is not seen at the ports between a core
+  reset and the next START, which takes a new copy, so no run checks that the
+  core reset clears it.
+* Only the ``apb_reset`` run can tell a FORMAT copied into the core domain in
+  every cycle from one copied at START, because a write while BUSY is refused
+  and the register changes during a frame only through ``presetn``.
diff -ruN a/tb/crf_tb.sv b/tb/crf_tb.sv
--- a/tb/crf_tb.sv
+++ b/tb/crf_tb.sv
@@ -345,15 +345,32 @@
     repeat (count) @(posedge core_clk);
   endtask
 
+  // Find the cases beside this file's tb folder, not in the working folder. A patched copy of the testbench
+  // runs from the project's root and must read the cases that its own generator wrote.
+  function automatic string case_root();
+    string path;
+    int    slashes;
+    path = `__FILE__;
+    slashes = 0;
+    for (int n = path.len() - 1; n >= 0; n--) begin
+      if (path[n] == "/") begin
+        slashes++;
+        if (slashes == 2)
+          return {path.substr(0, n), "tests/cases"};
+      end
+    end
+    return (slashes == 1) ? "tests/cases" : "../tests/cases";
+  endfunction
+
   // Case files
   task automatic load_case();
     int file;
-    case_folder = {"tests/cases/", case_name};
+    case_folder = {case_root(), "/", case_name};
     foreach (frame_words[n])
       frame_words[n] = '0;
     file = $fopen({case_folder, "/frame.memh"}, "r");
     if (file == 0) begin
-      fail($sformatf("case %s not found under tests/cases", case_name));
+      fail($sformatf("case %s not found under %s", case_name, case_root()));
       $display("BENCH FAIL");
       $finish;
     end
@@ -1246,6 +1263,128 @@
     check_irq(32'h0, "after the frame with no boxes");
   endtask
 
+  // Unsigned output
+
+  // Load and program another case. Release 1.1 cases leave FORMAT unwritten, so it is set to 0 for them.
+  task automatic switch_case(input string name);
+    case_name = name;
+    load_case();
+    program_case();
+    if (case_value(FORMAT) == 0)
+      write_register(FORMAT, 32'h0);
+  endtask
+
+  // Run a frame of the loaded case with a write to FORMAT refused while the stream is held in mid-packet
+  task automatic run_frame_format_refused();
+    logic [31:0] format;
+    format = case_value(FORMAT);
+    u_sink.stop_mid_packet = 1'b1;
+    start_frame();
+    wait (u_sink.stall || u_sink.complete);
+    if (u_sink.complete)
+      fail("the frame ended before the stream was held");
+    write_refused(FORMAT, ~format, "FORMAT while BUSY");
+    check_register(FORMAT, format, '1, "FORMAT after a refused write");
+    u_sink.stall = 1'b0;
+    finish_frame();
+  endtask
+
+  task automatic test_format_registers();
+    note("FORMAT read and write");
+    check_register(FORMAT, 32'h0, '1, "FORMAT reset value");
+    write_register(FORMAT, 32'h1);
+    check_register(FORMAT, 32'h1, '1, "FORMAT after writing 1");
+    check_read_write(FORMAT, 32'h1, "FORMAT");
+
+    // Alternate the format from frame to frame, with a refused FORMAT write in the first two frames
+    note("unsigned frame after a signed one, FORMAT written while BUSY");
+    switch_case("unsigned");
+    run_frame_format_refused();
+    note("signed frame after an unsigned one, FORMAT written while BUSY");
+    switch_case("small");
+    run_frame_format_refused();
+    note("unsigned frame after a signed one");
+    switch_case("unsigned");
+    run_frame();
+  endtask
+
+  task automatic test_format_core_reset();
+    logic [31:0] status;
+
+    // Abort an unsigned frame with the stream held in mid-packet
+    note("core reset during an unsigned frame");
+    switch_case("unsigned");
+    set_irq_enable(ABORTED);
+    u_sink.stop_mid_packet = 1'b1;
+    start_frame();
+    wait (u_sink.stall || u_sink.complete);
+    if (u_sink.complete)
+      fail("the unsigned frame ended before the core reset");
+    assert_core_reset();
+    note($sformatf("core_rst_n asserted with %0d bursts outstanding, packet of box %0d row %0d cut after %0d beats",
+                   u_memory.outstanding, u_sink.packet_box, u_sink.packet_row, u_sink.packet_beat));
+    poll_status(CORE_IN_RESET | ABORTED | BUSY, CORE_IN_RESET | ABORTED, 12, "abort of the unsigned frame", status);
+
+    // FORMAT keeps its value and takes writes in core reset
+    check_register(FORMAT, 32'h1, '1, "FORMAT in core reset");
+    write_register(FORMAT, 32'h0);
+    check_register(FORMAT, 32'h0, '1, "FORMAT written 0 in core reset");
+    write_register(FORMAT, 32'h1);
+    check_register(FORMAT, 32'h1, '1, "FORMAT written 1 in core reset");
+    wait_core_cycles(20);
+    release_core_reset();
+    poll_status(CORE_IN_RESET, 32'h0, 10, "CORE_IN_RESET clears", status);
+    write_register(STATUS, STICKY);
+    check_register(STATUS, 32'h0, '1, "STATUS after clearing ABORTED");
+
+    // The next START takes FORMAT into the core domain again
+    note("unsigned frame after the core reset");
+    set_irq_enable(DONE);
+    run_frame();
+  endtask
+
+  task automatic test_format_apb_reset();
+    logic [31:0] status;
+    int          beats;
+
+    // Hold the stream from the START and assert presetn before the first tile has arrived, so that almost
+    // every sample of the frame is normalized after FORMAT was cleared
+    note("presetn during an unsigned frame");
+    switch_case("unsigned");
+    u_sink.stall = 1'b1;
+    beats = u_memory.accepted_beats;
+    start_frame();
+    wait (u_memory.accepted_beats >= beats + 4);
+    assert_apb_reset();
+    note($sformatf("presetn asserted after %0d read beats of the unsigned frame, stream held",
+                   u_memory.accepted_beats - beats));
+    repeat (5) @(posedge pclk);
+    release_apb_reset();
+    irq_enable = '0;
+    check_register(FORMAT, 32'h0, '1, "FORMAT after presetn");
+    poll_status(FRAME_RUNNING, FRAME_RUNNING, 8, "FRAME_RUNNING while the unsigned frame runs", status);
+    if (status !== FRAME_RUNNING)
+      fail($sformatf("STATUS %08h while the unsigned frame runs, expected FRAME_RUNNING alone", status));
+
+    // BUSY reads 0, so FORMAT takes a write. Write 0, as a 1 would hide a copy taken in every cycle.
+    write_register(FORMAT, 32'h0);
+
+    // The frame keeps the format of its START
+    u_sink.stall = 1'b0;
+    wait (u_sink.complete);
+    note("unsigned frame ended after presetn");
+    poll_status(FRAME_RUNNING, 32'h0, 8, "FRAME_RUNNING after the unsigned frame ended", status);
+    if (status !== 32'h0)
+      fail($sformatf("STATUS %08h after the unsigned frame ended, expected 0", status));
+
+    // Program the frame registers again and run from the box store that presetn kept
+    note("unsigned frame after presetn");
+    program_frame_registers();
+    check_register(FORMAT, 32'h1, '1, "FORMAT written after presetn");
+    set_irq_enable(DONE);
+    run_frame();
+  endtask
+
   // Main sequence
   initial begin
     errors = 0;
@@ -1284,11 +1423,20 @@
       end
       "scattered":    test_frame();
       "backpressure": test_backpressure();
-      "core_reset":   test_core_reset();
+      "core_reset": begin
+        test_core_reset();
+        test_format_core_reset();
+      end
       "commit_reset": test_commit_reset();
-      "apb_reset":    test_apb_reset();
+      "apb_reset": begin
+        test_apb_reset();
+        test_format_apb_reset();
+      end
       "axi_error":    test_axi_error();
-      "registers":    test_registers();
+      "registers": begin
+        test_registers();
+        test_format_registers();
+      end
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/crf_tb_pkg.sv b/tb/crf_tb_pkg.sv
--- a/tb/crf_tb_pkg.sv
+++ b/tb/crf_tb_pkg.sv
@@ -18,6 +18,7 @@
   localparam logic [11:0] SCALE_R       = 12'h040;
   localparam logic [11:0] SCALE_G       = 12'h044;
   localparam logic [11:0] SCALE_B       = 12'h048;
+  localparam logic [11:0] FORMAT        = 12'h054;
   localparam logic [11:0] BOX_WORD0     = 12'h080;
   localparam logic [11:0] BOX_COMMIT    = 12'h0A0;
   localparam logic [11:0] ID            = 12'h0FC;
