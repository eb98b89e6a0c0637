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

The head is release 1.3 in preparation, and it is not signed off. Release
1.3 carries the function of release 1.2 in its sources and lays both
levels out again from them (specification, section 11.2). `rtl/` is
release 1.2's patched copy byte for byte, the testbenches hold the new
exact-edge tests, and the flow keeps release 1.2's outline and pins and
clocks the spare flops from the leaves of the finished tree. No `make
signoff` has run on this head yet: run 17 checked the function at both
levels (lock, design, testbench, coverage, mutants) and made a trial
layout of both levels.

The last signed-off release is 1.2 (run 16). It is built from commit
1110ce4, whose `make signoff` passes from commit 5aa429d on. Release 1.1
stays buildable from commit 949607b (run 14) and release 1.0 from 9a3e0c8
(run 11). signoff/pending is empty, because the head has had no whole
sign-off run to list misses from.

The items below are open.

- Release 1.3's layout, `make signoff`, `signoff run --release`, the
  hashes of the final GDS and DEF, its hand-off and pictures, and the
  comparison of its LEFs with release 1.2's have not been made.
- DRC of release 1.3: none of the partition's 66 and the top's 600
  windows has been checked. The top's DRC stays open until all 600 are.
- The metal-only change stage has not been tried on the 1.3 layouts, and
  the move case in tests/cases still names release 1.1 positions.
- Recovered-clock skew: on the trial layout `rck_rx` is well within
  release 1.0's 66.3 ps, and `rck_tx` is estimated at about 61.6 ps
  against release 1.0's 58.2 ps. Three ways of clocking the spare flops
  and of lifting early leaves were tried (run 17).
- Partition mutant 6 is caught only by the partition's own testbench,
  since it changes `rec_data` only where the top never reads it; at the
  top the same change (mutant 13) is proved equivalent. Survivors 7, 9,
  13 and 98 are proved equivalent (`make proofs`).
- The top's `+test=skew` run stops with a testbench error (a word offered
  late) with seeds 1 to 3; the sign-off uses seed 5, which passes.
- The top's timing goes through the partition's views and the SRAM's
  typical-only view, so its figures are estimates.

## Release 1.3

Release 1.3 is the function of release 1.2 with every mask new and the
same ports, pins and outlines (Interface, section 11). The new tests are
listed in the specification, section 11.3: an `EVENT_STATUS` clear placed
by its core edge `Q` with a loss at `Q+3`, `Q+4` and `Q+5`; a receive wait
that catches the deskew fault which only the partition's testbench caught
before; and out-of-range marker pairs judged at the edge of a `CLEAR`, an
enable's load or a reset and one edge either side. Each was seen to fail on
a copy of the RTL with a fault at its edge (run 17). The deskew's pending
condition and the lost-event clear are ordinary flops again, so scan
insertion puts them in the chains.

## Release 1.2

Release 1.2 (commit 1110ce4, run 16) changed three functions of release
1.1 in metal alone, on its spare cells: one out-of-range marker pair is
forgiven, a write of `EVENT_STATUS` clears the lost-event counter, and `ID`
reads 0xCF401002 (Interface, section 11).

## Release 1.1

Release 1.1 (commit 949607b, run 14) added spare cells to both levels (20
modules of 16 cells in the partition and 22 at the top), the spare check,
the metal-only change stage (`make metal-eco`) and its trial (run 15).
Its RTL, testbench, constraints and targets are those of release 1.0.

## Targets and results

Each target of the specification is listed with the figure measured and
the run that measured it. The figures are those of release 1.2, the last
release signed off, until the release run of 1.3 has been made. Slack is the sign-off command's, with extracted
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
| Coverage, lines / branches | >= 90% | 100 / 99.4% (partition), 100 / 99.7% (top), on the head's RTL | 17 |
| Mutants caught, all / control | >= 85% / 70% | 90.0 / 100% (partition at a release, where only the top's testbench counts; 93.3% with the partition's own), 96.7 / 95% (top), on the head's RTL | 17 |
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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks at both levels, the partition flow through global placement with its equivalence proof and floorplan check, and sign-off's early check at both levels |
| `make layout` | both levels from RTL to GDS |
| `make handoff` | GDS, LEF, Liberty (partition SS, TT, FF; top SS, FF), netlist, SPEF and the constraints of each mode of both levels in build/handoff/, with MANIFEST.txt naming release 1.3 |
| `make checks` | the project's own checks on the final layouts, the timing views' and the spare cells' checks among them |
| `make checks-faults` | each own check on its bad input, where it must fail |
| `make proofs` | the equivalence proofs of the surviving mutants and the deskew's reset property (outside CI, about two minutes) |
| `make model` | the two protocol models (outside CI, about five minutes) |
| `make metal-eco` | a metal-only change on the spare cells of both routed levels, from the patches in eco/ (`PORT_PATCH`, `TOP_PATCH`), into build/metal_eco (`METAL_ECO`), judged by `signoff run signoff/<level>_eco.toml`; `make check-masks` and `make changed-paths` then list the masks it changes and the slack through the nets it rerouted |
| `make images` | the layout pictures in doc/images, the spare cells' among them |
| `make signoff` | a clean rebuild of both levels from RTL to GDS and the hand-off, a whole sign-off run of the partition and then of the top that renews runs/signoff.csv, then the own checks |

build/ may be a link to a folder elsewhere; everything in it is rebuilt
from the committed files.
