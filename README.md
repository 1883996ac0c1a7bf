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

![Routed block, run release-1.2-2](runs/2026-12-24-release-1.2-2.png)

**Release 1.2 is signed off.** Release 1.2 is commit a07da5e: `make
signoff SIGNOFF_FLAGS=--record` in a fresh worktree with an empty build
folder (run release-1.2-2, 2 h 15 min, no restart) gave SIGNOFF PASS with
28 checks passed, lock included, and every project check passed; `signoff
run --release` then gave SIGNOFF PASS with 29 checks passed and nothing
open. Its figures are in `runs/signoff.csv`, so the record check of a
later `make signoff` compares with them. Release 1.1 (commit e0c1359) is
the release before it. Later commits change documents and run records,
and merge two copies of the ECO stage's pin step into one; that ECO stage,
run again on the release run's routed database, wrote the same ECO
database byte for byte (run eco-3, section 7).

Release 1.2 changes the supply mesh and the end of routing, not the RTL,
the netlist, the floorplan, the bumps or the pins. The M8 and M9 straps
are 2.0 um wide, one of each net every 10.8 um, which takes the sign-off
drop on VSS from 2.997% to 1.147% at TT and the project's drop check at SS
from 3.67% to 1.41%. Detailed routing ends after 22 passes, and the ECO
stage routes again the nets at the markers of the router's last report:
the first release-1.2 run (commit 3c334e3) was stopped after 48 passes
held at the same three shorts in one spot (runs release-1.2 and eco-3).

## RTL freeze

The RTL was frozen at commit db96727. One change followed, with a review as
its reason: `ahb_hresetn` may fall at any time, so its assertion now
reaches the AHB side through a two-flop synchronizer (review row S6,
commit 2792d1c, 42,184 synthesized cells). The die outline is fixed at
187.65 x 125.82 um (core 185.49 x 123.66 um, 1.5:1, 56% at the floorplan).

## Targets and results

Figures come from run release-1.2-2 (commit a07da5e, release 1.2),
unless a row names another run; release 1.1's figures stand beside them
where a target compares the two. Timing is `signoff`'s, on the routed
layout with extracted parasitics, 5% OCV and 10% on the SRAMs'
typical-only views, so paths through the SRAMs are estimates.

| Target | Result | Run | Status |
|---|---|---|---|
| core clock 1.25 ns at SS 0.63 V 100 C | setup +57.0 ps at SS (release 1.1: +45.8), +209.0 ps at TT, +290.8 ps at FF | release-1.2-2 | met |
| hold at SS, TT and FF | +14.9 ps at SS, +8.7 ps at TT, +4.47 ps at FF (release 1.1: +4.6; the reason is in the run's record, section 2) | release-1.2-2 | met |
| fabric clock 2.5 ns, asynchronous | crossings bounded at 1.25 ns; crossings check passes | release-1.2-2 | met |
| modes func and shift, full scan, clock gating | 8,167 scan flops on 8 chains; shift setup +610.0 ps; scan flush passes | release-1.2-2 | met |
| port budgets 500 / 650 / 1,000 / 625 ps | port-register skew 16.9 ps at SS (limit 62.5) | release-1.2-2 | met |
| outline 1.5:1 at 56% | 185.49 x 123.66 um core, 56% at the floorplan, 63% routed | release-1.2-2 | met |
| signals on M1 to M7, M8 and M9 power only | routing check 0 violations, 0 shorts after the ECO stage; DRC and LVS pass | release-1.2-2 | met |
| SLVT at most 32% of cells | 6.4% | release-1.2-2 | met |
| static drop at most 2.7% per rail (sign-off, TT 0.7 V) | 0.903% VDD (6.32 mV), 1.147% VSS (8.03 mV); release 1.1: 1.758% and 2.997% | release-1.2-2 | met |
| static drop at most 3% per rail at SS 0.63 V 100 C (project check), no pin over | 1.10% VDD (6.95 mV), 1.41% VSS (8.86 mV), 0 pins over; its bad copy fails | release-1.2-2 | met |
| block power at TT not above release 1.1's 52.3 mW | 52.35 mW (release 1.1: 52.35 mW) | release-1.2-2 | met |
| clock-pin slew at most 60 ps | 37.2 ps at TT, 0 pins over | release-1.2-2 | met |
| clk skew 75 ps, insertion 400 ps (project) | 64.0 ps and 383.2 ps at SS; 46.2 ps at FF | release-1.2-2 | met |
| one book event every 3 cycles | 3.000 | bench, test=workload | met |
| one start every 8 cycles | 8.000 | bench, test=workload | met |
| decision latency at most 7 cycles | 6 | bench, all runs | met |
| about 48,000 cells | 42,184 synthesized, 50,296 placed with 502 clock pads (taps aside) | release-1.2-2 | met |

Power from the workload is 52.35 mW at TT (`signoff`, release-1.2-2):
44.34 mW of SRAMs (their Liberty figure, 25.3 mW, and the estimates,
19.0 mW) and 8.0 mW of cells (clock network 2.53 mW, sequential 2.18 mW,
combinational 3.30 mW). The project's power check agrees on the cells
within 1.1% and prints the SRAMs at the estimates alone (26.92 mW at TT);
the chip should budget the sign-off figure (integration notes, section 9;
by group in run grid-1).

## Closed and open

Closed: release 1.2 (run release-1.2-2), the interface specification and the plan, the design review table
(every row passed, R15 closed by the field layouts), the RTL, the testbench
and reference model (twelve runs, 100% of lines and branches, 30 of 30 and
20 of 20 mutants), the Murphi models, the constraints of both modes, the
flow from RTL to GDS with wire values fitted to the kit's extraction, a
clustered scan-enable tree, clock trees balanced by pads and a scripted ECO
stage, every `signoff` check, the project's own checks, and the hand-off
views, which `make signoff` builds and reads back.

Open and known weaknesses:

- the cause of route-3's M4 miss (release 1.1's layout before its ECO: a
  signal wire 1 nm too close to a VSS via-stack landing pad, passed by the
  router) is not found. The via definitions of the supply nets are the
  same in the database and after a DEF round trip (run eco-3), so that
  explanation is refuted; route-3's database no longer exists. The ECO
  stage routes again only what the router's own report names, so a miss
  that the router passes would reach sign-off, whose routing check would
  fail on it.
- the router's checker run afresh in a flow session reports about 360
  markers on one net each (end-of-line keep-out, corner and metal
  spacing, minimum width) on layouts where the router's report and
  sign-off's routing check find none or five (run eco-3); why is not
  found, and the flow does not use that check.
- detailed routing stops after 22 passes by design, and the ECO stage
  needed three attempts in the release run, since two scan-enable pins
  lost their access points in turn; it allows five.
- no power was recovered: the clock tree with its pads is 4.8% of the
  block's power and the SLVT cells' leakage 0.2% at TT (run grid-1).
- the ECO round runs only on request (`ECO_ROUND=1`): on route-1 it timed
  its new cells on wire-load estimates and made setup worse (run eco-1).
- a balance of the clock tree on global-routing estimates did not converge
  (run cts-2), so the pads are set on placement estimates only.
- a write whose data phase meets a falling `ahb_hresetn` takes the data on
  `ahb_hwdata` at the next edge, so the manager must hold it (interface
  specification, section 9.2).
- the SRAM views are typical-only, so every SRAM path, the SRAM power and
  the drop at the SRAMs are estimates.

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
| `make check-annotation check-power check-ir` | the project's own parasitic, workload power and drop checks (part of `make signoff`); each has a `-fails` twin |
| `scripts/drop_map.py` | a picture of the drop from a pin voltage file of either drop analysis |
| `make signoff` | everything to GDS, then `signoff run` and, beside it, the project's checks and the views; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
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
