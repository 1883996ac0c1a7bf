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

![Placed block, run place-2](runs/2026-12-22-place-2.png)

The block is **not signed off**. The flow ends at placement, and the checks
that need a routed design have not run.

## Targets and results

Figures come from commit 89e427d and the runs named (records in `runs/`).
Timing is at placement, with ideal clocks.

| Target | Result | Run | Status |
|---|---|---|---|
| core clock 1.25 ns at SS 0.63 V 100 C, 3% uncertainty | WNS +14.4 ps, TNS 0, 5% OCV | place-2 | met at placement |
| hold 8 ps at SS and FF | +5.0 ps at FF | place-2 | met at placement, ideal clocks |
| fabric clock 2.5 ns, asynchronous | crossings bounded at 1.25 ns, met | place-2 | met at placement |
| modes func and shift, full scan, clock gating | 7,943 scan flops, 80 clock gates | place-2 | chains not stitched |
| port budgets 500 / 650 / 1,000 / 625 ps | in the SDC, early sign-off passes | CI | open until routed |
| outline 1.5:1 at 56% | 185.1 x 123.4 um core, 55.9% | place-2 | met |
| signals on M1 to M7 | flow setting | place-2 | not routed |
| SLVT at most 32% of cells | 1.1% | place-2 | met at placement |
| static IR drop within 3% per rail | not analysed | none | open |
| one book event every 3 cycles | 3.003 | bench, test=workload | open (pending) |
| one start every 8 cycles | 8 | bench, test=workload | met |
| decision latency at most 7 cycles | 6 | bench, all runs | met |
| about 48,000 cells | 41,775 synthesized, 42,489 placed | place-2 | CLOSE_QUEUE_DEPTH 48 |

## Closed and open

Closed: the interface specification and the plan, the design review table,
the full-size RTL, the testbench and reference model (twelve runs passing,
mutants passing both bars), the Murphi models of the close link and the
group stage, the constraints of both modes, and the flow through placement
on the planned floorplan.

Open: clock trees, scan stitching, routing, GDS and a full `signoff` run;
coverage; the event-interval goal; the remaining mutant survivors; IR drop;
the hand-off views. `signoff/pending` lists each open item with its reason.
The locked limits state `cells = 96000`, twice the specification's planned
48,000, so the size bar is looser than the specification. The project's own
`scripts/check_cells.py` holds the netlist to 1.5 times 48,000 in its place.

## Build

The project needs the installed `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`make model` also needs Debian's `rumur`.

| Command | Does |
|---|---|
| `bash .ci/run` | the CI: lock, design, bench and mutants, the flow through global placement, the early sign-off, floorplan and size checks |
| `make place image` | synthesis, floorplan, power grid and placement into `build/auction_scheduler/`, with the layout picture |
| `make check-floorplan check-vt check-cells` | the project's own floorplan, Vt and size checks |
| `make model` | the Murphi models |
| `signoff run signoff/auction_scheduler.toml --only design,bench` | the testbench |

Each stage runs again only when the content of its inputs changes.
`build/` is scratch space and is never committed.

## Documents

The specification, the interface specification, the design review, the
integration notes and the protocol models are in `doc/`, in
reStructuredText.
