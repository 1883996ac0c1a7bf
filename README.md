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

![Routed block, run route-3](runs/2026-12-23-route-3.png)

**Release 1.1 is signed off; release 1.2 is not yet.** Release 1.1 is
commit e0c1359: `make signoff SIGNOFF_FLAGS=--record` in a fresh worktree
(run release-1.1) gave SIGNOFF PASS with 28 checks passed, lock included,
and nothing pending, and the project's own checks passed (the record lists
each). Its figures are in `runs/signoff.csv`, so the record check of a later
`make signoff` compares with them. Its layout is byte-identical to that of
runs route-3 and eco-2, whose figures and picture are used below.

Since then (commits 3c334e3 and later) the M8 and M9 mesh has straps of
2.0 um every 10.8 um for each net, which takes the sign-off drop on a
routed preview from 2.997% to 1.147% (run grid-1); the project's drop check
uses the kit's sheet resistances and runs in `make signoff` with the power
checks; and the ECO stage finds the nets too close to the grid with the
router's own checker instead of a list of net names. The clean release run
of commit 3c334e3 (run release-1.2) was stopped in detailed routing, which
held at 3 shorts (M2 and M3) from its 21st to its 48th pass, and is
recorded as an open attempt; the shorts lie in one spot east of the bottom
band's last context bank, where SRAM read data meets (run release-1.2,
section 4).

## RTL freeze

The RTL was frozen at commit db96727. One change followed, with a review as
its reason: `ahb_hresetn` may fall at any time, so its assertion now
reaches the AHB side through a two-flop synchronizer (review row S6,
commit 2792d1c, 42,184 synthesized cells). The die outline is fixed at
187.65 x 125.82 um (core 185.49 x 123.66 um, 1.5:1, 56% at the floorplan).

## Targets and results

Figures come from run release-1.1 (commit e0c1359), whose layout and
figures equal those of run route-3, unless a row names another run; run
grid-1 is a routed preview of commit 152853a with the grids of both
releases. Timing is
`signoff`'s, on the routed layout with extracted parasitics, 5% OCV and 10%
on the SRAMs' typical-only views, so paths through the SRAMs are estimates.

| Target | Result | Run | Status |
|---|---|---|---|
| core clock 1.25 ns at SS 0.63 V 100 C | setup +45.8 ps at SS, +209.7 ps at TT, +291.4 ps at FF | release-1.1 | met |
| hold at SS, TT and FF | +15.4 ps at SS, +9.0 ps at TT, +4.6 ps at FF | release-1.1 | met |
| fabric clock 2.5 ns, asynchronous | crossings bounded at 1.25 ns; crossings check passes | release-1.1 | met |
| modes func and shift, full scan, clock gating | 8,167 scan flops on 8 chains; shift setup +609.1 ps; scan flush passes | release-1.1 | met |
| port budgets 500 / 650 / 1,000 / 625 ps | port-register skew 17.2 ps at SS (limit 62.5) | release-1.1 | met |
| outline 1.5:1 at 56% | 185.49 x 123.66 um core, 56% at the floorplan, 63% routed | release-1.1 | met |
| signals on M1 to M7, M8 and M9 power only | router and DRC: 0 violations after the ECO (1 M4 miss on route-3); LVS passes | release-1.1 | met |
| SLVT at most 32% of cells | 6.5% | release-1.1 | met |
| static IR drop within 3% per rail | 1.76% VDD, 2.997% VSS at TT (bumps at 50 um, 16 um pads assumed); the project's check at SS reads 3.67% on VSS on this layout | release-1.1, grid-1 | met at TT by sign-off, with almost no margin; missed at SS |
| static drop at most 2.7% (sign-off, TT) and 3% at SS (own check) on the 1.2 grid | 0.903% VDD, 1.147% VSS at TT; 1.10% and 1.41% at SS, no pin over 3% | grid-1 (preview) | met on a preview; not yet on a release run |
| clock-pin slew at most 60 ps | 37.8 ps at TT, 0 pins over | release-1.1 | met |
| clk skew 75 ps, insertion 400 ps (project) | 64.2 ps and 382.5 ps at SS; 45.5 ps at FF | release-1.1 | met |
| one book event every 3 cycles | 3.000 | bench, test=workload | met |
| one start every 8 cycles | 8.000 | bench, test=workload | met |
| decision latency at most 7 cycles | 6 | bench, all runs | met |
| about 48,000 cells | 42,184 synthesized, 50,299 placed with 502 clock pads (taps aside) | release-1.1 | met |

Power from the workload is 52.3 mW at TT (`signoff`, release-1.1): 44.3 mW
of SRAMs (their Liberty figure, 25.3 mW, and the estimates, 19.0 mW) and
8.0 mW of cells. The project's power check agrees on the cells within 1.1%
and prints the SRAMs at the estimates alone (26.9 mW at TT); the chip should
budget the sign-off figure (integration notes, section 9; by group in run
grid-1).

## Closed and open

Closed: the interface specification and the plan, the design review table
(every row passed, R15 closed by the field layouts), the RTL, the testbench
and reference model (twelve runs, 100% of lines and branches, 30 of 30 and
20 of 20 mutants), the Murphi models, the constraints of both modes, the
flow from RTL to GDS with wire values fitted to the kit's extraction, a
clustered scan-enable tree, clock trees balanced by pads and a scripted ECO
stage, every `signoff` check, the project's own checks, and the hand-off
views, which `make signoff` builds and reads back.

Open and known weaknesses:

- release 1.2 is not declared. Its clean run (release-1.2, commit 3c334e3)
  held at 3 shorts in detailed routing; the new grid's figures come from a
  routed preview (grid-1), not from a release layout.
- on release 1.1's grid the VSS drop is 2.997% against 3% at TT, and the
  project's check reads 3.67% (23.1 mV) at SS on the same layout.
- the cause of route-3's M4 miss (a signal wire 1 nm too close to a VSS
  via-stack landing pad, passed by the router while routing) is not found.
  The ECO stage now reads such misses from the router's checker run on the
  whole routed database in the same run, and routes those nets again.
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
