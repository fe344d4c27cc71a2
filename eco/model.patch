# ----------------------------------------------------------------------
# model.patch : ECO 1, compressed block count in the model's reply
# ----------------------------------------------------------------------

diff -ruN a/model/qzpe_model.py b/model/qzpe_model.py
--- a/model/qzpe_model.py
+++ b/model/qzpe_model.py
@@ -777,10 +777,10 @@
     return beats
 
 
-def reply_beat(opcode, tag, code, loaded, word1, word2, errors):
+def reply_beat(opcode, tag, code, loaded, word1, word2, errors, blocks=0):
     value = (0x80 | opcode) | (tag << 8) | (code << 16) | (int(loaded) << 24) | \
         ((word1 & 0xFFFFFFFF) << 32) | ((word2 & 0xFFFFFFFF) << 64) | \
-        (min(errors, 0xFFFF) << 96)
+        (min(errors, 0xFFFF) << 96) | ((blocks & 0xFFFF) << 112)
     return OutBeat(1, 1, 0xFFFF, value.to_bytes(16, "little"))
 
 
@@ -858,10 +858,10 @@
         return errors
 
     # replies
-    def reply(self, opcode, tag, code, word1=0, word2=0, errors=0):
+    def reply(self, opcode, tag, code, word1=0, word2=0, errors=0, blocks=0):
         self.replies.append(ReplyRecord(opcode, tag, code))
         self.output.append(reply_beat(opcode, tag, code, len(self.loaded) != 0,
-                                      word1, word2, errors))
+                                      word1, word2, errors, blocks))
 
     # commands
     def load(self, tag, base, length):
@@ -895,7 +895,7 @@
                                        frame, sequences, encoder.read_errors,
                                        encoder.stats))
         self.reply(OP_ENCODE, tag, code, word1=len(frame), word2=sequences,
-                   errors=encoder.read_errors)
+                   errors=encoder.read_errors, blocks=encoder.stats.compressed_blocks)
 
     def status(self, tag):
         self.reply(OP_STATUS, tag, CODE_OK, word1=len(self.loaded),
