.. ----------------------------------------------------------------------------
.. README.rst
.. Table of the layout and sign-off runs
.. ----------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record in this folder. The runs are
listed in the following table. Slack is at SS, 0.63 V, 100 C in ``func``
with 5% OCV and the clock uncertainties, in ns. Area is the standard-cell
area reported by the flow, macros excluded.

===  ========  ==========================  =========  ========  ========  ==========  =========  =========  ===========
Run  Commit    Stage reached               WNS core   WNS fab   TNS       Hold WNS    Overflow   DRC        Area (um2)
===  ========  ==========================  =========  ========  ========  ==========  =========  =========  ===========
01   96e8e30   synthesis                   +0.014 e   n/a       n/a       n/a         n/a        n/a        16,065
02   65df86a   detailed placement          +0.039     +0.313    0.000     +0.029      none       n/a        17,698
03   743cb6f   mutants (RTL)               n/a        n/a       n/a       n/a         n/a        n/a        n/a
04   743cb6f   GDS and sign-off            +0.029 w   w         0.000     +0.008 w    none       3 rules    11,524
05   b60afe6   GDS and sign-off            +0.022 w   w         0.000     +0.007 w    none       0          11,518
06   62a003b   GDS, IR, own checks         n/a        n/a       n/a       n/a         none       n/a        n/a
07   47ec1e5   make signoff, clean clone   +0.038 w   w         0.000     +0.008 w    none       0          11,317
08   0667f36   release, clean clone        +0.025 w   w         0.000     +0.007 w    none       0          11,365
09   b144705   release 1.0.1, clean clone  +0.025 w   w         0.000     +0.007 w    none       0          11,365
10   12a9a5e   release 1.1, clean clone    +0.026 w   w         0.000     +0.008 w    none       0          11,349
11   12a9a5e   DRC draws, release 1.1      n/a        n/a       n/a       n/a         n/a        0          n/a
12   12a9a5e   DRC in forty draws, 1.1     n/a        n/a       n/a       n/a         n/a        0          n/a
13   9be4246   release 1.2, clean clone    +0.025 w   w         0.000     +0.007 w    none       0          11,585
14   a5d7c13   release 1.3, clean clone    +0.031 w   w         0.000     +0.006 w    none       0          11,594
15   4457346   release bars, run 14 build  +0.031 w   w         0.000     +0.006 w    none       0          11,594
16   25a0eb8   release 1.4, clean clone    +0.046 w   w         0.000     +0.008 w    none       0          11,572
===  ========  ==========================  =========  ========  ========  ==========  =========  =========  ===========

An ``e`` marks synthesis's own estimate of the layout, and a ``w`` the
worst over both clocks, all three modes and both corners as sign-off reports
it. Placed figures use ideal clocks; figures after the clock tree use the
propagated tree and extracted parasitics. Area from run 04 on is sign-off's
standard-cell area without fill, taps and macros. Run 06 judged each
layout by the ``ir`` check, the router and the own checks alone. Run 11
judged the layout of release 1.1 (commit ``12a9a5e``, the main build's
layout, equal to run 10's) by 19 further draws of the ``drc`` check alone,
with the scripts of the commit that records it; its DRC figure is for the
292 windows that these and run 10's five draws judged. Run 12 judged the
same layout (built again from the sources, with views byte-equal to those
of release 1.1) by the sign-off run's draw and 16 further seeds, with the
scripts of its record's commit; its DRC figure is for the 324 windows that
the forty draws of runs 10 to 12 judged.
Run 13 is release 1.2, with spare cells and revision cells in the base
layers. Run 14 is release 1.3, a new layout from synthesis with each
frame's block count in the window memory, now a 256x128 macro, the scan
enable timed in shift, and power and IR drop over the workload's full-load
window. Run 15 ran the release bars again on run 14's build, with the
predictor's memories listed as a miss in ``signoff/pending``. Run 16 is
release 1.4, a new layout from synthesis with the predictor's stale slots
retired at each frame end.
``runs/signoff.csv`` holds the figures of run 16, written by
``signoff run --record`` in ``make signoff``.

The layout pictures are ``lka_placed.png`` (run 02, ``make picture``, from
the placed DEF by ``flow/picture.tcl``), ``lka_final.png`` (run 16,
``make picture-final``, signal layers of the final GDS by
``flow/picture_gds.py``) and ``lka_units.png`` (run 16, ``make
picture-units``, the final placement coloured by unit with the spare
clusters and revision cells marked, by ``scripts/picture_units.py``). They
are reduced with ImageMagick (``convert -resize 600x -colors 64``, and
1000 pixels wide for the unit picture).
