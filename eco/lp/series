0001-lp-rtl.patch
0002-lp-assertions.patch
