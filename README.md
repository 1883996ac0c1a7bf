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

**Release 1.2 is signed off; release 1.3 is not yet.** Release 1.2 is
commit a07da5e: `make signoff SIGNOFF_FLAGS=--record` in a fresh worktree
with an empty build folder (run release-1.2-2) gave SIGNOFF PASS with 28
checks passed and every project check passed, and `signoff run --release`
gave SIGNOFF PASS with 29 passed and nothing open. `runs/signoff.csv` holds
its figures. It is the layout to integrate.

Release 1.3 adds 672 spare cells to the base layers (specification, section
8.3) and a scripted metal-only ECO stage (integration notes, section 13).
Two clean builds of it gave SIGNOFF PASS with 28 checks passed (runs
release-1.3-2, commit 66434b7, and release-1.3-b, commit 539b76f, the
same flow without the read-data corner's keep-out), and detailed routing
ended with no marker by itself in both. Neither is a release: setup at SS
is +21.4 ps at best against the target of at least +45.8 ps, hold at FF
+2.8 ps against release 1.2's +4.47 ps, power at TT 52.499 mW against
52.403 mW, and `check-vt-fails` stopped on a spare in both runs (fixed
after them, commit 84290a9). These stand in `signoff/pending` (run
release-1.3). `runs/signoff.csv` also holds the ECO configuration's rows,
from run eco-4. Figures below name their runs; the rehearsal of a metal-only
fix on release-1.3-2's database is in run eco-4. The main line after
those runs has release-1.3-2's flow, the ECO stage and the fixed bad copy
of `check-vt-fails`; no build of it has run to GDS yet.

![Routed block with spares, run release-1.3-b](runs/2026-12-24-release-1.3-b.png)

Release 1.2 changed the supply mesh and the end of routing, not the RTL,
the netlist, the floorplan, the bumps or the pins: M8 and M9 straps 2.0 um
wide, one of each net every 10.8 um, and detailed routing that ends after
22 passes, with the ECO stage routing again the nets at the router's last
markers (runs release-1.2, eco-3 and release-1.2-2).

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

### Release 1.3 targets

Figures from runs release-1.3-b (commit 539b76f) and release-1.3-2 (commit
66434b7), `signoff`'s unless named; the ECO rows are run eco-4's.

| Target | release-1.3-b | release-1.3-2 | Status |
|---|---|---|---|
| SIGNOFF PASS, both modes, every corner | PASS, 28 checks | PASS, 28 checks | met |
| setup at SS at least +45.8 ps, no worse than +57.0 ps unless reasoned | +21.4 ps | +18.1 ps | missed (pending; two attempts) |
| hold positive, no worse than +4.47 ps unless reasoned | +2.8 ps at FF | +3.0 ps at FF | positive; worse, not yet reasoned (pending) |
| clock-pin slew 60 ps, clk skew 75 ps, insertion 400 ps | 36.7 ps; 57.4 and 374.5 ps | 48.4 ps; 57.7 and 372.9 ps | met |
| SLVT at most 32% | 6.5% | 6.5% | met |
| drop at most 2.7% per rail (sign-off), 3% at SS with no pin over (project) | 1.148%; 1.10% VDD, 1.41% VSS, 0 over | 1.149%; 1.10%, 1.41%, 0 over | met |
| power at TT at most 52.35 mW plus the spares' own 0.053 mW | 52.499 mW | 52.519 mW | missed by 0.10 mW (pending) |
| outline, macros, pins, bumps, grid unchanged; signals on M1 to M7 | unchanged; routing check passes | unchanged | met |
| detailed routing ends with no marker by itself | 0 after pass 17 | 0 after pass 14 | met |
| every project check and its -fails twin | check-vt-fails stopped on a spare | the same; views stopped (run record) | missed, fixed in 84290a9 (pending) |
| spare reach 25 um per gate kind, 40 um flip-flop | 21.4 and 21.1 um | the same | met |
| metal-only ECO rehearsal, SIGNOFF PASS with `frozen` | -- | SIGNOFF PASS, 29 checks; 0 cells added, removed, moved or resized; 98 nets rerouted; setup +17.5 ps, hold +3.9 ps | met on release-1.3-2 (run eco-4) |

Release 1.2's power from the workload is 52.35 mW at TT (`signoff`, release-1.2-2):
44.34 mW of SRAMs (their Liberty figure, 25.3 mW, and the estimates,
19.0 mW) and 8.0 mW of cells (clock network 2.53 mW, sequential 2.18 mW,
combinational 3.30 mW). The project's power check agrees on the cells
within 1.1% and prints the SRAMs at the estimates alone (26.92 mW at TT);
the chip should budget the sign-off figure (integration notes, section 9;
by group in run grid-1).

## Closed and open

Closed: release 1.2 (run release-1.2-2), the spare-cell plan and its build with the reach check, the metal-ECO stage with its patch format and sign-off configuration, the interface specification and the plan, the design review table
(every row passed, R15 closed by the field layouts), the RTL, the testbench
and reference model (twelve runs, 100% of lines and branches, 30 of 30 and
20 of 20 mutants), the Murphi models, the constraints of both modes, the
flow from RTL to GDS with wire values fitted to the kit's extraction, a
clustered scan-enable tree, clock trees balanced by pads and a scripted ECO
stage, every `signoff` check, the project's own checks, and the hand-off
views, which `make signoff` builds and reads back.

Open and known weaknesses:

- release 1.3 is not declared (pending rows in `signoff/pending`): setup at
  SS, hold at FF, power at TT and a run with every project check passed
  (run release-1.3). Setup loses 9 to 14 ps from global to detailed
  routing on the index cycle's paths from `load_entry` to the
  `u_index_way0` address, where release 1.2 gained 22 ps; the cause is not
  found, and a repair margin of 60 ps at global route made it worse in a
  scratch session. Two attempts are recorded, so the target is not yet
  given up. The hold and power differences are not analysed.
- the keep-out at the read-data corner (run spares-2) is in the main line,
  but with the spares the router also ended clean without it
  (release-1.3-b, commit 539b76f, kept off the main line; it only drops the
  keep-out from `flow/grt.tcl` and `flow/route.tcl`), so it is not
  shown to be needed now.
- the metal-ECO stage routes the changed nets again, and the router then
  also rewires some neighbours: sign-off counted 98 rerouted nets where
  the stage routed 31 (run eco-4). Its paths for `untie`, `tie ... high` and
  `use ... at` ran in the edit step only, never through routing and
  sign-off. It runs at 4 threads through a small wrapper that caps the
  flow scripts' thread count.
- the pin-access retry loops of `flow/metal_eco.sh` repeat those of
  `flow/eco.sh` in shape; they are not yet one shared function.
- the rehearsal's patch generator takes its register from the close
  queue; no close-sequencer register met its rules, and why was not
  looked into.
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
| `make check-spares check-spares-fails` | the spare inventory and reach on the final database, and its bad copy |
| `make eco-rehearsal`, `make metal-eco`, `make signoff-eco` | the rehearsal patch from the final database, the metal-only ECO stage (`ECO_PATCH`, `ECO_BASE`, `ECO_OUT`) and its sign-off |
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
