diff --git a/designs/dsb_bank.json b/designs/dsb_bank.json
index fd2acf5..2e84994 100644
--- a/designs/dsb_bank.json
+++ b/designs/dsb_bank.json
@@ -63,7 +63,8 @@
       "+test=backpressure",
       "+test=resets",
       "+test=mbist",
-      "+test=jtag"
+      "+test=jtag",
+      "+test=soft_clamp"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/designs/dsb_top.json b/designs/dsb_top.json
index 8117462..ece4135 100644
--- a/designs/dsb_top.json
+++ b/designs/dsb_top.json
@@ -74,7 +74,8 @@
       "+test=backpressure",
       "+test=resets",
       "+test=mbist",
-      "+test=jtag"
+      "+test=jtag",
+      "+test=soft_clamp"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/dsb_model.py b/model/dsb_model.py
index 5dc7b15..22076df 100644
--- a/model/dsb_model.py
+++ b/model/dsb_model.py
@@ -7,6 +7,7 @@ TAPS         = 32
 HISTORY      = 256
 TRAIN_JOBS   = 32
 COUNTER_MAX  = 65535
+SOFT_LIMIT   = 127
 
 MODE_OFF      = 0
 MODE_TRAINING = 1
@@ -28,6 +29,11 @@ def saturate(value, bits):
     return max(low, min(high, value))
 
 
+# The soft symbol clamps to +-127, as the decoder maps it symmetrically
+def saturate_soft(value):
+    return max(-SOFT_LIMIT, min(SOFT_LIMIT, value))
+
+
 def decision(value):
     return -64 if value < 0 else 64
 
@@ -89,6 +95,7 @@ class User:
         self.taps = [(0, 0)] * TAPS
         self.fresh = True
         self.error = (0, 0)
+        self.scaled = (0, 0)
         self.zero_error = True
         self.last_end = None
         self.train_count = 0
@@ -222,8 +229,10 @@ class Model:
             acc_i += w_i * x_i - w_q * x_q
             acc_q += w_i * x_q + w_q * x_i
 
-        soft_i = saturate(acc_i >> 14, 8)
-        soft_q = saturate(acc_q >> 14, 8)
+        scaled_i = acc_i >> 14
+        scaled_q = acc_q >> 14
+        soft_i = saturate_soft(scaled_i)
+        soft_q = saturate_soft(scaled_q)
         use_pilot = user.mode == MODE_TRAINING and user.train_count < TRAIN_JOBS
         if use_pilot:
             ref_i, ref_q = pilot_point(user.pilot)
@@ -235,6 +244,7 @@ class Model:
 
         user.taps = taps
         user.error = (ref_i - soft_i, ref_q - soft_q)
+        user.scaled = (scaled_i, scaled_q)
         user.last_end = end
         user.fresh = False
         user.zero_error = False
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 13551d5..69e7bbe 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,7 +12,7 @@ import sys
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from dsb_model import (Model, MODE_OFF, MODE_TRAINING, MODE_TRACKING,  # noqa: E402
-                       config_word, pilot_point, pilot_start, pilot_step,
+                       SOFT_LIMIT, config_word, pilot_point, pilot_start, pilot_step,
                        symbol_fields)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
@@ -68,6 +68,7 @@ class Case:
         self.stimulus = []
         self.expected = []
         self.windows = []
+        self.jobs = []
         self.epoch = 0
         self.cycle = 0
 
@@ -81,8 +82,11 @@ class Case:
         self.emit("chip", word)
         self.cycle += 1
         for symbol in self.model.chip(word):
+            fields = symbol_fields(symbol)
+            state = self.model.users[fields["user"]]
             self.expected.append((self.epoch, symbol))
-            self.windows.append((self.cycle, symbol_fields(symbol)["user"]))
+            self.windows.append((self.cycle, fields["user"]))
+            self.jobs.append((fields, state.mode, state.scaled, state.error))
 
     def config(self, user, mode=None, step=None, offset=None):
         self.config_raw(config_word(user, mode, step, offset))
@@ -653,7 +657,7 @@ def case_early_start():
         fields = symbol_fields(word)
         user = fields["user"]
         for name in ("i", "q"):
-            if fields[name] in (-128, 127):
+            if fields[name] in (-SOFT_LIMIT, SOFT_LIMIT):
                 rails.setdefault((user >> 6, (user >> 4) & 3), set()).add((name, fields[name]))
     for lane in range(2):
         for bank in range(4):
@@ -871,9 +875,131 @@ def case_single_lane():
     return case
 
 
+# ----------------------------------------------------------------------------
+# Soft-symbol clamp: accumulators below -128 * 2^14 in training and tracking
+# ----------------------------------------------------------------------------
+
+# The window turns over on the job after pilot point CLAMP_POINT, which the
+# taps have just learned, so each training user's soft symbol lands on the
+# rail opposite that point and its error is taken against the next one. The
+# pairs of points below give errors of 191 and 63 on both components, then
+# a clamp on one component while the other sits at +127.
+CLAMP_POINT = 2
+CLAMP_PATTERNS = [
+    ((64, 64), (64, 64)),
+    ((64, 64), (-64, -64)),
+    ((64, -64), (64, 64)),
+    ((-64, 64), (-64, -64)),
+]
+
+# Samples a and b of two windows a, -b give a scaled value of -a * b / 8
+# (rounded down): -127, -128, -128 and -129
+CLAMP_EDGES = [(8, 127), (9, 113), (32, 32), (25, 41)]
+
+
+def pilot_points(user, count):
+    state = pilot_start(user)
+    points = []
+    for _ in range(count):
+        points.append(pilot_point(state))
+        state = pilot_step(pilot_step(state))
+    return points
+
+
+def clamp_users():
+    """A tracking user and one training user per pattern, in every lane and bank."""
+    tracking = []
+    training = []
+    for lane in range(2):
+        for bank in range(4):
+            free = [user_of(lane, bank, slot) for slot in range(16)]
+            for pattern in CLAMP_PATTERNS:
+                found = [user for user in free
+                         if tuple(pilot_points(user, CLAMP_POINT + 2)[CLAMP_POINT:]) == pattern]
+                assert found, "lane %d bank %d has no user for %s" % (lane, bank, pattern)
+                training.append(found[0])
+                free.remove(found[0])
+            tracking.append(free[0])
+    return tracking, training
+
+
+def flat_chip(sample_i, sample_q=0):
+    sample = (sample_i & 0xFF) | (sample_q & 0xFF) << 8
+    return sample | sample << 16
+
+
+def flat_window(case, word):
+    case.chips(16, lambda index: word)
+
+
+def case_soft_clamp():
+    case = Case("soft_clamp", seed=144)
+    tracking, training = clamp_users()
+
+    # full-scale turn-over after two empty windows, then the errors at work
+    for user in tracking:
+        case.config(user, mode=MODE_TRACKING, step=0, offset=0)
+    for user in training:
+        case.config(user, mode=MODE_TRAINING, step=0, offset=0)
+    for word in [0] * CLAMP_POINT + [flat_chip(127), flat_chip(-127), flat_chip(127),
+                                     flat_chip(-127), flat_chip(90, -90), 0]:
+        flat_window(case, word)
+    case.drain()
+
+    # scaled values around the bound, each from fresh taps
+    for sample_a, sample_b in CLAMP_EDGES:
+        case.idle(64)
+        case.reset()
+        for user in tracking:
+            case.config(user, mode=MODE_TRACKING, step=0, offset=0)
+        for word in (flat_chip(sample_a), flat_chip(-sample_b), flat_chip(127)):
+            flat_window(case, word)
+        case.drain()
+    case.counters()
+    case.finish()
+
+    for line in clamp_extremes(case):
+        print("  " + line)
+    return case
+
+
+def clamp_extremes(case):
+    """Lowest scaled values, clamped soft symbols and their errors by phase."""
+    phases = {}
+    for fields, mode, scaled, error in case.jobs:
+        phase = "training" if fields["pilot"] else "tracking" if mode == MODE_TRACKING else "decided"
+        for index, name in enumerate("IQ"):
+            soft = fields[name.lower()]
+            assert soft >= -SOFT_LIMIT, "soft symbol %d left the model" % soft
+            entry = phases.setdefault((phase, name), {"scaled": set(), "errors": set(),
+                                                      "clamped": [], "lanes": set()})
+            entry["scaled"].add(scaled[index])
+            entry["errors"].add(error[index])
+            if soft == -SOFT_LIMIT:
+                entry["clamped"].append(error[index])
+                entry["lanes"].add(fields["user"] >> 4)
+
+    lines = []
+    for phase, wanted in (("training", {63, 191}), ("tracking", {63})):
+        for name in "IQ":
+            entry = phases[(phase, name)]
+            clamped = sorted(set(entry["clamped"]))
+            edges = sorted(value for value in entry["scaled"] if -129 <= value <= -127)
+            lines.append("%-8s %s: scaled from %d, soft -127 in %d jobs on %d lanes with errors %s, "
+                         "errors %d to %d, scaled edges %s"
+                         % (phase, name, min(entry["scaled"]), len(entry["clamped"]), len(entry["lanes"]),
+                            " ".join(map(str, clamped)), min(entry["errors"]), max(entry["errors"]),
+                            " ".join(map(str, edges)) or "none"))
+            assert min(entry["scaled"]) < -128, "%s %s stays above -128 * 2^14" % (phase, name)
+            assert wanted <= set(clamped), "%s %s misses errors %s" % (phase, name, wanted)
+            assert len(entry["lanes"]) == 8, "%s %s misses a lane" % (phase, name)
+            assert phase != "tracking" or edges == [-129, -128, -127], "%s %s misses an edge" % (phase, name)
+    return lines
+
+
 CASE_BUILDERS = [case_workload, case_training, case_latency, case_late_chip,
                  case_offset_steps, case_early_start, case_config_timing, case_backpressure,
-                 case_resets, case_mbist, case_jtag, case_single_lane]
+                 case_resets, case_mbist, case_jtag, case_single_lane, case_soft_clamp]
 
 
 def main():
diff --git a/model/test_model.py b/model/test_model.py
index 8a58d7f..1e1e54a 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -10,7 +10,7 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from dsb_model import (Model, MODE_OFF, MODE_TRAINING, MODE_TRACKING,  # noqa: E402
                        config_word, decision, pilot_point, pilot_start, pilot_step,
-                       saturate, signed, symbol_fields, symbol_word)
+                       saturate, saturate_soft, signed, symbol_fields, symbol_word)
 
 
 def chip_word(i0, q0, i1, q1):
@@ -25,6 +25,14 @@ class Arithmetic(unittest.TestCase):
         self.assertEqual(saturate(-129, 8), -128)
         self.assertEqual(saturate(-128, 8), -128)
 
+    def test_soft_clamp(self):
+        self.assertEqual(saturate_soft(128), 127)
+        self.assertEqual(saturate_soft(127), 127)
+        self.assertEqual(saturate_soft(-127), -127)
+        self.assertEqual(saturate_soft(-128), -127)
+        self.assertEqual(saturate_soft(-129), -127)
+        self.assertEqual(saturate_soft(-2016), -127)
+
     def test_floor_shift(self):
         self.assertEqual(-1 >> 4, -1)
         self.assertEqual(-16 >> 4, -1)
@@ -258,6 +266,20 @@ class Jobs(unittest.TestCase):
         model, symbols = self.run_user(1, MODE_TRACKING, 0, [chip_word(100, 0, 100, 0)] * 48)
         self.assertEqual(symbols[1]["i"], 127)
 
+    def test_negative_soft_clamp(self):
+        # e = (64, 64), then the window turns over: acc = -20,480,000 on I and Q
+        chips = [chip_word(100, 0, 100, 0)] * 16 + [chip_word(-100, 0, -100, 0)] * 16
+        model, symbols = self.run_user(1, MODE_TRACKING, 0, chips)
+        self.assertEqual((symbols[1]["i"], symbols[1]["q"]), (-127, -127))
+        self.assertEqual(model.users[1].error, (63, 63))
+
+    def test_clamped_error_against_pilot(self):
+        # user 8 takes the pilot point (64, 64) on its first two jobs
+        chips = [chip_word(100, 0, 100, 0)] * 16 + [chip_word(-100, 0, -100, 0)] * 16
+        model, symbols = self.run_user(8, MODE_TRAINING, 0, chips)
+        self.assertEqual((symbols[1]["i"], symbols[1]["q"], symbols[1]["pilot"]), (-127, -127, 1))
+        self.assertEqual(model.users[8].error, (191, 191))
+
     def test_negative_shift_rounds_down(self):
         # e = (64, 64), x' = (-1, 0), mu = 15: g = -64 >>> 15 = -1
         model, _ = self.run_user(1, MODE_TRACKING, 15, [chip_word(-1, 0, -1, 0)] * 32)
diff --git a/rtl/dsb_symbol_decision.sv b/rtl/dsb_symbol_decision.sv
index 9bf96e8..ea4f749 100644
--- a/rtl/dsb_symbol_decision.sv
+++ b/rtl/dsb_symbol_decision.sv
@@ -19,7 +19,9 @@ module dsb_symbol_decision
   localparam int SCALED_BITS = ACC_BITS - SOFT_SHIFT;
 
   localparam logic signed [SCALED_BITS-1:0] SOFT_MAX = SCALED_BITS'((1 << (SAMPLE_BITS - 1)) - 1);
-  localparam logic signed [SCALED_BITS-1:0] SOFT_MIN = -SCALED_BITS'(1 << (SAMPLE_BITS - 1));
+  // The lower bound is -127, not -128, because the decoder maps soft symbols
+  // symmetrically. The error then stays within -191 to +191.
+  localparam logic signed [SCALED_BITS-1:0] SOFT_MIN = -SOFT_MAX;
   localparam logic signed [ERROR_BITS-1:0]  LEVEL    = ERROR_BITS'(QPSK_LEVEL);
 
   function automatic logic signed [SAMPLE_BITS-1:0] saturate_soft(
diff --git a/tb/dsb_tb.sv b/tb/dsb_tb.sv
index 3f4230d..00cae9f 100644
--- a/tb/dsb_tb.sv
+++ b/tb/dsb_tb.sv
@@ -345,10 +345,48 @@ module dsb_tb;
         if (paced[m_axis_tdata[22:16]])
           record_pace(m_axis_tdata);
         check_symbol(m_axis_tdata);
+        record_soft(m_axis_tdata);
       end
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Soft-symbol range
+  // --------------------------------------------------------------------------
+  // The decoder maps soft symbols symmetrically, so -128 is checked on every
+  // valid output word, whether or not it is taken.
+  localparam logic [7:0] SOFT_FORBIDDEN = 8'h80;
+
+  int soft_low_i  = 0;
+  int soft_low_q  = 0;
+  int soft_high_i = 0;
+  int soft_high_q = 0;
+
+  function automatic void check_soft(string where, logic [7:0] soft_i, logic [7:0] soft_q);
+    if (soft_i === SOFT_FORBIDDEN)
+      note_error($sformatf("soft symbol I of -128 on %s", where));
+    if (soft_q === SOFT_FORBIDDEN)
+      note_error($sformatf("soft symbol Q of -128 on %s", where));
+  endfunction
+
+  function automatic void record_soft(logic [31:0] word);
+    int soft_i;
+    int soft_q;
+    soft_i = int'($signed(word[7:0]));
+    soft_q = int'($signed(word[15:8]));
+    soft_low_i  = soft_i < soft_low_i ? soft_i : soft_low_i;
+    soft_low_q  = soft_q < soft_low_q ? soft_q : soft_low_q;
+    soft_high_i = soft_i > soft_high_i ? soft_i : soft_high_i;
+    soft_high_q = soft_q > soft_high_q ? soft_q : soft_high_q;
+  endfunction
+
+  always @(posedge clk) begin
+    if (rst_n && !test_mode && !unreset) begin
+      if (m_axis_tvalid)
+        check_soft("m_axis", m_axis_tdata[7:0], m_axis_tdata[15:8]);
+    end
+  end
+
   // idle latency from the accepted last chip word to the taken symbol word
   function automatic void record_latency(logic [31:0] word);
     int latency;
@@ -834,8 +872,12 @@ module dsb_tb;
 
   task automatic load_case();
     string folder;
+    string case_root;
     int count;
-    folder = {"tests/cases/", test_name, "/"};
+    // A patched copy of the project reads its own cases
+    if (!$value$plusargs("cases=%s", case_root))
+      case_root = "tests/cases/";
+    folder = {case_root, test_name, "/"};
     if (!file_exists({folder, "stimulus.hex"}) || !file_exists({folder, "expected.hex"})) begin
       note_error($sformatf("case %s has no stimulus or expected file", test_name));
       finish_run();
@@ -954,6 +996,7 @@ module dsb_tb;
     run_stimulus();
     drain(EXPECTED_DEPTH);
     wait (!jtag_busy);
+    $display("soft symbols: I %0d to %0d, Q %0d to %0d", soft_low_i, soft_high_i, soft_low_q, soft_high_q);
     if (worst_latency >= 0)
       $display("FIGURE idle_latency_cycles %0d", worst_latency);
     $display("run %s: %0d symbols matched, %0d skipped, %0d cycles", test_name, matched_total,
diff --git a/tests/cases/early_start/expected.hex b/tests/cases/early_start/expected.hex
index 7135138..8ddfffe 100644
--- a/tests/cases/early_start/expected.hex
+++ b/tests/cases/early_start/expected.hex
@@ -119,174 +119,174 @@
 001f707c7f
 001f713e7f
 001f727c7f
-002303809c
-0023048080
-002305809c
-002313809c
-0023148080
-002315809c
-002323809c
-0023248080
-002325809c
-002333809c
-0023348080
-002335809c
-002343809c
-0023448080
-002345809c
-002353809c
-0023548080
-002355809c
-002363809c
-0023648080
-002365809c
-002373809c
-0023748080
-002375809c
-002706808f
-00270780c7
-002708808f
-002716808f
-00271780c7
-002718808f
-002726808f
-00272780c7
-002728808f
-002736808f
-00273780c7
-002738808f
-002746808f
-00274780c7
-002748808f
-002756808f
-00275780c7
-002758808f
-002766808f
-00276780c7
-002768808f
-002776808f
-00277780c7
-002778808f
-002b097f80
-002b0a7f80
-002b0b7f80
-002b197f80
-002b1a7f80
-002b1b7f80
-002b297f80
-002b2a7f80
-002b2b7f80
-002b397f80
-002b3a7f80
-002b3b7f80
-002b497f80
-002b4a7f80
-002b4b7f80
-002b597f80
-002b5a7f80
-002b5b7f80
-002b697f80
-002b6a7f80
-002b6b7f80
-002b797f80
-002b7a7f80
-002b7b7f80
-002f00807f
-002f01809a
-002f02807f
-002f10807f
-002f11809a
-002f12807f
-002f20807f
-002f21809a
-002f22807f
-002f30807f
-002f31809a
-002f32807f
-002f40807f
-002f41809a
-002f42807f
-002f50807f
-002f51809a
-002f52807f
-002f60807f
-002f61809a
-002f62807f
-002f70807f
-002f71809a
-002f72807f
-0033037f80
-0033047f80
-0033057f80
-0033137f80
-0033147f80
-0033157f80
-0033237f80
-0033247f80
-0033257f80
-0033337f80
-0033347f80
-0033357f80
-0033437f80
-0033447f80
-0033457f80
-0033537f80
-0033547f80
-0033557f80
-0033637f80
-0033647f80
-0033657f80
-0033737f80
-0033747f80
-0033757f80
-0037067f80
-0037077f80
-0037087f80
-0037167f80
-0037177f80
-0037187f80
-0037267f80
-0037277f80
-0037287f80
-0037367f80
-0037377f80
-0037387f80
-0037467f80
-0037477f80
-0037487f80
-0037567f80
-0037577f80
-0037587f80
-0037667f80
-0037677f80
-0037687f80
-0037767f80
-0037777f80
-0037787f80
-003b099980
-003b0a8080
-003b0b9980
-003b199980
-003b1a8080
-003b1b9980
-003b299980
-003b2a8080
-003b2b9980
-003b399980
-003b3a8080
-003b3b9980
-003b499980
-003b4a8080
-003b4b9980
-003b599980
-003b5a8080
-003b5b9980
-003b699980
-003b6a8080
-003b6b9980
-003b799980
-003b7a8080
-003b7b9980
+002303819c
+0023048181
+002305819c
+002313819c
+0023148181
+002315819c
+002323819c
+0023248181
+002325819c
+002333819c
+0023348181
+002335819c
+002343819c
+0023448181
+002345819c
+002353819c
+0023548181
+002355819c
+002363819c
+0023648181
+002365819c
+002373819c
+0023748181
+002375819c
+002706818f
+00270781c7
+002708818f
+002716818f
+00271781c7
+002718818f
+002726818f
+00272781c7
+002728818f
+002736818f
+00273781c7
+002738818f
+002746818f
+00274781c7
+002748818f
+002756818f
+00275781c7
+002758818f
+002766818f
+00276781c7
+002768818f
+002776818f
+00277781c7
+002778818f
+002b097f81
+002b0a7f81
+002b0b7f81
+002b197f81
+002b1a7f81
+002b1b7f81
+002b297f81
+002b2a7f81
+002b2b7f81
+002b397f81
+002b3a7f81
+002b3b7f81
+002b497f81
+002b4a7f81
+002b4b7f81
+002b597f81
+002b5a7f81
+002b5b7f81
+002b697f81
+002b6a7f81
+002b6b7f81
+002b797f81
+002b7a7f81
+002b7b7f81
+002f00817f
+002f01819a
+002f02817f
+002f10817f
+002f11819a
+002f12817f
+002f20817f
+002f21819a
+002f22817f
+002f30817f
+002f31819a
+002f32817f
+002f40817f
+002f41819a
+002f42817f
+002f50817f
+002f51819a
+002f52817f
+002f60817f
+002f61819a
+002f62817f
+002f70817f
+002f71819a
+002f72817f
+0033037f81
+0033047f81
+0033057f81
+0033137f81
+0033147f81
+0033157f81
+0033237f81
+0033247f81
+0033257f81
+0033337f81
+0033347f81
+0033357f81
+0033437f81
+0033447f81
+0033457f81
+0033537f81
+0033547f81
+0033557f81
+0033637f81
+0033647f81
+0033657f81
+0033737f81
+0033747f81
+0033757f81
+0037067f81
+0037077f81
+0037087f81
+0037167f81
+0037177f81
+0037187f81
+0037267f81
+0037277f81
+0037287f81
+0037367f81
+0037377f81
+0037387f81
+0037467f81
+0037477f81
+0037487f81
+0037567f81
+0037577f81
+0037587f81
+0037667f81
+0037677f81
+0037687f81
+0037767f81
+0037777f81
+0037787f81
+003b099881
+003b0a8181
+003b0b9881
+003b199881
+003b1a8181
+003b1b9881
+003b299881
+003b2a8181
+003b2b9881
+003b399881
+003b3a8181
+003b3b9881
+003b499881
+003b4a8181
+003b4b9881
+003b599881
+003b5a8181
+003b5b9881
+003b699881
+003b6a8181
+003b6b9881
+003b799881
+003b7a8181
+003b7b9881
 003f007f7f
 003f017f7f
 003f027f7f
@@ -311,30 +311,30 @@
 003f707f7f
 003f717f7f
 003f727f7f
-004303803e
-004304ab80
-004305803e
-004313803e
-004314ab80
-004315803e
-004323803e
-004324ab80
-004325803e
-004333803e
-004334ab80
-004335803e
-004343803e
-004344ab80
-004345803e
-004353803e
-004354ab80
-004355803e
-004363803e
-004364ab80
-004365803e
-004373803e
-004374ab80
-004375803e
+0043038140
+004304a381
+0043058140
+0043138140
+004314a381
+0043158140
+0043238140
+004324a381
+0043258140
+0043338140
+004334a381
+0043358140
+0043438140
+004344a381
+0043458140
+0043538140
+004354a381
+0043558140
+0043638140
+004364a381
+0043658140
+0043738140
+004374a381
+0043758140
 0047067f7f
 0047077f7f
 0047087f7f
@@ -383,126 +383,126 @@
 004b797f7f
 004b7a7f7f
 004b7b7f7f
-004f008080
-004f017f20
-004f028080
-004f108080
-004f117f20
-004f128080
-004f208080
-004f217f20
-004f228080
-004f308080
-004f317f20
-004f328080
-004f408080
-004f417f20
-004f428080
-004f508080
-004f517f20
-004f528080
-004f608080
-004f617f20
-004f628080
-004f708080
-004f717f20
-004f728080
-005303807f
-005304807f
-005305807f
-005313807f
-005314807f
-005315807f
-005323807f
-005324807f
-005325807f
-005333807f
-005334807f
-005335807f
-005343807f
-005344807f
-005345807f
-005353807f
-005354807f
-005355807f
-005363807f
-005364807f
-005365807f
-005373807f
-005374807f
-005375807f
-0057067fdd
-0057077f80
-0057087fdd
-0057167fdd
-0057177f80
-0057187fdd
-0057267fdd
-0057277f80
-0057287fdd
-0057367fdd
-0057377f80
-0057387fdd
-0057467fdd
-0057477f80
-0057487fdd
-0057567fdd
-0057577f80
-0057587fdd
-0057667fdd
-0057677f80
-0057687fdd
-0057767fdd
-0057777f80
-0057787fdd
-005b097f80
-005b0a7f80
-005b0b7f80
-005b197f80
-005b1a7f80
-005b1b7f80
-005b297f80
-005b2a7f80
-005b2b7f80
-005b397f80
-005b3a7f80
-005b3b7f80
-005b497f80
-005b4a7f80
-005b4b7f80
-005b597f80
-005b5a7f80
-005b5b7f80
-005b697f80
-005b6a7f80
-005b6b7f80
-005b797f80
-005b7a7f80
-005b7b7f80
-005f00927f
-005f01807f
-005f02927f
-005f10927f
-005f11807f
-005f12927f
-005f20927f
-005f21807f
-005f22927f
-005f30927f
-005f31807f
-005f32927f
-005f40927f
-005f41807f
-005f42927f
-005f50927f
-005f51807f
-005f52927f
-005f60927f
-005f61807f
-005f62927f
-005f70927f
-005f71807f
-005f72927f
+004f008181
+004f017f26
+004f028181
+004f108181
+004f117f26
+004f128181
+004f208181
+004f217f26
+004f228181
+004f308181
+004f317f26
+004f328181
+004f408181
+004f417f26
+004f428181
+004f508181
+004f517f26
+004f528181
+004f608181
+004f617f26
+004f628181
+004f708181
+004f717f26
+004f728181
+005303817f
+005304817f
+005305817f
+005313817f
+005314817f
+005315817f
+005323817f
+005324817f
+005325817f
+005333817f
+005334817f
+005335817f
+005343817f
+005344817f
+005345817f
+005353817f
+005354817f
+005355817f
+005363817f
+005364817f
+005365817f
+005373817f
+005374817f
+005375817f
+0057067fd6
+0057077f81
+0057087fd6
+0057167fd6
+0057177f81
+0057187fd6
+0057267fd6
+0057277f81
+0057287fd6
+0057367fd6
+0057377f81
+0057387fd6
+0057467fd6
+0057477f81
+0057487fd6
+0057567fd6
+0057577f81
+0057587fd6
+0057667fd6
+0057677f81
+0057687fd6
+0057767fd6
+0057777f81
+0057787fd6
+005b097f81
+005b0a7f81
+005b0b7f81
+005b197f81
+005b1a7f81
+005b1b7f81
+005b297f81
+005b2a7f81
+005b2b7f81
+005b397f81
+005b3a7f81
+005b3b7f81
+005b497f81
+005b4a7f81
+005b4b7f81
+005b597f81
+005b5a7f81
+005b5b7f81
+005b697f81
+005b6a7f81
+005b6b7f81
+005b797f81
+005b7a7f81
+005b7b7f81
+005f00937f
+005f01817f
+005f02937f
+005f10937f
+005f11817f
+005f12937f
+005f20937f
+005f21817f
+005f22937f
+005f30937f
+005f31817f
+005f32937f
+005f40937f
+005f41817f
+005f42937f
+005f50937f
+005f51817f
+005f52937f
+005f60937f
+005f61817f
+005f62937f
+005f70937f
+005f71817f
+005f72937f
 0063057f7f
 0063890000
 0063157f7f
@@ -520,43 +520,43 @@
 0063737f7f
 0063747f7f
 0063757f7f
-006b041080
-006b141080
-006b241080
-006b341080
-006b441080
-006f007fe4
+006b04e881
+006b14e881
+006b24e881
+006b34e881
+006b44e881
+006f007fe5
 006f830000
 006f067f7f
-006f107fe4
+006f107fe5
 006f930000
 006f167f7f
-006f207fe4
+006f207fe5
 006fa30000
 006f267f7f
-006f307fe4
+006f307fe5
 006fb30000
 006f367f7f
-006f407fe4
+006f407fe5
 006fc30000
 006f467f7f
-006f507fe4
+006f507fe5
 006fd30000
 006f567f7f
-006f607fe4
+006f607fe5
 006fe30000
 006f667f7f
-006f707fe4
+006f707fe5
 006ff30000
 006f767f7f
 0073810000
-00738980f8
+00738981f8
 00730c0000
 0073910000
-00739980f8
+00739981f8
 00731c0000
 0073a10000
-0073a980f8
+0073a981f8
 00732c0000
 0073b10000
 0073b90000
@@ -573,444 +573,444 @@
 0073f10000
 0073f90000
 00737c0000
-0077028080
+0077028181
 00778d0000
 00770e0000
-0077128080
+0077128181
 00779d0000
 00771e0000
-0077228080
+0077228181
 0077ad0000
 00772e0000
-0077328080
+0077328181
 0077bd0000
 00773e0000
-0077428080
+0077428181
 0077cd0000
 00774e0000
-0077528080
+0077528181
 0077dd0000
 00775e0000
-0077628080
+0077628181
 0077ed0000
 00776e0000
-0077728080
+0077728181
 0077fd0000
 00777e0000
-007b048080
+007b048181
 007b8f0000
-007b148080
+007b148181
 007b9f0000
-007b248080
+007b248181
 007baf0000
-007b348080
+007b348181
 007bbf0000
-007b448080
+007b448181
 007bcf0000
-007b54807f
+007b54817f
 007bdf0000
-007b64807f
+007b64817f
 007bef0000
-007b74807f
+007b74817f
 007bff0000
-007f008080
+007f008181
 007f8386a5
-007f068080
-007f108080
+007f068181
+007f108181
 007f9386a5
-007f168080
-007f208080
+007f168181
+007f208181
 007fa386a5
-007f268080
-007f308080
+007f268181
+007f308181
 007fb386a5
-007f368080
-007f408080
+007f368181
+007f408181
 007fc386a5
-007f468080
-007f508080
+007f468181
+007f508181
 007fd386a5
-007f568080
-007f608080
+007f568181
+007f608181
 007fe386a5
-007f668080
-007f708080
+007f668181
+007f708181
 007ff386a5
-007f768080
-0083818080
-0083897f80
-00830c7f80
-0083918080
-0083997f44
-00831c7f80
-0083a18080
-0083a97f80
-00832c7f80
-0083b18080
-0083b98080
-00833c7f80
-0083c18080
-0083c98080
-00834c7f80
-0083d18080
-0083d98080
-00835c7f80
-0083e18080
-0083e98080
-00836c7f80
-0083f18080
-0083f98080
-00837c7f80
-0087027f80
-00878d8080
-00870e7f80
-0087127f80
-00879d8080
-00871e7f80
-0087227f80
-0087ad8080
-00872e7f80
-0087327f80
-0087bd8080
-00873e7f80
-0087427f80
-0087cd8080
-00874e7f80
-0087527f80
-0087dd8080
-00875e7f80
-0087627f80
-0087ed8080
-00876e7f80
-0087727f80
-0087fd8080
-00877e7f80
+007f768181
+0083818181
+0083897f81
+00830c7f81
+0083918181
+0083997f48
+00831c7f81
+0083a18181
+0083a97f81
+00832c7f81
+0083b18181
+0083b98181
+00833c7f81
+0083c18181
+0083c98181
+00834c7f81
+0083d18181
+0083d98181
+00835c7f81
+0083e18181
+0083e98181
+00836c7f81
+0083f18181
+0083f98181
+00837c7f81
+0087027f81
+00878d8181
+00870e7f81
+0087127f81
+00879d8181
+00871e7f81
+0087227f81
+0087ad8181
+00872e7f81
+0087327f81
+0087bd8181
+00873e7f81
+0087427f81
+0087cd8181
+00874e7f81
+0087527f81
+0087dd8181
+00875e7f81
+0087627f81
+0087ed8181
+00876e7f81
+0087727f81
+0087fd8181
+00877e7f81
 008b047f7f
-008b8f807f
+008b8f817f
 008b147f7f
-008b9f807f
+008b9f817f
 008b247f7f
-008baf807f
+008baf817f
 008b347f7f
-008bbf807f
+008bbf817f
 008b447f7f
-008bcf807f
-008b547fc0
-008bdf807f
-008b647fc0
-008bef807f
-008b747fc0
-008bff807f
-008f008022
-008f838080
-008f067f80
-008f108022
-008f938080
-008f167f80
-008f208022
-008fa38080
-008f267f80
-008f308022
-008fb38080
-008f367f80
-008f408022
-008fc38080
-008f467f80
-008f508022
-008fd38080
-008f567f80
-008f608022
-008fe38080
-008f667f80
-008f708022
-008ff38080
-008f767f80
-0093818080
-0093897f80
-00930c7fc9
-009391e380
-0093997f1c
-00931c7fc9
-0093a18080
-0093a97f80
-00932c7fc9
-0093b1e380
-0093b98080
-00933c7fc9
-0093c18080
-0093c98080
-00934c7fc9
-0093d1e380
-0093d98080
-00935c7fc9
-0093e18080
-0093e98080
-00936c7fc9
-0093f1e380
-0093f98080
-00937c7fc9
-0097027f80
-00978d7f80
+008bcf817f
+008b547fd3
+008bdf817f
+008b647fd3
+008bef817f
+008b747fd3
+008bff817f
+008f00811e
+008f838181
+008f067f81
+008f10811e
+008f938181
+008f167f81
+008f20811e
+008fa38181
+008f267f81
+008f30811e
+008fb38181
+008f367f81
+008f40811e
+008fc38181
+008f467f81
+008f50811e
+008fd38181
+008f567f81
+008f60811e
+008fe38181
+008f667f81
+008f70811e
+008ff38181
+008f767f81
+0093818181
+0093897f81
+00930c7fcc
+009391e681
+0093997f26
+00931c7fcc
+0093a18181
+0093a97f81
+00932c7fcc
+0093b1e681
+0093b98181
+00933c7fcc
+0093c18181
+0093c98181
+00934c7fcc
+0093d1e681
+0093d98181
+00935c7fcc
+0093e18181
+0093e98181
+00936c7fcc
+0093f1e681
+0093f98181
+00937c7fcc
+0097027f81
+00978d7f81
 00970e7f7f
-0097127f80
-00979d4180
+0097127f81
+00979d4181
 00971e7f7f
-0097227f80
-0097ad7f80
+0097227f81
+0097ad7f81
 00972e7f7f
-0097327f80
-0097bd4180
+0097327f81
+0097bd4181
 00973e7f7f
-0097427f80
-0097cd7f80
+0097427f81
+0097cd7f81
 00974e7f7f
-0097527f80
-0097dd4180
+0097527f81
+0097dd4181
 00975e7f7f
-0097627f80
-0097ed7f80
+0097627f81
+0097ed7f81
 00976e7f7f
-0097727f80
-0097fd4180
+0097727f81
+0097fd4181
 00977e7f7f
 009b047f7f
-009b8f807f
+009b8f817f
 009b147f7f
-009b9f807f
+009b9f817f
 009b247f7f
-009baf807f
+009baf817f
 009b347f7f
-009bbf807f
+009bbf817f
 009b447f7f
-009bcf807f
-009b54037f
-009bdf807f
-009b64037f
-009bef807f
-009b74037f
-009bff807f
-009f008080
-009f838080
-009f068080
-009f108080
-009f938080
-009f168080
-009f208080
-009fa38080
-009f268080
-009f308080
-009fb38080
-009f368080
-009f408080
-009fc38080
-009f468080
-009f508080
-009fd38080
-009f568080
-009f608080
-009fe38080
-009f668080
-009f708080
-009ff38080
-009f768080
-00a3818080
-00a3897f80
-00a30c7f6e
-00a3918080
-00a3997f3c
-00a31c7f6e
-00a3a18080
-00a3a97f03
-00a32c7f6e
-00a3b18080
-00a3b9f480
-00a33c7f6e
-00a3c18080
-00a3c98080
-00a34c7f6e
-00a3d13180
-00a3d97f80
-00a35c7f6e
-00a3e18080
-00a3e98080
-00a36c7f6e
-00a3f17d80
-00a3f97f80
-00a37c7f6e
+009bcf817f
+009b54ba7f
+009bdf817f
+009b64ba7f
+009bef817f
+009b74ba7f
+009bff817f
+009f008181
+009f838181
+009f068181
+009f108181
+009f938181
+009f168181
+009f208181
+009fa38181
+009f268181
+009f308181
+009fb38181
+009f368181
+009f408181
+009fc38181
+009f468181
+009f508181
+009fd38181
+009f568181
+009f608181
+009fe38181
+009f668181
+009f708181
+009ff38181
+009f768181
+00a3818181
+00a3897f81
+00a30c7f7f
+00a3918181
+00a3997f66
+00a31c7f7f
+00a3a18181
+00a3a97f08
+00a32c7f7f
+00a3b18181
+00a3b9fc81
+00a33c7f7f
+00a3c18181
+00a3c98181
+00a34c7f7f
+00a3d13b81
+00a3d97f81
+00a35c7f7f
+00a3e18181
+00a3e98181
+00a36c7f7f
+00a3f17f81
+00a3f97f81
+00a37c7f7f
 00a7027f7f
-00a78d7f80
+00a78d7f81
 00a70e7f7f
 00a7127f7f
-00a79d7f80
+00a79d7f81
 00a71e7f7f
 00a7227f7f
-00a7ad7f80
+00a7ad7f81
 00a72e7f7f
 00a7327f7f
-00a7bd7f80
+00a7bd7f81
 00a73e7f7f
 00a7427f7f
-00a7cd5d80
+00a7cd6381
 00a74e7f7f
 00a7527f7f
-00a7dd7f80
+00a7dd7f81
 00a75e7f7f
 00a7627f7f
-00a7ed3280
+00a7ed3781
 00a76e7f7f
 00a7727f7f
-00a7fd7f80
+00a7fd7f81
 00a77e7f7f
-00ab04244f
-00ab8f8080
-00ab14244f
-00ab9f8080
-00ab24244f
-00abaf8080
-00ab34244f
-00abbf8080
-00ab44244f
-00abcf8080
-00ab547f80
-00abdf8080
-00ab647f80
-00abef8080
-00ab747f80
-00abff8080
-00af007f03
-00af837f80
+00ab0410e9
+00ab8f8181
+00ab1410e9
+00ab9f8181
+00ab2410e9
+00abaf8181
+00ab3410e9
+00abbf8181
+00ab4410e9
+00abcf8181
+00ab547f81
+00abdf8181
+00ab647f81
+00abef8181
+00ab747f81
+00abff8181
+00af007feb
+00af837f81
 00af067f7f
-00af107f03
-00af936380
+00af107feb
+00af936281
 00af167f7f
-00af207f03
-00afa37f80
+00af207feb
+00afa37f81
 00af267f7f
-00af307f03
-00afb37f80
+00af307feb
+00afb37f81
 00af367f7f
-00af407f03
-00afc37f80
+00af407feb
+00afc37f81
 00af467f7f
-00af507f03
-00afd37f80
+00af507feb
+00afd37f81
 00af567f7f
-00af607f03
-00afe37f80
+00af607feb
+00afe37f81
 00af667f7f
-00af707f03
-00aff37f80
+00af707feb
+00aff37f81
 00af767f7f
-00b3817f80
+00b3817f81
 00b3897f7f
-00b30c807f
-00b3917f80
-00b399807f
-00b31c807f
-00b3a17f80
-00b3a9807f
-00b32c807f
-00b3b17f80
-00b3b97f80
-00b33c807f
-00b3c17f80
-00b3c97f80
-00b34c807f
-00b3d17f80
+00b30c817f
+00b3917f81
+00b399817f
+00b31c817f
+00b3a17f81
+00b3a9817f
+00b32c817f
+00b3b17f81
+00b3b97f81
+00b33c817f
+00b3c17f81
+00b3c97f81
+00b34c817f
+00b3d17fad
 00b3d97f7f
-00b35c807f
-00b3e17f80
-00b3e97f80
-00b36c807f
+00b35c817f
+00b3e17f81
+00b3e97f81
+00b36c817f
 00b3f17f7f
 00b3f97f7f
-00b37c807f
-00b7024f5f
+00b37c817f
+00b702425b
 00b78d7f7f
-00b70e807f
-00b7124f5f
+00b70e817f
+00b712425b
 00b79d7f7f
-00b71e807f
-00b7224f5f
+00b71e817f
+00b722425b
 00b7ad7f7f
-00b72e807f
-00b7324f5f
+00b72e817f
+00b732425b
 00b7bd7f7f
-00b73e807f
-00b7424f5f
+00b73e817f
+00b742425b
 00b7cd7f7f
-00b74e807f
-00b7524f5f
+00b74e817f
+00b752425b
 00b7dd7f7f
-00b75e807f
-00b7624f5f
-00b7ed7f80
-00b76e807f
-00b7724f5f
+00b75e817f
+00b762425b
+00b7ed7f81
+00b76e817f
+00b772425b
 00b7fd7f7f
-00b77e807f
-00bb047f80
-00bb8fc880
-00bb147f80
-00bb9f7f80
-00bb247f80
-00bbaf8280
-00bb347f80
-00bbbf7f80
-00bb447f80
-00bbcf7f80
-00bb547f80
-00bbdf7f80
-00bb647f80
-00bbef7f80
-00bb747f80
-00bbff7f80
-00bf00807f
-00bf83807f
-00bf067f7f
-00bf10807f
+00b77e817f
+00bb047f81
+00bb8fbf81
+00bb147f81
+00bb9f7f81
+00bb247f81
+00bbaf8181
+00bb347f81
+00bbbf7f81
+00bb447f81
+00bbcf7f81
+00bb548181
+00bbdf7f81
+00bb648181
+00bbef7f81
+00bb748181
+00bbff7f81
+00bf00817f
+00bf83817f
+00bf067f74
+00bf10817f
 00bf93e37f
-00bf167f7f
-00bf20807f
-00bfa3807f
-00bf267f7f
-00bf30807f
-00bfb3807f
-00bf367f7f
-00bf40807f
-00bfc3807f
-00bf467f7f
-00bf50807f
+00bf167f74
+00bf20817f
+00bfa3817f
+00bf267f74
+00bf30817f
+00bfb3817f
+00bf367f74
+00bf40817f
+00bfc3817f
+00bf467f74
+00bf50817f
 00bfd37f7f
-00bf567f7f
-00bf60807f
-00bfe3807f
-00bf667f7f
-00bf70807f
+00bf567f74
+00bf60817f
+00bfe3817f
+00bf667f74
+00bf70817f
 00bff37f7f
-00bf767f7f
-00c381807f
-00c3898080
-00c30c7f80
-00c391807f
-00c3997f80
-00c31c7f80
-00c3a1807f
-00c3a97f80
-00c32c7f80
-00c3b1807f
-00c3b9807f
-00c33c7f80
-00c3c18080
-00c3c9f080
-00c34c7f80
-00c3d18080
-00c3d98080
-00c35c7f80
-00c3e1807f
+00bf767f74
+00c381817f
+00c3898181
+00c30c7f81
+00c391817f
+00c3997f81
+00c31c7f81
+00c3a1817f
+00c3a97f81
+00c32c7f81
+00c3b1817f
+00c3b9817f
+00c33c7f81
+00c3c18181
+00c3c9ee81
+00c34c7f81
+00c3d18181
+00c3d98181
+00c35c7f81
+00c3e1817f
 00c3e97f7f
-00c36c7f80
-00c3f18080
-00c3f98080
-00c37c7f80
+00c36c7f81
+00c3f18181
+00c3f98181
+00c37c7f81
 ff00000000
diff --git a/tests/cases/soft_clamp/expected.hex b/tests/cases/soft_clamp/expected.hex
new file mode 100644
index 0000000..95ca07c
--- /dev/null
+++ b/tests/cases/soft_clamp/expected.hex
@@ -0,0 +1,418 @@
+// generated by model/gen_cases.py, do not edit
+000f800000
+000f010000
+000f840000
+000f890000
+000f8b0000
+000f900000
+000f110000
+000f920000
+000f990000
+000f9d0000
+000f200000
+000fa20000
+000fa60000
+000fa90000
+000fab0000
+000fb00000
+000f310000
+000fb20000
+000fbb0000
+000fbf0000
+000fc00000
+000f410000
+000fc40000
+000fcd0000
+000fcf0000
+000f500000
+000fd40000
+000fd60000
+000fd90000
+000fdd0000
+000f600000
+000fe20000
+000fe60000
+000fed0000
+000fef0000
+000f700000
+000ff40000
+000ff60000
+000ffb0000
+000fff0000
+001f800000
+001f010000
+001f840000
+001f890000
+001f8b0000
+001f900000
+001f110000
+001f920000
+001f990000
+001f9d0000
+001f200000
+001fa20000
+001fa60000
+001fa90000
+001fab0000
+001fb00000
+001f310000
+001fb20000
+001fbb0000
+001fbf0000
+001fc00000
+001f410000
+001fc40000
+001fcd0000
+001fcf0000
+001f500000
+001fd40000
+001fd60000
+001fd90000
+001fdd0000
+001f600000
+001fe20000
+001fe60000
+001fed0000
+001fef0000
+001f700000
+001ff40000
+001ff60000
+001ffb0000
+001fff0000
+002f800000
+002f010000
+002f840000
+002f890000
+002f8b0000
+002f900000
+002f110000
+002f920000
+002f990000
+002f9d0000
+002f200000
+002fa20000
+002fa60000
+002fa90000
+002fab0000
+002fb00000
+002f310000
+002fb20000
+002fbb0000
+002fbf0000
+002fc00000
+002f410000
+002fc40000
+002fcd0000
+002fcf0000
+002f500000
+002fd40000
+002fd60000
+002fd90000
+002fdd0000
+002f600000
+002fe20000
+002fe60000
+002fed0000
+002fef0000
+002f700000
+002ff40000
+002ff60000
+002ffb0000
+002fff0000
+003f808181
+003f018181
+003f847f81
+003f898181
+003f8b817f
+003f908181
+003f118181
+003f92817f
+003f998181
+003f9d7f81
+003f208181
+003fa28181
+003fa67f81
+003fa9817f
+003fab8181
+003fb0817f
+003f318181
+003fb28181
+003fbb8181
+003fbf7f81
+003fc07f81
+003f418181
+003fc48181
+003fcd8181
+003fcf817f
+003f508181
+003fd48181
+003fd6817f
+003fd97f81
+003fdd8181
+003f608181
+003fe27f81
+003fe68181
+003fed817f
+003fef8181
+003f708181
+003ff4817f
+003ff68181
+003ffb7f81
+003fff8181
+004f808181
+004f011f1f
+004f84e081
+004f891f1f
+004f8b1f7f
+004f901f1f
+004f111f1f
+004f921f7f
+004f998181
+004f9de081
+004f201f1f
+004fa28181
+004fa6e081
+004fa91f7f
+004fab1f1f
+004fb01f7f
+004f311f1f
+004fb21f1f
+004fbb8181
+004fbfe081
+004fc0e081
+004f411f1f
+004fc48181
+004fcd1f1f
+004fcf1f7f
+004f501f1f
+004fd41f1f
+004fd61f7f
+004fd9e081
+004fdd8181
+004f601f1f
+004fe2e081
+004fe68181
+004fed1f7f
+004fef1f1f
+004f701f1f
+004ff41f7f
+004ff61f1f
+004ffbe081
+004fff8181
+005f807f81
+005f018181
+005f84817f
+005f898181
+005f8b817f
+005f907f81
+005f118181
+005f927f7f
+005f998181
+005f9d7f7f
+005f208181
+005fa27f7f
+005fa68181
+005fa98181
+005fab817f
+005fb07f81
+005f318181
+005fb27f7f
+005fbb817f
+005fbf7f81
+005fc07f7f
+005f418181
+005fc48181
+005fcd7f81
+005fcf7f7f
+005f508181
+005fd48181
+005fd6817f
+005fd9817f
+005fdd7f81
+005f608181
+005fe27f81
+005fe6817f
+005fed7f81
+005fef7f7f
+005f708181
+005ff48181
+005ff6817f
+005ffb8181
+005fff7f7f
+006f807f81
+006f010081
+006f848181
+006f890081
+006f8b8181
+006f907f81
+006f110081
+006f927f7f
+006f99002c
+006f9d7f7f
+006f200081
+006fa200d3
+006fa67f81
+006fa98181
+006fab817f
+006fb07f81
+006f310081
+006fb20081
+006fbb817f
+006fbf7f7f
+006fc07f7f
+006f410081
+006fc40081
+006fcd7f7f
+006fcf817f
+006f500081
+006fd40081
+006fd68181
+006fd9817f
+006fdd7f7f
+006f600081
+006fe27f81
+006fe68181
+006fed8181
+006fef007f
+006f700081
+006ff47f81
+006ff68181
+006ffb7f7f
+006fff007f
+007f800000
+007f010000
+007f840000
+007f890000
+007f8b0000
+007f900000
+007f110000
+007f920000
+007f990000
+007f9d0000
+007f200000
+007fa20000
+007fa60000
+007fa90000
+007fab0000
+007fb00000
+007f310000
+007fb20000
+007fbb0000
+007fbf0000
+007fc00000
+007f410000
+007fc40000
+007fcd0000
+007fcf0000
+007f500000
+007fd40000
+007fd60000
+007fd90000
+007fdd0000
+007f600000
+007fe20000
+007fe60000
+007fed0000
+007fef0000
+007f700000
+007ff40000
+007ff60000
+007ffb0000
+007fff0000
+010f010000
+010f110000
+010f200000
+010f310000
+010f410000
+010f500000
+010f600000
+010f700000
+011f018181
+011f118181
+011f208181
+011f318181
+011f418181
+011f508181
+011f608181
+011f708181
+012f018181
+012f118181
+012f208181
+012f318181
+012f418181
+012f508181
+012f608181
+012f708181
+020f010000
+020f110000
+020f200000
+020f310000
+020f410000
+020f500000
+020f600000
+020f700000
+021f018181
+021f118181
+021f208181
+021f318181
+021f418181
+021f508181
+021f608181
+021f708181
+022f018181
+022f118181
+022f208181
+022f318181
+022f418181
+022f508181
+022f608181
+022f708181
+030f010000
+030f110000
+030f200000
+030f310000
+030f410000
+030f500000
+030f600000
+030f700000
+031f018181
+031f118181
+031f208181
+031f318181
+031f418181
+031f508181
+031f608181
+031f708181
+032f010707
+032f110707
+032f200707
+032f310707
+032f410707
+032f500707
+032f600707
+032f700707
+040f010000
+040f110000
+040f200000
+040f310000
+040f410000
+040f500000
+040f600000
+040f700000
+041f018181
+041f118181
+041f208181
+041f318181
+041f418181
+041f508181
+041f608181
+041f708181
+042f018181
+042f118181
+042f208181
+042f318181
+042f418181
+042f508181
+042f608181
+042f708181
+ff00000000
diff --git a/tests/cases/soft_clamp/stimulus.hex b/tests/cases/soft_clamp/stimulus.hex
new file mode 100644
index 0000000..730f7be
--- /dev/null
+++ b/tests/cases/soft_clamp/stimulus.hex
@@ -0,0 +1,730 @@
+// generated by model/gen_cases.py, do not edit
+01001c0201
+01001c0211
+01001c0220
+01001c0231
+01001c0241
+01001c0250
+01001c0260
+01001c0270
+01001c0100
+01001c0109
+01001c0104
+01001c010b
+01001c0119
+01001c0110
+01001c011d
+01001c0112
+01001c0122
+01001c012b
+01001c0126
+01001c0129
+01001c013b
+01001c0132
+01001c013f
+01001c0130
+01001c0144
+01001c014d
+01001c0140
+01001c014f
+01001c015d
+01001c0154
+01001c0159
+01001c0156
+01001c0166
+01001c016f
+01001c0162
+01001c016d
+01001c017f
+01001c0176
+01001c017b
+01001c0174
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+00a65aa65a
+020000001f
+00a65aa65a
+020000001f
+00a65aa65a
+020000001f
+00a65aa65a
+020000001f
+00a65aa65a
+020000001f
+00a65aa65a
+020000001f
+00a65aa65a
+020000001f
+00a65aa65a
+020000001f
+00a65aa65a
+020000001f
+00a65aa65a
+020000001f
+00a65aa65a
+020000001f
+00a65aa65a
+020000001f
+00a65aa65a
+020000001f
+00a65aa65a
+020000001f
+00a65aa65a
+020000001f
+00a65aa65a
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0000000000
+020000001f
+0a00000140
+0200000040
+0300000008
+01001c0201
+01001c0211
+01001c0220
+01001c0231
+01001c0241
+01001c0250
+01001c0260
+01001c0270
+0000080008
+020000001f
+0000080008
+020000001f
+0000080008
+020000001f
+0000080008
+020000001f
+0000080008
+020000001f
+0000080008
+020000001f
+0000080008
+020000001f
+0000080008
+020000001f
+0000080008
+020000001f
+0000080008
+020000001f
+0000080008
+020000001f
+0000080008
+020000001f
+0000080008
+020000001f
+0000080008
+020000001f
+0000080008
+020000001f
+0000080008
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+0000810081
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+0a00000158
+0200000040
+0300000008
+01001c0201
+01001c0211
+01001c0220
+01001c0231
+01001c0241
+01001c0250
+01001c0260
+01001c0270
+0000090009
+020000001f
+0000090009
+020000001f
+0000090009
+020000001f
+0000090009
+020000001f
+0000090009
+020000001f
+0000090009
+020000001f
+0000090009
+020000001f
+0000090009
+020000001f
+0000090009
+020000001f
+0000090009
+020000001f
+0000090009
+020000001f
+0000090009
+020000001f
+0000090009
+020000001f
+0000090009
+020000001f
+0000090009
+020000001f
+0000090009
+020000001f
+00008f008f
+020000001f
+00008f008f
+020000001f
+00008f008f
+020000001f
+00008f008f
+020000001f
+00008f008f
+020000001f
+00008f008f
+020000001f
+00008f008f
+020000001f
+00008f008f
+020000001f
+00008f008f
+020000001f
+00008f008f
+020000001f
+00008f008f
+020000001f
+00008f008f
+020000001f
+00008f008f
+020000001f
+00008f008f
+020000001f
+00008f008f
+020000001f
+00008f008f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+0a00000170
+0200000040
+0300000008
+01001c0201
+01001c0211
+01001c0220
+01001c0231
+01001c0241
+01001c0250
+01001c0260
+01001c0270
+0000200020
+020000001f
+0000200020
+020000001f
+0000200020
+020000001f
+0000200020
+020000001f
+0000200020
+020000001f
+0000200020
+020000001f
+0000200020
+020000001f
+0000200020
+020000001f
+0000200020
+020000001f
+0000200020
+020000001f
+0000200020
+020000001f
+0000200020
+020000001f
+0000200020
+020000001f
+0000200020
+020000001f
+0000200020
+020000001f
+0000200020
+020000001f
+0000e000e0
+020000001f
+0000e000e0
+020000001f
+0000e000e0
+020000001f
+0000e000e0
+020000001f
+0000e000e0
+020000001f
+0000e000e0
+020000001f
+0000e000e0
+020000001f
+0000e000e0
+020000001f
+0000e000e0
+020000001f
+0000e000e0
+020000001f
+0000e000e0
+020000001f
+0000e000e0
+020000001f
+0000e000e0
+020000001f
+0000e000e0
+020000001f
+0000e000e0
+020000001f
+0000e000e0
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+0a00000188
+0200000040
+0300000008
+01001c0201
+01001c0211
+01001c0220
+01001c0231
+01001c0241
+01001c0250
+01001c0260
+01001c0270
+0000190019
+020000001f
+0000190019
+020000001f
+0000190019
+020000001f
+0000190019
+020000001f
+0000190019
+020000001f
+0000190019
+020000001f
+0000190019
+020000001f
+0000190019
+020000001f
+0000190019
+020000001f
+0000190019
+020000001f
+0000190019
+020000001f
+0000190019
+020000001f
+0000190019
+020000001f
+0000190019
+020000001f
+0000190019
+020000001f
+0000190019
+020000001f
+0000d700d7
+020000001f
+0000d700d7
+020000001f
+0000d700d7
+020000001f
+0000d700d7
+020000001f
+0000d700d7
+020000001f
+0000d700d7
+020000001f
+0000d700d7
+020000001f
+0000d700d7
+020000001f
+0000d700d7
+020000001f
+0000d700d7
+020000001f
+0000d700d7
+020000001f
+0000d700d7
+020000001f
+0000d700d7
+020000001f
+0000d700d7
+020000001f
+0000d700d7
+020000001f
+0000d700d7
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+00007f007f
+020000001f
+0a000001a0
+0700000000
+0200000040
+0a000001a0
+ff00000000
