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

The specification is *Credit-flow monitor specification* (doc/spec.rst),
the ports and registers are in *Credit-flow monitor interface*
(doc/interface.rst), the review table in *Design review*
(doc/design_review.rst) and the chip integrator's notes in *Integration
notes* (doc/integration.rst). Runs and their records are in runs/.

## Status

The design is **not signed off**. Both levels are built at full size from
RTL to GDS on the designed floorplan, and every check of the sign-off
command that was run on the layouts passed (timing, clocks, electrical,
routing, DRC and LVS, run 04). The open items are listed in
signoff/pending with their figures. The main ones are:

- the testbench does not pass every run yet, so gate-level simulation,
  coverage and mutants are not judged, and RTL freeze is not declared;
- clk_core skew across the hierarchy is 221 ps at SS against 100 ps
  (run 04);
- flat timing across the hierarchy misses by 135 ps on the functional-mode
  scan input of the first flop of each recovered-clock chain (run 04);
- a whole sign-off run with SIGNOFF PASS at both levels has not been made.

The figures below come from commit 080996b (layout) unless a run says
otherwise.

## Targets and results

Each target of the specification is listed with the figure measured and
the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, clk_core | 1.0 GHz at SS, 5% OCV | setup +27.2 ps (partition), +52.9 ps (top) | 04 |
| Hold at FF | >= 0 | +12.4 ps (partition), +7.6 ps (top) | 04 |
| Throughput | >= 1.0 accepted word per cycle | 1.0000 (workload run, bench not yet passing) | bench |
| Event latency | equal for all ports, <= 12 cycles | 11 on every port | 04 |
| Gray-bus spread, SS / FF | <= 150 ps | 41.2 / 18.4 ps | 04 |
| Gray-bus delay, SS / FF | <= 800 ps | 168.4 / 76.6 ps | 04 |
| clk_core insertion from the top pin | <= 595 ps | 496.9 ps (SS) | 04 |
| Recovered-clock insertion from the top pin | <= 350 ps | 283.1 ps (SS) | 04 |
| Skew within a partition, per domain | <= 80 ps | 64.3 ps (rck_tx, SS) | 04 |
| clk_core skew across the hierarchy | <= 100 ps | **221.3 ps (SS), 121.2 ps (FF)** | 04 |
| Flat timing across the hierarchy | >= 0 | **-134.9 ps (func, SS, scan input)** | 04 |
| SLVT share | <= 28% of instances | 13.2% | 04 |
| Starting utilization | 58% partition, 52% top | 58.3%, 52.0% | 02 |
| Channels between partitions | <= 12 um | 10.3 um | 02 |
| Static IR drop | 1.0% partition, 2.0% top | not run yet | |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock, LVS pass | 04 |
| Size | about 111,000 placed cells | 107,347 instances with taps and fill | 04 |

## Using the repository

The project needs the installed sign-off command `signoff`, which is the
project's sign-off and is used as it is, OpenROAD-flow-scripts with its
ASAP7 platform in `$FLOW_HOME`, Verilator, KLayout with its Python module,
and the synthesis, layout, simulation and equivalence tools named in
tools/README.rst, which also gives their versions and which step each runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks at both levels, the partition flow through global placement with its equivalence proof and floorplan check, and sign-off's early check at both levels |
| `make layout` | both levels from RTL to GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff/ |
| `make checks` | the project's own checks on the final layouts |
| `make checks-faults` | each own check on its bad input, where it must fail |
| `make model` | the two protocol models (outside CI, about five minutes) |
| `make signoff` | a clean rebuild of every level and a whole sign-off run of each, then the own checks |

build/ may be a link to a folder elsewhere; everything in it is rebuilt
from the committed files.
