# ============================================================================
# revision.patch : REVISION register on the frozen RTL, model and bench
# ============================================================================

diff --git a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -3,9 +3,9 @@
 # ============================================================================
 
 from corr_model import (
-    ADDR_CODE, ADDR_CTRL, ADDR_ID, ADDR_LEVEL, FRAME, HEADER_DELAY, KIND_RECEIVER,
-    KIND_RESET, KIND_SIDE, KIND_STROBE, OP_READ, OP_WRITE, RECEIVERS, Case,
-    check_word, code_value, header_word,
+    ADDR_CODE, ADDR_CTRL, ADDR_ID, ADDR_LEVEL, ADDR_REVISION, FRAME, HEADER_DELAY,
+    KIND_RECEIVER, KIND_RESET, KIND_SIDE, KIND_STROBE, OP_READ, OP_WRITE, RECEIVERS,
+    Case, check_word, code_value, header_word,
 )
 
 ALL = range(RECEIVERS)
@@ -116,6 +116,7 @@ def workload():
 
     # register and code reads
     stimulus.read(500, ADDR_ID)
+    stimulus.read(502, ADDR_REVISION)
     stimulus.read(3000, ADDR_LEVEL)
     stimulus.read_code(5000, 77)
     stimulus.read(6000, ADDR_CTRL)
@@ -226,6 +227,7 @@ def config():
     stimulus.read(10, ADDR_ID)
     stimulus.read(12, ADDR_CTRL)
     stimulus.read(14, ADDR_LEVEL)
+    stimulus.read(16, ADDR_REVISION)
     stimulus.write(20, ADDR_CTRL, 0xFFFFE5F1)
     stimulus.read(24, ADDR_CTRL)
     stimulus.write(30, ADDR_LEVEL, 0xABCD1234)
@@ -249,20 +251,21 @@ def config():
         [header_word(0x3, ADDR_CTRL, 2), 0x11, 0x22],                   # opcode
         [header_word(OP_WRITE, ADDR_LEVEL, 2), 0x33, 0x44],             # write length
         [header_word(OP_READ, ADDR_CTRL, 1), 0x55],                     # read length
-        [header_word(OP_READ, 0x03, 0)],                                # unknown address
+        [header_word(OP_READ, 0x04, 0)],                                # unknown address
         [header_word(OP_WRITE, 0x7F, 1), 0x66],                         # unknown address
         [header_word(OP_WRITE, ADDR_ID, 1), 0x77],                      # write to ID
+        [header_word(OP_WRITE, ADDR_REVISION, 1), 0x99],                # write to REVISION
         [write_ctrl, 0x1F00, check_word([write_ctrl, 0x1F00]) ^ 1],     # check word
         [write_level, 0x88],                                            # valid drops
         [header_word(OP_READ, ADDR_LEVEL, 0)],                          # valid drops
     ]
     pair = 1300
     for index, words in enumerate(faults):
-        if index in (0, 7, 8, 9):
+        if index in (0, 8, 9, 10):
             end = stimulus.words(pair, words)
         else:
             end = stimulus.packet(pair, words[0], words[1:])
-        follow = end + (2 if index in (8, 9) else 1)
+        follow = end + (2 if index in (9, 10) else 1)
         quantizer = 10 + 11 * index
         stimulus.write_code(follow, quantizer, 100 + index, 900 - index)
         pair += 50
@@ -274,7 +277,7 @@ def config():
 
     # window 1, reply queue overflow
     for index in range(20):
-        stimulus.read(4380 + 2 * index, [ADDR_ID, ADDR_CTRL, ADDR_LEVEL][index % 3])
+        stimulus.read(4380 + 2 * index, [ADDR_ID, ADDR_CTRL, ADDR_LEVEL, ADDR_REVISION][index % 4])
     stimulus.write(frame_pair(18) - 6, ADDR_CTRL, ctrl(1, 3))
     stimulus.strobe(frame_pair(17, 148))
 
diff --git a/model/corr_model.py b/model/corr_model.py
--- a/model/corr_model.py
+++ b/model/corr_model.py
@@ -54,6 +54,7 @@ OP_READ = 0x2
 ADDR_CTRL = 0x00
 ADDR_LEVEL = 0x01
 ADDR_ID = 0x02
+ADDR_REVISION = 0x03
 ADDR_CODE = 0x80
 ID_VALUE = 0x434F5252
 CTRL_MASK = 0x00001F01
@@ -64,6 +65,11 @@ HI_RESET = 640
 LO_RESET = 384
 CODE_MAX = 1023
 
+# REVISION word, whose grade field is clk in units of 100 MHz
+REVISION_BASE = 0x0103
+REVISION_METAL = 0x01
+GRADES = (1100, 1200)
+
 # header flag bits
 FLAG_FIRST = 1 << 0
 FLAG_LONG = 1 << 1
@@ -119,6 +125,12 @@ def code_value(hi, lo):
     return (hi << 16) | lo
 
 
+def revision_value(grade):
+    if grade not in GRADES:
+        raise ValueError(f"grade {grade} is not one of {GRADES}")
+    return (REVISION_BASE << 16) | ((grade // 100) << 8) | REVISION_METAL
+
+
 # ============================================================================
 # Sample generator
 # ============================================================================
@@ -393,7 +405,7 @@ def judge_packet(words):
     if opcode == OP_WRITE:
         allowed = length == 1 and (address in (ADDR_CTRL, ADDR_LEVEL) or address >= ADDR_CODE)
     elif opcode == OP_READ:
-        allowed = length == 0 and (address <= ADDR_ID or address >= ADDR_CODE)
+        allowed = length == 0 and (address <= ADDR_REVISION or address >= ADDR_CODE)
     else:
         allowed = False
     if not allowed:
@@ -499,10 +511,11 @@ def ctrl_params(ctrl, level):
 class Segment:
     """Block behaviour from pair 0 of one reset up to a last cycle."""
 
-    def __init__(self, index, c0, last, values, strobes, side, result):
+    def __init__(self, index, c0, last, values, strobes, side, result, revision):
         self.index = index
         self.c0 = c0
         self.last = last
+        self.revision = revision
         self.values = values[c0:last + 1]
         self.strobes = strobes
         self.side = side
@@ -536,6 +549,7 @@ class Segment:
 
         # registers
         written = {ADDR_CTRL: CTRL_RESET, ADDR_LEVEL: LEVEL_RESET}
+        constants = {ADDR_ID: ID_VALUE, ADDR_REVISION: self.revision}
         taken = dict(written)
         pending = []
 
@@ -616,7 +630,7 @@ class Segment:
                         pending.append((pair, address, data & mask))
                         self.note(pair, f"register {address} written 0x{data & mask:x}")
                     else:
-                        value = ID_VALUE if address == ADDR_ID else written[address]
+                        value = constants[address] if address in constants else written[address]
                         register_replies[pair + REPLY_DELAY] = (address << 32) | value
                         self.note(pair, f"register {address} read")
 
@@ -755,8 +769,9 @@ def resets_of(case):
     return resets
 
 
-def run(case, values=None):
+def run(case, values=None, grade=GRADES[0]):
     resets = resets_of(case)
+    revision = revision_value(grade)
     if values is None:
         values = sample_values(case.seed, case.cycles, case.events)
     strobes = {cycle for cycle, kind, _ in case.events if kind == KIND_STROBE}
@@ -776,7 +791,7 @@ def run(case, values=None):
             last = resets[index + 1][0] + RESET_TAIL - 1
         else:
             last = case.cycles - 1
-        segment = Segment(index, c0, last, values, strobes, side, result)
+        segment = Segment(index, c0, last, values, strobes, side, result, revision)
         segment.run()
         cnt.update(segment.cnt)
         thr.update(segment.thr)
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -49,8 +49,8 @@ def write_file(path, lines):
 # One case
 # ============================================================================
 
-def generate(case, directory):
-    result = corr_model.run(case)
+def generate(case, directory, grade):
+    result = corr_model.run(case, grade=grade)
     if result.collisions:
         raise SystemExit(f"{case.name}: {result.collisions}")
 
@@ -73,6 +73,8 @@ def main():
     parser = argparse.ArgumentParser(description="Write tests/cases/NAME for every case.")
     parser.add_argument("names", nargs="*", help="cases to write (default: all)")
     parser.add_argument("--out", type=pathlib.Path, default=CASE_DIR)
+    parser.add_argument("--grade", type=int, choices=corr_model.GRADES, default=corr_model.GRADES[0],
+                        help="speed grade in MHz, which sets REVISION's grade field")
     arguments = parser.parse_args()
 
     built = cases.all_cases()
@@ -82,7 +84,7 @@ def main():
     print(f"{'case':14s} {'cycles':>7s} {'events':>7s} {'cnt':>6s} {'thr':>5s} {'bytes':>8s} {'time':>6s}")
     for case in built:
         start = time.perf_counter()
-        result, size = generate(case, arguments.out / case.name)
+        result, size = generate(case, arguments.out / case.name, arguments.grade)
         elapsed = time.perf_counter() - start
         print(f"{case.name:14s} {case.cycles:7d} {len(case.events):7d} {len(result.cnt):6d} "
               f"{len(result.thr):5d} {size:8d} {elapsed:5.2f}s")
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,6 +2,7 @@
 # test_model.py : unit tests of the reference model
 # ============================================================================
 
+import os
 import pathlib
 import sys
 
@@ -16,6 +17,9 @@ import gen_cases
 
 CASE_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
 
+# The case files hold the REVISION word of the grade that make builds.
+GRADE = int(os.environ.get("GRADE", model.GRADES[0]))
+
 
 # ============================================================================
 # Helpers
@@ -23,7 +27,7 @@ CASE_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
 
 @pytest.fixture(scope="module")
 def results():
-    return {case.name: (case, model.run(case)) for case in cases.all_cases()}
+    return {case.name: (case, model.run(case, grade=GRADE)) for case in cases.all_cases()}
 
 
 def compare_traffic(expected, actual):
@@ -283,8 +287,10 @@ WRITE_LEVEL = model.header_word(model.OP_WRITE, model.ADDR_LEVEL, 1)
     (packet(model.header_word(0x3, model.ADDR_CTRL, 2), [1, 2]), 3, "opcode"),
     (packet(model.header_word(model.OP_WRITE, model.ADDR_LEVEL, 2), [1, 2]), 3, "length"),
     (packet(model.header_word(model.OP_READ, model.ADDR_CTRL, 1), [1]), 2, "length"),
-    (packet(model.header_word(model.OP_READ, 0x03, 0)), 1, "address"),
+    (packet(model.header_word(model.OP_READ, 0x04, 0)), 1, "address"),
+    (packet(model.header_word(model.OP_READ, 0x7F, 0)), 1, "address"),
     (packet(model.header_word(model.OP_WRITE, model.ADDR_ID, 1), [5]), 2, "address"),
+    (packet(model.header_word(model.OP_WRITE, model.ADDR_REVISION, 1), [5]), 2, "address"),
     ([WRITE_LEVEL, 5, model.check_word([WRITE_LEVEL, 5]) ^ 0x80000000], 2, "check"),
     ([WRITE_LEVEL, 5, None, WRITE_LEVEL], 2, "valid"),
 ])
@@ -304,6 +310,34 @@ def test_good_write():
     assert outcome == [(2, ("good", model.OP_WRITE, model.ADDR_LEVEL, 0xABCD1234))]
 
 
+def test_revision_read_is_good():
+    outcome = decode(packet(model.header_word(model.OP_READ, model.ADDR_REVISION, 0)))
+    assert outcome == [(1, ("good", model.OP_READ, model.ADDR_REVISION, None))]
+
+
+# ============================================================================
+# REVISION
+# ============================================================================
+
+@pytest.mark.parametrize("grade, word", [(1100, 0x01030B01), (1200, 0x01030C01)])
+def test_revision_word_of_each_grade(grade, word):
+    assert model.revision_value(grade) == word
+
+
+def test_unknown_grade_is_refused():
+    with pytest.raises(ValueError, match="grade 1000"):
+        model.revision_value(1000)
+
+
+@pytest.mark.parametrize("grade", model.GRADES)
+def test_config_case_replies_carry_the_grade(grade):
+    result = model.run(cases.config(), grade=grade)
+    replies = [data for _, kind, data in result.cnt
+               if kind == model.CNT_REPLY and data >> 32 == model.ADDR_REVISION]
+    assert len(replies) == 5
+    assert set(replies) == {(model.ADDR_REVISION << 32) | model.revision_value(grade)}
+
+
 def test_header_fields_by_hand():
     word = model.header_fields(3, 9, False, 2, 40, 1, 0)
     assert word == (3 << 48) | (9 << 26) | (0b011000 << 20) | (2 << 15) | (31 << 10) | (1 << 5)
@@ -327,9 +361,9 @@ def test_case_headers(results):
     strobes = headers_of(results["strobes"][1])
     assert [header["ignored"] for header in strobes] == [3, 1, 31, 10]
     config = headers_of(results["config"][1])
-    assert [header["malformed"] for header in config] == [10, 0, 0]
+    assert [header["malformed"] for header in config] == [11, 0, 0]
     assert [header["dropped"] for header in config] == [0, 4, 1]
-    assert [header["replies"] for header in config] == [11, 16, 2]
+    assert [header["replies"] for header in config] == [12, 16, 2]
     codes = headers_of(results["servo_codes"][1])
     assert codes[0]["dropped"] == 1
     for name in ("reset_traffic", "reset_stream"):
diff --git a/rtl/top/corr_config.sv b/rtl/top/corr_config.sv
--- a/rtl/top/corr_config.sv
+++ b/rtl/top/corr_config.sv
@@ -87,7 +87,7 @@ module corr_config (
             allowed = address_servo || address_code;
         end
         if (opcode == OpRead && length == 4'd0) begin
-            allowed = address_servo || address == 8'h02 || address_code;
+            allowed = address_servo || address == 8'h02 || address == 8'h03 || address_code;
         end
     end
 
diff --git a/rtl/top/corr_replies.sv b/rtl/top/corr_replies.sv
--- a/rtl/top/corr_replies.sv
+++ b/rtl/top/corr_replies.sv
@@ -27,6 +27,16 @@ module corr_replies (
     localparam int          Depth      = 16;
     localparam logic [31:0] RegisterId = 32'h434F_5252;
 
+    // REVISION is the base release, the grade (clk in units of 100 MHz) and
+    // the metal revision. In the layout each bit comes from a revision cell
+    // of its own, so that a metal-only change moves one connection a bit.
+`ifdef CORR_GRADE_1200
+    localparam logic [7:0]  RevisionGrade    = 8'h0C;
+`else
+    localparam logic [7:0]  RevisionGrade    = 8'h0B;
+`endif
+    localparam logic [31:0] RegisterRevision = {16'h0103, RevisionGrade, 8'h01};
+
     // The queue runs one cycle ahead of the pins: its state in cycle y is
     // the state seen at the pins in cycle y+1. Replies join in that cycle
     // (c+4 and s+8 at the pins), and a reply leaves in the cycle in which
@@ -75,8 +85,8 @@ module corr_replies (
     // Entries
     // ------------------------------------------------------------------------
 
-    // ID is rebuilt from its address on the way out, so an entry holds only
-    // the 26 bits that the other registers can set.
+    // ID and REVISION are rebuilt from their addresses on the way out, so an
+    // entry holds only the 26 bits that the other registers can set.
     logic [7:0]  entry_address [Depth];
     logic [25:0] entry_value   [Depth];
     logic [3:0]  register_slot;
@@ -107,6 +117,13 @@ module corr_replies (
     // ------------------------------------------------------------------------
 
     assign head_address = entry_address[read_pointer];
-    assign head_value   = head_address == 8'h02 ? RegisterId : {6'd0, entry_value[read_pointer]};
+
+    always_comb begin
+        case (head_address)
+            8'h02:   head_value = RegisterId;
+            8'h03:   head_value = RegisterRevision;
+            default: head_value = {6'd0, entry_value[read_pointer]};
+        endcase
+    end
 
 endmodule
diff --git a/tb/corr_tb.sv b/tb/corr_tb.sv
--- a/tb/corr_tb.sv
+++ b/tb/corr_tb.sv
@@ -33,6 +33,11 @@ module corr_tb;
   localparam logic [31:0] END_MARK  = 32'hFFFF_FFFF;
   localparam logic [31:0] GOLDEN    = 32'h9E37_79B9;
   localparam logic [31:0] ID_VALUE  = 32'h434F_5252;
+`ifdef CORR_GRADE_1200
+  localparam logic [31:0] REVISION  = 32'h0103_0C01;
+`else
+  localparam logic [31:0] REVISION  = 32'h0103_0B01;
+`endif
   localparam logic [9:0]  RESET_HI  = 10'd640;
   localparam logic [9:0]  RESET_LO  = 10'd384;
 
@@ -100,6 +105,7 @@ module corr_tb;
   logic [31:0]   meta_table [4];
 
   string         case_name;
+  string         case_dir;
   real           period_ns;
   longint        run_cycles;
   longint        first_checked;
@@ -217,7 +223,7 @@ module corr_tb;
     longint cycle;
     longint first_reset;
 
-    folder = {"tests/cases/", case_name, "/"};
+    folder = {case_dir, "/", case_name, "/"};
     clear_tables();
     $readmemh({folder, "meta.hex"}, meta_table);
     $readmemh({folder, "stim.hex"}, stim_table);
@@ -644,6 +650,8 @@ module corr_tb;
       good = value[31:16] == 0;
     end else if (address == 8'h02) begin
       good = value == ID_VALUE;
+    end else if (address == 8'h03) begin
+      good = value == REVISION;
     end else if (address >= 8'h80) begin
       good = (value & ~32'h03FF_03FF) == 0;
     end else begin
@@ -909,6 +917,9 @@ module corr_tb;
     if (!$value$plusargs("case=%s", case_name)) begin
       case_name = "";
     end
+    if (!$value$plusargs("case_dir=%s", case_dir)) begin
+      case_dir = "tests/cases";
+    end
     case_seed = '0;
     run_cycles = 0;
     first_checked = 0;
