Reference model of release 1.2.1: INFO gives version 0x02, EVENT_COUNT reads modulo 2^16, the error counters saturate,
and the cases of the counters' wrap and of a core reset during rate polls

diff --git a/model/gtl_model.py b/model/gtl_model.py
index 61bf3df..083715a 100644
--- a/model/gtl_model.py
+++ b/model/gtl_model.py
@@ -10,7 +10,7 @@ START_SPACING = 32
 MENU_STEPS = 32
 LATENCY_LIMIT = 52
 MALFORMED_LATENCY_LIMIT = 84
-VERSION = 0x01
+VERSION = 0x02
 
 # Nominal stage offsets from the first instruction's C0
 OPERAND_SELECT_STAGE = 2
@@ -274,6 +274,21 @@ def reduce_field_mask(units):
 READ_ONLY = (STATUS, INFO, EVENT_COUNT, SHORT_COUNT, DROP_COUNT, STRAY_COUNT)
 COUNTERS = (EVENT_COUNT, SHORT_COUNT, DROP_COUNT, STRAY_COUNT)
 
+# Version 0x02 wraps the decision count, so that a rate is a difference of two reads; the error counts saturate
+WRAPPING = (EVENT_COUNT,)
+
+
+def counter_value(name, count):
+    """Return what a counter reads after `count` increments since the core reset."""
+    if name in WRAPPING:
+        return count % (COUNTER_MAX + 1)
+    return min(count, COUNTER_MAX)
+
+
+def decisions_between(previous, current):
+    """Decisions between two EVENT_COUNT reads less than one wrap apart, with no core reset between them."""
+    return (current - previous) % (COUNTER_MAX + 1)
+
 
 class Registers:
     """APB view of the block: address decode, access rules, registers and tables."""
@@ -374,7 +389,7 @@ class Registers:
                 return 0, self.config.encode()
             if detail == INFO:
                 return 0, self.units | (VERSION << 8)
-            return 0, min(self.counters[detail], COUNTER_MAX)
+            return 0, counter_value(detail, self.counters[detail])
         if kind == "reduce":
             return 0, self.reduce[detail]
         if kind == "instruction":
diff --git a/model/make_cases.py b/model/make_cases.py
index e8bcf60..1a1f50e 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -417,6 +417,10 @@ class Case:
         for name in m.COUNTERS:
             self.registers.counters[name] = base[name]
 
+    def rate_poll(self):
+        """Emit a poll of EVENT_COUNT and then CTRL; the bench checks the difference to the poll before."""
+        self.line("rate_poll %d %s" % (self.registers.run, hex32(self.counters_since_reset[m.EVENT_COUNT])))
+
     def join_resets(self):
         """Wait until every background reset has been released."""
         self.line("join")
@@ -1425,6 +1429,35 @@ def build_core_reset(units):
     segment = case.start_segment()
     stream_events(case, segment, 4, 8, 32, words=later[11:19])
     finish(case, segment)
+
+    # Rate polls with a core reset in mid-traffic between two of them, where CTRL.run reads 0 in the second
+    case.write(m.CTRL, 0)
+    case.wait_stopped()
+    case.prepare(tables, reduce, menu, (1, 1), later[19:30])
+    case.write(m.CTRL, 1)
+    case.rate_poll()
+    segment = case.start_segment()
+    stream_events(case, segment, 4, 6, 32, words=later[19:25])
+    case.wait_cycle(segment, 150)
+    release = case.core_reset(segment, 170, 400, 2400)
+    case.join_resets()
+    case.after_core_reset()
+    segment.event(release + 12, random_words(rng, 8))
+    case.close_segment(segment)
+    case.settle(segment)
+    case.rate_poll()
+    case.check_counters()
+
+    # Run again, and the next difference counts the decisions since the second poll
+    case.load_reduce(reduce)
+    case.configure(menu, (1, 1))
+    case.write(m.CTRL, 1)
+    segment = case.start_segment()
+    stream_events(case, segment, 4, 5, 32, words=later[25:30])
+    case.close_segment(segment)
+    case.settle(segment)
+    case.rate_poll()
+    case.check_counters()
     return case
 
 
@@ -1706,6 +1739,34 @@ def build_readback(units):
     return case
 
 
+# The full-length run outside the regular set
+
+WRAP_TEMPLATES = 16
+
+
+def build_event_wrap(units):
+    """Tables and template events of the full-length run past the wrap of EVENT_COUNT.
+
+    The bench plays the segment's events over and over, one every 32 cycles, and
+    expects each template's decision from these files. The events are short by
+    one word, so SHORT_COUNT saturates while EVENT_COUNT wraps.
+    """
+    case = Case("event_wrap", units, 1)
+    rng = case.rng
+    tables = m.Tables(units)
+    fill_lookup_physical(tables)
+    build_menu(rng, tables, 0, 8, grid=8)
+    reduce = random_reduce(rng, units)
+    streams = [random_words(rng, 8, m.EVENT_WORDS - 1) for _ in range(WRAP_TEMPLATES)]
+    case.prepare(tables, reduce, 0, (1, 1), streams)
+    case.write(m.CTRL, 1)
+    case.rate_poll()
+    segment = case.start_segment()
+    stream_events(case, segment, 4, WRAP_TEMPLATES, 32, words=streams)
+    case.close_segment(segment)
+    return case
+
+
 RUNS = (
     ("workload", build_workload),
     ("idle", build_idle),
@@ -1721,6 +1782,11 @@ RUNS = (
     ("test_reset", build_test_reset),
 )
 
+# Runs outside the regular set
+EXTRA_RUNS = (
+    ("event_wrap", build_event_wrap),
+)
+
 
 # Replay of the written files
 
@@ -1888,12 +1954,20 @@ def self_test():
     third = m.Opening(3, 33, [0], [33], close=36, reason="idle")
     outcomes = m.schedule([first, second, third], lambda opening: 1, lambda start: 32)
     assert outcomes[2].reason == "banks"
+    # Counters wrap or saturate by kind, and a rate is a difference across the wrap
+    registers = m.Registers(16)
+    assert registers.read(m.INFO) == (0, 0x0210)
+    registers.counters.update({m.EVENT_COUNT: 0x10001, m.SHORT_COUNT: 0x10001, m.DROP_COUNT: 0xFFFF, m.STRAY_COUNT: 0x10000})
+    assert [registers.read(name)[1] for name in m.COUNTERS] == [0x0001, 0xFFFF, 0xFFFF, 0xFFFF]
+    registers.counters[m.EVENT_COUNT] = 0x10000
+    assert registers.read(m.EVENT_COUNT) == (0, 0)
+    assert m.decisions_between(0xF000, 0x2000) == 0x3000
 
 
 def watchdog_us(case):
     accesses = sum(1 for text in case.control if text.split()[0] in (
         "write", "read", "poll", "write_when_stopped", "counter", "read_outcome", "read_old_or_new",
-        "read_written", "apb_reset_in_write", "core_reset_in_write"))
+        "read_written", "apb_reset_in_write", "core_reset_in_write", "rate_poll"))
     polls = sum(1 for text in case.control if text.split()[0] in ("poll", "write_when_stopped"))
     cycles = sum(segment.latest + 200 for segment in case.segments)
     return int(500 + 2 * accesses + 40 * polls + 0.05 * cycles)
@@ -1913,7 +1987,7 @@ def main():
         folder = os.path.join(arguments.out, "u%d" % units)
         if not arguments.check:
             os.makedirs(folder, exist_ok=True)
-        for name, builder in RUNS:
+        for name, builder in RUNS + EXTRA_RUNS:
             case = builder(units)
             case.watchdog_us = watchdog_us(case)
             texts = case.files()
