--- a/design.json
+++ b/design.json
@@ -1,7 +1,7 @@
 {
   "top": "hurley_sova",
   "files": [
-    "rtl/*.sv"
+    "build/eco/src/rtl/*.sv"
   ],
   "inc": [],
   "clocks": [
@@ -31,7 +31,7 @@
   "bench": {
     "top": "hurley_sova_tb",
     "files": [
-      "tb/*.sv"
+      "build/eco/src/tb/*.sv"
     ],
     "inc": [],
     "data": [
@@ -55,7 +55,7 @@
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "model/hurley_model.py",
+  "model": "build/eco/src/model/hurley_model.py",
   "macros": [
     "fakeram7_128x64",
     "fakeram_256x64"
