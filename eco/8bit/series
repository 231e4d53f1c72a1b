0001-8bit-rtl.patch
0002-8bit-bench.patch
0003-8bit-documents.patch
