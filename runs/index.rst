..
   ----------------------------------------------------------------
   index.rst
   Table of implementation runs
   ----------------------------------------------------------------

=================
Run records
=================

Every run that decided something is listed below, failed ones too, with
its own record beside this file. Slacks are at the slow corner (SS,
0.63 V, 100 C) in picoseconds, with 5% OCV and the specification's
uncertainties. Before the clock tree, clocks are ideal and parasitics are
estimated from placement. A dash means that the stage did not reach the
figure. Area is the placed cell area (standard cells, taps and buffers,
without macros or partitions).

.. table:: Runs

   ======  =================================  ===========  =========  ==========  ===========  ==========  =========  ===========  ============
   Run     Purpose                            Level        Stage      WNS (ps)    TNS (ps)     Hold (ps)   Overflow   DRC count    Area (um2)
   ======  =================================  ===========  =========  ==========  ===========  ==========  =========  ===========  ============
   01      First synthesis, VC_COUNT choice   cfm_port     synthesis  -63         -5,989       --          --         --           1,742
   01      First synthesis, VC_COUNT choice   cfm_top      synthesis  +5          --           --          --         --           7,110
   02      First placement at VC_COUNT 16     cfm_port     placement  +8.3        0            not run     not run    not run      2,982
   02      First placement at VC_COUNT 16     cfm_top      placement  -74.4       -142.8       not run     not run    not run      29,326 [#top]_
   03      Scan-port share 10% (reverted)     cfm_port     placement  +9.2        0            not run     not run    not run      2,985
   03      Scan-port share 10% (reverted)     cfm_top      placement  -31.4       -31.4        not run     not run    not run      29,331 [#top]_
   04      First layout to GDS                cfm_port     GDS        +27.2       0            +12.4 (FF)  0 [#ovf]_  0 [#drc]_    3,261
   04      First layout to GDS                cfm_top      GDS        +52.9       0            +7.6 (FF)   0 [#ovf]_  0 [#drc]_    30,526 [#top]_
   05      First whole sign-off               cfm_port     sign-off   +5.8 (FF)   0            +12.4 (FF)  0          0            3,215
   05      First whole sign-off               cfm_top      sign-off   +29.9 (FF)  0            +7.6 (FF)   0          0            30,526 [#top]_
   06      Rebuild: clock, scan, grid fixes   cfm_port     sign-off   -0.9 (FF)   -0.9         +10.0 (FF)  0          0            3,213
   06      Rebuild: clock, scan, grid fixes   cfm_top      sign-off   +28.3 (FF)  0            +7.9 (FF)   0          0            30,326 [#top]_
   08      SLVT capture, make signoff         cfm_port     sign-off   +12.7 (FF)  0            +12.6 (FF)  0          0            3,212
   08      SLVT capture, make signoff         cfm_top      sign-off   +39.4 (FF)  0            +6.5 (FF)   0          0            30,310 [#top]_
   09      Mutant tests, make signoff         cfm_port     sign-off   +12.7 (FF)  0            +12.6 (FF)  0          0            3,212
   09      Mutant tests, make signoff         cfm_top      sign-off   +39.4 (FF)  0            +6.5 (FF)   0          0            30,310 [#top]_
   10      Lockup latches, release bars       cfm_port     sign-off   +9.7 (FF)   0            +10.7 (FF)  0          0            3,219
   10      Lockup latches, release bars       cfm_top      release    +34.3 (FF)  0            +8.6 (FF)   0          0            30,393 [#top]_
   11      Release 1.0, make signoff          cfm_port     release    +9.7 (FF)   0            +10.7 (FF)  0          0            3,219
   11      Release 1.0, make signoff          cfm_top      release    +34.3 (FF)  0            +8.6 (FF)   0          0            30,393 [#top]_
   12      Top DRC windows, rebuilt layout    cfm_top      DRC only   +34.3 (FF)  0            +8.6 (FF)   0          0            30,393 [#top]_
   13      Last top DRC windows               cfm_top      DRC only   +34.3 (FF)  0            +8.6 (FF)   0          0            30,393 [#top]_
   14      Release 1.1, spare cells           cfm_port     release    +12.3 (FF)  0            +8.8 (FF)   0          0            3,250
   14      Release 1.1, spare cells           cfm_top      release    +40.9 (FF)  0            +7.9 (FF)   0          0            30,395 [#top]_
   15      Metal-only change trial            cfm_port     ECO        +12.3 (FF)  0            +8.8 (FF)   0          0            3,250
   15      Metal-only change trial            cfm_top      ECO        +40.9 (FF)  0            +7.9 (FF)   0          0            30,395 [#top]_
   16      Release 1.2, change in metal       cfm_port     release    +12.3 (FF)  0            +8.8 (FF)   0          0            3,250
   16      Release 1.2, change in metal       cfm_top      release    +40.9 (FF)  0            +7.9 (FF)   0          0            30,395 [#top]_
   17      Release 1.3 sources, trial layout  cfm_port     GDS        +9.7 (FF)   0            +6.9 (FF)   0          0 [#drc]_    3,273
   17      Release 1.3 sources, trial layout  cfm_top      GDS        +39.2 (FF)  0            +7.2 (FF)   0          4 [#drc]_    30,330 [#top]_
   18      Release 1.3, make signoff          cfm_port     release    +11.2 (FF)  0            +7.2 (FF)   0          0            3,251
   18      Release 1.3, make signoff          cfm_top      release    +35.5 (FF)  0            +6.0 (FF)   0          0            30,353 [#top]_
   19      Change-stage trial, release 1.3    cfm_port     ECO        +11.2 (FF)  0            +7.2 (FF)   0          0            3,251
   19      Change-stage trial, release 1.3    cfm_top      ECO        +35.5 (FF)  0            +6.0 (FF)   0          0            30,353 [#top]_
   20      Skew run's seeds, testbench        cfm_top      RTL        --          --           --          --         --           --
   21      DRC windows, release 1.3           cfm_port     DRC only   +11.2 (FF)  0            +7.2 (FF)   0          0            3,251
   21      DRC windows, release 1.3           cfm_top      DRC only   +35.5 (FF)  0            +6.0 (FF)   0          0            30,353 [#top]_
   22      1.1 GHz grade trial, 0.909 ns      cfm_port     CTS        +23.9       0            +15.0 (FF)  not run    not run      3,426
   22      1.1 GHz grade trial, 0.909 ns      cfm_top      CTS        +23.0       0            +14.8 (FF)  not run    not run      30,043 [#top]_
   22      1.1 GHz grade trial, 1.0 ns        cfm_port     CTS        +56.3       0            +15.0 (FF)  not run    not run      3,265
   22      1.1 GHz grade trial, 1.0 ns        cfm_top      CTS        +64.1       0            +15.0 (FF)  not run    not run      30,083 [#top]_
   23      Release 1.4 sources, gate level    cfm_port     GDS        +9.4 (FF)   0            +12.5 (FF)  31 [#g]_   0            3,313
   23      Release 1.4 sources, gate level    cfm_top      GDS        +35.3 (FF)  0            +6.0 (FF)   0          0            30,383 [#top]_
   24      Stopped clock, make signoff        cfm_port     sign-off   +11.8 (FF)  0            +8.3 (FF)   57 [#g]_   0            3,260
   24      Stopped clock, make signoff        cfm_top      sign-off   +39.0 (FF)  0            +9.7 (FF)   9 [#g]_    0            30,356 [#top]_
   ======  =================================  ===========  =========  ==========  ===========  ==========  =========  ===========  ============

.. [#top] The top's figure counts the core's whole cell area, partitions and
   SRAMs included, as the placer reports it.

.. [#g] Tracks over capacity after global routing, on 29 gcell edges in
   run 23 and on 54 (partition) and 9 (top) in run 24, which the router
   reported as having free tracks; detailed routing left no marker.

.. [#ovf] Global routing ended without overflow. After the repair's
   incremental pass 28 gcell edges (partition) and 6 (top) were one or two
   tracks over, which detailed routing resolved.

.. [#drc] Router markers, and the kit's DRC deck beyond the rules that stock
   blocks break.

From run 04 on, WNS and hold are the sign-off command's own figures with
extracted parasitics and propagated clocks, at the corner named. Run 07
records the RTL changes and the freeze, and made no layout. Run 08 is the
first ``make signoff`` from a clean checkout, and both levels passed. Run
09 repeated it with new testbench cases, on the same layout. Run 10 added
the scan chains' lockup latches and a new layout; the top's release run
failed only on the figures recorded for the old layout. Run 11 is release
1.0: ``make signoff`` from a clean clone beside the locked limits and
``--release`` passed at both levels, and runs/signoff.csv holds its
figures. Runs 12 and 13 ran the top's DRC alone with further seeds on the
same layout, rebuilt, until every one of its 600 windows had been checked.
Run 14 is release 1.1, which adds spare cells to both levels: ``make
signoff`` from a clean clone beside the locked limits and ``--release``
passed at both levels, and runs/signoff.csv holds its figures. Run 15
tried the metal-only change stage on two spare inverters of each level of
that layout, in a folder of its own; the area is unchanged, since no cell
was added. Run 16 is release 1.2, release 1.1 changed in metal on its
spare cells: ``make signoff`` from a clean clone beside the locked limits
rebuilt release 1.1 and applied the change, all four configurations
(``cfm_port``, ``cfm_top``, ``cfm_port_rel12``, ``cfm_top_rel12``) passed,
and ``--release`` passed on both change configurations. Its rows hold the
change configurations' figures; the area is that of release 1.1, since no
cell was added. Run 17 takes release 1.2's function into the sources,
adds the exact-edge tests and tries the spare flops' new clocking; its
rows are a trial layout of both levels, with the flow's own slack at its
final stage, and not a sign-off run. The trial top ended with four router
markers. Run 18 is release 1.3, laid out again from RTL: ``make signoff``
from a clean clone beside the locked limits and ``--release`` passed at
both levels, and runs/signoff.csv holds its figures. Run 19 tried the
metal-only change stage on the layouts of release 1.3, with the testbench
in each change's sign-off and the move case regenerated; the area is
unchanged, since no cell was added. Run 20 mended the top testbench's skew
run, which failed with seeds 1 to 3, and made no layout. Run 21 ran DRC
alone with further seeds on the layout of run 18, until every window of
both levels had been checked. Run 22 tried the 1.1 GHz grade by building
both levels from RTL to the top's clock trees with ``clk_core`` at
0.909 ns and, beside it, at 1.0 ns. Its rows are the flow's own figures at
the clock-tree stage (CTS), with parasitics estimated from the placement,
and not sign-off figures. The flat check failed at 0.909 ns on a reset
bound, by 173.9 ps. Run 23 changed the deskew bound and the record output
register in the RTL, made both testbenches hold at core periods of 0.909
to 1.0 ns and ran the function checks and gate-level simulation of all
four configurations. Its rows are the flow's own figures of the layout
built from the head for gate-level simulation, at four threads, and not a
sign-off or a release.
Run 24 mended the elastic buffer's reset towards the port's tracking, for
a recovered clock that stops during a core reset, added its test, and laid
out the sources of release 1.4 at 1.0 GHz: ``make signoff`` from a clean
clone beside the locked limits passed at both levels with every own check.
Its rows are that run's, and not a release, since the 1.1 GHz grade is
not closed.

The file runs/signoff.csv is written by the sign-off command's
``--record`` option in ``make signoff``, and holds the figures of run 24,
which later whole runs are compared with.
