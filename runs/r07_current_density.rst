Current density of the supply grids
===================================

The project's IR and EM check (``make check-ir-em``) adds both levels' static drops at 1.25 times peak load
against 2% of the supply, and holds every segment and via of each net's current file to 70% of the
technology LEF's ``DCCURRENTDENSITY`` (mA per um of width for wires, per cut for vias). In run r05 its
current-density half stopped with "cannot judge" on row 166 of the partition's ``VDD.current.csv``.

Cause
-----

That piece runs on Metal1 from (9.865, 778.68) to (9.93, 779.135). Its first end lies on the follow-pin rail,
which the GDS shows at x 1.92 to 1467.84 um and y 778.46 to 778.90 um. Its second end lies only on the Metal1
VDD pin of the cell ``hold6211`` (``sg13g2_dlygate4sd2_1``, placed FS at (9.12, 778.68)), whose pin spans
(9.12, 778.46) to (12.96, 780.005). The grid analysis joins the supply pins of every cell and macro to the
grid, while the check knew only the DEF's special wires and looked pieces up by identical end points. It
also missed the technology LEF's fixed vias, extended wire ends by half their width where the GDS shows
square ends, looked vias up only at their origin although the analysis splits a wide via into single cuts,
and never checked that the DEF was the layout that the currents were solved on.

Fix
---

The check now collects every drawn shape of each supply net: special wires (follow-pin rails, stripes),
via enclosures and cuts from the DEF's via rules and the technology LEF, the block's supply pins, and the
supply pins of placed cells and macros from their LEFs. Shapes are bucketed on a 5 um grid by net and layer.
Each wire piece is matched to the shapes that contain it by layer and position and judged at the narrowest
drawn cross-section along it. Each via piece is matched to the vias whose cuts its two nodes reach through
drawn metal and judged per cut. A piece on no drawn shape fails and is listed, and a DEF whose hash is not
among the sign-off run's inputs is refused. The drop half is unchanged.

``scripts/selftest_ir_em_check.sh`` shows each half failing: a drop over the limit, a Metal5 and a Metal1
rail current over the limit (121.8%), a missing column, and a wire and a via off every drawn shape.

Result on the clean build of run r05
------------------------------------

Every piece was judged (278,561 and 277,945 in the partition's VDD and VSS files, 360,985 and 363,959 at the
top) in 2 min 32 s on one thread, and the check passes. Currents are at 1.25 times peak, and the ratio is to
70% of the limit.

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Worst wire
     - Ratio
     - Worst via
     - Ratio
   * - rfi_band
     - VDD
     - Metal1 at (537.9, 218.74), 0.0333 mA on 0.26 um
     - 18.3%
     - Via1 at (296.47, 453.6), 0.0089 mA a cut
     - 3.2%
   * - rfi_band
     - VSS
     - Metal1 at (952.855, 457.675), 0.0264 mA on 0.26 um
     - 14.5%
     - Via1 at (1054.21, 18.9), 0.0070 mA a cut
     - 2.5%
   * - moraine
     - VDD
     - Metal1 at (1560.33, 970.73), 0.101 mA on 0.26 um
     - 55.7%
     - TopVia2 at (2254.6, 102.06), 0.983 mA a cut
     - 14.0%
   * - moraine
     - VSS
     - Metal1 at (530.955, 975.24), 0.050 mA on 0.26 um
     - 27.5%
     - TopVia2 at (748.08, 35.66), 1.459 mA a cut
     - 20.8%

The worst wires are cell supply pin stubs, judged at their drawn width of 0.26 um. At the top, TopMetal2
reaches 8.5% (19.1 mA on a 20 um strap) and TopMetal1 7.4%; every other layer is below 3%. The drops at 1.25
times peak are 0.030% in the partition and 0.133% at the top, 0.163% together.

Weaknesses
----------

The analysis merges nodes that lie close together, so one via row of a current file can stand for part of a
via's cuts. Each cut is given to the nearest row that reaches its via through drawn metal, and a row left
with no cut is taken as one cut, which errs high (about 15% of the partition's via rows and 18% of the
top's). If every via row were a single cut, the worst VDD via would stand at about 42% at the top (TopVia2)
and 11% in the partition (Via4), worked out from the files' largest via currents and not by a run of the
script. The via reach of 8 um and the six cuts tried per node follow the analysis's node merging; if that
changes, unmatched vias show up as failures. The check refuses DEF polygons, styles and ``+ VIA`` in
special nets, and LEF pin polygons, none of which the layouts use. The release run's figures are in the
README.
