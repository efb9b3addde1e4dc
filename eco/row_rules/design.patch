diff --git a/design.json b/design.json
index 305deb0..ff58a8c 100644
--- a/design.json
+++ b/design.json
@@ -43,7 +43,7 @@
       "+test=config",
       "+test=bist",
       "+test=rows",
-      "+test=rowlimit",
+      "+test=rowrules",
       "+test=longidle"
     ]
   },
