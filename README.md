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
port on their recovered clocks, moves them into the core clock (1.0 GHz,
or 1.1 GHz in the faster grade) through elastic buffers, deskews the two directions by their alignment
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

The head holds the sources of release 1.4 and their layout at 1.0 GHz.
`make signoff` from a clean clone of commit c3df8a6 beside the locked
limits gave SIGNOFF PASS for `cfm_port` and `cfm_top`, and every own check
passed (run 24). The layout figures below are that run's. Release 1.4 is
not made yet, because its 1.1 GHz grade is not closed. Release 1.3 stands
at commit 582f378 (run 18), release 1.2 stays buildable from commit
1110ce4 (run 16), release 1.1 from 949607b (run 14) and release 1.0 from
9a3e0c8 (run 11). signoff/pending is empty.

Release 1.4 is sold in two grades from one layout, the 1.0 GHz part and a
1.1 GHz grade with `clk_core` at 0.909 ns (specification, section 12).
The head's RTL differs from release 1.3 in three changes of function:

- The deskew bound on `|d|` is 10 core cycles in place of 9, in the one
  netlist of both grades. The bound of 9 covers the 8.83 ns of the largest
  legal skew only at core periods of 0.981 ns or more, and ten cycles
  cover it with 0.26 ns to spare at 0.909 ns (Interface, section 5.1).
- A partition's `rec_data` changes only with a pulse of `rec_valid`
  (Interface, section 2.2).
- A reset stops a port's tracking until the write side of each of its
  elastic buffers has seen the release. A recovered clock that stops
  during a core reset holds its buffer's handshake, and an enable written
  meanwhile does not take effect (Interface, section 5.4). The top
  testbench's `reset_alone` run stops `rck_tx[0]` across core resets and
  fails on release 1.3's buffer (fault copy
  `elastic_stopped_clock_enable`).

Both testbenches hold at every core period from 0.909 to 1.0 ns with the
recovered clocks anywhere within ±200 ppm, and every process draws from
`+seed` alone (specification, section 12.3). The grade's trial to the
clock trees is run 22.

The items below are open, and the run records, the specification and the
integration notes list them too.

- The 1.1 GHz grade is not closed. The layout of the 1.0 GHz part, timed
  at 0.909 ns at the clock-tree stage, was 34.7 ps short in the partition and
  26.9 ps at the top, and the grade's own synthesis left the reset pin
  `rst_core_n` 173.9 ps over its 0.8 ns bound in the flat check (run 22).
  `make signoff` runs the 1.0 GHz configurations only.
- DRC runs on a sample of windows in each run, and no single run covers a
  whole die. On the head's layout `make signoff` checked 36 of the
  partition's 66 windows and 120 of the top's 600, with no marker beyond
  the stock rules (run 24). On the layout of release 1.3 every window was
  checked (runs 18 and 21).
- Recovered-clock skew in the partition is 66.0 ps on `rck_tx` and
  73.3 ps on `rck_rx` at SS on the head's layout, within the 80 ps limit
  but above release 1.0's 58.2 and 66.3 ps, which release 1.3 met on
  `rck_rx` only (61.1 and 55.4 ps, run 18). The rise has not been
  analysed (run 24).
- The stopped-clock test covers `rck_tx[0]` across a core reset. A clock
  stopped across a direction reset, and an enable that meets the end of
  the handshake, are not tested.
- The change-stage trial patches in eco/ and the move case in tests/cases
  name nets and cells of release 1.3's netlists. They run at commit
  5ba9a9f, whose `make layout` builds release 1.3's levels (run 19). In
  the head's partition netlist the tick register's input is `_17974_`,
  not the patch's `_17740_`, so `make metal-eco` at the head would not
  keep the partition's function. The top's patch still names the right
  net (4 nets rerouted, no marker, run 24). The trial on the layout of
  release 1.4 is not run.
- Partition mutant 6 is caught only by the partition's own testbench,
  since it changes `rec_data` only where the top never reads it; at the
  top the same change (mutant 13) is proved equivalent. Survivors 7, 13
  and 98 are proved equivalent (`make proofs`).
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
insertion puts them in the chains. The metal-only change stage was tried
on the layouts of release 1.3: both changed levels passed the frozen,
equivalence, DRC, LVS, timing, testbench and goal checks of their change
configurations, and a patch that moves one cell failed them (run 19).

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
the run that measured it. The layout figures are those of the head's
layout (run 24), and the rows that name run 23 were measured on the
sources at core periods down to 0.909 ns. Slack is the sign-off command's,
with extracted parasitics and 5% OCV; the figures of the own checks come
from the scripts in scripts/ (`make checks`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, clk_core, 1.0 GHz | setup slack >= 0 at SS and FF | +44.9 / +11.8 ps (partition), +74.2 / +39.0 ps (top) | 24 |
| Hold at FF | >= 0 | +8.3 ps (partition), +9.7 ps (top) | 24 |
| Flat timing across the hierarchy | >= 0 | setup +34.1 ps (SS), +39.2 ps (FF); hold +8.9 ps (FF) | 24 |
| Throughput | >= 1.0 accepted word per cycle | 1.0; 1.0 at 1.0 and 0.909 ns | 24, 23 |
| Testbenches at core periods of 0.909 to 1.0 ns | every run passes | all 11 top and 3 partition runs at 1.0, 0.952 and 0.909 ns (13 periods in run 23) | 24, 23 |
| Event latency | equal for all ports, <= 12 cycles | 11 on every port | 24 |
| Gray-bus spread, SS / FF | <= 150 ps | 42.9 / 18.5 ps | 24 |
| Gray-bus delay, SS / FF | <= 800 ps | 168.3 / 75.3 ps | 24 |
| clk_core insertion from the top pin | <= 595 ps | 416.0 ps (SS) | 24 |
| Recovered-clock insertion from the top pin | <= 350 ps | 270.5 ps (SS) | 24 |
| Skew within a partition, per domain | <= 80 ps | 66.0 ps (rck_tx, SS), 73.3 ps (rck_rx, SS) | 24 |
| clk_core skew across the hierarchy | <= 100 ps | 53.6 ps (SS), 40.7 ps (FF) | 24 |
| SLVT share | <= 28% of instances | 8.5% (9.5% partition, 5.1% top) | 24 |
| Starting utilization | 58% partition, 52% top | 58.6%, 52.0% | 24 |
| Outline | <= 5,400 um2 partition, <= 58,300 um2 top | 5,341.2 um2, 57,730 um2 | 24 |
| Channels between partitions | <= 12 um | 10.8 um | 24 |
| Static IR drop | 1.0% partition, 2.0% top | 0.14% (partition), 1.56% (top) | 24 |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock rules, LVS pass, at both levels; 36 of 66 windows (partition) and 120 of 600 (top) checked on this layout | 24 |
| Coverage, lines / branches | >= 90% | 100 / 99.4% (partition), 100 / 99.7% (top) | 24 |
| Mutants caught, all / control | >= 85% / 70% | 93.3 / 100% (partition with the top's testbench alone, as at a release; 96.7% with the partition's own), 96.7 / 95% (top) | 24 |
| Gate-level simulation | every run passes on both netlists | `cfm_port` and `cfm_top` (22 of 22 each); the grade's configurations on the netlists of run 23 | 24, 23 |
| Scan shift, one bit per flop | every chain | 29 chains at the top, 6 in the partition, no mismatch; every flop but the synchronizers in a chain | 24 |
| Size | about 111,000 placed cells | 105,120 placed standard cells (4 x 20,822 + 21,832) and 1,648 spare cells, 106,768 in all, without fill, decap, taps and end caps | 24 |
| Spare cells | 1% to 2% of each level, within reach of every flop | 1.54% and 1.69%; farthest flop 18.2 um (plan 22 um) and 30.6 um (plan 35 um); none in use | 24 |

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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks at both levels, the lock, design and bench checks of both levels at the 1.1 GHz grade, the partition flow through global placement with its equivalence proof and floorplan check, and sign-off's early check at both levels |
| `make layout` | both levels from RTL to GDS |
| `make handoff` | GDS, LEF, Liberty (partition SS, TT, FF; top SS, FF), netlist, SPEF and the constraints of each mode of both levels in build/handoff/, and the 1.1 GHz grade's functional constraints (`func-g1100`), with MANIFEST.txt naming release 1.4 |
| `make checks` | the project's own checks on the final layouts, the timing views' and the spare cells' checks among them |
| `make checks-faults` | each own check on its bad input, where it must fail |
| `make proofs` | the equivalence proofs of the surviving mutants and the deskew's reset property (outside CI, about two minutes) |
| `make model` | the two protocol models (outside CI, about five minutes) |
| `make bench-periods` | every run of both testbenches at core periods of 1.0, 0.952 and 0.909 ns (`BENCH_PERIODS`), outside CI |
| `make bench-faults` | each fault copy of the RTL in tests/cases/bench_faults on the run that must catch it, at its core periods, and the same run on the RTL as it stands |
| `make bench-traces` | the top testbench's stimulus traces under two seeds of each simulator, and its skew run with `+seed` 1 to 10 in both |
| `make metal-eco` | a metal-only change on the spare cells of both routed levels, from the patches in eco/ (`PORT_PATCH`, `TOP_PATCH`), into build/metal_eco (`METAL_ECO`), judged by `signoff run signoff/<level>_eco.toml`; `make check-masks` and `make changed-paths` then list the masks it changes and the slack through the nets it rerouted |
| `make path-classes` | the worst setup path at SS of each path class of both levels on the clock-tree stage (`PATH_STAGE`), timed with `PORT_SDC` and `TOP_SDC`; the 1.1 GHz grade's constraints are in constraints/g1100 and its trial is run 22 |
| `make images` | the layout pictures in doc/images, the spare cells' among them |
| `make signoff` | a clean rebuild of both levels from RTL to GDS and the hand-off, a whole sign-off run of the partition and then of the top that renews runs/signoff.csv, then the own checks |

build/ may be a link to a folder elsewhere; everything in it is rebuilt
from the committed files.
