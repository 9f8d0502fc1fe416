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

![Routed design, run clean-1](runs/routed-clean-1.png)

The routed design of run clean-1 (cells only; fill and wires are not drawn):
the four macros (dark grey) stand in a row on the north edge, with the
averager's registers (dark red) in the two channels and under the row.
Flip-flops are coloured by unit: window orange, resampler yellow, CTLE green,
FFE light blue, DFE vermilion, LMS pink, timing loop blue, output purple,
registers and APB black. Other cells are light grey.

## Status

Not signed off. `make signoff` has been run from an empty build folder
(run clean-1, `runs/clean-1.rst`): every stage from synthesis to GDS, the
hand-off views, the whole sign-off in both modes at SS, TT and FF (run
signoff-2, `runs/signoff-2.rst`) and the project's own checks. The routed
result is the one a clean checkout of commit 17d882f gives; the run was
restarted twice as the flow changed, and make's content stamps kept the
stages whose inputs had not changed.

Sign-off passes 24 checks. Two are open, each item on `signoff/pending`:
hold at FF misses by 1.9 ps at two `s_axis_tdata` inputs, and 12 (TT) and
22 (FF) load pins of one 72-load net are over the 320 ps slew limit. Setup,
the clock checks, DRC, LVS, routing, IR drop and power pass. Signoff-2 ran
with the pending list of the previous run, whose stale rows made its last
line read SIGNOFF FAIL; with the list renewed, `signoff run --only
slack,clocks,electrical` on the same database reads OPEN for hold and slew
and PASS for the clocks.
The RTL is frozen (commit 213cd4d) and the outline is fixed from 54% starting
utilization.

Since clean-1 the flow caps data fanout at 24 in electrical repair at
placement and global route (`MAX_FANOUT`), the fix for the slew item. That
change has been run to global route only (run fanout-1): the fanout repair
there took the worst setup path from -28.5 to -142 ps before setup repair
(clean-1: -55 ps), and setup repair brought it back to -1.6 ps at one
endpoint (the loop carry into the window's ready register), with hold at
+1.5 ps after 2,843 hold buffers and 89,526 cells (clean-1: +3.2 ps,
+2.3 ps, 88,148). It has not been routed. Detailed routing takes about two and a
half hours at 12 threads, and a whole `make signoff` about four hours.

Figures below come from the runs and commits named in the last column. Run
records are in `runs/`.

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput (workload) | at least 7.8 symbols per cycle | 7.9702 | signoff-2 bench, 213cd4d |
| CDR loop latency (workload, worst case at the ports) | at most 16 cycles | 14 | signoff-2 bench, 213cd4d |
| Throughput at pattern lengths 33 and 127 | at least 7.8 | 7.9012 and 7.8992 | signoff-2 bench, 213cd4d |
| Bench runs against the model | all pass | 14 of 14 items | signoff-2 |
| Bench on the synthesized and the final netlist | all pass | 20 of 20 items | signoff-2 |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | signoff-2 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; the three survivors proved to change no reachable state (`make mutant-proof`) | signoff-2, 17d882f |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff-2 |
| Four-state simulation after reset | no unknown control output | pass on the RTL and on the final netlist | clean-1 final, `make own-checks` |
| Scan shift through all 16 chains | every chain passes | 16 of 16 on the final netlist (505 to 522 flops, and 97) | clean-1 final, `make own-checks` |
| Outline | 1.6:1, 54% starting utilization | 256.554 x 160.38 um core (1.600:1, 54.0%), die 42,966 um2 | synthesis at 213cd4d |
| Utilization | 54% at the start | 57.8% routed (cells, taps and macros, fill not counted) | signoff-2 |
| SLVT share | at most 35% of cells | 19.2% of 88,148 cells | clean-1 final, `scripts/check_floorplan.py` |
| Setup at 1.0 GHz, SS, extracted | no negative slack | +1.6 ps (-57.6 ps before the ECO) | signoff-2 (clean-1 5_route) |
| Hold, FF, extracted, both modes | no negative slack | -1.9 ps at 2 endpoints, -3.1 ps in all (-5.2 ps before the ECO) | signoff-2 (clean-1 5_route) |
| Slew | Liberty's 320 ps | none over at SS; 12 pins at TT (worst 323.2 ps) and 22 at FF (worst 343.4 ps), all on one net | signoff-2 |
| Clock slew at the registers | at most 60 ps | 53.9 ps; clock skew 58.9 ps, port-register skew 32.6 ps | signoff-2 |
| Global-route overflow | none | 0 | clean-1 |
| Detailed route | no violation | 0 after 5 iterations; sign-off routing check passes | clean-1, signoff-2 |
| DRC and LVS | no class of error beyond a stock block's | pass | signoff-2 |
| Static IR drop | at most 2% per rail | 1.10% (7.7 mV), fed over the M9 supply pins | signoff-2 |
| Power (workload, 1.0 GHz) | reported | 49.6 mW, of which 35.3 mW the four macros (estimate: 6 mW each and Liberty), 7.2 mW clock, 0.86 mW leakage (TT) | signoff-2 |
| Sign-off | SIGNOFF PASS | 24 checks pass, 2 open (slack: hold; electrical: slew), clocks pass with the renewed list; 7 not applicable (record: figures written to `runs/signoff.csv`, not compared) | signoff-2 and the `--only` run |

The cell count at 8 lanes is about 85,400 after synthesis, above the
requirements' estimate of 50,000. Six lanes would be nearer that estimate but
cannot meet the throughput target, so the design stays at 8 lanes
(`runs/trial-synthesis-lanes.rst`).

## Open items

- Hold, -1.9 ps at FF in both modes (signoff-2): `s_axis_tdata[11]` and
  `[7]` into the window's beat registers, which the tree clocks about 26 ps
  after the mean arrival that the port budget counts from. Each path has a
  hold buffer from global route and RVT input buffers after the ECO; the
  rest needs a longer delay, that is routing. The port registers are not
  yet placed on the tree near the mean arrival, as the plan asks. The ECO's
  hold buffers bring both to +14.8 and +40.9 ps in the flow's extracted
  timing (run eco-buffers-1), which has not been signed off.
- Slew, 12 pins at TT and 22 at FF (signoff-2), the loads of net6081: one
  BUFx10 SLVT repair buffer with 72 loads along 40 um of bank 2's pin edge,
  in the bank's write-phase mask over its 256 read-data bits. Its own output
  slew is 58 ps, and no flavour swap is left. The fanout cap of 24 that the
  flow now applies is meant to cure it, and has not been routed. The ECO now
  splits the net behind three buffers, and no pin is over the limit at SS
  or FF in the flow (run eco-buffers-1); not yet signed off.
- After detailed routing, setup read -57.6 ps on the averager's sum
  read-out paths (RVT cells on long wires, behind a read-bank select of
  fanout 69 and 80), against +3.2 ps at global route; the ECO's swaps
  closed it. The global-route estimate is optimistic on such nets.
- The ECO inserts hold and slew buffers and routes only the nets that they
  touch, with every other wire held (run eco-buffers-1: 91 nets routed,
  88,877 of 88,941 wires unchanged, 38 minutes at 3 threads). Fill, GDS and
  sign-off have not been run on its result.
- The stage reports count fill cells among the cells once fill is placed
  (`reports/6_final.txt`); the floorplan check and sign-off leave them out.
- Three mutants survive, and `make mutant-proof` shows that none of them
  changes a reachable state. It is part of `make test`, and each proof
  follows two runs that must fail. Two are in the window's `s_axis_tready`
  logic (a room check and the drain-end branch). They are proved by abc pdr,
  unbounded, on a copy of the window whose clock gates become enables. The
  runs that must fail drop the top's rule that `advance` needs
  `window_ready`, and reach the states where the mutants could act. The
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
- `s_axis_tvalid` reaches the window's ready, record and valid registers
  through about four gates (interface, Ports).
- The detector sees the CTLE's residual ISI, so on the workload's channel
  about half of the symbols of pairs ending on a middle level report a
  saturated timing error (specification, Timing error in 1/256 UI).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface (ports, registers, outcomes of meeting accesses), design review table |
| `model/` | bit-exact Python reference model, its unit tests and the case generator |
| `rtl/` | SystemVerilog, one module per file; `design.json` lists the files |
| `tb/` | self-checking testbench that plays the cases in `tests/cases/`, benches of the scan shift and four-state simulations, SRAM model for them |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD stages under make (synthesis to GDS, ECO by flavour swaps and buffers, hand-off views), Python on OpenDB for scan and the ECO's detailed route |
| `scripts/` | floorplan, scan and Vt check, scan shift and four-state simulations, layout picture, sign-off run summary |
| `signoff/` | sign-off configuration, the specification's limits, and `pending` (open sign-off items) |
| `runs/` | table of runs and their records |

## Test command

```
make test
```

It runs the model's unit tests, then the testbench, mutants and coverage
through the sign-off command, the RTL four-state simulation and the proofs of
the surviving mutants, side by side
with the flow from synthesis through global placement and scan stitching
(with its checks of constraints, macros and supplies), the floorplan and scan
check (and the same check on a floorplan built to fail), and the sign-off
command's early check of constraints and taps on the placed database.
`.ci/run` installs what it needs and calls it.

`make signoff` builds every stage to GDS and the hand-off views (`make
views`: GDS, abstract LEF, a timing model per corner, netlist, SPEF and the
SDC of each mode), and runs the whole sign-off and the project's own checks
(scan shift and four-state simulation of the final netlist, floorplan, scan,
routing-layer and Vt check of the routed design). It takes hours and is not
part of CI. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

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

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
extraction, as the sign-off's do. Each timing model is written in a session
with its corner's library and SPEF alone.

## Tools

The project needs the `signoff` command installed on the machine (the
project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD,
Yosys with `read_slang`, SymbiYosys with abc and Yices, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
