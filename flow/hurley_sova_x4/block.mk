# Make variables of hurley_sova_x4, the top level of the four-lane derivative

TOP := hurley_sova
BLOCK_DIR := flow/hurley_sova_x4

# RTL: the derivative's sources, which x4/x4.mk writes to build/x4/src; the lanes are
# hardened and stay instances of sova_lane
RTL_FILES ?= $(sort $(wildcard build/x4/src/rtl/*.sv))
LANES := 4
SYNTH_PARAMETERS = LANES=$(LANES)
SYNTH_BLACKBOXES := sova_lane
# the reset synchronizers' test bypass, built from library cells in the RTL
SYNTH_DONT_TOUCH := *u_bypass*

# constraints: those of release 1.0, which name only the block's ports and library cells
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
VIEW_SDC ?= constraints/hurley_sova_x4/views.sdc
NETLIST_TRACE := constraints/netlist_trace.tcl
VIEW_CONSTRAINTS := $(FUNC_SDC) $(SHIFT_SDC) $(NETLIST_TRACE)

SIGNOFF_CONFIG := signoff/hurley_sova_x4.toml

# models of the library cells and macros that the RTL instantiates
CELL_MODELS := $(sort $(wildcard tb/models/*.sv x4/models/*.sv))

# The lane's views: its abstract, Liberty and GDS from the lane's own build
LANE_VIEW_DIR ?= build/x4/lane/views
export LANE_VIEW_DIR

# the lane's SS model held to its port budgets, which the layout stages read in its place
LANE_BUDGET_LIB ?= $(BUILD)/flow/lane_budget_ss.lib
export LANE_BUDGET_LIB

# views (make x4-views): a timing model at each corner, written with the lanes' own SS model in
# place of the budget model that the layout stages read
VIEW_CORNERS := ss tt ff
VIEW_ENV := LANE_BUDGET_LIB=
