<!-- ----------------------------------------------------------------------
     README.md: auction scheduler block, status and build
     ---------------------------------------------------------------------- -->

# gaylussite-ausch: auction scheduler

The auction scheduler is the multi-auction window scheduler of an options
matching ASIC. It keeps up to 1,024 open single-order price-improvement
auctions, at most four for each option series, ends them early on book
events or by a 256-slot timer wheel, and sends closes to the book engine in
start order, each after the previous allocation's fence. It is hardened
flat on ASAP7 at 800 MHz with eleven SRAM macros (ten 256x64 and one 256x32,
the 256x128 shape being withdrawn). The chip carries eight copies.

![Routed block, run route-1](runs/2026-12-23-route-1.png)

The block is **not signed off**. The first full pass reached a routed
database and GDS with no router or DRC violation and a clean LVS, and ran
every check of `signoff` in both modes from `make signoff` in a clean
checkout: SIGNOFF OPEN, 21 checks passed and 6 open. It misses setup at SS by 87 ps,
hold by 21 ps, the slew limit on the scan-enable tree and the clock-pin slew
limit at TT, and three checks (parasitics, power, IR drop) could not run to
a result on this layout. `signoff/pending` lists each miss with its figure
and cause.

## RTL freeze

The RTL is frozen at commit db96727 (synthesized: 42,282 cells, of which
39,262 are logic cells). The die outline is fixed from here on at
187.65 x 125.82 um (core 185.49 x 123.66 um, 1.5:1, 56% at the floorplan).
A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from commit 6d9240e and run route-1 (record in `runs/`). Timing
is `signoff`'s, on the routed layout with extracted parasitics, 5% OCV and
10% on the SRAMs' typical-only views, so paths through the SRAMs are
estimates.

| Target | Result | Run | Status |
|---|---|---|---|
| core clock 1.25 ns at SS 0.63 V 100 C | setup -87.3 ps at SS (384 endpoints), +237.7 ps at TT, +324.2 ps at FF | route-1 | missed (pending) |
| hold at SS, TT and FF | -21.2 ps at SS, -15.7 ps at TT and FF (scan inputs into SI pins) | route-1 | missed (pending) |
| fabric clock 2.5 ns, asynchronous | crossings bounded at 1.25 ns; crossings check passes | route-1 | met |
| modes func and shift, full scan, clock gating | 8,165 scan flops on 8 chains, 100 clock gates; shift setup +559 ps | route-1 | met, except the hold and slew misses |
| port budgets 500 / 650 / 1,000 / 625 ps | port-register skew 34.6 ps; sdc and constrained checks pass | route-1 | met |
| outline 1.5:1 at 56% | 185.49 x 123.66 um core, 56% at the floorplan, 62.4% routed | route-1 | met |
| signals on M1 to M7, M8 and M9 power only | router and DRC: 0 violations; LVS passes | route-1 | met |
| SLVT at most 32% of cells | 1.0% | route-1 | met |
| static IR drop within 3% per rail | the check stops on its own parasitics | route-1 | open (pending, tool) |
| one book event every 3 cycles | 3.000 | bench, test=workload | met |
| one start every 8 cycles | 8.000 | bench, test=workload | met |
| decision latency at most 7 cycles | 6 | bench, all runs | met |
| about 48,000 cells | 42,282 synthesized, 48,474 routed (fill and taps aside) | route-1 | met |

## Closed and open

Closed: the interface specification and the plan, the design review table,
the full-size RTL (frozen), the testbench and reference model (twelve runs,
100% of lines and branches, 30 of 30 and 20 of 20 mutants caught), the
Murphi models, the constraints of both modes, and the flow from RTL to GDS:
scan stitching by location, clock trees, global and detailed routing, the
final views and GDS. Of `signoff`, these pass on the routed layout: design,
bench, coverage, mutants, gatesim, size, structure, equiv, rtl, crossings,
placement, macros, grid, routing, drc, lvs, corners, sdc, constrained,
exceptions and goals. The project's own checks pass: the size, floorplan,
chain, SLVT, scan flush and four-state checks, each with a bad copy that
must make it fail.

Open, each in `signoff/pending`:

- setup at SS (-87.3 ps on the clear path from `clear_busy` into the index
  ways' address pins, through cells driving long routed wires) and hold (a
  few scan inputs into SI pins). The ECO stage passes the routed database
  on unchanged: a buffering round stopped in its incremental route with
  DRT-1231, and threshold swaps met setup but left 212 nets open in LVS,
  since the LVT and SLVT twins' M1 pins differ.
- slew over 320 ps on about 900 scan-enable pins at SS, where each tile
  buffer of the scan-enable tree drives some 680 loads, and one capacitance
  overrun.
- clock-pin slew of 65.7 ps against 60 ps at TT on 5 of 8,165 pins.
- skew of the clk tree: 113.7 ps at SS against the project's 75 ps (its
  FF figure, 57.5 ps, passes), from gated branches that the tree builder
  balances without dummy loads (CTS-0118 with two corners loaded).
- parasitics, power and IR drop (tool): the sign-off command's own SPEF
  gives each output bus port's net nodes named after the port bit, which
  its timer reads back as pins of the port (STA-1652). 144 port nets are
  left unannotated, and power and IR analysis stop. No project check
  stands in for the IR figure yet.
- the hand-off views.

The locked limits state `cells = 96000`, twice the specification's planned
48,000, so the size bar is looser than the specification; the project's
`scripts/check_cells.py` holds the netlist to 1.5 times 48,000 in its place.
`lock` passes in the working checkout; the clean checkout of run route-1
reported it as not applicable.

## Build

The project needs the installed `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` also needs Debian's `rumur`.

| Command | Does |
|---|---|
| `bash .ci/run` | the CI: lock, design, bench, coverage and mutants, the flow through placement, the early sign-off, the floorplan and chain checks, the size check |
| `make finish` | synthesis to GDS into `build/auction_scheduler/` (about 2 hours at 8 threads) |
| `make signoff` | everything to GDS, then `signoff run` and, beside it, the project's checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make check-floorplan check-vt check-skew-final check-scan check-four-state` | single project checks; each has a `-fails` twin on a bad copy |
| `make model` | the Murphi models |
| `signoff run signoff/auction_scheduler.toml --only design,bench` | the testbench |

Each stage runs again only when the content of its inputs changes.
`build/` is scratch space and is never committed.

## Documents

The specification, the interface specification, the design review, the
integration notes and the protocol models are in `doc/`, in
reStructuredText. `runs/` holds the run table and a record of each run
that decided something.
