# Make variables of sova_lane, the hardened lane of the four-lane derivative

TOP := sova_lane
BLOCK_DIR := flow/sova_lane

# RTL: the derivative's sources, which x4/x4.mk writes to build/x4/src
RTL_FILES ?= $(sort $(wildcard build/x4/src/rtl/*.sv))
SYNTH_PARAMETERS :=

# constraints
FUNC_SDC ?= constraints/sova_lane/func.sdc
SHIFT_SDC := constraints/sova_lane/shift.sdc
VIEW_SDC ?= constraints/sova_lane/views.sdc
NETLIST_TRACE := constraints/netlist_trace.tcl
VIEW_CONSTRAINTS := $(FUNC_SDC) $(SHIFT_SDC) $(NETLIST_TRACE)

SIGNOFF_CONFIG := signoff/sova_lane.toml

# the GDS's top cell
GDS_ARGS := --top $(TOP)

# models of the library cells and macros that the RTL instantiates
CELL_MODELS := $(sort $(wildcard tb/models/*.sv))

# views: a timing model at each corner at which the top level is timed, and an abstract whose
# M7 supply pins stay open
VIEW_CORNERS := ss tt ff
VIEW_SCRIPTS := flow/abstract_obstructions.py
