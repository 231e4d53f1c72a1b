8-bit derivative documents: the specification at width 8, with the LLR bound, the bins reached and the two-macro store

--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -58,8 +58,8 @@
 ~~~~~~~~~~~~~
 
 Metrics are likelihoods, so a larger value is better everywhere.
-With ``W`` the state-metric width (parameter ``SM_WIDTH``, 8 to 10, 10 in this
-design):
+With ``W`` the state-metric width (parameter ``SM_WIDTH``, 8 to 10, 8 in this
+derivative, where ``Dmax`` is 15 and ``Bmax`` 30):
 
 =====================  ==========================================================
 quantity               definition
@@ -132,6 +132,11 @@
 ``L1[t]``               track 1, ``y[t]``    ``x[t]``
 ======================  ===================  ==================
 
+Flipping one decided bit changes four distances, each within ``[0, Dmax]``,
+so ``|L|`` is at most ``4 * Dmax = 60`` at ``W`` = 8.
+At ``BIN_SHIFT`` 0 the bins reached run from 4 to 124, and the clamp never
+acts at this width.
+
 The histogram has two sets.
 Each set has four 128-word macros, one for each counter group, and each
 64-bit word holds two 32-bit counters for one bin, the low half for the other
@@ -398,13 +403,18 @@
 ============================  =====  ========================  ==================================================
 sample bank                   4      ``fakeram7_64x21``        one window each, bits 6:0 ``r0``, 13:7 ``r1``,
                                                                14 ``x``, 15 ``y``, bits 20:16 written 0 and unread
-forward-metric store          3      ``fakeregfile_128x64``    address ``{half, t}``, one word of 16 state
+forward-metric store          2      ``fakeregfile_128x64``    address ``{half, t}``, one word of 16 state
                                                                metrics (state ``s`` at bits ``W*s`` and up),
-                                                               split over the three macros
+                                                               split over the two macros
 histogram                     8      ``fakeregfile_128x64``    macro = set, track and that track's written bit,
                                                                word = bin
 ============================  =====  ========================  ==================================================
 
+The derivative's word is 16 x 8 = 128 bits, so its store is two macros and
+the block has 14, against three stores and 15 macros at widths 9 and 10.
+A third store would hold only zeros at this width.
+The two-macro store is a requirement of this derivative.
+
 Only the wrappers ``amap_sram_bank`` and ``amap_regfile`` name the macros.
 The kit ships no usable simulation model of either, so the project writes
 its own (``models/``).
@@ -426,7 +436,7 @@
                           forward-metric store and the LLR unit
 ``amap_branch_metric``    distances and 64 branch metrics, pipelined (two instances)
 ``amap_acs_array``        16 ACS units, forward or backward (two instances)
-``amap_metric_store``     three two-port macros, 192-bit words
+``amap_metric_store``     one two-port macro for each 64 bits of the word, two at width 8
 ``amap_llr``              re-reference, 64 sums, four 32-input max trees, two differences
 ``amap_histogram``        binning, read-increment-write with forwarding, access set, firmware
                           access, clear
@@ -573,7 +583,7 @@
 west edge, middle               ``smp_*`` pins, the four sample banks in a column flush with the edge,
                                 pins facing east
 west channel                    window writer, bank multiplexers, port buffers
-west macro column               the three forward-metric stores stacked at x about 12 um, pins east
+west macro column               the two forward-metric stores stacked at x about 12 um, pins east
 centre west                     branch metrics, both ACS arrays, LLR sums
 centre                          LLR max trees
 east                            histogram macros as two blocks, one for each track, each of two
