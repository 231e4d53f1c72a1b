0001-lp-rtl.patch
