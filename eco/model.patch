# ----------------------------------------------------------------------------
# model.patch               Refused shots counted once, reference model
# ----------------------------------------------------------------------------

--- a/model/wfpmodel/receive.py
+++ b/model/wfpmodel/receive.py
@@ -129,8 +129,9 @@
 def run_shot(lanes, starts, first_ns, resets, strict):
     """Follow the pops of one aligned shot.
 
-    Returns (event, positions): event is None for a complete shot, else a
-    drop dictionary, and positions are where each lane resumes its search.
+    Returns (event, positions, end_ns): event is None for a complete shot,
+    else a drop dictionary, positions are where each lane resumes its search,
+    and end_ns is the time of the last pop or of the drop.
     """
     pop_ns = first_ns
     popped = [starts[lane] + 1 for lane in range(LANES)]
@@ -138,7 +139,7 @@
     for index in range(1, LAST_INDEX + 1):
         needed = list(needed_lanes(index))
         if any(popped[lane] >= len(lanes[lane]) for lane in needed):
-            return {"cause": "end", "lanes": 0, "index": index}, popped
+            return {"cause": "end", "lanes": 0, "index": index}, popped, pop_ns
 
         arrival = {lane: lanes[lane][popped[lane]][0] for lane in needed}
         ready_ns = max(max(arrival.values()), pop_ns + CORE_NS)
@@ -153,8 +154,10 @@
                     raise Uncertain(f"lane resets at {fall_ns:.1f} ns fall within two core cycles")
                 positions = list(popped)
                 positions[lane] = first_after(lanes[lane], popped[lane], fall_ns)
-                return {"cause": RESET, "lanes": 1 << lane, "index": index,
-                        "after_first": True, "reset": reset}, positions
+                drop = {"cause": RESET, "lanes": 1 << lane, "index": index,
+                        "after_first": True, "reset": reset,
+                        "time_ns": fall_ns + 2.5 * CORE_NS}
+                return drop, positions, drop["time_ns"]
 
         # Marker inside the shot, the transmit header words excepted
         inside = [lane for lane in needed
@@ -183,21 +186,24 @@
             positions = list(popped)
             for lane in overflowed:
                 positions[lane] = first_after(lanes[lane], popped[lane], overflow_ns)
-            return {"cause": OVERFLOW, "lanes": sum(1 << lane for lane in fault),
-                    "index": index, "after_first": True}, positions
+            drop = {"cause": OVERFLOW, "lanes": sum(1 << lane for lane in fault),
+                    "index": index, "after_first": True, "time_ns": overflow_ns}
+            return drop, positions, drop["time_ns"]
 
         if inside:
             positions = list(popped)
             for lane in inside:
                 positions[lane] = past_marker(lane, lanes[lane], positions[lane])
-            return {"cause": MARKER_INSIDE, "lanes": sum(1 << lane for lane in inside),
-                    "index": index, "after_first": True}, positions
+            drop = {"cause": MARKER_INSIDE, "lanes": sum(1 << lane for lane in inside),
+                    "index": index, "after_first": True,
+                    "time_ns": max(marker_ns, pop_ns + CORE_NS)}
+            return drop, positions, drop["time_ns"]
 
         pop_ns = ready_ns
         for lane in needed:
             popped[lane] += 1
 
-    return None, popped
+    return None, popped, pop_ns
 
 
 # ----------------------------------------------------------------------------
@@ -235,7 +241,10 @@
     given, the window and guard are decided in exact core cycles instead.
 
     Returns {"shots": [...], "drops": [...], "events": [...]}, events holding
-    both in order.
+    both in order. An aligned shot carries aligned_ns, the time of its last
+    marker, and done_ns, that of its last pop. Every drop carries time_ns, the
+    time of its decision, and a drop after the markers also aligned_ns. A shot
+    that the streams end inside is given last, as ("cut", {"aligned_ns": ...}).
     """
     lanes = [timed(stream) for stream in lane_streams]
     position = [0] * LANES
@@ -292,7 +301,7 @@
         if not all(in_window):
             fault = [lane for lane in range(LANES) if not in_window[lane]]
             drop = {"cause": WINDOW, "lanes": sum(1 << lane for lane in fault),
-                    "after_first": False}
+                    "after_first": False, "time_ns": window_ns}
             events.append(("drop", drop))
             guard_ns = window_ns + GUARD_CYCLES * CORE_NS
             if core_clock:
@@ -309,15 +318,19 @@
 
         first_ns = max(lanes[lane][markers[lane]][0] for lane in range(LANES))
         active = [item for item in pending if item[1] + 2.5 * CORE_NS >= first_ns]
-        event, resume = run_shot(lanes, markers, first_ns, active, strict)
+        event, resume, end_ns = run_shot(lanes, markers, first_ns, active, strict)
         if event is None:
-            events.append(("shot", assemble(lanes, markers)))
+            shot = assemble(lanes, markers)
+            shot.update(aligned_ns=first_ns, done_ns=end_ns)
+            events.append(("shot", shot))
         elif event["cause"] == "end":
+            events.append(("cut", {"starts": tuple(markers), "aligned_ns": first_ns}))
             break
         else:
             if event["cause"] == RESET:
                 pending.remove(event.pop("reset"))
             event["starts"] = tuple(markers)
+            event["aligned_ns"] = first_ns
             events.append(("drop", event))
         position = resume
 
--- a/model/wfpmodel/top.py
+++ b/model/wfpmodel/top.py
@@ -10,6 +10,7 @@
 from . import surface as surface_model
 
 DROP_MAX        = 255
+TOTAL_MAX       = 65535
 
 # A core reset also holds every lane end in reset, and its synchronizer takes
 # three lane edges after the release, so earlier words never reach the FIFOs
@@ -54,12 +55,14 @@
         self.bank = regs_model.RegisterBank()
         self.surface = surface_model.SurfaceModel()
         self.drops = 0
+        self.drop_total = 0
 
     def write(self, address, data):
         self.bank.edge(write=(address, data))
 
     def drop(self, count=1):
         self.drops += count
+        self.drop_total = min(self.drop_total + count, TOTAL_MAX)
 
     def process(self, shot, depth_writes=()):
         """One aligned shot, as the receive model assembles it.
@@ -102,7 +105,7 @@
 # Whole block
 # ----------------------------------------------------------------------------
 
-def run(lane_streams, writes=None, lane_resets=(), core_resets=(), strict=True):
+def run(lane_streams, writes=None, lane_resets=(), core_resets=(), strict=True, nobuf=()):
     """Expected outcome of a whole case.
 
     lane_streams holds four lists of (time_ns, word), the time being the lane
@@ -113,16 +116,25 @@
     (lane, fall_ns, rise_ns) and core_resets (fall_ns, rise_ns). A core reset
     clears the registers, so writes before it are given again after it.
 
-    Returns the events in order: ("record", result), ("drop", drop) and
-    ("reset", fall_ns).
+    nobuf holds (from_ns, to_ns) spans in which both input buffer sets are
+    taken. A shot whose markers align inside one is refused: it is counted
+    once, at its markers, gives no record, and a later alignment drop of it is
+    not counted again.
+
+    Returns the events in order: ("record", result), ("drop", drop),
+    ("cut", shot) for a shot that a core reset cuts off, and
+    ("reset", rise_ns). A record carries aligned_ns and done_ns, and a drop
+    time_ns, drop_total after it, and refused.
     """
     writes = writes or {}
     block = Block()
     events = []
+    carried = []
     edges = [(-1.0, 0.0)] + sorted(core_resets) + [(float("inf"), float("inf"))]
     for (_, rise_ns), (next_fall_ns, _) in zip(edges, edges[1:]):
         if rise_ns > 0:
             block.reset_core()
+            carried = []
             events.append(("reset", rise_ns))
         begin_ns = rise_ns + RESET_SETTLE_NS if rise_ns > 0 else rise_ns
         segment = [[(time, word) for time, word in lane if begin_ns <= time < next_fall_ns]
@@ -130,12 +142,34 @@
         resets = [item for item in lane_resets if begin_ns <= item[1] < next_fall_ns]
         aligned = receive_model.align(segment, resets, strict)
         for kind, item in aligned["events"]:
+            aligned_ns = item.get("aligned_ns")
+            refused = aligned_ns is not None and any(low <= aligned_ns < high
+                                                     for low, high in nobuf)
+
+            # A shot cut off by a core reset is counted only if it was refused
+            if kind == "cut" and not refused:
+                events.append(("cut", item))
+                continue
+
+            # A refused shot sent whole is lost at its markers
+            if kind in ("shot", "cut") and refused:
+                if kind == "shot":
+                    carried += list(writes.get(item["tx_header"][0], ()))
+                item = {"cause": "refused", "lanes": 0, "after_first": True,
+                        "starts": item["starts"], "aligned_ns": aligned_ns,
+                        "time_ns": aligned_ns}
+                kind = "drop"
+
             if kind == "drop":
                 block.drop()
-                events.append(("drop", item))
+                events.append(("drop", dict(item, refused=refused,
+                                            drop_total=block.drop_total)))
                 continue
             number = item["tx_header"][0]
-            for address, data in writes.get(number, ()):
+            for address, data in carried + list(writes.get(number, ())):
                 block.write(address, data)
-            events.append(("record", block.process(item, writes.get((number, "depth"), ()))))
+            carried = []
+            result = block.process(item, writes.get((number, "depth"), ()))
+            result.update(aligned_ns=aligned_ns, done_ns=item["done_ns"])
+            events.append(("record", result))
     return events
