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

![Placed design at the RTL freeze](runs/placement-freeze.png)

The placed design at the RTL freeze (run freeze-1): the four macros (dark
grey) stand in a row on the north-east edge, with the averager's registers
(dark red) in the two channels and under the row. Flip-flops are coloured by
unit: window orange, resampler yellow, CTLE green, FFE light blue, DFE
vermilion, LMS pink, timing loop blue, output purple, registers and APB black.
Other cells are light grey.

## Status

Not signed off. The RTL is frozen (commit 213cd4d) and the outline is fixed
from 54% starting utilization. The flow runs every stage from synthesis to
GDS under `make`, and `make signoff` runs the whole sign-off and the
project's own checks, but no whole sign-off run has been made yet. The freeze
run has reached global routing with no overflow; its detailed routing was
stopped unfinished, and GDS and the sign-off run are the next work.

Figures below come from the commits and runs named in the last column. Run
records are in `runs/`.

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput (workload) | at least 7.8 symbols per cycle | 7.9702 | bench `test=workload`, 213cd4d |
| CDR loop latency (workload, worst case at the ports) | at most 16 cycles | 14 | bench `test=workload`, 213cd4d |
| Throughput at pattern lengths 33 and 127 | at least 7.8 | 7.9012 and 7.8992 | bench `test=short_pattern`, 213cd4d |
| Bench runs against the model | all pass | 10 of 10 | `signoff --only lock,design,bench`, a602802 |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | `signoff --only coverage`, a602802 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff --only mutants`, c64eb21 |
| Bench on the synthesized netlist | all pass | 10 of 10 (the final netlist not yet run) | `signoff --only gatesim`, freeze-1 synthesis |
| Four-state simulation after reset (RTL) | no unknown control output | pass | `make four-state-rtl`, c64eb21 |
| Scan shift through all 16 chains | every chain passes | 16 of 16 on the placed netlist: 512 or 513 and 97 flops as stitched in freeze-1 (c64eb21), 505 to 522 and 97 as stitched by e3fbfa2 | freeze-1 placement, `scripts/scan_shift_sim.py` |
| Outline | 1.6:1, 54% starting utilization | 256.554 x 160.38 um core (1.600:1, 54.0%), die 42,966 um2 | synthesis at 213cd4d |
| Utilization | 54% at the start | 56% after placement, 57.8% after global route | freeze-1 |
| Setup at 1.0 GHz, SS, after global route and repair | no negative slack | -25.3 ps, TNS -63.7 ps (global-route parasitics) | freeze-1 |
| Hold, FF, after global route and repair | no negative slack | -0.9 ps, 3,376 hold buffers (2,420 on scan inputs) | freeze-1 |
| SLVT share | at most 35% of cells | 19.0% of 88,588 cells after global route | freeze-1, `scripts/check_floorplan.py` |
| Global-route overflow | none | 0 | freeze-1 |
| Detailed route | no violation | stopped unfinished: 21,725 violations after its first iteration, 2,537 after the second | freeze-1 |
| Port budgets, clock skew at ports, IR drop, DRC, LVS, power | as in the specification | not measured | not run |
| Sign-off | SIGNOFF PASS | not run | |

The cell count at 8 lanes is about 85,400 after synthesis, above the
requirements' estimate of 50,000. Six lanes would be nearer that estimate but
cannot meet the throughput target, so the design stays at 8 lanes
(`runs/trial-synthesis-lanes.rst`).

## Open items

- Detailed routing, fill, GDS and the whole sign-off run (`make signoff`) in
  both modes, then `signoff/pending` with every failing item and its cause.
- The macros are not yet clocked 50 ps ahead of their channel registers: the
  freeze run's tap search left them 3.6 ps behind to 25 ps ahead
  (`runs/clock-tree-1.rst`, `runs/freeze-1.rst`). The tap buffer is now sized
  for the macro's clock pin, which has not been run yet.
- The clock tree balances gated and ungated branches coarsely. The window's
  ready register is clocked about 90 ps before the loop registers that feed
  it, and the loop-carry path into it is the worst setup path.
- Hold repair put 2,420 buffers on scan inputs, because the chains were
  stitched by location alone and neighbours often belonged to different
  clock-gate groups. The stitcher now keeps each gate's flops together (94%
  of chain neighbours share a gate, against 66%), which has not yet been run
  through the clock tree and hold repair.
- `s_axis_tvalid` reaches the window's ready, record and valid registers
  through about four gates (interface, Ports), and met its 650 ps budget with
  0.2 ps to spare at placement. It has to be watched on the routed design.
- The gate-level four-state run needs the power-up reset rule of the
  specification; with a four-cycle core reset at power-up it shows
  `apb_pready` unknown (review row I3).
- Three mutants survive: two in the window's `s_axis_tready` logic (a room
  check and the drain-end branch) and one in the averager queue's head load
  of bank 3. The window's two were shown unreachable by a SymbiYosys proof
  kept outside the repository. The bank 3 one needs a second word for one
  macro during its read cycle, which only bank 0 sees at the pattern wrap,
  and no proof was run. The mutant bars are met (29 of 30, 18 of 20).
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
| `flow/` | Yosys and OpenROAD stages under make, Python on OpenDB for scan |
| `scripts/` | floorplan, scan and Vt check, scan shift and four-state simulations, layout picture |
| `signoff/` | sign-off configuration and the specification's limits |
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

`make signoff` builds every stage to GDS and runs the whole sign-off and the
project's own checks (scan shift and four-state simulation of the final
netlist, floorplan, scan, routing-layer and Vt check of the routed design).
It takes hours and is not part of CI.

## Tools

The project needs the `signoff` command installed on the machine (the
project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
