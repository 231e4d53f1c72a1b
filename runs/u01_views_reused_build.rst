u01 views and clock report in a reused build
============================================

The low-power revision's and the compact derivative's make files write
their views and clock report through a sub-make that holds the final layout
files as old (``make -o``), so that it never runs a layout stage.
In a build that already held views and a clock report, a changed layout
therefore left both stale until they were deleted (seen in run c08).
Since commit 46a878b the views and the clock report follow a digest of the
final layout's content, the view and clock scripts, the settings and the
constraints, as the other stages do, while the layout files stay held as
old.

Run u01 was made in a reused clone of commit 52fc6e6 with the
``flow/flow.mk`` of commit 46a878b, at 4 threads.
Each step's files were listed by sha256 and date before and after.

=====  ==================================================  =======  ==============================================
step   command                                             wall     result
=====  ==================================================  =======  ==============================================
1      ``make compact``                                    98 s     final layout, setup +111.8 ps in the flow
2      ``make views``                                      131 s    the closed design's views, 81 view checks
3      ``make compact-views compact-clock-report``         45 s     views, abstract order and clock checks pass
4      the same, no change                                 2 s      40 files identical in content and date
5      ``make compact`` with a scratch settings file that  80 s     every final layout file new, setup +153.4 ps
       adds ``set place_density 0.65``
6      step 3 with the old ``flow/flow.mk``                2 s      "Nothing to be done for 'clock-report'",
                                                                    every view and report from step 3
7      step 3 with the new ``flow/flow.mk``                46 s     every view, check report and clock report
                                                                    rewritten
8      the same, no change                                 3 s      identical
9      the closed design's final files touched, ``make     1 s      nothing rewritten
       views clock-report``
10     ``make lp-views lp-clock-report``                   114 s    81 view checks, 152 of 152 abstract pins
                                                                    equal to the production part's
=====  ==================================================  =======  ==============================================

Step 6 reproduces the fault and step 7 shows the fix on the same layout
change (sha256, first 16 digits)::

    file                                  step 3             step 7
    final.odb                             0c8d1a2fba2959cd   84b3ab65594bc9a6
    views/altair_map_compact.v            f1cfcfc27f054142   a79633fcf92ac7a3  (the new final.v)
    views/altair_map_compact_func_slow.lib  814d67652f2416a6   1ad82e1a00a05751
    views/altair_map_compact_func_slow.sdc  b4637ddc02713e78   0056103fca0f6e6b
    reports/clock_slow.rpt                574b54159ec31f69   9b50ddfb30761352

All six timing models, six constraint files, eleven check reports, the
views report and three clock reports changed.
The abstract was written again with the same content, since no pin moved.
With the derivative's settings restored, every file matched step 1's
again except the GDS, whose merge is not byte for byte repeatable, and the
files made from it.

Not run: the late change's, the interrupt's and the grade's views and clock
reports, whose rules are the same shared ones.
The late change's and the interrupt's own checks on their final netlists
(``eco-checks``, ``metal-checks``) also run in a sub-make that holds the
layout as old; they follow a digest of the routed netlist, its layout and
the synthesis netlist in the same way since commit cd0e9f4, which was not
run in a reused build.
