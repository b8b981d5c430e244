--- a/design.json
+++ b/design.json
@@ -80,7 +80,8 @@
       "+test=mbist",
       "+test=mbist_fail +sram_fail=0200",
       "+test=mbist_fail +sram_fail=2040",
-      "+test=mbist_fail +sram_fail=FFFF"
+      "+test=mbist_fail +sram_fail=FFFF",
+      "+test=window"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -15,10 +15,12 @@
 and a TAP driver, one monitor per clock domain, and its own model of the
 register node. Pixels are compared with the case files in ``tests/cases``
 and with the bench's own imaging reference (``tfm_tb_pkg.sv``), which
-implements sections 6.2 to 6.5 of the Block Specification. Frames built from
-beats that no case holds, such as the commit sweeps, are checked against
-that reference alone. A frame that a case holds is checked against both, and
-a difference between the two is reported as a fault.
+implements sections 6.2 to 6.5 of the Block Specification at revision 1.1.
+A pair is inside the window from sample 8 to sample 254, and IDENT and
+IDCODE carry revision 2. Frames built from beats that no case holds, such as
+the commit sweeps, are checked against that reference alone. A frame that a
+case holds is checked against both, and a difference between the two is
+reported as a fault.
 
 ``sram_model.sv`` is the behavioural model of
 ``RM_IHPSG13_1P_512x64_c2_bm_bist``. It multiplexes every port, the clock
@@ -92,7 +94,10 @@
                                         random data while ``s_valid`` is low, and
                                         ``s_first`` on a later beat restarting a
                                         partial capture. Ten further random sets
-                                        on random captures.
+                                        on random captures, then four surface sets
+                                        whose grid spans the aperture at the wear
+                                        face. Every lane must have had pairs below
+                                        sample 8 and inside the window in them.
 ``+test=edges``                         One frame of each grid, leg, speed and
                                         saturation case, and a frame at the
                                         32.767 mm clamp with RATE 4000, where every
@@ -101,7 +106,8 @@
 ``+test=ring +seed=3``                  Every register written and read back, writes
                                         to IDENT and STATUS, unmapped addresses,
                                         hops 1 to 15, responses, and a burst of 200
-                                        flits one per cycle.
+                                        flits one per cycle. Prints
+                                        ``FIGURE ident``.
 ``+test=commit``                        COMMIT in each ``clk`` cycle from 6 before to
                                         26 after the last beat, so that K is
                                         registered on both sides of it, two commits
@@ -134,13 +140,18 @@
                                         MBIST_RUN reloaded in a run, MBIST in
                                         capture and in imaging, ``rst_n`` clearing
                                         and abandoning a run, and SCAN arming seen
-                                        at ``s_ready``.
+                                        at ``s_ready``. Prints ``FIGURE idcode``.
 ``+test=mbist_fail +sram_fail=0200``    Macro 9 faulty, ``trst_n`` during the
                                         run. MBIST_STATUS gives done, no pass, the
                                         mask and macro 9.
 ``+test=mbist_fail +sram_fail=2040``    Macros 6 and 13 faulty, lowest macro 6.
 ``+test=mbist_fail +sram_fail=FFFF``    Every macro faulty, so every comparator
                                         and mask bit must report, lowest macro 0.
+``+test=window``                        near_edge and far_edge, each committed and
+                                        imaged. Every lane must have had pairs at
+                                        D = 63, 64, 2039 and 2040. Prints
+                                        ``FIGURE dead_zone_pairs``, the pairs
+                                        below sample 8 in the checked pixels.
 ======================================  ============================================
 
 4 Checks in Every Run
@@ -176,21 +187,24 @@
 ``[[macro]]`` entry of ``signoff/tfm.toml``. For a run by hand, the file
 list is the RTL of ``design.json``, ``tb/tfm_tb_pkg.sv``,
 ``tb/sram_model.sv`` and ``tb/tfm_tb.sv``, with ``tfm_tb`` as the top and
-the kit's standard-cell Verilog as a library for the clock-gate cell. The
-run is started from the project root so that ``tests/cases`` is found, with
-one line of the table in section 3 as plusargs. The simulator is named in
+the kit's standard-cell Verilog as a library for the clock-gate cell. This
+is the bench of the ECO 1 copy, which reads its cases from
+``build/eco1/src/tests/cases``, so the run is started from the project root
+with one line of the table in section 3 as plusargs. The simulator is named in
 ``tools/README.rst``.
 
 6 Surviving Mutants
 ===================
 
 At the default draw the mutants check of sign-off catches 29 of the 30
-mutants over all modules and 19 of the 20 in control logic (run
-``signoff_mutants``). The two survivors change no output in any legal use,
-so no run can kill them. The check's proof leaves both open, because mutant
-19 shows at a macro pin, which the proof counts as an output, and mutant 110
-differs at no output within the time frames that the proof reaches. The
-survivors are given in the following table, numbered as in that draw.
+mutants over all modules and 19 of the 20 in control logic, on the patched
+RTL as on release 1.0. A mutant of the dead-zone compare enters the control
+draw, and the sequencer's survivor is numbered 111 here against 110 in
+release 1.0. The two survivors change no output in any legal use, so no run can kill
+them. The check's proof leaves both open, because mutant 19 shows at a macro
+pin, which the proof counts as an output, and mutant 111 differs at no
+output within the time frames that the proof reaches. The survivors are
+given in the following table, numbered as in the draw of the patched RTL.
 
 ======  =================  ==============================  ===========================================
 Mutant  Module             Mutation                        Reason that no port shows it
@@ -204,7 +218,7 @@
                                                            the cycles in which that register holds a
                                                            read, and a lane uses only a word that its
                                                            own read through ``A_REN`` has just loaded.
-110     ``tfm_sequencer``  ``issue_active`` held high      The slot that sends the last pixel issues
+111     ``tfm_sequencer``  ``issue_active`` held high      The slot that sends the last pixel issues
                            when the last pixel is issued   that pixel's 16 legs a second time. The
                            (its clear under                grid position does not advance, and K and
                            ``issue_last`` stuck at 1)      the adopted set cannot change before the
@@ -214,9 +228,10 @@
                                                            of the drain, in which no pair is sent.
 ======  =================  ==============================  ===========================================
 
-With each mutant written into a copy of the RTL, all eleven runs gave the
-same value on every output at every edge as the unmutated design, and mutant
-110 left the leg table unchanged in every ``clk`` cycle. The Block
+With each mutant written into a copy of release 1.0's RTL, its eleven runs
+gave the same value on every output at every edge as the unmutated design,
+and the sequencer's mutant left the leg table unchanged in every ``clk``
+cycle. The Block
 Specification sets ``A_BIST_EN`` and ``A_BIST_MEN`` in the guard cycles but
 gives no behaviour for ``A_BIST_REN``, so mutant 19 could be seen only at a
 macro pin that it leaves open. The kit's model and ``sram_model.sv`` both
--- a/tb/tfm_tb.sv
+++ b/tb/tfm_tb.sv
@@ -37,6 +37,9 @@
   // the clk edges from the Update-IR falling edge to a stopped port.
   localparam int  MBIST_START    = 12;
 
+  // Random sets imaged at the wear face in the random run
+  localparam int  SURFACE_SETS   = 4;
+
   localparam int  RESET_CORE     = 12;
   localparam int  RESET_RING     = 4;
   localparam int  RESET_TAP      = 2;
@@ -191,9 +194,13 @@
   int           case_count = 0;
   string        case_name  = "";
 
+  // Sign-off runs the bench of the ECO copy from the project root, so the
+  // copy's own cases are read from inside it
+  string cases_folder = "build/eco1/src/tests/cases/";
+
   task automatic load_case(string name);
     string folder;
-    folder = "tests/cases/";
+    folder = cases_folder;
     foreach (case_capture_raw[b]) case_capture_raw[b] = '1;
     foreach (case_words_raw[i])   case_words_raw[i]   = '1;
     foreach (case_pixels[n])      case_pixels[n]      = '1;
@@ -235,9 +242,9 @@
     int    scale;
     bit    found;
     found  = 0;
-    handle = $fopen("tests/cases/cases.txt", "r");
+    handle = $fopen({cases_folder, "cases.txt"}, "r");
     if (handle == 0) begin
-      fail("tests/cases/cases.txt cannot be read");
+      fail({cases_folder, "cases.txt cannot be read"});
       return;
     end
     while (!$feof(handle)) begin
@@ -336,6 +343,8 @@
   bit        frame_match_b   = 0;
   bit        frame_file      = 0;
   bit        frame_reported  = 0;
+  string     frame_label     = "";
+  string     next_label      = "";
   logic [23:0] frame_file_pixels [65536];
   longint    frame_first_edge = 0;
   longint    frame_last_edge = 0;
@@ -365,6 +374,7 @@
     frame_reported   = 0;
     frame_choice     = -1;
     frame_file       = 0;
+    frame_label      = frame_from_case ? {"case ", case_name} : next_label;
     frames_started   = frames_started + 1;
     if (core_alt_valid && pixel_count(core_config_alt) != frame_total)
       fail("bench: the two candidate sets differ in pixel count");
@@ -398,6 +408,10 @@
     else                                frame_choice = -1;
   endfunction
 
+  function automatic string label_text();
+    return (frame_label == "") ? "" : {" (", frame_label, ")"};
+  endfunction
+
   function automatic void pixel_seen(longint k);
     int          n;
     logic [23:0] value_a;
@@ -436,12 +450,12 @@
     if (!frame_match_a && !frame_match_b && !frame_reported) begin
       frame_reported = 1;
       if (frame_has_b)
-        fail($sformatf("frame %0d pixel %0d: p_data %06h, expected %06h (%s) or %06h (%s)",
-                       frames_started, n, at_p_data, expected, config_text(frame_config_a),
+        fail($sformatf("frame %0d%s pixel %0d: p_data %06h, expected %06h (%s) or %06h (%s)",
+                       frames_started, label_text(), n, at_p_data, expected, config_text(frame_config_a),
                        value_b, config_text(frame_config_b)));
       else
-        fail($sformatf("frame %0d pixel %0d at edge %0d: p_data %06h, expected %06h",
-                       frames_started, n, k, at_p_data, expected));
+        fail($sformatf("frame %0d%s pixel %0d at edge %0d: p_data %06h, expected %06h",
+                       frames_started, label_text(), n, k, at_p_data, expected));
     end
 
     // Spacing
@@ -1137,7 +1151,7 @@
   localparam logic [3:0] IR_MBIST_RUN    = 4'b0100;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
   localparam logic [3:0] IR_BYPASS       = 4'b1111;
-  localparam logic [31:0] IDCODE         = 32'h10F31001;
+  localparam logic [31:0] IDCODE         = 32'h20F31001;
 
   function automatic tap_state_t tap_next(tap_state_t state, logic select);
     case (state)
@@ -1527,8 +1541,29 @@
       core_config = values;
       run_frame(random_below(60));
     end
+
+    // Grids at the wear face across the whole aperture
+    reference.clear_tally();
+    reference.tally = 1;
+    for (int i = 0; i < SURFACE_SETS; i++) begin
+      values = surface_config();
+      note($sformatf("surface set %0d: %s, K %0d", i, config_text(values), samples_per_length(values)));
+      foreach (source[b]) source[b] = random_beat();
+      commit_and_adopt(values);
+      core_config = values;
+      next_label  = $sformatf("surface set %0d", i);
+      run_frame(random_below(60));
+    end
+    reference.tally = 0;
+    next_label      = "";
+    for (int l = 0; l < LANES; l++) begin
+      note($sformatf("surface sets, lane %0d: %0d pairs below sample %0d, %0d inside the window",
+                     l, reference.lane_dead[l], WINDOW_FIRST, reference.lane_inside[l]));
+      if (reference.lane_dead[l] == 0 || reference.lane_inside[l] == 0)
+        fail($sformatf("bench: lane %0d has no pair on one side of sample %0d in the surface sets", l, WINDOW_FIRST));
+    end
     stream_junk = 0;
-    expect_status(0, 0, generation, 13);
+    expect_status(0, 0, generation, 13 + SURFACE_SETS);
   endtask
 
   // A probe and grid on which most pairs fall inside the window
@@ -1551,6 +1586,40 @@
     return values;
   endfunction
 
+  // A probe and grid at the wear face. RATE is capped so that a leg of 30
+  // reaches at least a sixth of the pitch. Columns are at most that reach
+  // apart and span the aperture, and the first row lies within half of it
+  // from the surface, so the own pair of every element falls in the dead
+  // zone at some pixel.
+  function automatic config_set surface_config();
+    config_set values;
+    int        pitch;
+    int        limit;
+    int        scale;
+    int        near;
+    int        step;
+    int        columns;
+    values             = default_config();
+    pitch              = 300 + random_below(901);
+    values[CFG_PITCH]  = 16'(pitch);
+    values[CFG_SPEED]  = 16'(1480 + random_below(4921));
+    limit              = (6 * 30 * 131072 / pitch) * int'(values[CFG_SPEED]) / 4096;
+    if (limit > 25600) limit = 25600;
+    values[CFG_RATE]   = 16'(5120 + random_below(limit - 5120 + 1));
+    scale              = samples_per_length(values);
+    near               = 30 * 131072 / scale;
+    step               = near / 2 + random_below(near / 2 + 1);
+    columns            = 16 * pitch / step + 2;
+    if (columns > 256) columns = 256;
+    values[CFG_DX]     = 16'(step);
+    values[CFG_NX]     = 16'(columns - 1);
+    values[CFG_NZ]     = 16'((columns <= 128) ? random_below(2) : 0);
+    values[CFG_X0]     = 16'(-(columns - 1) * step / 2 + random_below(step + 1) - step / 2);
+    values[CFG_Z0]     = 16'(random_below(near + 1) - near / 2);
+    values[CFG_DZ]     = 16'(10 + random_below(near / 2 + 1));
+    return values;
+  endfunction
+
   // ============================================================================
   // Run 3, limits of the grid, legs and arithmetic
   // ============================================================================
@@ -1605,6 +1674,8 @@
 
     // Identity, status, commit and defaults
     ring_read(ADDR_IDENT, value);
+    if (value !== IDENT_VALUE) fail($sformatf("IDENT %04h, expected %04h", value, IDENT_VALUE));
+    $display("FIGURE ident %0d", value);
     expect_status(0, 0, 1, 0);
     ring_read(ADDR_COMMIT, value);
     read_config_back();
@@ -1619,6 +1690,7 @@
     read_config_back();
     ring_write(ADDR_IDENT, 16'h1234);
     ring_read(ADDR_IDENT, value);
+    if (value !== IDENT_VALUE) fail($sformatf("IDENT %04h after a write, expected %04h", value, IDENT_VALUE));
     ring_write(ADDR_STATUS, 16'hFFFF);
     expect_status(0, 0, 1, 0);
 
@@ -2233,7 +2305,8 @@
     end
     tap_instruction(IR_IDCODE);
     tap_data(32, 64'h0, out);
-    if (out[31:0] !== IDCODE) fail($sformatf("IDCODE %08h", out[31:0]));
+    if (out[31:0] !== IDCODE) fail($sformatf("IDCODE %08h, expected %08h", out[31:0], IDCODE));
+    $display("FIGURE idcode %0d", out[31:0]);
 
     // Pause states, with the shift resumed from Exit2 or ended there. A lost
     // IR bit would turn IDCODE into MBIST_RUN or BYPASS.
@@ -2381,6 +2454,39 @@
   endtask
 
   // ============================================================================
+  // Run 10, window edges
+  // ============================================================================
+
+  task automatic test_window();
+    string names [2];
+    names = '{"near_edge", "far_edge"};
+
+    power_up();
+    wait_adopted(1);
+    reference.clear_tally();
+    reference.tally = 1;
+    foreach (names[i]) begin
+      load_case(names[i]);
+      check_case_list(names[i]);
+      commit_and_adopt(case_config);
+      run_case_frame();
+    end
+    reference.tally = 0;
+    expect_status(0, 0, generation, 2);
+
+    // Both sides of each edge in every lane
+    for (int l = 0; l < LANES; l++) begin
+      note($sformatf("lane %0d: %0d, %0d, %0d and %0d pairs at D %0d, %0d, %0d and %0d", l,
+                     reference.lane_edge[l][0], reference.lane_edge[l][1], reference.lane_edge[l][2],
+                     reference.lane_edge[l][3], EDGE_DELAY[0], EDGE_DELAY[1], EDGE_DELAY[2], EDGE_DELAY[3]));
+      for (int e = 0; e < 4; e++)
+        if (reference.lane_edge[l][e] == 0)
+          fail($sformatf("bench: lane %0d has no pair at D %0d", l, EDGE_DELAY[e]));
+    end
+    $display("FIGURE dead_zone_pairs %0d", reference.dead_pairs);
+  endtask
+
+  // ============================================================================
   // Run selection
   // ============================================================================
 
@@ -2408,6 +2514,7 @@
       "powerup":    limit_us = 600.0;
       "mbist":      limit_us = 1200.0;
       "mbist_fail": limit_us = 200.0;
+      "window":     limit_us = 400.0;
       default:      limit_us = 10.0;
     endcase
 
@@ -2429,6 +2536,7 @@
       "powerup":    test_powerup();
       "mbist":      test_mbist();
       "mbist_fail": test_mbist_fail();
+      "window":     test_window();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/tfm_tb_pkg.sv
+++ b/tb/tfm_tb_pkg.sv
@@ -26,7 +26,13 @@
   localparam logic [9:0] ADDR_COMMIT = 10'h002;
   localparam logic [9:0] ADDR_CONFIG = 10'h010;
 
-  localparam logic [15:0] IDENT_VALUE = 16'h7F31;
+  localparam logic [15:0] IDENT_VALUE = 16'h7F32;
+
+  // Sample indices inside the window, and the pair delays either side of
+  // its two edges
+  localparam int WINDOW_FIRST  = 8;
+  localparam int WINDOW_LAST   = 254;
+  localparam int EDGE_DELAY [4] = '{63, 64, 2039, 2040};
 
   function automatic config_set default_config();
     config_set values;
@@ -114,8 +120,40 @@
 
     logic [127:0] store [4096];
 
+    // Pairs of the pixels computed while tally is set. Lane L of eight
+    // handles receive elements 2 L and 2 L + 1.
+    bit tally;
+    int dead_pairs;
+    int lane_dead   [8];
+    int lane_inside [8];
+    int lane_edge   [8][4];
+
     function new();
       foreach (store[b]) store[b] = '0;
+      tally = 0;
+      clear_tally();
+    endfunction
+
+    function automatic void clear_tally();
+      dead_pairs = 0;
+      for (int l = 0; l < 8; l++) begin
+        lane_dead[l]   = 0;
+        lane_inside[l] = 0;
+        for (int e = 0; e < 4; e++) lane_edge[l][e] = 0;
+      end
+    endfunction
+
+    function automatic void count_pair(int receive, int delay);
+      int lane;
+      lane = receive / 2;
+      if (delay / 8 < WINDOW_FIRST) begin
+        dead_pairs      = dead_pairs + 1;
+        lane_dead[lane] = lane_dead[lane] + 1;
+      end else if (delay / 8 <= WINDOW_LAST) begin
+        lane_inside[lane] = lane_inside[lane] + 1;
+      end
+      for (int e = 0; e < 4; e++)
+        if (delay == EDGE_DELAY[e]) lane_edge[lane][e] = lane_edge[lane][e] + 1;
     endfunction
 
     function automatic int sample(int transmit, int receive, int index);
@@ -158,7 +196,8 @@
           delay    = legs[t] + legs[r];
           index    = delay / 8;
           fraction = delay % 8;
-          if (index <= 254) begin
+          if (tally) count_pair(r, delay);
+          if (index >= WINDOW_FIRST && index <= WINDOW_LAST) begin
             low   = sample(t, r, index);
             high  = sample(t, r, index + 1);
             value = 8 * low + fraction * (high - low);
