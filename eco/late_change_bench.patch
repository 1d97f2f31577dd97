The late change's expectation in the commit hold check of the seal run: a node check runs during a commit.
--- a/tb/mie_tb_tests.svh
+++ b/tb/mie_tb_tests.svh
@@ -999,7 +999,7 @@
 // COMMIT HOLD
 // The late change's testbench patch sets this bit. A node check then runs during a commit, and only a job that logs into
 // the new epoch waits.
-bit late_change = 0;
+bit late_change = 1;
 
 // Two cache sets of three leaves, with every other block of their paths in a set of its own. The two sets share their
 // level-1 blocks, which keeps the flush short. Leaf 0 of each is written, and reads of the other two evict it to the DRAM.
