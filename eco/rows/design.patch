diff --git a/design.json b/design.json
index 513cff1..06e942f 100644
--- a/design.json
+++ b/design.json
@@ -41,7 +41,9 @@
       "+test=resetsweep",
       "+test=hold",
       "+test=config",
-      "+test=bist"
+      "+test=bist",
+      "+test=rows",
+      "+test=rowlimit"
     ]
   },
   "spec": "doc/index.rst",
