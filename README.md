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

![Routed design, run closure-1](runs/routed-closure-1.png)

The routed design of run closure-1 (cells only; fill and wires are not
drawn): the four macros (dark grey) stand in a row on the north edge, with
the averager's registers (dark red) in the two channels and under the row.
Flip-flops are coloured by unit: window orange, resampler yellow, CTLE green,
FFE light blue, DFE vermilion, LMS pink, timing loop blue, output purple,
registers and APB black. Other cells are light grey.

## Status

Not signed off. The last whole sign-off is run signoff-2 on clean-1, the
only run so far of `make signoff` from an empty build folder
(`runs/clean-1.rst`, `runs/signoff-2.rst`). It passed 24 checks and left
hold at FF (-1.9 ps at two `s_axis_tdata` inputs) and slew at TT and FF (the
loads of one 72-load net) open.

Run closure-1 (`runs/closure-1.rst`) routed the flow of commit f54dcac with
the ECO stage of commit aa471b0: port clock gates hung ahead of the mean
arrival, 10 ps more hold margin on the sample inputs, the fanout cap at
placement and in the tree stage only, coupling-aware M5 and M6 capacitance at
global route, and an ECO that adds buffers and routes only their nets. Its
first four stages came from clean-1's build folder with matching stamps, so
it is not a clean run. `signoff run --only slack,clocks,electrical` on its
final database (run signoff-3) passes every setup, hold and slew item at
SS, TT and FF in both modes: setup +0.2 ps at SS, hold +4.6 ps at FF (the
sample inputs +13.1 ps, against -1.9 ps in signoff-2), no pin over its slew
limit. Its clocks check fails at one clock pin, `loop_phase[4]_reg` at 66.2 ps
of slew at TT against 60 ps, a register far out on a leaf net, which now
stands on `signoff/pending`. Its other failures are the three pending rows of
signoff-2, under which nothing fails any more, so they were removed. The
project's own checks pass on closure-1's final design. Routed setup came out
3.3 ps better than global route (clean-1: 60.8 ps worse).

Since closure-1, the clock-tree stage cuts an oversized clock gate's
registers at the widest gap between them, and the hold repair at global
route keeps 40 ps of setup slack on the paths it buffers (run split-1,
`runs/split-1.rst`, judged at global route from closure-1's placement): the
farthest register from its clock driver went from 101.9 to 65.0 um, the TT
clock slew estimate on placement parasitics from 77.8 to 44.4 ps, and setup
at global route from -19.8 to +2.0 ps. That flow has not been routed to the
end: a clean run of commit 1da428a was stopped in detailed routing when it
ran out of memory (run clean-2), and a detailed route of split-1 was cut off
by a machine shutdown (run closure-2). The clock-slew row was taken off
`signoff/pending` for the next clean run.

What is left for sign-off is a `make signoff` from an empty build folder of
the current commit, beside the specification's limits so that the lock check
compares; it takes about five hours. Closure-1 gives no figure for the
other 24 checks of the whole sign-off (DRC, LVS, IR, power, bench, and the
rest), which were last run in signoff-2. The RTL is frozen (commit 213cd4d)
and the outline is fixed from 54% starting utilization; the die area
(42,966 um2) is now one of the locked limits (at most 42,970 um2).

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
| Four-state simulation after reset | no unknown control output | pass on the RTL and on the final netlist | closure-1 final, `make own-checks` |
| Scan shift through all 16 chains | every chain passes | 16 of 16 on the final netlist (505 to 522 flops, and 97) | closure-1 final, `make own-checks` |
| Outline | 1.6:1, 54% starting utilization; die at most 42,970 um2 | 256.554 x 160.38 um core (1.600:1, 54.0%), die 42,966 um2 | synthesis at 213cd4d |
| Utilization | 54% at the start | 58.0% routed (cells, taps and macros, fill not counted) | closure-1 final, `scripts/check_floorplan.py` |
| SLVT share | at most 35% of cells | 19.2% of 89,855 cells | closure-1 final, `scripts/check_floorplan.py` |
| Setup at 1.0 GHz, SS, extracted | no negative slack | +0.2 ps (-16.5 ps before the ECO); signoff-2 on clean-1: +1.6 ps | signoff-3 (closure-1, f54dcac with the ECO of aa471b0) |
| Hold, FF, extracted, both modes | no negative slack | +4.6 ps, the sample inputs +13.1 ps (+4.3 ps before the ECO); signoff-2 on clean-1: -1.9 ps | signoff-3 (closure-1) |
| Slew | Liberty's 320 ps | none over at SS, TT or FF (worst 301.0 ps at SS, 226.5 ps at FF); signoff-2 on clean-1: 22 pins over at FF | signoff-3 (closure-1) |
| Clock slew at the registers | at most 60 ps | 66.2 ps at TT, one pin over (`loop_phase[4]_reg`); clock skew 65.6 ps, port-register skew 36.9 ps (limit 50); signoff-2 on clean-1: 53.9, 58.9 and 32.6 ps | signoff-3 (closure-1) |
| Global-route overflow | none | 0 | clean-1, closure-1 |
| Detailed route | no violation | 0 after 7 iterations, and 0 after the ECO's route of its own nets; sign-off routing check passes in signoff-2 | closure-1, signoff-2 |
| DRC and LVS | no class of error beyond a stock block's | pass | signoff-2 |
| Static IR drop | at most 2% per rail | 1.10% (7.7 mV), fed over the M9 supply pins | signoff-2 |
| Power (workload, 1.0 GHz) | reported | 49.6 mW, of which 35.3 mW the four macros (estimate: 6 mW each and Liberty), 7.2 mW clock, 0.86 mW leakage (TT) | signoff-2 |
| Sign-off | SIGNOFF PASS | not signed off. signoff-3 (slack, clocks, electrical on closure-1): slack and electrical pass every item, clocks fail at one pin; signoff-2 (whole sign-off on clean-1): 24 checks pass | signoff-3, signoff-2 |

The cell count at 8 lanes is about 85,400 after synthesis, above the
requirements' estimate of 50,000. Six lanes would be nearer that estimate but
cannot meet the throughput target, so the design stays at 8 lanes
(`runs/trial-synthesis-lanes.rst`).

## Open items

- The block is not signed off, and release 1.0 has not been made. The next
  step is `make signoff` from an empty build folder at the current commit,
  beside the specification's limits, then `signoff run --release` on it.
  Closure-1's figures come from a run whose first four stages were reused
  and whose sign-off (signoff-3) covered slack, clocks and electrical only.
- Clock slew at TT, 66.2 ps at `loop_phase[4]_reg` against 60 ps in
  signoff-3 (closure-1). The register hung on a leaf net of the timing
  loop's gated clock about 100 um from the net's driver, because the gate
  split halved the gate's registers at the median. The split now cuts at the
  widest gap (split-1: 65.0 um, estimate 44.4 ps); no routed figure yet.
- Setup lost to the hold repair at global route (-6.1 to -19.8 ps on
  closure-1, +0.2 ps at SS after the ECO). The hold repair now keeps 40 ps
  of setup slack (split-1: +2.0 ps at global route after hold repair, TNS 0);
  no routed figure yet.
- Three of the window's five port-gate copies reach only the mean arrival
  (-1.1 to +0.8 ps) instead of 10 ps ahead of it, because no ungated net
  within 60 um arrives early enough through a tap buffer. The sample inputs
  still have +13.1 ps of hold at FF (signoff-3). Two copies hang directly on
  a trunk net of the tree.
- After global route, 40 nets have more loads than the fanout cap of 24 (at
  most 47, `reports/4_grt_fanout.txt`), placement repair buffers whose loads
  grew when setup repair removed buffers. None is over its slew limit.
- The hand-off views and the integration notes were made from clean-1's
  final database, and their figures name that run. They are to be renewed
  from the release run.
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
give the formats. The bench does not run the model: it plays the case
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
that the integration notes include.

## Tools

The project needs the `signoff` command installed on the machine (the
project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD,
Yosys with `read_slang`, SymbiYosys with abc and Yices, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
