# Flow settings by stage, as plain NAME = value lines.
# Make exports them to the Tcl stages, and scripts/check_floorplan.py reads the same lines.

# machine
# Results repeat exactly only at the same thread counts.
FLOW_THREADS = 6
ROUTE_THREADS = 14

# synthesis
CLOCK_PERIOD_PS = 1000
VT_ORDER = LVT RVT SLVT
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# floorplan
# The outline gives 54% starting utilization (synthesized cells and macros over the core) at
# a 1.6:1 aspect, on the site and row grid. Scan flops, taps and repair buffers add to it, so
# the placed design is held between 54 and 60%.
CORE_WIDTH = 256.554
CORE_HEIGHT = 160.38
CORE_MARGIN = 2.16
UTILIZATION_MIN = 54
UTILIZATION_MAX = 60
MACRO_MASTER = fakeram7_256x256
MACRO_ORIENTATIONS = MY R0 MY R0
MACRO_CHANNEL = 20
MACRO_HALO = 1.08
TAP_DISTANCE = 25
PIN_LAYER_HORIZONTAL = M4
PIN_LAYER_VERTICAL = M5

# power grid
SUPPLY_PIN_LAYER = M9

# placement
# The specification's cap on SLVT cells, which the floorplan check holds
SLVT_MAX_PCT = 35
PLACE_DENSITY = 0.66
GPL_TIMING_DRIVEN = 1
SCAN_CHAINS = 16
SCAN_BALANCE_PCT = 5

# clock tree
CLOCK_GATE_SINKS = 32
MIN_CLOCK_LAYER = M4
CLOCK_WIRE_LAYER = M5
CTS_BUFFER_SIZES = 4 8 12f 16f
CTS_CLUSTER_SIZE = 20
CTS_CLUSTER_DIAMETER = 20
MACRO_CLOCK_LEAD_PS = 50
MACRO_TAP_BUFFER_SIZE = 12f
MACRO_TAP_BUFFER_PS = 35
MACRO_TAP_RADIUS = 150
MACRO_TAP_DIRECT = 20
MACRO_TAP_TRIALS = 4
MACRO_CLOCK_TOLERANCE_PS = 12
PORT_CLOCK_LEAD_PS = 10
PORT_CLOCK_TOLERANCE_PS = 5
PORT_TAP_BUFFER_SIZE = 8
PORT_TAP_BUFFER_PS = 20
PORT_TAP_RADIUS = 60
SETUP_MARGIN_PS = 10
# Hold is repaired on placement parasitics. With 8 ps the freeze run missed hold by 3.5 ps after
# routing (s_axis inputs), and a block placed in a top loses a few more ps of hold to flat
# timing, so the margin is 14.
HOLD_MARGIN_PS = 14
INPUT_HOLD_MARGIN_PS = 10
# A hold buffer goes in only where setup keeps this much slack on placement parasitics, which
# rated bank 2's write-phase path 41 ps better than global route on closure-1; hold that it
# leaves goes to the ECO, on the extracted layout.
HOLD_SETUP_MARGIN_PS = 40
# Electrical repair at placement and in the tree stage splits every data net of more loads
MAX_FANOUT = 24
# Slew is repaired on global-route parasitics, which read lower than the extracted wires: at
# no margin the freeze run had 63 pins over the 320 ps limit after routing.
SLEW_MARGIN_PCT = 20
HOLD_BUFFER_PCT = 20
# ECO: a cell may take a slower flavour for hold only with this much setup slack of its own
HOLD_SWAP_SETUP_PS = 40
# ECO: a flip-flop that drives a net over its slew limit may take a faster flavour only with
# this much hold slack on the paths that it launches
FLOP_SWAP_HOLD_PS = 15
# ECO: endpoints under this hold slack after the swaps get buffers. A block placed in a top
# reads a few ps less hold there than alone.
ECO_HOLD_MARGIN_PS = 5
ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
ECO_SLEW_BUFFER = BUFx4f_ASAP7_75t_L
# ECO: nets with a wire on M1 or M2 this close to a new cell are routed again with its nets
ECO_CELL_CLEARANCE_UM = 0.1
# After the ECO's route, the router's rule checker looks at each rerouted net's area widened by
# this margin, and the nets of a marker are routed again together, for at most this many rounds
# in all (the held wires are fixed shapes to the router, which misses some spacing rules to them).
ECO_CHECK_MARGIN_UM = 1.0
ECO_CHECK_ROUNDS = 3

# routing
# Signals on M2 to M7, clocks from M4 up. The share of tracks that global routing leaves free
# is largest on M2 and M3, which also carry the cells' pin access.
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
ROUTING_ADJUSTMENTS = M2 0.35 M3 0.3 M4 0.25 M5 0.25 M6 0.2 M7 0.2
DETAILED_ROUTE_ITERATIONS = 64
