0001-overflow-rtl.patch
0002-overflow-documents.patch
0003-overflow-bench.patch
