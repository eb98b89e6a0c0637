<!--
  ----------------------------------------------------------------
  README.md
  Credit-flow monitor implementation repository
  ----------------------------------------------------------------
-->

# Credit-flow monitor

The credit-flow monitor watches four ports of a switch ASIC for the
telemetry partition. Each port partition (`cfm_port`, placed four times)
takes the mirrored transmit and receive descriptor streams of one switch
port on their recovered clocks, moves them into the 1.0 GHz core clock
through elastic buffers, deskews the two directions by their alignment
markers and tracks, per virtual channel, the credits outstanding, the
frames in flight and the time since last progress, together with nak and
retransmission counts. The top (`cfm_top`) samples one record per port
every 32 core cycles into timeline rings held in eight 256 x 64 SRAMs,
compares each sample with the one a window earlier, and reports stalls,
credit leaks and replay storms on a 64-bit AXI4-Stream output, with
per-VC stall flags beside it and a request/acknowledge register port. The
kit is ASAP7, and `VC_COUNT` is 16.

<img src="doc/images/cfm_top_route.png" alt="Routed top: four partitions in a column on the west edge, SRAM pairs to their east" width="300">

The specification, the interface of ports and registers, the review table
and the integration notes stand in doc/, and the runs and their records in
runs/.

## Status

Both levels are signed off, and this is release 1.2: release 1.1 with
three changes of function (Interface, section 11) made in the metal and
via masks alone, on the spare cells of release 1.1. `rtl/`, `model/` and
`tb/` hold the frozen base of release 1.1, and `eco/rel12/` holds the
change: the patch of the sources and the two spare-cell patches. `make
signoff` from a clean clone of commit e522172, placed beside the
checkout that holds the locked limits, rebuilt release 1.1 from RTL to GDS,
applied the change to both routed levels, and the sign-off command gave
SIGNOFF PASS for the released configurations (`cfm_port`, `cfm_top`) and
for the change configurations (`cfm_port_rel12`, `cfm_top_rel12`) with the
lock compared. Every own check passed on release 1.2, the mask change
list among them: only metal and via layers differ. On release 1.1 one own
check could not run in that run, the top's timing views against its routed
level, because the hand-off now builds release 1.2's views and no step
built release 1.1's; commit 5aa429d makes `make signoff` build them, and
`make views-top` and `make checks` then passed in the same clone on the
same build. `signoff run --release` passed on both change configurations
(run 16). Release 1.1 stays
buildable from commit 949607b (run 14) and release 1.0 from 9a3e0c8 (run
11). signoff/pending is empty.

The weaknesses below are known and listed in the run records, the
specification and the integration notes.

- DRC runs on a sample of windows in each run. The windows that hold a net
  rerouted by the change were taken from the difference of the routed nets
  (`scripts/changed_windows.py`): all 12 of the partition's were checked,
  and 38 of the top's 63, which include the top's windows over each
  partition instance. The rest lie mostly over the partitions, which the
  draws favour least, and none of them was drawn in the 24 draws known on
  this layout (run 16). No run found a marker beyond the stock rules.
- The testbench cannot tell a lost-event clear that drops a loss at its own
  edge from a clear one edge later, because the Interface does not fix the
  core edge of a register write (specification, section 11.4).
- The spare flops put to use (one in each partition, one at the top) are
  not scanned, and the event output region has fewer spare gates left for
  a later change (specification, section 11).
- Mutant survivors: 7 and 9 in the partition, 13 and 98 at the top, with
  the shares caught above the limits. All four are proved equivalent under
  the documented rules (run 12). Survivors 6 and 18 are caught by the
  partition's own testbench, which does not count at a release. Survivor
  18 is new in release 1.2's draw (the deskew's `arriving` compare with
  bit 4 of the receive read pointer stuck at 0), and no better test of the
  top's testbench has been written for it yet (run 16).
- The spare flops joined the recovered clocks' trees, and the `rck_rx`
  skew inside the partition is 75.9 ps of its 80 ps (run 14, unchanged in
  run 16).
- The top's timing goes through the partition's views and the SRAM's
  typical-only view, so its figures are estimates. The top's ECO stage
  repairs the reset paths to the partition pins at 700 ps, and flat timing
  is the check of them (run 14).

The figures below come from run 16 unless the table names another run.

## Release 1.2

Release 1.2 is commit e522172, from which run 16 built and signed off
both releases. Its changes of function are listed below (Interface,
section 11).

- A single out-of-range marker pair only arms a pending condition, and
  `skew_error` is set by the second of two successive ones; an in-range
  pair, a reset, `CLEAR` or the load of an enable disarm it.
- A write of any value to `EVENT_STATUS` clears the lost-event counter; a
  loss at the clearing edge is counted.
- `ID` reads 0xCF401002.

The change uses one flop and six gates of two spare modules in the
partition, and one flop and nine gates of two modules at the top. It
moves one pin of a released cell onto a new net in the partition and 23 at
the top, and no cell is added, removed or moved
(specification, section 11; run 16). `make rel12` applies it: the source
patch to a copy under build/rel12/src, which synthesis builds again as the
reference of the equivalence check, and then the spare-cell patches to the
routed release 1.1 levels, the partition first. The hand-off is rebuilt
from the changed layouts and its manifest names release 1.2.

## Release 1.1

Release 1.1 (commit 949607b, run 14) added spare cells to both levels (20
modules of 16 cells in the partition and 22 at the top), the spare check,
the metal-only change stage (`make metal-eco`) and its trial (run 15).
Its RTL, testbench, constraints and targets are those of release 1.0.

## Targets and results

Each target of the specification is listed with the figure measured and
the run that measured it. Slack is the sign-off command's, with extracted
parasitics and 5% OCV; the figures of the own checks come from the scripts
in scripts/ (`make checks`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, clk_core, 1.0 GHz | setup slack >= 0 at SS and FF | +48.1 / +12.3 ps (partition), +75.2 / +40.9 ps (top) | 16 |
| Hold at FF | >= 0 | +8.8 ps (partition), +7.9 ps (top) | 16 |
| Flat timing across the hierarchy | >= 0 | setup +37.6 ps (SS), +40.8 ps (FF); hold +7.6 ps (FF) | 16 |
| Throughput | >= 1.0 accepted word per cycle | 1.0000 | 16 |
| Event latency | equal for all ports, <= 12 cycles | 11 on every port | 16 |
| Gray-bus spread, SS / FF | <= 150 ps | 36.9 / 16.4 ps | 16 |
| Gray-bus delay, SS / FF | <= 800 ps | 166.4 / 75.3 ps | 16 |
| clk_core insertion from the top pin | <= 595 ps | 431.1 ps (SS) | 16 |
| Recovered-clock insertion from the top pin | <= 350 ps | 260.5 ps (SS) | 16 |
| Skew within a partition, per domain | <= 80 ps | 75.9 ps (rck_rx, SS) | 16 |
| clk_core skew across the hierarchy | <= 100 ps | 50.4 ps (SS), 36.0 ps (FF) | 16 |
| SLVT share | <= 28% of instances | 8.8% (10.1% partition, 3.9% top) | 16 |
| Starting utilization | 58% partition, 52% top | 58.3%, 52.0% | 02 |
| Outline | <= 5,400 um2 partition, <= 58,300 um2 top | 5,341.2 um2, 57,730 um2 | 16 |
| Channels between partitions | <= 12 um | 10.3 um | 02 |
| Static IR drop | 1.0% partition, 2.0% top | 0.12% (partition), 1.56% (top) | 16 |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock rules, LVS pass, at both levels of both releases; of the windows that hold a net the change rerouted, all 12 of the partition's and 38 of the top's 63 checked on release 1.2 | 16 |
| Coverage, lines / branches | >= 90% | 100 / 99.4% (partition), 100 / 99.7% (top), on release 1.2's patched RTL | 16 |
| Mutants caught, all / control | >= 85% / 70% | 86.7 / 100% (partition at a release, where only the top's testbench counts; 93.3% with the partition's own), 96.7 / 95% (top), on release 1.2 | 16 |
| Scan shift, one bit per flop | every chain | 29 chains at the top, 6 in the partition, no mismatch | 16 |
| Size | about 111,000 placed cells | 105,921 placed standard cells (4 x 20,870 + 22,441) and 1,632 spare cells, 107,553 in all, without fill, decap, taps and end caps | 16 |
| Spare cells | 1% to 2% of each level, within reach of every flop | 1.53% and 1.57%; farthest flop 18.5 um (plan 22 um) and 30.2 um (plan 35 um); 7 spare cells in use in each partition and 10 at the top | 16 |

The top's slack is timed through the partition's timing views, and its
paths into the SRAMs rest on the SRAM's typical-only view, so the top's
figures are estimates. Flat timing across the hierarchy times the
partitions' insides with the top.

## Using the repository

The project needs the installed sign-off command `signoff`, which is the
project's sign-off and is used as it is, OpenROAD-flow-scripts with its
ASAP7 platform in `$FLOW_HOME`, Verilator, KLayout with its Python module,
and the synthesis, layout, simulation and equivalence tools named in
*Implementation tools* in tools/, which also gives their versions and which step each runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks at both levels of release 1.1 and of release 1.2 on its patched copy of the sources, the partition flow through global placement with its equivalence proof and floorplan check, and sign-off's early check at both levels |
| `make layout` | both levels from RTL to GDS |
| `make handoff` | GDS, LEF, Liberty (partition SS, TT, FF; top SS, FF), netlist, SPEF and the constraints of each mode of both levels of release 1.2 in build/handoff/, with MANIFEST.txt |
| `make checks` | the project's own checks on the final layouts, the timing views' and the spare cells' checks among them |
| `make checks-faults` | each own check on its bad input, where it must fail |
| `make proofs` | the equivalence proofs of the surviving mutants (outside CI, about a minute) |
| `make model` | the two protocol models (outside CI, about five minutes) |
| `make rel12` | release 1.2: the patched copy of the sources in build/rel12/src, its synthesis, and the change in metal of both routed release 1.1 levels into build/rel12, judged by `signoff run signoff/<level>_rel12.toml` |
| `make checks-rel12` | the own checks on the release 1.2 layouts and the mask change list |
| `make metal-eco` | a metal-only change on the spare cells of both routed levels, from the patches in eco/ (`PORT_PATCH`, `TOP_PATCH`), into build/metal_eco (`METAL_ECO`), judged by `signoff run signoff/<level>_eco.toml` |
| `make images` | the layout pictures in doc/images, the spare cells' among them |
| `make signoff` | a clean rebuild of release 1.1 and of the release 1.2 change, a whole sign-off run of each level of both releases that renews runs/signoff.csv, then the own checks of both (about an hour and three quarters at 8 threads) |

build/ may be a link to a folder elsewhere; everything in it is rebuilt
from the committed files.
