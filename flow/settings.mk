# design
DESIGN := echinacea
OUT ?= build/$(DESIGN)
THREADS ?= 8
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/echinacea_func.sdc
SDC_SHIFT := constraints/echinacea_shift.sdc

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACRO := RM_IHPSG13_1P_256x32_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEF := $(SRAM_DIR)/lef/$(MACRO).lef
LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(MACRO)_slow_1p08V_125C.lib
LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(MACRO)_fast_1p32V_m55C.lib
LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(MACRO)_typ_1p20V_25C.lib
CORNERS := slow fast
ROW_HEIGHT := 3.78
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
# Share of the SRAM's own pin transition and load limits that repair works
# to in the flow. Sign-off reads the full limits.
SRAM_PIN_MARGIN := 0.75

# synthesis
NUM_MACS ?= 6
SYNTH_PERIOD_PS := 7142
# Map for delay. With ABC's own script the placed design missed the sample
# clock by 2.2 ns, against 0.15 ns with this one. ABC's buffering and sizing
# are left out: they added 60,000 buffers, which the floorplan removes again,
# and sign-off counts the synthesized netlist's cells.
ABC_SCRIPT := +strash;dch;map -B 0.9;topo;stime -c
# Registers whose input cones are mapped in their own ABC run, ahead of
# the rest, so that the deeper LMS error logic does not set their depth.
# Mapped with the rest, the weight banks' form stage rippled through both
# of its adds after the frame start (run dup2: -0.552 ns at placement).
ABC_CONES := cdc.weights* *.formed_*
# Those runs map for the fewest levels. With ABC_SCRIPT the form stage's own
# run added 13,400 um2 of cells (51.8 % against 51.4 %, run dup3); this
# mapping gave the accumulators' cones 118,400 um2 against 129,500 um2 and
# 16 levels against 31.
ABC_CONES_SCRIPT := +&get -n;&st;&dch;&nf;&put;topo
ABC_DRIVER := sg13g2_buf_4
ABC_LOAD_FF := 6.0
TIE_HI := sg13g2_tiehi L_HI
TIE_LO := sg13g2_tielo L_LO
PASS_BUFFER := sg13g2_buf_1 A X

# floorplan
# A fixed outline is given as die width and height in um. Left empty, it
# is derived from the utilization. The outline is frozen with the RTL, at
# the figure that 51% gave for the frozen netlist.
DIE_SIZE := 2328.48 1455.30
CORE_UTILIZATION := 0.51
ASPECT_RATIO := 1.6
CORE_MARGIN := 10.0
MACRO_HALO := 4.0
MACRO_SPACING := 10.0
PIN_LAYER_HORIZONTAL := Metal3
PIN_LAYER_VERTICAL := Metal2
PIN_MIN_DISTANCE := 2
SCAN_CHAINS := 8
# width of the columns in which the chains are stitched, in um
SCAN_COLUMN := 40

# power grid
RAIL_WIDTH := 0.44
# The Metal5 pitch is a whole number of row pairs, so that every strap runs
# between two rails.
STRAP_M5_WIDTH := 1.6
STRAP_M5_PITCH := 60.48
STRAP_TM1_WIDTH := 3.0
STRAP_TM1_PITCH := 75.6
# At an offset of 15 um one TopMetal1 strap ended on the edge of the SRAM
# keep-out and lost its vias to the cut rails there (PDN-0110).
STRAP_TM1_OFFSET := 20.0
MACRO_STRAP_WIDTH := 2.0
MACRO_STRAP_PITCH := 20.0
MACRO_STRAP_OFFSET := 2.0


# placement
# inputs bounded by set_max_delay alone
ASYNC_INPUTS := rst_n
PLACE_DENSITY := 0.62
# Bins in which weight-bank cells hold most of the area after a first
# global placement, and their neighbours, are capped at this density for
# the second. The bin size is in um.
WEIGHT_BANK_DENSITY := 0.40
# Setup margin on the weight-write paths for repair at placement: the
# specification's 0.5 ns for the final drop, and 0.1 ns more for the last
# legalization, which took 0.054 ns from them after repair had reached its
# target (run dup7: +0.496 ns placed with 0.55 ns here).
WEIGHT_WRITE_MARGIN := 0.6
WEIGHT_BANK_BIN := 100
TIE_FANOUT := 8
TIE_STRIP := 20.0
SRAM_CLOCK_ADVANCE_NS := 0.4
# Transition limit for repair from placement on, well inside Liberty's
# 2.5 ns, about a tenth of the sample period.
REPAIR_MAX_SLEW := 0.75
SETUP_SLACK_MARGIN := 0.0
REPORT_PATHS := 10
IMAGE_WIDTH := 1000

# clock tree
# Liberty gives every pin a fanout limit of 8, so leaf clusters hold 8
# sinks at most.
CTS_CLUSTER_SIZE := 8
CTS_CLUSTER_DIAMETER := 60
CTS_BUF_DISTANCE := 100
CTS_BUFFERS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_ROOT_BUFFER := sg13g2_buf_16
# Registers that never join a channel clock net. The combiner's frame step
# drives the MAC array and the LMS error stage from wherever the placer puts
# it. Keeping every east unit off the channel nets (577 registers in run d1)
# took global route from -0.467 ns on 91 endpoints to -0.959 ns on 189 (run
# c2 on d1's placement).
CHANNEL_CLOCK_EXCLUDE := combiner.*
SRAM_CLOCK_BUFFER := sg13g2_buf_4
# Register clock pins whose slew on the tree's placement estimate at the
# slow corner is over this get a buffer of their own (flow/clock_sinks.tcl).
# The specification's 150 ps at the typical corner, taken on the slow
# estimate, which read higher than sign-off's typical figure on run r8's
# base (244 ps against 155 ps at the worst pin, 159 ps against 79 ps at the
# next).
CLOCK_SINK_SLEW := 0.15
CLOCK_SINK_BUFFER := sg13g2_buf_4
# first estimates for the SRAM tap choice, corrected from the timer
SRAM_CLOCK_BUFFER_NS := 0.12
SRAM_CLOCK_WIRE_NS_PER_UM := 0.0002
HOLD_SLACK_MARGIN := 0.05
# Hold margin of the shift-mode repair after the tree, on the reset inputs
# and chain crossings that only shift mode times. Routing and the later
# functional repairs lengthen no path that it has fixed by more than this.
SHIFT_HOLD_MARGIN := 0.05
# delay cell of the shift-mode repair on the routed database
SHIFT_DELAY_CELL := sg13g2_dlygate4sd1_1


# routing
SIGNAL_LAYER_TOP := Metal5
ROUTING_LAYERS := Metal2-Metal5
# Sign-off scales the nominal extraction by corner, and the ECO stage
# repairs on the same figures.
EXTRACTION_SCALE := slow 1.12 fast 0.88
# Resistance (kohm/um) and nominal capacitance (pF/um) of the routing layers,
# written by scripts/fit_layer_rc.py from the 2,825 nets that span over
# 200 um in the routed database of run dup4.
LAYER_RC := Metal2 0.00225 0.000145 Metal3 0.0012 0.000158 Metal4 0.000751 0.000147 Metal5 0.000794 0.000185
# The ECO stage routes the block again after its repair, and the new route
# lengthens nets that the repair estimated from placement (run base-ch:
# -0.460 ns at the repair, -1.401 ns after the second route).
ECO_SETUP_MARGIN := 0.3
# Repair and route rounds of the ECO stage at most. A round is made only
# while setup or hold still fails on the last extraction.
ECO_ROUNDS := 2
# Setup margin and rounds of the last sizing on the routed database. The
# route along the kept guides took 0.063 ns from the sizing's estimate in run
# d1f (+0.035 ns estimated, -0.028 ns routed at a margin of 0.05 ns).
FIX_SETUP_MARGIN := 0.1
FIX_ROUNDS := 2
# The second route took 0.083 ns of hold from three scan paths at the fast
# corner in run base-gate (-0.033 ns at sign-off after a 0.05 ns repair).
ECO_HOLD_MARGIN := 0.12
# Capacity left to the global router on each layer. Metal2 carries the
# cells' pin access, so it is kept light to spare the detailed router. With
# 0.5 on Metal3 the frozen netlist kept 18 gcells over capacity at the east
# mouth of channel B; 0.4 left none. The via stacks from the rails up to each
# TopMetal1 strap take horizontal tracks along the strap's gcell column. In
# the channel between lanes 5 and 7 that column (x 626 to 634 um) was one or
# two tracks over after the global-route stage's repairs in both final-drop
# placements of runs r9 and r10 with 0.4, and full routes did not clear it;
# with 0.3 the stage ended with no overflow on r10's and r9's tree databases.
LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15
ANTENNA_CELL := sg13g2_antennanp
ANTENNA_MARGIN := 10
ANTENNA_ROUNDS := 3
ROUTE_ITERATIONS := 64
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# final views
GDS_FILES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(MACRO).gds
GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_.*
