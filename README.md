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

![Routed block, run route-2](runs/2026-12-23-route-2.png)

The block is **not signed off**. Run route-2 (commit f721894, record in
`runs/`) built it from RTL to GDS in a fresh worktree and ran `signoff` in
both modes from `make signoff`: SIGNOFF OPEN, 26 checks passed and one open.
Setup, hold, slew, capacitance, parasitics, power and IR drop pass. The
open check is the clock-pin slew (85.6 ps at TT against 60 ps on 23 of
8,167 pins), and the project's own clock-skew check fails (129.7 ps at SS
against 75 ps, latest arrival 449.4 ps against 400 ps). `signoff/pending`
lists both with their causes. Release 1.0 is this state: the routed block
of route-2 is handed over as the best routed database, not signed off.

## RTL freeze

The RTL was frozen at commit db96727. One change followed, with a review as
its reason: `ahb_hresetn` may fall at any time, so its assertion now
reaches the AHB side through a two-flop synchronizer (review row S6,
commit 2792d1c, 42,184 synthesized cells). The die outline is fixed at
187.65 x 125.82 um (core 185.49 x 123.66 um, 1.5:1, 56% at the floorplan).

## Targets and results

Figures come from run route-2 at commit f721894. Timing is `signoff`'s, on
the routed layout with extracted parasitics, 5% OCV and 10% on the SRAMs'
typical-only views, so paths through the SRAMs are estimates.

| Target | Result | Run | Status |
|---|---|---|---|
| core clock 1.25 ns at SS 0.63 V 100 C | setup +5.8 ps at SS, +206.3 ps at TT, +288.3 ps at FF | route-2 | met |
| hold at SS, TT and FF | +27.4 ps at SS, +12.1 ps at TT, +4.0 ps at FF | route-2 | met |
| fabric clock 2.5 ns, asynchronous | crossings bounded at 1.25 ns; crossings check passes | route-2 | met |
| modes func and shift, full scan, clock gating | 8,167 scan flops on 8 chains; shift setup +599.9 ps; scan flush passes | route-2 | met |
| port budgets 500 / 650 / 1,000 / 625 ps | port-register skew 55.9 ps at SS (limit 62.5) | route-2 | met |
| outline 1.5:1 at 56% | 185.49 x 123.66 um core, 56% at the floorplan, 63.6% routed | route-2 | met |
| signals on M1 to M7, M8 and M9 power only | router and DRC: 0 violations; LVS passes | route-2 | met |
| SLVT at most 32% of cells | 2.1% | route-2 | met |
| static IR drop within 3% per rail | 1.75% VDD, 2.99% VSS (bumps at 50 um, 16 um pads assumed) | route-2 | met, with little margin on VSS |
| clock-pin slew at most 60 ps | 85.6 ps at TT on 23 pins | route-2 | missed (pending) |
| clk skew 75 ps, insertion 400 ps (project) | 129.7 ps and 449.4 ps at SS; 72.2 ps at FF | route-2 | missed (pending) |
| one book event every 3 cycles | 3.000 | bench, test=workload | met |
| one start every 8 cycles | 8.000 | bench, test=workload | met |
| decision latency at most 7 cycles | 6 | bench, all runs | met |
| about 48,000 cells | 42,184 synthesized, 50,947 placed (taps aside) | route-2 | met |

Power from the workload is 51.9 mW at TT (`signoff`, with its SRAM figures
added to the estimates); the project's own check, run on route-1's layout,
gives 25.7 mW at SS and 26.5 mW at TT with the SRAM estimates of 19.0 mW in
place of the Liberty figures.

## Closed and open

Closed: the interface specification and the plan, the design review table
(every row passed, R15 closed by the field layouts), the RTL, the testbench
and reference model (twelve runs, 100% of lines and branches, 30 of 30 and
20 of 20 mutants), the Murphi models, the constraints of both modes, and
the flow from RTL to GDS with wire values fitted to the kit's extraction,
a clustered scan-enable tree and a scripted ECO stage. Of `signoff`, all
checks but clocks pass on route-2. The project's own checks pass except
the clock-skew check; each has a bad copy that must make it fail.

Open:

- clock-pin slew at TT and the clk skew and insertion delay at SS. The
  tree built with SS alone and dummy loads still places some gated groups
  a level above others, and the SRAM clock buffers hang on long leaf-level
  nets. Two attempts are recorded (route-1, route-2, with cts-1 before
  routing); a delay ahead of each early clock gate is the untried third.
- the ECO round runs only on request (`ECO_ROUND=1`): on route-1 it timed
  its new cells on wire-load estimates and made setup worse (run eco-1).
- `make views` and the project's annotation, power and drop checks were
  written and run on route-1's layout, not yet on route-2's. The project's
  drop check at SS read 3.43% on VSS there, against `signoff`'s 2.99%.
- a write whose data phase meets a falling `ahb_hresetn` takes the data on
  `ahb_hwdata` at the next edge, so the manager must hold it (interface
  specification, section 9.2).

`lock` passes in the working checkout and reads not applicable in a
worktree.

## Build

The project needs the installed `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` also needs Debian's `rumur`.

| Command | Does |
|---|---|
| `bash .ci/run` | the CI: lock, design, bench, coverage and mutants, the flow through placement, the early sign-off, the floorplan and chain checks, the size check |
| `make finish` | synthesis to GDS into `build/auction_scheduler/` (about 2 hours at 8 threads) |
| `make views` | hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC) into `build/auction_scheduler/views/` |
| `make check-annotation check-power check-ir` | the project's own parasitic, workload power and drop checks; each has a `-fails` twin |
| `make signoff` | everything to GDS, then `signoff run` and, beside it, the project's checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make check-floorplan check-vt check-skew-final check-scan check-four-state` | single project checks; each has a `-fails` twin on a bad copy |
| `make model` | the Murphi models |
| `signoff run signoff/auction_scheduler.toml --only design,bench` | the testbench |

The run-time platform comes from `scripts/make_platform.sh`, which copies the ASAP7 platform of the flow into `build/platform/asap7`, deletes every view and configuration line of the withdrawn `fakeram_256x128`, and fails if anything still names it; `make check-withdrawn` shows that a netlist naming it cannot be built (integration notes, section 10).

Each stage runs again only when the content of its inputs changes.
`build/` is scratch space and is never committed.

## Documents

The specification, the interface specification, the design review, the
integration notes and the protocol models are in `doc/`, in
reStructuredText. `runs/` holds the run table and a record of each run
that decided something.
