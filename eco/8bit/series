0001-8bit-rtl.patch
0002-8bit-bench.patch
