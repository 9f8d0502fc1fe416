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

![Routed design, run freeze-1](runs/routed-freeze-1.png)

The routed design of run freeze-1 (cells only; fill and wires are not drawn):
the four macros (dark grey) stand in a row on the north-east edge, with the
averager's registers (dark red) in the two channels and under the row.
Flip-flops are coloured by unit: window orange, resampler yellow, CTLE green,
FFE light blue, DFE vermilion, LMS pink, timing loop blue, output purple,
registers and APB black. Other cells are light grey.

## Status

Not signed off. The whole sign-off run signoff-1 fails three checks (slack,
clocks, electrical) and passes the other 25 that apply. It ran before
`signoff/pending` was written, so its last line reads SIGNOFF FAIL; a run of
those three checks with the list (`--only slack,clocks,electrical`) shows each
of them OPEN, with every failing item on the list.
The RTL is frozen (commit 213cd4d) and the outline is fixed from 54% starting
utilization.

The routed design is run freeze-1: its synthesis, placement, clock tree and
global route ran with the flow of c64eb21 to c8fc3bd (an older clock tree and
scan stitching), and its detailed route, ECO, fill, GDS and hand-off views
with the flow of this commit. The whole sign-off (`signoff run
signoff/eja.toml`, both modes, SS, TT and FF) on it is run signoff-1
(`runs/signoff-1.rst`); DRC, LVS, routing, IR drop, power, equivalence,
crossings and the gate-level benches pass. The committed flow has been run
from synthesis through global route (run grt-2), where it meets setup
(+2.2 ps) with half the hold buffers; it has not been routed, so `make
signoff` from a clean checkout has not yet been run end to end. Detailed
routing takes about two hours at 12 threads.

Figures below come from the runs and commits named in the last column. Run
records are in `runs/`.

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput (workload) | at least 7.8 symbols per cycle | 7.9702 | signoff-1 bench, 213cd4d |
| CDR loop latency (workload, worst case at the ports) | at most 16 cycles | 14 | signoff-1 bench, 213cd4d |
| Throughput at pattern lengths 33 and 127 | at least 7.8 | 7.9012 and 7.8992 | signoff-1 bench, 213cd4d |
| Bench runs against the model | all pass | 14 of 14 items | signoff-1 |
| Bench on the synthesized and the final netlist | all pass | 20 of 20 items | signoff-1 |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | `signoff --only coverage`, a602802 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | signoff-1 |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff-1 |
| Four-state simulation after reset | no unknown control output | pass on the RTL and on the final netlist | freeze-1 final, `make own-checks` |
| Scan shift through all 16 chains | every chain passes | 16 of 16 on the final netlist (512 or 513 flops, and 97) | freeze-1 final, `make own-checks` |
| Outline | 1.6:1, 54% starting utilization | 256.554 x 160.38 um core (1.600:1, 54.0%), die 42,966 um2 | synthesis at 213cd4d |
| Utilization | 54% at the start | 57.8% routed (cells, taps and macros, fill not counted) | signoff-1 |
| SLVT share | at most 35% of cells | 19.0% of 88,588 cells | freeze-1 final, `scripts/check_floorplan.py` |
| Setup at 1.0 GHz, SS, extracted | no negative slack | -6.3 ps at 1 endpoint (-26.9 ps before the ECO) | signoff-1 (signoff-0) |
| Hold, FF, extracted, both modes | no negative slack | -3.5 ps at 7 endpoints (-6.7 ps before the ECO) | signoff-1 (signoff-0) |
| Slew | Liberty's 320 ps | 20 pins over at SS (worst 369.5 ps), 2 at TT and FF | signoff-1 |
| Clock slew at the registers (TT) | at most 60 ps | 125.2 ps at one port register (m_axis_tvalid_reg), 2 of 7,782 clock pins over; clock skew 72.5 ps, port-register skew 44.9 ps | signoff-1 |
| Global-route overflow | none | 0 | freeze-1 |
| Detailed route | no violation | 0 after 5 iterations; sign-off routing check passes | freeze-1, signoff-1 |
| DRC and LVS | no class of error beyond a stock block's | pass | signoff-1 |
| Static IR drop | at most 2% per rail | 1.10% (7.7 mV), fed over the M9 supply pins | signoff-1 |
| Power (workload, 1.0 GHz) | reported | 49.6 mW, of which 35.3 mW the four macros (estimate: 6 mW each and Liberty), 7.3 mW clock, 0.86 mW leakage (TT) | signoff-1 |
| Sign-off | SIGNOFF PASS | 25 checks pass, 3 open (slack, clocks, electrical), 6 not applicable (record: figures written to `runs/signoff.csv`, not compared) | signoff-1 |

The cell count at 8 lanes is about 85,400 after synthesis, above the
requirements' estimate of 50,000. Six lanes would be nearer that estimate but
cannot meet the throughput target, so the design stays at 8 lanes
(`runs/trial-synthesis-lanes.rst`).

## Open items

- Setup, -6.3 ps at SS (signoff-1): the loop carry into the window's ready
  register, which the freeze-1 tree clocks 93 ps before its source. All its
  cells are SLVT after the ECO. The committed flow (run grt-2) meets setup
  at global route and should be routed next.
- Hold, -3.5 ps at FF in both modes (signoff-1): `s_axis_tdata` into the
  window's beat registers, clocked about 20 ps after the mean arrival.
  Needs delay buffers, that is routing.
- Slew: 20 pins over 320 ps at SS, on nets driven by the averager's slot
  flip-flops and repair buffers beside the macro channels, and two clock-gate
  test enables at the end of the scan enable tree at TT and FF. The ECO
  swaps no flip-flop flavour yet.
- Clock slew: `m_axis_tvalid_reg` hangs on a trunk net of the freeze-1 tree
  (12 leaf buffers and this one flip-flop), 125.2 ps at TT against 60 ps.
- The ECO is by flavour swaps only. Buffering with an incremental detailed
  route started the router over on every net, so misses that need a buffer
  go back to the stages before routing.
- `make signoff` from a clean checkout (every stage from synthesis) has not
  been run end to end; the routed database comes from the freeze-1 stages.
- Macro clock leads: 36 to 55 ps in the committed flow's tree (grt-2,
  estimated before routing), against about 50 ps in the plan; freeze-1's
  routed tree has -3.6 to 25 ps.
- `s_axis_tvalid` reaches the window's ready, record and valid registers
  through about four gates (interface, Ports).
- The stage reports count fill cells among the cells once fill is placed
  (`reports/6_final.txt`); the floorplan check and sign-off leave them out.
- Three mutants survive: two in the window's `s_axis_tready` logic (a room
  check and the drain-end branch) and one in the averager queue's head load
  of bank 3. The window's two change no reachable state: `make
  mutant-proof` proves it (SymbiYosys, abc pdr, unbounded) on a copy of the
  window whose clock gates become enables, after two runs that must fail
  (without the top's rule that `advance` needs `window_ready`, and the
  reachability of the states where the mutants could act); it is part of
  `make test`. The bank 3 one needs a second word for one macro during its
  read cycle, which only bank 0 sees at the pattern wrap; no proof was run
  for it. The mutant bars are met (29 of 30, 18 of 20).
- One branch is not covered: the final `else` of the averager's aligner,
  which runs only when scan opens its clock gate in mode `shift`.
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
| `flow/` | Yosys and OpenROAD stages under make (synthesis to GDS, ECO by flavour swaps, hand-off views), Python on OpenDB for scan |
| `scripts/` | floorplan, scan and Vt check, scan shift and four-state simulations, layout picture, sign-off run summary |
| `signoff/` | sign-off configuration, the specification's limits, and `pending` (open sign-off items) |
| `runs/` | table of runs and their records |

## Test command

```
make test
```

It runs the model's unit tests, then the testbench, mutants and coverage
through the sign-off command and the RTL four-state simulation, side by side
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

## Tools

The project needs the `signoff` command installed on the machine (the
project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
