0001-interrupt-rtl.patch
0002-interrupt-documents.patch
0003-interrupt-bench.patch
