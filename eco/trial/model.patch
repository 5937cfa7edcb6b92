diff -ruN a/model/wfe_model.py b/model/wfe_model.py
--- a/model/wfe_model.py
+++ b/model/wfe_model.py
@@ -4,7 +4,8 @@
 lane, the result beats in the order the lane must send them.  It has no notion
 of cycles: flow control, stalls and the waiting of peer-bounded results change
 when a beat leaves, never what it carries.  The range revision, with its kind 3
-frames, is selected by Engine(revision="range").
+frames, is selected by Engine(revision="range"), and the trial rule of the metal-only
+ECO, which belongs to neither revision, by Engine(revision="range", trial=True).
 """
 
 import bisect
@@ -134,10 +135,12 @@
 
 
 class Engine:
-    def __init__(self, deque_depth=DEQUE_DEPTH, revision="base"):
+    def __init__(self, deque_depth=DEQUE_DEPTH, revision="base", trial=False):
         assert revision in REVISIONS
+        assert not trial or revision == "range"
         self.deque_depth = deque_depth
         self.revision = revision
+        self.trial = trial
 
     def walks(self, word):
         """True for a word whose rows take their heads from the range revision's head walk."""
@@ -145,6 +148,11 @@
         return (self.revision == "range" and kind == RANGE_OFFSET and function in AGGREGATES
                 and not self.config_error(word))
 
+    def chains(self, word):
+        """True for a kind 3 COUNT, MIN or MAX word under the trial rule, whose rows take the inexact bit of
+        the row before them in the query."""
+        return self.trial and self.walks(word) and decode_word(word)[0] != FN_SUM
+
     def config_error(self, word):
         function, kind, preceding = decode_word(word)
         if function > FN_DENSE_RANK:
@@ -204,6 +212,8 @@
         # per-partition values of every lane
         for partition in partitions:
             self.evaluate(partition)
+        if self.trial:
+            self.chain(row_beats)
 
         results = [[] for _ in range(LANES)]
         for record in row_beats:
@@ -215,11 +225,30 @@
                     if row is None or error:
                         continue
                     data[slot], flag = row["results"][lane]
+                    if self.chains(record["words"][lane]):
+                        flag = int(row["end"]["chained"][lane])
                     inexact |= flag << slot
                 results[lane].append(Result(data, record["tag"], record["mask"],
                                             inexact, error, record["last"]))
         return results
 
+    def chain(self, row_beats):
+        """Trial rule: under a kind 3 COUNT, MIN or MAX word a row is marked when its own frame, from its head
+        to the row itself, is inexact, or when the valid row before it in the query is marked. The mark passes
+        from row 3 of a beat to the next beat until a beat with tlast or under another word, and an invalid
+        row breaks it. A row returns the mark of the last row of its peer group."""
+        for lane in range(LANES):
+            carried = False
+            for record in row_beats:
+                chained = self.chains(record["words"][lane])
+                for row in record["rows"]:
+                    if row is None:
+                        carried = False
+                        continue
+                    carried = row["own"][lane] or (chained and carried)
+                    row.setdefault("chained", [False] * LANES)[lane] = carried
+                carried = chained and carried and not record["last"]
+
     def evaluate(self, partition):
         rows = partition["rows"]
         count = len(rows)
@@ -279,7 +308,17 @@
         for pos, row in enumerate(rows):
             row["results"] = []
             row["frames"] = []
+            row["own"] = []
+            row["end"] = rows[group_end[pos]]
             for word in partition["words"]:
+                own = False
+                if word in heads and self.chains(word):
+                    head = heads[word][pos]
+                    if decode_word(word)[0] == FN_COUNT:
+                        own = pos - row["slot"] - head > RANGE_REACH
+                    else:
+                        own = pos - head + 1 > self.deque_depth
+                row["own"].append(own)
                 if self.config_error(word):
                     row["results"].append((0, 0))
                     row["frames"].append(None)
