# Codroipo-EJA

The equalized jitter analyzer (EJA) of a PAM4 compliance test set's acquisition
ASIC. It takes a capture at two samples per unit interval from a 128-bit
AXI4-Stream port, recovers the symbol clock, equalizes and slices the samples
(4-tap resampler with 64 phase steps, reference CTLE, 10-tap FFE with
sign-sign LMS, one-tap speculative DFE, Mueller-Muller timing loop with a
24-bit phase accumulator) and reports a 2-bit decision and a timing error in
1/256 UI for eight symbols per cycle on an 80-bit AXI4-Stream port. Per-position
sums of timing error and equalized sample over a repeating pattern of up to
8,191 symbols are kept in four `fakeram7_256x256` macros and read over APB.
The block is hardened flat on ASAP7 at 1.0 GHz and placed four times on the
chip.

![Routed design, release 1.0](runs/routed-clean-3.png)

The picture shows the routed design of release 1.0 (run clean-4, commit
e5905a6), cells only, without fill and wires. It equals the picture of run
clean-3 byte for byte, so the file of that run is shown. The four macros
(dark grey) stand in a row on the north edge,
with the averager's registers (dark red) in the two channels and under the
row. Flip-flops are coloured by unit: window orange, resampler yellow, CTLE
green, FFE light blue, DFE vermilion, LMS pink, timing loop blue, output
purple, registers and APB black. Other cells are light grey.

## Status

Release 1.3 is signed off in a working build folder, not yet from an empty
one: the design, ECO patches, constraints, flow and sign-off configuration of
commit 78ee4d1. Its RTL and bench are patches (`eco/eco3_rtl.patch`,
`eco/eco3_bench.patch`, applied after ECO 1's by `make eco3-src`) at commit
dbc9032 (function runs: run rtl3-1, `runs/rtl3-1.rst`), with the bench's
check of each group's entry into P1 added at commit ea811c8 (run rtl3-2). Its ECO 3 stage
(`flow/eco3.mk`, `flow/eco3_insert.py`) ran on release 1.2's final database,
rebuilt from release 1.0's in run eco3-1's build folder, in run eco3-3
(`runs/eco3-3.rst`): insertion, a route of the whole block with no
violation, the repair after the route (flavour swaps only), fill and GDS.
Its sign-off at `eja_eco3`, signoff-20 (`make signoff-eco3
SIGNOFF_ARGS=--record`, `runs/signoff-20.rst`), ended SIGNOFF PASS in both
modes at SS, TT and FF with the lock compared, and the project's own checks
passed on its final netlist. The run before it on the same database,
signoff-19, passed every check but the record, since `runs/signoff.csv` had
no row for the level yet. The release run on the same database, signoff-21
(`make signoff-eco3 SIGNOFF_ARGS=--release` at commit e4acc07,
`runs/signoff-21.rst`), ended SIGNOFF PASS (30 checks, the record check
comparing its 21 figures), with the bench of commit e4acc07. Release 1.3 is not yet
signed off from an empty build folder: run eco3-4 (`runs/eco3-4.rst`),
`make signoff SIGNOFF_ARGS=--record` from an empty build folder in a clean
checkout of commit ddfdd29, signed off releases 1.0, 1.1 and 1.2 again
(signoff-22 to signoff-24, each SIGNOFF PASS with its recorded figures
unchanged) and was stopped at the start of the ECO 3 route, when the
session had no room left for the route and the sign-off of release 1.3 (see
Open items). Since commit ea811c8 the bench also checks the edge at which each group
enters P1 and plays the case `bubbles`, which catches the window's
`below_newest` mutant that survived rtl3-1 (run rtl3-2, `runs/rtl3-2.rst`);
sign-offs 19 and 20 ran with the bench before that change. Releases 1.0 to
1.2 have both faults below.

Release 1.3 mends two faults of the block:

- Group 0 of a record could be sampled with the `PHASE_INIT` of the record
  before, or of two cycles before its start, while groups 1 to 11 used the
  new value (EJA specification, sections Settings and apply, and Timing
  detector and loop). The window and resampler took the phase from
  `phase_q`, which loads the settings shadow one edge after the shadow loads
  the registers, and a first beat held through a drain starts its record two
  edges after the block goes idle. While the block is idle they now read
  the shadow that `phase_q` is about to take.
- The CDR loop latency reached 17 cycles at full rate (bound 16; 19 in the
  worst carry sequence). The window took a beat only when the oldest beat
  could leave without a group stepping the pointer, so a step of 14 at the
  bottom of its range stalled the input and a step of 18 soon after ran the
  window short. The window now also takes a beat at an edge at which a group
  is sure to advance, known a cycle ahead from `window_ready` and the output
  room (EJA specification, section CDR loop latency). `m_axis_tready` now
  reaches the `s_axis_tready` register through the output room (EJA
  interface, section Ports). Ports, registers and `ID` (0x454A4102) are
  release 1.1's.

Release 1.0 is signed off: commit 44d64c2, which adds only run
records and figures to commit e5905a6 and keeps its design, constraints and
flow. Run clean-4 (`runs/clean-4.rst`) is `make signoff
SIGNOFF_ARGS=--record` from an empty build folder, in a clean checkout of
commit e5905a6 beside the specification's limits, and its sign-off,
signoff-6 (`runs/signoff-6.rst`), ended SIGNOFF PASS at `eja` in both modes
at SS, TT and FF, with the lock check comparing. The project's own checks
passed on its final design. The release run on the same result, signoff-7
(`signoff run signoff/eja.toml --release`, `runs/signoff-7.rst`), ended
SIGNOFF PASS (29 checks, the record check comparing every figure with
`runs/signoff.csv`). Releases are named by commit. An earlier version of this
file named a tag for release 1.0 that was never part of the repository.

Release 1.1 is signed off: the design, ECO patches, constraints and flow of
commit f78a378. The commits after it up to commit 2f71f67 add only run
records, documents and a proof (`make eco1-clipped-proof`, whose target is
the only change to the Makefile and `flow/eco1.mk`), and change no design,
patch, constraint, flow script or sign-off configuration. The later commits
add release 1.2's ECO 2 stage and its files; of release 1.1's, they change
only the recipe of `make signoff-eco1`, which now takes the sign-off lock. Run eco1-5 (`runs/eco1-5.rst`) is `make signoff
SIGNOFF_ARGS=--record` from an empty build folder, in a clean checkout of
commit f78a378 beside the specification's limits. It built release 1.0
again and signed it off at `eja` (signoff-12, `runs/signoff-12.rst`: SIGNOFF
PASS, 28 checks, figures equal to the recorded ones), built release 1.1 by
the ECO stage on that final database, and signed it off at `eja_eco1` in
both modes at SS, TT and FF (signoff-13, `runs/signoff-13.rst`: SIGNOFF
PASS, 29 checks, lock compared). The project's own checks passed on both
final designs. The release run on the same result, signoff-14 (`signoff run
signoff/eja_eco1.toml --release`, `runs/signoff-14.rst`), ended
SIGNOFF PASS (30 checks, the record check comparing its 20 figures with
`runs/signoff.csv`).

Release 1.2 is signed off: the design, constraints, flow and sign-off
configuration of commit 81f6e8a, whose design, ECO stages and sign-off
configuration are those of commit a9c7366 (81f6e8a changed only the recipe
of CI's function check and documents). Run eco2-3 (`runs/eco2-3.rst`) is
`make signoff SIGNOFF_ARGS=--record` from an empty build folder, in a clean
checkout of commit 81f6e8a beside the specification's limits. It built and
signed off release 1.0 at `eja` (signoff-15, `runs/signoff-15.rst`: SIGNOFF
PASS, 28 checks), release 1.1 at `eja_eco1` (signoff-16,
`runs/signoff-16.rst`: SIGNOFF PASS, 29 checks) and release 1.2 at
`eja_eco2` in both modes at SS, TT and FF (signoff-17, `runs/signoff-17.rst`:
SIGNOFF PASS, 29 checks, lock compared). The figures that `--record` wrote
for `eja` and `eja_eco1` equal the recorded ones. The release run on the
same result, signoff-18 (`signoff run signoff/eja_eco2.toml --release`,
`runs/signoff-18.rst`), ended SIGNOFF PASS (30 checks, the record check comparing its 20 figures with `runs/signoff.csv`). The project's own checks passed on the
final designs of 1.0 and 1.1 in that run; on 1.2's, the floorplan check and
the RTL four-state simulation passed, but the scan shift and the netlist
four-state simulation could not run, because their cell models gave the
race delay only to LVT and SLVT flip-flops and the swaps made flip-flops
RVT, so `make signoff` ended with an error after every sign-off had passed.
Commit 7cc70eb gives every flip-flop the delay, and both checks, run by
hand with it on run eco2-3's build folder, passed (scan shift: 16 of 16
chains; four-state simulation of the final netlist: pass) after their runs
that must fail had failed as they must (see Open items).

Release 1.2 lowers the block's leakage without touching its function or its
wires. The chip carries four copies and sets its leakage budget at the hot
corner, and release 1.1's standard cells leaked about 0.39 mW at TT by the
kit's Liberty, 85% of it in SLVT cells (run census-1, `runs/census-1.rst`).
The ECO 2 stage (`flow/eco2.mk`) reads release 1.1's final database and its
extracted SPEF and swaps cells in place to the next higher threshold
voltage, in two passes (SLVT to LVT, then LVT to RVT), most leakage saved
first, in batches of 500. After each batch it times the whole design in
mode `func` at SS (setup) and FF (hold) with the sign-off's derates,
uncertainty and port budgets, and undoes the swaps on the path, the clock
nets and the nets' loads of every endpoint that fell below its guard band:
setup at least 10 ps at SS and hold at least 5 ps at FF, or the endpoint's
slack in 1.1 where that was lower. The flavours of a cell share footprint
and pins, so no cell moves and no wire changes: the sign-off's frozen check
compares ports, pins, pin order, outline, placement, clock tree, logic and
every wire and via of M1 to M9 with 1.1's final database. The swapped
database is then checked in both modes at SS, TT and FF, beside the same
check on a copy whose worst path was slowed, which must fail. The clock
network, clock gates, synchronizers, taps, fill and macros are not swapped,
nor the 144 registers on the clock nets of the nine endpoints that 1.1 left
below the guard band. 21,034 cells changed flavour; SLVT fell from 19.1% to
4.7% of the cells. Ports, function, registers and `ID` (0x454A4102) are
release 1.1's, and so are the abstract LEF and the parasitics (EJA
integration notes, section Release 1.2).

1.1 adds the read-only register `TE_CLIPPED` at 0x0014 (the number of
symbols of the last accumulation whose timing error is clipped at +127 or
-128) and reads `ID` as 0x454A4102. On the workload's channel about 21% of
the symbols report a clipped timing error, and their sums in the averager
read short, so software needs that count when it sets `TE_WEIGHT` and the
CTLE entry (EJA specification, sections Timing error in 1/256 UI and
Averager). The change is an ECO on release 1.0's routed database: the
patches in `eco/` change a copy of the locked RTL and bench, and the ECO
stage (`flow/eco1.mk`) inserts the resynthesized logic into 1.0's final
database without moving any of its cells, routes the whole block again on
1.0's guides, repairs hold, routes again, and swaps two cells' flavour in
place to recover the setup that the second route lost (-4.5 ps to +4.0
ps). Ports, pins, pin order, outline, placement and clock tree are those of
release 1.0 (the sign-off's frozen check), so release 1.0's abstract stands
for 1.1; the EJA integration notes (section Release 1.1) say what a parent
sees change. The layout picture of release 1.1, with the 403 new cells in
green, is `runs/routed-eco1-4.png` (run eco1-5 drew the same file byte for
byte).

The RTL is frozen (commit 213cd4d) and the outline is fixed from 54%
starting utilization. The die area (42,966 um2) is one of the locked limits
(at most 42,970 um2).

Figures below come from the runs and commits named in the last column. The
release commit keeps commit e5905a6's design, constraints and flow. Run
records are in `runs/`.

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput (workload) | at least 7.8 symbols per cycle | 7.9702 | signoff-6 testbench, e5905a6 |
| CDR loop latency (workload, worst case at the ports) | at most 16 cycles | 14 | signoff-6 testbench, e5905a6 |
| Throughput at pattern lengths 33 and 127 | at least 7.8 | 7.9012 and 7.8992 | signoff-6 testbench, e5905a6 |
| Bench runs against the model | all pass | 14 of 14 items | signoff-6, e5905a6 |
| Bench on the synthesized and the final netlist | all pass | 20 of 20 items | signoff-6, e5905a6 |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches (327 of 328) | signoff-6, e5905a6 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; the three survivors proved to change no reachable state (`make mutant-proof`) | signoff-6, e5905a6 |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff-6, e5905a6 |
| Four-state simulation after reset | no unknown control output | pass on the RTL and on the final netlist | clean-4, `make own-checks`, e5905a6 |
| Scan shift through all 16 chains | every chain passes | 16 of 16 on the final netlist (505 to 522 flops, and 97) | clean-4, `make own-checks`, e5905a6 |
| Outline | 1.6:1, 54% starting utilization; die at most 42,970 um2 | 256.554 x 160.38 um core (1.600:1, 54.0%), die 42,966 um2 | signoff-6, e5905a6 |
| Utilization | 54% at the start | 58.0% routed (cells, taps and macros, fill not counted) | clean-4 final, `scripts/check_floorplan.py`, e5905a6 |
| SLVT share | at most 35% of cells | 19.0% of 90,063 cells | clean-4 final, `scripts/check_floorplan.py`, e5905a6 |
| Setup at 1.0 GHz, SS, extracted | no negative slack | +5.6 ps (+5.6 ps routed before the ECO, +2.0 ps at global route) | signoff-6 (clean-4), e5905a6 |
| Hold, FF, extracted, both modes | no negative slack | +5.0 ps (+1.1 ps routed before the ECO) | signoff-6 (clean-4), e5905a6 |
| Slew and capacitance | Liberty's 320 ps and 23.04 fF | none over at SS, TT or FF (worst slew 269.6 ps at SS) | signoff-6 (clean-4), e5905a6 |
| Clock slew at the registers | at most 60 ps | 55.5 ps at TT (`info_p4[8]_reg`); clock skew 63.1 ps, port-register skew 21.0 ps at SS (limit 50) | signoff-6 (clean-4), e5905a6 |
| Global-route overflow | none | 0 | clean-4, e5905a6 |
| Detailed route | no violation | router: 0 after 7 passes; the ECO's rule check: 1 marker after its first round, none after the second; sign-off routing check: 0 rule violations, shorts or opens | clean-4, signoff-6, e5905a6 |
| DRC and LVS | no class of error beyond a stock block's | pass | signoff-6, e5905a6 |
| Static IR drop | at most 2% per rail | 1.10% on VDD (7.7 mV), 1.01% on VSS, fed over the M9 supply pins | signoff-6, e5905a6 |
| Power (workload, 1.0 GHz) | reported | 49.8 mW, of which 35.3 mW the four macros (estimate: 6 mW each and Liberty), 7.4 mW clock, 0.87 mW leakage (TT) | signoff-6, e5905a6 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, lock compared; release run: SIGNOFF PASS, 29 checks | signoff-6 (clean-4), e5905a6; signoff-7, e5905a6 |

Release 1.1 (ECO 1) figures come from run eco1-5 (`runs/eco1-5.rst`) at
commit f78a378 and its sign-off, signoff-13 (`runs/signoff-13.rst`), unless
a row names another run.

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput (workload) | at least 7.8 symbols per cycle | 7.9702 | signoff-13, f78a378 |
| CDR loop latency (workload) | at most 16 cycles | 14 | signoff-13, f78a378 |
| Throughput at pattern lengths 33, 46 and 127 | at least 7.8 | 7.9012, 7.9092 and 7.8992 | signoff-13, f78a378 |
| Bench runs against the 1.1 model | all pass | 14 of 14 items | signoff-13, f78a378 |
| Bench on the synthesized and the final netlist | all pass | 20 of 20 items | signoff-13, f78a378 |
| Coverage | 90% of lines and branches | 100% of lines (899), 99.7% of branches (329 of 330; the aligner's final `else`, as in 1.0) | signoff-13, f78a378 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20 (1 each proved equivalent by the tool); the two survivors proved to change no reachable state (`make mutant-proof`) | signoff-13, f78a378 |
| `TE_CLIPPED` and `AVG_COUNT` final while done is 1 | proved, after two runs that must fail | proved (k-induction, depth 4); fails on a count one cycle late | `make eco1-clipped-proof`, commit 622eb40 on f78a378's RTL |
| Four-state simulation and scan shift | pass, each after runs that must fail | pass on the 1.1 RTL and final netlist; 16 of 16 chains (505 to 524 flops, and 97) | eco1-5, `make own-checks-eco1`, f78a378 |
| Cells added, cells of 1.0 moved | at most 800, none | 403 added (396 by the insertion, 4 hold buffers of the new logic's repair before the route, 3 hold buffers of the repair after it), 0 moved or removed, 2 resized in place (setup swaps); 44,611 nets rerouted | signoff-13, f78a378 |
| Frozen ports, pins, pin order, outline, placement, clock tree | unchanged but for the ECO's cells | unchanged | signoff-13, f78a378 |
| Clock of the new registers before the route, TT | within 10 ps of `count_q`, slew at most 60 ps | -1.6 ps, 31.3 ps; the 171 sinks of 1.0 under the same parent net moved by at most 6.0 ps | eco1-5, f78a378 |
| Setup at 1.0 GHz, SS, extracted | no negative slack | +4.0 ps (`sums_position[1]_reg` to `response_data[4]_reg` through one new gate; -4.5 ps after the second route, before two swaps) | signoff-13, f78a378 |
| Hold, FF, extracted, both modes | no negative slack | +5.6 ps | signoff-13, f78a378 |
| Slew and capacitance | Liberty's 320 ps and 23.04 fF | none over at SS, TT or FF (worst slew 276 ps at FF, capacitance 19.9 fF) | signoff-13, f78a378 |
| Clock slew at the registers, port skew | at most 60 ps, at most 50 ps | 57.0 ps at TT, 19.9 ps at SS | signoff-13, f78a378 |
| Equivalence with the resynthesized netlist, RTL match | pass | pass | signoff-13, f78a378 |
| Routing and DRC | no violation | router 0 after each route, 0 rule violations, shorts or opens; deck clean | signoff-13, f78a378 |
| Static IR drop | at most 2% per rail | 1.10% on VDD, 1.01% on VSS | signoff-13, f78a378 |
| Power (workload, 1.0 GHz, TT) | reported | 49.86 mW (release 1.0: 49.79 mW) | signoff-13, f78a378 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, lock compared; release run: SIGNOFF PASS, 30 checks, record compared | signoff-13, signoff-14, f78a378 |

Release 1.2 (ECO 2) figures come from run eco2-3 (`runs/eco2-3.rst`) at
commit 81f6e8a and its sign-off, signoff-17 (`runs/signoff-17.rst`), unless
a row names another run. The function, bench and mutants are release 1.1's,
since the design and bench are 1.1's; signoff-17 ran them again.

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Census before any swap | the goal stands unless less is reachable within the guard band | bound 323.5 uW of 385.3 uW at TT (84%) with at least 10 ps setup and 5 ps hold through each cell; goal kept | census-1 on f78a378's database; eco2-3 equal, 81f6e8a |
| Leakage at TT (sign-off, workload states) | at most 0.73 mW (cells at least 40% below 1.1) | 0.641 mW (1.1: 0.870) | signoff-17, 81f6e8a |
| Standard cells' leakage, Liberty estimate, SS / TT / FF | reported beside the TT goal | 2.590 to 1.092 mW at SS (57.8% less), 0.385 to 0.137 mW at TT (64.5%), 0.243 to 0.083 mW at FF (65.7%); macros 0.516 mW at TT, unknown at SS and FF | eco2-3, `scripts/leakage_report.py`, 81f6e8a |
| Power (workload, 1.0 GHz, TT) | at most 49.86 mW (1.1's) | 49.49 mW | signoff-17, 81f6e8a |
| Cells added, removed, moved; nets rerouted | 0 | 0, 0, 0; 0 (21,034 resized) | signoff-17, 81f6e8a |
| Frozen ports, pins, pin order, outline, placement, clock tree, logic, M1 to M9 and vias | unchanged | unchanged (24 of 24 items) | signoff-17, 81f6e8a |
| Swaps | two passes, guard band kept | SLVT to LVT 12,956 kept (5,458 undone); LVT to RVT 12,259 kept (9,946 undone) | eco2-3, 81f6e8a |
| Vt share of 90,466 cells | SLVT at most 35% | SLVT 4.7%, LVT 20.5%, RVT 74.7% (1.1: 19.1%, 19.7%, 61.2%) | eco2-3, 81f6e8a |
| Guard band, both modes | setup at SS at least 10 ps or 1.1's slack, hold at FF at least 5 ps or 1.1's | every endpoint at its floor; 8 endpoints below 10 ps setup, each at or above its 1.1 slack (1.1: 9); fails as it must on a slowed copy | eco2-3, 81f6e8a |
| Setup at 1.0 GHz, SS, extracted | no negative slack | +4.2 ps (1.1: +4.0 ps) | signoff-17, 81f6e8a |
| Hold, FF, extracted, both modes | no negative slack | +6.5 ps (1.1: +5.6 ps) | signoff-17, 81f6e8a |
| Slew, capacitance, clock slew, port skew | within the limits | none over; clock slew 57.0 ps, port skew 20.0 ps | signoff-17, 81f6e8a |
| Equivalence with 1.1's synthesized netlist, RTL match | pass | pass | signoff-17, 81f6e8a |
| Routing, DRC, LVS, IR drop | as 1.1 | pass; 1.10% on VDD | signoff-17, 81f6e8a |
| Scan shift and four-state simulation of the final netlist | pass, each after runs that must fail | could not run in eco2-3 (RVT flip-flops); by hand with the fixed models: both passed (scan shift: 16 of 16 chains; four-state simulation of the final netlist: pass), after their runs that must fail had failed as they must | eco2-3, 81f6e8a; by hand with 7cc70eb's scripts |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, lock compared; release run: SIGNOFF PASS, 30 checks, record compared | signoff-17, signoff-18, 81f6e8a |

Release 1.3 figures come from runs rtl3-1 (`runs/rtl3-1.rst`) at commit
dbc9032 and rtl3-2 (`runs/rtl3-2.rst`) at commit ea811c8 (function runs),
and run eco3-3 (`runs/eco3-3.rst`, ECO stage and sign-offs 19 to 21) at
commits cb2ade6, 78ee4d1 and e4acc07.

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput (workload) | at least 7.8 symbols per cycle | 7.9721 | rtl3-1, sign-off command's bench, dbc9032 |
| CDR loop latency, worst beat over the bench's runs at full rate (workload and latency case) | at most 16 cycles | 13 (release 1.1's RTL: 17 in the latency case) | rtl3-1, sign-off command's bench, dbc9032 |
| CDR loop latency over every carry sequence, 6 to 8 lanes | at most 16 cycles | 15 at each lane count (release 1.1's window: 19 at 8 lanes), the searched control equal to the RTL window's in 12,000 cycles at each lane count | rtl3-1, `make latency-bound`, dbc9032 |
| `PHASE_INIT` written during the record before (run `phase_init`) | groups 0 to 11 use the new value | pass (release 1.1's RTL fails at group 0 of record 1) | rtl3-1, dbc9032 |
| Bench runs against the model | all pass | 16 of 16 items (12 runs) | rtl3-2, ea811c8 |
| Edge at which each group enters P1, with the output always ready | first edge after its newest beat and after the group before | pass, 56 to 6,376 groups checked in each run without stalls; the window's `below_newest` mutant fails the run `bubbles` | rtl3-2, ea811c8 |
| Coverage | 90% of lines and branches | 100% of lines (900), 99.7% of branches (331 of 332) | rtl3-1, dbc9032 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 (one each proved equivalent by the tool); the `below_newest` mutant is caught by the run `bubbles`, and bank 3's survivor is release 1.1's (`make mutant-proof`) | rtl3-2, ea811c8 |
| Four-state simulation of the RTL | no unknown control output | pass, after its runs that must fail | rtl3-1, `make four-state-rtl-eco3`, dbc9032 |
| Every changed register's next state against 1.3's synthesized netlist in the stage's simulation (16,384 states) | equal, after a cut-back copy that must fail | 176 of 176 equal; the cut-back copy stops as it must | eco3-3, cb2ade6 |
| Equivalence with 1.3's synthesized netlist, RTL match | pass | pass (7,795 registers against the netlist, 7,910 against the RTL) | signoff-20, 78ee4d1 |
| Cells added, removed, moved | at most 200 added (this project's own goal), none moved | 191 added (182 by the insertion, 9 by its repair before the route), 166 removed, 0 moved, 80 resized in place; 45,370 nets rerouted | signoff-20, 78ee4d1 |
| Frozen ports, pins, pin order, outline, placement, clock tree | unchanged but for the ECO's cells and the 166 removed | unchanged (7 of 7 items) | signoff-20, 78ee4d1 |
| Setup at 1.0 GHz, SS, extracted | no negative slack | +3.0 ps (-27.8 ps after the route, before 80 flavour swaps) | signoff-20, 78ee4d1 |
| Hold, FF, extracted, both modes | no negative slack | +6.7 ps | signoff-20, 78ee4d1 |
| Slew, capacitance, clock slew, port skew | within the limits | none over (worst slew 316.3 ps at SS against 320); clock slew 57.2 ps, port skew 20.0 ps | signoff-20, 78ee4d1 |
| Leakage at TT, power (workload, 1.0 GHz, TT) | at most 0.73 mW and 49.86 mW | 0.642 mW, 49.43 mW | signoff-20, 78ee4d1 |
| Routing, DRC, LVS, IR drop | as 1.2 | pass; router 0 violations; 1.10% on VDD | signoff-20, 78ee4d1 |
| Scan shift and four-state simulation of the final netlist | pass, each after runs that must fail | pass (16 of 16 chains) | eco3-3, `make own-checks-eco3`, 78ee4d1 |
| Sign-off | SIGNOFF PASS at `eja_eco3` | SIGNOFF PASS, 29 checks, lock compared (signoff-19 before it: record failed, as the level had no recorded figures); release run: SIGNOFF PASS, 30 checks, record compared, bench 16 of 16 items, mutants 30 of 30 and 18 of 20 | signoff-20, 78ee4d1; signoff-21, e4acc07 |

The cell count at 8 lanes is about 85,400 after synthesis, above the
first estimate of about 50,000. Six lanes would be nearer that estimate but
cannot meet the throughput target, so the design stays at 8 lanes
(`runs/trial-synthesis-lanes.rst`).

## Open items

Release 1.3:

- Release 1.3 is not signed off from an empty build folder. Sign-offs 19
  to 21 ran in run eco3-1's build folder. Run eco3-4, `make signoff` from an
  empty build folder at commit ddfdd29, signed off releases 1.0 to 1.2 and
  stopped at the start of the ECO 3 route (the whole command takes about
  seven hours on this machine, more than a session leaves for a run). Its
  build folder keeps every finished stage; the same command on it, in a
  clean checkout of the same commit, runs the ECO 3 route and the steps
  after it and signs off all four levels.
- The chain balance of the ECO 3 stage moves six flip-flops between chains
  by scan wire alone. One of them starts an FFE path, and the load of its new
  scan successor cost that path about 28 ps of setup after the route, which
  the repair's flavour swaps won back (final +3.0 ps). The balance does not
  read the slack of the flip-flops it moves.
- The stage names the six phase registers as release 1.2 does
  (`loop_phase[0..4]_reg`, `u_front_end.u_window.offset_reg`); the new
  netlist calls them `u_back_end.u_timing.phase_q[18..23]_reg`, and the
  sign-off command's equivalence check pairs them.
- Mutants: the window's drain-end mutant (`new_valid_q & last_mid_q` stuck
  at 1) was proved equivalent by the sign-off command in two of three runs
  of rtl3-2 and left undecided at the proof's CPU limit in the first and in
  sign-offs 19 to 21, each on a busy machine, so control reads 18 of 20
  there. `make mutant-proof-eco3` (in `make test`) proves it on 1.3's window,
  after its run with the expression stuck at 0 and its reachability run have
  failed as they must.
- The bench does not check the edge at which a last group that reaches into
  the padding enters P1, since the specification does not say when the
  padding counts as held in the window. In the RTL such a group enters one
  edge after the tlast beat has left the port register.
- The bench measures the latency of every line of `latency.txt`, while the
  specification leaves out a first beat held through the drain of the record
  before (24 to 25 cycles). No latency case has records back to back.

Release 1.2:

- The scan shift and the four-state simulation of 1.2's final netlist could
  not run in run eco2-3: the simulations' cell models gave the race delay on
  a flip-flop's output only to LVT and SLVT cells and stopped on an RVT one,
  which releases 1.0 and 1.1 did not have. `scripts/gate_sim.py` now renames
  the kit's sequential models in a copy and gives every flip-flop, RVT too,
  the delay. Both checks, each with its runs that must fail, were run by hand
  with the fixed scripts on eco2-3's build folder: both passed (scan shift: 16 of 16 chains; four-state simulation of the final netlist: pass), after their runs that must fail had failed as they must. A clean `make
  signoff` with the fix has not been run.
- Misses that the stage cannot explain: during the swaps some endpoints fall
  below their floor by 0.001 to 0.04 ps with no swap of the batch on their
  path, on their clock nets up to the port, or among the loads of their nets
  (424 entries in run eco2-3). `make eco2-probe` puts each of those paths
  beside the same path in release 1.1: in the first miss, the first changed
  value is the output slew of an XNOR on the path whose load and arc delay
  are unchanged, which fits OpenSTA's worst slew over all of a pin's arcs,
  so a swap in the cone of the gate's other input can slow the path. That
  is the likely cause and is not proved (`runs/eco2-3.rst`, section The
  probe of the unexplained misses). The stage undoes a quarter of the batch
  at a time, least leakage first, until the miss is gone, and tries those
  cells once more at the end of the pass, so the guard band holds, but some
  cells may be undone that did not need it.
- Pass 2 tries LVT to RVT only on cells with at least 30 ps of setup slack
  through them (`ECO2_PASS2_SLACK_PS`), since the census puts less than 1%
  of LVT leakage on cells with 10 to 30 ps and their swaps took most of the
  undo rounds in run eco2-1. Those cells stay LVT.
- The 144 registers on the clock nets of the nine endpoints that release 1.1
  left below the setup guard band are not swapped (`clock_of_critical` in
  `reports/eco2_swaps.txt`), since those endpoints have no slack to give.
- `flow/eco2_finish.tcl` repeats the lines of `flow/finish.tcl` that write
  the DEF and netlists instead of sharing them: moving them into a shared
  file would change the inputs of release 1.0's final stage, and with them
  the stamp that decides whether release 1.0 is rebuilt.
- The macros have a typical view only, so the block's leakage at SS and FF
  is known for the standard cells alone, as estimates from the kit's
  Liberty without signal states. At SS the cells' cut is 57.8%, against
  64.5% at TT.
- The clean run took longer than planned: the routes of releases 1.0 and
  1.1 ran about a third slower on this machine than in run eco1-5, and the
  run reached the end of sign-off 17 after 5 h 46 min.
- Mutants: as in release 1.1 (same design and bench).

Release 1.1:

- The repair after the route: the router's incremental pass, with every
  other wire kept, stopped on DRT-1231 at pins of nets that nothing had
  touched, once in the ECO's own route (after 45 minutes) and once in the
  repair's route of five nets (after 3 minutes). A probe of the pin access
  alone found every cell pin with an access point, so the cause lies in the
  router's pass and is not known. The ECO stage therefore routes the whole
  block again on the guides kept, and the repair after the route does the
  same when it adds cells (2,518 s and 2,565 s in run eco1-5, where the
  sign-off counts 44,611 nets rerouted; cells and clock tree unchanged).
  The second route took setup from +2.7 ps to -4.5 ps on a path of release
  1.0's sums read mux, which two flavour swaps recover (+4.0 ps). The
  plan of routing only the changed nets is not met. The known
  answer to DRT-1231, destroying the named net's wires too and routing
  again, was not tried: in run eco1-2 the error came 45 minutes into the
  route, so each such pin would cost another pass of that length.
- Mutants: signoff-13 leaves two survivors, the window's `below_newest`
  compare and bank 3's push condition, which are draws that `make
  mutant-proof` proves to change no reachable state (proved on release
  1.0's RTL; the ECO changes the averager only by the clipped count beside
  the banks, and the window not at all). Bank 1's `head_from_push`
  constant, which survived signoff-10, is caught by release 1.1's
  `short_pattern` case, whose added record (N = 46, R = 200) puts the last
  word and word 1 in the same macro two cycles apart.

Closed in release 1.1:

- Scan enable slew: run eco1-2 hung the 30 new registers' scan enables
  directly on the scan enable port's net (482 ps at SS against 320). The
  insertion now gives them a buffer of their own, and the electrical check
  passed in run eco1-3's sign-off at `eja_eco1`.
- The bench checks that `TE_CLIPPED` is final as soon as `STATUS.DONE` reads
  1 only through APB reads, which come about 50 core cycles apart, so alone
  it would miss a count that is late by one or two cycles (a count made late
  by 64 cycles on purpose is caught only by the `record_end` run). `make
  eco1-clipped-proof`, part of `make test`, now covers every cycle: on the
  patched averager it proves by k-induction (SymbiYosys, Yices, depth 4)
  that neither `TE_CLIPPED` nor `AVG_COUNT` changes while the averager's
  done is 1, until the next arm or reset. It first fails, as it must, on a
  copy whose clipped count is summed one cycle later (after 10 cycles of
  bounded search), and on a check that done is never 1 with a clipped count
  above 0. Both registers and `STATUS` are read through the same read mux,
  so the proof on the averager is the register's property.

Release 1.0:

- Five of the window's six port clock gates reach only 2.4 to 8.4 ps ahead
  of the mean arrival instead of 10 ps, because no ungated net within 60 um
  arrives early enough through a tap buffer (clean-4,
  `reports/3_port_clock.txt`). Every port path meets hold at FF in signoff-6
  with at least +6.5 ps.
- After global route, 35 nets have more loads than the fanout cap of 24 (at
  most 44, `reports/4_grt_fanout.txt`, clean-4), placement repair buffers
  whose loads grew when setup repair removed buffers. None is over its slew
  limit at sign-off.
- The ECO's rule check runs the router's checker on boxes around the nets
  it routed, and the checker reports minimum-width, end-of-line and spacing
  markers on wires cut at a box's edge (21 in clean-4). The ECO lists them in
  `reports/5_eco_check.rpt` and acts only on markers that name a net it
  routed. The whole-die routing check of the sign-off found none of them.
- The ECO's timing script repeats the extraction steps of the ECO and final
  stages instead of sharing them.
- The stage reports count fill cells among the cells once fill is placed
  (`reports/6_final.txt`). The floorplan check and sign-off leave them out.
- Three mutants survive, and `make mutant-proof` shows that none of them
  changes a reachable state. It is part of `make test`, and each proof
  follows a run that must fail on its own assertion and a run that reaches
  the state in which the mutant could act. Two are in the window: bit 5 of
  a step candidate inverted in the `below_newest` compare, which feeds
  `window_ready`, and the drain-end term of `new_valid_next` stuck at 1.
  Each mutant's next value is registered beside the RTL's register and
  compared in every cycle, by abc pdr, unbounded, on a copy of the window
  whose clock gates become enables. The runs that must fail drop the top's
  rule that `advance` needs `window_ready` for the first, and hold the
  drain-end term at 0 for the second. The
  third loads bank 3's queue head on every push, which would matter only if
  a second word reached the bank during its read cycle. Only bank 0 sees
  that, at the pattern wrap when the word count is 1 mod 4, so no port
  stimulus can kill it. It is proved by k-induction (SymbiYosys, Yices,
  depth 6) on a copy of the averager and its banks, assuming only the
  registers' rules on `PATTERN` and `CONTROL.ARM`. The runs that must fail
  are the same check on bank 0, which fails at the pattern wrap, and the
  reachability of bank 3's read cycle. The mutant bars are met (29 of 30,
  18 of 20).
- One branch is not covered: the final `else` of the averager's aligner,
  which runs only when scan opens its clock gate in mode `shift`.
- `s_axis_tvalid` and `s_axis_tlast` reach the window's ready, record and
  valid registers through about four gates (EJA interface, section Ports).
- The detector sees the CTLE's residual ISI, so on the workload's channel
  about half of the symbols of pairs ending on a middle level report a
  saturated timing error (EJA specification, section Timing error in 1/256 UI).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface (ports, registers, outcomes of meeting accesses), design review table, integration notes and the figure tables they include |
| `model/` | bit-exact Python reference model, its unit tests and the case generator |
| `rtl/` | SystemVerilog, one module per file; `design.json` lists the files |
| `eco/` | patches of release 1.1 (ECO 1) to the RTL, testbench and `design.json` of release 1.0, applied by make to a copy under `build/eco1/src`; release 1.2 keeps 1.1's design; patches of release 1.3 (ECO 3), applied after ECO 1's to a copy under `build/eco3/src` |
| `tb/` | self-checking testbench that plays the cases in `tests/cases/`, benches of the scan shift and four-state simulations, SRAM model for them |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD stages under make (synthesis to GDS, ECO by flavour swaps and buffers with its route checked in rounds, hand-off views), Python on OpenDB for scan and the ECO's detailed route, the ECO stage of release 1.1 (`flow/eco1.mk`) and the leakage ECO of release 1.2 (`flow/eco2.mk`: census, threshold-voltage swaps, guard band checks, and `make eco2-probe` of the swaps' unexplained misses), and release 1.3's patched copy, synthesis, latency search and ECO stage (`flow/eco3.mk`: the digit cone, the offset's select and the ready term inserted and checked by simulation signatures, `flow/eco3_insert.py`, `flow/eco3_signature.py`, `flow/eco3_rectify.sv`) |
| `scripts/` | floorplan, scan and Vt check, scan shift and four-state simulations, the window's latency search, proofs of the surviving mutants and of release 1.1's counts at done, leakage report by corner and flavour, comparison of two releases' views, the probe's comparison of paths with release 1.1, layout picture, sign-off run summary, integration figures |
| `signoff/` | sign-off configuration, the specification's limits, and `pending` (open sign-off items) |
| `runs/` | table of runs and their records |

## Test command

```
make test
```

It runs, side by side on the cores that it is given, the model's unit tests,
the testbench, mutants and coverage of releases 1.0, 1.1 and 1.3 through the
sign-off command (one run a release; release 1.2 has 1.1's design and bench,
so 1.1's run serves it, and only its lock and design check run), the RTL four-state
simulation of each design, the proofs of the surviving mutants and of release
1.1's counts at done, the leakage report's run on a netlist that must fail,
the window's latency search (`make latency-bound`, after its runs that must
fail),
and the flow from synthesis through
global placement and scan stitching (with its checks of constraints, macros
and supplies), the floorplan and scan check (and the same check on a
floorplan built to fail), and the sign-off command's early check of
constraints and taps on the placed database. `.ci/run` installs what it
needs and calls it. From a clean clone with an empty HOME it took 7 min 23 s
on the idle machine at commit 4137fab, 14 min 16 s at commit f3d241f on
5 cores beside a routing run, 8 min 21 s at commit 622eb40 on 9 cores
beside release 1.0's flow, 5 min 52 s on the idle machine at commit
ea1b621, 9 min 36 s at commit 7cc70eb on 9 cores beside release 1.2's
release run, 11 min 36 s at commit dbc9032 on 9 cores of the idle
machine, with release 1.3's function run and latency search added, 9 min
43 s at commit d081350 on 9 cores beside release 1.2's ECO 2 stage, and 13 min
13 s at commit e4acc07 on 9 cores beside release 1.3's release run, with the
bench's new run `bubbles`, and 12 min 33 s at commit 4359d45 on 9 cores of the
idle machine.

`make signoff` builds release 1.0 through every stage to GDS and signs it
off at `eja` with its hand-off views (`make views`: GDS, abstract LEF, a
timing model per corner, netlist, SPEF and the SDC of each mode) and the
project's own checks (scan shift and four-state simulation of the final
netlist, floorplan, scan, routing-layer and Vt check of the routed design).
After that sign-off it builds release 1.1 by the ECO 1 stage on 1.0's final
database (`make eco1-flow`), alone, since that stage's route of the whole
block (about 33 GB) beside a sign-off run was killed for lack of memory on
the 48 GB machine (run eco1-4). Then it signs off release 1.1 at `eja_eco1`
with its own views and checks (`make signoff-eco1`) while the ECO 2 stage,
which routes nothing, builds release 1.2 on 1.1's final database (`make
eco2-flow`), and signs off 1.2 at `eja_eco2` after that stage (`make
signoff-eco2`). The two sign-off commands take a lock in turn (`flock`), so
that they never run at once. It takes hours and is not part of CI.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv` for every level.

## Reference model

`model/` holds the bit-exact Python reference model of the specification,
which is part of the hand-off. To run it on a capture, put the capture in a
case folder of its own (`input.hex` with its beats, `script.txt` with the
register writes under which it was taken) and replay it with
`eja_cases.Device`; once the folder also holds the block's output as
`output.hex`, `python3 model/eja_model.py --check FOLDER` compares every
group, register read and latency line with the model, and `--dump FOLDER`
prints each group's internals. The EJA reference model notes
(`model/README.rst`, sections Running a capture and How the bench compares)
give the formats. The testbench does not run the model. It plays the case
folders in `tests/cases/`, which `model/make_cases.py` writes from the model,
and compares every group that leaves `m_axis` and every register read with
them, an unknown bit failing as a wrong one.

## Hand-off views

`make views` writes the views for chip integration from the final routed
database (`build/flow/6_final.odb`), and `make signoff` calls it. Each file
is also a make target of its own, for example `make
build/flow/views/eja_FF.lib`. The EJA integration notes say how to place,
power and time the block.

| View | Make target | File under `build/` | Corner or mode |
|---|---|---|---|
| GDS with fill | `views` | `flow/views/eja.gds` | |
| Abstract LEF | `views` | `flow/views/eja.lef` | |
| Liberty timing model | `views` | `flow/views/eja_SS.lib`, `eja_TT.lib`, `eja_FF.lib` | SS, TT, FF; mode `func` |
| Netlist without taps and fill | `views` | `flow/views/eja.v` | |
| Netlist with taps and fill | `views` | `flow/views/eja_physical.v` | |
| SPEF | `views` | `flow/views/eja_SS.spef`, `eja_TT.spef`, `eja_FF.spef` | SS, TT, FF |
| SDC | `views` | `flow/views/eja_func.sdc`, `eja_shift.sdc` | `func`, `shift` |

`make eco1-views` writes the same files of release 1.1 under
`build/eco1/flow/views/` from the ECO's final database, and `make
signoff-eco1` calls it. `make eco2-views` writes those of release 1.2 under
`build/eco2/flow/views/`, and compares its LEF and SPEF files with 1.1's
(`build/eco2/flow/reports/views_against_1_1.txt`).

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
extraction, as the sign-off's do. Each timing model is written in a session
with its corner's library and SPEF alone.

`make integration-figures` (also part of `make signoff`) measures, at each
corner in sessions of its own, the clock arrival at the port registers and
the macros on the final database with its SPEF, and the slack at every port
both flat and with the timing model in a parent of one instance, under the
same port delays (`build/flow/integration/`). `python3
scripts/integration_figures.py --run RUN --commit COMMIT --out
doc/integration_figures.rst` turns them and the models' arcs into the tables
that the integration notes include. For release 1.1 the same script with
`--flow build/eco1/flow --out doc/integration_figures_eco1.rst` wrote the
tables of run eco1-5.

## Tools

The project needs the `signoff` command installed on the machine (the
project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD,
Yosys with `read_slang`, SymbiYosys with abc and Yices, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, `flock` (util-linux, for `make signoff`), and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
