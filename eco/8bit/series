0001-8bit-rtl.patch
