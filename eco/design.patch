--- a/design.json
+++ b/design.json
@@ -59,8 +59,8 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases/random_1.hex",
-      "tests/cases/random_2.hex"
+      "build/eco/src/cases/random_1.hex",
+      "build/eco/src/cases/random_2.hex"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
@@ -74,8 +74,9 @@
       "+test=banks",
       "+test=registers",
       "+test=saturate",
-      "+test=random +case=tests/cases/random_1.hex",
-      "+test=random +case=tests/cases/random_2.hex"
+      "+test=ring_window",
+      "+test=random +case=build/eco/src/cases/random_1.hex",
+      "+test=random +case=build/eco/src/cases/random_2.hex"
     ]
   },
   "spec": "doc/specification.rst",
