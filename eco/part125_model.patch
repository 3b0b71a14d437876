# ----------------------------------------------------------------------------
# part125_model.patch       Reset RANGE_SCALE by part, model and cases
# ----------------------------------------------------------------------------

--- a/model/wfpmodel/depth.py
+++ b/model/wfpmodel/depth.py
@@ -14,6 +14,7 @@ ITERATIONS      = 17                   # CORDIC and square-root steps
 CORDIC_X0       = 159188               # round(2^18 / K17)
 INVERSE_GAIN    = 39797                # round(2^16 / K17)
 RANGE_SCALE     = 85423                # round(c / (2 fs) / 16 * 2^10 * 2^14), reset value
+RANGE_SCALE_125 = 78589                # the same at 2.0 GS/s, reset value of the 125 MHz part
 RANGE_SCALE_MAX = (1 << 17) - 1
 INDEX_MIN       = 0x8000               # refractive index 1.0 in Q1.15
 INDEX_RESET     = 0xAAA0               # 1.33301
--- a/model/wfpmodel/regs.py
+++ b/model/wfpmodel/regs.py
@@ -49,6 +49,23 @@ RESET = {
 KERNEL_GROUP    = ("kernel", "ref_tap")
 ATTITUDE_GROUP  = ("roll", "pitch")
 
+# ----------------------------------------------------------------------------
+# Parts
+# ----------------------------------------------------------------------------
+
+# Parts are named by their core clock in MHz. The 125 MHz part serves the
+# 2.0 GS/s digitizer and differs only in the reset RANGE_SCALE.
+PART_DEFAULT    = 115
+PART_SCALES     = {115: depth_model.RANGE_SCALE, 125: depth_model.RANGE_SCALE_125}
+part            = PART_DEFAULT
+
+
+def select_part(chosen):
+    """Reset values of the given part for every bank reset from now on."""
+    global part
+    part = chosen
+    RESET["range_scale"] = PART_SCALES[chosen]
+
 
 def kernel_address(tap):
     return KERNEL_BASE + tap
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -692,6 +692,9 @@ class Case:
         config = [MAGIC, LANE_RESET_MIN, LANE_RESET_MIN, LANE_RESET_MIN, LANE_RESET_MIN,
                   RING_RESET_MIN, CORE_RESET_MIN, RING_SKIP,
                   self.limit_us, self.drain_us, self.flags]
+        # The part's word is left out for the 115 MHz part, as in release 2.2's cases
+        if regs.part != regs.PART_DEFAULT:
+            config.append(regs.part)
         dump("config.hex", config)
 
 
@@ -1335,7 +1338,7 @@ def case_corereset():
     number += 1
     case.status_read(time + 40000)
 
-    # A core reset in mid-traffic with RANGE_SCALE at the 125 MHz value
+    # A core reset in mid-traffic with RANGE_SCALE away from its reset value
     range_reset(case, time + 120000, 2300)
     return case
 
@@ -1918,8 +1921,14 @@ def sent_before(case):
     return {sent["shot"].number for sent in case.sent}
 
 
+def written_scale():
+    """The other part's reset RANGE_SCALE, so that every write of it changes the register."""
+    return depth_model.RANGE_SCALE if regs.RESET["range_scale"] == SCALE_125 else SCALE_125
+
+
 def range_scales(case, time, number):
-    """Depths and offsets at the reset RANGE_SCALE, then at 78,589 written over the ring.
+    """Depths and offsets at the reset RANGE_SCALE, then at the other part's value written
+    over the ring.
 
     Returns the time and number of the next shot.
     """
@@ -1935,7 +1944,7 @@ def range_scales(case, time, number):
     before = last_sent(case)
     case.send(Shot(number, seed=number % VARIANTS), time)
     write_ns = window(case, (before, "record"), (number, "dcv_start"), skip=earlier)
-    case.ring_write(write_ns, regs.RANGE_SCALE, 0xFFFE0000 | SCALE_125, number)
+    case.ring_write(write_ns, regs.RANGE_SCALE, 0xFFFE0000 | written_scale(), number)
     case.ring_read(None, regs.RANGE_SCALE)
     number += 1
     time += SHOT_NS
@@ -1990,12 +1999,13 @@ def range_ends(case, time, number):
 
 
 def range_reset(case, time, number):
-    """A core reset in mid-traffic at 78,589: STATUS shows it, then the host writes again.
+    """A core reset in mid-traffic with RANGE_SCALE written away from its reset value:
+    STATUS shows the reset, then the host writes again.
 
     Returns the time and number of the next shot. The pipeline must be empty
     at the given time.
     """
-    case.ring_write(time, regs.RANGE_SCALE, SCALE_125, number)
+    case.ring_write(time, regs.RANGE_SCALE, written_scale(), number)
     case.ring_write(None, regs.STATUS, regs.RESET_SEEN)
     time += 2000
     first = number
@@ -2018,7 +2028,7 @@ def range_reset(case, time, number):
     case.ring_write(frame_ns + 2000, regs.STATUS, 0)
     case.status_read(frame_ns + 3000)
     case.ring_write(frame_ns + 4000, regs.STATUS, regs.RESET_SEEN)
-    case.ring_write(None, regs.RANGE_SCALE, SCALE_125, number)
+    case.ring_write(None, regs.RANGE_SCALE, written_scale(), number)
     case.status_read(frame_ns + 6000)
     case.ring_read(None, regs.RANGE_SCALE)
 
@@ -2212,7 +2222,11 @@ CASES = [case_workload, case_rate, case_skew, case_lanefault, case_lanereset,
 def main():
     parser = argparse.ArgumentParser(description="Write the bench's case files.")
     parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
+    parser.add_argument("--part", type=int, choices=sorted(regs.PART_SCALES),
+                        default=regs.PART_DEFAULT,
+                        help="core clock of the part in MHz, which sets the reset RANGE_SCALE")
     arguments = parser.parse_args()
+    regs.select_part(arguments.part)
     os.makedirs(arguments.out, exist_ok=True)
     for build in CASES:
         case = build()
