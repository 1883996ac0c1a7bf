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

![Routed block with spares, run release-1.3-4](runs/2026-12-24-release-1.3-4.png)

**Release 1.3 is signed off.** Release 1.3 is commit 8dbcb48: `make
signoff SIGNOFF_FLAGS=--record` in a fresh worktree with an empty build
folder (run release-1.3-4) gave SIGNOFF PASS with 28 checks passed and
every project check and its `-fails` twin passed, and `signoff run
--release` gave SIGNOFF PASS with 29 passed and nothing open.
`runs/signoff.csv` holds its figures, and the rows of the ECO configuration
from the rehearsal on its database (run eco-6). It is the layout to
integrate. Release 1.2 (commit a07da5e, run release-1.2-2) is the one
before it, with the same netlist, outline, macros, pins, bumps and grid.

Release 1.3 adds 672 spare cells to the base layers (specification,
section 8.3), a scripted metal-only ECO stage that makes a logic fix on
them with metal and via masks alone (integration notes, section 13), and a
threshold-flavour step after routing: on the routed extraction, the clock
tree's dummy loads become LVT and the LVT cells of paths under 60 ps
become their SLVT twins, which have the same footprint and pins, so no
wire changes (specification, section 10.7; runs flavour-1 and power-1).
The function, the RTL and the synthesized netlist are release 1.2's.

## RTL freeze

The RTL was frozen at commit db96727. One change followed, with a review as
its reason: `ahb_hresetn` may fall at any time, so its assertion now
reaches the AHB side through a two-flop synchronizer (review row S6,
commit 2792d1c, 42,184 synthesized cells). The die outline is fixed at
187.65 x 125.82 um (core 185.49 x 123.66 um, 1.5:1, 56% at the floorplan).

## Targets and results

Figures come from run release-1.3-4 (commit 8dbcb48, release 1.3) unless a
row names another run; release 1.2's stand beside them where a target
compares the two. Timing is `signoff`'s, on the routed layout with
extracted parasitics, 5% OCV and 10% on the SRAMs' typical-only views, so
paths through the SRAMs are estimates.

| Target | Result | Run | Status |
|---|---|---|---|
| core clock 1.25 ns at SS 0.63 V 100 C; setup at SS at least +45.8 ps (release 1.1), no worse than release 1.2's +57.0 ps | setup +62.7 ps at SS, +209.0 ps at TT, +290.0 ps at FF | release-1.3-4 | met |
| hold positive at SS, TT and FF, no worse than release 1.2's +4.47 ps unless reasoned | +29.8 ps at SS, +16.0 ps at TT, +2.95 ps at FF; the FF figure is the scan link between two spare flops, and every register of the design's own holds +8.87 ps or more (run release-1.3-4, section 2) | release-1.3-4 | met, with the reason |
| fabric clock 2.5 ns, asynchronous | crossings bounded at 1.25 ns; crossings check passes | release-1.3-4 | met |
| modes func and shift, full scan, clock gating | 8,219 scan flops (52 of them spares) on 8 chains; shift setup +610.3 ps; scan flush passes | release-1.3-4 | met |
| port budgets 500 / 650 / 1,000 / 625 ps | port-register skew 21.4 ps at SS (limit 62.5) | release-1.3-4 | met |
| outline 1.5:1 at 56%; outline, macros, pins, bumps and grid as release 1.2 | 185.49 x 123.66 um core, 56% at the floorplan, 64% routed | release-1.3-4 | met |
| signals on M1 to M7, M8 and M9 power only | routing check 0 violations; DRC and LVS pass | release-1.3-4 | met |
| detailed routing ends with no marker by itself | 0 violations after the 6th pass; the marker step found none | release-1.3-4 | met |
| SLVT at most 32% of cells | 5.6% | release-1.3-4 | met |
| static drop at most 2.7% per rail (sign-off, TT 0.7 V) | 0.903% VDD, 1.148% VSS | release-1.3-4 | met |
| static drop at most 3% per rail at SS 0.63 V 100 C (project check), no pin over | 1.10% VDD, 1.41% VSS, 0 pins over; its bad copy fails | release-1.3-4 | met |
| power at TT not above release 1.2's 52.35 mW plus the spares' own figure | 52.463 mW; the spares' figure is 0.166 mW with their flops' clock share (cells 0.053 mW, clock 0.113 mW), so the bar is 52.513 mW; with the cells alone it would be 52.400 mW, which the result exceeds by 0.063 mW | release-1.3-4, power-1 | met with the clock share counted (see below) |
| clock-pin slew at most 60 ps | 48.4 ps at TT, 0 pins over | release-1.3-4 | met |
| clk skew 75 ps, insertion 400 ps (project) | 57.9 ps and 372.8 ps at SS; 39.8 ps at FF | release-1.3-4 | met |
| spares within 25 um of every logic cell for each gate kind, 40 um for the flip-flop | 21.4 um and 21.1 um (`check-spares`) | release-1.3-4 | met |
| metal-only ECO rehearsal on the release database: SIGNOFF PASS with `frozen` | see below | eco-6 | met |
| one book event every 3 cycles | 3.000 | bench, test=workload | met |
| one start every 8 cycles | 8.000 | bench, test=workload | met |
| decision latency at most 7 cycles | 6 | bench, all runs | met |
| about 48,000 cells | 42,184 synthesized, 50,960 placed with 672 spares (taps aside) | release-1.3-4 | met |

The power bar depends on what the spares' own figure holds. The spare
flops take their clock from the tree (specification, section 8.3), and
the clock network drew 0.118 mW more at TT than in release 1.2; charged to
the clock pins that each tree cell drives, the spare flops' share is 0.113
mW (`scripts/spare_clock_power.tcl`, run power-1). This release counts
that share as theirs. Read as the spare cells alone (0.053 mW), the bar
would be 52.400 mW, and three flavour trials on the routed database (run
power-1) reached at best about 52.45 mW without moving the clock tree's
balance; only the tree itself (about 0.4 mW in LVT) holds more, and it is
SLVT for the insertion and hold limits. `signoff/pending` keeps that
reading as a project row.

The metal-only ECO stage was rehearsed on release-1.3-4's database (run
eco-6): a register of the close queue and the 8 gates of its D cone built
again on 12 spares, the replaced cells left in place with their inputs
tied; `signoff run` of the ECO configuration gave SIGNOFF PASS with
`frozen` (base layers, placement, pins, pin order, outline), `equiv`,
`rtl`, `bench`, `gatesim`, timing at every corner, DRC and LVS passing.
No cell was added, removed, resized or moved; 116 nets have other wires
(31 routed by the stage, the rest rewired around them by the router) and 3
are new; setup at SS went from +62.7 to +62.8 ps and hold at FF from
+2.95 to +3.87 ps. The stage took 31 minutes at 4 threads, one pin-access
retry included.

Release 1.3's power from the workload is 52.46 mW at TT (`signoff`), of
which 44.3 mW are the SRAMs (their Liberty figure, 25.3 mW, and the
requirements' estimates, 19.0 mW) and about 8.1 mW the cells. The
project's power check agrees on the cells and prints the SRAMs at the
estimates alone; the chip should budget the sign-off figure (integration
notes, section 9).

## Closed and open

Closed: release 1.3 (run release-1.3-4) and release 1.2 before it, the
spare-cell plan and its build with the reach check, the metal-ECO stage
with its patch format, sign-off configuration and rehearsal, the flavour
step after routing, the interface specification and the plan, the design
review table (every row passed, R15 closed by the field layouts), the RTL,
the testbench and reference model (twelve runs, 100% of lines and
branches, 30 of 30 and 20 of 20 mutants), the Murphi models, the
constraints of both modes, the flow from RTL to GDS with wire values
fitted to the kit's extraction, a clustered scan-enable tree, clock trees
balanced by pads and a scripted ECO stage, every `signoff` check, the
project's own checks, and the hand-off views, which `make signoff` builds
and reads back.

Open and known weaknesses:

- power is signed off with the spare flops' clock share counted as
  theirs; read as the spare cells alone, release 1.3 is about 0.06 mW over
  (above, and `signoff/pending`).
- hold at FF, +2.95 ps, is under release 1.2's +4.47 ps on the scan link
  between two spare flops (`spare_c31_dff_0` to `spare_c33_dff_0`, a
  direct wire with 40 ps of clock skew at FF). The design's own registers
  keep +8.87 ps or more. A hold buffer there would need routing after the
  flavour step, which the flow does not do.
- the routed setup loss on the index cycle's paths (30 to 35 ps from global
  to detailed routing with the spares in) is made up after routing by the
  flavour step, not removed at its source: repair at global route still
  sizes on estimates (specification, section 10.7).
- the flavour step's part that would put data-path SLVT cells with slack
  to spare back to LVT saved 0.011 mW in a trial, but its own session read
  +60.9 ps where a fresh session read +50.9 ps on an input path; the
  difference came with the dummy loads, which change the register that
  the input budgets count from when constraints are read before
  parasitics (run power-1). Sign-off read +62.7 ps. That part is left out.
- the flow's own sessions read the constraints before the parasitics, so
  the register that the input budgets count from (`at_mean_arrival`) is
  picked on unextracted clock arrivals; with the tree's dummy loads in LVT
  it is one about 10 ps later than sign-off's, and the flow reads the
  input path from `pub_res_ready` at about +50 ps where sign-off reads
  +62.7 ps or more (runs power-1 and eco-6). Only sign-off's figure is
  reported as a result.
- OpenROAD's flavour move (`repair_timing -sequence vt_swap`) on a routed
  database removed the wires of the nets of the cells it swapped (run
  flavour-1); the flow swaps with the database's own call and checks every
  wire.
- the keep-out at the read-data corner (run spares-2) is in the flow, but
  with the spares the router also ended clean without it (release-1.3-b,
  commit 539b76f, kept off the main line), so it is not shown to be needed
  now.
- the metal-ECO stage routes the changed nets again, and the router then
  also rewires some neighbours, so more nets change than the patch names
  (runs eco-4 and eco-6). Its paths for `untie`, `tie ... high` and `use
  ... at` ran in the edit step only, never through routing and sign-off.
  It runs at 4 threads through a small wrapper that caps the flow scripts'
  thread count.
- the pin-access retry loops of `flow/metal_eco.sh` repeat those of
  `flow/eco.sh` in shape; they are not yet one shared function.
- the rehearsal's patch generator takes its register from the close
  queue; no close-sequencer register met its rules, and why was not
  looked into.
- the cause of route-3's M4 miss (release 1.1's layout before its ECO: a
  signal wire 1 nm too close to a VSS via-stack landing pad, passed by the
  router) is not found; route-3's database no longer exists. The ECO
  stage routes again only what the router's own report names, so a miss
  that the router passes would reach sign-off, whose routing check would
  fail on it.
- the router's checker run afresh in a flow session reports about 360
  markers on one net each on layouts where the router's report and
  sign-off's routing check find none or five (run eco-3); why is not
  found, and the flow does not use that check.
- the ECO round of the ECO stage runs only on request (`ECO_ROUND=1`): on
  route-1 it timed its new cells on wire-load estimates and made setup
  worse (run eco-1).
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
| `make finish` | synthesis to GDS into `build/auction_scheduler/` (about 70 minutes at 8 threads) |
| `make views` | hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC) into `build/auction_scheduler/views/` |
| `make check-annotation check-power check-ir` | the project's own parasitic, workload power and drop checks (part of `make signoff`); each has a `-fails` twin |
| `scripts/drop_map.py` | a picture of the drop from a pin voltage file of either drop analysis |
| `make signoff` | everything to GDS, then `signoff run` and, beside it, the project's checks and the views; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make check-floorplan check-vt check-skew-final check-scan check-four-state` | single project checks; each has a `-fails` twin on a bad copy |
| `make check-spares check-spares-fails` | the spare inventory and reach on the final database, and its bad copy |
| `scripts/spare_clock_power.tcl` | the clock tree's power charged to the spare flops (run in `openroad`; an analysis, not a check) |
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
