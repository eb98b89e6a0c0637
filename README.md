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

Both levels are signed off. `make signoff` from a clean checkout of
commit 1b900e7 rebuilt the partition and the top from RTL to GDS, and the
sign-off command gave SIGNOFF PASS at both levels, with every own check
passing (run 09, which repeats run 08 with new testbench cases on a
byte-identical layout). RTL freeze was declared at commit 1e1efa1
(run 07); later RTL changes need a reason from a report, a review or a
failing test. signoff/pending is empty.

Two weaknesses are known and listed in the run records and the
specification. Five mutants survive (6, 7 and 9 in the partition, 13
and 98 at the top), although the shares caught are above the limits.
Survivors 6 and 13 change the partition's `rec_data` between pulses, which
only a testbench of the partition at its own ports would see, and none is
written. In each recovered-clock scan chain, the leading flop and the first
capture flop always take the same bit.

The figures below come from runs 08 and 09 (the same layout) unless the
table names another run.

## Targets and results

Each target of the specification is listed with the figure measured and
the run that measured it. Slack is the sign-off command's, with extracted
parasitics and 5% OCV; the figures of the own checks come from the scripts
in scripts/ (`make checks`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, clk_core, 1.0 GHz | setup slack >= 0 at SS and FF | +53.3 / +12.7 ps (partition), +52.3 / +39.4 ps (top) | 08 |
| Hold at FF | >= 0 | +12.6 ps (partition), +6.5 ps (top) | 08 |
| Flat timing across the hierarchy | >= 0 | setup +43.9 ps (SS), +40.1 ps (FF); hold +7.6 ps (FF) | 08 |
| Throughput | >= 1.0 accepted word per cycle | 1.0000 | 08 |
| Event latency | equal for all ports, <= 12 cycles | 11 on every port | 08 |
| Gray-bus spread, SS / FF | <= 150 ps | 41.5 / 18.2 ps | 08 |
| Gray-bus delay, SS / FF | <= 800 ps | 175.2 / 79.4 ps | 08 |
| clk_core insertion from the top pin | <= 595 ps | 437.4 ps (SS) | 08 |
| Recovered-clock insertion from the top pin | <= 350 ps | 269.5 ps (SS) | 08 |
| Skew within a partition, per domain | <= 80 ps | 76.6 ps (rck_rx, SS) | 08 |
| clk_core skew across the hierarchy | <= 100 ps | 47.0 ps (SS), 39.9 ps (FF) | 08 |
| SLVT share | <= 28% of instances | 10.7% | 08 |
| Starting utilization | 58% partition, 52% top | 58.3%, 52.0% | 02 |
| Channels between partitions | <= 12 um | 10.3 um | 02 |
| Static IR drop | 1.0% partition, 2.0% top | 0.15% (partition), 1.56% (top) | 08 |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock rules, LVS pass, at both levels | 08 |
| Coverage, lines / branches | >= 90% | 100 / 99.4% (partition), 100 / 99.7% (top) | 08 |
| Mutants caught, all / control | >= 85% / 70% | 90 / 100% (partition), 96.7 / 95% (top) | 09 |
| Size | about 111,000 placed cells | 105,368 instances, taps and fill included | 08 |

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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff/ |
| `make checks` | the project's own checks on the final layouts |
| `make checks-faults` | each own check on its bad input, where it must fail |
| `make model` | the two protocol models (outside CI, about five minutes) |
| `make signoff` | a clean rebuild of every level, a whole sign-off run of each that renews runs/signoff.csv, then the own checks (about an hour at 8 threads) |

build/ may be a link to a folder elsewhere; everything in it is rebuilt
from the committed files.
