diff -ruN a/tb/fde_chan_tb.sv b/tb/fde_chan_tb.sv
--- a/tb/fde_chan_tb.sv
+++ b/tb/fde_chan_tb.sv
@@ -247,8 +247,21 @@
     end
   endfunction
 
+  // Cases are read from the tree that holds this file, so that a patched copy of the sources plays
+  // its own patched cases
+  function automatic string case_folder();
+    string bench = `__FILE__;
+    int cut = bench.len() - 1;
+    for (int level = 0; level < 2; level++) begin
+      cut--;
+      while (cut >= 0 && bench.getc(cut) != "/")
+        cut--;
+    end
+    return cut < 0 ? "tests/cases" : {bench.substr(0, cut), "tests/cases"};
+  endfunction
+
   function automatic int open_file(string name, string stem);
-    string path = $sformatf("tests/cases/%s/%s.txt", name, stem);
+    string path = $sformatf("%s/%s/%s.txt", case_folder(), name, stem);
     int fd = $fopen(path, "r");
     if (fd == 0)
       abort_run({"cannot open ", path});
@@ -1006,6 +1019,11 @@
         || (want.known && got.data != want.data))
       fail($sformatf("output %0d: expected %s, got %s", index, show(want), show(got)));
 
+    // Both parts of an equalized bin saturate to [-32767, 32767]
+    if (want.known && (got.data[31:16] == 16'h8000 || got.data[15:0] == 16'h8000))
+      fail($sformatf("output %0d: X%0d of bin %03h holds -32768, outside [-32767, 32767]", index, got.sel + 1,
+                     got.bin));
+
     if (measuring() && got.sel) begin
       b_bin_t bin = b_bins.size() > 0 ? b_bins.pop_front() : '{-1, '0};
       if (bin.cycle == -1 || bin.bin != got.bin)
diff -ruN a/tb/fde_top_tb.sv b/tb/fde_top_tb.sv
--- a/tb/fde_top_tb.sv
+++ b/tb/fde_top_tb.sv
@@ -197,6 +197,19 @@
   endfunction
 
   // Case files
+  // Cases are read from the tree that holds this file, so that a patched copy of the sources plays
+  // its own patched cases
+  function automatic string case_folder();
+    string bench = `__FILE__;
+    int cut = bench.len() - 1;
+    for (int level = 0; level < 2; level++) begin
+      cut--;
+      while (cut >= 0 && bench.getc(cut) != "/")
+        cut--;
+    end
+    return cut < 0 ? "tests/cases" : {bench.substr(0, cut), "tests/cases"};
+  endfunction
+
   function automatic stim_t make_stim(byte op, int kind, int last, logic [31:0] value);
     stim_t s;
     s.op = op;
@@ -293,8 +306,8 @@
     end
     for (int c = 0; c < CHANNELS; c++) begin
       int link = (c + rotate) % CHANNELS;
-      read_stimulus(link, $sformatf("tests/cases/%s/in%0d.txt", name, c));
-      read_expected(link, $sformatf("tests/cases/%s/out%0d.txt", name, c));
+      read_stimulus(link, $sformatf("%s/%s/in%0d.txt", case_folder(), name, c));
+      read_expected(link, $sformatf("%s/%s/out%0d.txt", case_folder(), name, c));
     end
     for (int c = 0; c < CHANNELS; c++) begin
       barriers[c] = 0;
@@ -580,6 +593,11 @@
         || (want.known && got.data != want.data))
       fail($sformatf("channel %0d item %0d: expected %s, got %s", c, index, show(want), show(got)));
 
+    // Both parts of an equalized bin saturate to [-32767, 32767]
+    if (want.known && (got.data[31:16] == 16'h8000 || got.data[15:0] == 16'h8000))
+      fail($sformatf("channel %0d item %0d: X%0d of bin %03h holds -32768, outside [-32767, 32767]", c, index,
+                     got.sel + 1, got.bin));
+
     // Latency pairs every X2 item with the oldest B bin, which holds in the workload alone
     if (current == "workload" && got.sel) begin
       b_bin_t bin = b_bins[c].size() > 0 ? b_bins[c].pop_front() : '{-1, '0};
