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

![Routed block, run release-1.5-c](runs/2026-12-25-release-1.5-c.png)

**Release 1.5 passes `signoff` but is not signed off in full.** Release
1.5 is the layout of run release-1.5-c, built at commit cb2ff12. Its
stages up to placement ran from an empty build folder at commits e2ae70f
and 9c46439, whose later flow inputs are unchanged, and the clock tree and
every later stage in that folder at cb2ff12 (run record). `make signoff
SIGNOFF_FLAGS=--record` at commit c7cc520, which adds only run records,
gave SIGNOFF PASS with 28 checks passed, and `signoff run --release`
SIGNOFF PASS with 29 passed and nothing open. Every project check and its
`-fails` twin passed but `check-skew-final`, whose clk skew and insertion
limits are missed (below), and `read-views`, which failed at release 1.4's
hold margins and passed at the margins that the integration notes state
for release 1.5 (commit 561255f, the same flow). It is the layout to integrate. Its RTL takes the book link's ready from
the close queue's room alone: the close sequencer holds its loads while
`64 - CLOSE_QUEUE_DEPTH` loaded closes still await their wheel unlink, so
the wheel engine's unlink queue can no longer hold the book link (design
review, finding W3). Release 1.4 (commit b20118d, run release-1.4-b)
carries the repairs of findings W1 and W2 and a part of W3, and is the
release before it.
Release 1.3's metal-ECO rehearsal patch, `eco/rehearsal.patch`, belongs to
that database and runs at commit 8dbcb48.
Built again from a clean checkout of commit e37d78f, whose flow inputs are
cb2ff12's (run clean-1.5), the flow repeated release-1.5-c up to the clock
tree and gave another layout from global routing on. That layout also
passes `signoff` (SIGNOFF PASS, 29 passed: setup +30.2 ps at SS, hold
+6.89 ps at FF, 53.167 mW) and misses the same skew limits; the figures
below are release-1.5-c's. At commit a3e0c48 `make signoff` on that
layout exits with 0 and prints `check-skew-final`, which stands in the
pending list, as a listed miss (run pending-1.5).

## RTL freeze

The RTL was frozen at commit db96727, and moved three times for a reason:
the synchronizer of `ahb_hresetn`'s assertion (review row S6, commit
2792d1c), the repairs of findings W1 to W3 (commit f5f73c5), and the
close sequencer's unlink hold that completes W3 (commit e2ae70f, 43,599
synthesized cells), each shown by a bench test that failed before it.
The die outline is fixed at 187.65 x 125.82 um (core 185.49 x 123.66 um,
1.5:1), which the flow takes from its settings; the cells and macros fill
56.85% of it at the floorplan.

## Targets and results

Figures come from run release-1.5-c (commit cb2ff12) unless a row names
another run. Timing is `signoff`'s, on the routed layout with extracted
parasitics, 5% OCV and 10% on the SRAMs' typical-only views, so paths
through the SRAMs are estimates.

| Target | Result | Run | Status |
|---|---|---|---|
| core clock 1.25 ns at SS 0.63 V 100 C, setup met at every corner | +34.6 ps at SS, +187.6 ps at TT, +266.3 ps at FF | release-1.5-c | met |
| hold met at SS and FF (8 ps uncertainty) | +28.8 ps at SS, +16.3 ps at TT, +7.59 ps at FF | release-1.5-c | met |
| fabric clock 2.5 ns, asynchronous | crossings bounded at 1.25 ns; crossings check passes | release-1.5-c | met |
| modes func and shift, full scan, clock gating | 8,431 scan flops (52 of them spares) on 8 chains; shift setup +559.1 ps; scan flush passes | release-1.5-c | met |
| port budgets 500 / 650 / 1,000 / 625 ps | constrained, sdc and slack checks pass | release-1.5-c | met |
| outline 1.5:1 at 56%, fixed at RTL freeze | 185.49 x 123.66 um core, 56.85% at the floorplan | release-1.5-c | met |
| signals on M1 to M7, M8 and M9 power only | routing check 0 violations; DRC and LVS pass | release-1.5-c | met |
| SLVT at most 32% of cells | 5.9% | release-1.5-c | met |
| static drop at most 3% per rail | 0.905% VDD and 1.151% VSS at TT (sign-off); 1.11% VDD and 1.41% VSS at SS, no pin over (project check) | release-1.5-c | met |
| detailed routing ends with no marker by itself | 0 markers after the ECO round's routes | release-1.5-c | met |
| clock-pin slew at most 60 ps | 37.9 ps at TT | release-1.5-c | met |
| clk skew 75 ps, insertion 400 ps (project) | 123.9 ps and 473.6 ps at SS, 93.4 ps and 286.6 ps at FF; release-1.4-b read 93.8 ps and 487.3 ps at SS | release-1.5-c | missed (below) |
| spares within 25 um of every logic cell for each gate kind, 40 um for the flip-flop | 21.4 um and 21.3 um (`check-spares`) | release-1.5-c | met |
| one book event every 3 cycles | 3.000; 3.00 in 120 one-close events with prompt fences | bench, test=workload and test=backpressure | met |
| book link's ready from close queue room alone | no round lost with room in rounds of 1 to 4 closes an event with prompt fences (3.00, 5.76, 9.70, 12.10 cycles an event) | function-1.5 | met |
| one start every 8 cycles | 8.000 | bench, test=workload | met |
| decision latency at most 7 cycles | 6 | bench, all runs | met |
| hold margin of the timing models stated, read-back fails beyond it | 35 ps at SS, 20 ps at FF; the views need at most 30.0 ps at SS and 15.2 ps at FF (`read-views`; it failed at release 1.4's 30 and 15 ps) | release-1.5-c | met |
| about 48,000 cells | 43,599 synthesized, 54,374 placed with 672 spares (taps aside) | release-1.5-c | met |

Power at TT from the workload is 53.161 mW (`signoff`), against 53.048
mW for release 1.4 on its own netlist; the difference was not broken down.

## Closed and open

Closed: findings W1 to W3 with their tests, the RTL, the testbench and
reference model (twelve runs, 100% of lines and branches, 30 of 30 and 19
of 20 mutants, run function-1.6), the Murphi models, the interface specification, the
specification and the design review table, the constraints of both modes,
the flow from RTL to GDS at the outline fixed at RTL freeze, the spare
cells and their reach check, the ECO stage with its flavour step and its
round for slew and hold, every `signoff` check, every project check but
`check-skew-final`, and the hand-off views, read back against the top's
hold margin. The metal-only ECO stage was rehearsed on release 1.3's
database only (below).

Open and known weaknesses:

- the clk tree misses the specification's skew and insertion limits,
  checked by the project's `check-skew-final`: 123.9 ps and 473.6 ps at SS
  against 75 and 400 ps, and 93.4 ps of skew at FF (run release-1.5-c;
  120.1, 468.3 and 90.0 ps in run clean-1.5).
  The tree as first built read 92.5 and 502.9 ps at SS (release-1.4-a),
  and three attempts followed: leaf buffers moved to their sinks
  (release-1.4-b, 93.8 and 487.3 ps), larger tree buffers (release-1.5-a,
  worse at global routing, stopped), and branches buffered every 50 um
  with the tree's buffers kept off the macros (release-1.5-c, which met
  timing where release 1.4's tree on the same netlist missed setup by 84
  ps at global routing, run release-1.5-b). The tree is balanced to about 31 ps on
  placement estimates; what limits it is the routed length of the gated
  groups' node wires, which those estimates do not see, and a balance on
  global-routing estimates did not converge (runs cts-2 and release-1.5-a).
  `signoff`'s timing, slew and clock checks pass with the routed tree. The
  miss stands in the pending list `tb/pending` under the check's name,
  with its figures and cause; `signoff` leaves a row under a key without a
  colon to the project. The Makefile takes its `LISTED_MISSES` from those
  rows: `make signoff` still runs the check and prints it as `MISS` with
  its figures, and fails if any other check fails, if this one comes to
  pass (the row would then be out of date) or if `signoff` says other than
  SIGNOFF PASS.
- the reference model cannot see the wheel engine's progress, so its
  decision-latency check leaves out events that the close sequencer's
  unlink hold could delay, on a bound that is reasoned, not proved (a
  queued unlink within 32 cycles with nothing due). The random runs then
  take fewer latency samples (17 of 355 in `workload` with seed 1); the
  directed `latency` run keeps all 39 (run function-1.5).
- release 1.5's setup at SS, +34.6 ps, is below the +45.8 ps that the ECO
  stage's flavour step aims for: the worst path, from `push_append` to the
  address of `u_index_way0`, had no LVT cell left to swap (specification,
  section 10.7; run release-1.5-c).
- the random runs draw start sizes of 1 to 999 and limits of 1,000 to
  1,200; the top bits of the size, limit and price fields are reached only
  by one phase of `test=collide`, at a few values (run function-1.6).
- the reference model counts a released row as maybe free until a start
  takes it, since the time from fence to free row has no bound, so its
  check of the lowest free row weakens once every row has been used.
- the flow did not repeat release-1.5-c from a clean checkout: on the
  same inputs at 8 threads, global routing gave another result (run
  clean-1.5), where earlier releases repeated byte for byte (run
  release-1.2-2). The cause was not looked into.
- the metal-ECO rehearsal was run on release 1.3's database (run eco-6),
  not on release 1.5's.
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
| `make finish` | synthesis to GDS into `build/auction_scheduler/` (about 85 minutes at 8 threads) |
| `make views` | hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC) into `build/auction_scheduler/views/` |
| `make check-annotation check-power check-ir` | the project's own parasitic, workload power and drop checks (part of `make signoff`); each has a `-fails` twin |
| `scripts/drop_map.py` | a picture of the drop from a pin voltage file of either drop analysis |
| `make signoff` | everything to GDS, then `signoff run` and, beside it, the project's checks and the views, a listed miss (a row of `tb/pending` under a check's name) printed as `MISS` with its figures; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make check-listed-misses-fails` | `make signoff`'s handling of listed misses, on stand-in checks: an unlisted failure, a listed check that passes and one that stops without a verdict must each fail, and a stand-in pending list must give only its project row's check |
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
